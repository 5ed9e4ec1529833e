tdisp_engine design review
==========================

The plan was reviewed twice against the requirements alone, by working
concrete cases through it, and releases 1.1, 1.2 and 1.3 were reviewed after their release. Each row below gives the failing case, its
severity, the fix now in the plan or the reason for none, and the test or run
that covers it. Tests are named by their testbench run (``+test=NAME``), and
layout runs by their record in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Snapshot window set by time, not by stream order. A write to the
       committing interface that sees the old state in S2 leaves S3 after
       the snapshot reads have ended and is never merged. The next write of
       the same value is then flagged, and a real change back passes.
     - serious
     - Each write is tagged earlier or later in S2 by the state it sees.
       Every earlier write is merged into the snapshot, and the copy waits
       for the last one.
     - pipeline model (data property), ``+test=review``
   * - 2
     - The buffer merged a write into the entry being written to the live
       bank in the same cycle, so the second write was lost with it.
     - serious
     - The buffer was replaced by a ring with one entry per write (second
       review, case 4). The only merge left is the commit-read merge, which
       writes both entries together one cycle later.
     - pipeline model, ``+test=review``
   * - 3
     - Two unordered writers of the interface state. A flagged write's ERROR
       could be overwritten by START (RUN with a changed locked field), and
       an ERROR could land after STOP had been answered.
     - serious
     - One write port with a fixed order: checker ERROR first, only from
       CONFIG_LOCKED or RUN, then the responder's transition on the result.
       LOCK and START that no longer apply are answered
       INVALID_INTERFACE_STATE.
     - message model, ``+test=review``
   * - 4
     - An interface report held ``west_ready`` low for two cycles when the
       checker read the shadow every cycle.
     - serious
     - Shadow slices have their own read enables from the care mask. The
       report uses idle slices or shares a read of the same row, and never
       lowers ``west_ready``.
     - ``+test=workload`` (accept rate 100% with reports),
       ``+test=review``
   * - 5
     - Flagged writes kept out of the live image. After STOP and a new
       LOCK, the snapshot held an old value that the function no longer
       had.
     - moderate
     - Every lockable write enters the live image, flagged ones included.
     - ``+test=review``
   * - 6
     - Commit reads took drain cycles from the buffer. At 8 entries a
       write in S4 found no entry and never reached the live bank, and at 16
       entries every commit back-pressured after a few commits.
     - serious
     - A commit read never costs a live write: it waits at most one cycle, or
       shares the cycle by merging two same-row entries. With the ring of
       the second review the buffer can't overflow.
     - pipeline model (no overflow, no deadlock), ``+test=workload``
   * - 7
     - A message reset alone split a message. The responder kept two beats
       of a LOCK, and the next request supplied the third. A FIFO pointer's
       jump to zero could also be sampled half-way.
     - serious
     - The message reset is synchronised into the core, drops the partial
       request and response, and holds the response side. Each FIFO is
       flushed by request and acknowledge.
     - ``+test=resets``
   * - 8
     - A core reset alone lost accepted transfers. A held AXI transaction
       was never answered, and ``req_ready`` stayed high for a few message
       cycles after the core was in reset.
     - serious
     - The AXI side answers a held transaction with SLVERR. The core reset
       is sequenced so that ``req_ready`` is low before the core enters
       reset.
     - ``+test=resets``
   * - 9
     - Decode settings were writable while locked. Moving the block 1
       window of a running interface let a write to the locked dword pass
       unchecked.
     - serious
     - While any interface is CONFIG_LOCKED or RUN, writes to the lock
       masks, decode settings, windows and enables are refused with SLVERR,
       and so are map writes that move a function into or out of a locked
       interface.
     - ``+test=regs``
   * - 10
     - The write buffer did not fit between the banks placed at 35% and 62%
       of the width.
     - serious
     - Regions are sized from their logic: input 15%, shadow bank near 22%,
       68 um of buffer, live bank near 78%, output 10%.
     - runs/placement record, floorplan check in CI
   * - 11
     - The nonce macro stacked above the live bank left 14 um of height for
       two halos and a payload band.
     - moderate
     - The nonce macro sits at the north edge in the middle, clear of both
       banks.
     - runs/placement record, floorplan check in CI
   * - 12
     - The cell estimate left out hold and clock-tree cells, 13 to 21% of
       the total, and a depth sweep of the buffer moved the count by 6,000
       to 7,000 cells.
     - moderate
     - The estimate counts hold, tree, scan-enable and port buffers. The
       buffer depth is now set by occupancy (second review, case 4), and the
       outline by the first synthesis.
     - runs/synthesis, runs/placement and runs/signoff records (size)
   * - 13
     - The small ``clk_axi`` tree arrived 210 to 240 ps before the
       ``clk_core`` tree, which took that much from the core-to-AXI paths and
       needed seven or eight hold buffers a bit the other way.
     - moderate
     - The ``clk_axi`` tree's insertion at the channel registers is matched
       to the mean ``clk_core`` arrival at the register file, within 30 ps.
       The tree matches a chain of buffers on its estimate, and the ECO
       stage trims the chain per corner on sign-off's extraction. Sign-off
       run 6 (release 1.1) reads -3.8 ps slow and +2.8 ps fast (release
       1.0 +11.1 and +10.3 ps, run 3 +5.8 and +3.9 ps).
     - runs/clock_tree record, sign-off slack at both corners,
       ``make layout-clocks``, runs/hold record (release 1.1)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The commit point could fall while the earlier write just ahead of
       the first later write was still outside the snapshot. The first later
       write was then checked against a snapshot that lacked it.
     - serious
     - The commit point comes only after both rows are in the snapshot, and
       every earlier write is merged from S3 before the next write reaches
       S3.
     - pipeline model, ``+test=review``, ``+test=workload``
   * - 2
     - A report could wait forever behind a stream of full-strobe writes to
       other locked interfaces, since the checker always has priority on the
       shadow.
     - serious
     - Each shadow row read of a report is bounded at 256 core cycles, after
       which the answer is TDISP_ERROR BUSY. A report still never lowers
       ``west_ready``.
     - ``+test=review``, ``+test=workload``
   * - 3
     - The live image was never initialised, so the first lock after reset
       copied whatever the macros held.
     - serious
     - After the core reset every live and shadow row is written with zero
       (128 cycles) while ``west_ready`` is low. The host programs every
       lockable dword before LOCK. The macro models start non-zero so that a
       missing clear shows.
     - ``+test=resets``, ``+test=review``
   * - 4
     - With a commit read that never costs a drain cycle, the buffer
       between S4 and the live bank never held more than one entry, while the
       stages still carried their own payload copies.
     - moderate
     - The buffer became a ring that holds each write's payload from S1 to
       the east registers, replacing the stage copies. At most five writes
       are in S1 to S5, so ``WB_DEPTH`` is 8, the smallest legal depth.
     - pipeline model, ``+test=workload``, runs/synthesis record
   * - 5
     - A core reset alone broke the message framing. The beats of a request
       that followed the reset were read as a new request, and a response
       cut short was never closed.
     - serious
     - After the reset, the rest of a started request is discarded up to
       its ``req_last``, and a cut response is closed by one beat with
       ``rsp_last`` = 1 and ``rsp_keep`` = 0.
     - ``+test=resets``
   * - 6
     - The MMIO reporting offset of LOCK had no storage, so the report
       could not give FIRST_PAGE or the NO_FW_UPDATE flag.
     - serious
     - A 64-entry store keeps the offset and the flag of each interface from
       its lock, and the report applies them.
     - ``+test=codes``, ``+test=review``

