Spare cells for metal-only ECOs
===============================

Release 1.1 carries 616 spare cells in 28 groups, for fixes of the control
logic that are made in the metal layers alone (design plan, Spare cells).
Every figure with spares below comes from one 4-thread run of the flow on
the working tree of commit 41dcffe (``make layout-eco LAYOUT_THREADS=4``,
then the checks named in each row). Commit 88b11de changed only the
metal-only branch of ``flow/eco.tcl``. The hold ECO that it made run again
wrote a final DEF identical to the one measured. The figures without spares
come from a 4-thread run of bd3ef22, whose final DEF is byte for byte the
one of the release run (sign-off run 5), so the release's sign-off figures
stand for it. The eight-thread build of the release, with the grid and hold
work beside the spares, gives other figures: see the last section.

Count
-----

.. list-table:: Spare cells by type
   :header-rows: 1

   * - Cell
     - Count
   * - NAND2x1, NOR2x1
     - 84 each
   * - INVx1
     - 56
   * - SDFHx1
     - 56 (43 LVT, 13 made RVT by repair)
   * - BUFx2, NAND3x1, NOR3x1, AND2x2, OR2x2, XOR2x1, XNOR2x1, AOI21x1,
       OAI21x1, AOI22x1
     - 28 each
   * - TIELOx1, TIEHIx1
     - 28 each
   * - Total
     - 616 (560 gates and flops, 56 tie cells), 76 um2 by the cells'
       outlines

.. list-table:: Spare cells by region
   :header-rows: 1

   * - Region (groups)
     - Cells
     - Group centres before legalisation (um)
   * - ``state_engine`` (3)
     - 66
     - (61.6, 43.0), (69.0, 39.2), (76.6, 39.3)
   * - ``responder`` (3)
     - 66
     - (44.4, 108.5), (61.9, 96.6), (64.4, 69.4)
   * - ``reg_file`` (3)
     - 66
     - (72.9, 15.9), (87.0, 15.9), (120.4, 11.4)
   * - verdict logic (3)
     - 66
     - (75.1, 39.6), (85.0, 60.2), (115.4, 28.6)
   * - grid over the core (16)
     - 352
     - 4 by 4, from (24.1, 17.8) to (160.6, 107.8)

The final netlist holds 46,462 placed cells (fill and taps aside), so
45,846 without the spares.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (bd3ef22)
     - With spares (41dcffe)
   * - Placed cells
     - 45,330
     - 46,462, of which 616 spares
   * - Hold buffers (tree and global route, then ECO)
     - 1,636 (1,544 and 92)
     - 1,852 (1,781 and 71)
   * - Utilisation placed, final (``make utilisation``, ``utilisation-final``)
     - 55.5%, 57.1%
     - 55.9%, 57.6%
   * - Scan flops, chain lengths, lockup latches
     - 14,222, 888 and 889, 2
     - 14,278, 892 and 893, 2
   * - Shift cycles of the scan simulation
     - 961
     - 965
   * - Setup, functional, SS
     - +144.5 ps
     - +84.1 ps
   * - Hold, FF
     - +6.3 ps
     - +5.8 ps
   * - Clock skew, port skew, clock slew
     - 33.7 ps, 13.2 ps, 31.4 ps
     - 49.7 ps, 33.2 ps, 32.2 ps
   * - SLVT share
     - 2.1%
     - 1.3%

Checks
------

