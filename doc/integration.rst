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

One layout serves two speed grades, 900 MHz and 1 GHz. The grades differ in
their clock periods, in the budgets that follow from them and in the
constraint views that a top reads. The layout is built to the 1 GHz grade
and signed off at both.

The figures measured on the block are those of release 2.2's sign-off
run 19, the ``make signoff`` run on a clean clone of commit 2480036, on
the layout built to the 1 GHz constraints, which release 2.3 keeps
unchanged. Where a figure depends on the
grade, both grades' figures are given. The measured tables stand together
under Measured figures, each naming its run. Figures that rest on the
macros' typical-only views are estimates.

Speed grades
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Grade
     - ``clk_core``
     - ``clk_axi``
     - ``clk_msg``
     - Constraint views, each at the slow and the fast corner
   * - 900 MHz
     - 1.111 ns
     - 2.222 ns
     - 2.0 ns
     - ``tdisp_engine_func_{slow,fast}.sdc``,
       ``tdisp_engine_shift_{slow,fast}.sdc``
   * - 1 GHz
     - 1.000 ns
     - 2.000 ns
     - 2.0 ns
     - ``tdisp_engine_1ghz_func_{slow,fast}.sdc``,
       ``tdisp_engine_1ghz_shift_{slow,fast}.sdc``

A top times the block in the grade it runs, with that grade's files, and
each corner with the file of that corner. The functional views of the two
grades differ in the periods, in the entropy port's budget (555 and
500 ps) and in the bounds between ``clk_msg`` and ``clk_core`` and on the
reset pins (1,111 and 1,000 ps). The shift mode runs every clock at 10 ns in
both grades, and both grades' shift views come from one constraint file
whose crossing bounds take the 1 GHz figure of 1,000 ps. The budgets of
each grade are under Clocks, Port budgets and Scan.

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
     - Final netlist, flat, on the approved cell list (document Approved
       cell list) and the two macros.
   * - The SDC files under Speed grades
     - The sign-off constraints of each grade, mode and corner, as written
       out against the routed block, with the port budgets placed on the
       register that sign-off picks at that corner.
   * - ``tdisp_engine_slow.spef``, ``tdisp_engine_fast.spef``
     - Sign-off's own extraction of the final layout. One set of RC rules
       serves both corners, so the two files are the same.

Constraints and corners
~~~~~~~~~~~~~~~~~~~~~~~

The constraints place every port budget against one register per clock,
the one whose clock arrives nearest the mean of its clock's registers
(see Port budgets). Sign-off picks that register in each corner's session of
its own, and the pick differs between SS and FF for all three clocks, so
each mode's SDC is written once per corner (Measured figures, Reference
registers). A top must time each corner with the SDC of that corner. An SDC
written at one corner and read at the other takes other registers, and in
release 1.1 that read the block's worst hold at FF 4.0 ps lower than
sign-off did (run record View read-back against sign-off).

The SDC files are plain SDC. The procedure that picks the register at sign-off
is called when the files are written, and the files themselves source
nothing, so a top reads them in OpenSTA or OpenROAD as they are. The
read-back reads them so and fails on a ``source`` line.

A top that times the shift mode with the kit's sequential Liberty must
first drop the condition ``when : "(ENA) + (!ENA * SE)";`` from the clock
gates' GCLK arcs, in a copy of the file. With it, OpenSTA passes no clock
edge through a clock gate once ``test_mode`` holds its SE pin at 1, so every
gated register goes untimed in the shift mode. On release 1.1's views that
read +30.4 ps of hold at SS instead of sign-off's +17.2 ps (run record View
read-back against sign-off). The functional mode is not affected. The
read-back and the SDC views use such copies, made at run time from the kit's
files.

Read-back
~~~~~~~~~

``make read-views`` reads every view back as a chip top reads it, each in an
OpenROAD session of its own, and exits 1 when a view is missing, does not
load, or names other ports than the rest. It reads the GDS against the LEF
outline, the LEF beside the kit's technology and cell LEFs, each Liberty
corner alone and in a one-instance top, and the netlist on the kit's
Liberty with each mode's SDC and SPEF at each corner.

It then holds the worst hold slack of each mode at each corner to two bars.
Hold must reach 8 ps, the margin to which the ECO stage repairs, because
hold inside a block reads 4 to 6 ps worse in a top's flat timing (run
record Hold buffers: where they went and why, section Margins). It must
also agree with sign-off's own figure for that mode and corner within
0.1 ps. The views and sign-off read the same netlist, extraction, Liberty
and reference registers in the same timer. Each difference we have seen
between them moved hold by far more than 0.1 ps: another reference register
0.25 to 4.0 ps, the router's extraction in place of sign-off's 0.5 to
0.8 ps, and the kit's clock-gate condition 13 ps in the shift mode. Sign-off's
figures come from the ``report.json`` of the sign-off run on the same build
(``build/signoff/full/report.json``, or ``SIGNOFF_REPORT``), so ``make
signoff`` runs the command before the read-back. Setup is printed beside
sign-off's but not judged.

The read-back also times each corner's Liberty view in a one-instance top
under the functional SDC view of that corner: its clocks, uncertainties,
driving cells, loads and 5% derates, with every port delay counted from the
clock pin plus the arrival of the reference register at that corner. It
compares the worst setup slack at SS and hold slack at FF of each group of
ports (inputs and outputs of each clock) with the netlist and SPEF timing of
the same session, and fails beyond 2 ps. The model is written from the same
netlist, extraction and constraints, so only the model's table lookup and
the slew at the ports separate the two. The 2 ps lies above the groups'
differences that we have read (Measured figures, Read-back) and below the
8 ps hold margin, and far below the 10 to 29 ps that the outputs read
optimistic when the model is timed without the derates.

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
   * - 10 ps more hold uncertainty on every clock and between every pair of
       clocks in ``tdisp_engine_func_fast.sdc``, and a copy of sign-off's
       report with 10 ps less hold there, so that the two still agree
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
on M5 on the north and south edges. Neighbouring pins stand at least
0.144 um apart, with two free routing tracks between them. Positions count
from the block's south-west corner, along the edge, to the pin's lower or
left edge.

