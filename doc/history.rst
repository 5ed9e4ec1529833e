tdisp_engine release history
============================

Every release of tdisp_engine is one commit of this repository, tagged and
signed off by ``make signoff`` on a clean clone, except releases 2.1 and
2.3, which change documents only and stand on the sign-off of the release
before. A tag may not
travel with the branch, so this history and the run table (*Runs*) are the record of
which commit each release is. Each release stays buildable from its commit.
The ``make signoff`` runs of releases 1.0 to 1.3 in the run table were made
on commit d505134, release 1.3 through ``eco/rtl.patch`` applied to a copy.

Release 2.3
-----------

Release 2.3 is commit 815d15e (tag ``v2.3``). It changes the interface
specification only, so its layout inputs, figures and sign-off are release
2.2's (sign-off run 19 on 2480036), and no ``make signoff`` was run on its
commit. Both figures were checked by directed simulations of the RTL,
recorded in *Release 2.3: the nonce take under a message reset and AXI
writes behind a flagged write*.

Changes in release 2.3
~~~~~~~~~~~~~~~~~~~~~~

- **Entropy port.** A LOCK whose response a message reset stops takes the
  nonce at the later of ``clk_core`` edge 8 after the commit point and the
  edge after the drop edge, or by the drop edge when its last beat was
  built before it.
- **Register map.** A register write performed at ``clk_core`` edge n+5 or
  later is decided after every host write accepted at edge n or earlier
  and flagged.

Release 2.2
-----------

Release 2.2 is commit 5c64ec9 (tag ``v2.2``), and its figures come from
sign-off run 19 on 2480036, which has the same layout inputs. Its release
run, sign-off run 20, rebuilt the same final DEF and passed with the
release bars at both grades. It mends the
interface report, whose NUMBER_OF_PAGES could follow a BAR_SHIFT write made
while the answer was built, and builds the layout again for it. The
outline, the pins' edges, layers and groups, the macro positions, the grid
and the 616 spares are release 2.0's. The pins are placed again within
their groups, so some stand elsewhere (integration notes, Pins).
The fault, its test and the builds are recorded in *Release 2.2: the
report's NUMBER_OF_PAGES from BAR_SHIFT at the decode*.

Changes in release 2.2
~~~~~~~~~~~~~~~~~~~~~~

- **Interface report.** FIRST_PAGE and NUMBER_OF_PAGES use BAR_BASE and
  BAR_SHIFT as they are at the report's decode. The responder holds the
  page shift in a register at its page step (``rtl/responder.v``, e33a52d).
- **Testbench.** The locked bench with the races part ``report``.
- **Floorplan.** The floorplan stage takes the approved cell list before
  its timing repair (``flow/floorplan_cells.tcl``).
- **ECO stage.** ``scan_en``'s setup in the shift mode is repaired to 20 ps
  above the bar (``ECO_SHIFT_SETUP_MARGIN``).
- **Documents.** Design review rows 42 to 44, the design plan's Scan
  section, and the integration notes' figures from run 19.

Errata of release 2.1
~~~~~~~~~~~~~~~~~~~~~

- A report's NUMBER_OF_PAGES was built from BAR_SHIFT as the answer reached
  bytes 24 and 25, so a BAR_SHIFT write performed after a flagged write had
  left no interface locked could change it or mix two values in it. The
  same holds for every earlier release.

Release 2.1
-----------

Release 2.1 is commit 5811f9a (tag ``v2.1``). It changes the documents only:
``rtl/``, ``tb/``, the constraints, the flow and the layout inputs are
release 2.0's, so release 2.0's figures and sign-off (sign-off run 17 on
0ee0543) stand for it, and no ``make signoff`` was run on its commit. The
rules below were read from the RTL and checked by directed simulations of
it, recorded in *Release 2.1: reset and message rules read from the RTL*.

Changes in release 2.1
~~~~~~~~~~~~~~~~~~~~~~

