Crossings between clk_core and clk_axi
======================================

``clk_axi`` is ``clk_core`` divided by two outside the block, with rising
edges aligned, so the AXI channel registers (``u_axi_port``, on
``clk_axi``) and the register file (``u_reg_file``, on ``clk_core``) talk
over a synchronous crossing with no synchroniser. In sign-off's timing about
40 endpoints capture from ``clk_core`` on ``clk_axi`` and about 65 the other
way, among them the read data (``u_reg_file/read_data`` to
``u_axi_port/axi_rdata``), the write data held for the register file and the
lockup latch where scan chain 0 changes from ``clk_axi`` to ``clk_core``.

Cause
-----

The integration notes let the top bring ``clk_axi`` to its pin up to about
27 ps after ``clk_core`` or 26 ps before it. The constraints, though, timed
the two clocks from aligned pins with only the 8 ps of hold uncertainty that
every clock has, and the ECO stage repaired hold to 11 ps there. We read the
release layout again in a session of our own, on sign-off's layout,
parasitics and Liberty, with the window of the next section in the
constraints. The crossings fail hold at FF in both modes and read +2.6 and
+5.6 ps at TT:

::

   func FF  clk_core to clk_axi  -8.4 ps  u_reg_file/read_data[9] -> u_axi_port/axi_rdata[9]
   func FF  clk_axi to clk_core  -6.8 ps  u_axi_port/read_addr[4] -> u_reg_file/read_word[2]
   shift FF clk_core to clk_axi  -9.4 ps  scan_in[0] -> u_axi_port/write_strb[2] (SI)

The read data path at FF, from the report of that session:

::

    174.2 ^ u_axi_port/axi_rdata[9]/CLK (capture)
     35.0   inter-clock uncertainty
      7.2   library hold time
    216.4   data required time
    208.0   data arrival time
     -8.4   slack (VIOLATED)

Fix
---

Both mode constraints now carry the window as an uncertainty between the two
clocks, which replaces the clocks' own 35 ps and 8 ps. ``clk_axi`` late by
27 ps costs the hold of paths into ``clk_axi`` and the setup of paths out of
it, and ``clk_axi`` early by 26 ps the other two:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
   * - ``clk_core`` to ``clk_axi``
     - 35 + 26 = 61
     - 8 + 27 = 35
   * - ``clk_axi`` to ``clk_core``
     - 35 + 27 = 62
     - 8 + 26 = 34

The flow's constraints take it from the functional ones, so the hold repairs
after the clock tree and at global routing, and the ECO stage in both modes,
all see it. With the window, 26 ps early and 27 ps late at the pins plus the
block's own mismatch at the register file stay within the 30 ps that the
design plan allows between the two trees.

The first build with the window (5972b44) closed the crossings, but its
clock report read ``clk_axi`` +3.9 ps (slow) and +3.3 ps (fast) after the
register file, outside release 1.1's -3.8 and +2.8 ps. Sign-off's own
extraction of the same layout read +1.2 and +1.7 ps, and the ECO stage's
trim, which times on sign-off's extraction of the base variant, had read
+1.3 and +1.6 ps and changed nothing. The router's extraction, which the
clock report and the hand-off views read, puts the ``clk_axi`` tree a few
picoseconds later on this layout. The trim now reads both extractions and
makes the change that leaves the worse of the four figures closest to zero
(000074b). Here that is one chain buffer made SLVT.

Runs
----

Every build ran ``make layout-eco LAYOUT_THREADS=3 THREADS=3`` from an
empty build folder (the after build only its ECO stage again), then
``signoff run signoff/tdisp_engine.toml -D build=$PWD/build --only slack -j
3`` (about 4 minutes, PASS with 36 of 36 items in every build) and ``make
layout-clocks``. ``make hold-classes`` and ``make hold-classes-eco`` ran on
the before and after builds. Until 97476ea the thread count did not reach
synthesis or the clock report, which ran on eight threads.

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - What it is
   * - before
     - 5c5ce01
     - Release 1.1's flow and constraints (aligned pins). Its ECO stage and
       sign-off figures equal those of sign-off run 6: 737, 205 and 207 hold
       buffers, +10.9 ps of hold at FF, +88.6 ps of setup at SS.
   * - window, first
     - 5972b44
     - The window in the constraints, the trim as before.
   * - after
     - 000074b
     - The ECO stage of the trim on both extractions, rerun on the base
       variant of the previous row, which that change does not touch.
   * - after, again
     - 97476ea
     - A clean build of the after state (one comment of the constraints
       apart), with the thread count reaching synthesis and the clock
       report too. Same final DEF as the after build (sign-off's exports
       compared byte for byte), same crossing figures and clock report.