.. list-table:: Pins in the LEF of sign-off run 19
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
     - 42.480 to 71.856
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
     - 95.328 to 161.712 (``test_mode`` at 98.784, ``scan_en`` at 98.928)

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
stacks at the core's edges), so the LEF holds 27 M8 shapes for each net,
2.418 um apart. The top joins the block on the M9 straps, either by M9
straps of its own at the same positions or from the pad layer through V9.

Below the straps, the standard-cell rails run on M1 and M2 (0.018 um wide)
along every row, and the macros' supply pins are their own M4 stripes. No
supply metal on M3 to M7 runs longer than 1 um. A via stack of four cuts a
level joins each rail to the M8 strap above it under every strap of its net
that it crosses, and the M8 and M9 straps are joined at every stack by 15
V8 cuts. Over the macros, where M6 is the only horizontal signal layer,
three neighbouring stripes of a net share one stack to M8, and each stack's
M6 pads are as high as an M6 wire, so that each pad row closes one M6 track.
The core's stacks keep 54 nm pads, which close three tracks each where M2
and M4 also run horizontal. The grid holds 9,957 rail stacks and 346 macro
stacks (run record Release 1.4.1, M6 pads at wire height). Release 2.2
keeps that grid, and run 19's final DEF holds the same 9,957 rail stacks
and 346 macro stacks.

The LEF obstructs M1 to M7 and the six Vt implant layers over the whole
outline. All supply metal on M8 lies inside the M8 pins, so M8 carries no
obstruction. A top may route on M8 and M9 wherever the LEF has neither a
pin nor an obstruction, 1 um clear of the M8 pins, which the kit's rule
M8.S.8 wants beside an edge 1 um long or more.

Drop budget
~~~~~~~~~~~

The drop is judged at the typical corner (0.7 V) with the workload's power
at the grade's core period, against 3% (21 mV) from the bumps to any cell.
The 3% is split three ways in each grade: the block's own drop with ideal
supplies along its M9 straps, the drop that its straps add between the
chip's feed points, and what the top keeps for its own grid and bumps down
to those feed points. The block's share under ideal straps is 1.5%
(10.5 mV), held by a goal on ``ir_drop_pct`` in the block's sign-off
configuration. Its locked limits set the bar at 3%. Included configuration
files add up and none can override another, and ``[limits]`` tightens a bar
only against the command's own default, so the share is a goal beside that
bar. The top's part is the 3% less the block with its
straps, fed at the spacing below.

.. list-table:: Drop budget of each grade, worse rail, measured in sign-off run 19 at each grade's power (the sign-off command's drop with ideal straps, and ``make signoff``'s drop with the feed points)
   :header-rows: 1
   :widths: 46 27 27

   * - Part
     - 900 MHz
     - 1 GHz
   * - Block, ideal supplies along the M9 straps (its share, at most 1.5%)
     - 1.21% (8.5 mV)
     - 1.34% (9.4 mV)
   * - Block and its straps, fed every 19.44 um
     - 1.59% (11.1 mV)
     - 1.76% (12.3 mV)
   * - Left to the top, bumps down to the feed points
     - 1.41% (9.9 mV)
     - 1.24% (8.7 mV)

The macro power is 2.5 mW for an image macro and 3.0 mW for the nonce macro
at 900 MHz, and 2.78 and 3.34 mW at 1 GHz. Power and drop rest on the
macros' typical-only views and are estimates. Release 2.0's ``make signoff``
runs the drop with the feed points of each grade under the sign-off
command, with ``signoff/tdisp_engine_feeds.toml`` (900 MHz) and
``signoff/tdisp_engine_1ghz_feeds.toml`` (1 GHz), against the 3%.

Feed spacing
~~~~~~~~~~~~

The top must feed every M9 strap at points at most 19.44 um apart along
it, three strap pitches, in both grades, for example at y = 6.48 + 19.44k um
(k = 0 to 6) over each strap's centre line. Nearly all of the current is
the macros'. Each image macro column (two macros, 8.36 um wide and 67.2 um
tall together) is crossed by one M9 strap of each net that carries the
whole column, and over ``u_shadow_0`` and ``u_shadow_2`` two VDD straps
share it (Measured figures, Strap currents). A strap fed at points s
apart, with a load of i per unit length between them, drops i r s^2 / 8 at
the middle. With the 0.8 um strap at 0.401 ohm/sq and the strap currents
of sign-off run 19, the worst macro strap keeps within 10.5 mV for feeds
up to 22.7 um apart at 900 MHz (21.8 mA on the strap) and 21.6 um at
1 GHz (24.2 mA). Along M9 alone, feeds 19.44 um apart leave 7.5 mV at
900 MHz and 8.3 mV at 1 GHz, and four pitches (25.92 um) would leave 13.2
and 14.6 mV (``scripts/strap_drop.py`` on run 19's drop with ideal straps
at each grade). The design plan (Drop
budget, Speed grade 1 GHz) gives the derivation, and the run record Drop
with feed points on the M9 straps the earlier runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - 900 MHz
     - 1 GHz
     - Relation
   * - ``clk_core``
     - 1.111 ns
     - 1.000 ns
     - Main clock. Every macro and all logic but the two below.
   * - ``clk_axi``
     - 2.222 ns
     - 2.000 ns
     - ``clk_core`` divided by two outside the block, with its rising
       edges aligned to every second ``clk_core`` rising edge. The AXI
       channel registers run on it and talk to the register file on
       ``clk_core`` as a synchronous crossing.
   * - ``clk_msg``
     - 2.0 ns
     - 2.0 ns
     - Asynchronous to both. Only the outer sides of the two message FIFOs
       run on it. In the shift mode it must lie within a window of
       ``clk_core`` (see Scan).

