Hold buffers: where they went and why
=====================================

The signed-off layout (flow of 1ea5896, unchanged up to 78f7e51) carried
7,206 hold buffers in 51,080 cells: 5,312 from the repair after the clock
tree, 1,827 from global routing and 67 from the repair on the extracted
routes. ``make hold-classes`` now says which paths they serve. For each
saved stage (``4_cts``, ``5_1_grt``, ``6_final``) it takes every ``hold*``
instance, finds the worst hold path through its output, first under the
flow's constraints (``scan_en`` free) and then under the shift mode's, and
classes the path by its two ends. ``HOLD_CLASS_STRIP=1`` takes the stage's
own buffers out again and classes the ends under the 10 ps margin, which is
what that repair had to mend. A buffer or end that fits no class, or a
stage that cannot be loaded, stops the script with an error;
``make hold-classes-fails`` hangs a hold-named buffer on a clock leaf and
sees it refused (FLW-0961), and a misspelt stage is refused too (FLW-0962).

Classes
-------

Hold buffers by the stage that added them and the class of path they serve,
on the signed-off build and after the fix (aa0c39b), both classed by the
script of 47cf8fd.
Ends are the distinct end pins that the buffers serve.

.. list-table::
   :header-rows: 1

   * - Class
     - Before: tree, global route, routes
     - Before: buffers (ends)
     - After: tree, global route, routes
     - After: buffers (ends)
   * - Scan hop, flop to next flop's SI
     - 4,233, 1,515, 0
     - 5,748 (5,513)
     - 158, 189, 0
     - 347 (315)
   * - Register to register
     - 44, 41, 0
     - 85 (62)
     - 41, 287, 0
     - 328 (225)
   * - Macro input
     - 564, 154, 0
     - 718 (284)
     - 548, 512, 0
     - 1,060 (315)
   * - Port (in or out)
     - 462, 111, 19
     - 592 (307)
     - 465, 168, 9
     - 642 (378)
   * - Synchronizer stage
     - 9, 6, 48
     - 63 (25)
     - 5, 7, 48
     - 60 (19)
   * - Other (macro output, clock-gate enable)
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 5,312, 1,827, 67
     - 7,206 (6,191)
     - 1,217, 1,163, 57
     - 2,437 (1,252)

The ends under the margin that the tree's repair met (``4_cts`` with its own
buffers taken out, placement estimate):

::

   class           before: under 10 ps  under 0    after: under 10 ps  under 0
   scan                   4108             328                144          9
   register                 19               0                 17          0
   macro_input             252             197                252        189
   port                   1272            1074               1277       1102
   synchronizer              9               2                  5          0
   total                  5660            1601               1695       1300

Cause
-----

The chains are stitched after global placement, in bands across the die,
before the tree exists. The tree builder then clusters its leaves by its own
rules, partly behind the clock gates, so that only 2,986 of the 14,206 hops
from a flop to the next flop's scan input were on one leaf net. With the tree's
buffers taken out again, the hops read (worst corner, placement estimate):

::

   hops within one leaf    2986   mean slack 30.6 ps   none under 10 ps
   hops across leaves     11218   mean slack 14.1 ps   4074 under 10 ps, 329 under 0

Not one scan end under the margin had its launching flop on its own leaf.
A hop within a leaf loses almost nothing to the tree, since clock
reconvergence takes back all but the last net:

::

   u_axi_port/write_req -> u_axi_port/aw_full, both on clkbuf_leaf_2_clk_axi
    147.2 ^ write_req/CLK      52.2 clock to QN      199.5 data arrival
    169.2 ^ aw_full/CLK   8.0 uncertainty  -21.9 reconvergence  -2.5 hold   46.7 slack

while a hop across leaves pays their skew and the 5% derate on everything
below the first split:

::

   u_checker/u_wbuf/gen_entry[4].addr[22] -> u_checker/east_addr[13]
    154.6 ^ launch CLK via gen_entry[4].u_gate and clkbuf_leaf_3__15025_
    182.9 ^ capture CLK via u_east_gate and clkbuf_leaf_0__15020_
     40.3 clock to QN     8.0 uncertainty   -6.0 reconvergence   7.5 hold    2.6 slack

The 10 ps margin is what turned such hops into buffers (4,108 scan ends under
it, 328 of them under 0), but a margin has to be kept somewhere, and it only
bites because the hops sat at 0 to 10 ps. Nor is the skew of clk_core (32 to
54 ps) the cause by itself: the tree was not changed, and the port and macro
classes, which it reaches as much, kept their size at the tree.