- **Core reset and the message reset.** When the message reset is seen in
  the core domain during a core reset, the core leaves reset 16 cycles
  after the earlier of edge 3 after ``rst_core_n`` rises and the edge at
  which the end of the message reset reaches the core, so at edge 19 when
  both pins rise together and at power-up. The rows after it count from
  that leave edge, and ``req_ready`` rises 15.1 to 17.1 ns after it at
  900 MHz and 15 to 17 ns at 1 GHz (18.4 to 21.6 and 18 to 21 ns after the
  pin when the core leaves at edge 4). The core reset asserts at edge 6
  with the message side in reset only for a pin low three edges or more,
  and at the drop edge when the message reset arrives while it waits for
  its acknowledge.
- **Reset pulses.** ``rst_core_n`` must stay high until 8 ns after the core
  leaves reset. A pulse on ``rst_axi_n`` or ``rst_msg_n`` must span two
  edges of its clock, and ``req_ready`` after a message reset rises at
  ``clk_msg`` edge 9 after the rise or edge 13 after the fall, whichever is
  later.
- **Ports and registers.** The "0, then hold" outputs are 0 in every reset
  of their domain, and both kinds of held output can change in one with
  their valid low. ``east_kind`` clears with ``east_valid``. The capture
  registers keep the last capture after a clear. BAR_SHIFT is judged on all
  32 bits after the strobes. The specification says which host writes are
  decoded with a register that an AXI write changes, and when STATE and the
  ERR registers show a flagged write. Answers raised up to edge 2 of an AXI
  reset can still be taken at edge 3.
- **Messages.** A beat counts as sent once it is offered. Requests after a
  core reset do not wait for the image clear. REQ_ERROR and the nonce take
  have times. A slice is defined with the writes that read it, every report
  reads both rows, a wrong nonce is INVALID_NONCE after a late ERROR, the
  echo of a request that breaks the keep format is free, and the response
  beat rate is given. FIRST_PAGE uses the registers at the report's decode
  and NUMBER_OF_PAGES BAR_SHIFT as the response is built.
- **Design plan.** The image clear is run by ``write_checker``.

Release 2.0
-----------

Release 2.0 is the commit tagged ``v2.0``, and its figures come from
sign-off run 17 on 0ee0543, which has the same layout inputs. It adds the
1 GHz speed grade on release 1.4.1's function. One
layout, repaired to the 1 GHz constraints, is signed off under
``signoff/tdisp_engine.toml`` at 900 MHz and under
``signoff/tdisp_engine_1ghz.toml`` at 1 GHz. ``rtl/`` and ``tb/`` are
unchanged (RTL freeze 963c5fd), latency stays six core cycles, and the
outline, pins, macro positions, grid and the 616 spares are release
1.4.1's. The trial builds are recorded in *Release 2.0 layout: the 1 GHz
grade*.

Changes in release 2.0
~~~~~~~~~~~~~~~~~~~~~~

- **The grade's constraints.** ``constraints/tdisp_engine_func_1ghz.sdc``
  sets ``clk_core`` to 1,000 ps and ``clk_axi`` to 2,000 ps, bounds the
  paths between ``clk_msg`` and ``clk_core`` and from the reset pins to
  1,000 ps, and gives the entropy port 500 ps. The other port delays stay
  in absolute terms. Synthesis, the layout's repairs and the ECO stage work
  to it; sign-off times each grade with its own SDC. The shift SDC takes
  the 1 GHz bounds, since it serves both grades.
- **scan_en timed by sign-off.** The shift mode no longer holds ``scan_en``
  by case analysis. Its tester budget of 0 to 5,000 ps is set against
  ``clk_core``, and the window of ``clk_msg`` (3,500 ps early, 150 ps
  late) is the uncertainty between the two clocks, so the sign-off command
  times it into every scan flop at both edges. The bound between the two
  clocks now starts at the ``clk_core`` flops only. ``make shift-window``
  stays as a second reading, and reads the constraints without
  ``scan_en``'s input delay.
- **Configurations per grade.** The shared settings are in
  ``signoff/tdisp_engine_common.toml``. Each grade's configuration includes
  its locked limits, names its design file (``design_1ghz.json`` is written
  from ``design.json`` by ``scripts/grade_design.py`` and checked equal by
  ``make design-grade-check``), lists its functional SDC first, and holds
  the block's own drop to 1.5% by a goal. The feed-point drop and the
  metal-only ECO have a configuration per grade too.