Each clock has its own tree inside the block, and every clock uncertainty
is 35 ps for setup and 8 ps for hold in both grades. The top delivers each
clock to its pin and balances its own registers against the block's
insertion below, which runs from the clock pin to the block's registers
(Measured figures, Clock trees). Each macro's clock pins hang on the
``clk_core`` tree where the hold of the macro's inputs, 50 ps at its pins,
is met, which puts the live and nonce macros ahead of the registers and the
shadow macros close to them.

The top must bring the rising edge of ``clk_axi`` to its pin within the
window below, measured against the rising edge of ``clk_core`` at its pin
with like drivers on both pins. The window is the same in both grades and
both modes. The block's constraints time every path between the two clocks
over exactly this window, as an uncertainty between the two clocks that
takes the place of their own 35 ps and 8 ps: 61 ps and 35 ps from
``clk_core`` to ``clk_axi``, 62 ps and 34 ps the other way.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Paths
     - ``clk_axi`` early, at most (ps)
     - ``clk_axi`` late, at most (ps)
     - Setup budget, 900 MHz (ps)
     - Setup budget, 1 GHz (ps)
   * - ``clk_core`` to ``clk_axi``
     - 26 (setup)
     - 27 (hold)
     - 1,050
     - 939
   * - ``clk_axi`` to ``clk_core``
     - 26 (hold)
     - 27 (setup)
     - 1,049
     - 938

A setup budget across the window is one core period less the window's side
and the 35 ps. The timing model has no arc between the two clocks, so the
window does not show in it, and the top must hold it with its own
constraints on the two clock pins. ``clk_msg`` needs no alignment in the
functional mode.

The clk_axi trim
~~~~~~~~~~~~~~~~

Inside the block the ``clk_axi`` tree is built to arrive at the AXI channel
registers with ``clk_core`` at the register file, so that the window above
is the only difference that the top adds. The ``clk_axi`` tree is small and
comes out far earlier than the ``clk_core`` tree, so a chain of delay
buffers (``clk_axi_delay*``, BUFx2 of the approved list) stands at its root,
between the port and the tree's first buffer. The clock tree stage sizes
the chain on the placement estimate, averaged over the corners. The ECO
stage then trims it on the extracted routes, after routing. It may add one
chain buffer on the ``clk_axi`` port net or remove the first chain buffer
off it, and change some chain
buffers to the SLVT or RVT flavour in the same footprint and wiring, and it
takes the change that leaves the worse corner closest on both sign-off's
and the router's extraction. Its log gives the starting offset and the
worth of each change (FLW-0973), the offset on the router's extraction
(FLW-0979) and the change it made (FLW-0977).

The trim is made after routing because only the extracted routes show
where each corner lands. One chain buffer is worth about 19 ps at SS and
10 ps at FF, coarse against a window of 26 and 27 ps, and the routes move
the two trees apart after the tree is built, by an amount that differs
between the corners. Release 1.0, before any trim, left
``clk_axi`` 11.1 ps (SS) and 10.3 ps (FF) after the register file, about a
chain buffer at FF. A change of flavour moves the corners by different
amounts, so the two corners can be brought together only on the routed
figures.

.. list-table:: The clk_axi chain in sign-off run 19 (ECO log FLW-0973, FLW-0979, FLW-0977, and the clock report)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - SS
     - FF
   * - One chain buffer (BUFx2_ASAP7_75t_L)
     - +18.6 ps
     - +10.3 ps
   * - One chain buffer made SLVT, made RVT
     - -3.2 ps, +5.9 ps
     - -1.0 ps, +1.9 ps
   * - ``clk_axi`` against ``clk_core`` at the register file, before the
       trim, sign-off's extraction
     - +7.9 ps
     - +10.0 ps
   * - The same, router's extraction
     - +10.1 ps
     - +11.4 ps
   * - After the trim, sign-off's extraction
     - -4.4 ps
     - +1.8 ps
   * - After the trim, router's extraction (clock report)
     - -2.4 ps
     - +3.1 ps

In run 19 the clock tree stage put eleven BUFx2_ASAP7_75t_L in the chain
(``clk_axi_delay6332`` to ``clk_axi_delay6342``), which brought ``clk_axi``
to 244.4 ps against 235.6 ps on the placement estimate (clock tree log
FLW-0933, FLW-0934). The ECO stage removed ``clk_axi_delay6332``, the last
buffer before the tree's root buffer, and made ``clk_axi_delay6333``
BUFx2_ASAP7_75t_R, for an expected -4.7 ps at SS and +1.6 ps at FF. The
chain thus holds nine LVT BUFx2 and one RVT BUFx2. Sign-off
times the trees as they are, with the window on top of them.

Resets
------