Fix
---

The clock-tree hook (``flow/cts.tcl``) now takes the chains apart once the
macro clocks and the clk_axi insertion are in, and ``flow/scan_stitch.tcl``
stitches them again leaf by leaf: leaves nearest first from the south-west
corner, and within a leaf the nearest flop next. Chain lengths (888 and 889),
the clock order and the two lockup latches at the clock changes stay as
before, and the placement-stage stitch, which the CI chain check reads, is
unchanged. 13,436 of the 14,206 hops now share a leaf, and the scan buffers
fell from 5,748 to 347. The chains' own wire grew from 37,556 to 54,830 um
(nearest-leaf order; ordering leaves by band first gave 89,321 um).

The first sign-off of the new order failed its structure check: placement
repair had put an inverter pair behind lockup latch 14_0, and the restitch
removed the latch before the inverters, which left ``rebuffer2684.A`` open.
The restitch now prunes the buffers first and stops on any open input
(7346243).

That sign-off also read the worst hold at FF as +5.0 ps, on
``west_addr[45]``, where the flow read +15.2 ps. The routed-stage hold
repair and the per-corner report read the constraints before the
parasitics, so ``at_mean_arrival`` picked its reference register on
unextracted timing, 8 ps later at FF than sign-off's. Both now read the
parasitics first and again after the constraints (ec87abe). On the same
layout the flow then read that path at the fast corner at +6.2 ps on its own extraction and
+5.3 ps on sign-off's, against sign-off's +5.0 ps.

Margins
-------

``HOLD_SLACK_MARGIN`` stays at 10 ps for the tree and global-route repairs,
and the repair on the extracted routes now keeps 8 ps instead of 5. That
repair has since moved from the detailed-route hook into the ECO stage
(``flow/eco.tcl``), and the margin is ``ECO_HOLD_MARGIN`` in
``flow/config.mk``:

- Hold inside a block reads 4 to 6 ps worse in the top's flat timing, so
  the block keeps 6 ps.
- The flow's figure against sign-off's at the fast corner, func: on the
  signed-off layout, scan and register paths agree within 0.1 ps
  (``report_store/entry[8].value[31]`` SI +7.29 against +7.3); on the layout
  of 7346243, with the order of reading fixed, port paths read up to 1.3 ps
  higher in the flow on its own extraction (``west_addr[45]`` +6.2 against
  +5.0). 6 + 1.3 ps, rounded up, is 8.
- Placement estimates against the extracted routes, on ends that got no later
  buffers and read under 20 ps: the extracted slack was lower by 1.9 to
  3.3 ps at the 99th percentile and 3.5 to 5.0 ps at the 99.9th (1,416 ends
  from the tree, 445 from global route, run of 0136b96; 2.8 and 4.6 ps on
  6,903 ends of the signed-off build). 10 ps early leaves the routed repair
  little to mend; 9 ps would have spared 50 of 1,688 ends at the tree.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signed-off build)
     - After (aa0c39b)
   * - Hold buffers
     - 7,206
     - 2,437
   * - Cells in the final netlist (own cell check)
     - 51,080
     - 46,270
   * - Utilisation, cell area with taps (own check)
     - 59.1%, 9,191 um2
     - 57.6%, 8,849 um2
   * - Worst hold at FF, func and shift (sign-off)
     - +7.3, +7.3 ps
     - +7.6, +7.6 ps (``axi_araddr[9]``)
   * - Worst hold at TT and SS (sign-off, both modes)
     - +13.2, +19.2 ps
     - +13.7, +20.0 ps
   * - Worst hold at FF, func and shift (flow, one corner a session; after
       ec87abe with the parasitics read first)
     - +4.71, +4.50 ps
     - +8.37, +8.37 ps
   * - Worst setup at SS, func (sign-off; flow)
     - +112.3 ps; +98.8 ps
     - +115.5 ps; +102.5 ps
   * - Power on the workload, TT (sign-off, estimate)
     - 76.65 mW, 65.33 of it macros
     - 76.65 mW, 65.32 of it macros
   * - Wire, vias (sign-off)
     - 531,318 um, 597,089
     - 556,766 um, 607,948

Scan shift simulation of the final netlist (``make scan-sim-final``) passed
on every chain, 888 and 889 flops with one latch on chains 0 and 14. The
chain part of ``scripts/check_floorplan.tcl`` passed on the final DEF, and
``make layout-check`` on the placed DEF, which this change leaves as it was.

