Layout of release 1.4: macro clocks, M6 pads and the V5 markers
================================================================

Release 1.4 rebuilds the layout from the folded RTL of aacb744. These runs
changed the macro clocks of review row 26 in ``flow/cts.tcl`` and the M6
pads of the supply stacks in ``flow/pdn_upper.tcl``, and traced the
V5.M6.AUX.2 markers. The outline, pins, macro positions and the 616 spares
are those of release 1.3.

Every run used eight threads. The baseline is the ``make layout-eco`` build
of aacb744 that was made for the release, copied into this branch's build
folder. Each later run starts from the stage that its change touches, on
the same synthesis.

.. list-table::
   :header-rows: 1
   :widths: 14 22 28 36

   * - Run
     - Scripts
     - Stages
     - What it decided
   * - baseline
     - aacb744
     - ``make layout-eco``, ``make macro-clocks``
     - the figures before
   * - 1
     - macro clock change only
     - clock tree and global route
     - the climb works on the new netlist; overflow unchanged (10 edges
       after the first routes, 23 after the repairs)
   * - 2
     - ea55d0f and 8ab79db
     - floorplan to ECO stage, ``make macro-clocks``, sign-off ``--only
       power,ir,slack,clocks``
     - the figures after

Macro clocks (review row 26)
----------------------------

In the baseline the climb of ``u_live_0`` went two levels up and stopped
on ``clkbuf_2_1__f_clk_core`` at level 3, with +41.0 ps of hold against
its 15 ps target in the flow's estimate (-15.6 ps before it climbed). On
the routed block that macro is clocked 97.4 ps ahead of the registers at
SS, and hold into it reads +38.7 ps at FF, where the other image macros
read 14.2 to 26.3 ps (the nonce macro +33.3 ps). The nine macro buffers were BUFx6f, and an image macro's two
25 fF clock pins saw 82.4 to 83.5 ps of slew at SS against at most
46.2 ps on any register clock pin.

The hook now does four things after the register tree is built:

* Each macro buffer is sized up from BUFx6f until the slew at its macro's
  clock pins, on the placement estimate, is no larger than the largest
  on any register clock pin. The image macros took BUFx16f, the nonce
  macro (one pin) kept BUFx6f.
* The buffer climbs one level at a time while hold into the macro is
  below the target (the 10 ps repair margin and 5 ps). It stops on the
  level whose hold lies nearest the target, short of it or not, and never
  taps a net above level 3.
* A macro whose first tap leaves it well above the target steps down
  towards its nearest leaf while that brings it nearer the target. This
  moved the three shadow macros that started at +32 ps.
* Each tree buffer that drives a macro buffer is sized up to the smallest
  cell whose delay lies within 1 ps of its delay without the macro buffer.

The flow log of run 2 shows each step (the climb estimate, before the
hold repair)::

   FLW-0935 u_live_0/u_macro on clknet_4_14_0_clk_core (level 4), +1 levels: inputs' hold 22.0 ps, 4.5 before, setup into it 178.5 ps; target reached
   FLW-0935 u_live_1/u_macro on clknet_4_20__f_clk_core (level 4), +1 levels: inputs' hold 6.0 ps, -9.5 before, setup into it 215.8 ps; 38.7 ps at the next level
   FLW-0935 u_shadow_1/u_macro on clknet_6_3__f_clk_core (level 6), -1 levels: inputs' hold 7.2 ps, 32.5 before, setup into it 139.2 ps; 32.5 ps at the next level
   FLW-0936 clkbuf_4_14_0_clk_core (BUFx3_ASAP7_75t_R, 1 macro buffers): 33.8 ps without them, 50.5 ps with them, 34.9 ps as BUFx12f_ASAP7_75t_R
   FLW-0936 clkbuf_6_3__f_clk_core (BUFx2_ASAP7_75t_R, 1 macro buffers): 37.8 ps without them, 50.1 ps with them, 36.9 ps as BUFx6f_ASAP7_75t_R

Six of the nine tap drivers were sized up. The three that kept their
size were already BUFx12f or BUFx16f and slowed by 0.8 to 2.0 ps.

