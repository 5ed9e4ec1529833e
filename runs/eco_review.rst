Review of the release 1.3 patch
===============================

Release 1.3 changes the frozen release 1.2 RTL through the ECO patch of
commit b3baa24 to correct review rows 19, 20, 22 and 23. This is the review of
the release 1.3 patch. It was made from two sources only: the patch applied to
a scratch copy of the release 1.2 RTL, and the *tdisp_engine interface*
specification as of commit bd4b293. We did not read the project testbench, the
design review, the run records or any other document.

We found two faults, both in the held register write that the row 19 fix adds,
and both only when an AXI reset meets that held write. Rows 20, 22 and 23 and
the plain row 19 case behaved as the specification says in every case we
worked. The specification points that the patch does not settle are listed
after the findings.

How the review was done
-----------------------

The patch was applied with ``patch -p1`` to a copy of ``rtl/`` outside the
repository and read module by module: the reset controller and synchronisers,
``axi_port``, ``reg_file``, ``responder``, ``commit_engine``,
``message_port``, ``nonce_pool`` and ``write_checker``.

Every case below was first worked by reading. Each case marked "simulated"
was then run on a testbench of our own (``tb``, about 300 lines) in the review
build folder. The testbench drives all ports of ``tdisp_engine`` and uses the
memory models of ``rtl/models`` and a behavioural latch model for the clock
gate cell. ``clk_core`` has a 1 ns period, ``clk_axi`` 2 ns with rising edges
aligned to ``clk_core``, and ``clk_msg`` 1.73 ns at a swept phase. Each run
was one simulation of the sources in a file list, with ``tb`` as the top and
seed 1. Plusargs chose the case (``+case``), the offset (``+off``), the
variant (``+variant``) and the ``clk_msg`` phase (``+phase``). The exact
command line is kept with the tool notes (*Tools*, Excerpts). Each case was
run against the patched copy. The cases for the four rows were also run
against the release 1.2 RTL, where each check fails as the errata table says
it should, so each was seen to fail on a bad input. The
``held`` and ``dropmap`` cases test what the patch adds and have no 1.2
counterpart.

.. list-table::
   :header-rows: 1
   :widths: 14 46 13 13 14

   * - Case
     - Check
     - Runs
     - Fails on 1.2
     - Fails on 1.3
   * - ``map``
     - FUNC_MAP[3] or RID_FIRST written at every core cycle around the decode
       of a LOCK of f3. OKAY must go with the new interface locked and SLVERR
       with the old one locked.
     - 248
     - 84
     - 0
   * - ``drop``
     - ``rst_msg_n`` falls at a sweep of times around the commit. The LOCK
       must complete exactly when the commit edge is at or before the drop
       edge, and the nonce must be taken exactly when it completes.
     - 144
     - 15
     - 0
   * - ``dropmap``
     - As ``drop``, with a FUNC_MAP[3] write held behind the LOCK
     - 72
     - not run
     - 0
   * - ``resets``
     - Every port offers a transfer in every cycle while one reset (core, AXI
       or message) is pulsed. A monitor fails on any handshake at an edge
       whose preceding cycle is in that domain's reset.
     - 120
     - 82
     - 0
   * - ``rng``
     - One entropy word and one west write offered at a swept cycle around
       the core reset assertion
     - 13
     - 1
     - 0
   * - ``held``
     - A register write W1 held behind a LOCK, a short AXI reset, then a new
       write W2. Three variants of W1 and W2, see the findings.
     - 360
     - 2 of 15 (variant 2 at one phase)
     - 54

The two release 1.2 failures of ``held`` variant 2 are the row 19 fault itself
(a FUNC_MAP[3] write performed during the LOCK and answered OKAY).

Findings
--------

Both faults come from the same place. ``reg_file`` now keeps ``write_taken``
set while ``map_hold`` is high, but the AXI reset (``block``) neither clears
nor marks that write. The AXI port forgets the write at its reset and may take
a new one as soon as its readies rise. The register file then holds two writes
against one request toggle and one set of capture registers.

F1: a held write is lost when a new write arrives during the hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity: medium. A completed register write that the specification says is
performed silently disappears.

Start state: FUNC_MAP[3] = 0x8000_0005, all interfaces CONFIG_UNLOCKED, entropy
pool full. Inputs, in core cycles of the simulated run (``held``, variant 0,
``+off=6``, phase 137):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Core edge
     - Event
   * - 199
     - W1 (AW and W of FUNC_MAP[4] = 0x8000_000A) is taken while a LOCK
       request of f3 is in the request FIFO.
   * - 200
     - ``write_taken`` rises as the responder enters DECODE1 (``map_hold``
       high). W1 waits.
   * - 199 to 201
     - ``rst_axi_n`` is low for one ``clk_axi`` edge. The AXI reset asserts at
       the third ``clk_axi`` edge (core 205) for one ``clk_axi`` cycle.
       ``block`` is high from 205 to 208.
   * - 213
     - The AXI readies are up again, and W2 (FUNC_MAP[7] = 0x8000_0011) is
       taken.
   * - 214
     - ``write_new`` for W2 while W1 is still held. The capture registers now
       hold W2 (``write_word`` 0x047), and ``write_taken`` stays set.
   * - 217
     - The LOCK has written its shadow copy and the hold ends. One write is
       performed, and it is W2. W2 is answered OKAY.