The whole sign-off (``signoff run signoff/tdisp_engine.toml -D build=build
-j 4``, 27 minutes) on the layout of aa0c39b passed 26 checks, among them
slack, electrical, clocks, structure, drc, routing, gatesim and equiv, and
failed two:

::

   ERROR goals   bench_commits_under_writes: this run measured no figure bench_commits_under_writes
   FAIL  record  cell_area_um2: 8724.7, recorded as 9067.1 (within 181)
                 wire_length_um: 5.5677e+05, recorded as 5.3132e+05 (within 1.06e+04)

The goal came in with the limits of 000497d and is a figure of the bench,
which this change does not touch. The record holds the signed-off layout's
figures, and this layout has 3.8% less cell area and 4.8% more wire, the
chains' own. It needs a new ``--record`` once the change is taken.

The runs went on four threads beside another flow. The clock-tree stage took
30 s, the stages from the tree to the merged GDS 3 min 15 s, the routed
stage again 2 min 50 s, ``make hold-classes`` 8 s a stage, ``make
layout-timing`` 23 s, ``make scan-sim-final`` 55 s and each sign-off 27 to
28 minutes.

Open and unchecked
------------------

- The global-route repair goes on padding ends after every end has reached
  the margin: in the run of 7346243 it reached 10.5 ps at 580 buffers and
  then added 583 more with its worst slack unchanged. The routed repair
  avoids this with ``-hold_missed_only``; at global route that option can
  only be given through the global-route hook, which this change leaves
  alone. The padding also made the global-route count vary, 1,004 and 1,163
  buffers in two runs that differed by one inverter. The register and
  macro-input classes grew at this stage (41 to 287 and 154 to 512 buffers
  against the signed-off build); which of those buffers are padding was not
  measured.
- Macro inputs and ports are now the largest classes. The macro pins want
  their hold time, and the port budgets start from the mean clock arrival
  with a minimum delay of 0, so a register clocked after the mean needs
  delay (``req_data[5]`` into a request FIFO slot read -1.0 ps before
  repair). Neither was changed.
- The tree and global-route repairs still read the constraints before their
  parasitic estimates, as before; only the routed stage was changed.
- Not run on this layout: ``make xprop-netlist-final``, ``make
  layout-clocks``, the views and the CI target ``make test``.
  ``runs/signoff.csv`` was not written again.

Release 1.1: hold as sign-off reads it, macro clocks and clk_axi
================================================================

Release 1.0 (afc03a3, sign-off run 4) signed off with +6.3 ps of hold at FF
in both modes, on ``west_addr[29]`` into ``u_checker/s0_addr[29]``, below
the ECO stage's 8 ps margin. It carried 1,636 hold buffers, 665 of them on
macro inputs. Every figure below for release 1.1 comes from one build of
the ``hold`` branch at 4035ff0 on four threads (``make layout-eco
LAYOUT_THREADS=4``), with sign-off ``--only slack,clocks,electrical`` on its
ECO variant, which passed all three groups. Release 1.0's figures come
from its own build, which this branch's flow at bd3ef22 rebuilt into an
identical final DEF.

Hold as sign-off reads it
-------------------------

We timed release 1.0's final layout in the flow's own session with each
extraction in turn, against sign-off's own reading:

::

   parasitics                     session           hold FF   hold SS   setup SS
   router's 6_final.spef          both corners       +8.31    +17.81    +136.74
   sign-off's FF.spef             both corners       +6.86    +19.13    +144.54
   sign-off's FF.spef             FF alone           +4.40        -          -
   sign-off itself                one corner each    +6.27    +14.14    +144.48

There are two causes. The router's extraction gives the block 95.4 pF of
net capacitance where sign-off's gives 87.8 pF (8.7% more, and 1.8% less
resistance), so data paths into port registers read slower and their hold
about 1.5 ps better. Reading the SPEF once or once a corner made no
difference. The second cause is the port budgets' reference register, which
``at_mean_arrival`` picks as the register nearest the mean arrival. Sign-off
times each corner in a session of its own and picks per corner. The flow's
session holds both corners and picks the register with the smallest gap
over both, so its reference can differ. At SS that moved the worst hold
(``rng_data[17]``) by 4.9 ps, with the reference clocked at 272.95 ps
against sign-off's 268.1 ps, and at FF by 0.6 ps. A session with FF alone
took yet another register and read 1.9 ps below sign-off.