``rst_core_n``, ``rst_axi_n`` and ``rst_msg_n`` are active low. Each may be
asserted at any time, without regard to its clock, except that
``rst_core_n`` must stay high until 8 ns after the core leaves reset (the
leave edge in the table). A pulse on any of them must span two rising edges of its clock. Each is
synchronised into its own domain by two flops and a registered output, so
its domain sees it change at the third edge of its clock after the pin
changes. The registers reset synchronously, so each clock must run while its
reset is asserted. A core reset also needs ``clk_msg`` running, because the
core waits until the message side has stopped taking request beats, or, with
``rst_msg_n`` asserted too, for the message reset to arrive through its
synchroniser. Each reset can be asserted alone, and the other two domains
keep running.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Sequence, counted in rising edges after the pin changes
   * - core
     - The AXI port stops taking AR, AW and W at the ``clk_axi`` edge among
       ``clk_core`` edges 3 and 4. The message side stops taking request
       beats (``clk_core`` edge 4, then ``clk_msg`` edge 3). The core reset
       asserts 10 to 12 ``clk_core`` edges after the pin falls at 900 MHz,
       and 11 or 12 at 1 GHz. ``west_ready`` and ``rng_ready`` fall at that
       edge, and ``east_valid``, ``east_kind`` and ``east_verdict`` are 0
       after the next. The reset lasts at least 16 ``clk_core`` cycles, and
       a pulse that spans two ``clk_core`` edges is enough to run it whole.
       With the message reset already asserted and the pin low for three
       ``clk_core`` edges or more, the core reset asserts at ``clk_core``
       edge 6 instead. After the pin rises, the core leaves reset at
       ``clk_core`` edge 4 (the leave edge). When the message reset is seen
       in the core domain while the pin is still seen low there (up to edge
       3), the leave edge is 16 cycles after the earlier of edge 3 and the
       edge at which the end of the message reset reaches the core, and not
       before edge 4, so edge 19 when both pins rise together. From the
       leave edge, the AXI readies rise at the next ``clk_axi`` edge,
       ``req_ready`` rises 15.1 to 17.1 ns later at 900 MHz and 15 to 17 ns
       at 1 GHz (up to 23.1 and 23 ns with late synchronisers), and the
       image clear ends with ``west_ready`` at edge 128 and ``rng_ready`` at
       edge 129 after it.
   * - message
     - ``req_ready`` and ``rsp_valid`` are 0 from ``clk_msg`` edge 4 and both
       FIFOs are flushed. ``req_ready`` rises at ``clk_msg`` edge 9 after the
       pin rises, or at edge 13 after it fell if that is later.
   * - AXI
     - The register file stops taking accesses at ``clk_axi`` edge 3, and
       the AXI readies and valids are 0 from edge 4. The readies rise at
       ``clk_axi`` edge 4 after the pin rises. The registers keep their
       values.

The interface specification, section Resets, gives what each port does in
each case. The wire from each reset pin to the first flop of its
synchroniser is held to one ``clk_core`` period (1,111 ps, or 1,000 ps at
1 GHz), and the pins have no hold check.

At power-up every register and every output is unknown until the reset of
its domain has acted. With all three reset pins held low from power-up and
the clocks running, every output that has a reset value reaches it by
``clk_core`` edge 11, at most 12.2 ns after power-up at 900 MHz and 11.0 ns
at 1 GHz, and keeps it while the pins stay low. ``east_addr``, ``east_rid``,
``east_data``, ``east_strb`` and ``rsp_data`` have no reset value and stay
unknown until the first write leaves east or the first response beat is
offered. When all three pins are released together, the core leaves reset
at ``clk_core`` edge 19. The interface specification (tdisp_engine
interface), section Resets, subsection Power-up, gives the edge for each
domain and the case where the resets are not held together.

Power-up order
~~~~~~~~~~~~~~