The window changes the layout from global placement on, because placement
is timing-driven and sees it. The netlist is the same (synthesis gave an
identical one with either constraints). After the tree, ``clk_core`` at the
register file read 224.8 ps against 232.5 ps in the release build, and the
``clk_axi`` chain took 11 buffers instead of 10.

Worst crossing slack
--------------------

Worst slack in ps for each direction of the crossing, from sign-off's own
timing of each build (the endpoint paths that it writes with each mode and
corner, between registers of the two clocks). A session of our own with
``report_checks -from`` and ``-to`` the two clocks, on sign-off's layout,
parasitics and Liberty, gave the same figures, except in the shift
mode from ``clk_core`` to ``clk_axi``, where it also counts ``scan_in[0]``,
whose input delay is on ``clk_core``, into the first ``clk_axi`` flop of
chain 0. Those figures (marked \*) come from our own session. The middle
column of each direction is the release layout read with the window in the
constraints, also in our own session.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - core to axi: before
     - core to axi: release layout, window
     - core to axi: after
     - axi to core: before
     - axi to core: release layout, window
     - axi to core: after
   * - func SS setup
     - +718.3
     - +692.3
     - +622.0
     - +264.3
     - +237.3
     - +207.3
   * - func SS hold
     - +47.7
     - +20.7
     - +84.5
     - +48.0
     - +22.0
     - +82.5
   * - func TT setup
     - +833.2
     - +807.2
     - +765.2
     - +501.2
     - +474.2
     - +477.0
   * - func TT hold
     - +29.6
     - +2.6
     - +41.4
     - +31.6
     - +5.6
     - +43.0
   * - func FF setup
     - +881.3
     - +855.3
     - +843.1
     - +641.5
     - +614.5
     - +628.0
   * - func FF hold
     - +18.6
     - -8.4
     - +17.1
     - +19.2
     - -6.8
     - +11.6
   * - shift SS setup
     - +4,763.4\*
     - +4,737.4\*
     - +4,681.8\*
     - +4,742.8
     - +4,715.8
     - +4,662.4
   * - shift SS hold
     - +47.7
     - +20.7
     - +79.9\*
     - +48.0
     - +22.0
     - +82.5
   * - shift TT setup
     - +4,830.4\*
     - +4,804.4\*
     - +4,768.0\*
     - +4,818.3
     - +4,791.3
     - +4,762.4
   * - shift TT hold
     - +29.6
     - +2.6
     - +34.9\*
     - +31.6
     - +5.6
     - +45.3
   * - shift FF setup
     - +4,866.8\*
     - +4,840.8\*
     - +4,812.9\*
     - +4,860.0
     - +4,833.0
     - +4,815.1
   * - shift FF hold
     - +17.6\*
     - -9.4\*
     - +14.0\*
     - +19.2
     - -6.8
     - +21.9

The worst crossings after the change, at FF:

::

   func  axi to core  +11.6 ps  scan_lockup_0_0/Q -> u_responder/u_report_store/entry[52].value[13] (SI)
   shift core to axi  +14.0 ps  scan_in[0] -> u_axi_port/write_strb[2] (SI)
   func  core to axi  +17.1 ps  u_reg_file/read_data[23] -> u_axi_port/axi_rdata[23]

Every crossing holds the ECO stage's 8 ps as sign-off reads it, at every
corner and in both modes. The block's worst hold is elsewhere, +9.9 ps at FF
on ``west_addr[11]``. Sign-off's other figures of the after build: setup
+145.8 ps at SS (``u_responder/full_beats[0]`` to ``full_beats[8]``), hold
+9.9 ps at FF, +17.5 ps at TT and +26.5 ps at SS, in both modes.

The first build with the window read +15.5 ps (core to axi) and +12.9 ps
(axi to core) of hold at FF in the functional mode. The SLVT chain buffer
moved ``clk_axi`` about 1.4 ps earlier at FF, which gave the paths into
``clk_axi`` 1.6 ps and took 1.3 ps from the paths out of it.

clk_axi against clk_core
------------------------

Mean ``clk_axi`` arrival at the AXI channel registers against the mean
``clk_core`` arrival at the register file, in ps. The clock report (``make
layout-clocks``) reads the router's extraction. Sign-off's figures are the
means of the clock arrivals that its timing writes for the same registers.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock report, slow
     - Clock report, fast
     - Sign-off, SS
     - Sign-off, FF
   * - before (release 1.1)
     - -3.8
     - +2.8
     - -3.5
     - +2.6
   * - window, first
     - +3.9
     - +3.3
     - +1.2
     - +1.7
   * - after
     - -0.3
     - +1.9
     - -3.0
     - +0.3

Hold buffers
------------

