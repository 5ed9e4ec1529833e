Macro clocks and the clk_core skew (release 1.3)
================================================

Release 1.2 clocks ``u_live_2`` about 120 ps ahead of the registers at SS,
and its ``clk_core`` skew rose to 60.2 ps from 37.9 ps in release 1.1.
Only a level-4 BUFx2 loaded by two macro climbs had been seen as a part of
it. These runs traced the skew and the macro clocks on the routed block,
with the tree left as it is, since release 1.3 changes metal only. The
figures below are those of release 1.2's layout, which release 1.3 keeps.

Every run read the ECO variant of a copy of the layout build of commit
b3baa24 (``make layout-eco``, RTL equal to release 1.2), with sign-off's
extraction of it and ``constraints/tdisp_engine_func.sdc``, in
``openroad`` with one to three threads.

Runs
----

``make macro-clocks LAYOUT_THREADS=3`` on the working tree committed as
42d3605 (with ``-o`` on
``layout-eco`` and the ECO variant's GDS, which the copied build already
held). It extracts the variant with ``signoff run ... --only parasitics``
into ``build/signoff/views_parasitics`` (passed, 233 s) and runs
``scripts/macro_clocks.tcl`` once at each corner. The first lines of each
report::

   clk_core SS: 12834 registers, arrival 272.0 to 332.2 ps, mean 295.5, skew 60.2, slew up to 48.0 ps

   earliest u_checker/u_wbuf/gen_entry[4].data[166]$_DFF_P_/CLK at 272.0 ps
     L1  clkbuf_0_clk_core                  BUFx10_ASAP7_75t_R     out   39.3 ps  delay  33.4  slew  24.0  fanout 1
     L2  clkbuf_1_0__f_clk_core             BUFx24_ASAP7_75t_R     out   87.4 ps  delay  43.9  slew  43.8  fanout 8
     L3  clkbuf_leaf_1_clk_core             BUFx16f_ASAP7_75t_R    out  139.0 ps  delay  46.7  slew  48.5  fanout 6
     L4  u_checker\/u_wbuf\/gen_entry\[4\].u_gate\/u_icg ICGx8DC_ASAP7_75t_SL   out  170.4 ps  delay  25.0  slew  43.4  fanout 4
     L5  clkbuf_2_2__f__15025_              BUFx6f_ASAP7_75t_R     out  229.5 ps  delay  46.6  slew  39.5  fanout 3
     L6  clkbuf_leaf_9__15025_              BUFx12f_ASAP7_75t_R    out  271.2 ps  delay  39.9  slew  36.4  fanout 26
   latest u_responder/u_report_store/read_offset[33]$_DFF_P_/CLK at 332.2 ps
     L1  clkbuf_0_clk_core                  BUFx10_ASAP7_75t_R     out   39.3 ps  delay  33.4  slew  24.0  fanout 1
     L2  clkbuf_1_0__f_clk_core             BUFx24_ASAP7_75t_R     out   87.4 ps  delay  43.9  slew  43.8  fanout 8
     L3  clkbuf_2_0_0_clk_core              BUFx16f_ASAP7_75t_R    out  141.2 ps  delay  46.2  slew  40.9  fanout 7
     L4  clkbuf_4_1_0_clk_core              BUFx2_ASAP7_75t_R      out  198.2 ps  delay  50.1  slew  46.5  fanout 3
     L5  clkbuf_5_0_0_clk_core              BUFx5_ASAP7_75t_R      out  247.8 ps  delay  49.4  slew  33.0  fanout 4
     L6  clkbuf_6_5__f_clk_core             BUFx10_ASAP7_75t_R     out  290.1 ps  delay  41.5  slew  29.8  fanout 5
     L7  clkbuf_leaf_81_clk_core            BUFx4f_ASAP7_75t_R     out  331.4 ps  delay  36.5  slew  26.0  fanout 5

   macro                pin     arr (ps)      lead      slew  level   setup in    hold in  hung on
   u_live_2/u_macro     rclk       175.3    +120.2      86.1      3     +250.0     +147.9  clkbuf_1_0__f_clk_core (L2)

   clk_core FF: 12834 registers, arrival 148.1 to 180.6 ps, mean 164.3, skew 32.5, slew up to 27.3 ps

   u_live_2/u_macro     rclk        99.8     +64.5      44.2      3     +631.9      +49.6  clkbuf_1_0__f_clk_core (L2)

Among the cells that take 6 ps or more longer than their siblings, the
report lists at SS::

   L4 clkbuf_4_1_0_clk_core          BUFx2_ASAP7_75t_R     50.1 ps against  36.5 (siblings 34.9 to 39.5), load 5.5 fF, 229 registers, macros -

The SS figure of 60.2 ps is the one that sign-off reported in run 8, so
the report reads the tree as sign-off does.

Trials in the timer
-------------------

``scripts/macro_clocks.tcl`` with ``RESIZE`` or ``DETACH`` changes the
tree in the timer only, with the routed wires and their extraction kept.
These ran on the working copy of the script before 42d3605, which lacked
only its guard for a macro pin without an arrival, with sign-off's extraction of the same layout from the drop run of
``runs/feeds.rst`` (run D), which differs from the one above in its date
line alone.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Change in the timer
     - Skew SS (ps)
     - Skew FF (ps)
     - Latest at SS
   * - none
     - 60.2
     - 32.5
     - report store, 332.2 ps
   * - ``clkbuf_4_1_0_clk_core`` as BUFx4
     - 57.1
     - not run
     - report store, 329.1 ps
   * - ``clkbuf_4_1_0_clk_core`` as BUFx6f
     - 55.6
     - 32.5
     - ``u_responder/request_length[2]``, 327.6 ps
   * - buffers of ``u_shadow_2`` and ``u_shadow_3`` off its net (5.49 to
       3.16 fF)
     - 55.2
     - not run
     - ``u_responder/request_length[2]``, 327.1 ps
   * - all nine macro buffers off the tree
     - 51.4
     - 31.5
     - ``u_responder/request_length[2]``, 322.6 ps

The earliest register stays at 272.0 ps (271.2 ps with all nine off) in
every trial at SS. With BUFx6f the shadow macros move 17 ps earlier and
setup into ``u_shadow_2`` falls from +254.4 to +238.3 ps.

Not run
-------

Release 1.1's routed database was not at hand, so the rise from 37.9 ps
is not split between the releases. Taking a buffer's pin off a net leaves
the branch wire to it in the extraction, so the nine macro buffers may
account for more than the 8.8 ps seen. No trial changed the layout. A
trial with the wires estimated from the placement in place of the
extraction read 56.7 ps at SS, so the tree builder's own 24.0 ps is not comparable with
either (that trial used a branch of the script that was not kept). The
shift mode was not traced.

Release 1.4
-----------

Release 1.4 changes the tree as this record proposed: the climb stops on
the level nearest its target and taps nothing above level 3, each tap's
driver is resized after the macro load is added, and the macro buffers
are sized for the register tree's slew. The design plan (Macro clocks and
skew) describes the hook, and the run record Layout of release 1.4 gives
each macro before and after.