The figures below are from ``make macro-clocks`` on the routed ECO
variant with sign-off's extraction (``build/clocks``), the baseline's
before run 2's. Arrival and lead are at the ``rclk`` pin (``clk`` for the
nonce macro), and the tap is the level of the tree buffer that drives the
macro buffer. Setup into a macro is at SS, hold into it at FF.

.. list-table::
   :header-rows: 1
   :widths: 13 9 7 17 17 15 11 11

   * - Macro
     - Build
     - Tap
     - Arrival SS / FF (ps)
     - Lead SS / FF (ps)
     - Slew SS / FF (ps)
     - Setup in, SS (ps)
     - Hold in, FF (ps)
   * - ``u_live_0``
     - before
     - L3
     - 182.5 / 97.4
     - +97.4 / +58.9
     - 82.5 / 40.7
     - +299.4
     - +38.7
   * -
     - after
     - L4
     - 222.2 / 120.3
     - +69.5 / +40.9
     - 39.2 / 23.3
     - +242.9
     - +28.8
   * - ``u_live_1``
     - before
     - L4
     - 218.9 / 119.2
     - +60.9 / +37.1
     - 82.8 / 40.9
     - +295.5
     - +17.3
   * -
     - after
     - L4
     - 242.5 / 137.5
     - +49.1 / +23.8
     - 39.2 / 23.2
     - +250.1
     - +15.3
   * - ``u_live_2``
     - before
     - L4
     - 224.5 / 124.1
     - +55.3 / +32.2
     - 82.9 / 41.0
     - +319.7
     - +21.5
   * -
     - after
     - L4
     - 234.6 / 133.8
     - +57.1 / +27.5
     - 38.9 / 22.9
     - +233.0
     - +18.6
   * - ``u_live_3``
     - before
     - L4
     - 223.8 / 123.4
     - +56.0 / +32.9
     - 82.8 / 41.0
     - +310.9
     - +16.9
   * -
     - after
     - L4
     - 230.7 / 131.9
     - +60.9 / +29.3
     - 39.1 / 23.2
     - +228.0
     - +17.8
   * - ``u_shadow_0``
     - before
     - L5
     - 283.3 / 154.8
     - -3.5 / +1.5
     - 83.4 / 41.5
     - +287.5
     - +26.3
   * -
     - after
     - L5
     - 273.8 / 155.6
     - +17.9 / +5.7
     - 40.2 / 24.2
     - +190.9
     - +20.6
   * - ``u_shadow_1``
     - before
     - L5
     - 282.7 / 154.2
     - -2.9 / +2.1
     - 82.9 / 41.0
     - +310.6
     - +25.2
   * -
     - after
     - L6
     - 303.2 / 171.3
     - -11.5 / -10.0
     - 41.7 / 25.5
     - +207.4
     - +12.2
   * - ``u_shadow_2``
     - before
     - L5
     - 287.3 / 160.2
     - -7.4 / -3.8
     - 83.5 / 41.5
     - +296.5
     - +14.2
   * -
     - after
     - L6
     - 298.2 / 168.7
     - -6.6 / -7.4
     - 40.0 / 23.9
     - +197.6
     - +20.6
   * - ``u_shadow_3``
     - before
     - L5
     - 285.8 / 158.7
     - -6.0 / -2.4
     - 82.7 / 40.8
     - +274.9
     - +21.4
   * -
     - after
     - L6
     - 296.4 / 168.0
     - -4.7 / -6.7
     - 39.1 / 23.1
     - +209.5
     - +19.2
   * - ``u_nonce``
     - before
     - L4
     - 212.9 / 120.7
     - +66.9 / +35.7
     - 43.8 / 22.3
     - +415.8
     - +33.3
   * -
     - after
     - L5
     - 270.4 / 151.7
     - +21.2 / +9.6
     - 43.8 / 22.2
     - +436.8
     - +13.7

The register tree (12,834 ``clk_core`` registers) read::

   before: clk_core SS: 12834 registers, arrival 263.7 to 305.8 ps, mean 279.8, skew 42.0, slew up to 46.2 ps
   after:  clk_core SS: 12834 registers, arrival 273.5 to 306.6 ps, mean 291.6, skew 33.1, slew up to 46.2 ps
   before: clk_core FF: 12834 registers, arrival 145.6 to 173.2 ps, mean 156.3, skew 27.6, slew up to 26.4 ps
   after:  clk_core FF: 12834 registers, arrival 146.3 to 175.9 ps, mean 161.3, skew 29.7, slew up to 27.1 ps