Hold buffers by class, by ``make hold-classes`` and ``make
hold-classes-eco``, with the crossing class that ``scripts/hold_classes.tcl``
now counts apart (c9b87fd). The ECO column is the ECO variant's total less
the two stages before it. The ECO stage itself logged 207 buffers inserted
in the release build and 174 after.

.. list-table::
   :header-rows: 1

   * - Class
     - Before: tree, global route, ECO
     - Before: buffers (ends)
     - After: tree, global route, ECO
     - After: buffers (ends)
   * - Crossing
     - 62, 37, 0
     - 99 (80)
     - 189, 51, 0
     - 240 (94)
   * - Register, one clock
     - 0, 0, 16
     - 16 (16)
     - 5, 1, 58
     - 64 (41)
   * - Scan hop
     - 230, 53, 46
     - 329 (326)
     - 209, 49, 39
     - 297 (278)
   * - Macro input
     - 0, 0, 0
     - 0
     - 7, 0, 0
     - 7 (7)
   * - Port
     - 444, 115, 98
     - 657 (374)
     - 494, 117, 24
     - 635 (379)
   * - Synchronizer stage
     - 1, 0, 47
     - 48 (15)
     - 0, 0, 53
     - 53 (13)
   * - Total
     - 737, 205, 207
     - 1,149 (811)
     - 904, 218, 174
     - 1,296 (812)

The window cost 141 crossing buffers, all placed by the repairs after the
tree and at global routing, which left the ECO stage none to add. In the
release build every register-class buffer of those two stages already
served the crossing. That is 2.6 buffers a buffered crossing end (1.2 at
aligned pins), against the design plan's estimate of about one a crossing
bit with 30 ps between the trees. We did not trace where the difference
comes from. The other classes moved with the new placement, not with the
window.

The release run
---------------

Sign-off run 8 (``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
98d4dc1, eight threads) carries the window together with the other release
1.2 changes, and its slack check passed in both modes at every corner. The
table below comes from that run's own timing, the worst path that it keeps
for each endpoint between registers of the two clocks, read by
``scripts/crossing_slack.py build/signoff/full/timing`` (which stops on a
table without clock sinks or slack rows, or without a path of some
direction). Port paths such as ``scan_in[0]`` into the first ``clk_axi``
flop of chain 0 are not in it, and an endpoint whose worst path comes from
its own clock hides any crossing path that it also has.

.. list-table:: Worst crossing slack in sign-off run 8 (ps), register to register
   :header-rows: 1

   * - Mode, corner, check
     - core to axi
     - axi to core
   * - func SS setup
     - +648.5
     - +326.1
   * - func SS hold
     - +85.5
     - +68.8
   * - func TT setup
     - +779.5
     - +546.2
   * - func TT hold
     - +39.6
     - +37.0
   * - func FF setup
     - +845.0
     - +670.8
   * - func FF hold
     - +15.2
     - +14.3
   * - shift SS setup
     - +9,651.4
     - +4,572.3
   * - shift SS hold
     - +85.5
     - +68.8
   * - shift TT setup
     - +9,732.9
     - +4,709.2
   * - shift TT hold
     - +39.6
     - +37.0
   * - shift FF setup
     - +9,794.9
     - +4,783.5
   * - shift FF hold
     - +15.2
     - +14.3

The worst hold at FF, core to axi, is the read data again
(``u_reg_file/read_data[25]`` to ``u_axi_port/axi_rdata[25]``); axi to
core it is ``u_axi_port/read_addr[10]`` to ``u_reg_file/read_word[8]``.
The shift mode reads the same hold on these paths as the functional mode. In the
ECO stage's log of that run (FLW-0977), the trim made one chain buffer SLVT
and left ``clk_axi`` at +0.6 ps (slow) and +2.7 ps (fast) against
``clk_core`` at the register file on sign-off's extraction, and +2.9 and
+4.3 ps on the router's.

Not run or not checked
----------------------

- The whole sign-off. Besides the slack group, only ``--only
  sdc,constrained,clocks,electrical`` ran, on the build of 97476ea, and
  passed all four (22, 19, 22 and 13 items, 23 minutes on three threads).
  The physical checks, the record and the rest were not run.
- The hand-off views and their read-back, since the views script is being
  rewritten. The timing model has no arc between the two clocks, so the
  window only shows in the per-mode SDC views, which must carry the four
  inter-clock uncertainties of each mode as the constraints give them.
- ``make test``, equivalence of the final netlist, the scan shift
  simulation and the utilisation check on the after build.
- The top's own clocking. Whether the top can hold its two clock pins within
  27 ps late and 26 ps early was taken from the integration notes, not
  measured.
- The builds above were made before the other release 1.2 changes were
  merged. The release run's figures are in the section above.