Found by the models
-------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write flagged in S3 while START wrote RUN landed its ERROR one or
       two cycles later. The interface ended in ERROR, as it should, but
       START had already been answered with success although the flagged
       write was ahead of it in the stream.
     - moderate
     - The responder waits two cycles after START's state write and answers
       from the state it then reads, so ERROR gives INVALID_INTERFACE_STATE.
     - message model, ``+test=review`` (START against a flagged write in 48
       relative cycles)

Review of the release 1.1 changes
---------------------------------

The grid, spare cells and clocking of release 1.1 were reviewed after that
release, by reading, against the requirements and our own documents, and the
RTL was probed against the interface document (tdisp_engine interface) by reading and one
directed simulation. Release 1.2 corrects rows 14 to 18 and 21 on the frozen
RTL. Rows 19 and 20 are faults of the frozen RTL. They stay open until the
next release, which fixes them by a metal-only ECO on the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The release 1.1 grid drew 276 one-cut-wide M7 supply wires the
       length of a column of core stacks (up to about 125 um), and M5 wires
       the length of every macro column, although signals own M1 to M7 and
       power M8 and M9. The floorplan check had been widened to pass any
       vertical supply shape one cut wide on M5 or M7, so its bad case no
       longer probed the boundary. The drop share was met only with the M5
       wires.
     - serious
     - Every supply strap is on M8 or M9. Below M8 there are only the cell
       rails, the macros' own pins and via stacks with short landing pads
       (tdisp_engine design plan, Power grid). The floorplan check again refuses any
       supply shape longer than 1 um on M3 to M7.
     - ``make layout-check`` and its bad cases (a 125 um one-cut M7 strap
       and a long 24 nm M5 wire, each refused), static drop in sign-off,
       runs/grid record (release 1.2)
   * - 15
     - The integration notes let the top bring ``clk_axi`` up to about
       27 ps after ``clk_core`` or 26 ps before it, but the functional
       constraints timed both clocks from aligned pins. At FF with
       ``clk_axi`` 25 ps late, a one-flop crossing from the register file's
       read data to the AXI read data failed hold.
     - serious
     - The window given to the top is in the constraints of both modes
       between ``clk_core`` and ``clk_axi``, in both directions, and the
       crossings are closed at it (tdisp_engine integration notes, Clocks).
     - sign-off timing with the window in the constraints, runs/crossings
       record (worst crossing slack per direction and corner)
   * - 16
     - The per-mode SDC view was written in a slow-corner session, which
       fixed the slow corner's port reference register into every corner.
       The SPEF views were the router's extraction. ``make read-views`` read
       +7.7 ps of hold at FF against +10.9 ps in sign-off and the 8 ps kept
       for the top, and nothing failed.
     - serious
     - The SPEF views are sign-off's extraction of the final layout, per
       corner, the Liberty views are written from them, and each corner
       times with its own port reference. ``make read-views`` fails under
       the 8 ps margin and beyond a stated tolerance from sign-off.
     - ``make read-views`` and ``make read-views-fails``, runs/views record
   * - 17
     - The metal-only ECO mode accepted a patch that moved a spare flop's
       QN off its scan chain (leaving the next SI undriven) and one that
       gave an existing net a second driver. It ran no scan simulation,
       equivalence, structure check or sign-off on its result, and wrote
       into the ECO variant's folders.
     - serious
     - The mode refuses a touched net without exactly one driver, an open
       input and any move of a spare flop's scan output. Its target runs
       the scan shift simulation, the equivalence against the patched RTL
       and sign-off with its own configuration, in folders of its own.
     - ``make layout-eco-metal-fails`` (one bad patch for each refusal),
       the partial-use patch through ``make layout-eco-metal``, runs/spares
       record
   * - 18
     - The grid, spare cells and macro clocking changed in release 1.1
       without a review of their own, and this table gained no row for
       them.
     - serious
     - Rows 14 to 21 are this review.
     - this table
   * - 19
     - ``FUNC_MAP[f]`` names interface A, and A and B are CONFIG_UNLOCKED.
       A LOCK_INTERFACE_REQUEST for f is taken, and 0 to 10 core cycles
       after its last beat the host writes ``FUNC_MAP[f]`` to name B. The
       write is answered OKAY and reads back B, yet A is locked and B is
       not. A then has no function, STOP cannot reach it and the settings
       stay refused until a core reset. ``RID_FIRST`` changed during the
       first LOCK does the same. A directed simulation sweeping the write's
       delay from 0 to 31 cycles gave this outcome at 0 to 10 and the
       lock-first outcome after.
     - serious
     - Release 1.3, metal-only ECO: a register write that reaches the
       register file from the decode of a request until a LOCK or STOP
       has taken effect waits for it, so the write and the LOCK fall in
       one serial order (the LOCK first). The refusal of the LOCK at its
       commit point, first proposed, gave an outcome of neither order and
       was not taken. A write still held when an AXI reset comes is
       dropped (the patch's own review, faults F1 and F2). The
       specification states the wait.
     - ``+test=races`` (writes and held parts), failing on release 1.2 and
       on the first patch and passing on release 1.3, runs/eco_tests and
       runs/eco_review records; sign-off of release 1.3, runs/eco record
   * - 20
     - The message reset reaches the responder in the cycle where the
       commit engine is in ARRIVE. ``lock_abort`` is registered, so the
       commit engine sees it at POINT, when ``before_point`` is already
       false, and the LOCK completes with the nonce taken. The
       specification abandons a LOCK reset before its commit point.
     - moderate
     - Release 1.3, metal-only ECO: the drop itself reaches the commit
       engine in the same cycle, so a commit still in ARRIVE stops. The
       specification states the outcome by the writes on both sides of
       the commit point.
     - ``+test=races`` (drop part), runs/eco_tests record; sign-off of
       release 1.3, runs/eco record
   * - 21
     - A spare AOI21 used through B alone had its AND term tied high, so
       its output was stuck at 0 (OAI21 at 1, AOI22 alike). Spares were
       counted in the utilisation, the SLVT share and the cell area, and 13
       spare flops were RVT where the plan said LVT. Setup at SS fell from
       +144.5 to +88.6 ps with no controlled run behind the stated cause,
       and the plan's macro clock figures predated sign-off run 6.
     - minor
     - Spare ties let each term be dropped by a metal change. Spares are
       reported apart from the cells that serve the function. The setup
       loss is traced by a build without spares on the same scripts, and
       the plan's figures come from the release run.
     - the partial-use ECO case, ``make utilisation-final`` and
       ``make check-cells-final``, runs/setup record, runs/signoff record
       (release 1.2)

Review of release 1.2
---------------------

Release 1.2 was rebuilt from a clean checkout, its final database was timed
in the static timer, its documents were read, and its RTL was probed
against the specification with directed simulations of each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - Back-to-back reads with ``rst_axi_n`` pulsed at each phase of the
       read loop. A read in flight raises ``axi_rvalid`` at ``clk_axi``
       edge 3 and hands it over at edge 4, when the AXI reset is already
       asserted. The valids and readies are registered from the reset as
       it stood before the synchroniser's output rose. B alike.
     - moderate
     - Release 1.3, metal-only ECO: the R and B valids and the AR, AW and
       W readies take the reset's next state (the synchroniser's second
       stage) into their own next state, so they fall at the edge where
       the reset asserts.
     - ``+test=races`` (axi part) and the AXI reset monitor in every run
   * - 23
     - Writes offered every cycle and ``rst_core_n`` pulsed. One write is
       taken at the edge where ``west_ready`` falls, one cycle into the
       core reset. ``rng_ready``, ``req_ready`` and ``rsp_valid`` alike.
     - moderate
     - Release 1.3, metal-only ECO: each of these four takes its domain's
       reset next state, so it falls at the edge where that reset asserts,
       and the specification counts the dropped transfers again.
     - ``+test=races`` (core and msg parts) and the port monitors in every
       run
   * - 24
     - Sign-off feeds all 27 M9 straps of each net as ideal sources along
       their length. A strap over an image-macro column carries about
       21.8 mA and drops 12 mV along itself when fed every 25 um, far more
       when fed at its ends, and the top is told neither the current nor
       the feed spacing.
     - moderate
     - The integration notes give the current of each strap and the
       largest feed spacing that keeps the drop along the straps within
       the top's share, and a drop run with feed points at that spacing
       records block and straps together.
     - the feed-point drop run, runs/grid record
   * - 25
     - The ECO sign-off configuration kept the unpatched synthesis and the
       design file of rtl/, so a functional patch could not pass
       equivalence, the rtl check or the bench. Its record row came from a
       build on three threads outside the release run, whose setup was
       35.6 ps from the release's.
     - serious
     - The metal-only mode writes a design file for the patched copies of
       rtl/ and tb/, resynthesises the patched RTL as files.synth, and the
       record row is written on the release build.
     - sign-off of release 1.3 under the ECO configuration, runs/eco
       record
   * - 26
     - u_live_2's clock climbed three tree levels past its hold target and
       is clocked about 120 ps early at SS, which gives away about 50 ps
       of write-path setup. The macro clock pins see about 110 ps of slew.
       Part of the skew growth from 37.9 to 60.2 ps is a level-4 buffer
       that two more climbs loaded.
     - moderate
     - Release 1.4: the climb stops at the level nearest its target and
       taps nothing above level 3, each tap's driver is resized after the
       macro load is added, and the macro clock buffers are sized until the
       macro pins see no more slew than the register tree's (release 1.3
       stated the figures and the traced cause in the design plan).
     - ``make macro-clocks`` in release 1.4's sign-off run, macro by
       macro, runs/layout14 and runs/macro_clocks records
   * - 27
     - The shift constraints time the clk_msg scan pins against clk_core,
       while the notes say clk_msg needs no alignment. The clk_axi window
       was derived from release 1.1's trees. The read-back never compares
       the Liberty model that a top would use with sign-off's port slack.
     - minor
     - Each scan pin is timed against the clock of the flop that it meets,
       and the notes give the shift-mode alignment of clk_msg. The window
       budget follows the measured trees. make read-views times a small
       top with the Liberty model against the block's own port timing.
     - sign-off in shift mode, ``make read-views`` and its bad case

