Whole sign-off runs
===================

Each run below is the sign-off command, whole, in the modes ``func`` and
``shift`` at the slow, typical and fast corners, on extracted parasitics of
the routed design. The runs on a clean clone were made by ``make signoff``,
which rebuilds synthesis, the layout to the merged GDS and the hand-off
views, runs the command, and then runs the own checks on the final design
and on their bad inputs. All ran on eight threads.

Run 1: route run 13 (failed: gatesim, record)
---------------------------------------------

On the layout of route run 13 (scripts of 2f0df74 with the floorplan fix
after it), 27 checks passed. gatesim failed in all 20 of its runs, at cycle 1:
the bench judged core-domain outputs before the synchronous power-up reset
had acted. record had no ``runs/signoff.csv`` to compare with.

::

   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload: ... cycle 1 (0.6 ns): east_valid with no write in flight
   ERROR record       runs/signoff.csv has no row for tdisp_engine

Decisions: the bench now judges core-domain ports from the edge that the
specification gives for a core reset (0736718). A later clean rebuild then
found 34 HB1xp67 to HB4xp67 hold-delay cells in the final netlist, off the
approved cell list. The detailed-route stage loads the design without the
dont-use list, so the last hold repair chose them. ``flow/route_hold.tcl``
now sets the list before that repair (1fd330d).

Run 2: ``make signoff`` on a clean clone of 1fd330d (failed: record)
--------------------------------------------------------------------

The flow took 237 s from the netlist to the merged GDS, the views 23 s and the
sign-off command 1,213 s. The command passed 27 checks and failed only record,
for want of a recorded row. Every own check that follows it passed: 10 of the
target's 11 steps passed, and the one that failed was the command's step.