Every macro now hangs at level 4 or deeper, its pins see 38.9 to 43.8 ps
at SS, and hold into every macro lies between +12.2 and +28.8 ps at FF
(14.2 to 38.7 ps before). The skew at SS fell from 42.0 to 33.1 ps.

Setup into the image macros fell by 45 to 103 ps, although no image macro
moved by more than 28 ps of lead. The clock's own share is the change of
lead (for ``u_shadow_0`` 21.4 ps earlier). The rest is on the data side:
the worst path into ``u_shadow_0`` is its read address from
``u_state_engine/state[104]`` through the map and state look-up (about 790
ps of cells and wire, +180.8 ps on the router's extraction), which the
repair only takes to its 100 ps aim, so it moves from build to build with
the placement. Into ``u_live_0`` it is the write enable from
``u_checker/u_commit/iface[4]`` (+233.0 ps). The climb also leaves six
macros below the 15 ps target in the flow's estimate, and the hold repair
after the tree inserted 1,100 buffers against 788 in the baseline, some of
them on the macro inputs. We did not split the loss between those two
causes. At SS the shadow macros' inputs keep +190.9 to +209.5 ps, which at
a 1.0 ns period would leave about 80 ps if nothing else moved (Design
review, row 34, counted on about 127 ps).

Skew
~~~~

The 33.1 ps at SS lie between the write buffer's entry 1, behind its clock
gate on ``clkbuf_leaf_2_clk_core`` (from 273.5 ps, six cells), and the
register file's read data behind ``u_read_answer_gate`` (up to 306.6 ps,
seven cells with a BUFx3 and a BUFx4). In the baseline the latest
registers (up to 305.8 ps) hung below ``clkbuf_leaf_20_clk_core``, whose
net also carried the buffers of ``u_shadow_2`` and ``u_shadow_3``. Now
both ends are register branches without a macro. Among the cells that take
6 ps or more longer than their siblings, the macro buffers of ``u_live_1``
to ``u_live_3``, ``u_shadow_0`` and the nonce macro are 6 to 13 ps slower
than their neighbours, but they carry no register. One tap driver is
listed, ``clkbuf_4_20__f_clk_core`` (``u_live_1``), at 42.8 ps against
29.5 ps: it was already that slow without the macro buffer (47.2 ps in the
flow's estimate), and its BUFx8 keeps it within 0.8 ps of that.

M6 overflow over the east shadow stack
--------------------------------------

The baseline's global route ended its first routes with 11 gcell edges
over the adjusted capacity (7 at x 47.88 to 48.45, just inside the pin
edge of ``u_shadow_1`` and ``u_shadow_3``, 1 at x 52.44, 3 in the core at
x 84.9 to 88.4) and the repairs left 8 to 10. The congestion reports gave
capacities of 3 to 5 for those edges over the macros, where a gcell row
holds eight or nine M6 tracks. The rows short of capacity are the gcell
rows that hold the grid's M6 pads (the VSS strap at x 49.14 and the VDD
strap at x 52.38), one in every four gcell rows.

The grid placed each pad row half way between two M6 tracks, expecting a
pad to close the two tracks beside it. The technology LEF gives M6 a
spacing table whose second row asks 72 nm beside any shape 33 nm wide or
more. Our pads are 54 nm high, so they are wide metal, and a wire on the
next track but one (80 nm from the pad centre to the wire's edge, 53 nm
from the pad) is too close. Each pad row therefore closed four tracks,
not two. On a track centre the same pad keeps 85 nm from the wires two
tracks away, so it closes three.

``flow/pdn_upper.tcl`` now puts every pad row on the M6 track nearest the
row it wanted, on the middle stripe's side for the macro stacks, so that
their longest M5 finger keeps its 0.98 um. The 543 pad rows of the
floorplan all lie on a track. The global router's M6 resources grew from
458,542 to 484,971 (+5.8%).