Review of release 1.3
---------------------

Release 1.3 was rebuilt from a clean clone with ``make signoff``, its ECO
was read and its metal variant timed in the static timer, the patched RTL
was probed with directed simulations of each reset alone, and the patched
RTL and testbench were run at core periods from 0.99 to 1.111 ns. Release
1.4 fixes every row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - AR, AW and W offered every cycle and the fall of ``rst_core_n``
       swept over ten core cycles. At two phases the AXI port takes AR,
       AW and W one core cycle after ``core_rst`` asserts, and answers
       them SLVERR. The readies used the registered core reset, which
       ``clk_axi`` sees only at its next edge, and the specification
       described that behaviour against the rule that no port takes a
       transfer while the logic behind it is in reset.
     - moderate
     - Release 1.4, RTL: the AR, AW and W readies fall while a core reset
       is pending, from the synchronised pin (``clk_core`` edge 3 or 4)
       until the reset ends, six to nine core cycles before ``core_rst``.
       Where the message side is already in reset, the short path now
       waits until the request has been high for three edges, so the
       readies lead it there too. The specification's core reset table
       agrees with the general rule.
     - ``+test=races`` (coreaxi part, the fall swept over every core
       phase with AR, AW and W offered every cycle) and the AXI monitor
       in every run, which fails any AR, AW or W taken while the core
       reset is asserted. Both failed on release 1.3's RTL
       (runs/bench14 record), and sign-off's fault case restores
       release 1.3's readies.
   * - 29
     - The integration notes let ``clk_msg``'s shift edge lie 4.5 ns before
       or after ``clk_core``'s. ``scan_en``, held by case analysis, reaches
       the ``clk_msg`` flops up to 1,054 ps after the pin at SS, so with
       ``clk_msg`` 4.5 ns early it misses setup by about 420 ps, and with it
       late the ``clk_msg`` parts of chains 14 and 15 change mode one edge
       early. The shift constraints did not time ``clk_axi`` against
       ``clk_msg`` as they stated.
     - serious
     - Release 1.4: the shift constraints require ``clk_msg`` within
       3,500 ps before and 150 ps after ``clk_core``, derived from
       ``scan_en``'s slack at the ``clk_msg`` flops and the chain 14 hop,
       the notes give the top ``scan_en``'s budget against each clock, and
       ``clk_axi`` is timed against ``clk_msg`` over both windows. The
       layout's hold repair and sign-off read the same file.
     - ``make shift-window`` (``scan_en`` and the hop at both edges of the
       window, SS and FF) and its bad cases, sign-off in shift mode,
       runs/shift14 record
   * - 30
     - The races parts counted absolute core edges from the LOCK's last
       beat. The held part caught the F2 fault of the first ECO patch only
       when it ran first, and at ``+period_ns`` of 1.0, 0.999, 0.995, 0.99,
       1.005 and 1.01 ns the held and drop parts failed their coverage
       rules while every outcome was as specified. The F2 patch and the
       two races bad cases were kept nowhere as cases that must fail.
     - serious
     - Release 1.4, testbench: the races parts measure from the events
       seen in the run (the hold's release, the first checked write) and
       search for the phases that they need, in any order of the parts.
       The bench's runs include the races at 1.0 and 0.995 ns. The F2
       patch, release 1.3's AXI readies and the two drop bad cases are
       sign-off fault cases.
     - every bench run at core periods from 0.99 to 1.111 ns
       (runs/bench14 record), sign-off's fault cases
   * - 31
     - The ECO configuration's [frozen] kept no layers, the masks that the
       metal-only change rewrote (M1 to M7 and V1 to V6) were not stated,
       an untouched net (``net3074``) was rerouted by the router's clean-up,
       and no document gave the new nets' slew and load. A NOR2x1 spare
       drives the 100 um hold-window net with 166 to 219 ps of slew.
     - moderate
     - Release 1.4: [frozen] also keeps V7, M8, V8 and M9, which carry only
       the supply, the metal-only mode holds every untouched net's wires
       while the changed nets are routed and refuses any that differ
       (FLW-0992), names the masks that a change rewrites (FLW-0995), and
       reports each new and changed net's driver, loads, length,
       capacitance, slew and slack. The design plan states the 13 masks.
     - ``make eco-metal-demo`` (a demonstration change on release 1.4's
       spares through the mode, equivalence, scan shift and [frozen]) and
       ``make layout-eco-metal-fails`` (seven refusals), runs/eco14 record
   * - 32
     - ``+test=powerup`` holds ``rst_axi_n`` high from power-up and pulses it
       after the core reset ends. The unreset AXI port's request toggles
       are unknown, and in the four-state simulator the register file
       loads an unknown ``FUNC_MAP[0]``. The specification stated no
       order of the first resets.
     - minor
     - Release 1.4, specification: ``rst_axi_n`` must fall for the first
       time at least three ``clk_axi`` cycles before ``rst_core_n`` first
       rises. No register-file flag can settle an unreset AXI port in four
       states while keeping the register file listening after a core reset
       alone, so the order is a rule, and the bench keeps to it.
     - ``+test=powerup`` in the four-state simulator and in sign-off's bench

Review of the 1 GHz grade's plan and of release 1.4.1
------------------------------------------------------

Rows 33 to 36 come from the plan of the 1 GHz grade, read against the
requirements and release 1.4.1's measured paths. Rows 37 to 41 come from a
reading of release 1.4.1 as the chip team receives it: the README, the
integration notes, the SDC files, the sign-off configurations, the layout
scripts and the run records, with no flow run. Release 2.0 answers each row.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - The block's own drop share is 1.5% of the specification's 3%, and
       at 1 GHz the macros draw 2.78 and 3.34 mW. A limit of 3% on the
       block alone would pass about 1.69% on VSS, and with the chip's
       straps and feed points added the rail would exceed 3%.
     - serious
     - The locked 3% is judged on the drop with the chip's feed points
       (block and straps). Each grade's configuration holds the block's
       own drop with ideal straps to 1.5% by a goal on ``ir_drop_pct``,
       at the grade's macro power.
     - Sign-off of both grades (goal ``ir_drop_pct``), ``make
       signoff-feeds`` and ``make signoff-feeds-1ghz`` in ``make signoff``
   * - 34
     - S3 and the commit engine's phase register were budgeted from a
       logic estimate. Measured after the tree at 900 MHz they read about
       +48.6 and +46.3 ps, so about -62 and -65 ps at 1 GHz before repair.
     - moderate
     - Both are budgeted from the measured paths, and the layout is
       repaired to the 1 GHz constraints (placement, sizing, SLVT within
       its cap), with no stage added. The shadow macros' clock climb
       still aims at hold, and each step is bounded by setup into the
       macro; a target set from setup too is not built (README, open
       items).
     - ``make group-timing`` (S3 and commit phase groups at both grades),
       sign-off of the 1 GHz grade, ``make macro-clocks``
   * - 35
     - The bounds between ``clk_msg`` and ``clk_core`` (Gray pointers and
       reset handshakes) were one 900 MHz period, 1,111 ps. At 1 GHz a
       pointer bit could arrive a source period late and the reader see
       three steps ahead.
     - moderate
     - The 1 GHz functional SDC bounds them to 1,000 ps, and the shift
       SDC takes the same figure, since one shift SDC serves both grades.
     - Sign-off of the 1 GHz grade (exceptions and timing),
       ``make group-timing`` (msg to core, core to msg)
   * - 36
     - Port arithmetic at 1 GHz (east keeps 465 ps, AXI 865 ps), the
       entropy budget, the bench's period and its exact 2:1 phase, and
       the ``clk_axi`` window of the two grades were not written down.
     - minor
     - The plan and the specification state each grade's budgets. The
       entropy budget is half the core period (555 and 500 ps), the
       ``clk_axi`` window is the same in both grades, and the 1 GHz
       design file keeps the bench run at 0.995 ns, so that the message
       crossings are seen at more than one phase.
     - ``make bench-1ghz`` and ``make design-grade-check`` in ``make test``
   * - 37
     - The integration notes gave release 1.2's figures (skew 64.9 ps,
       +340.2 ps of ``scan_en`` setup at the shift window's early edge,
       a 12 ps ``scan_en`` hold for the top, the old supply stacks). A
       top that leans on 340 ps has about a fifth of the margin.
     - serious
     - Every table of the notes names the run its figures come from.
     - The notes' tables against the release run's reports
   * - 38
     - The top's drop budget was stated twice, 1.5% with the straps and
       1.41% to the feed points. A top that took the first would reach
       3.09% on VSS. The feed-point run was outside ``make signoff``.
     - moderate
     - One budget per grade: the block with ideal straps, the block and
       its straps at the stated feed spacing, and what the top keeps to
       the feed points. Both grades' feed-point drops run in ``make
       signoff`` under the sign-off command.
     - ``signoff-feeds`` and ``signoff-feeds-1ghz`` in the release run
   * - 39
     - Both sign-off modes held ``scan_en`` by case analysis, so the
       sign-off command never timed it at the scan flops, and the
       ``clk_msg`` shift window rested on the project's own script alone.
     - moderate
     - The shift SDC leaves ``scan_en`` free and gives it the tester's
       budget of 0 to 5,000 ps against ``clk_core``. The window's edges
       are the uncertainties between ``clk_core`` and ``clk_msg``, and the
       bound between the two clocks starts at the ``clk_core`` flops only,
       so ``scan_en`` is timed at every ``clk_msg`` flop at both edges.
       The views' shift SDC carries it. ``make shift-window`` stays as a
       second reading.
     - Sign-off's shift mode at both grades, ``make shift-window``
   * - 40
     - Global routing closed only with no share of M6 held back, while M6
       is the only horizontal layer over the macros and several hundred
       nets cross the east shadow stack on it. A metal-only change over a
       stack has no M6 left.
     - moderate
     - ``make stack-nets`` counts the nets over each stack, with and
       without a macro pin, and the modules at their ends. Held back by a
       tenth or a twentieth, M6 still ended global routing with edges over
       capacity on the release layout, so M6 keeps no share; the count
       and the shortfall are recorded (runs/layout20).
     - ``make stack-nets`` in ``make signoff``, runs/layout20
   * - 41
     - The ECO stage trims ``clk_axi`` against ``clk_core`` after routing
       with the delay chain at the ``clk_axi`` port, so the clock pin's
       insertion that the top balances to can move with each build, and
       the notes did not give it.
     - moderate
     - The tree builds the chain on its placement estimate; the ECO stage
       may change it by one buffer and a flavour on the extracted routes,
       because the estimate and the routes differ by more than a chain
       step. The notes give the chain's cells and its delay per corner
       from the release run.
     - ``make layout-clocks`` and the ECO log of the release run
   * - 42
     - The response builder took BAR_SHIFT from the live register while it
       built a report, one byte a core cycle. A BAR_SHIFT write after a
       flagged write had left no interface locked changed the report's
       NUMBER_OF_PAGES, or mixed two values in it, so a TSM could be given
       an MMIO range that no register state ever described.
     - serious
     - The responder holds the page shift in a register at its page step,
       beside BAR_BASE, and every other field the builder takes was
       already held from the decode.
     - ``+test=races`` (part report) at both grades, and the netlist runs
   * - 43
     - The flow's floorplan stage sets no dont-use list, so its timing
       repair could size with cells that the approved list removes. It
       did so once an endpoint of release 2.2's netlist came under the
       repair's margin.
     - serious
     - A pre-floorplan hook sets the list, as every later stage does.
     - ``make check-cells-final`` in ``make signoff``
   * - 44
     - Nothing before sign-off timed scan_en's setup in the shift mode, so
       its margin at the ``clk_msg`` flops depended on how the repairs
       happened to buffer it (+28.0 ps in release 2.0, -237.8 ps on
       release 2.2's first layout).
     - serious
     - The ECO stage reads the shift mode's worst setup and repairs it by
       size, threshold flavour and buffers to 20 ps above the bar.
     - Sign-off's shift mode at both grades, ``make shift-window``

Runs named above
----------------

Testbench runs: ``+test=workload``, ``+test=resets``, ``+test=codes``,
``+test=regs``, ``+test=review``, and from release 1.3 ``+test=races``
(parts writes, drop, held, axi, core and msg, from release 1.4
coreaxi and from release 2.2 report) with the port monitors that every run carries. Models: the pipeline model and the message
model, run by ``make model``. Layout records: runs/synthesis,
runs/placement, runs/route, runs/signoff, runs/grid, runs/crossings,
runs/views, runs/spares, runs/setup, runs/eco, runs/eco_tests,
runs/eco_review, runs/feeds, runs/macro_clocks, and from release 1.4
runs/bench14, runs/layout14, runs/shift14, runs/eco14, and from release 2.0
runs/layout20 and runs/aux_markers.
