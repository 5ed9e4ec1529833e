tdisp_engine integration notes
==============================

``tdisp_engine`` is delivered to the chip as a hard block of 179.712 by
129.6 um on ASAP7. It is flat inside, routes its signals on M2 to M7, and
takes one supply pair, three clocks and three resets. The host write path
enters on the west edge and leaves on the east edge, the TDISP message
streams sit on the north edge, and the AXI4-Lite control port, the entropy
input, clocks, resets and test pins sit on the south edge. What each port
does is specified in the interface specification (tdisp_engine interface);
these notes give what the chip team needs to place, supply, clock and time
the block.

Unless a figure says otherwise, it comes from release 1.2's sign-off, the
``make signoff`` run on a clean clone of commit 98d4dc1 (sign-off run 8 in
the run records), which passed all 18 of its steps. That run builds the
views on sign-off's own extraction, with an SDC for each mode and corner,
and its own steps read them back against sign-off's report and report its
clock trees (the runs listed at the end). Figures that rest on the macros'
typical-only views are estimates, and are marked so.

Views
-----

``make layout-views`` writes the hand-off views into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tdisp_engine.gds``
     - Merged layout, top cell ``tdisp_engine``. The two macro cells
       (``fakeregfile_128x64``, ``fakeram7_64x256``) are empty, since the
       kit has no layout for them.
   * - ``tdisp_engine.lef``
     - Abstract: outline, signal and supply pins, obstructions.
   * - ``tdisp_engine_slow.lib``, ``tdisp_engine_fast.lib``
     - Timing model at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional
       mode, each written in a session of its own on sign-off's extraction.
   * - ``tdisp_engine.v``
     - Final netlist, flat, on the approved cell list (see Approved cell
       list) and the two macros.
   * - ``tdisp_engine_func_slow.sdc``, ``tdisp_engine_func_fast.sdc``,
       ``tdisp_engine_shift_slow.sdc``, ``tdisp_engine_shift_fast.sdc``
     - The sign-off constraints of each mode at each corner, as written out
       against the routed block, with the port budgets placed on the
       register that sign-off picks at that corner.
   * - ``tdisp_engine_slow.spef``, ``tdisp_engine_fast.spef``
     - Sign-off's own extraction of the final layout. One set of RC rules
       serves both corners, so the two files are the same.

Constraints and corners
~~~~~~~~~~~~~~~~~~~~~~~

The constraints place every port budget against one register per clock,
the one whose clock arrives nearest the mean of its clock's registers
(see Port budgets). Sign-off picks that register in each corner's session of
its own, and the pick differs between SS and FF for all three clocks. We
therefore write each mode's SDC once per corner, and a top must time each
corner with the SDC of that corner. In release 1.1 the one SDC of each mode
was written at the slow corner, and its registers read the block's worst
hold at FF 4.0 ps lower than sign-off does (run record View read-back against sign-off). The registers
are:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Clock
     - Reference at SS
     - Reference at FF
   * - ``clk_core``
     - ``u_checker/u_wbuf/gen_entry[7].data[164]$_DFF_P_``
     - ``u_responder/u_response_builder/lanes[45]$_DFFE_PP_``
   * - ``clk_axi``
     - ``u_axi_port/write_data[22]$_DFF_P_``
     - ``u_axi_port/read_addr[11]$_DFF_P_``
   * - ``clk_msg``
     - ``u_responder/u_message_port/rsp_data[2]$_DFFE_PP_``
     - ``u_responder/u_request_fifo/slot[4].word[18]$_DFF_P_``

The SDC files are plain SDC. The helper that picks the register at sign-off
is called when the files are written, and the files themselves source
nothing, so a top reads them in OpenSTA or OpenROAD as they are. The
read-back reads them so and fails on a ``source`` line.

A top that times the shift mode with the kit's sequential Liberty must
first drop the condition ``when : "(ENA) + (!ENA * SE)";`` from the clock
gates' GCLK arcs, in a copy of the file. With it, OpenSTA passes no clock
edge through a clock gate once ``test_mode`` holds its SE pin at 1, so every
gated register goes untimed in the shift mode. On release 1.1's views,
rebuilt on sign-off's extraction (run record View read-back against
sign-off), that read +30.4 ps of hold at SS instead of sign-off's +17.2 ps.
The functional mode is not affected. The read-back and the SDC views use
such copies, made at run time from the kit's files.

Read-back
~~~~~~~~~

``make read-views`` reads every view back as a chip top reads it, each in an
OpenROAD session of its own, and exits 1 when a view is missing, does not
load, or names other ports than the rest. It reads the GDS against the LEF
outline, the LEF beside the kit's technology and cell LEFs, each Liberty
corner alone and in a one-instance top, and the netlist on the kit's
Liberty with each mode's SDC and SPEF at each corner.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Read back in sign-off run 8
   * - GDS
     - One top cell, shapes span exactly the LEF outline, 45 layers.
   * - LEF
     - Class BLOCK, 1,249 signal pins, all on the outline. Supply pins
       VDD and VSS on M8 and M9, 27 straps of each net on each layer.
       Obstructions cover the whole outline on M1 to M7 and on the six Vt
       implant layers, with none on M8 or M9 (see Supply).
   * - Liberty
     - 671 inputs and 578 outputs, the same names as the LEF and the
       netlist. Both corners load without a warning and link in a
       one-instance top.
   * - Netlist
     - 45,809 cells and 9 macros: 45,193 cells that serve the function
       (257 of them tie cells) and 616 spare cells (56 of them tie cells).
       Tap and fill cells are not in it. It links on the kit's
       Liberty without a warning.
   * - SDC
     - Three clocks in each mode, read against the netlist with no
       warning.
   * - SPEF
     - Every driver annotated at both corners but the 504 spare-cell
       outputs, which drive no net, and the four unread address inputs
       (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``), which drive no cell. Neither
       needs parasitics. No warning.

