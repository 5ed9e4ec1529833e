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

Release 2.0: the feed spacing at both grades' power
---------------------------------------------------

The 1 GHz grade gives each macro a ninth more power (2.78 mW for an image
macro and 3.34 mW for the nonce macro, against 2.5 and 3.0 mW), so the
spacing that the plan derives was checked again at both powers. Every run
read the build of sign-off run 15 (release 1.4.1's layout, ECO variant),
on four threads.

The 900 MHz currents are those of run 15 itself: its whole sign-off
(``build/signoff/full``, ideal straps) and ``make signoff-feeds`` on its
build (``build/signoff/feeds``). For the 1 GHz currents we ran the command
on the same build with a configuration kept in the build folder: the
shared settings of ``signoff/tdisp_engine_common.toml`` with the 1 GHz
grade's locked limits, its functional constraints, the entropy budget of
0.5 ns and ``power.workload = "test=workload +period_ns=1.0"``, and the
same with the 189 feed points of ``signoff/tdisp_engine_feeds.toml``. The
first attempt without the workload line failed the power check, because the
workload ran ``clk_core`` at 1.111 ns against the 1 ns of the mode.
RUN15_BUILD stands for run 15's build folder::

   signoff run build/feeds_1ghz/ideal.toml -D build=RUN15_BUILD -D variant=eco --only power,ir -j 4 --out build/signoff/ideal_1ghz
   signoff run build/feeds_1ghz/feeds.toml -D build=RUN15_BUILD -D variant=eco --only power,ir -j 4 --out build/signoff/feeds_1ghz

   PASS  power        5 of 5 items passed, 327 s
   PASS  ir           2 of 2 items passed, 496 s
   figures: power_mw=85.3

   drop/VDD 1.344 % (at most 3), 9.41 mV at u_shadow_0/u_macro (30.1, 45.024)     ideal straps
   drop/VSS 1.2524 % (at most 3), 8.77 mV at u_shadow_1/u_macro (51.808, 44.64)
   drop/VDD 1.6997 % (at most 3), 11.9 mV at u_live_1/u_macro (146.848, 45.024)   189 feeds a net
   drop/VSS 1.7633 % (at most 3), 12.3 mV at u_shadow_1/u_macro (51.808, 44.64)

Then ``scripts/strap_drop.py`` on each run's ideal-strap currents, with the
feeds 19.44 and 25.92 um apart::

   python3 scripts/strap_drop.py RUN/ir/VDD.current.csv RUN/ir/VSS.current.csv --spacing 19.44 --spacing 25.92

   run 15, 900 MHz
   feeds 19.44 um apart from y = 6.48 um (7 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 7.46 mV at y = 75.0 um, 21.79 mA
   feeds 25.92 um apart from y = 6.48 um (5 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 13.20 mV at y = 45.0 um, 21.79 mA

   1 GHz power
   feeds 19.44 um apart from y = 6.48 um (7 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 8.28 mV at y = 75.0 um, 24.17 mA
   feeds 25.92 um apart from y = 6.48 um (5 a strap), M9 0.401 ohm/sq, 0.8 um wide
     VDD strap at x = 149.58 um: 14.65 mV at y = 45.0 um, 24.17 mA

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure, run 15's layout
     - 900 MHz (run 15)
     - 1 GHz power
     - Limit
   * - Power on the workload, macros
     - 76.8 mW, 65.4 mW
     - 85.3 mW, 72.5 mW
     - recorded
   * - Worst macro strap
     - 21.8 mA
     - 24.2 mA
     - recorded
   * - M9 alone between feeds 19.44 um apart
     - 7.5 mV
     - 8.3 mV
     - 10.5 mV
   * - The same, 25.92 um apart
     - 13.2 mV
     - 14.7 mV
     - 10.5 mV
   * - Block, ideal straps (VDD, VSS)
     - 1.21%, 1.13%
     - 1.34%, 1.25%
     - 1.5% (goal)
   * - Block and straps, feeds 19.44 um apart (VDD, VSS)
     - 1.53%, 1.59%
     - 1.70%, 1.76%
     - 3%
   * - Left to the top down to the feed points
     - 1.41% (9.9 mV)
     - 1.24% (8.7 mV)
     -

The plan's rule gives the largest spacing as the square root of 8 x 10.5 mV
x 0.8 um over 0.401 ohm/sq times the strap's current per micrometre (the
worst strap's current over the 67.2 um of its two macros): 22.7 um at
900 MHz and 21.6 um at 1 GHz. Three strap pitches, 19.44 um, stay below both,
and four (25.92 um) exceed both, as the M9 drops above show. The feed grid
therefore stays the same in both grades, and the top keeps 1.41% at 900 MHz
and 1.24% at 1 GHz.

Not run: the 1 GHz figures are those of release 1.4.1's layout, built to
the 900 MHz constraints. Release 2.0's layout is built to the 1 GHz ones,
and its release run will give both grades' drop on its own build.