The first resets after power-up must come in one order, and ``clk_axi``
must be running while ``rst_axi_n`` is asserted. The AXI reset acts only at
the third rising edge of ``clk_axi`` after its pin falls (the reset
controller's synchroniser, two flops and a registered output), so
``rst_axi_n`` must be low for at least three ``clk_axi`` cycles, with
``clk_axi`` toggling, before ``rst_core_n`` first rises. That is 6.7 ns at
900 MHz and 6.0 ns at 1 GHz. The testbench's power-up run holds
``rst_axi_n`` low for ten ``clk_axi`` edges while ``rst_core_n`` is still low
from power-up. Holding all three pins low together from power-up, with all
three clocks running, meets the rule.

Until its own reset has acted, the AXI port holds unknown request toggles,
and a register file that leaves reset first can perform an access that no
master made. A clock divider that makes ``clk_axi`` from ``clk_core`` and is
itself held in reset by the chip's core reset breaks the rule: it gives no
``clk_axi`` edge while ``rst_core_n`` is low, so the AXI reset never acts
before the core leaves reset. Such a divider must run while ``rst_axi_n`` is
low, or ``rst_axi_n`` must stay low for three ``clk_axi`` cycles after the
divider starts and before ``rst_core_n`` rises. After both domains have been
reset once, each reset can come alone and in any order.

Port budgets
------------

Each port has a budget outside the block, counted from the mean clock
arrival at that port's registers (Measured figures, Clock trees). The
constraints place every input and output delay against one register whose
arrival lies nearest that mean. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output drives 5 fF. Minimum delays are 0 on
every port. The budgets outside are the same in both grades but the
entropy port's, which is half the core period. The time left inside is one
period of the port's clock less the budget and the 35 ps of setup
uncertainty, at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 19 19

   * - Ports
     - Clock
     - Outside the block
     - Inside, 900 MHz
     - Inside, 1 GHz
   * - ``west_*`` in, ``west_ready`` out
     - ``clk_core``
     - 450 ps
     - 626 ps
     - 515 ps
   * - ``east_*`` out
     - ``clk_core``
     - 500 ps
     - 576 ps
     - 465 ps
   * - ``rng_valid``, ``rng_data`` in, ``rng_ready`` out
     - ``clk_core``
     - 555 ps at 900 MHz, 500 ps at 1 GHz
     - 521 ps
     - 465 ps
   * - ``axi_*`` in and out
     - ``clk_axi``
     - 1,100 ps
     - 1,087 ps
     - 865 ps
   * - ``req_*``, ``rsp_*`` in and out
     - ``clk_msg``
     - 800 ps
     - 1,165 ps
     - 1,165 ps
   * - ``scan_in`` in, ``scan_out`` out, shift mode
     - the clock of the flop at the pin
     - 5,000 ps
     - 4,965 ps
     - 4,965 ps
   * - ``scan_en`` in, shift mode
     - ``clk_core``
     - 0 to 5,000 ps, and ``clk_msg`` within its window (see Scan)
     - timed at every scan flop
     - timed at every scan flop

The resets are asynchronous and have no budget outside the block. In the
shift mode every port gets 5,000 ps against a 10 ns clock, counted from
the clock of its registers, and each scan pin from the clock of the flop
that it meets (see Scan). The slack that run 19 left at the ports, by
group and grade, is under Measured figures, Read-back.

Scan
----

The block holds 16 scan chains of 892 and 893 flops, from ``scan_in[i]`` to
``scan_out[i]``. Every register is on a chain except the first stage of
each synchroniser. In the shift mode ``test_mode`` and ``scan_en`` are 1,
which opens every clock gate and selects the scan input of every flop, and
the tester drives all three clock ports at 100 MHz with aligned edges. In
the functional mode both pins are 0. The scan flop has only an inverting
output, so a chain of odd length delivers its data inverted at
``scan_out``.

.. list-table:: Scan chains of sign-off run 19 (``make scan-sim-final``, 965 shift cycles, every chain passes)
   :header-rows: 1
   :widths: 18 12 18 18 12 22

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
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - 893
     - ``clk_core``
     - ``clk_core``
     - 0
     - inverted
   * - 3, 7, 11
     - 892
     - ``clk_core``
     - ``clk_core``
     - 0
     - as shifted in
   * - 14
     - 893
     - ``clk_core``
     - ``clk_msg``
     - 1
     - inverted
   * - 15
     - 892
     - ``clk_msg``
     - ``clk_msg``
     - 0
     - as shifted in

Run 19's chains hold 14,284 scan flops, 14,228 that serve the function and
56 spares. In the shift mode each scan pin is timed against the clock of
the flop at its end of the chain, with the 5,000 ps budget counted from that
clock's mean arrival: ``scan_in[0]`` against ``clk_axi``, ``scan_in[15]``,
``scan_out[14]`` and ``scan_out[15]`` against ``clk_msg``, and the other
28 pins against ``clk_core``. The tester must therefore launch and sample
each scan pin on the clock of that pin's domain. ``scripts/scan_ends.tcl``
walks every chain on the routed DEF and names the clock at each end.

The chains include the 56 spare scan flops, part of the spare cells that a
later metal-only ECO can use (design plan, Spare cells). They are clocked
by ``clk_core``, take ``scan_en`` and sit on the chains like every other
flop, with D tied low, so they hold 0 in the functional mode and matter only
to the test patterns. A metal-only ECO changes only the block's metal and
via layers: the outline, the pins and the macro placement stay, and the
timing model, SPEF and GDS are issued again.

Shift window and scan_en
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_axi`` keeps its functional window against ``clk_core`` (see Clocks)
while the chains shift, and ``clk_msg`` has a window of its own. The top
must bring the rising edge of ``clk_msg`` to its pin no more than 3,500 ps
before and no more than 150 ps after that of ``clk_core``, in both grades.
Between ``clk_axi`` and ``clk_msg`` the two windows add up, so ``clk_msg``
may lie up to 3,527 ps before ``clk_axi`` and 176 ps after it. No path
joins those two clocks today.

``scan_en`` is launched by the top with ``clk_core``. Its budget is counted
like every port budget from the mean ``clk_core`` arrival: it may change
0 ps after the ``clk_core`` edge at the earliest and must be settled
5,000 ps after it. The top gives no hold beyond that 0 ps. The ``clk_msg``
flops lie in the north of the block, far from the ``scan_en`` pin, and see
it late. If ``clk_msg`` comes too early, their next edge comes before
``scan_en`` has arrived. If it comes too late, their current edge already
sees the new value, and the ``clk_msg`` parts of chains 14 and 15 switch
between shift and capture one edge before the rest. The window was derived
from the slack of ``scan_en`` at the ``clk_msg`` flops (design review,
row 29), and it is the same in both grades.

The shift constraints time ``scan_en`` at every scan flop against that
budget, with the window's edges as the uncertainties between ``clk_core``
and ``clk_msg``: setup with ``clk_msg`` 3,500 ps early and hold with it
150 ps late, each on top of the 35 ps and 8 ps of every clock. Sign-off
therefore judges ``scan_en`` in the shift mode at every corner, and
``test_mode`` alone is held by case analysis. ``make shift-window`` reads
the same window a second time with its own script
(``scripts/shift_window.tcl``), one corner a session on sign-off's
extraction, and fails on any negative slack (Measured figures, Shift
window).

The only path that carries shift data between ``clk_core`` and ``clk_msg``
is the hop of chain 14 through ``scan_lockup_14_0``, which is open while
``clk_core`` is low, so the hop has about half a shift period either way
and is timed over the window too. Every other path between the two clocks
ends on the D input of a scan flop, which the scan enable deselects, or on
the first stage of a synchroniser, which is on no chain. The timer still
times those D inputs in the shift mode, because the kit's scan flop has no
condition on them, so the shift constraints keep them to a bound of
1,000 ps with no hold check in both grades.

Timing model
------------

The two Liberty views are extracted models of the whole block in the
functional mode, written from the functional constraints with sign-off's
extraction, one corner per session. Each port's arcs relate to exactly one
clock. There is no combinational path from an input to an output. Each
clock-to-output arc appears twice in the file, once for the early and once
for the late delay. Six pins have no arc: ``scan_en`` and ``test_mode``,
and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``, which the register file
ignores. Each minimum period is the clock's period less the worst internal
setup slack at that corner, as the tool that writes the model finds it, so
a top checks it against the period of its grade. The model's area is the
cell area, not the outline (Measured figures, Timing model).

Every data port's first cell, a buffer or an inverter, stands at its pin,
and the port nets are short stubs that the layout's repairs leave alone.
The one exception is ``scan_en``, whose port net also drives three hold
buffers of the layout's hold repair. A data input's capacitance in the
slow model is that cell's input and the stub.

The model has these limits, and the top's constraints must make up for
them:

* It covers the functional mode only. ``scan_en`` and ``test_mode`` are
  constants in it, and there is no shift-mode model. The shift mode is timed
  at the top with the block's netlist, its parasitics and the shift SDC of
  the grade and corner.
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
functional exceptions, that gives:

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Exception in the block
     - In the model
     - The top adds
   * - ``set_max_delay`` of one core period (1,111 ps, or 1,000 ps at
       1 GHz) ``-ignore_clock_latency`` and ``set_false_path -hold``
       between ``clk_msg`` and ``clk_core``, both ways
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
   * - ``set_max_delay`` of one core period ``-ignore_clock_latency
       -from`` the three resets and ``set_false_path -hold -from`` the same
     - Setup arcs of ``rst_core_n``, ``rst_axi_n`` and ``rst_msg_n`` against
       their own clocks, no hold arc.
     - Where the reset's source is asynchronous to its clock, a maximum
       delay from the source to the pin with clock latency ignored, and no
       hold check. The block's own wire to its synchroniser is within one
       core period of the grade.

The shift mode's exceptions are the crossing and reset bounds of 1,000 ps,
and they apply to the flat timing of the shift mode above.

Estimates
---------

The macros' timing and power views are typical only. The block's timing
through the macros carries a 10% derate at every corner, and every figure
that rests on those views is an estimate. These are the static drop and
the power under Supply, the slack of every path into and out of the eight
image macros and the nonce macro, and so the margin behind the timing
model's minimum period of ``clk_core``. The clock insertion figures rest on
the macros' clock-pin load from the same views as well.

Measured figures
----------------

Every table below comes from release 2.2's sign-off run 19 (``make
signoff SIGNOFF_ARGS=--record`` on a clean clone of 2480036), from the
command's own report at each grade or from the steps that ``make signoff``
runs on the same build. One layout serves both grades, so a table gives
the 1 GHz figures beside the 900 MHz ones only where they differ.