.. list-table:: Global route, gcell edges over the adjusted capacity
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Run
     - First routes
     - After repair_design
     - After the timing repair
     - Final
     - Tracks over in the first routes
   * - baseline
     - 11
     - 8
     - 10
     - 8
     - 13,931 on 8,896 edges
   * - run 1 (macro clocks only)
     - 10
     - 10
     - 23
     - 23
     - 13,950 on 8,871 edges
   * - run 2 (pads on tracks)
     - 4
     - 4
     - 3
     - 3
     - 11,658 on 6,853 edges

The core edges are gone. Four remain in the first routes, all at
x 47.88 to 48.45 in the pad rows of the VSS strap (y 45.03, 58.71, 76.95
and 88.35), and three after the timing repair, each one track over its
adjusted capacity with free tracks left (congestion report)::

   capacity:8 usage:9 = (47.8800, 60.9900) - (48.4500, 61.5600)
   capacity:8 usage:9 = (49.0200, 67.2600) - (49.5900, 67.8300)
   capacity:1 usage:2 = (49.0200, 64.9800) - (49.5900, 65.5500)   (vertical)

The rest is demand. Counted from the route guides of run 2, 875 to 945
wires cross the east shadow stack on M6 in its 124 gcell rows, against 335
to 370 over the west stack, because all four shadow macros face the
compare channel while their write data come from the buffer region and
their read data go there (315 of the 843 crossing nets of the baseline end
on a shadow macro pin). That is seven wires a row against eight tracks
that the router counts free, and the column at the pin edge carries 24
wires more than the middle of the stack (900 against 876), which turn off
M6 between the two. Fewer pad rows would make room, but with three stripes
a stack the M5 fingers are already near their 1 um limit, and the VSS
strap at the east edge grazes the stripes. Half stacks on that strap,
taking every other group of VSS stripes, would leave the outer stripes of
those groups at about 12.9 mV (1.8%) by the plan's own stack arithmetic,
over the 1.5% share. We did not build it, so the stacks over
``u_shadow_1`` are not thinned and the drop below is that of the unchanged
stack count.

Detailed routing of run 2 ended with no violation, as in the baseline.

Drop
~~~~

The stacks keep their count, so the drop was only checked. Sign-off's
``--only power,ir`` on run 2 (with ``slack`` and ``clocks`` in the same
call, ``build/signoff/r14``) read::

   VDD.log: Worstcase IR drop: 8.48e-03 V   Percentage drop  : 1.21 %
   VSS.log: Worstcase IR drop: 7.90e-03 V   Percentage drop  : 1.13 %

at the centres of ``u_shadow_0`` (VDD) and ``u_shadow_1`` (VSS, 51.808,
44.640), against 1.21% and 1.13% (8.47 and 7.90 mV) on the baseline. The
M5 fingers moved by at most one half track, and the drop did not move.

V5.M6.AUX.2
-----------

The deck's rule reads

::

   v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90))

so a V5 passes only where one of its vertical edges is flush with an M6
edge, although the rule's text asks for a V5 as wide as the M6 wire
across it. The kit's own VIA56, which the router draws, has a 24 by 32 nm
cut with 11 nm of M6 beyond both vertical edges and none beyond the
horizontal ones. Every V5 that the router draws is therefore a marker,
and the count follows the number of router V5 cuts in the windows drawn.
The grid's V5 cuts end flush with their pads and pass.

.. list-table:: Router vias in the NETS section of the final DEF
   :header-rows: 1
   :widths: 40 20 20 20

   * - Build
     - V5 (VIA56)
     - V6 (VIA67)
     - V4 (VIA45)
   * - release 1.1 (runs/grid)
     - 26,930
     - 18,770
     - not counted
   * - release 1.2 (runs/grid)
     - 29,979
     - 22,484
     - not counted
   * - release 1.4 baseline
     - 31,600
     - 24,739
     - 53,584
   * - release 1.4 run 2
     - 30,195
     - 18,336
     - 52,006

Sign-off's ``--only drc`` passed on the GDS of run 2 and, for the count
before, on that of the baseline (the default draw, 47 of the 234 windows,
each with its own ``--out``). The unjudged stock markers were::

   run 2:    6966 V5.M6.AUX.2  3251 M1.S.2  3192 LIG.S.4-5  1034 M4.S.5  358 M5.S.5  (14,942 in all)
   baseline: 6824 V5.M6.AUX.2  3224 M1.S.2  3172 LIG.S.4-5  1037 M4.S.5  436 M5.S.5  (14,864 in all)