It then holds the worst hold slack of each mode at each corner to two bars.
Hold must reach 8 ps, the margin to which the ECO stage repairs, because
hold inside a block reads 4 to 6 ps worse in a top's flat timing (run
record Hold buffers: where they went and why, section Margins). It must
also agree with sign-off's own figure for that mode and corner within
0.1 ps. The views and sign-off read the same netlist, extraction, Liberty
and reference registers in the same timer, and agree to under 0.001 ps in
every mode and corner. Each difference we have seen between them moved
hold by far more than 0.1 ps: another reference register 0.25 to 4.0 ps,
the router's extraction in place of sign-off's 0.5 to 0.8 ps, and the
kit's clock-gate condition 13 ps in the shift mode. The tolerance lies well
above the report's rounding (0.001 ps) and below all of these.

In sign-off run 8 the read-back gives:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
   * - func
     - SS
     - +220.51
     - +220.51
     - +19.55
     - +19.55
   * - func
     - FF
     - +367.59
     - +367.59
     - +10.84
     - +10.84
   * - shift
     - SS
     - +960.05
     - +960.05
     - +19.55
     - +19.55
   * - shift
     - FF
     - +1,042.30
     - +1,042.30
     - +10.84
     - +10.84

Sign-off's figures come from the ``report.json`` of the sign-off run on the
same build, ``build/signoff/full/report.json`` as ``make signoff-run``
writes it (``SIGNOFF_REPORT`` names another). ``make signoff`` therefore
runs the command before the read-back. The read-back fails when that
report is missing or lacks a figure (``hold_slack_func_FF_ns`` and the
like). Setup is printed beside sign-off's but not judged.

The read-back also times each corner's Liberty view in a one-instance top
under the functional SDC view of that corner: its clocks, uncertainties,
driving cells, loads and 5% derates, with every port delay counted from the
clock pin plus the arrival of the reference register at that corner. It
compares the worst setup slack at SS and hold slack at FF of each group of
ports (inputs and outputs of each clock) with the netlist and SPEF timing of
the same session, and fails beyond 2 ps. The model is written from the same
netlist, extraction and constraints, so only the model's table lookup and
the slew at the ports separate the two. On release 1.2's layout (views of
``make layout-views VIEWS_VARIANT=eco`` and ``make read-views`` at 8f429a5,
run record View read-back against sign-off, section Release 1.3) every
group agrees within 0.44 ps, single ports within 9 ps. The 2 ps lies above
those group figures and below the 8 ps hold margin, and far below the 10 to
29 ps that the outputs read optimistic when the model is timed without the
derates.

``make read-views-fails`` must see the read-back refuse seven bad cases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Refused with
   * - Views without the LEF
     - ``FAIL missing view tdisp_engine.lef``
   * - One net cut from the slow SPEF
     - ``FAIL SPEF slow: 1 drivers not annotated``
   * - 10 ps more hold uncertainty in ``tdisp_engine_func_fast.sdc``, and a
       copy of sign-off's report with 10 ps less hold there, so that the
       two still agree
     - ``FAIL hold func at fast: ... under the 8 ps margin``, and no
       tolerance failure
   * - A copy of sign-off's report with 5 ps more hold in the functional
       mode at FF
     - ``FAIL hold func at fast: ... beyond the 0.1 ps tolerance``, and no
       margin failure
   * - No sign-off report
     - ``FAIL no sign-off report``
   * - A copy of the report without ``hold_slack_shift_FF_ns``
     - ``FAIL sign-off report has no hold_slack_shift_FF_ns``
   * - The slow Liberty view with every ``clk_msg`` clock-to-output arc 6 ps
       later, read at the slow corner alone
     - ``FAIL timing model setup out clk_msg at slow: ... beyond the 2 ps
       tolerance``, and no other group or check failing

Outline and pins
----------------

The die is 179.712 by 129.6 um (23,291 um2), the core 175.392 by 125.28 um
inside it, 2.16 um in from each edge. Signal pins are rectangles 0.024 um
wide and 0.084 um deep at the outline, on M4 on the west and east edges and
on M5 on the north and south edges, as read from the LEF of sign-off run 8.
Neighbouring pins stand at least 0.144 um apart, with two free routing
tracks between them. Positions count from the block's south-west corner,
along the edge.

.. list-table::
   :header-rows: 1
   :widths: 12 8 30 10 40

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span along the edge (um)
   * - west
     - M4
     - ``west_*``
     - 371
     - 0.720 to 128.736
   * - east
     - M4
     - ``east_*``
     - 372
     - 0.720 to 128.736
   * - north
     - M5
     - ``req_*``
     - 147
     - 32.400 to 69.120
   * - north
     - M5
     - ``rsp_*``
     - 147
     - 107.856 to 128.880
   * - south
     - M5
     - ``axi_*``
     - 106
     - 27.072 to 75.456
   * - south
     - M5
     - ``rng_*``
     - 66
     - 75.600 to 84.960
   * - south
     - M5
     - ``clk_msg``, ``rst_core_n``, ``rst_msg_n``, ``clk_core``
     - 4
     - 86.256, 86.400, 86.544, 86.688
   * - south
     - M5
     - ``clk_axi``, ``rst_axi_n``
     - 2
     - 95.040, 95.184
   * - south
     - M5
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 34
     - 95.328 to 161.712 (``scan_en`` at 97.632, ``test_mode`` at 150.624)

That makes 371 pins on the west edge, 372 on the east, 294 on the north and
212 on the south.

Supply
------

