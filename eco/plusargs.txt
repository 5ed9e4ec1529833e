+test=races