All 6,966 V5.M6.AUX.2 markers of run 2 are centred on an M6 track, and
none lies within 15 nm of one of the grid's 42,328 V5 cuts: they are the
router's. Release 1.2 read 6,743 in this draw and release 1.3 6,768, and
release 1.1's five draws 5,706 to 6,664.

Putting the pads on the tracks took 1,405 V5 cuts (4.4%) and 6,403 V6
cuts out of the whole block, but the 47 windows of the draw read 142 more
markers, so the change does not bring the class back. What is left of
the rise is the kit's via against the kit's deck, and the amount of M6
routing: the baseline on the folded RTL already drew 1,621 more V5 cuts
than release 1.2. We found no further cause of the project's own.

Timing
------

Sign-off's ``--only slack`` on run 2 passed (36 of 36 items). The worst
figures, with 35 ps of setup and 8 ps of hold uncertainty in the slack:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - func
     - +155.3 / +20.6
     - +314.5 / +16.6
     - +354.8 / +11.1
   * - shift
     - +949.8 / +20.6
     - +1,006.5 / +16.6
     - +1,038.3 / +11.1

Sign-off's ``clocks`` check passed too (22 of 22): 33.1 ps of skew and
292.3 ps of mean latency on ``clk_core``, the port registers within
15.2 ps of the mean, and 32.7 ps of clock-pin slew at TT.

The worst setup path runs from ``u_checker/s3_iface[0]`` to
``u_responder/step[1]``, the responder's step register, and the worst hold
path is inside the report store at FF. The flow's own final report of the
ECO variant reads +145.9 ps of setup, against +212.0 ps on the baseline,
on another responder path. Along the way, the flow read +126.9 ps after
the clock tree and +128.2 ps at global route (baseline +133.8 and
+203.5), with hold at its 10 ps margin. The ECO stage inserted 127 hold
buffers (baseline 98) and the hold repair after the tree 1,100 (baseline
788). The block holds 46,145 placed cells without fill and taps, 222
more than the baseline.

Run times
---------

Stage times of run 2 on eight threads, from the flow logs: floorplan with
the grid 13 s, placement 39 s, clock tree with the macro hook 64 s
(48 s in the baseline), global route 24 s, detailed route 69 s, then
7 min 50 s from detailed route to the ECO variant's GDS, of which sign-off's
extraction took about 4 minutes. ``make macro-clocks`` took 9 min 20 s
(extraction of the ECO variant and two timer sessions). Sign-off's slack,
power, drop and clocks took 288 s, 395 s, 635 s and 1,552 s, and its DRC
550 s, with other sessions sharing the machine.

What failed or went unchecked
-----------------------------

* Global routing still ends with gcell edges over the adjusted capacity
  on M6 over the east shadow stack: 4 after the first routes and 3 after
  the repairs, each by one track with free tracks. The cause that remains
  is the number of wires that cross the stack. Neither a placement change
  nor a different reserve on M6 was tried.
* Thinning the stacks over ``u_shadow_1`` was judged from the plan's
  stack arithmetic only (about 1.8% on VSS for half stacks on the grazing
  strap) and not built.
* Setup into the image macros fell by 45 to 103 ps at SS. The loss was
  not split between the hold buffers on the macro inputs and the
  read-address logic that moved with the placement.
* The per-macro figures, the slack and the drop come from one run on the
  netlist of aacb744. The fixes for review rows 28 and 32 will change a
  few flops at the AXI port and the register file, and the hooks were not
  run on that netlist.
* ``make test`` was not run.
* V5.M6.AUX.2 is not back in release 1.1's range: 6,966 markers in the
  default draw of run 2 (6,824 on the baseline). Seeds 1 to 4 were not
  drawn.
* The floorplan check (``make layout-check``) passed on run 2's placed
  design, with the longest supply metal on M3 to M7 at 0.980 um (0.964 um
  on release 1.2's build). Grid, routing, macros and LVS were not run
  through sign-off.
* The shift mode's macro clocks were not traced.