The extraction can be taken away entirely, so the ECO stage now times on
sign-off's own extraction of the routed base variant: ``tools/flow.mk``
runs ``signoff ... -D variant=base --only parasitics`` (a new ``variant``
entry in the configuration's ``[vars]``) and ``flow/eco.tcl`` reads its
``SS.spef`` and ``FF.spef`` with ``read_spef -corner``, and stops without
them (FLW-0974). The reference choice cannot be removed inside one session
with both corners, so the repair works 1 ps above the margin
(``ECO_HOLD_READING``), which covers the 0.6 ps measured at FF. The gap at
SS was larger, but hold there lies 6 ps and more above the margin (+14.1 ps
in release 1.0), so the allowance is sized for FF. The margin itself stays
at 8 ps for the top's flat timing.

Macro inputs
------------

The macros' Liberty asks for a flat 50 ps of hold at every corner. Their
clock pins were hung on the net above the leaf buffer nearest to them, so
they were clocked like their neighbours, while the registers that write
them sit on other branches. With release 1.0's tree and its own tree
buffers taken out (``4_cts``, placement estimate), the live macros had 63
of their 144 inputs each under the 10 ps margin, worst -7.7 to -14.5 ps.
The shadow and nonce macros had none (worst +10.1 to +19.2 ps). The worst
path at FF:

::

   u_checker/u_wbuf/held_data[141] -> u_live_2/u_macro/wdata_in[13]
    149.0  launch CLK (early), via u_held_gate and clkbuf_leaf_6__15262_
     41.2  clock to QN     15.6  OAI22     206.3 data arrival
    168.8  macro wclk (late), via clkbuf_leaf_29 and the macro's BUFx6f (41.4)
      8.0  uncertainty     -6.0 reconvergence     50.0 hold     220.8 required
    -14.5  slack

The two clock paths part after ``clkbuf_1_0__f_clk_core``. Below that
point the 5% derate works on 108 ps of launch and 122 ps of capture path,
about 11 ps in all, and the reconvergence credit gives back only the 6 ps
above it. The macro's clock arrives about 20 ps after its driver's, and a
50 ps hold against 57 ps of clock to output and logic leaves nothing.

The clock-tree hook now lets each macro buffer climb the tree, one buffer
at a time, until the macro's inputs hold the margin plus 5 ps at the
tree's estimate. A step is taken back if it would put a path into the macro
below the block's worst setup. From the run's log (FLW-0935):

::

   u_live_0   1 up   hold -13.6 -> +17.1 ps   setup into it 232.9 ps
   u_live_1   2 up   hold -13.7 -> +44.7 ps   setup into it 166.5 ps
   u_live_2   1 up   hold -15.9 -> +15.9 ps   setup into it 183.4 ps
   u_live_3   1 up   hold -11.0 -> +18.8 ps   setup into it 206.0 ps
   u_nonce    1 up   hold  +9.6 -> +28.0 ps   setup into it 594.5 ps
   u_shadow_1 1 up   hold +11.8 -> +34.6 ps   setup into it 157.1 ps
   u_shadow_3 1 up   hold +12.7 -> +39.4 ps   setup into it 129.6 ps
   u_shadow_0 and u_shadow_2 stay, at +16.0 and +18.0 ps

The macros' clocks now arrive 24 to 58 ps before the mean ``clk_core``
arrival at FF (``u_live_1`` the earliest), except ``u_shadow_0`` and
``u_shadow_2`` at 11 and 5 ps before. At sign-off the worst macro input
reads +14.8 ps at FF (``u_live_0`` ``wdata_in[3]``), against +12.8 ps with
buffers before.

clk_axi against clk_core
------------------------

The tree matches the ``clk_axi`` chain to half a buffer on its placement
estimate, averaged over both corners. In release 1.0 the tree read clk_axi
at 236.9 ps against 230.2 ps with 11 buffers (FLW-0934), and the routed
block then read +11.1 ps (slow) and +10.3 ps (fast) in ``make
layout-clocks``: the register file came out earlier against the estimate,
and one BUFx2 of the chain is worth 19.1 ps at slow but 10.7 ps at fast,
too coarse for either figure. Run 3's tree had needed 10 buffers and landed
at +5.8 and +3.9 ps.

The ECO stage now reads the figure per corner on sign-off's extraction and
weighs one chain buffer more or less together with changing some chain
buffers to SLVT or RVT BUFx2, which keep footprint and wiring. It makes the
change that leaves the worse corner closest (FLW-0973, FLW-0977):

::

   clk_axi against clk_core +4.7 ps slow, +6.7 ps fast; a chain buffer +19.1 slow, +10.7 fast,
     SLVT -3.4 slow, -1.1 fast, RVT +6.2 slow, +2.0 fast
   clk_axi chain -1 buffers, 2 of them BUFx2_ASAP7_75t_R; about -2.1 ps slow, -0.1 ps fast

``make layout-clocks`` on the final layout, which reads the router's
extraction and the sign-off drivers, gives +1.5 ps slow and +2.3 ps fast.

Classes before and after
------------------------

Buffers by class and by the stage that added them (tree, global route, ECO).
Release 1.0's tree and global-route columns come from ``make hold-classes``
on its rebuilt layout. Its totals come from the same script run on a copy
of its ECO variant's database and SPEF, and the ECO column is their
difference. The ECO variant of release 1.1 was classed by the new ``make
hold-classes-eco``, the same script in that variant.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0: tree, global route, ECO
     - 1.0: buffers (ends)
     - 1.1: tree, global route, ECO
     - 1.1: buffers (ends)
   * - Scan hop
     - 205, 87, 3
     - 295 (248)
     - 208, 41, 8
     - 257 (247)
   * - Register to register
     - 50, 15, 14
     - 79 (79)
     - 47, 24, 17
     - 88 (87)
   * - Macro input
     - 665, 0, 0
     - 665 (362)
     - 27, 0, 0
     - 27 (27)
   * - Port
     - 492, 30, 37
     - 559 (337)
     - 519, 74, 26
     - 619 (376)
   * - Synchronizer stage
     - 0, 0, 38
     - 38 (13)
     - 0, 0, 44
     - 44 (13)
   * - Total
     - 1,412, 132, 92
     - 1,636 (1,039)
     - 801, 139, 95
     - 1,035 (750)

Sign-off before and after
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 4)
     - Release 1.1 (4035ff0, 4 threads)
   * - Hold FF, func and shift
     - +6.3, +6.3 ps
     - +9.1, +9.1 ps
   * - Hold TT, func and shift
     - +12.2, +12.2 ps
     - +16.9, +15.3 ps
   * - Hold SS, func and shift
     - +14.1, +14.1 ps
     - +23.6, +15.6 ps
   * - Worst setup SS, func
     - +144.5 ps
     - +119.0 ps
   * - clk_axi against clk_core (``make layout-clocks``)
     - +11.1 ps slow, +10.3 ps fast
     - +1.5 ps slow, +2.3 ps fast
   * - Clock skew, port skew, clock slew (sign-off)
     - 33.7, 13.2, 31.4 ps
     - 34.3, 17.1, 31.3 ps