::

   PASS  slack        36 of 36 items passed, 188 s
   PASS  gatesim      20 of 20 items passed, 625 s
   PASS  drc          3 of 3 items passed, 733 s
   PASS  clocks       22 of 22 items passed, 873 s
   PASS  mutants      2 of 2 items passed, 1189 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tdisp_engine: run once with --record, and commit it
   SIGNOFF FAIL tdisp_engine (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

On the same build, ``signoff run ... --record`` (six threads, its own output
folder) gave the same figures and wrote ``runs/signoff.csv``:

::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

That file is committed in 1ea5896.

Run 3: ``make signoff`` on a clean clone of 1ea5896 (passed)
-------------------------------------------------------------

The same target on a clean clone of the commit that holds the record. The
flow took 234 s and the command 1,117 s. The final DEF is identical to run
2's, every figure of the command equals run 2's but the RTL simulation time,
and all 12 steps of the target passed.

::

   PASS  slack        36 of 36 items passed, 230 s
   PASS  gatesim      20 of 20 items passed, 540 s
   PASS  clocks       22 of 22 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   12 passed, 0 failed

The six checks that do not apply: lock (a clone has no locked copy beside it
to compare; ``signoff run ... --only lock`` in the working tree passed, 2 of
2 items), frozen (no ECO freeze is configured), antenna (the kit has no
antenna rules), rebuilt (no committed view is listed), levels (no hardened
block) and faults (no project fault is listed).

Run 4: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 99fd6d1 (passed)
----------------------------------------------------------------------------------

The layout after the closure work (``runs/closure.rst``): the M8/M9 grid,
the thinner macro stacks, the bank gap, chains restitched by clock leaf and
the ECO stage. The target ran 14 steps (the views' read-back and its bad
input are new) in 32 minutes, the command 1,204 s on eight threads. It wrote
the record, so the record check did not compare, and the new ``[[fault]]``
(wrong reset values in the power-up check) was caught.

::

   PASS  slack        36 of 36 items passed, 158 s
   PASS  gatesim      22 of 22 items passed, 635 s
   PASS  faults       1 of 1 items passed, 45 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   14 passed, 0 failed

The run before it, on 860ba2f, failed ``electrical`` (``port_buffers`` on
``scan_in[15]``), the views' read-back (three drivers without parasitics)
and the clock report (no SDC in the ECO variant); ``runs/closure.rst`` has
the causes and fixes. Its other 27 checks passed.

Run 5: release 1.0, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of afc03a3 (passed)
------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 4 and the floorplan
check's new supply-pin rule. The command ran with the release bars. The
final DEF is identical to run 4's, and the record check compared all 21
figures with ``runs/signoff.csv``. The target took 29 minutes, all 14 steps
passed, and the views were built and read back.

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   14 passed, 0 failed

The lock check does not apply in a clone, which has no locked copy beside
it; ``signoff run signoff/tdisp_engine.toml --only lock`` in the working
tree passed (2 of 2 items).

Run 6: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of bf0b9c2 (passed)
----------------------------------------------------------------------------------

The layout of release 1.1: the grid drawn to the rule deck
(``runs/grid.rst``), 616 spare cells (``runs/spares.rst``), the macro clocks
ahead of their drivers and the ECO stage on sign-off's extraction
(``runs/hold.rst``). The target now runs 17 steps: the final netlist's
equivalence and its bad case, and the metal-only ECO's refusal, are new. It
took 35 minutes on eight threads: the flow 310 s (sign-off's extraction of
the routed base variant for the ECO stage among it), the views 31 s, their
read-back and its two bad cases 253 s, the command 1,140 s. It wrote
the record, so the record check did not compare.

::

   PASS  slack        36 of 36 items passed, 137 s
   PASS  ir           2 of 2 items passed, 530 s
   PASS  drc          3 of 3 items passed, 635 s
         note: 19864 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  clocks       22 of 22 items passed, 936 s
   PASS  mutants      2 of 2 items passed, 1079 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   17 passed, 0 failed

Two runs before it failed for causes that were fixed. A build of df61740
read +7.2 ps of hold at FF on ``west_addr[23]`` in sign-off's slack check,
under the ECO stage's 8 ps margin. The ECO session had read the same path
at +9.0 ps on the same parasitics, because with both corners loaded it
takes another reference register for the port budgets than sign-off's
one-corner sessions. The repair now works 3 ps above the margin, not 1
(6186ae4). The first clean clone of 6186ae4 failed its read-back: the 504
spare gates' outputs are on no net, and the read-back counted them as
drivers without parasitics. It now leaves such outputs out and must still
refuse a SPEF that lacks one net (bf0b9c2). That clone's own sign-off step
was spoiled by a stopped earlier run writing into the same output folder,
so it counts for nothing.

Slack by mode and corner (ps), from the command's slack check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +88.6 (``u_responder/add_offset`` to ``first_page[51]``)
     - +17.2 (``rng_data[47]``)
   * - func, TT
     - +296.4
     - +16.4
   * - func, FF
     - +355.0
     - +10.9 (``axi_wdata[9]`` to ``u_axi_port/write_data[9]``)
   * - shift, SS
     - +974.4
     - +17.2
   * - shift, TT
     - +1,023.2
     - +16.4
   * - shift, FF
     - +1,048.4
     - +10.9

Other figures of the command: 45,575 placed cells (616 of them spares),
8,663 um2 of cells, 57.3% utilisation, 531,168 um of wire and 567,044 vias;
clock skew 37.9 ps, port skew 12.9 ps, clock slew 31.5 ps; 76.38 mW on the
workload at TT, 65.33 mW of it in the macros, and a static drop of 1.46% on
VDD and 1.49% on VSS (estimates, typical-only macro views); 19,864
unjudged stock markers in the default draw (53,984 in run 4). The own
steps gave: every instance on the approved list, SLVT 2.1%; the final
netlist equivalent to the RTL, and the changed netlist refused (exit 1);
clk_axi against clk_core at the register file -3.8 ps slow and +2.8 ps
fast; utilisation 53.9% at the floorplan and 57.3% final; 16 chains of 892
and 893 flops with 2 lockup latches, every chain shifting.

Run 7: release 1.1, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 1d099a3 (passed)
---------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 6 and the documents
brought up to it. The command ran with the release bars. The final DEF is
identical to run 6's, and the record check compared all 21 figures with
``runs/signoff.csv``. The target took 36 minutes, the command 1,125 s, and
all 17 steps passed.

::

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   17 passed, 0 failed

The lock check does not apply in a clone; ``signoff run
signoff/tdisp_engine.toml --only lock`` in the working tree passed (2 of 2
items).

Run 8: ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 98d4dc1 (passed)
----------------------------------------------------------------------------------

The layout of release 1.2: every supply strap on M8 and M9
(``runs/grid.rst``), the ``clk_axi`` window in both modes' constraints
(``runs/crossings.rst``), the spare ties and the spares counted apart
(``runs/spares.rst``), the repairs after the tree and at global routing
aimed at 100 ps (``runs/setup.rst``), and the views on sign-off's own
extraction (``runs/views.rst``). The target now runs 18 steps: the command
comes before the read-back of the views, which compares hold with the
command's report and refuses six bad cases, and the equivalence of a
metal-only ECO's netlist must refuse a wrong RTL diff. It took 56 minutes on
eight threads: the flow 333 s (sign-off's extraction of the routed base
variant for the ECO stage among it), the views 285 s (sign-off's extraction
of the ECO variant among it), the command 1,192 s, the read-back 181 s and
its bad cases 882 s. It wrote the record, so the record check did not
compare.

::

   PASS  slack        36 of 36 items passed, 189 s
   PASS  drc          3 of 3 items passed, 691 s
         note: 15352 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 742 s
   PASS  clocks       22 of 22 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 1127 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   18 passed, 0 failed

Slack by mode and corner (ps), from the command's slack check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +220.5 (``u_state_engine/state[1]`` to ``u_responder/step[0]``)
     - +19.5 (``rng_data[2]``)
   * - func, TT
     - +330.3
     - +15.4
   * - func, FF
     - +367.6
     - +10.8 (``req_data[35]`` to ``u_responder/u_request_fifo/slot[1].word[35]``)
   * - shift, SS
     - +960.1
     - +19.5
   * - shift, TT
     - +1,014.1
     - +15.4
   * - shift, FF
     - +1,042.3
     - +10.8

The read-back of the views gave the command's own figures in both modes at
both corners (difference under 0.01 ps):

::

   mode   corner  setup views     sign-off   hold views     sign-off   difference
   func   slow         220.51       220.51        19.55        19.55        +0.00
   func   fast         367.59       367.59        10.84        10.84        -0.00
   shift  slow         960.05       960.05        19.55        19.55        +0.00
   shift  fast        1042.30       1042.3        10.84        10.84        -0.00

Other figures of the command: 45,809 placed cells as it counts them (45,193
serving the function and 616 spares), 8,690 um2 of cells, 57.4%
utilisation with the spares, 533,955 um of wire and 581,062 vias; clock
skew 60.2 ps, port skew 24.3 ps (shift; 16.8 ps in the functional mode),
clock slew 32.7 ps; 76.55 mW on the workload at TT, 65.33 mW of it in the
macros, and a static drop of 1.21% on VDD (at ``u_shadow_0``) and 1.13% on
VSS (at ``u_shadow_1``) (estimates, typical-only macro views); 15,352
unjudged stock markers in the default draw (19,864 in run 6), 6,743 of them
V5.M6.AUX.2 and none V7.M8.AUX.2. Equivalence rests on random cycles for 13
of 44,806 compare points (2 of 44,782 in run 6). The own steps gave: every
instance on the approved list and every spare LVT, SLVT 3.3% of the 45,193
cells that serve the function; the final netlist equivalent to the RTL,
and the changed netlist refused (exit 1); the metal-only ECO's four bad
patches and its wrong RTL diff refused; ``clk_axi`` against ``clk_core`` at
the register file +2.8 ps slow and +4.3 ps fast in the clock report (the
ECO stage read +0.6 and +2.7 ps on sign-off's extraction); utilisation
53.9% at the floorplan, 57.1% final without the spares and 57.4% with
them; 16 chains of 892 and 893 flops (14,222 serving the function and 56
spares) with 2 lockup latches, every chain shifting. The ECO stage added
150 hold buffers. Global routing ended its first route with 5 gcell edges
over the adjusted capacity on M6 and 7 after its repairs, each by one track
with free tracks; detailed routing and the command's routing check are
clean.

The clock skew rose from 37.9 ps in run 6 to 60.2 ps. In the clock report
of this run the ``clk_core`` registers spread from 266.6 to 331.5 ps at
the slow corner, and the macros are clocked 25 to 120 ps ahead of the mean
``clk_core`` arrival there (19 to 64 ps at the fast corner), the live
macros furthest. We did not trace which of the release's changes widened
the spread; no limit binds it.

Run 9: release 1.2, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 5be5db2 (passed)
---------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 8 and the documents
brought up to it. The command ran with the release bars. The final DEF is
identical to run 8's, and the record check compared all 21 figures with
``runs/signoff.csv``. The target took 55 minutes, the command 1,165 s, and
all 18 steps passed.

::

   PASS  slack        36 of 36 items passed, 193 s
   PASS  drc          3 of 3 items passed, 676 s
         note: 15352 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1102 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   18 passed, 0 failed

The lock check does not apply in a clone; ``signoff run
signoff/tdisp_engine.toml --only lock`` in the working tree passed (2 of 2
items). CI (``.ci/run`` with an empty HOME) passed 17 of 17 steps on clean
clones of 98d4dc1 (12.1 minutes) and 5be5db2 (12.0 minutes).

Figures of runs 2 and 3
-----------------------

Slack by mode and corner (ps), from the command's slack check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - func, SS
     - +112.3
     - +19.2
     - +228.4
     - +115.0
   * - func, TT
     - +278.9
     - +13.2
     - +343.0
     - +74.5
   * - func, FF
     - +337.5
     - +7.3
     - +390.9
     - +48.4
   * - shift, SS
     - +929.3
     - +19.2
     - +4,538.5
     - +82.1
   * - shift, TT
     - +989.7
     - +13.2
     - +4,686.5
     - +53.4
   * - shift, FF
     - +1,022.4
     - +7.3
     - +4,769.2
     - +36.8

The worst setup path in ``func`` at SS runs from the register file's write
word to a map entry's clock-gate enable. The worst hold (FF, both modes) is a
scan path between two report-store registers, and at SS and TT it is
``rsp_ready`` into the message port's ``rsp_valid`` register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 179.712 x 129.6 um (23,291 um2); 175.392 x 125.28 um (21,973 um2)
   * - Placed cells (final netlist, fill and taps aside)
     - 51,080; 38,215 logic cells at synthesis, buffers and ties aside
   * - Utilisation (cells and macros over the core)
     - 59.1% (own check, 52.5% to 64%)
   * - Cell list, SLVT share (own check, final netlist)
     - 0 off-list; LVT 1.8%, RVT 97.1%, SLVT 1.2%
   * - Clock skew, port skew, clock slew
     - 50.5 ps, 26.6 ps, 35.3 ps
   * - Power on the workload (TT)
     - 76.6 mW, of which macros 65.3 mW (estimate: typical-only macro views)
   * - Static IR drop
     - 1.51% VDD, 1.52% VSS (10.6 mV; estimate, as power)
   * - Wire, vias
     - 531,318 um on M2 to M7, 597,089 vias
   * - Global-route overflow
     - 152 gcell edges over the adjusted capacity, on M6 over the east shadow
       stack; the router reports free tracks on each, so none is over the
       real capacity
   * - DRC, router markers, opens, shorts
     - 0, 0, 0, 0
   * - Coverage
     - 98.0% lines, 97.0% branches
   * - Mutants
     - 30 of 30; control 19 of 20, the other proved equivalent by the command

The one control mutant not caught (``rtl/responder.v`` line 507) updates
``code_supported`` in every step but STEP_DECODE2. ``code`` changes only in
STEP_DECODE1, the steps always run DECODE1, DECODE2, DECODE3, DECIDE, and the
check order reads ``code_supported`` only in STEP_DECIDE, so the value read
is the same. The command proved it equivalent too.

Own measurements on the final layout (``make layout-clocks``), per clock and
at the port registers; the command's figures count one level's registers
only:

::

   clock     corner registers  min (ps)      mean       max      skew
   clk_core  slow      12778     260.7     280.4     314.4      53.7
   clk_core  fast      12778     142.0     154.7     174.6      32.5
   clk_axi   slow        109     285.8     288.1     289.6       3.9
   clk_axi   fast        109     156.2     158.6     160.4       4.2
   clk_msg   slow       1363     209.8     214.6     217.4       7.6
   clk_msg   fast       1363     115.0     124.3     127.6      12.6
   clk_axi at the AXI port 288.1 ps, clk_core at the register file 282.3 ps, slow: +5.8 ps ok
   clk_axi at the AXI port 158.6 ps, clk_core at the register file 154.8 ps, fast: +3.9 ps ok

Scan shift simulation of the final netlist (``make scan-sim-final``): 16
chains of 888 and 889 flops, two lockup latches, every chain passes. The
four-state run of the final netlist (``make xprop-netlist-final``) passed.

What the command left out or estimated
--------------------------------------

From its notes in runs 2 and 3, each standing as stated:

- The macros' timing and power views are typical only, so paths through them,
  power and IR drop are estimates.
- The kit has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The macros are black boxes.
- The DRC deck ran on 47 of the die's 234 windows; other draws need
  ``--seed``. 49,239 markers lie in 15 rules that stock blocks break too,
  and are not judged.
- Equivalence: 2 of 44,747 compare points (``u_responder.length[1]`` and
  ``[2]``) rest on 20,000 random cycles, not a proof. Compared with
  ``scan_en`` = 0 only.
- One set of RC rules serves the slow and the fast corner.
- Power activity comes from a run without cell delays, so glitch power is
  left out.
- IR drop is static, with ideal supplies at the pin shapes on M9.

Size (review row 12)
--------------------

With the tree, hold, scan-enable and port buffers measured, the block has
51,080 placed cells with ``WB_DEPTH`` at 8: 43,153 at detailed placement,
then 7,206 hold buffers (5,312 after the tree, 1,827 at global route, 67 on
the extracted routes) and 721 clock-tree and repair cells. The plan's rule
sets the depth within 8 to 24 so that the placed count comes nearest 50,000.
Each entry adds about 750 cells, so any deeper ring moves the count further
from 50,000, and 8 is also the depth that the ring's occupancy needs (at most
five writes in S1 to S5). ``WB_DEPTH`` stays 8.

Run 10: release 1.3, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 1b36536 (passed)
-------------------------------------------------------------------------------------------------

The first functional ECO, made in the metal layers on release 1.2's layout
(``runs/eco.rst``). The target built release 1.2's layout from the RTL (its
ECO variant byte for byte that of release 1.2's scripts), the metal variant
of ``eco/metal.tcl`` (30 spares, 65 nets rerouted), the patched sources and
their synthesis, and the views of the metal variant, then ran the command
under ``signoff/tdisp_engine_eco.toml`` with ``--record`` (1,086 s) and the
own steps. It wrote the ``tdisp_engine_eco`` rows of ``runs/signoff.csv``.

::

   PASS  frozen       7 of 7 items passed, 140 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  ir           2 of 2 items passed, 663 s
   PASS  mutants      2 of 2 items passed, 1004 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Setup +207.7 ps at SS (func), +600.3 ps in shift; hold +10.8 ps at FF,
+14.9 TT, +17.4 SS in both modes; drop 1.21% VDD and 1.13% VSS; 15,377
stock markers, none in the grid's classes; 45,809 cells, 0 added, removed,
resized or moved; power 76.56 mW. The read-back matched the command's hold
and setup to 0.00 ps in all four cases and the timing model's port groups
to 0.45 ps. All 25 steps of the target passed in 69 minutes; the bad cases of the read-back took 1,743 s of it.

Run 11: release 1.3, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 6e16727 (passed)
-------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 10, the test of a held
write under an AXI reset (``eco/tb.patch``) and the documents brought up to
run 10. The command ran with the release bars. The ECO variant's DEF is byte
for byte that of release 1.2's scripts and the metal variant's is identical
to run 10's, and the record check compared all 21 figures with
``runs/signoff.csv``. All 25 steps of the target passed, in 68 minutes.

::

   PASS  frozen       7 of 7 items passed, 149 s
   PASS  bench        17 of 17 items passed, 330 s
   PASS  slack        36 of 36 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 983 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

Run 12: release 1.4, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of f2bac3b (one step failed, stopped)
--------------------------------------------------------------------------------------------------------------------

The first run of release 1.4's target, with its lanes side by side. The
command ended SIGNOFF PASS with 28 checks passed (the clone had no lock to
compare). One own step failed: ``checks-fails``, because the X check's bad
input, ``axi_bvalid`` without its reset, no longer leaves an unknown. Since
release 1.3 that valid's next state takes the AXI reset's next state, so it
clears at the edge where the reset asserts. ``make shift-window`` passed
with ``scan_en``'s hold at a spare flop on exactly +0.0 ps at SS, since no
step repaired that pin's hold. Commit ebf49ad takes ``write_req`` without
its reset as the bad input and gives ``scan_en`` a 0 ps input delay in the
flow constraints, so the layout repairs its hold. The run was stopped in the
read-back's bad cases once run 13 had started.

Run 13: release 1.4, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ebf49ad (one step failed)
----------------------------------------------------------------------------------------------------------

The layout (12 minutes), then the five lanes. The command ran with
``--record`` in 2,815 s (another sign-off run and a CI run shared the
machine for part of it) and wrote the ``tdisp_engine`` rows of
``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  mutants      2 of 2 items passed, 2290 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 363 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +147.4 ps at SS (func), +543.1 ps in shift; hold +10.7 ps at FF,
+14.7 TT, +22.9 SS in both modes; drop 1.21% VDD and 1.13% VSS; 14,888 stock
markers (6,240 V5.M6.AUX.2); 45,488 placed cells with the 616 spares; power
76.6 mW; skew 34.2 ps. Global routing ended with 6 gcell edges over the
adjusted capacity in its first route and 13 after its repairs. The
read-back failed on the timing model's input setup at SS:

::

   slow   setup in   clk_msg     147       715.29       712.73      -2.56  rsp_ready / rsp_ready
   FAIL timing model setup in clk_msg at slow: 712.73 ps against the block's 715.29 ps, -2.56 ps apart, beyond the 2 ps tolerance
   slow   setup in   clk_core    435       209.78       203.00      -6.77  west_data[107] / west_data[107]
   FAIL timing model setup in clk_core at slow: 203.00 ps against the block's 209.78 ps, -6.77 ps apart, beyond the 2 ps tolerance

The read-back's bad cases failed as well: each bad input was refused with
its own message, but the low-hold case also saw the model's lines, which its
target forbids. The other 26 steps passed, the metal-only demonstration,
shift window and 1 GHz timing among them. The target took 116 minutes with
two other runs on the machine for most of it.

Run 14: release 1.4, ``make signoff-run SIGNOFF_ARGS=--release`` on a clean clone of 18b454f (passed)
-------------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 13 and the documents
brought up to it. The target built the layout and ran the command alone with
the release bars, in 50 minutes; the own steps ran in run 13. The final DEF
is byte for byte run 13's, and the record check compared all 21 figures with
``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 143 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Run 15: release 1.4.1, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ead9a00 (two steps failed)
------------------------------------------------------------------------------------------------------------

Release 1.4.1's layout scripts (runs/layout141.rst). The layout took 13
minutes, then the five lanes. The command ran with ``--record`` in
about 2,340 s and wrote the ``tdisp_engine`` rows of ``runs/signoff.csv``.

::

   PASS  slack        36 of 36 items passed, 532 s
   PASS  ir           2 of 2 items passed, 1186 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1568 s
   PASS  mutants      2 of 2 items passed, 1987 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 324 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +163.8 ps at SS (func), +523.4 ps in shift; hold +10.2 ps at FF,
+16.9 TT, +18.7 SS in both modes; drop 1.21% VDD and 1.13% VSS; 15,817
stock markers (8,541 V5.M6.AUX.2); 46,023 placed cells with the 616 spares;
power 76.8 mW; skew 34.7 ps. Global routing ended every pass with no gcell
edge over capacity, and detailed routing with no violation. The read-back
of the views:

::

   == timing model against the block
   corner check dir  clock     ports        block        model difference  worst port, block / model
   slow   setup in   clk_axi      65       781.64       781.67      +0.03  axi_awvalid / axi_awvalid
   slow   setup in   clk_msg     147       681.87       681.95      +0.07  rsp_ready / rsp_ready
   slow   setup in   clk_core    435       180.57       180.51      -0.07  west_valid / west_valid
   slow   setup out  clk_axi      41       892.28       891.92      -0.36  axi_rdata[6] / axi_rdata[6]
   slow   setup out  clk_core    374       247.57       247.42      -0.15  east_addr[36] / east_addr[36]
   slow   setup out  clk_msg     147       913.96       913.68      -0.28  rsp_data[65] / rsp_data[65]
   fast   hold  in   clk_axi      65        10.86        10.68      -0.18  axi_wdata[7] / axi_wdata[7]
   fast   hold  in   clk_msg     147        11.32        11.30      -0.02  req_keep[10] / req_keep[10]
   fast   hold  in   clk_core    435        11.74        11.67      -0.08  west_addr[61] / west_addr[61]
   fast   hold  out  clk_axi      41        54.06        54.27      +0.21  axi_awready / axi_awready
   fast   hold  out  clk_core    374        58.91        59.02      +0.11  east_data[18] / east_data[18]
   fast   hold  out  clk_msg     147        55.61        55.78      +0.17  rsp_data[111] / rsp_data[111]

   == slack against sign-off
   mode   corner  setup views     sign-off   hold views     sign-off   difference
   func   slow         163.77       163.77        18.66        18.66        +0.00
   func   fast         355.36       355.36        10.17        10.17        +0.00
   shift  slow         523.36       523.36        18.66        18.66        +0.00
   shift  fast         819.71       819.71        10.17        10.17        +0.00

Two own steps failed, both on bad inputs set for release 1.4's layout.
``checks-fails`` failed in the shift window's bad cases.
With ``clk_msg`` 250 ps late, 100 ps beyond the window's late edge, the
window check still read ``scan_en``'s hold at the ``clk_msg`` flops at FF
+58.2 ps, since on this layout it reads +158.2 ps at the edge itself
(+37.6 ps in run 13), so the bad case did not fail. Commit a361351 puts each
bad edge 50 ps beyond the point where the layout's own slack runs out, read
from the window's reports written again in a folder of their own.
``make shift-window-fails`` on run 15's build, from that commit, then took
3,615.4 ps early (setup +65.4 ps at the edge) and 358.2 ps late (hold
+158.2 ps), and both failed by 50.0 ps. The read-back's bad cases (``read-views-fails``) failed as well, in the
low-hold case: its views took 10 ps more hold uncertainty on all clocks, but
the worst hold at FF now runs from ``clk_core`` to ``clk_axi``, whose pair
uncertainty that did not reach, so the views read 0.86 ps against the edited
report's 0.17 ps and the case also failed the tolerance, which it must not.
Commit 79dc82d raises every hold uncertainty of the views' SDC by 10 ps;
``make read-views-case-low_hold`` on run 15's build then read 0.17 ps under
the margin only and passed. The other six bad cases were refused as they
should be. The other 26 steps
passed, the metal-only demonstration, the shift window (+65.4 ps setup at
SS early, +158.2 ps hold at FF late) and the 1 GHz timing (+52.8 ps setup,
+10.2 ps hold) among them. The target took 85 minutes, with a CI run on the machine for its last 20.

Run 16: release 1.4.1, ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of 49f1024 (passed)
-----------------------------------------------------------------------------------------------------

The release commit, which holds the record of run 15 and the documents
brought up to it, with the two bad cases mended after run 15. The target
ran whole: the layout (final DEF byte for byte run 15's), the five lanes
and the command with the release bars, in 95 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1979 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 284 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All 28 own steps passed, ``checks-fails`` (the shift window's derived
bad edges among them), ``read-views`` and ``read-views-fails`` included.
The command took 2,310 s.


Run 17: release 2.0, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 0ee0543 (two steps failed)
-----------------------------------------------------------------------------------------------------------

The first run of both grades. The layout is built once (526 s to the ECO
variant), its extraction and views follow (841 s), and then six lanes run
side by side, the sign-off command under each grade's configuration at six
threads each. Both configurations passed and wrote their records:

::

   PASS  mutants      2 of 2 items passed, 2851 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 463 s
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS tdisp_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz command took 3,361 s and the 1 GHz one 3,002 s. Setup at SS is
+215.8 ps (900 MHz) and +130.4 ps (1 GHz) in the functional mode and
+28.0 ps in the shift mode, where ``scan_en`` is now timed; hold is
+11.1 ps at FF in both modes. The drop with ideal straps is 1.21% at
900 MHz and 1.34% at 1 GHz (goal 1.5%). The seven new fault cases were all
caught (12 of 12 with the five earlier ones).

Two own steps failed on their own scripts, not on the design:

- ``checks-fails``: the bad case of ``make group-timing`` handed the script
  an empty SPEF, which stopped the read with a parse error (exit 1) before
  any group was timed, so the test for exit 2 failed, and the steps after it
  in ``checks-fails`` did not run. Commit 7764a61 gives it the build's own
  extraction with constraints that have no clocks
  (``tests/cases/group_timing_no_clocks.sdc``), and the script now reports a
  whole block without paths as a failure. ``make checks-fails`` was run
  again on run 17's build from that commit.
- ``stack-nets``: the count of the nets over each macro stack read global
  routing's guides against the ECO variant's DEF, which has lost a
  ``clk_axi`` chain buffer that the guides still name, and stopped on it.
  The same commit counts on the routed base variant, whose nets the guides
  hold; run again on run 17's build it counted 1,018 nets over the east
  shadow stack, 734 of them without a pin there.

A third step passed on a wrong input: ``read-views-1ghz`` named the grade's
SDC views by upper-case variables, while the read-back script takes the
view names in lower case, so it read the 900 MHz views against the 1 GHz
report. Hold agreed (it does not depend on the period), and the setup
columns, which are not judged, showed 215.84 ps against sign-off's
130.38 ps. Commit 724fdda fixes the variable names, and ``make read-views-1ghz``
was run again on run 17's build: the views read sign-off's slack exactly
(+130.38 ps setup at SS, +11.09 ps hold at FF), and the timing model stayed
within 0.65 ps of the netlist in all twelve port groups (``rsp_data[28]``).

The other steps passed: both grades' feed-point drops (1.59% at 900 MHz,
1.76% at 1 GHz, 3% limit), both macro-clock and group-timing reports, the
shift window's second reading (``scan_en`` at the ``clk_msg`` flops +28.0 ps
setup at SS on the early edge, as sign-off reads it), the metal-only
demonstration with its timing under both grades, and every other bad case.
Of the 34 steps, 32 passed and the two above failed; the 1 GHz read-back
passed on the wrong views as said. The target took 125 minutes.