Read-back
~~~~~~~~~

.. list-table:: Sign-off run 19: worst slack of the views against sign-off's (``make read-views``, exit 0), and sign-off's own setup at 1 GHz
   :header-rows: 1
   :widths: 10 10 16 16 16 16 16

   * - Mode
     - Corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Setup, sign-off at 1 GHz (ps)
     - Hold, views (ps)
     - Hold, sign-off in both grades (ps)
   * - func
     - SS
     - +193.64
     - +193.64
     - +137.64
     - +22.22
     - +22.22
   * - func
     - FF
     - +345.20
     - +345.20
     - +289.20
     - +10.87
     - +10.87
   * - shift
     - SS
     - +28.71
     - +28.71
     - +28.71
     - +22.22
     - +22.22
   * - shift
     - FF
     - +737.51
     - +737.51
     - +737.51
     - +10.87
     - +10.87

The 1 GHz SDC views were read back in run 19 itself (``make
read-views-1ghz``, exit 0). They read sign-off's 1 GHz slack exactly
(+137.64 ps setup at SS, +289.20 ps at FF, hold as above), and the timing
model stayed within 0.64 ps of the netlist in every port group, the worst
port slacks at 1 GHz being +137.64 ps (``rng_valid``) in and +189.57 ps
(``east_addr[50]``) out at SS.

.. list-table:: Sign-off run 19: worst port slack of each group at 900 MHz, netlist and timing model in the read-back's top (the model within 0.48 ps in every group)
   :header-rows: 1
   :widths: 26 12 16 16 30

   * - Group
     - Ports
     - Block (ps)
     - Model (ps)
     - Worst port
   * - setup in, ``clk_core``, SS
     - 435
     - +193.64
     - +193.16
     - ``rng_valid``
   * - setup in, ``clk_axi``, SS
     - 65
     - +758.25
     - +758.25
     - ``axi_awvalid``
   * - setup in, ``clk_msg``, SS
     - 147
     - +633.73
     - +633.87
     - ``rsp_ready``
   * - setup out, ``clk_core``, SS
     - 374
     - +261.66
     - +261.32
     - ``rng_ready``
   * - setup out, ``clk_axi``, SS
     - 41
     - +892.25
     - +891.85
     - ``axi_rdata[31]``
   * - setup out, ``clk_msg``, SS
     - 147
     - +898.64
     - +898.25
     - ``rsp_data[31]``
   * - hold in, ``clk_core``, FF
     - 435
     - +12.23
     - +12.08
     - ``rng_data[33]``
   * - hold in, ``clk_axi``, FF
     - 65
     - +10.87
     - +10.70
     - ``axi_awaddr[3]``
   * - hold in, ``clk_msg``, FF
     - 147
     - +11.47
     - +11.42
     - ``req_data[117]`` (model ``req_data[97]``)
   * - hold out, ``clk_core``, FF
     - 374
     - +56.71
     - +56.64
     - ``east_addr[59]``
   * - hold out, ``clk_axi``, FF
     - 41
     - +54.28
     - +54.44
     - ``axi_rdata[12]``
   * - hold out, ``clk_msg``, FF
     - 147
     - +54.94
     - +55.08
     - ``rsp_data[81]``

For the 1 GHz ports, the group timing that ``make signoff`` runs on each
grade's own constraints and sign-off's extraction gives the worst port of
all clocks together:

.. list-table:: Sign-off run 19: worst port slack of each grade (``make group-timing``)
   :header-rows: 1
   :widths: 28 36 36

   * - Ports
     - 900 MHz (ps)
     - 1 GHz (ps)
   * - setup in, SS
     - +193.6 (``rng_valid``)
     - +137.6 (``rng_valid``)
   * - setup out, SS
     - +261.7 (``rng_ready``)
     - +189.6 (``east_addr[50]``)
   * - hold in, FF
     - +10.9 (``axi_awaddr[3]``)
     - +10.9 (``axi_awaddr[3]``)
   * - hold out, FF
     - +54.3 (``axi_rdata[12]``)
     - +54.3 (``axi_rdata[12]``)

.. list-table:: Sign-off run 19: the views as read back
   :header-rows: 1
   :widths: 22 78

   * - View
     - Read back
   * - GDS
     - One top cell, shapes span exactly the LEF outline, 45 layers.
   * - LEF
     - Class BLOCK, 1,249 signal pins, all on the outline. Supply pins
       VDD and VSS on M8 and M9, 27 straps of each net on each layer.
       Obstructions cover the whole outline on M1 to M7 and on the six Vt
       implant layers, with none on M8 or M9.
   * - Liberty
     - 671 inputs and 578 outputs, the same names as the LEF and the
       netlist. Both corners load without a warning and link in a
       one-instance top.
   * - Netlist
     - 46,295 cells and 9 macros: 45,679 cells that serve the function
       (257 of them tie cells) and 616 spare cells (56 of them tie cells).
       Tap and fill cells are not in it. It links on the kit's Liberty.
   * - SDC
     - Three clocks in each mode, read against the netlist with no
       warning.
   * - SPEF
     - Every driver annotated at both corners but the 504 spare-cell
       outputs, which drive no net, and the four unread address inputs
       (``axi_awaddr[1:0]``, ``axi_araddr[1:0]``), which drive no cell.
       Neither needs parasitics.

In run 15 the read-back refused six of its seven bad cases as it should.
The low-hold case, which then raised the hold uncertainty of the clocks
alone, also failed the tolerance, because the worst hold at FF then ran
from ``clk_core`` to ``clk_axi``. Commit 79dc82d raises every hold
uncertainty, and the release run (sign-off run 16, the same final DEF)
refused all seven.

Reference registers
~~~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off run 19: the port budgets' reference registers in the SDC views, the same in both grades and both modes
   :header-rows: 1
   :widths: 14 43 43

   * - Clock
     - Reference at SS
     - Reference at FF
   * - ``clk_core``
     - ``spare_grid_15_sdfhx1_0``
     - ``u_responder/buffer_segment[1].value[16]$_DFF_P_``
   * - ``clk_axi``
     - ``u_axi_port/write_addr[8]$_DFF_P_``
     - ``u_axi_port/write_data[16]$_DFF_P_``
   * - ``clk_msg``
     - ``u_responder/u_request_fifo/slot[7].word[119]$_DFF_P_``
     - ``u_responder/u_request_fifo/slot[0].word[13]$_DFF_P_``

At SS the procedure picked a spare scan flop (``spare_grid_15_sdfhx1_0``)
for the ``clk_core`` budgets. It serves no function, but only its clock
arrival enters the budgets.

Clock trees
~~~~~~~~~~~

The clock report (``make layout-clocks``) reads the routed database of the
ECO stage with the router's extracted parasitics and the functional
constraints, with a ``BUFx2_ASAP7_75t_R`` on each clock pin, so the
driver's own delay counts in. Each register's arrival is taken midway
between early and late.

.. list-table:: Sign-off run 19: insertion from the clock pin (clock report)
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
     - 12,840
     - 282.0
     - 297.1
     - 312.0
     - 30.0
   * - ``clk_core``
     - FF
     - 12,840
     - 153.3
     - 161.6
     - 175.1
     - 21.9
   * - ``clk_axi``
     - SS
     - 109
     - 297.0
     - 298.5
     - 300.9
     - 3.9
   * - ``clk_axi``
     - FF
     - 109
     - 159.3
     - 161.5
     - 162.7
     - 3.4
   * - ``clk_msg``
     - SS
     - 1,363
     - 203.9
     - 208.4
     - 211.4
     - 7.5
   * - ``clk_msg``
     - FF
     - 1,363
     - 116.9
     - 123.1
     - 126.6
     - 9.7

On sign-off's extraction the ``clk_core`` skew reads 28.9 ps at SS
(``make macro-clocks``), and the command's clock check records 29.6 ps.

.. list-table:: Sign-off run 19: the port registers against the mean of their whole clock (clock report)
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
     - 293.4
     - 161.2
     - -14.5 to +4.9
     - -7.0 to +7.4
   * - east
     - ``clk_core``
     - 372
     - 291.0
     - 164.0
     - -15.1 to +5.8
     - -3.6 to +12.5
   * - entropy
     - ``clk_core``
     - 260
     - 302.1
     - 164.7
     - -1.1 to +9.0
     - -3.9 to +6.6
   * - AXI
     - ``clk_axi``
     - 104
     - 298.4
     - 161.5
     - -1.5 to +2.3
     - -1.1 to +1.2
   * - request
     - ``clk_msg``
     - 1,171
     - 208.7
     - 123.8
     - -1.8 to +3.0
     - -5.6 to +3.5
   * - response
     - ``clk_msg``
     - 156
     - 206.9
     - 119.0
     - -2.8 to 0.0
     - -6.0 to -3.1