All of these were run on the build of 41dcffe and gave the result they
must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-cells-final``
     - PASS, every instance on the approved list
   * - ``make layout-check``
     - passed, 14,278 scan flops on 16 chains balanced within one flop
       (lengths 892 893), ``scan_en`` on every SE pin
   * - ``make scan-sim``, ``make scan-sim-final``
     - SCAN SHIFT PASS on the placed and the final DEF
   * - ``make utilisation``, ``make utilisation-final``
     - UTILISATION PASS
   * - ``make hold-classes``
     - every hold buffer classed, no spare among them
   * - ``signoff ... --only placement,structure,crossings,clocks``
     - PASS, 4, 7, 9 and 22 items
   * - ``signoff ... --only equiv,rtl,structure``
     - PASS, 6, 7 and 7 items. 2 of 44,780 compare points rest on random
       cycles (``u_responder.length[1]`` and ``[2]``, as in release 1.0)
   * - ``signoff ... --only slack``
     - PASS, 36 items
   * - ``make equivalence-final`` (the final netlist against the RTL)
     - equivalent, full proof with ``scan_en`` = 0, 12 s
   * - ``make layout-eco-metal-fails``
     - the metal-only mode refuses a patch that asks for a NAND2x2
       (FLW-0982), as it must
   * - ``make early`` (placed DEF)
     - PASS, lock, placement, constrained, exceptions and sdc
   * - ``make xprop-netlist-final``
     - XPROP PASS
   * - ``make scan-sim-fails``, ``make hold-classes-fails``
     - each bad case refused, as before

The structure check passes with the release's own entries (2 latches, 4
unread inputs) and none for the spares. The clock check counts 14,317
clock pins, 56 more than release 1.0's 14,261.

What moved
----------

Setup fell from +144.5 to +84.1 ps. The worst path is now a clock-gating
check from ``u_state_engine/state[123]`` to the enable of
``u_reg_file/u_capture_gate``, twelve cells deep, whose gate is clocked at
189 ps against 321 ps at the launching flop. None of its cells is a spare.
Clock skew rose from 33.7 to 49.7 ps. The 40 latest ``clk_core`` sinks (up to
323 ps), 38 of them responder registers, sit on four neighbouring leaves,
none of which carries a spare flop. The spare flops themselves arrive at 286 to 319 ps at SS, around the
clock's mean of 287 ps. Port skew is 33.2 ps against its limit of 55.6 ps,
set by ``u_responder/u_nonce_pool/rng_ready``. We read all three as the
tree and placement coming out differently once 616 cells and 56 sinks are
added, not as the spares' own paths. The hold buffers moved the same way:
the macro-input class went from 665 to 742 buffers, a class that went from
1,060 to 665 between earlier layouts of the same RTL (Hold buffers: where
they went and why, Classes, against sign-off run 4).

Two other placements of the spares were run before this one and dropped.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed cells
     - Hold buffers
     - Flow's worst setup slack
     - Sign-off
   * - Spares made before the first stitch, at the first global placement,
       moved back to their units after the second (85e5d2e)
     - 46,796
     - 2,106
     - 160.7 ps
     - clock skew 38.6 ps, port skew 13.0 ps; slack not run
   * - Spares made after the full global placement at the units' median
       registers, without the search for an empty bin (working tree, not
       committed)
     - 46,508
     - 2,072
     - 55.8 ps
     - setup +64.7 ps (``u_responder/add_offset`` to ``first_page[51]``)
   * - This run (41dcffe)
     - 46,462
     - 1,852
     - 70.9 ps
     - setup +84.1 ps, clock skew 49.7 ps, port skew 33.2 ps

The first trial changed the global placement of the functional cells, since
the placer saw the spares, and added 334 cells more than the last for the
same 616 spares. The last leaves that placement as it is and gives the
fewest hold buffers. Its setup and skew are worse than the first trial's,
but the worst paths of all three runs lie on different logic and none
passes through a spare, so we take the differences as the spread between
layouts rather than as a property of the method.

Metal-only mode
---------------

The mode was tried once on this build, in a scratch flow variant that is
not part of the release. The patch carried the QN net of
``u_state_engine/state[7]`` through two spare inverters to the D input of
a spare flop:

::

   spare eco_trial_a INVx1 {u_state_engine/state[7]$_DFF_P_} {A _04678_ Y eco_trial_a}
   spare eco_trial_b INVx1 {u_state_engine/state[7]$_DFF_P_} {A eco_trial_a Y eco_trial_b}
   spare eco_trial_flop SDFHx1 {u_state_engine/state[7]$_DFF_P_} {D eco_trial_b}