The metal-only demonstration under the 1 GHz ECO configuration
---------------------------------------------------------------

Once in release 2.0 the demonstration change of ``make eco-metal-demo``
(tests/cases/eco_metal_demo, its metal variant ``metal_demo`` on run 17's
layout) was signed off whole under ``signoff/tdisp_engine_1ghz_eco.toml``:
``make signoff-metal-demo-1ghz SIGNOFF_ARGS=--record`` on run 17's build,
from the clone of 0ee0543, in 58 minutes beside the release run.

::

   PASS  frozen       11 of 11 items passed, 600 s
   PASS  mutants      2 of 2 items passed, 3463 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tdisp_engine_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +130.4 ps functional and +28.6 ps shift, hold +11.1 ps at
FF, the drop 1.34%, and the patched RTL's bench, coverage and mutants
passed. Its ``tdisp_engine_1ghz_eco`` rows in ``runs/signoff.csv`` replace
release 1.3's ``tdisp_engine_eco`` rows, which came from a layout that no
longer exists. In every ``make signoff`` the same change is held to
``[frozen]`` and timed under both ECO configurations.

Run 18: release 2.0, ``make signoff-run signoff-run-1ghz SIGNOFF_ARGS=--release`` on a clean clone of 360dd4b (passed)
------------------------------------------------------------------------------------------------------------------------

