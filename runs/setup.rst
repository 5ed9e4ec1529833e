Setup at SS from release 1.0 to release 1.1
===========================================

Release 1.1 reads +88.6 ps of functional setup at SS in sign-off, against
+144.5 ps in release 1.0. Its worst path runs from ``u_responder/add_offset``
to ``u_responder/first_page[51]`` through 33 cells. Release 1.1 brought the
spare cells, the grid drawn to the rule deck and the macro clocks that climb
the tree all at once, and the spare groups were the first suspect. We built
the block with and without the spares, rebuilt release 1.0 beside them, and
followed the path stage by stage. The spares turned out not to be the cause.
The path loses its slack in the setup repair after the clock tree. That
repair aims at 0 ps, and how far it lifts a path that already meets depends
on where the tree leaves the worst end.

Builds
------

Every build ran ``make layout-eco LAYOUT_THREADS=2 THREADS=2`` from an empty
build folder, one after the other, and then
``signoff run signoff/tdisp_engine.toml -D build=BUILD --only slack -j 2``
with an ``--out`` folder of its own.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Build
     - Commit
     - What it is
   * - A
     - 202c996
     - Release 1.1 with its 616 spare cells. The commit only adds the
       ``SPARE_CELLS`` switch (default 1). The final DEF is byte for byte
       that of sign-off run 7 (clean clone of 1d099a3, eight threads).
   * - B
     - 202c996, ``SPARE_CELLS=0``
     - The same scripts without the spares. ``flow/spares.tcl`` still
       stitches the chains again after global placement, so the spare cells
       are the only difference.
   * - C
     - afc03a3 (release 1.0), an exported tree
     - Release 1.0. Its flow and sign-off figures are the same as sign-off
       run 5's (+136.74 ps after the ECO stage, +144.5 ps in sign-off).
   * - D
     - def209b
     - A, with the repairs after the tree and at global route aiming at
       100 ps of setup (``SETUP_SLACK_MARGIN = 100`` in ``flow/config.mk``).

Worst setup by stage
--------------------

The flow's figures are the worst setup slack of its own report at each
stage, which is the slow corner in every build: the timing report after
detailed placement (ideal clocks), the report that ends the clock-tree hook,
and the stage reports at global route and after routing. The ECO stage of
release 1.1 times sign-off's extraction, and that of release 1.0 the
router's.