The block has one supply pair, VDD and VSS. Its pins are the straps of its
own grid on M9 and M8. On M9, each net has 27 straps 0.8 um wide at a pitch
of 6.48 um, which run north to south from y = 2.15 to 127.45 um (VSS from
2.12 to 127.48 um), and VDD and VSS alternate 3.24 um apart. The first VSS
strap starts at x = 3.38 um and the first VDD strap at x = 6.62 um. On M8,
each M9 strap has a strap 0.822 um wide under it, on the same centre line
and about as long (the VSS ends reach up to 0.18 um further, over the
stacks at the core's edges), so the LEF holds 27 M8 shapes for each net, 2.418 um
apart. The top joins the block on the M9 straps, either by M9 straps of
its own at the same positions or from the pad layer through V9.

Below the straps, the standard-cell rails run on M1 and M2 (0.018 um wide)
along every row, and the macros' supply pins are their own M4 stripes.
No supply metal on M3 to M7 runs longer than 1 um. A via stack of four
cuts a level joins each rail to the M8 strap above it under every strap of
its net that it crosses, and the M8 and M9 straps are joined at every stack
by 15 V8 cuts. Over the macros, three neighbouring stripes of a net share
one stack to M8, because every stack's M6 pads close two M6 tracks across
the macro, and M6 is the only horizontal signal layer there. The
floorplan of sign-off run 8 holds 9,957 rail stacks and 346 macro stacks.

Sign-off judges the static drop at the typical corner (0.7 V) with the
workload's power, and feeds each net over its 27 M9 pin shapes as ideal
supplies along their whole 125.3 um. Sign-off run 8 reads 1.21% on VDD
(8.5 mV, at the shadow macro ``u_shadow_0``) and 1.13% on VSS (7.9 mV, at
``u_shadow_1``). Power and drop are both estimates, because the macro
power rests on their typical-only views. Of the 3% (21 mV) allowed from the
bumps to any cell, the block keeps to 1.5% (10.5 mV) under ideal straps,
and leaves the other 1.5% to the chip's grid and bumps down to the block's
M9 straps, the drop along the straps included.

The LEF obstructs M1 to M7 and the six Vt implant layers over the whole
outline. All supply metal on M8 lies inside the M8 pins, so M8 carries no
obstruction. A top may route on M8 and M9 wherever the LEF has neither a
pin nor an obstruction, 1 um clear of the M8 pins, which the kit's rule
M8.S.8 wants beside an edge 1 um long or more.

Strap currents
~~~~~~~~~~~~~~

Nearly all of the current is the macros'. Each image macro column (two
macros, 8.36 um wide and 67.2 um tall together) is crossed by one M9 strap
of each net, and that strap carries the whole column. Over ``u_shadow_0``
and ``u_shadow_2`` two VDD straps share it. The core straps carry a few
percent of that. The currents below are the V8 cuts under each M9 strap
added up in sign-off's own drop results (``ir/VDD.current.csv`` and
``ir/VSS.current.csv`` of run D below) at 109.4 mA a net.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Straps over
     - VDD strap at x (um): current
     - VSS strap at x (um): current
   * - ``u_shadow_0``, ``u_shadow_2``
     - 26.46: 10.5 mA, 32.94: 11.0 mA
     - 29.70: 21.4 mA
   * - ``u_shadow_1``, ``u_shadow_3``
     - 52.38: 21.8 mA
     - 49.14: 21.7 mA
   * - ``u_live_0``, ``u_live_2``
     - 130.14: 21.8 mA
     - 133.38: 21.8 mA
   * - ``u_live_1``, ``u_live_3``
     - 149.58: 21.8 mA
     - 146.34: 21.8 mA
   * - nonce macro
     - five, 78.30 to 104.22: 1.1 to 3.9 mA, 10.4 mA together
     - five, 75.06 to 100.98: 1.1 to 3.3 mA, 10.4 mA together
   * - standard cells only
     - 17 straps: 0.1 to 1.3 mA, 12.2 mA together
     - 18 straps: 0.04 to 1.6 mA, 12.2 mA together

Feed spacing
~~~~~~~~~~~~

The top must feed every M9 strap at points at most 19.44 um apart along
it, three strap pitches, for example at y = 6.48 + 19.44k um (k = 0 to 6)
over each strap's centre line. Feeds on that grid keep the drop along a
macro strap, with its 21.8 mA, inside the top's 1.5%. The plan (Drop
budget) derives the spacing. With those feeds the block and its straps
together read 1.53% on VDD (10.7 mV, at ``u_live_1``) and 1.59% on VSS
(11.1 mV, at ``u_shadow_1``), against the 3% limit, so the top keeps 1.41%
(9.9 mV) for its own grid and bumps down to the feed points.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Supplies in the drop run
     - VDD
     - VSS
     - Run
   * - ideal along the 27 M9 straps of each net
     - 1.21%, 8.5 mV at ``u_shadow_0``
     - 1.13%, 7.9 mV at ``u_shadow_1``
     - D
   * - 7 points on each strap, 19.44 um apart (189 a net)
     - 1.53%, 10.7 mV at ``u_live_1``
     - 1.59%, 11.1 mV at ``u_shadow_1``
     - E

Both runs read the layout build of commit b3baa24 (``make layout-eco``,
RTL equal to release 1.2, so the layout of release 1.2), its ECO variant,
with sign-off's own power on the workload (76.55 mW at TT):

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Run
     - Command
     - Commit
   * - D
     - ``signoff run signoff/tdisp_engine.toml -D build=build --only
       power,ir -j 3 --out build/signoff/ir_base``
     - b3baa24
   * - E
     - ``signoff run signoff/tdisp_engine_feeds.toml -D build=build --only
       power,ir -j 3 --out build/signoff/feeds``, the command of ``make
       signoff-feeds`` (which adds ``-D variant=eco`` until a metal variant
       exists)
     - b3baa24 with the configuration of 243ca21, and ``make
       signoff-feeds`` on d0ea17f with the same figures

