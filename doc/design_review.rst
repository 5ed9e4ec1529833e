tdisp_engine design review
==========================

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. Each row below gives the failing case, its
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

Runs named above
----------------

Testbench runs: ``+test=workload``, ``+test=resets``, ``+test=codes``,
``+test=regs``, ``+test=review``. Models: the pipeline model and the message
model, run by ``make model``. Layout records: runs/synthesis,
runs/placement, runs/route, runs/signoff.
