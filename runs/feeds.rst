Drop with feed points on the M9 straps (release 1.3)
====================================================

Sign-off feeds each supply net over its 27 M9 straps as ideal sources along
their whole length, so its drop leaves out what the straps themselves drop
between the chip's feeds. A macro strap carries 21.8 mA, about twenty
times a core strap, and the integration notes gave the top its 1.5% share
without saying how often it must feed the straps. These runs measured the
current of each strap and checked the spacing that the plan derives
(Drop budget) with the feeds that a top would give.

Both runs read a copy of the layout build of commit b3baa24 (``make
layout-eco``, RTL equal to release 1.2), its ECO variant, on three threads.
Release 1.3 changes metal only, so the grid and the cells are those of the
release and the release run will confirm these figures.

Runs
----

D, ideal straps, on b3baa24. The console's lines, then the drop items of
``report.json``::

   signoff run signoff/tdisp_engine.toml -D build=build --only power,ir -j 3 --out build/signoff/ir_base

   PASS  power        5 of 5 items passed, 172 s
   PASS  ir           2 of 2 items passed, 267 s
           note: static, with ideal supplies: VDD over its 27 pin shapes on M9; VSS over its 27 pin shapes on M9
   figures: power_mw=76.554
   SIGNOFF PARTIAL tdisp_engine (not signed off): 2 passed; not run: lock, design, ...

   drop/VDD  1.2106 % (at most 3), 8.47 mV at u_shadow_0/u_macro (30.1, 45.024)
   drop/VSS  1.128 % (at most 3), 7.9 mV at u_shadow_1/u_macro (51.808, 44.64)

E, seven feeds on each strap at y = 6.48 + 19.44k um, the command of ``make
signoff-feeds``. It was run by hand on b3baa24 with the configuration
committed in 243ca21, before the target was added::

   signoff run signoff/tdisp_engine_feeds.toml -D build=build --only power,ir -j 3 --out build/signoff/feeds

   PASS  power        5 of 5 items passed, 172 s
   PASS  ir           2 of 2 items passed, 266 s
           note: static, with ideal supplies: VDD at the 189 points of power.sources; VSS at the 189 points of power.sources
   figures: power_mw=76.554
   SIGNOFF PARTIAL tdisp_engine_feeds (not signed off): 2 passed; not run: lock, design, ...

   drop/VDD  1.5331 % (at most 3), 10.7 mV at u_live_1/u_macro (146.848, 45.024)
   drop/VSS  1.5891 % (at most 3), 11.1 mV at u_shadow_1/u_macro (51.808, 44.64)

``make signoff-feeds THREADS=3`` on d0ea17f (with ``-o`` on ``layout-eco``
and the ECO variant's GDS, which the copied build already held) ran the
same command with ``-D variant=eco`` and gave the same drop items, power
182 s and drop 293 s.

The sources syntax takes points (layer, x, y). Sign-off makes each point a
source square as wide as the strap (0.8 by 0.8 um), as its drop script in
``build/signoff/feeds/ir/VDD.tcl`` shows.

Strap currents and drop along the straps
----------------------------------------

``scripts/strap_drop.py`` adds up the V8 currents under each M9 strap and
solves each strap as a line of M9 alone between the feeds, with M9 at
0.401 ohm/sq as in sign-off's drop script. On run D's currents::

   feeds 19.44 um apart from y = 6.48 um (7 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 7.47 mV at y = 75.0 um, 21.75 mA
     VDD strap at x = 130.14 um: 7.44 mV at y = 75.0 um, 21.75 mA
     VSS strap at x = 49.14 um: 7.43 mV at y = 74.9 um, 21.69 mA
   feeds 25.92 um apart from y = 6.48 um (5 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 13.19 mV at y = 45.0 um, 21.75 mA
     VSS strap at x = 49.14 um: 13.15 mV at y = 44.9 um, 21.69 mA
     VDD strap at x = 130.14 um: 13.13 mV at y = 45.0 um, 21.75 mA

On run E's currents, where the M8 strap under each M9 strap now carries
part of the current along it::

   feeds 19.44 um apart from y = 6.48 um (7 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VSS strap at x = 49.14 um: 4.34 mV at y = 74.5 um, 21.56 mA
     VSS strap at x = 133.38 um: 4.29 mV at y = 74.5 um, 21.62 mA
     VDD strap at x = 149.58 um: 4.26 mV at y = 75.0 um, 21.74 mA

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Supplies
     - VDD
     - VSS
     - Along the worst M9 strap
   * - ideal along the straps (D)
     - 1.21%, 8.5 mV
     - 1.13%, 7.9 mV
     - none
   * - 7 feeds a strap, 19.44 um apart (E)
     - 1.53%, 10.7 mV
     - 1.59%, 11.1 mV
     - 4.3 mV

The feeds add 2.3 mV at the worst VDD cell and 3.2 mV at the worst VSS
cell. Block and straps stay inside the 3% with 9.9 mV (1.41%) left for the
chip's grid and bumps down to the feed points.

Not run
-------

No run fed the straps at 25.92 um or only at their ends, and none checked
the current density of the straps (sign-off does not judge it). Power and
drop rest on the macros' typical-only views and are estimates.

Release 1.3
-----------

``make signoff-feeds THREADS=4`` on the build of sign-off run 10 (clean
clone of 1b36536) ran on its metal variant and read the same: 1.53% on VDD
(10.7 mV at ``u_live_1``) and 1.59% on VSS (11.1 mV at ``u_shadow_1``),
against the 3%, with 76.56 mW on the workload.