The worst hold at FF is now a scan hop, ``gen_entry[5].data[150]`` to
``gen_entry[4].data[150]`` SI, and the worst port path reads +9.2 ps
(``req_keep[8]``), both above the 9 ps to which the ECO stage repaired.

Setup at SS fell by 25.5 ps, on ``u_checker/s0_addr[17]`` to
``s1_lockable``. Both its clocks arrive within 5 ps of release 1.0's, and the
loss is in its data path, 889 ps against 829 ps, which the placement and
repair after the tree laid out differently. We did not trace it further.

Open and unchecked
------------------

- The port class grew from 559 to 619 buffers. Port budgets count from a
  reference register with no reconvergence credit against the capturing
  register, so every input path pays the whole early and late derate of the
  tree, about 16 ps at FF (``west_addr[29]``: reference at 148.1 ps early,
  capture at 176.5 ps late). The tree can only win that back by clocking
  the capture registers earlier than the port-skew limit allows, and the
  budgets are the specification's. The nonce macro's buffer now hangs on
  ``clknet_4_3__f_clk_core``, whose buffer went from 37.9 to 44.9 ps at SS,
  and the entropy registers below it moved from +8.2 to +14.9 ps over the
  ``clk_core`` mean. A trial that took back every climb step which did not
  lower the number of ends under the margin (scan inputs aside) left the
  nonce and shadow macros in place and the entropy registers at +2.0 to
  +9.2 ps, but ended with 1,179 buffers: 130 on macro inputs, whose margin
  beyond 10 ps the routes then took, and 654 on ports. The port class
  therefore moves by some tens of buffers from one build to the next, and
  the trial was dropped. A second trial, which put each climbing buffer
  beside the driver of its new net, made the macros later instead
  (``u_live_2`` climbed to the root at -85.6 ps) and was dropped too.
