# A patch for the metal-only ECO that asks for a cell no spare group holds
# (NAND2x2; the groups hold NAND2x1). The mode must stop on it.
spare eco_stop NAND2x2 {u_state_engine/state[0]$_DFF_P_} {Y eco_stop}