::

   [INFO FLW-0984] eco_trial_a: spare_state_1_invx1_1, 2.9 um from u_state_engine/state[7]$_DFF_P_
   [INFO FLW-0984] eco_trial_b: spare_state_1_invx1_0, 3.3 um from u_state_engine/state[7]$_DFF_P_
   [INFO FLW-0984] eco_trial_flop: spare_verdict_0_sdfhx1_0, 0.6 um from u_state_engine/state[7]$_DFF_P_
   [INFO FLW-0987] metal-only ECO: 3 spares used, 5 nets rerouted

The router finished with no violations. The components of the patched
final DEF were identical to the original's, and of its 47,399 nets only
the five touched ones had changed wiring. No timing, DRC or sign-off was
run on the patched block. The next release exercises the mode on a real
patch.

Not checked
-----------

On the build of 41dcffe, static IR drop, power, DRC, LVS and the whole
sign-off were not run, and the spare flops' stuck-at coverage was not
computed. The release build below covers all but the last.

The release build (sign-off run 6)
----------------------------------

Sign-off run 6 (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
bf0b9c2, eight threads) carries the spares with the new grid and the clock
changes, and ended SIGNOFF PASS with all 17 steps of the target passed.
``make signoff`` now runs ``equivalence-final``, its bad case
``equivalence-final-fails`` (one of synthesis's inverters made a buffer,
refused with exit 1) and ``layout-eco-metal-fails``. The same 28 groups and
616 cells were placed, at the same group centres.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 4)
     - Release 1.1 (run 6)
   * - Placed cells (fill and taps aside)
     - 45,330
     - 45,575, of which 616 spares, so 44,959 serving the function
   * - Hold buffers
     - 1,636
     - 1,149
   * - Utilisation at the floorplan, final
     - 53.9%, 57.1%
     - 53.9%, 57.3%
   * - Scan flops, chain lengths, lockup latches
     - 14,222, 888 and 889, 2
     - 14,278, 892 and 893, 2 (``make scan-sim-final`` passed)
   * - SLVT share (``make check-cells-final``)
     - 2.1%
     - 2.1%, every instance on the list
   * - Equivalence of the final netlist (``make equivalence-final``)
     - not run
     - equivalent, 9 s
   * - Setup, functional, SS
     - +144.5 ps
     - +88.6 ps
   * - Hold, FF
     - +6.3 ps
     - +10.9 ps

The read-back of the hand-off views first failed on the spares: the 504
spare gates' outputs are on no net, and ``report_parasitic_annotation``
counts them as drivers without parasitics. The read-back now leaves out an
unannotated driver whose pin is on no net, counts them in its log (504),
and must still refuse a slow SPEF that lacks one net's parasitics
(``make read-views-fails``).

Release 1.2: the metal-only mode made safe
------------------------------------------

The next release takes a real functional patch through the metal-only
mode, and release 1.1's mode accepted two kinds of patch that break the
layout. A patch that used a spare flop through its QN moved that pin off
the scan chain's net, which left the next flop's SI undriven, and a patch
that drove an existing net from a spare gate gave the net two drivers.
Nothing was simulated, proved or signed off on the result, and the mode
wrote its logs and reports into the ECO variant's folders. The spares
themselves had two faults. The AND terms of the AOI cells were tied high,
so an AOI21 used through B alone was held at 0 (an OAI21 at 1, and an
AOI22 likewise). Repair after the clock tree had made spare flops RVT,
where the plan gives every spare LVT. Spares were also counted with the
function in the utilisation, the SLVT share and the cell area.

Every figure below comes from one three-thread build (``make layout-eco
LAYOUT_THREADS=3 THREADS=3``) whose layout inputs are those of commit
4173d78, with no later commit changing any of them. The metal variant, its
checks and its sign-off were run at commit 8bc579e.