The *AXI reset alone* section says that a write completed at edge 2 or earlier
and waiting behind a request "is performed once that ends". W1 was completed
before the reset and is never performed. FUNC_MAP[4] still reads 0. 22 of the
120 variant 0 runs fail in this way.

The window is from the release of a short AXI reset to the end of the hold,
so W2 must be taken within about eight ``clk_axi`` cycles of the release. Any
request holds writes through its decode. A LOCK or STOP holds them longer.

F2: a new write is answered with the held write's response
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Severity: high. A refused FUNC_MAP write is answered OKAY. This is the outcome
that row 19 was opened for (a map write answered OKAY while the LOCK locks the
old mapping), now reached through an AXI reset.

Start state as in F1. Inputs, in core cycles of the simulated run (``held``,
variant 2, ``+off=10``, phase 137):

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Core edge
     - Event
   * - 203
     - W1 (FUNC_MAP[4] = 0x8000_000A, which must be accepted) is taken during
       DECODE3 of a LOCK of f3 and is held.
   * - 209 to 212
     - A short AXI reset (``block`` high). ``write_ack`` is copied from the
       cleared ``write_req``, and the AXI port forgets W1.
   * - 217
     - The hold ends and W1 is performed. Its ``write_ack`` toggle has no
       request to answer because the AXI port was reset. At the same
       ``clk_axi`` edge W2 (FUNC_MAP[3] = 0x8000_0009) is taken. f3 names
       interface 5, which the LOCK has just locked, so W2 must be refused.
   * - 218
     - The register file captures W2.
   * - 219
     - W2 is performed and refused. At the same edge the AXI port takes the
       toggle of W1 as the answer to W2 and raises ``axi_bvalid`` with
       ``axi_bresp`` = OKAY, the response of W1. The toggle of W2 is absorbed
       at the next ``clk_axi`` edge, because ``write_wait`` is low by then.

The *AXI writes while locked* section requires that a write arriving after a
LOCK is refused with SLVERR where the locked interface forbids it. The
*AXI reset alone* section gives no response for W1. The patched RTL answers W2
with OKAY while FUNC_MAP[3] keeps 0x8000_0005 and interface 5 is locked. 16 of
the 120 variant 2 runs fail in this way. With W1 refused and W2 accepted
(variant 1), W2 is performed and answered SLVERR (16 of 120 runs).

F2 needs W2 to be taken at the ``clk_axi`` edge at which the hold ends or at
the one before it. A W2 taken earlier gives F1, and a later one is answered
correctly. The same toggle can also come from W1 being performed
after ``block`` has ended with no new write in flight. That case is harmless,
because ``write_done`` absorbs the toggle at the next ``clk_axi`` edge.

Possible repairs, not tried: mark a held write as orphaned when ``block`` is
seen, so that it is performed without a ``write_ack`` toggle, and keep
``write_seen`` (and so ``write_new``) from taking a new request while
``write_taken`` is set. The second part alone would remove F1.

Rows worked without a fault
---------------------------

Row 19, FUNC_MAP or RID_FIRST during a LOCK
   The decode reads RID_FIRST at DECODE1, the function map at DECODE2 and the
   state at DECODE3. ``map_hold`` covers DECODE1 to LOCK_WRITE. A write taken
   in the COLLECT cycle before DECODE1 is performed at the edge that starts
   DECODE1 and is seen by the decode. A write taken one cycle later waits
   until the first RESPOND cycle, after the commit point and shadow copy, and
   is then refused. Simulated (``map``) at every core cycle from 10 cycles
   before the decode to 20 after, for both registers and four ``clk_msg``
   phases. A write performed at the edge that enters DECODE1 was seen by the
   LOCK, and every later one waited for the end of the hold (for example,
   with DECODE1 in the cycle after edge 213, the last write seen was
   performed at edge 213).
   We also read the STOP path (held through STOP_OP, so the write sees
   CONFIG_UNLOCKED) and the drop paths. A drop in any DECODE step returns to
   COLLECT and releases the write. ``dropmap`` simulates a LOCK abandoned or
   completed by the drop while a write is held. An abandoned LOCK leaves the
   write performed on the unlocked state, and a LOCK completed past its point
   leaves it refused. There is one serial order in all 72 runs.

Row 19 against a core reset
   A core reset clears ``write_taken``, and ``block`` answers the write
   SLVERR as the *Core reset alone* section requires. This was read, not
   simulated.