- **make signoff at both grades.** It runs the command under both
  configurations side by side, the read-back of the views at both grades,
  both grades' feed-point drop, the macro clocks and group timing per
  grade, the marker and stack records, and the metal-only demonstration
  timed under both grades. The views hold an SDC for each grade, mode and
  corner. ``make test`` runs the bench at 1 GHz as well.
- **Hold repair at global routing.** A plain repair in flow/grt_repair.tcl
  replaces the wrapped flow procedure, with the same margins.
- **Seven new fault cases.** Each bench check that had never been seen to
  fail has an RTL patch in ``tests/cases/`` that makes the design do what
  it forbids, in the sign-off command's fault table.
- **Records.** ``make aux-markers`` splits the V5.M6.AUX.2 markers by window
  and ``make stack-nets`` counts the nets over each macro stack.
- **Documents.** The README is short, this history holds the releases, the
  design review has rows 33 to 41, and the specification, plan and
  integration notes state both grades.

Release 1.4.1
-------------

Release 1.4.1 is commit 49f1024 (tag ``v1.4.1``). Its figures come from
sign-off run 15 on ead9a00, and run 16 on 49f1024 is its release run. It
completes what release 1.4 left open. Global routing ends with no gcell
edge over capacity, and the read-back of the hand-off views passes. Only the layout scripts, two bad cases of the project's own checks,
the records and the documents change. ``rtl/``, ``tb/``, the constraints,
the outline, the pins, the macro positions and the 616 spare cells stay as
release 1.4 has them, and ``eco/`` keeps the metal-only mode with empty
patches for the next change on release 1.4.1's layout.

The trial builds behind each change, and the causes as measured on release
1.4's layout, are in the run record *Release 1.4.1: global routing without
overflow, and a timing model that reads as the block*.

Changes in release 1.4.1
~~~~~~~~~~~~~~~~~~~~~~~~