Fixes
~~~~~

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
   * - spare flop's QN moved, two drivers
     - the mode checks every connection before it routes (design plan,
       Spare cells, Metal-only ECO) and refuses a moved scan pin, an input
       without a driver and a touched net without exactly one driver
   * - no checks on the result
     - ``make layout-eco-metal`` runs the scan shift simulation, the
       equivalence against ``rtl/`` with the ECO's diff applied to a copy,
       and the sign-off command under ``signoff/tdisp_engine_eco.toml``
   * - writes into the ECO variant's folders
     - the mode reads the ECO variant and writes the ``metal`` variant
       alone, and each bad patch runs in a variant of its own
   * - AOI terms tied active
     - every AOI input tied low and every OAI input high
       (``flow/spares.tcl``)
   * - spare flops made RVT
     - spare flops are ``dont_touch`` from the end of the tree on
       (``flow/cts.tcl``), and the cell check refuses a spare that is not
       LVT
   * - spares counted with the function
     - the cell check, the utilisation check and the scan simulation give
       the spares on lines of their own

The refusals
~~~~~~~~~~~~

``make layout-eco-metal-fails`` ran the four bad patches in 20 s, and each
stopped before routing with its own message:

::

   [ERROR FLW-0982] metal-only ECO: no free spare NAND2x2 for eco_stop
   [ERROR FLW-0988] metal-only ECO: scan pins moved off their chain nets (1): spare_verdict_2_sdfhx1_1/QN moved from scan_chain_4_qn_16 to eco_late
   [ERROR FLW-0989] metal-only ECO: inputs left open (1): spare_verdict_2_and2x2_0/B on eco_enable
   [ERROR FLW-0990] metal-only ECO: nets without exactly one driver (1): _36452_ has 2 drivers (_60174_/Y, spare_verdict_2_nand2x1_2/Y)

The equivalence's own bad case (``make equivalence-metal-fails``) proves
the ECO variant's netlist different from the RTL under
``tests/cases/eco_metal_rtl_wrong.patch``, which inverts bit 0 of the
request ID at the west port: exit 1 in 66 s, at ``east_rid[0]``. A first
version of that case changed the next state of ``s5_valid`` instead, and
the equivalence checker ended it inconclusive (exit 2) after 528 s, so it
was replaced.

The partial-use case
~~~~~~~~~~~~~~~~~~~~

``tests/cases/eco_metal_partial`` takes the D input of the verdict
pipeline's ``u_checker/s5_valid`` through four spares, three of them used
in part: an AOI21 and an OAI21 through B alone, an AOI22 through its A term
(both inputs on one net), and an inverter. The four inversions keep the
function, so its RTL diff is empty, and the equivalence can only pass if
every spare works with its unused term left tied. With release 1.1's ties
the AOI21 would hold the flop's D at 0.

::

   [INFO FLW-0984] eco_valid_a: spare_verdict_2_aoi21x1_0, 12.1 um from u_checker/s5_valid$_SDFF_PP0_
   [INFO FLW-0984] eco_valid_b: spare_verdict_2_oai21x1_0, 12.6 um from u_checker/s5_valid$_SDFF_PP0_
   [INFO FLW-0984] eco_valid_c: spare_verdict_2_aoi22x1_0, 11.1 um from u_checker/s5_valid$_SDFF_PP0_
   [INFO FLW-0984] eco_valid_d: spare_verdict_2_invx1_1, 10.4 um from u_checker/s5_valid$_SDFF_PP0_
   [INFO FLW-0987] metal-only ECO: 4 spares used, 7 nets rerouted

``make layout-eco-metal ECO_DIR=tests/cases/eco_metal_partial`` (three
threads, the sign-off at ``-j 3``) took 42 minutes, 40 of them in the
sign-off command.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - metal variant
     - 0 router violations, the 7 touched nets rerouted
   * - ``scan-sim-metal``
     - SCAN SHIFT PASS, 14,278 scan flops (14,222 serving the function, 56
       spare) on 16 chains of 892 and 893
   * - ``equivalence-metal``
     - EQUIVALENT (exit 0) in 10 s, against ``rtl/`` with the empty diff
   * - ``signoff-metal``
     - SIGNOFF FAIL: 29 checks passed, the record failed, since
       ``runs/signoff.csv`` had no row for ``tdisp_engine_eco``; lock,
       antenna, rebuilt and levels not applicable