- ``make hold-classes-eco`` puts all of the ECO variant's buffers in one
  column, since that variant keeps no earlier stage. It is in no target
  that CI or ``make signoff`` runs.
- The ECO stage's repair rereads sign-off's SPEF after the functional
  repair, so nets split by its buffers carry partial parasitics for the
  shift repair (STA-1647 warnings).
- Run on this layout besides: ``make check-cells-final`` passed (44,703
  standard cells, SLVT 1.6%), ``make scan-sim-final`` passed (chains of
  888 to 889 flops), ``make xprop-netlist-final`` and ``make
  hold-classes-fails`` passed, and a second build from the tree on gave the
  same final DEF.
- Not run on this layout: the whole sign-off, ``make test`` and an
  8-thread build. The last section gives the figures of the release's own
  eight-thread build.

The release build (sign-off run 6)
----------------------------------

Sign-off run 6 (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
bf0b9c2, eight threads) carries this work together with the new grid and
the spare cells. The first build of the three together (df61740) read
+7.2 ps of hold at FF in sign-off, on ``west_addr[23]`` into
``u_checker/s0_addr[23]``. Timed in the ECO stage's own session on
sign-off's extraction of that final layout, the same end read +9.0 ps:
the required time agreed to 0.03 ps, and the data arrived 1.8 ps later,
because the two-corner session took another reference register for the
west port's budget. The allowance of 1 ps sized on the release layout was
too small, so ``ECO_HOLD_READING`` is now 3 ps (6186ae4). The ECO stage of
run 6 then read -2.4 ps before its repair, inserted 207 buffers against
11 ps, and sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 4)
     - Release 1.1 (run 6)
   * - Hold FF, func and shift
     - +6.3, +6.3 ps
     - +10.9, +10.9 ps (``axi_wdata[9]``)
   * - Hold TT, func and shift
     - +12.2, +12.2 ps
     - +16.4, +16.4 ps
   * - Hold SS, func and shift
     - +14.1, +14.1 ps
     - +17.2, +17.2 ps
   * - Worst setup SS, func
     - +144.5 ps
     - +88.6 ps
   * - clk_axi against clk_core (``make layout-clocks``)
     - +11.1 ps slow, +10.3 ps fast
     - -3.8 ps slow, +2.8 ps fast
   * - Clock skew, port skew, clock slew
     - 33.7, 13.2, 31.4 ps
     - 37.9, 12.9, 31.5 ps

The ECO stage's clk_axi trim (FLW-0973, FLW-0977) found +4.3 ps slow and
+5.0 ps fast on sign-off's extraction, added no buffer and made one chain
buffer SLVT. In run 6's clock report the macros' clock pins sit 28 to
80 ps (slow) and 17 to 41 ps (fast) ahead of the mean ``clk_core``
arrival, the live macros furthest.

Hold buffers by class in run 6's layout, classed by ``make hold-classes``
and ``make hold-classes-eco`` on a working-tree build of 6186ae4 whose final
DEF is byte for byte run 6's. The ECO column is the variant's total less
the tree and global-route columns.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0: tree, global route, ECO
     - 1.0: buffers
     - 1.1 (run 6): tree, global route, ECO
     - 1.1 (run 6): buffers (ends)
   * - Scan hop
     - 205, 87, 3
     - 295
     - 230, 53, 46
     - 329 (326)
   * - Register to register
     - 50, 15, 14
     - 79
     - 62, 37, 16
     - 115 (96)
   * - Macro input
     - 665, 0, 0
     - 665
     - 0, 0, 0
     - 0
   * - Port
     - 492, 30, 37
     - 559
     - 444, 115, 98
     - 657 (374)
   * - Synchronizer stage
     - 0, 0, 38
     - 38
     - 1, 0, 47
     - 48 (15)
   * - Total
     - 1,412, 132, 92
     - 1,636
     - 737, 205, 207
     - 1,149 (811)

The port class is larger than in release 1.0 (657 against 559), for the
cause given above and the 3 ps allowance, which the ECO stage spends on
port paths. The worst setup moved to a 33-level responder path
(``u_responder/add_offset`` to ``first_page[51]``, +88.6 ps); its cause
was not traced.