The release commit (tag ``v2.0``), which holds run 17's records. The layout
was built again (874 s) to a final DEF identical byte for byte to run 17's,
and the sign-off command ran under both grades' configurations with the
release bars, side by side (signoff-run-1ghz passed in 3273 s, signoff-run passed in 3544 s). The whole ``make signoff`` was not run
again on the release commit: it takes about two hours, and the own steps
were run in run 17 on the same layout inputs.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3189 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 301 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 3218 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 19: release 2.2, ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 2480036 (passed)
-------------------------------------------------------------------------------------------------

Release 2.2's RTL (the report's page shift held at the decode) with the
floorplan's dont-use hook and the ECO stage's repair of ``scan_en``'s
setup in the shift mode. Two earlier builds of the release were stopped by
hand and are recorded in *Release 2.2: the report's NUMBER_OF_PAGES from
BAR_SHIFT at the decode*. The layout took 360 s to the ECO variant, its
extraction and views 484 s, and then the six lanes ran. Both
configurations passed and wrote their records:

::

   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 209 s
   SIGNOFF PASS tdisp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF PASS tdisp_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 900 MHz command took 2,072 s and the 1 GHz one 1,871 s. Setup at SS is
+193.6 ps (900 MHz) and +137.6 ps (1 GHz) in the functional mode, both on
``rng_valid`` to ``rng_ready``, and +28.7 ps in the shift mode (``scan_en``
at ``u_reset_ctrl/u_msg_sync/u_sync/stage2``); hold is +10.9 ps at FF in
both modes. The drop with ideal straps is 1.21% at 900 MHz and 1.34% at
1 GHz, and with feed points 1.59% and 1.76%. All 34 own steps passed, the
read-back of the views at both grades (hold 0.00 ps from sign-off, the
timing model within 0.64 ps of the netlist), the shift window's second
reading (+28.7 ps setup at SS on the early edge), the metal-only
demonstration with its timing under both grades and every bad case among
them. The target took 66 minutes.