- **M6 pads at wire height over the macros.** The grid's M6 pads were
  54 nm high, which the technology LEF treats as wide metal that keeps
  72 nm from a wire, so each pad row closed three tracks. Over the macros,
  where M6 is the only horizontal layer, the pads are now 32 nm high (an
  M6 wire's width, as the kit's own vias draw M6) and close one track. A
  pad end that holds a V6 reaches 11 nm past it for the V6's enclosure,
  and its V5 moves out with it. The core keeps the 54 nm pads, because at
  wire height every core stack's V5 became a marker of the deck's coded
  V5.M6.AUX.2 check (11,990 more in a trial's draw). The stack count and
  the drop stay.
- **An empty compare channel.** Global placement had filled the channel
  between the shadow stacks with responder logic whose other cells lay
  east of the east stack. 386 of the 679 nets that crossed that stack on
  M6 only passed through. A soft blockage now keeps global placement out
  of the channel, as the live channel has had since release 1.2. The
  macros' hold buffers still go there.
- **M6 counted whole.** Global routing had held back a tenth of M6 since
  release 1.4. No cell or macro has a pin on M6, and the pads are counted
  as blockages track by track, so it now holds back nothing. With the
  tenth held back, a trial with the other changes ended one track over on
  one edge.
- **Port cells at their pins.** Each port's buffer, or the first of the
  inverters that timing-driven placement put in front of it, now stands at
  its pin, and the port nets are held from the repairs. Release 1.4's west
  data inputs had port wires of up to 84 um, which the timing model carried
  as up to 19.4 fF of pin capacitance and timed from a ramp at the pin.
- **Gates with one net on two inputs.** 264 OA222x2 and 15 AO221x1 with A1
  and A2 on one net become OA221x2 and AO211x2 of the same function after
  the floorplan. Their arcs from A1 assume that A2 stays still, and the
  router's timer, which writes the timing model, took other arcs than
  sign-off's timer (52.2 against 47.9 ps on the gate behind ``rsp_ready``).
- **Two bad cases that follow the layout.** The shift window's bad edges
  now lie 50 ps beyond the points where the layout's own setup and hold of
  ``scan_en`` at the ``clk_msg`` flops run out. The read-back's low-hold
  case raises every hold uncertainty of the views' SDC, those between
  clocks too. Both cases had been set for release 1.4's layout and failed
  to fail on release 1.4.1's in run 15.
- **The drop share stays a goal.** The block's 1.5% share of the drop is
  held by the ``[[goal]]`` on ``ir_drop_pct`` in
  ``signoff/tdisp_engine.toml``, as in release 1.4. Tried again for this
  release, the sign-off command refused ``[limits] ir_drop_pct = 1.5`` in a
  configuration that includes the locked limits ("already set, to another
  value, by an included file"). This is the documented behaviour. The
  command's help says that included files add up and none can override
  another, and that ``[limits]`` can tighten a bar against the command's
  own default. The goal is the way the share is held, and the command
  judges it.

Sign-off runs 15 and 16
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run 15 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of ead9a00. It synthesised the RTL, built the layout to the merged GDS and
the ECO stage, ran the command whole in both modes at the slow, typical and
fast corners under ``signoff/tdisp_engine.toml`` and wrote the record (the
``tdisp_engine`` rows of ``runs/signoff.csv``). The command gave SIGNOFF
PASS with 29 checks, the lock, the goals and the five bench fault cases
among them. Global routing ended every pass with no gcell edge over
capacity. The read-back put the Liberty model within 0.36 ps of the netlist
in all twelve port groups and the views' slack 0.00 ps from the command's.

Of the target's 28 own steps, 26 passed. Two bad cases, whose bad inputs
were set for release 1.4's layout, failed to fail:

- On this layout ``scan_en``'s hold at the ``clk_msg`` flops reads
  +158.2 ps with ``clk_msg`` at the window's late edge, so the fixed bad
  edge 100 ps beyond it passed. Commit a361351 puts each bad edge 50 ps
  beyond the point where the layout's own slack runs out. On run 15's
  build ``make shift-window-fails`` then saw both edges fail by 50.0 ps.
- The worst hold at FF now runs from ``clk_core`` to ``clk_axi``. The
  read-back's low-hold case raised only the clocks' own hold uncertainty,
  so it also failed the tolerance, which it must not. Commit 79dc82d
  raises every hold uncertainty, and on run 15's build ``make
  read-views-case-low_hold`` then read 0.17 ps, under the margin only.

Sign-off run 16, the release run, was ``make signoff SIGNOFF_ARGS=--release``
on a clean clone of the release commit 49f1024, which adds the README and
run 15's record. It rebuilt the layout (the final DEF byte for byte run
15's), ran every own step and ran the command with the release bars. The
command gave SIGNOFF PASS with 30 checks and the record check 21 of 21, and
all 28 own steps passed, the two mended bad cases and the read-back among
them, in 95 minutes. Nothing stood in ``signoff/pending``. The commits
after 49f1024 up to run 16's record change only records and the README.

Errata of release 1.4
~~~~~~~~~~~~~~~~~~~~~

- Release 1.4's timing model gave the west data inputs their port wires as
  pin capacitance (10.5 fF on average, 19.4 fF at most). It read input
  setup at SS 6.77 ps (``clk_core``) and 2.56 ps (``clk_msg``) below the
  netlist's. A top that used its views saw those loads and that
  pessimism.
- Release 1.4's README said that the model's cause was not traced. It is
  traced in the run record of release 1.4.1.
- Release 1.4's README, and release 1.4.1's at its release commit, read
  the sign-off command's help as allowing a configuration to tighten a
  locked bar, and called the refusal of ``[limits] ir_drop_pct = 1.5`` a
  fault of the command. The refusal is the documented behaviour (see the
  drop share above), and the ``[[goal]]`` on ``ir_drop_pct`` is the way the
  1.5% share is held.

Release 1.4
-----------

Release 1.4 is commit 18b454f (tag ``v1.4``). Its figures come from
sign-off run 13 on ebf49ad, and run 14 on 18b454f is its release run. It is
a base-layer release at 900 MHz. Each change answers a row of
the design review (rows 26 and 28 to 32).

Changes in release 1.4
~~~~~~~~~~~~~~~~~~~~~~

- **Release 1.3 in the base layers.** ``rtl/`` and ``tb/`` take what
  ``eco/rtl.patch`` and ``eco/tb.patch`` added, so the faults found in the
  review of release 1.3 are fixed in them. The bench runs ``+test=races``,
  and the layout is rebuilt from the RTL. The 30 spare cells that release
  1.3 used are free again. The last change to ``rtl/`` is commit 963c5fd
  (row 28), and the RTL freeze stands there.
- **No AXI access once a core reset has begun (row 28).** On release 1.3
  the AXI port could take AR, AW and W one core cycle after the core reset
  asserted. The readies now fall while a core reset is pending, from the
  synchronised pin (``clk_core`` edge 3 or 4) until the reset ends, six to
  nine core cycles before ``core_rst`` rises. Where the message side is
  already in reset, the core reset now waits for the request to be seen
  for three edges (edge 6, was 4), so the readies fall ahead of it there
  too. The coreaxi part of ``+test=races`` sweeps the pin's fall over every
  core phase with AR, AW and W offered every cycle, and failed on release
  1.3's RTL (*Testbench of release 1.4*).
- **Power-up order (row 32).** No register-file flag can make a four-state
  power-up settle when the AXI reset comes last and still keep the register
  file listening after a core reset alone. The specification now states the
  order instead: ``rst_axi_n`` must fall at least three ``clk_axi`` cycles
  before ``rst_core_n`` first rises. The bench keeps to it, and
  ``+test=powerup`` passes in the four-state simulator too.
- **A testbench for every clock ratio (row 30).** The races parts measure
  from the events seen in the run and search for the phases they need, in
  any order. Every bench run passes at core periods from 0.99 to 1.111 ns,
  1.0 ns included, and the bench's own runs include the races at 1.0 and
  0.995 ns. All the failures that release 1.3's bench showed below
  1.111 ns were the bench's. The first ECO patch's F2 fault, release 1.3's
  AXI readies and the two drop bad cases are sign-off fault cases.
- **Macro clocks (row 26).** The macro clock buffers are sized until the
  macro pins see no more slew than the register tree's (82 to 84 ps down
  to 38.8 to 43.8 ps at SS). Each climb stops on the level nearest its hold
  target and taps nothing above level 3, and a tap's driver is resized
  after the macro load is added (*Layout of release 1.4: macro clocks, M6
  pads and the V5 markers*).
- **M6 pads on tracks.** The grid's 54 nm M6 pads are wide metal, which
  wants 72 nm to a wire, so half way between tracks each closed four M6
  tracks. On a track they close three. That gives global routing 5.8% more
  M6 over the macros, and took the first route's overflow from 11 gcell
  edges to 4 on the layout scripts' own run and to 6 in run 13. The
  overflow was not gone, and release 1.4.1 removed it.
- **Shift-mode window of clk_msg (row 29).** The shift constraints require
  ``clk_msg`` within 3,500 ps before and 150 ps after ``clk_core``, derived
  from ``scan_en``'s slack at the ``clk_msg`` flops, and time ``clk_axi``
  against ``clk_msg`` over both windows. ``make shift-window`` times
  ``scan_en`` and the chain 14 lockup hop at both edges at SS and FF, and
  the integration notes give the top ``scan_en``'s budget against each
  clock (*Shift-mode window of clk_msg*). Release 1.4 has one shift SDC
  again.
- **The block's drop share.** ``signoff/tdisp_engine.toml`` holds the
  block's own drop with ideal straps to its 1.5% share by a goal on the
  worse rail. A configuration that includes the locked limits cannot set
  ``ir_drop_pct`` again ("already set, to another value, by an included
  file"), because included files add up and none can override another, so
  the goal holds the share. The drop with the chip's feed points stays
  judged against the 3% (``signoff/tdisp_engine_feeds.toml``).
- **Metal-only mode ready for release 1.4's layout (row 31).** The mode
  holds every untouched net's wires while it routes the changed nets and
  refuses any that differ (FLW-0992). It names the masks a change rewrites
  (FLW-0995, plan for M1 to M7 and V1 to V6), and reports each new and
  changed net's driver, loads, length, capacitance, slew and slack. The
  ECO configuration's ``[frozen]`` also keeps V7, M8, V8 and M9. A
  demonstration change on release 1.4's spares
  (``tests/cases/eco_metal_demo``) runs through the mode, equivalence, scan
  shift and ``[frozen]`` in every ``make signoff`` (*Metal-only mode on
  release 1.4*).
- **The 1 GHz grade, looked at.** ``make ghz-timing`` times the routed
  layout with 1.0 and 2.0 ns clocks and the constraints otherwise as they
  are, by group of paths (*Timing at the clocks of the 1 GHz grade*). It is
  a record, not a sign-off.
- **A faster make signoff.** The steps after the layout run in five lanes
  side by side, and the read-back's seven bad cases four at a time. In run
  13, with a CI run and another sign-off run on the machine for part of it,
  the command's lane took 47 minutes and the layout 12. The other lanes
  ended within it.

Results of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Figures from sign-off run 13 (clean clone of ebf49ad), against the same
targets as release 1.4.1. Every figure comes from run 13 unless it names
another run. Figures that rest on the macros' typical-only
Liberty are estimates.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Release 1.4 (run 13)
   * - Core clock, func (SS)
     - +147.4 ps, TT +318.2, FF +365.2
   * - Shift mode setup
     - +543.1 ps SS, +723.2 TT, +821.7 FF
   * - Hold, both modes
     - +10.7 ps FF, +14.7 TT, +22.9 SS
   * - Shift window of ``clk_msg``
     - ``scan_en`` at the ``clk_msg`` flops +188.0 ps setup at SS (3,500 ps
       early) and +37.6 ps hold at FF (150 ps late). ``scan_en`` hold into
       the ``clk_core`` flops +39.8 ps SS, +20.6 ps FF
   * - Macro clocks
     - pin slew 38.8 to 43.8 ps, shadows 20 to 25 ps ahead, hold +12.6 to
       +23.4 ps, setup +161.3 to +615.0 ps
   * - Throughput
     - ``west_accept_pct`` 100, 66 commits
   * - Commits under writes (goal)
     - 66 of 66
   * - Latency west to east
     - 6 to 6 cycles
   * - Outline (goal)
     - die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um
   * - Cell list, SLVT share
     - 0 off-list, SLVT 0.9%
   * - Placed cells
     - 45,488, with 616 spares
   * - Utilisation
     - 57.4% with the spares
   * - Equivalence
     - the final netlist, spares and chains in, proved equal to the RTL in
       25 s
   * - Mutants
     - 30 of 30, 19 of 20 control
   * - Coverage
     - 98.4% lines, 98.1% branches
   * - Clock and port skew, clock slew
     - 34.2 ps, 13.3 ps, 32.5 ps
   * - Static IR drop, ideal M9 straps
     - 1.21% VDD, 1.13% VSS
   * - Global routing
     - 6 edges over capacity in the first route, 13 in the final, each by
       one track
   * - Power on the workload (TT)
     - 76.6 mW, macros 65.4 mW
   * - DRC, LVS, routing
     - clean
   * - Stock DRC markers (not judged)
     - 14,888, 6,240 of them V5.M6.AUX.2
   * - Scan
     - 892 to 893 flops a chain, 2 lockup latches, shift simulation passes
   * - Read-back of the views
     - slack 0.00 ps apart. The model's input setup was 6.77 ps and
       2.56 ps pessimistic, which failed
   * - Timing model's data-input capacitance
     - 10.5 fF on average on the west data inputs, 19.4 fF at most
   * - 1 GHz clocks (a record)
     - setup +36.4 ps at SS, S3 +76.9, commit +65.7, register file +50.9,
       shadows +50.3

Errata of release 1.3
~~~~~~~~~~~~~~~~~~~~~

The interface specification ends with the full table. In short, release
1.3's AXI readies fall one ``clk_axi`` edge after the core reset asserts,
so AR, AW and W can be taken one core cycle into it and are answered
SLVERR. With the message side already in reset, its core reset asserts at
edge 4. Its specification states no order of the first resets after
power-up, although the register file depends on one.

Release 1.3
-----------

Release 1.3 is commit 6e16727 (tag ``v1.3``, sign-off runs 10 and 11). It
changed the frozen release 1.2 RTL through an ECO patch in the metal layers
to correct design review rows 19, 20, 22 and 23 (*Release 1.3: functional
ECO in the metal layers*). Its errata are listed under release 1.4.

Release 1.2
-----------

Release 1.2 is commit 5be5db2 (tag ``v1.2``, sign-off runs 8 and 9).

Release 1.1
-----------

Release 1.1 is commit 1d099a3 (tag ``v1.1``, sign-off run 7).

Release 1.0
-----------

Release 1.0 is commit afc03a3 (tag ``v1.0``, sign-off run 5).