``make signoff-feeds THREADS=4`` on the build of sign-off run 15 (release
1.4.1's layout, commit ead9a00) read the same figures: 1.53% (10.7 mV) on
VDD and 1.59% (11.1 mV) on VSS with the feed points, at 76.84 mW on the
workload.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 1.111 ns
     - Main clock, 900 MHz. Every macro and all logic but the two below.
   * - ``clk_axi``
     - 2.222 ns
     - ``clk_core`` divided by two outside the block, with its rising
       edges aligned to every second ``clk_core`` rising edge. The AXI
       channel registers run on it and talk to the register file on
       ``clk_core`` as a synchronous crossing.
   * - ``clk_msg``
     - 2.0 ns
     - Asynchronous to both. Only the outer sides of the two message FIFOs
       run on it. In the shift mode it must lie within a window of
       ``clk_core`` (see Scan).

Each clock has its own tree inside the block. The top delivers each clock
to its pin and balances its own registers against the block's insertion
below, which runs from the clock pin to the block's registers. The figures
come from run 8's clock report (``make layout-clocks``), which reads the
routed database of the ECO stage with its extracted parasitics and the
functional constraints. Those put the ``BUFx2_ASAP7_75t_R`` of the sign-off
constraints on each clock pin, so the driver's own delay counts in. Each
register's arrival is taken midway between early and late.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 14 14 14 20

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk_core``
     - SS
     - 12,834
     - 266.6
     - 292.5
     - 331.5
     - 64.9
   * - ``clk_core``
     - FF
     - 12,834
     - 145.5
     - 162.2
     - 177.8
     - 32.3
   * - ``clk_axi``
     - SS
     - 109
     - 293.8
     - 297.7
     - 299.9
     - 6.1
   * - ``clk_axi``
     - FF
     - 109
     - 159.8
     - 164.1
     - 166.2
     - 6.4
   * - ``clk_msg``
     - SS
     - 1,363
     - 215.7
     - 218.1
     - 221.8
     - 6.2
   * - ``clk_msg``
     - FF
     - 1,363
     - 121.7
     - 126.7
     - 129.9
     - 8.2

The port registers are the ones that the top's paths meet. Their mean
insertion, and their spread about the mean of the whole clock, are these:

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 18 18

   * - Ports
     - Clock
     - Registers
     - Mean SS (ps)
     - Mean FF (ps)
     - Spread SS (ps)
     - Spread FF (ps)
   * - west
     - ``clk_core``
     - 371
     - 288.1
     - 154.2
     - -18.0 to +10.5
     - -16.6 to +1.2
   * - east
     - ``clk_core``
     - 372
     - 293.1
     - 166.9
     - -9.6 to +9.9
     - -2.0 to +13.2
   * - entropy
     - ``clk_core``
     - 260
     - 296.8
     - 159.9
     - +1.8 to +16.1
     - -4.3 to +0.3
   * - AXI
     - ``clk_axi``
     - 104
     - 297.9
     - 164.3
     - -3.8 to +2.2
     - -4.3 to +2.0
   * - request
     - ``clk_msg``
     - 1,171
     - 218.1
     - 126.9
     - -2.5 to +3.7
     - -5.0 to +3.2
   * - response
     - ``clk_msg``
     - 156
     - 218.5
     - 126.0
     - -1.0 to +1.3
     - -2.8 to +1.5

The timing model gives the clock pins an input capacitance of 1.72 fF
(``clk_core``), 2.35 fF (``clk_axi``) and 2.55 fF (``clk_msg``) at SS, and
1.93, 2.42 and 2.98 fF at FF. Run 8 did not measure the trees from a sharp
edge at the pin, so the share of the driver in the figures above is not
known for this release.

The timing model carries the same trees as clock-tree-path arcs, which
carry the early and late derate and have no driver in front of them. At the
lowest input slew of their tables, ``clk_core`` runs from 159.4 to 327.7 ps
at SS and from 91.2 to 179.8 ps at FF, ``clk_axi`` from 271.7 to 293.5 ps
and from 151.8 to 163.8 ps, and ``clk_msg`` from 192.5 to 212.5 ps and from
110.4 to 127.4 ps. The low end of ``clk_core`` is a macro clock pin, not a
register. Each macro is clocked ahead of the registers that write it, so
that its inputs meet the macro's 50 ps hold. Against the mean of the
``clk_core`` registers, run 8's clock report puts the macro clock pins here:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clock pin
     - SS (ps)
     - FF (ps)
   * - ``u_live_0/u_macro/rclk``
     - -44.9
     - -28.0
   * - ``u_live_1/u_macro/rclk``
     - -69.7
     - -35.9
   * - ``u_live_2/u_macro/rclk``
     - -119.9
     - -64.4
   * - ``u_live_3/u_macro/rclk``
     - -73.1
     - -41.0
   * - ``u_nonce/u_macro/clk``
     - -61.1
     - -37.8
   * - ``u_shadow_0/u_macro/rclk``
     - -39.9
     - -26.0
   * - ``u_shadow_1/u_macro/rclk``
     - -40.6
     - -26.6
   * - ``u_shadow_2/u_macro/rclk``
     - -25.4
     - -19.4
   * - ``u_shadow_3/u_macro/rclk``
     - -26.0
     - -20.0

Inside the block the ``clk_axi`` tree is built to arrive at the AXI channel
registers with ``clk_core`` at the register file, and the ECO stage trims it
on the routed layout. With the sign-off drivers on both pins and both edges
at the pins together, the clock report has ``clk_axi`` arrive 2.8 ps later
at SS (297.8 against 295.0 ps) and 4.3 ps later at FF (164.3 against
160.0 ps), mean against mean. The clock report reads the router's
extraction. The ECO stage judges its trim on that and on sign-off's
extraction, and its log (FLW-0977) gives +0.6 ps at SS and +2.7 ps at FF
on sign-off's, and +2.9 and +4.3 ps on the router's. With the top's window
below, the two trees can be up to 31.3 ps apart with ``clk_axi`` late (the
clock report at FF) and 25.4 ps with it early (sign-off's extraction at
SS). The design plan budgets 32 ps and 26 ps (design
plan, AXI crossing), and sign-off times the real trees with the window on
top of them.

The top must bring the rising edge of ``clk_axi`` to its pin within the
window below, measured against the rising edge of ``clk_core`` at its pin
with like drivers on both pins. The block's constraints time every path
between the two clocks over exactly this window, and sign-off closes them
there in both modes at every corner.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Paths
     - ``clk_axi`` early, at most (ps)
     - ``clk_axi`` late, at most (ps)
     - Modes
     - Corners
   * - ``clk_core`` to ``clk_axi``
     - 26 (setup)
     - 27 (hold)
     - functional, shift
     - SS, TT, FF
   * - ``clk_axi`` to ``clk_core``
     - 26 (hold)
     - 27 (setup)
     - functional, shift
     - SS, TT, FF

In the constraints the window is an uncertainty between the two clocks, which
takes the place of their own 35 ps (setup) and 8 ps (hold): 61 ps and 35 ps
from ``clk_core`` to ``clk_axi``, 62 ps and 34 ps the other way. Sign-off
run 8 keeps the worst path of each endpoint, and among those the worst
crossing hold at FF is +14.3 ps from ``clk_axi`` to ``clk_core``
(``u_axi_port/read_addr[10]`` to ``u_reg_file/read_word[8]``) and +15.2 ps
from ``clk_core`` to ``clk_axi`` (``u_reg_file/read_data[25]`` to
``u_axi_port/axi_rdata[25]``), the same in both modes. The run record of
the crossings (Crossings between clk_core and clk_axi, section The release
run) gives every mode and corner. The timing model has no arc between the
two clocks, so the window does not show in it, and the top must hold it
with its own constraints on the two clock pins. ``clk_msg`` needs no
alignment in the functional mode, and in the shift mode the top must bring
it to its pin between 3,500 ps before and 150 ps after ``clk_core`` (see
Scan).

Resets
------

``rst_core_n``, ``rst_axi_n`` and ``rst_msg_n`` are active low. Each may be
asserted at any time, without regard to its clock, and is synchronised into
its own domain by two flops and a registered output, so its domain sees it
change at the third edge of its clock after the pin changes. The registers
reset synchronously, so each clock must run while its reset is asserted. A
core reset also needs ``clk_msg`` running, because the core waits until the
message side has stopped taking request beats, or, with ``rst_msg_n``
asserted too, for the message reset to arrive through its synchroniser. Each
reset can be asserted alone, and the other two domains keep running.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Sequence, counted in rising edges after the pin changes
   * - core
     - The AXI port stops taking AR, AW and W at the ``clk_axi`` edge among
       ``clk_core`` edges 3 and 4. The message side stops taking request
       beats (``clk_core`` edge 4, then ``clk_msg`` edge 3). The core
       enters reset 11 to 13
       ``clk_core`` edges after the pin falls, and ``west_ready``,
       ``rng_ready``, ``east_valid`` and ``east_verdict`` are 0 after the
       next edge. The reset lasts at least 16 ``clk_core`` cycles, and a
       pulse that spans two ``clk_core`` edges is enough to run it whole.
       With the message reset already asserted, the core enters reset at
       ``clk_core`` edge 6 instead. After the pin rises, the core leaves reset at ``clk_core`` edge 4,
       the AXI readies rise at the following ``clk_axi`` edge, ``req_ready``
       rises 17 to 26 ns later, and the image clear ends with
       ``west_ready`` at edge 132 and ``rng_ready`` at edge 133.
   * - message
     - ``req_ready`` and ``rsp_valid`` are 0 from ``clk_msg`` edge 4 and both
       FIFOs are flushed. ``req_ready`` rises at ``clk_msg`` edge 9 after the
       pin rises, once the pin has been low for at least 8 ``clk_msg``
       cycles.
   * - AXI
     - The register file stops taking accesses at ``clk_axi`` edge 3, and
       the AXI readies and valids are 0 from edge 4. The readies rise at
       ``clk_axi`` edge 4 after the pin rises. The registers keep their
       values.

The interface specification, section Resets, gives what each port does in
each case. The wire from each reset pin to the first flop of its
synchroniser is held to one ``clk_core`` period, and the pins have no hold
check.

At power-up every register and every output is unknown until the reset of
its domain has acted. With all three reset pins held low from power-up and
the clocks running, every output that has a reset value reaches it by
``clk_core`` edge 11, at most 12.2 ns after power-up, and keeps it while the
pins stay low. ``east_addr``, ``east_rid``, ``east_data``, ``east_strb`` and
``rsp_data`` have no reset value and stay unknown until the first write
leaves east or the first response beat is offered. The interface
specification (tdisp_engine interface), section Resets, subsection
Power-up, gives the edge for each domain and the case where the resets are
not held together.

The first resets after power-up must come in one order: ``rst_axi_n`` must
fall for the first time at least three ``clk_axi`` cycles (6.7 ns) before
``rst_core_n`` first rises. Holding all three pins low together from
power-up meets it. Until its own reset the AXI port holds unknown request
toggles, and a register file that leaves reset first can perform an access
that no master made. After both domains have been reset once, each reset
can come alone and in any order.

Port budgets
------------

Each port has a budget outside the block, counted from the mean clock
arrival at that port's registers (the table under Clocks). The constraints
place every input and output delay against one register whose arrival lies
nearest that mean. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output drives 5 fF. Minimum delays are 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - Ports
     - Clock
     - Outside the block
     - Source
   * - ``west_*`` in, ``west_ready`` out
     - ``clk_core``
     - 450 ps
     - requirement
   * - ``east_*`` out
     - ``clk_core``
     - 500 ps
     - requirement
   * - ``rng_valid``, ``rng_data`` in, ``rng_ready`` out
     - ``clk_core``
     - 555 ps
     - design plan, half the period
   * - ``axi_*`` in and out
     - ``clk_axi``
     - 1,100 ps
     - requirement
   * - ``req_*``, ``rsp_*`` in and out
     - ``clk_msg``
     - 800 ps
     - requirement
   * - ``scan_in`` in, ``scan_out`` out
     - none
     - 5,000 ps, clock latency ignored
     - design plan, half the shift period
   * - ``scan_en`` in, shift mode
     - ``clk_core``
     - 0 to 5,000 ps, and against each clock as under Scan
     - design plan, half the shift period

The resets are asynchronous and have no budget outside the block. In the
shift mode every port gets 5,000 ps against a 10 ns clock, counted from
the clock of its registers, and each scan pin from the clock of the flop
that it meets (see Scan). With these
budgets, sign-off run 8 has +275.4 ps of output setup slack at SS
(``east_addr[38]``) and +53.9 ps of output hold slack at FF
(``axi_rdata[18]``) in the functional mode, and +4,462.1 ps
(``scan_out[0]``) and +53.9 ps in the shift mode. The block's worst hold
paths in both modes start at input ports, +19.5 ps at SS (``rng_data[2]``)
and +10.8 ps at FF (``req_data[35]``).

Scan
----

The block holds 16 scan chains of 892 and 893 flops, 14,278 in all (14,222
that serve the function and 56 spares), from ``scan_in[i]`` to
``scan_out[i]``. Every register is on a chain except the first stage of
each synchroniser. In the shift mode ``test_mode`` and
``scan_en`` are 1, which opens every clock gate and selects the scan input
of every flop, and the tester drives all three clock ports at 100 MHz with
aligned edges. In the functional mode both pins are 0. The scan flop has
only an inverting output, so a chain of odd length delivers its data
inverted at ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 14 22

   * - Chain
     - Flops
     - First flop clock
     - Last flop clock
     - Lockup latches
     - Data at ``scan_out``
   * - 0
     - 893
     - ``clk_axi``
     - ``clk_core``
     - 1
     - inverted
   * - 2, 5, 8, 10, 13
     - 893
     - ``clk_core``
     - ``clk_core``
     - 0
     - inverted
   * - 1, 3, 4, 6, 7, 9, 11, 12
     - 892
     - ``clk_core``
     - ``clk_core``
     - 0
     - as shifted in
   * - 14
     - 892
     - ``clk_core``
     - ``clk_msg``
     - 1
     - as shifted in
   * - 15
     - 892
     - ``clk_msg``
     - ``clk_msg``
     - 0
     - as shifted in

The chain lengths, latches and inversion come from the scan shift simulation
of the final netlist in sign-off run 8 (``make scan-sim-final``, 965 shift
cycles, every chain passes). The clocks at the chain ends come from the
timing model's arcs. Chain 15 ends on the ``rsp_data[59]`` output register,
whose inverted output drives ``scan_out[15]``.

In the shift mode each scan pin is timed against the clock of the flop at
its end of the chain, with the 5,000 ps budget counted from that clock's
mean arrival: ``scan_in[0]`` against ``clk_axi``, ``scan_in[15]``,
``scan_out[14]`` and ``scan_out[15]`` against ``clk_msg``, and the other
24 pins against ``clk_core``. The tester must therefore launch and sample
each scan pin on the clock of that pin's domain. ``scripts/scan_ends.tcl``
walks every chain on the routed DEF and names the clock at each end. On
the ECO variant of release 1.2's layout it gives the clocks of the table
above, and ``signoff run --only slack,sdc,constrained,exceptions`` on that
build gives these worst scan pin slacks in the shift mode (run record View
read-back against sign-off, section Release 1.3):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Clock
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``scan_in[0]``
     - ``clk_axi``
     - +4,693.6
     - +47.4
   * - ``scan_in[1]`` to ``scan_in[14]``
     - ``clk_core``
     - +4,558.6
     - +15.5
   * - ``scan_in[15]``
     - ``clk_msg``
     - +4,734.1
     - +26.6
   * - ``scan_out[0]`` to ``scan_out[13]``
     - ``clk_core``
     - +4,462.1
     - +73.9
   * - ``scan_out[14]``, ``scan_out[15]``
     - ``clk_msg``
     - +4,668.0
     - +99.2

``clk_axi`` keeps its functional window against ``clk_core`` (see Clocks)
while the chains shift, and ``clk_msg`` has a window of its own. The top
must bring the rising edge of ``clk_msg`` to its pin no more than 3,500 ps
before and no more than 150 ps after that of ``clk_core``. The window comes
from ``scan_en`` (see Shift window below), not from the shift data. The only
path that carries shift data between the two clocks is the hop of chain 14
through ``scan_lockup_14_0``, which is open while ``clk_core`` is low, so the
hop has about half a shift period either way.

Every other path between ``clk_core`` and ``clk_msg`` ends on the D input of
a scan flop, which the scan enable deselects, or on the first stage of a
synchroniser, which is on no chain. The timer still times those D inputs in
the shift mode, because the kit's scan flop has no condition on them. The
shift constraints therefore keep the functional bound of 1,111 ps with no
hold check on those paths, from ``clk_msg`` to ``clk_core`` and from every
rising ``clk_core`` edge to ``clk_msg``, and time the hop, which the latch
launches on the falling edge, over the window. Between ``clk_axi`` and
``clk_msg`` the two windows add up, so ``clk_msg`` may lie up to 3,527 ps
before ``clk_axi`` and 176 ps after it. No path joins those two clocks
today.

The chains include the 56 spare scan flops, part of the spare cells that a
later metal-only ECO can use (design plan, Spare cells). They are clocked
by ``clk_core``, take ``scan_en`` and sit on the chains like every other
flop, with D tied low, so they hold 0 in the functional mode and matter only
to the test patterns. A metal-only ECO changes only the block's metal and
via layers: the outline, the pins and the macro placement stay, and the
timing model, SPEF and GDS are issued again.

``scan_en`` reaches 14,278 scan flops through its own buffer tree, and
``test_mode`` reaches the test enables of 245 clock gates. Both are held by
case analysis in each mode, so neither the constraints nor the timing model
time them. Read on the netlist with its parasitics against ideal clocks
(the run's read-back step), with a ``BUFx2_ASAP7_75t_R`` driving each pin:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Pin
     - Endpoints
     - Arrival after the pin, SS (ps)
     - Arrival after the pin, FF (ps)
   * - ``scan_en``
     - 14,278
     - 78.2 to 1,253.7
     - 39.2 to 611.0
   * - ``test_mode``
     - 245
     - 58.6 to 610.1
     - 28.1 to 297.6

Shift window
~~~~~~~~~~~~

``scan_en`` is launched by the top with ``clk_core`` and must reach every
flop before that flop's next edge and stay until after its current one. Its
budget is the design plan's, counted like every port budget from the mean
``clk_core`` arrival. It may change 0 ps after the ``clk_core`` edge at the
earliest and must be settled 5,000 ps after it. The ``clk_msg`` flops lie in
the north of the block, far from the ``scan_en`` pin, and see it late. If
``clk_msg`` comes too early, their next edge comes before ``scan_en`` has
arrived. If it comes too late, their current edge already sees the new
value, and the ``clk_msg`` parts of chains 14 and 15 switch between shift
and capture one edge before the rest.

``make shift-window`` runs ``scripts/shift_window.tcl`` at each corner, one
session a corner, on the routed layout with sign-off's extraction and the
shift constraints. It frees ``scan_en`` from its case analysis, gives it the
top's budget, and places ``clk_msg`` at each edge of its window by source
latency, with ``clk_axi`` at the same side of its own window. The clocks keep
their own 35 ps and 8 ps of uncertainty. Any negative slack fails the check,
and ``make shift-window-fails`` must see it fail with an edge moved beyond
the window.

We derived the window on the baseline layout of commit aacb744 (run record
Shift-mode window of clk_msg), which is not yet release 1.4's own layout.
With the two clocks aligned it reads the slacks below. The early edge can
go no further than the setup slack of ``scan_en`` at the ``clk_msg`` flops,
+3,840.2 ps at SS, and the late edge no further than their hold slack,
+181.4 ps at FF. We take 3,500 ps and 150 ps, which leaves 340 ps and 31 ps
for the release layout's ``scan_en`` tree.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Endpoints, aligned clocks
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``scan_en`` at ``clk_core`` flops
     - +3,613.5
     - -12.0
     - +4,302.9
     - +2.4
   * - ``scan_en`` at ``clk_axi`` flops
     - +4,241.8
     - +302.8
     - +4,615.1
     - +149.0
   * - ``scan_en`` at ``clk_msg`` flops
     - +3,840.2
     - +364.7
     - +4,409.9
     - +181.4
   * - hop of chain 14
     - +4,766.1
     - +5,071.3
     - +4,849.7
     - +5,038.6

At the edges of the window, on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Paths, ``clk_msg`` at an edge
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``scan_en`` at ``clk_msg`` flops, 3,500 ps early
     - +340.2
     - +3,864.7
     - +909.9
     - +3,681.4
   * - ``scan_en`` at ``clk_msg`` flops, 150 ps late
     - +3,990.2
     - +214.7
     - +4,559.9
     - +31.4
   * - hop of chain 14, 3,500 ps early
     - +1,266.1
     - +8,571.3
     - +1,349.7
     - +8,538.6
   * - hop of chain 14, 150 ps late
     - +4,916.1
     - +4,921.3
     - +4,999.7
     - +4,888.6

From the aligned slacks and the top's budget follows the time, after each
clock's own edge at its pin, within which the block takes ``scan_en`` with
the clocks' uncertainty kept. A negative time lies before the edge. A top
that keeps ``clk_msg`` inside its window and ``scan_en`` inside its budget
against ``clk_core`` meets all of these but the earliest time for
``clk_core``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - Changing, at the earliest (ps)
     - Settled, at the latest (ps)
     - Worst flops
   * - ``clk_core``
     - +12.0 (SS)
     - +8,613.5 (SS)
     - ``spare_grid_2_sdfhx1_0``, ``u_responder/u_response_fifo``
   * - ``clk_axi``
     - -149.0 (FF)
     - +9,241.8 (SS)
     - ``u_axi_port``, ``u_reset_ctrl/u_axi_sync``
   * - ``clk_msg``
     - -181.4 (FF)
     - +8,840.2 (SS)
     - ``u_responder/u_message_port``, ``u_responder/u_request_fifo``

The ``clk_core`` row misses the plan's 0 ps by 12.0 ps at SS. The spare flop
``spare_grid_2_sdfhx1_0`` hangs on the first buffer behind the ``scan_en``
pin and is clocked from a late leaf. No repair of the layout has timed
``scan_en``, because the sign-off modes hold it by case analysis and the
flow's own constraints give it no input delay. Until a layout repairs it,
the top must hold ``scan_en`` for at least 12 ps after the ``clk_core``
edge, and ``make shift-window`` fails on this row.

Timing model
------------

The two Liberty views are extracted models of the whole block in the
functional mode, written from the functional constraints with sign-off's
extraction, one corner per session. Each port's arcs relate to exactly one
clock. There is no combinational path from an input to an output.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock
     - Setup arcs
     - Hold arcs
     - Clock to output
     - Minimum period SS, FF (ps)
   * - ``clk_core``
     - 450
     - 435
     - 388
     - 890.7, 555.9
   * - ``clk_axi``
     - 63
     - 61
     - 41
     - 484.4, 246.5
   * - ``clk_msg``
     - 149
     - 147
     - 149
     - 932.7, 474.1

Every data port's first cell, a buffer or an inverter, stands at its pin
since release 1.4.1, and the port nets are short stubs that the layout's
repairs leave alone. A data input's capacitance in the slow model is that
cell's input and the stub: 1.00 fF on average over the 668 data inputs and
3.74 fF at most (``west_data[198]``) in sign-off run 15's views, where
release 1.4's model gave the west data inputs up to 19.4 fF of port wire.

Each clock-to-output arc appears twice in the file, once for the early and
once for the late delay. Six pins have no arc: ``scan_en`` and ``test_mode``,
and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the register file
ignores. Each minimum period is the clock's period less the worst internal
setup slack at that corner, as the tool that writes the model finds it (for
``clk_core`` at SS, 220.3 ps under 1,111 ps). The model's area, 12,409.1 um2,
is the cell area, not the outline.

The model has these limits, and the top's constraints must make up for
them:

* It covers the functional mode only. ``scan_en`` and ``test_mode`` are
  constants in it, and there is no shift-mode model. The shift mode is timed
  at the top with the block's netlist, its parasitics and
  ``tdisp_engine_shift_slow.sdc`` or ``tdisp_engine_shift_fast.sdc``.
* Its source latency is zero and it carries no driving cell on the clock
  ports. The top's own clock drivers set both.
* Its arcs carry no on-chip variation. The top must set the block's
  derates on the instance, 0.95 early and 1.05 late on cells and nets, or
  the outputs read 10 to 29 ps optimistic (see Read-back).
* It carries no clock uncertainty of the top. The block was closed with 35
  ps of setup and 8 ps of hold uncertainty on each clock, and with the
  ``clk_axi`` window (Clocks) between ``clk_core`` and ``clk_axi``.

The model leaves out every exception with ``-to`` or ``-through``, as the
tool that writes it warns. A ``-from`` bound with ``-ignore_clock_latency``
shows up only as a setup arc against the clock of the register it reaches,
and a ``-from`` hold false path as the missing hold arc. Of the block's
exceptions (functional constraints), that gives:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Exception in the block
     - In the model
     - The top adds
   * - ``set_max_delay 1111 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``clk_msg`` and ``clk_core``, both ways
     - Left out. No port arc crosses the two clocks, so nothing at the
       pins depends on them.
     - Nothing for the block's pins. Its own paths between the two clocks
       need their own crossing constraints.
   * - ``set_max_delay 5000 -ignore_clock_latency -to [get_ports
       scan_out*]`` and ``set_false_path -hold -to`` the same
     - Left out. ``scan_out`` has ordinary clock-to-output arcs on
       ``clk_core`` (14 pins) and ``clk_msg`` (2 pins).
     - A false path (or the 5 ns bound without hold) from
       ``u_block/scan_out*`` in the functional mode, or the paths are
       timed against a functional clock.
   * - ``set_max_delay 5000 -ignore_clock_latency -from [get_ports
       scan_in*]`` and ``set_false_path -hold -from`` the same
     - Setup arcs against ``clk_axi`` (``scan_in[0]``), ``clk_core`` (1 to
       14) and ``clk_msg`` (15), no hold arc.
     - A false path to ``u_block/scan_in*`` in the functional mode.
   * - ``set_max_delay 1111 -ignore_clock_latency -from`` the three resets
       and ``set_false_path -hold -from`` the same
     - Setup arcs of ``rst_core_n``, ``rst_axi_n`` and ``rst_msg_n`` against
       their own clocks, no hold arc.
     - Where the reset's source is asynchronous to its clock, a maximum
       delay from the source to the pin with clock latency ignored, and no
       hold check. The block's own wire to its synchroniser is within
       1,111 ps.

The shift mode's exceptions are the reset bounds alone, and they apply to
the flat timing of the shift mode above.

Estimates
---------

The macros' timing and power views are typical only. The block's timing
through the macros carries a 10% derate at every corner, and every figure
that rests on those views is an estimate. These are the static drop and
the power under Supply, the slack of every path into and out of the eight
image macros and the nonce macro, and so the margin behind the timing
model's minimum period of ``clk_core``. The clock insertion figures rest on
the macros' clock-pin load from the same views as well.

Read-back runs
--------------

All three runs are steps of sign-off run 8 itself, on its own views, its
own routed database and sign-off's report of the same build.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Command
     - Result
   * - A
     - ``make read-views``, with sign-off's slack report of the same build
     - Exit 0, all eleven views present and read, slack as in the table
       under Views
   * - B
     - ``make read-views-fails``, the six bad cases under Views
     - Exit 1 from the read-back each time, with the failure listed there.
       The two hold cases show no failure of the other bar, and the two
       report cases no missing view. Without the LEF the read-back also
       fails the GDS against the outline and reads no slack. The target
       passes
   * - C
     - ``make layout-clocks``, which runs ``scripts/clock_report.tcl`` in
       ``openroad`` on the ECO stage's ``6_final.def``, ``6_final.spef`` and
       ``6_final.sdc`` (the functional constraints, with a BUFx2 driving
       each clock pin)
     - The insertion, port register and macro tables under Clocks

In release 1.1's sign-off (sign-off run 6, clean clone of bf0b9c2) the
read-back still took one SDC a mode, written at the slow corner. Its views
read +7.7 ps of hold at FF and +14.4 ps at SS in the functional mode,
against +10.9 and +17.2 ps at sign-off, and +30.3 ps in the shift mode at
SS. Nothing failed, because the read-back did not judge slack then. The run
record View read-back against sign-off traces the functional figures to the
SDC views, written once at the slow corner with other reference registers
than sign-off's, and the shift figure to the clock-gate condition of the
kit's Liberty.