The metal-only demonstration on run 19's layout
-----------------------------------------------

The demonstration change of ``make eco-metal-demo`` still maps onto the
new layout, whose spare cells and the flop it changes keep their names. It
was signed off whole under ``signoff/tdisp_engine_1ghz_eco.toml`` on run
19's build: ``make signoff-metal-demo-1ghz SIGNOFF_ARGS=--record
SIGNOFF_THREADS=4`` from the clone of 2480036, in 30 minutes.

::

   PASS  mutants      2 of 2 items passed, 1799 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tdisp_engine_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +137.1 ps functional and +28.2 ps shift, hold +10.9 ps at
FF, and the drop 1.34%. Its ``tdisp_engine_1ghz_eco`` rows in
``runs/signoff.csv`` replace those of run 17's build.

Run 20: release 2.2, ``make signoff-run`` and ``make signoff-run-1ghz`` with ``SIGNOFF_ARGS=--release`` on a clean clone of 5c64ec9 (passed)
-------------------------------------------------------------------------------------------------------------------------------------------

The release commit (tag ``v2.2``), which holds run 19's records. ``make
layout-eco`` built the layout again to a final DEF identical byte for byte
to run 19's, and the two commands then ran side by side as two make
calls, with the release bars; the whole took 36 minutes. A first attempt
as one ``make -j2`` call stopped in the floorplan before any stage ran,
since two jobs raced the flow's own stage rules, and was started again.
The own steps were run in run 19 on the same layout inputs.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1591 s
   PASS  faults       12 of 12 items passed, 207 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1601 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tdisp_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