Row 20, the drop at the end of the commit
   ``lock_drop`` is the unregistered ``drop``, so a drop sampled in ARRIVE
   (the edge before POINT) sends the commit engine to IDLE. No state write,
   nonce take or store write follows, and the responder leaves through the
   ``lock_abort`` and ``!lock_busy`` branch. A drop sampled in POINT or later
   completes the LOCK silently and takes the nonce. Drops in SNOOP, READ_LOW
   and READ_HIGH now stop the commit one cycle earlier than in 1.2, which
   changes nothing visible. Simulated (``drop``) with drops sampled in every
   commit phase. All 15 ARRIVE cases are abandoned on 1.3 and completed on
   1.2.

Row 22, AXI reset
   ``axi_rst_next`` is the synchroniser output that ``axi_rst`` registers,
   so it is high exactly in the ``clk_axi`` cycle before the reset asserts.
   The three readies and both valids fall at edge 3. A write completed at
   edge 3 flips ``write_req``, but ``block`` covers the register file from
   that edge, so the write is not performed and has no response. A write
   completed at edge 2 is performed at the core edge of ``clk_axi`` edge 3,
   with no response. The readies rise at edge 4 after the release. A one-edge
   pulse gives one cycle of ``axi_rst``, and the readies stay low through it.
   Simulated (``resets``, AXI variants).

Row 23, core and message resets
   ``core_rst_next`` reproduces the next-state logic of ``core_rst`` in all
   four sequence states and in the message-reset shortcut, so ``west_ready``
   and ``rng_ready`` fall at the edge where the core reset asserts. The
   override is written after the image-clear branch, so a reset starting at
   the end of the clear also wins. ``req_ready`` and ``rsp_valid`` fall at
   ``clk_msg`` edge 3. Simulated (``resets`` and ``rng``). On 1.2 the
   monitors caught a west write in reset in 40 runs, an AXI handshake in 31,
   a message beat in 11 and an entropy word in 1. On 1.3 they caught none.

Specification points the patch leaves open
------------------------------------------

1. The commit point is defined between two accepted writes, but the drop rule
   of the *Message reset alone* section compares it with a ``clk_core`` edge.
   In the patched RTL the state changes at the edge that ends POINT (call it
   P). The first write checked against the new image is accepted at P-1, and a
   drop sampled at P-1 abandons the LOCK. A testbench that places the commit
   point by verdicts, between the writes of P-2 and P-1, and reads P-1 as
   "the drop edge after the commit point" would expect completion. The
   section should name the edge, for example "the edge at which the
   interface state becomes CONFIG_LOCKED".
2. The *AXI writes while locked* section holds writes during the decode and
   during a LOCK or STOP. ``map_hold`` also covers START_READ, START_COMPARE
   and START_OP, but not START_CHECK or START_SETTLE, so a write may wait or
   pass in the middle of a START. This is harmless for ordering, but the
   section does not state it.
3. The same section quotes about 16 core cycles after the last beat for the
   hold. In our ``map`` runs DECODE1 started 3 core cycles after the last
   beat was taken, and in the ``held`` traces the hold ended 16 cycles after
   DECODE1, about 19 cycles after the beat. The figure fits only if "about" allows
   for the request FIFO crossing.
4. The *AXI reset alone* section promises that a held write is performed after
   the reset, but says nothing about a write taken after the release while
   the first still waits. That is the gap behind F1 and F2.
5. The *Resets* section says that no port accepts a transfer while the logic
   behind it is in reset. The *Core reset alone* table lets the AXI readies
   fall only at the next ``clk_axi`` edge, so AR, AW or W can be taken in the
   first one or two core cycles of the core reset and are then answered
   SLVERR. The patch keeps this behaviour. The general rule should exempt it,
   or the AXI readies should also use ``core_rst_next``.
6. The *Ports* section gives the reset value as the value during the reset,
   but at the edge where the message or AXI reset asserts, ``rsp_keep``,
   ``rsp_last``, ``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` can still load
   a new value while their valid is forced low. They reach 0 one edge later,
   which matches the edge 4 of the *Power-up* table but not the wording of the
   *Ports* section.
7. A report reads BAR_BASE and BAR_SHIFT after its decode, outside the hold,
   and relies on "refused while locked". An interface that a flagged write
   moved to ERROR after DECODE3 no longer counts as locked, so a BAR write can
   land between the report's decision and its page computation. The
   specification promises a serial order only for LOCK and STOP, so this is
   not a fault against it. It is noted because it is the same kind of order
   question as row 19. This was read, not simulated.

Not checked
-----------

We did not read the clock constraints. After the hold, ``write_ack`` can
toggle at any ``clk_core`` edge, so the path from the register file to the
``clk_axi`` flops is a single core cycle. Release 1.2 already had such
toggles at core reset. We did not run the project testbench, synthesis,
equivalence or sign-off on the patch. The power-up case and clock-domain
crossings with late-resolving synchronisers were read, not simulated. Our
``clk_msg`` phase sweep only moves the drop by whole core cycles.