Every design check of the sign-off passed, frozen among them (7 of 7, with
0 cells added, removed, resized or moved and 7 nets rerouted).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off of the metal variant)
     - Value
   * - Setup, functional and shift, SS
     - +185.0 ps, +984.1 ps
   * - Hold, FF, both modes
     - +11.1 ps
   * - Clock skew, port skew, clock slew
     - 49.4 ps, 26.0 ps, 32.3 ps
   * - DRC, router violations
     - 0, 0
   * - Static IR drop
     - 1.49%
   * - Power on the workload (TT)
     - 76.6 mW
   * - Coverage, mutants
     - 98.0% lines, 97.0% branches, 100% and 95% control

Spares counted apart
~~~~~~~~~~~~~~~~~~~~

The checks now give the spares on lines of their own. On the ECO variant
of this build, ``scripts/check_cells.py`` reads:

::

   top tdisp_engine: 45434 standard-cell instances serving the function, 616 spare cells, 9 macro instances (macros are left out of the shares)
   by Vt: LVT 1755 (3.9%), RVT 42381 (93.3%), SLVT 1298 (2.9%)
   spares by Vt: LVT 616 (100.0%)
   PASS: every instance is on the list, SLVT share 2.9% (at most 32%), every spare LVT

and ``scripts/check_utilisation`` on the final DEF (its cells include the
taps):

::

   cells    49741       8769 um2 serving the function
   spares     616         76 um2
   macros       9       3803 um2
   utilisation without spares 57.2%, spares 0.35 points
   pass utilisation 57.6% with spares (52.5% to 64%)

The new spare rule of the cell check refuses its bad case, a spare RVT
flop (``tests/cases/bad_spare_vt.v``, ``FAIL: spare cells not LVT: 1``).
Run on the final netlist of a build of the release 1.1 layout, whose cell
count (45,575) and hold buffers (1,149) match sign-off run 6, the same
check gives an
SLVT share of 2.2% for the 44,959 cells that serve the function and
refuses the 56 spare flops, all RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout
     - This build (4173d78)
   * - Placed cells serving the function, spares
     - 44,959, 616
     - 45,434, 616
   * - Spare flops
     - 56 RVT
     - 56 LVT
   * - SLVT share of the function's cells
     - 2.2% (2.1% with the spares, sign-off run 6)
     - 2.9%
   * - Utilisation final, without spares and with them
     - not measured apart, 57.3% with them (sign-off run 6)
     - 57.2%, 57.6%
   * - Spare cell area
     - 76 um2
     - 76 um2
   * - Hold buffers
     - 1,149
     - 1,190
   * - Setup, functional, SS (sign-off)
     - +88.6 ps
     - +185.0 ps (metal variant)
   * - Hold, FF (sign-off)
     - +10.9 ps
     - +11.1 ps (metal variant)

The ties and the held flops change the layout from placement on, and this
build ran on three threads, where sign-off run 6 ran on eight, so the two
layouts differ in more than the spares. We did not separate the two
causes. The worst setup path of this build was not traced.

Not run or open
~~~~~~~~~~~~~~~

- The sign-off verdict of the partial-use case is SIGNOFF FAIL on the
  record alone, because the ECO's configuration had no row in
  ``runs/signoff.csv``. Its 19
  figures were then written there by a run of the figures' checks alone
  (``--only bench,size,placement,routing,power,slack,constrained,exceptions,goals
  --record``, 9 passed). They equal those of the whole run, but the whole
  run was not repeated, so the record check has not been seen to pass. The
  row belongs to this three-thread build and must be written again on the
  release 1.2 build.
- The main configuration's recorded figures come from sign-off run 6.
  This build's setup slack (+185.0 ps against +88.6 ps) lies far outside
  the record's 2% of the period, so release 1.2 needs a new record.
- The case keeps the function. A functional ECO will also change what the
  sign-off command compares with: ``files.synth`` must then be the
  netlist synthesised from the patched RTL, and the ``rtl`` check and the
  bench read the design's RTL, which is ``rtl/`` itself. Neither was
  tried.
- The lock check had nothing to compare on this branch's worktree
  (not applicable), and ``make layout-views`` was not run from the metal
  variant.
- The spare flops' stuck-at coverage was not computed.