.. list-table:: Sign-off run 19: macro clock pins against the mean of the ``clk_core`` registers, negative ahead (clock report)
   :header-rows: 1
   :widths: 40 30 30

   * - Macro clock pin
     - SS (ps)
     - FF (ps)
   * - ``u_live_0/u_macro/rclk``
     - -50.3
     - -27.0
   * - ``u_live_1/u_macro/rclk``
     - -50.8
     - -24.6
   * - ``u_live_2/u_macro/rclk``
     - -51.6
     - -25.3
   * - ``u_live_3/u_macro/rclk``
     - -53.3
     - -24.1
   * - ``u_nonce/u_macro/clk``
     - -63.5
     - -33.2
   * - ``u_shadow_0/u_macro/rclk``
     - -1.2
     - +0.3
   * - ``u_shadow_1/u_macro/rclk``
     - -14.4
     - -9.5
   * - ``u_shadow_2/u_macro/rclk``
     - +2.3
     - +0.6
   * - ``u_shadow_3/u_macro/rclk``
     - +6.1
     - +3.7

The timing model carries the same trees as clock-tree-path arcs, which
carry the early and late derate and have no driver in front of them. At the
lowest input slew of their tables, ``clk_core`` runs from 223.0 to 313.4 ps
at SS and from 123.7 to 177.4 ps at FF, ``clk_axi`` from 264.6 to 282.5 ps
and from 146.9 to 156.5 ps, and ``clk_msg`` from 184.2 to 202.4 ps and from
106.5 to 124.0 ps. The low end of ``clk_core`` is a macro clock pin, not a
register. The model gives the clock pins an input capacitance of 1.32 fF
(``clk_core``), 4.12 fF (``clk_axi``, whose pin drives the delay chain) and
2.51 fF (``clk_msg``) at SS, and 1.54, 4.19 and 2.93 fF at FF.

Strap currents
~~~~~~~~~~~~~~

.. list-table:: Sign-off run 19: current of each M9 strap at 900 MHz and 1 GHz, the V8 cuts under it added up from the drop runs with ideal straps (110.0 and 122.2 mA a net)
   :header-rows: 1
   :widths: 24 38 38

   * - Straps over
     - VDD strap at x (um): current
     - VSS strap at x (um): current
   * - ``u_shadow_0``, ``u_shadow_2``
     - 26.46: 10.5 and 11.7 mA, 32.94: 11.0 and 12.2 mA
     - 29.70: 21.4 and 23.8 mA
   * - ``u_shadow_1``, ``u_shadow_3``
     - 52.38: 21.7 and 24.1 mA
     - 49.14: 21.7 and 24.1 mA
   * - ``u_live_0``, ``u_live_2``
     - 130.14: 21.7 and 24.1 mA
     - 133.38: 21.7 and 24.1 mA
   * - ``u_live_1``, ``u_live_3``
     - 149.58: 21.8 and 24.2 mA
     - 146.34: 21.8 and 24.2 mA
   * - nonce macro
     - five, 78.30 to 104.22: 1.2 to 3.8 mA, 10.4 mA together (1.3 to
       4.2 and 11.5 mA at 1 GHz)
     - five, 75.06 to 100.98: 1.0 to 3.3 mA, 10.3 mA together (1.1 to
       3.6 and 11.4 mA at 1 GHz)
   * - standard cells only
     - 17 straps, 0.3 to 1.6 mA each (0.3 to 1.8 mA at 1 GHz)
     - 18 straps, 0.2 to 1.5 mA each (0.2 to 1.6 mA at 1 GHz)

The worst macro strap for the feed spacing is the VDD strap at
x = 149.58 um, with 21.8 mA at 900 MHz and 24.2 mA at 1 GHz
(``scripts/strap_drop.py``, see Feed spacing).

Shift window
~~~~~~~~~~~~

.. list-table:: Sign-off run 19: ``scan_en`` and the chain 14 hop with ``clk_msg`` at the edges of its window (``make shift-window``)
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - Setup at SS, ``clk_msg`` 3,500 ps early (ps)
     - Hold at FF, ``clk_msg`` 150 ps late (ps)
   * - ``scan_en`` at ``clk_core`` flops
     - +3,500.2
     - +14.4
   * - ``scan_en`` at ``clk_axi`` flops
     - +4,127.9
     - +152.7
   * - ``scan_en`` at ``clk_msg`` flops
     - +28.7
     - +38.9
   * - hop of chain 14
     - +1,209.7
     - +4,898.6

The tightest setup is the early edge's at the ``clk_msg`` flops, +28.7 ps
at SS on the second synchroniser flop of the message reset
(``u_reset_ctrl/u_msg_sync/u_sync/stage2``). Sign-off reads the same
setup, 28.71 ps, as its worst shift-mode setup at SS. The tightest hold is
that of ``scan_en`` at the ``clk_core`` flops, +14.4 ps at FF on a spare
flop (``spare_regfile_2_sdfhx1_1``), which the ``clk_msg`` edge does not
move. At the ``clk_msg`` flops the late edge leaves +38.9 ps of hold at FF
(``u_responder/u_response_fifo/rd_gray[0]``). The layout repairs these
holds, so the top keeps the 0 ps of the budget and no more. ``make
shift-window`` passed in run 19, and sign-off timed ``scan_en`` in the
shift mode at every corner as well.

Timing model
~~~~~~~~~~~~

.. list-table:: Sign-off run 19: arcs of the slow Liberty view and the minimum period of each clock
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
     - 860.5, 575.7
   * - ``clk_axi``
     - 63
     - 61
     - 41
     - 551.5, 279.9
   * - ``clk_msg``
     - 149
     - 147
     - 149
     - 864.2, 448.1

For ``clk_core`` at SS the minimum period lies 250.5 ps under 1,111 ps and
139.5 ps under 1,000 ps. In both grades sign-off's worst setup, 193.6 ps at
900 MHz and 137.6 ps at 1 GHz, starts at the entropy input ``rng_valid``,
which the model carries as a setup arc and not in the period. The model's
area is 12,500.8 um2. A data input's capacitance in the slow model is
0.99 fF on average over the 668 data inputs and 5.41 fF at most
(``scan_en``, whose port net also drives three hold buffers).