.. list-table:: Worst setup at SS (ps)
   :header-rows: 1

   * - Stage
     - C (1.0)
     - A (1.1)
     - B (1.1, no spares)
     - D (aim 100 ps)
   * - After placement
     - +55.2
     - +51.6
     - +51.2
     - +51.6
   * - After the tree and its repair
     - +117.5
     - +65.6
     - +62.6
     - +119.3
   * - Global route, after its repair
     - +128.7
     - +82.6
     - +57.0
     - +207.2
   * - Routed (router's extraction)
     - +136.7
     - +81.1
     - +69.4
     - +222.5
   * - After the ECO stage
     - +136.7
     - +88.2
     - +76.0
     - +209.3
   * - Sign-off, func, SS
     - +144.5
     - +88.6
     - +76.4
     - +212.5
   * - Sign-off hold, FF (both modes)
     - +6.3
     - +10.9
     - +10.8
     - +10.4

After placement the same path is the worst of all four builds, within 4 ps.
The builds part at the repair after the tree and never come together again.

The spare cells
---------------

Without the spares the path reads 12.2 ps worse, not better. Its cells
stand within 1.1 um of where they stand with the spares, in a box of 7 by
6 um around (48, 25) um. The nearest spare group (``spare_grid_1``, at
(59.5, 20.8) um) is 7 um east of that box, and the three responder groups
sit 40 to 80 um to the north, so no group lies on the path or its wires.
The two sign-off paths side by side:

.. list-table:: ``add_offset`` to ``first_page[51]``, sign-off at SS (ps)
   :header-rows: 1

   * - Part of the path
     - A, with spares
     - B, without
   * - Launch clock at ``add_offset``
     - 322.0
     - 303.1
   * - ``add_offset`` clock to QN
     - 75.5 (SDFHx1, LVT)
     - 87.3 (SDFHx4, RVT)
   * - QN to the D pin of ``first_page[51]``
     - 873.7
     - 874.5
   * - Capture clock, and the reconvergence credit
     - 277.3, 39.6
     - 264.9, 36.7
   * - Library setup
     - 33.1
     - 36.3
   * - Slack
     - +88.6
     - +76.4

The path runs through the same logic in both, and from QN to the D pin it
costs the same to within 1 ps, although the threshold flavours along it
differ (15 SLVT cells in A, 7 in B). What moved is the sizing at its ends. In B the launch flop became an SDFHx4
that drives the whole 47-load fanout of ``add_offset`` through a BUFx12f,
which costs 11.8 ps more from the clock to QN, and the capture flop takes
3.2 ps more of setup. The clocks give B 3.6 ps back. Neither leaf of the
path carries a spare flop in A. The two trees differ from the second level
down (B has a BUFx24 under the root), so every arrival moves a little.

Where release 1.0's slack went
------------------------------

In release 1.0 the worst path ends at the same flop but starts at
``u_responder/u_report_store/read_offset[12]`` (+144.5 ps). The path from
``add_offset`` read +167.5 ps there. We timed it in each build with
``flow/path_timing.tcl`` in a flow session on that build's sign-off SPEF
(slow corner), which reads within 0.5 ps of sign-off:

::

   make layout-run SCRIPT=flow/path_timing.tcl BUILD=... TIMING_ODB=.../eco/6_final.odb \
       TIMING_SDC=.../eco/6_final.sdc TIMING_SPEF=OUT/parasitics/SS.spef \
       TIMING_PATHS='u_responder/add_offset$_DFFE_PP_/CLK u_responder/first_page[51]$_DFFE_PP_/D'

.. list-table:: ``add_offset`` to ``first_page[51]`` on each build's sign-off extraction (ps)
   :header-rows: 1

   * - Part of the path
     - C (1.0)
     - A (1.1)
     - D (aim 100 ps)
   * - Launch clock
     - 322.6
     - 321.9
     - 321.9
   * - Clock to QN
     - 65.4 (SDFHx1, SLVT)
     - 75.5 (SDFHx1, LVT)
     - 70.0 (SDFHx4, SLVT)
   * - QN through ``_50598_``
     - 155.3
     - 210.1
     - 153.5
   * - ``_50598_`` to the D pin (30 cells)
     - 634.0
     - 664.0
     - 559.4
   * - Capture clock and reconvergence credit
     - 304.7
     - 316.8
     - 316.2
   * - Library setup
     - 35.8
     - 33.1
     - 33.3
   * - Slack
     - +167.5
     - +88.2
     - +254.0

The path lost 79 ps, and all of it is in its data path (85 ps), while the
clocks gave 13 ps back. At its head the release 1.0 repair drove the
path's side of the ``add_offset`` fanout through an INVx2 with 17 loads
(39.5 ps), and the path went on through ``_50577_`` (AO22x1) and
``_50583_`` (AND2x2). In release 1.1 it hangs on a BUFx3 with 33 loads
(60.8 ps), and the worst branch is ``_50593_`` (AO22x1, 65.2 ps) and
``_50595_`` (OR2x2), 55 ps more up to ``_50598_``. Further down, 22 of the
path's cells are SLVT in release 1.0 and 15 in release 1.1 (7 in B). Four
AO21 and AO22 cells that stayed LVT cost 5 to 7 ps each, and the rest of
the 30 ps is spread thinly over the chain.

Cause
-----

Both differences come from the setup repair that follows the tree
(``flow/cts.tcl``). It aims at 0 ps, so with every end met it only resizes
and buffers for slack and area. In these four builds, how much it did then
followed how close the worst end was to its aim:

.. list-table:: The repair after the tree
   :header-rows: 1

   * - Build
     - Worst setup when it starts
     - Cells resized (threshold swaps)
     - Buffers added, removed
     - Worst setup when done
   * - C (1.0)
     - +26.5 ps, ``first_page[51]``
     - 8,079 (5,106)
     - 175, 410
     - +117.5 ps
   * - A (1.1)
     - +48.6 ps, ``u_checker/s3_flagged``
     - 4,600 (2,590)
     - 119, 409
     - +65.6 ps
   * - B (1.1, no spares)
     - +46.3 ps, ``u_checker/u_commit/phase[1]``
     - 5,289 (2,859)
     - 193, 649
     - +62.6 ps
   * - D (aim 100 ps)
     - +48.6 ps, ``u_checker/s3_flagged``
     - 23,395 (16,332)
     - 436, 512
     - +119.3 ps

In release 1.0 the responder path was the worst end when the repair started,
at +26.5 ps, and the repair took it to more than +117 ps. In release 1.1 the
worst end starts 22 ps higher, on other logic, and the repair does about half
as much, so the responder path comes out of it not far above its placement
figure. The 33 levels have only 51 to 55 ps in hand at placement in all
three builds of the RTL, so the path's final slack is whatever that repair
gives it. The spares moved that figure by 12 ps, in their favour. We read
the loss as the repair's, not as a fault of the grid or the macro clocks
that changed the tree's starting point, and we did not divide that start
between the two.

Fix
---

``flow/config.mk`` sets ``SETUP_SLACK_MARGIN = 100`` (def209b), so the
repairs after the tree and at global route aim at 100 ps of setup. The
responder path then reads +254.0 ps, and the worst setup at SS in sign-off is
+212.5 ps, on the entropy input ``rng_data[42]`` into
``u_responder/u_nonce_pool/word[0].value[42]``, a path that the port budget
bounds. Figures of build D (def209b) against build A (202c996). The final
DEF of A is that of sign-off runs 6 and 7, so its skews, drop and power are
run 6's. The rest of both columns was measured on the builds themselves.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - D
   * - Setup, func, SS / TT / FF (sign-off)
     - +88.6 / +296.4 / +355.0 ps
     - +212.5 / +312.1 / +358.8 ps
   * - Hold, func and shift, FF / TT / SS (sign-off)
     - +10.9 / +16.4 / +17.2 ps
     - +10.4 / +16.4 / +22.6 ps
   * - Standard cells in the final netlist (``check_cells.py``)
     - 45,575
     - 45,849
   * - Hold buffers (tree, global route, ECO stage)
     - 1,149 (737, 205, 207)
     - 1,131 (721, 236, 174)
   * - Threshold flavours (LVT, RVT, SLVT)
     - 5.3%, 92.6%, 2.1%
     - 4.2%, 92.0%, 3.8%
   * - Utilisation, final (``make utilisation-final``)
     - 57.3%
     - 57.4%
   * - Gcell edges over the adjusted capacity at global route, after the
       repairs (all with free tracks)
     - 2
     - 3
   * - Router violations at the end of routing and of the ECO stage
     - 0
     - 0
   * - Clock skew, port skew, clock slew (sign-off)
     - 37.9, 12.9, 31.5 ps
     - 33.4, 13.6, 31.4 ps
   * - Static drop, VDD and VSS (sign-off)
     - 1.46%, 1.49%
     - 1.46%, 1.49%
   * - Power on the workload, TT (sign-off, estimate)
     - 76.4 mW
     - 76.4 mW

Setup at TT rose by 16 ps, at FF by 4 ps. The ECO stage's hold repair
still met its margin, with +10.4 ps at FF in sign-off against the 8 ps.
The tree-stage repair resized five times as many cells as in A, but the
final netlist holds only 274 cells more and the same number of hold
buffers within 18.

Not checked
-----------

- On build D, sign-off ran ``slack`` and then
  ``ir,power,electrical,clocks``, and all passed. ``make check-cells-final``,
  ``make utilisation-final`` and ``make scan-sim-final`` (14,278 flops on
  16 chains) passed. ``make equivalence-final`` proved the final netlist equal
  to the RTL in 12 s, since the repair rebuilt logic cones, and
  ``make equivalence-final-fails`` refused the netlist with one inverter made
  a buffer (exit 1). DRC, LVS, the routing checks, the clock report of
  ``make layout-clocks`` and the whole sign-off were not run, nor was an
  eight-thread build.
- The repair's effort with no end failing was read from these four builds,
  not from more seeds or thread counts. B and A differ by 12 ps on the same
  RTL, which shows the spread that one small change brings.
- We did not build release 1.1 without the macro clocks' climb, nor with the
  old grid, to divide the tree's better start between them.
- The tree stage's own final report (``4_cts_final.rpt``) shows -166.6 ps on
  the output ``rng_ready`` in A and -148.6 ps in B, where the report at the
  end of the hook shows +65.6 and +62.6 ps. The release build has the same
  -166.6 ps. We took the hook's figure and did not look into the report.
- The first start of build B failed at once. With an absolute ``BUILD`` the
  rules in the top ``Makefile`` that name the netlist and the cell list by
  absolute path become rules of their own targets, and synthesis never runs.
  Builds B to D were therefore given their folders by a relative path.
