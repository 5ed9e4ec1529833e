tdisp_engine design plan
========================

``tdisp_engine`` is the TDISP interface-security engine on the PCIe host
interface of the NIC. Every host configuration and MMIO write crosses it from
west to east in exactly six core cycles and leaves with a verdict. A write that
changes a locked field of an interface in CONFIG_LOCKED or RUN is flagged and
moves that interface to ERROR. On the north edge the engine answers the TDISP
requests of the SPDM session engine for its 64 interfaces, and on the south
edge it has an AXI4-Lite control port and an entropy input.

The block is flat, one level under the top module ``tdisp_engine``, on ASAP7
with the yield-approved cell list. One layout is signed off in two speed
grades, 900 MHz and 1 GHz, at SS, 0.63 V, 100 C (Speed grade 1 GHz).
It holds nine SRAM macros and about 50,000 placed cells. What the ports do is
specified in the interface specification (tdisp_engine interface). This plan
says how the block is built, where it sits on the die, and why it fits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Module
     - Clock
     - Contents
   * - ``write_checker``
     - core
     - The S0 to S6 pipeline, decode, compare and verdict, and the image
       clear after reset. It contains ``wbuf`` and ``commit_engine``.
   * - ``wbuf``
     - core
     - Ring of ``WB_DEPTH`` entries that holds each write's payload from S1
       until the east registers take it.
   * - ``commit_engine``
     - core
     - Snapshot register, commit reads of the live bank, copy into the shadow
       bank.
   * - ``state_engine``
     - core
     - 64 interface states of 2 bits, with one ordered write port.
   * - ``responder``
     - core, msg
     - Request checks and sequencing. It contains the two ``async_fifo``,
       ``message_port`` (the ``clk_msg`` side of both streams),
       ``response_builder``, ``nonce_pool`` and ``report_store``.
   * - ``reg_file``
     - core
     - Registers of the control port, error capture.
   * - ``axi_port``
     - axi
     - AXI4-Lite channel registers.
   * - ``reset_ctrl``
     - all
     - Reset synchronisers (``reset_sync``) and the core reset sequence.
   * - ``ram_image``
     - core
     - Wrapper of one ``fakeregfile_128x64``. Instances ``u_live_0`` to
       ``u_live_3`` and ``u_shadow_0`` to ``u_shadow_3``.
   * - ``ram_nonce``
     - core
     - Wrapper of the ``fakeram7_64x256``, instance ``u_nonce``.

The macros are instantiated directly in ``tdisp_engine``, so that their leaf
names are ``u_live_0/u_macro`` and so on, and the floorplan scripts find them
by those names. Clock gates are only instantiated through ``clock_gate``, and
synchronisers only through ``sync_cell``.

Clocks
~~~~~~

``clk_core`` runs everything that decides, at 1.111 ns in the 900 MHz grade
and 1.000 ns in the 1 GHz grade. ``clk_axi`` is ``clk_core``
divided by two outside the block with aligned rising edges, so the AXI channel
registers talk to the register file over a synchronous crossing and need no
synchroniser. ``clk_msg`` runs at 2.0 ns in both grades. It is asynchronous,
and only the outer sides of the two message FIFOs run on it. Every crossing between ``clk_msg`` and ``clk_core``
goes through a Gray-coded FIFO pointer, a ``sync_cell`` or a handshake built
from them.

Checker pipeline
----------------

A write accepted at edge n is in the S0 registers after edge n and in the east
registers after edge n+6. No stage ever stalls, and the east side has no
ready, so the latency is exactly six cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - West input registers, clock-gated on accept. At the end of S0 the
       payload (kind, address, requester ID, data, strobes) is written into
       ring entry ``tail``.
   * - S1
     - Function index from the address (configuration: routing ID minus
       RID_FIRST, MMIO: the VF BAR window), block match.
   * - S2
     - Function-to-interface map, interface state with bypass, care mask
       (strobes AND lock mask of each dword AND locked), shadow read address
       {iface, block} and one read enable per slice, commit tag (earlier or
       later). The data and care mask are registered for S3.
   * - S3
     - Compare. Flagged is the OR of ((image XOR data) AND care) over 256
       bits, where image is the shadow output or the snapshot register. The
       verdict is registered.
   * - S4
     - Verdict to the state engine (ERROR) and to the error capture. The
       entry is written into the live bank if it is lockable.
   * - S5
     - Only the entry index. The ring entry is read into the east registers.
   * - S6
     - East output registers.

S3 holds the path named in the requirements' known risks: shadow macro
output, a 256-bit masked compare and a registered verdict in one cycle. Every
other input of S3 (data, care mask, image select) is registered in S2. Each
write sees every state change made by the writes and commits ahead of it. A
flagged write writes ERROR from S4, so the writes then in S3 and S2 would have
looked up the old state. Two small bypasses from S4 and S5 carry the flagged
interface into S3, where a write to the same interface is treated as unchecked.

Memories and row layout
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Instances
     - Macro
     - Contents
     - Write port
     - Read port
   * - ``u_live_0`` .. ``u_live_3``
     - fakeregfile_128x64
     - live image, slice k
     - lockable writes from S4, image clear
     - commit reads
   * - ``u_shadow_0`` .. ``u_shadow_3``
     - fakeregfile_128x64
     - locked image, slice k
     - commit copy, image clear
     - checker in S2 and S3, report
   * - ``u_nonce``
     - fakeram7_64x256
     - start nonce, row i for interface i
     - lock
     - START compare

A row is {iface[5:0], block}, so interface i owns rows 2i (block 0, dwords 0
to 7) and 2i+1 (block 1, dwords 8 to 15). Slice k holds dwords 2k and 2k+1 of
the row, which are bits 64k+63:64k of the 256-bit write. A write covers one
32-byte block, so it touches one row in each of the four slices. Each shadow
slice has its own read enable, driven in S2 from its 64 bits of the care mask,
which leaves the slices a write does not care about free for a report.

A macro never reads and writes one row in the same cycle. Two-port cells
with both word lines of one row open lose static noise margin, as explained
in *Robust Design of Embedded SRAM on Deep-Submicron Low-Power SoC*,
Chapter 5, Section 5.2. The live bank meets this in the commit reads (below)
and the shadow bank in the copy, where the checker reads no row that is being
written.

The kit's simulation models of these macros have the wrong ports or none, so
the project has its own models, written from the LEF pin lists. They start
with a non-zero pattern so that a missing image clear shows in simulation. The
macros' Liberty is typical only. Timing through them carries a 10% derate,
and every figure below that rests on it is an estimate.

After the core reset ends, ``write_checker`` writes zero into rows 0 to 127
of all eight image macros at once (the live banks through ``wbuf``'s write
port), one row a cycle (128 cycles).
``west_ready`` and ``rng_ready`` stay low until it has finished.

Write buffer
------------

``wbuf`` is a ring of ``WB_DEPTH`` entries. An entry holds kind, address,
requester ID, data and strobes (369 bits). The write is put into entry
``tail`` at the end of S0 and stays there until the east registers take it at
the end of S5. The stages carry only the entry index (5 bits, enough for 24
entries), the row and a few control bits, and the ring replaces the payload
copies that the stages would otherwise need. The ring has three read ports:
S2 reads the data for the compare register, S4 the payload for the live write
and the error capture, and S5 the payload for the east registers. The live
write port has its own registers for the data, mask and row (520 flops).

The occupancy is the number of writes in S1 to S5, at most five. The smallest
legal depth, 8, already covers it, so ``WB_DEPTH`` defaults to 8, and no
accepted write can find the ring full. ``west_ready`` never falls for the
buffer at any legal depth (8 to 24). A deeper ring only adds area: each entry
is 369 flops and widens the three read multiplexers, about 190 um2 and 750
cells an entry.

The entry in S4, when lockable, is written into the four live macros, each
slice with a 64-bit mask from the strobes. The only exception is the merge
that a commit read needs (below).

Lock commit
-----------

The responder starts a commit of interface i after a LOCK request has passed
its checks (state CONFIG_UNLOCKED, a full nonce in the pool). One commit runs
at a time. The snapshot register holds 512 bits (rows 2i and 2i+1) and 64
byte flags ``own``.

1. Snoop start (cycle R0). The ``own`` flags are cleared. From R0 on, every
   earlier-tagged lockable write to interface i in S3 merges its strobed
   bytes into the snapshot and sets their ``own`` flags.
2. Reads. Row 2i and then row 2i+1 of the live bank are read, each in a cycle
   after R0 in which the live write port does not write that row. If the S4
   entry names that row and the S3 entry names it too, the read takes the
   cycle and the S4 entry is held and written one cycle later together with
   the S3 entry, merged byte by byte with the younger winning. If only the S4
   entry names the row, the read waits one cycle. The read data arrive in the
   next cycle, and only the bytes without an ``own`` flag take them. A write
   in S3 in that same cycle has priority over both.
3. Commit point. Only when both rows are in the snapshot does the commit
   engine ask the state engine to set interface i to CONFIG_LOCKED. The
   writes that saw the old state in S2 are earlier writes and are merged from
   S3, each before the next write reaches S3. The first write that sees
   CONFIG_LOCKED in S2 is the first later write. Later writes to i are
   compared in S3 against the snapshot register, and never read the shadow
   rows of i, until the copy has ended.
4. Copy. In the cycle after the last earlier write has left S3, the snapshot
   is written into shadow rows 2i and 2i+1, one row a cycle.
5. The responder writes the nonce into ``u_nonce`` row i, stores the MMIO
   reporting offset and the NO_FW_UPDATE flag of i in ``report_store``, and
   sends LOCK_INTERFACE_RESPONSE.

Because a read waits at most one cycle and the merge never adds a live write,
a commit never costs a write slot, and ``west_ready`` stays high through it.
The commit engine steps through snoop start (R0), one read cycle for each row
(each possibly delayed by one cycle), one cycle for the data to arrive, and
the commit point, so the commit point falls four to six cycles after R0. The
copy takes the three cycles after it: one in which the last earlier write is
merged from S3, then one for each row.

State engine
------------

``state_engine`` keeps 64 states of 2 bits (0 CONFIG_UNLOCKED, 1
CONFIG_LOCKED, 2 RUN, 3 ERROR), reset to 0. Each interface has one write port
a cycle, and its writers are applied in a fixed order:

1. Checker ERROR from S4, applied only if the state is 1 or 2.
2. The responder or commit transition of the same cycle, evaluated on the
   result of step 1. LOCK (the commit point) applies only from 0, START only
   from 1 (to 2), and STOP always (to 0).

A LOCK or START that does not apply is reported back in the same cycle, and
the responder then answers INVALID_INTERFACE_STATE. ``any_locked`` is an OR
over the 64 registered states, so it lines up with the state view, and it
gates the register refusals.

A write that was flagged ahead of a START in the stream can still be in S3 or
S4 when START writes RUN, and its ERROR then lands one or two cycles later.
The responder therefore waits two cycles after START's state write and
answers from the state it then reads: ERROR gives INVALID_INTERFACE_STATE,
anything else START_INTERFACE_RESPONSE. A write that saw RUN in S2 writes its
ERROR no earlier than the third cycle, so it never turns a START into a
refusal. The message model found this race; the model and the ``review``
run cover it.

Responder
---------

The request FIFO (``clk_msg`` to ``clk_core``) and the response FIFO
(``clk_core`` to ``clk_msg``) each hold 8 entries of 145 bits (last, keep,
data), with Gray-coded pointers and the storage written in the source domain.
The responder runs on ``clk_core`` and handles one request at a time. It
collects up to four beats (64 bytes), drains anything longer to its last
beat, runs the checks in the order of the interface specification, and
builds the response beat by beat into the response FIFO.

The interface report needs shadow rows 2i and 2i+1. The responder asks for a
row, and the checker serves it in a cycle where the slices it needs are idle
or already read for the same row. The checker always comes first, so the
report never lowers ``west_ready``. If a row is not served within 256 core
cycles, the answer is TDISP_ERROR BUSY. The bound keeps a report from waiting
forever behind a stream of full-strobe writes to other locked interfaces.
``report_store`` keeps, for each interface, the 64-bit MMIO reporting offset
and the NO_FW_UPDATE flag given at lock, since the report needs them long
after the LOCK request has gone.

``nonce_pool`` collects four 64-bit words from the entropy port into one
256-bit nonce. A LOCK takes it, and the pool then refills.

Resets
------

Each domain has its own reset pin, and each can be asserted alone. A pin is
synchronised into its domain by ``reset_sync``: two ``sync_cell`` flops and a
registered output, so the domain's reset changes at the third edge of its
clock after the pin changes, both ways. Registers use it synchronously,
because ASAP7 scan flops have no asynchronous reset. The interface
specification lists what each port does. The steps and their cycles are
these.

Core reset alone
~~~~~~~~~~~~~~~~

``reset_ctrl`` sequences the core reset so that nothing is taken that the
core would then forget.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Step
     - Cycles
   * - ``rst_core_n`` seen in ``clk_core``, stop request raised
     - ``clk_core`` edges 3 and 4 after the pin falls
   * - AXI readies fall (``core_rst_pending``, from the synchronised pin
       until the reset ends), so no AR, AW or W is taken in the reset
     - the ``clk_axi`` edge among ``clk_core`` edges 3 and 4, six to nine
       core cycles before ``core_rst`` rises (seven to nine at 1 GHz)
   * - stop request through ``sync_cell`` into ``clk_msg``, then ``req_ready``
       falls, a started response is closed, acknowledge raised
     - ``clk_msg`` edges 1 to 3 after the request
   * - acknowledge through ``sync_cell`` into ``clk_core``, then ``core_rst``
       rises, and ``west_ready`` and ``rng_ready`` fall with it
     - ``clk_core`` edges 1 to 3 after the acknowledge, 10 to 12 edges after
       the pin falls (11 or 12 at 1 GHz)
   * - core registers reset: the pipeline and its last seven writes
       dropped, held AXI accesses answered SLVERR by the register file
     - next ``clk_core`` edge
   * - reset held
     - at least 16 ``clk_core`` cycles, and until the pin has risen
   * - ``rst_core_n`` released, ``core_rst`` falls together with the stop
       request (the leave edge L)
     - ``clk_core`` edge 4 after the pin rises, or later when the message
       reset overlaps (below)
   * - AXI readies rise
     - next ``clk_axi`` edge (L+1 or L+2)
   * - FIFO flushes finish, ``req_ready`` rises, rest of a cut request
       discarded up to its ``req_last``
     - 15.1 to 17.1 ns after L at 900 MHz, 15 to 17 ns at 1 GHz (23.1 and
       23 ns with late synchronisers)
   * - image clear, rows 0 to 127 of all eight image macros
     - ``clk_core`` edges L+1 to L+128
   * - ``west_ready`` rises, then ``rng_ready``
     - ``clk_core`` edges L+128 and L+129

A core reset, once started, always runs to its end, so any pulse that spans
two ``clk_core`` edges gives a complete reset. When the message side is
already in reset, no handshake is needed, and ``core_rst`` rises at
``clk_core`` edge 6 after the pin falls, once the synchronised request has
been high for three edges, so that the AXI readies still fall at least one
``clk_axi`` cycle ahead of it (design review, row 28). A shorter pulse waits
for the acknowledge. When the message reset reaches the core while
``core_rst`` waits for the acknowledge and the request is still high,
``core_rst`` rises at the next ``clk_core`` edge, and not before edge 6.

This short path has priority over the reset state and reloads the 16-cycle
count at every edge at which it holds, also while the core is in reset. So
when the message reset is seen in the core domain while the synchronised
request is high, the core leaves reset 16 cycles after the earlier of
``clk_core`` edge 3 after the pin rises (where the request falls) and the
edge at which the end of the message reset reaches the core (the second
``clk_core`` edge after ``clk_msg`` edge 3 after ``rst_msg_n`` rises), and not
before edge 4. When both pins rise together, L is edge 19.

In the run state a new request is taken only while the previous reset's
acknowledge is low, and no request is kept. The acknowledge is low again 5
to 7 ``clk_core`` cycles after L, or up to 10 with late synchronisers, once
the fall of the stop request has crossed to ``clk_msg`` and back. A pulse
whose synchronised request ends before then is lost, and one that outlasts
it starts late, so ``rst_core_n`` must stay high until 8 ns after L.

Message reset alone
~~~~~~~~~~~~~~~~~~~

``msg_rst`` rises at the third ``clk_msg`` edge, and ``req_ready`` and
``rsp_valid`` are low after the fourth. Both FIFOs start their flush at that
edge. The reset also reaches ``clk_core`` through a ``sync_cell`` two or three
edges later, where the responder drops its partial request and any response
not yet sent, and asks a running commit to stop. A commit before its commit
point stops and leaves the state unchanged. One past it completes, with the
nonce and the stored offset, and the responder then sends nothing. Each FIFO
is flushed by a request and acknowledge between its two domains, so that a
pointer returns to zero only while the other side reads nothing. The request
FIFO's write side is held until the acknowledge has gone back down, which
puts ``req_ready`` high at the ninth ``clk_msg`` edge after the pin rises,
or at the 13th after it fell if that is later. The west, east, AXI and
entropy ports carry on.

AXI reset alone
~~~~~~~~~~~~~~~

``axi_rst`` rises at the third ``clk_axi`` edge, and every AXI ready and valid
is low after the fourth. The register file sees ``axi_rst`` directly, since
the two clocks are synchronous, and from the third edge on answers every
outstanding access itself, so a write whose request toggle flips at that edge
is not performed. The answers go nowhere because the channel registers are in
reset, and one extra core cycle of blocking keeps the toggle's return to
zero from being read as a new access. The readies rise at the fourth
``clk_axi`` edge after the pin rises.

Sizes
-----

Flops
~~~~~

The flops are counted from the RTL by elaboration. Every flop is counted as
a scan flop (SDFHx1, 0.365 um2), since scan is inserted before the core is
sized.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Module
     - Flops
     - Area (um2)
   * - ``report_store``, 64 x 53 (offset bits 63:12 and the flag) and its
       read register
     - 3,445
     - 1,256
   * - ``wbuf``, 8 x 369, live write registers and pointer
     - 3,245
     - 1,183
   * - ``async_fifo`` x 2, 8 x 145, pointers and synchronisers
     - 2,412
     - 879
   * - ``write_checker``: S0, S1 to S5 control, S2 data and care, east
       registers
     - 1,410
     - 514
   * - ``reg_file`` (lock masks 512, map 448)
     - 1,264
     - 461
   * - ``responder`` with its response builder and message port
     - 1,247
     - 455
   * - ``commit_engine``: snapshot 512 + 64, control
     - 591
     - 215
   * - ``nonce_pool``
     - 268
     - 98
   * - ``state_engine``
     - 129
     - 47
   * - ``axi_port``
     - 110
     - 40
   * - ``reset_ctrl``
     - 22
     - 8
   * - Total
     - 14,143
     - 5,155

Cell area and count
~~~~~~~~~~~~~~~~~~~

The logic between the flops is estimated unit by unit: the three 8-way read
ports of the ring (about 600 um2), the 64-way report store and
register read multiplexers (490 um2), the responder's checks, response
multiplexer and report address arithmetic (410 um2), the compare (145 um2),
snapshot merge and commit control (150 um2), decode, map and state look-up
and care mask (230 um2), and about 300 um2 of FIFO, state, AXI and control
logic. That is 2,325 um2, 2,900 um2 with a quarter added for synthesis
buffering, and 63 um2 for the 240 clock gates. With the flops, the cells at
first synthesis come to about 8,120 um2.

The cells added after placement are estimated separately. Every macro input
needs up to five BUFx2 for hold at the fast corner, because the kit's hold
delay cells are off the approved list. With 80 hold-critical inputs on each
shadow macro (its mask is tied), 144 on each live macro and 264 on the nonce
macro, that is 1,160 inputs and at most 5,800 buffers (423 um2). Flop-to-flop
hold adds about 3,600 buffers (262 um2), the clock tree about 770 buffers and
the ``scan_en`` tree about 460 (126 um2 together), and the port buffers about
1,250 (91 um2). The placed cells then come to about 9,000 um2.

The count is about 14,100 flops, 29,000 logic and synthesis buffer cells,
5,900 to 9,400 hold buffers and 2,500 tree and port buffers, so 51,500 to
55,000 placed cells, against the 50,000 planned. The first synthesis and the first placement replace
these estimates.

As built, the block has 45,330 cells (sign-off run 4). Most of the hold
buffers in the estimate were for scan hops between flops on different clock
leaves; with the chains stitched again by leaf after the tree, the whole
block needs 1,636 hold buffers. The 50,000 of the specification was an
estimate, so nothing is added to reach it, and ``WB_DEPTH`` stays at 8.

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 8
     - 2,247
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1
     - 1,556
   * - Total
     -
     - 9
     - 3,803

Core outline
~~~~~~~~~~~~

At 54% starting utilisation of cells and macros, 8,120 + 3,803 = 11,923 um2
needs 22,080 um2, which at 1.4:1 is 176 by 126 um. We start the floorplan at
180 by 128 um (23,040 um2, 52% by this estimate), to keep two points in hand
for the error of the logic estimate. The first synthesis fixes the
outline at exactly 54%. With the hold, tree and port buffers the placed
utilisation then comes to about 58%.

Floorplan
---------

The data flow sets the floorplan. Writes enter at the west edge, are checked
against the shadow bank near the west, wait in the buffer in the middle,
update the live bank near the east, and leave at the east edge. Coordinates
below are for the 180 by 128 um first outline, with x from the west edge and
y from the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Region
     - x (um)
     - Contents
   * - Input
     - 0 to 27 (15%)
     - Port buffers, S0 to S2: decode, map and state look-up, care mask.
       Beside the shadow bank it narrows to 0 to 21.
   * - Shadow bank
     - 23.3 to 56.0 (centre 22%)
     - 2 x 2 cluster. The west column is mirrored so that both columns' pin
       edges face a 16 um shared channel holding the S2 to S3 registers, the
       slice compares and, at its centre, the verdict register.
   * - Buffer
     - 58 to 122 (64 um, 68 um between the macro edges)
     - Write buffer ring, commit engine, snapshot register at the west side
       beside the shadow channel, S3 to S5 control, state engine.
   * - Live bank
     - 124.1 to 157.8 (centre 78%)
     - 2 x 2 cluster, both columns with their pins to the west, so the west
       column's write pins face the buffer. The east column's pins face a 17
       um channel between the columns, fed over the west column on M5 and M6.
   * - Output
     - 162 to 180 (10%)
     - S6, east registers and port buffers.
   * - Responder
     - 58 to 122, north
     - Nonce macro at x 73.4 to 106.7, flush with the north edge, pins to the
       west, clear of both banks' x ranges. Responder logic west of it.
       The request FIFO in the band north of the shadow bank, the response
       FIFO and the report store in the bands north and south of the live
       bank.
   * - Control
     - 20 to 80, south
     - Register file, AXI channel registers and nonce pool, in the band south
       of the shadow bank and the buffer. The lock masks and map are read by
       S2 in the input region next to it.

Both banks span y 30.4 to 97.6 (two macros of 33.6 um), centred on the core,
which leaves bands of 28 um above and below them. The payload that passes a
bank (369 bits into the buffer, 369 bits from the ring to the east registers)
runs in these bands and over the macros on M6, since the macros block only
M1 to M4.

Taking the cell estimate by column, with the macros, their halos and their
channels removed, the logic is evenly spread:

.. list-table::
   :header-rows: 1
   :widths: 18 20 44 18

   * - Column
     - Free area (um2)
     - Cells (um2, with their hold buffers)
     - Utilisation
   * - x 0 to 58
     - 5,750
     - input 470, shadow channel 490, control 870, request FIFO 550
     - 42%
   * - x 58 to 122
     - 6,420
     - buffer and state 2,560, responder 970, nonce hold 100
     - 57%
   * - x 122 to 180
     - 5,750
     - live channel 160, output 160, response FIFO 550, report store 1,670
     - 44%

Flop-to-flop hold, tree and port buffers add about 2 points everywhere.

As built
~~~~~~~~

The first layout keeps this arrangement with a few measured changes. The core
is 175.392 by 125.28 um (1.400:1) inside a die of 179.712 by 129.6 um, with
its corners on a 2.16 um grid that is a multiple of both the row height and
the M4 pitch. Both banks span y 28.08 to 98.4. The shadow channel is 12.97
um between the facing pin edges, and the live columns stand 7 um apart, with
a soft blockage between them that keeps the gap for hold buffers. Each macro
column is moved, within eight sites, so that its pin edge lies just inside
an M5 track: with the pins off phase, the router's only via site was inside
the pin, against the macro's own M4 supply stripes. Halos are 1.08 um (one
row). A placement region first kept the snapshot register and its merge
logic east of the shadow bank; it put all of their traffic across one seam
and across the east shadow stack, and dropping it cut the wire length by 3%
and most of the global-route overflow. Putting the S3 compare registers into
the shadow channel was also tried and tripled the overflow, because their
inputs then had to come in from the south. The lower and upper macros of
each stack stand 3.12 um apart (2.16 um asked for, then put on the M4 pin
grid), a gap in which the rows are cut over the stacks, so it has no rail
stacks there and adds M2 and M4 to the M6 that crosses the macros.

Halos and channels
~~~~~~~~~~~~~~~~~~

The fakeregfile and fakeram pins are all on one edge, on M4, at a 0.144 um
pitch. Each image macro has 144 inputs on its 33.6 um pin edge, and each
input can need five BUFx2 (0.073 um2) for hold, so a pin edge needs room for
about 53 um2 of buffers next to it. The shadow channel serves four macros,
but only 80 inputs of each need hold buffers (117 um2), and it also holds the
S2 to S3 registers and the compare (375 um2). We make it 16 um wide, with a
halo of 1 um on each pin edge, so its rows are 14 um long and get tap cells.
It then holds 940 um2 of rows for 490 um2 of cells, 52%. Since release
1.4.1 a soft blockage keeps global placement out of the shadow channel, as
the live channel's has since release 1.2; legalisation, the clock tree and
the repairs still use it, and its hold buffers go there. Without it global
placement filled the channel with the responder's buffer segments, whose
other cells lay east of the east shadow stack, so that 386 of the 679 nets
crossing that stack on M6 only passed through (run record Release 1.4.1,
The compare channel). The live channel
serves only the east column's pins (105 um2 of hold buffers and the write
data repeaters), so its width is set by the tap rule rather than by area: 17
um, with 1 um of halo on the pin edge and 2 um on the back of the west column.
The west column's hold buffers sit at the east edge of the buffer region.
Halos are 2 um on every other macro edge.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 12 34 14 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span
   * - west
     - M4
     - ``west_*``
     - 371
     - 107 um at 0.288 um (every sixth track) of 128 um
   * - east
     - M4
     - ``east_*``
     - 372
     - 107 um at 0.288 um of 128 um
   * - north
     - M5
     - ``req_*`` (147), ``rsp_*`` (147)
     - 294
     - two groups of 42 um at 0.288 um, west and east of the nonce macro
   * - south
     - M5
     - ``axi_*`` (106), ``rng_*`` (66), clocks, resets, ``scan_*``,
       ``test_mode`` (40)
     - 212
     - 61 um at 0.288 um of 180 um

M4 runs east-west and M5 north-south at a 0.048 um pitch, so each edge has
2,666 (west, east) or 3,750 (north, south) tracks, and every pin group uses
one track in six. ``clk_core`` sits at the south centre, with two empty
tracks on each side of every clock pin. The AXI and entropy pins sit under
the control region, and the scan pins east of the centre.

Timing budgets
--------------

S3 compare
~~~~~~~~~~

The S3 path at SS with LVT cells, each cell at 20 ps input slew and about
2 fF load, with the 5% derate on cells. The macro figures rest on the
typical-only Liberty and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - ps
   * - Shadow clock-to-output, 218 typical with 10% derate
     - 240
   * - Macro pin to slice logic, one BUFx2 and wire
     - 30
   * - Image select, snapshot or shadow (AO22x1)
     - 40
   * - XOR2x1 with the data
     - 34
   * - Care mask, NAND2x1
     - 25
   * - Slice OR of 64 bits, four levels of NAND3x1 and NOR3x1
     - 109
   * - Repeater to the verdict register at the channel centre
     - 30
   * - Four slices and the verdict, three levels of NAND2x1 and NOR2x1
     - 70
   * - Verdict flop setup (SDFHx1)
     - 43
   * - Clock skew, macro to verdict flop
     - 30
   * - Total
     - 651
   * - Available at 900 MHz, 1,111 less 35 uncertainty
     - 1,076
   * - Slack at 900 MHz (estimate)
     - 425
   * - Available at 1 GHz, 1,000 less 35 uncertainty
     - 965
   * - Slack at 1 GHz (estimate)
     - 314

Without the three-input AND-OR terms and the four-input NAND and NOR (all
fractional drives), the OR tree takes seven inverting levels instead of five,
and the care AND can't be folded into its first level. In RVT the logic part
grows by about a third, from 338 to about 440 ps, which still leaves about
320 ps. Even if the real macro at SS were half again as slow as
the typical figure, S3 would keep more than 200 ps.

The S2 path to the shadow read address is the next tightest. It runs through
the map look-up (a 64-way multiplexer), the state look-up with its bypass, the
care mask and a 64-bit OR per slice to the read enable, then through up to
five hold buffers to the macro pin: about 840 ps with 35 ps of uncertainty
and 30 ps of skew, against 1,111 ps, or 1,000 ps at 1 GHz. The shadow
macros' clock may be scheduled early for S3 only by less than the remaining
S2 slack, about 200 ps at 900 MHz and about 95 ps at 1 GHz.

Ports
~~~~~

Budgets are counted from the mean clock arrival at the port registers. The
port registers must lie within 30 ps of that mean. The delays outside are
those of logic and wires outside the block, so they stay the same in both
grades, and the 1 GHz grade takes its 111 ps from the inside.

.. list-table::
   :header-rows: 1
   :widths: 26 18 14 14 14 14

   * - Ports
     - Clock
     - Outside
     - Inside, 900 MHz
     - Inside, 1 GHz
     - Source
   * - ``west_*`` in, ``west_ready`` out
     - ``clk_core``
     - 450 ps
     - 626 ps
     - 515 ps
     - requirement
   * - ``east_*`` out
     - ``clk_core``
     - 500 ps
     - 576 ps
     - 465 ps
     - requirement
   * - ``req_*``, ``rsp_*``
     - ``clk_msg``
     - 800 ps
     - 1,165 ps
     - 1,165 ps
     - requirement
   * - ``axi_*``
     - ``clk_axi``
     - 1,100 ps
     - 1,087 ps
     - 865 ps
     - requirement
   * - ``rng_*`` in and out
     - ``clk_core``
     - half the period, 555 ps and 500 ps
     - 521 ps
     - 465 ps
     - this plan
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - tester, shift at 100 MHz
     - 5 ns (50%)
     - 4,965 ps
     - 4,965 ps
     - this plan

The inside figures are the period less the delay outside and the 35 ps of
setup uncertainty. Minimum delays are 0 on every port. The entropy source is
another block of the chip on the core clock, so we give it half the period on
each side. Its pins sit under the control region, about 20 um from the nonce
pool, which leaves one buffer and the wire the inside figure above. The scan
ports get half of the shift period. ``test_mode`` is held by case analysis in
each sign-off mode (0 in ``func``, 1 in ``shift``). ``scan_en`` is held at 0
in ``func`` only. In ``shift`` it is timed at every scan flop against its 0 to
5,000 ps after ``clk_core``, with ``clk_msg`` at both edges of its shift
window (Clock tree and scan). The flow's own constraints leave both pins free
so that shift paths get hold repair. The three reset inputs are asynchronous.
Each keeps a bound of one core period (1,111 ps, or 1,000 ps at 1 GHz) to the
first flop of its synchroniser, a maximum delay that ignores clock latency,
with no hold check.

Every input, the clock ports included, is driven by BUFx2_ASAP7_75t_R, and
every output drives 5 fF.

AXI crossing
~~~~~~~~~~~~

``clk_axi`` has the period of two ``clk_core`` cycles and aligned rising
edges. Paths between the AXI channel registers and the register file get one
core period: core to AXI from the core edge in the middle of an AXI cycle to
the next AXI edge, and AXI to core from an AXI edge to the next core edge. The
``clk_core`` tree will have about 300 ps of insertion at the register file,
against 60 to 90 ps for a small ``clk_axi`` tree left to itself. We build the
``clk_axi`` tree with its insertion at the channel registers matched to the
mean ``clk_core`` arrival at the register file, within a few picoseconds. A
chain of BUFx2 at the ``clk_axi`` root does this at the tree, on the
placement estimate. One such buffer is 19 ps at SS and 11 ps at FF, so the
ECO stage trims the chain on the extracted routes, by one buffer more or
less and by the flavour of some of its buffers, until the worse corner is
closest.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Setup, either direction (ps)
     - 900 MHz
     - 1 GHz
   * - Period
     - 1,111
     - 1,000
   * - Uncertainty
     - -35
     - -35
   * - Skew between the trees
     - -32
     - -32
   * - Clock-to-output and setup (SDFHx1, SS)
     - -110
     - -110
   * - Left for logic and wire
     - 934
     - 823

For hold, the launching flop's clock-to-output at the fast corner (about
40 ps with the wire) must cover 8 ps of uncertainty, 32 ps of skew and the
capture flop's hold time. That leaves about one hold buffer for each crossing
bit, against seven or eight if the trees were 210 to 240 ps apart.

The skew between the trees is the top's window at the pins plus the block's
own mismatch, ``clk_axi`` at the AXI channel registers less ``clk_core`` at
the register file. The top may bring ``clk_axi`` to its pin up to 27 ps
after ``clk_core`` or 26 ps before it, and the constraints time every path
between the two clocks over that window in both modes, as an uncertainty
between the two clocks on top of their own. The window was set on release
1.1's trees, whose mismatch of -3.8 ps at SS and +2.8 ps at FF kept both
sides within 30 ps. On the layout of release 1.2, which release 1.3 keeps,
the mismatch is late at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ``clk_axi`` against ``clk_core`` (ps)
     - SS
     - FF
     - Late side
     - Early side
   * - Clock report, router's extraction
     - +2.8
     - +4.3
     - 27 + 4.3 = 31.3
     - 26 - 2.8 = 23.2
   * - Sign-off's extraction
     - +0.6
     - +2.8
     - 27 + 2.8 = 29.8
     - 26 - 0.6 = 25.4

The budget between the trees is therefore 32 ps with ``clk_axi`` late and
26 ps with it early, and the window given to the top stays as it was. The
clock report's bound of 30 ps holds the block's own mismatch, not the sum.
Sign-off times the real trees with the window on top, so the budget is
only the plan's estimate. Sign-off's worst crossing hold at FF is +14.3 ps
from ``clk_axi`` to ``clk_core`` and +15.2 ps the other way, in both modes.

The figures come from one build of release 1.2's layout, ``make
layout-eco`` on b3baa24 (base and ECO variants). The clock report is
``make layout-clocks`` at b3baa24 on its ECO variant. Sign-off's figures
are the mean clock arrivals that ``signoff run --only
slack,sdc,constrained,exceptions`` writes for the same registers on that
build at f14bc04, and the crossing slack is ``scripts/crossing_slack.py``
on that run (run record View read-back against sign-off, section Release
1.3).

Power grid
----------

Signals route on M1 to M7, and power stays off those layers except where
it must pass through them. The supply straps run on M8 and M9 only, and
both strap layers are pins of the block. Below M8 there are only the
standard-cell rails (M1 and M2), the macros' own M4 supply stripes, and via
stacks whose pads on M3 to M7 are shorter than 1 um. The floorplan check
refuses any supply metal longer than 1 um on M3 to M7, pieces that overlap
on one line counted together.

Straps
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Layer
     - Straps
     - Why
   * - M9
     - 0.8 um, 6.48 um a net, VDD and VSS 3.24 um apart, north to south
     - The chip's grid lands here, and each 8.36 um image macro is crossed
       by a whole strap of each net.
   * - M8
     - 0.822 um under each M9 strap, its length or a little more, V8
       arrays of 5 x 3 cuts
       at every stack
     - M8 carries no signals, so the straps run north to south under M9.
       The deck passes a V7 only where its west or east edge lies on an M8
       edge, which on these straps is the long edge. The width is set by
       the stacks' outer pad ends. Neighbouring straps stand 2.418 um
       apart, more than the 1 um that M8.S.8 wants beside a long edge.

The generator's channel strap between ``u_live_0`` and ``u_live_1``, 0.54 um
from the next M9 strap, is taken away (M9 wants 1 um there), and the rails
of that channel are fed by the stacks of the straps beside it.

Stacks
~~~~~~

A stack joins a rail or a macro stripe to the M8 strap above it. Its cuts
keep a pitch of 0.114 um. On M3 and M5 each cut gets a finger as wide as
itself, because the deck wants that of a cut under a vertical layer. On M6
the cuts pair into pads with a V5 at each end, the only place where the
deck passes a V5 under a horizontal layer. Each pad row sits on an M6
track. A pad 54 nm high is wide metal to the kit, which wants 72 nm rather
than 32 nm between such a shape and a wire, so it closes its own track and
one on each side (two on each side half way between tracks, where release
1.2 put it). Over the macros, where M6 is the only horizontal layer, the
pads are 32 nm high since release 1.4.1, an M6 wire's width, as the kit's
own vias draw M6, and close their own track only. The core keeps the 54 nm
pads: the deck's coded check for V5.M6.AUX.2 passes a V5 only with M6
beyond both its horizontal edges, and at wire height every core stack's V5
cuts became markers (run record Release 1.4.1). Above the pads an M7 plate on each side of the strap centre takes a
V6 at each of its two ends (the deck passes a V6 only flush with an M7 end)
and four V7 cuts along the M8 strap's edge. A V6 needs 11 nm of M6 on two
opposite sides, and under a pad no higher than the cut it takes them at the
pad's ends: over the macros a pad end that holds a V6 reaches 11 nm past
it, and its V5 column moves 11 nm out with it.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Stack
     - Where
     - Cuts (V2 to V4, V5, V6, V7, V8)
     - Pads
   * - Core
     - every rail under every strap of its net, 0.54 um apart along a strap
     - 4, 4, 4, 8, 15
     - one pad and a plate of 0.138 um on each side
   * - Macro
     - one stack for three stripes of a net (2.304 um apart), under every
       strap that covers the stripes
     - V4 8 on the middle stripe and 4 on each outer one; 8, 4, 8, 15
     - two pads under a plate of 0.366 um on each side, M5 fingers of at
       most 0.96 um to the outer stripes

Over a macro the pad rows of VSS sit on the track nearest 0.128 um above
their middle stripe, and those of VDD on the track nearest 0.128 um below
it, never farther out, so that the rows of the two nets tend to share gcell
rows. Where two or more straps of a net cross one macro, they take every
other group of three stripes each, so that every stripe keeps one stack.
That applies to the VDD stripes of ``u_shadow_0`` and ``u_shadow_2`` and to
the nonce macro. A strap that covers the stripes with less than 11 nm to
spare beyond the outer cuts gets no macro stacks: the VSS strap at the east
edge of ``u_shadow_1`` and ``u_shadow_3`` and the VDD strap at the west
edge of ``u_live_1`` and ``u_live_3``.

Drop budget
~~~~~~~~~~~

The drop is judged at the typical corner (0.7 V), so the block's half of
3% is 10.5 mV on each rail. Sign-off feeds each net over its M9 pin shapes
and uses the workload's power (76.6 mW in sign-off run 8, 65.3 mW of it in
the macros, from their typical-only Liberty, so the drop is an estimate). It
places a macro's current on each of its stripes at the macro's centre line,
about 0.24 mA a stripe for an image macro, and the core cells' current, a
few microamperes a stack, on the rails. The drop therefore gathers over the
macros, along each stripe from the centre line to the nearest strap and up
the stack.

With the kit's resistances (V4 and V5 11.8 ohm a cut, V6 and V7 8.2 ohm,
V8 6.3 ohm, M4 20.3 ohm/um and M5 19.3 ohm/um at minimum width), a macro
stack adds up as follows for the worst stripe of a group:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Resistance (ohm)
     - Current (mA)
     - Drop (mV)
   * - V4 (4 cuts) and M5 (4 fingers of 0.78 um) of an outer stripe
     - 6.7
     - 0.24
     - 1.6
   * - V5 (8), V6 (4), V7 (8), V8 (15)
     - 5.0
     - 0.73
     - 3.6
   * - M4 stripe of 0.096 um, 0.1 to 3.2 um from the centre line to the
       stack that feeds it
     - 0.5 to 16.3
     - 0.24
     - 0.1 to 4.0
   * - Sum
     -
     -
     - 5.3 to 9.2

That is 0.8% to 1.3%, inside 1.5%. The far end of that range belongs to
the VDD stripes of ``u_shadow_0`` and ``u_shadow_2`` that are fed by the
strap 3.2 um west of the centre line. A stack for every two stripes would
save about 2.3 mV, but needs 44 pad rows over each image macro instead of
30, and global routing then overflowed (below).

Sign-off takes the M9 straps as ideal supplies, so the drop along them
falls in the chip's half. A strap fed at points s apart, with a load of i
per unit length between them, drops i r s^2 / 8 at the middle. Sign-off's
drop run sets M9 to 0.401 ohm/sq, a little above the 0.356 ohm/sq of the
kit's extraction rules (Extraction Rules for OpenRCX, section Metal 9
RESOVER: 8.89 ohm/um at the 0.04 um minimum width), and we size with the
larger. A macro strap carries 21.8 mA (Integration notes, Measured figures),
all of it drawn over the 67.2 um of the two macros it crosses, so i is
0.32 mA/um. A strap of width w with feeds s apart then keeps within
10.5 mV when w is at least i x 0.401 ohm x s^2 / (8 x 10.5 mV).

With the 0.8 um strap this gives s at most 22.7 um, which we round down to
three strap pitches, 19.44 um, so that the feeds form a square grid with
the straps. At that spacing the strap needs 0.58 um, and 0.8 um leaves a
quarter of the drop in hand. Feeds every four pitches (25.92 um) would need
a 1.04 um strap. Laid along the worst strap, the V8 currents of sign-off's
drop run give 7.5 mV on M9 alone at 19.44 um and 13.2 mV at 25.92 um
(``scripts/strap_drop.py``). The M8 strap below shares the current: in
sign-off's run fed at 19.44 um the V8 currents put 4.3 mV along the worst
M9 strap, and block and straps together read 1.59% (run record Drop with
feed points on the M9 straps).

Track cost
~~~~~~~~~~

Over the image macros M6 is the only horizontal signal layer, and every
pad row closes one of the 525 M6 tracks across the macro (three in release
1.4; in the core a pad row still closes three). Fifteen rows a net close 30 tracks, 6% of M6 there, against 90 in
release 1.4. Release 1.1 closed 66 with 22 rows on track centres, and
release 1.2, with its rows half way between tracks, closed 120, although
its plan counted 60. M5, the vertical signal layer
over the macros, loses eight of the 17 tracks in a strap's column over up
to 0.96 um of every 2.3 um.

The wires that cross the east shadow stack (``u_shadow_1`` and
``u_shadow_3``) fill M6 there more than anywhere else. In the global route
of the release 1.4 baseline about 850 wires cross it, against about 350
over the west shadow stack, because the pins of all four shadow macros
face the compare channel while their write data come from the buffer
region and their read data go to it. That is seven in each 0.57 um gcell
row on average, against eight tracks that global routing counted free in a
row without a pad in release 1.4, so any row that a pad row cut was short.
Release 1.4.1 frees two tracks in every pad row over the macros, keeps the compare channel
free of cells that only pass through (Halos and channels) and lets global
routing count all of M6: no cell or macro has a pin on M6, and the pads are
counted as blockages track by track. About 680 wires then cross the stack,
348 of them with a shadow macro pin.

In the core the stacks repeat every 0.54 um along each strap. Each closes
three M6 tracks in the 0.822 um strap column, about six of its 13 M7 tracks
over 0.4 um, one M4 track over 0.16 um on each side, and four short M3
fingers. The 53 strap columns take 44 um of the core's 175 um width, so
the core gives up about 12% of its M7 tracks to the grid, as in release
1.1, where the M7 fingers ran the whole length of each column.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Grid
     - VDD drop
     - VSS drop
     - Gcell edges over the adjusted capacity (first route)
   * - release 1.1: M7 and M5 fingers below M8
     - 1.46%
     - 1.49%
     - 4
   * - two stripes a stack, six columns
     - 1.22%
     - 1.25%
     - 8
   * - three stripes a stack, six columns
     - 1.36%
     - 1.50%
     - 3 to 9
   * - two stripes a stack, shared between straps
     - not run
     - not run
     - 22
   * - three stripes a stack, eight columns and M7 plates (release 1.2)
     - 1.21%
     - 1.13%
     - 6
   * - the same, pads on the M6 tracks (release 1.4)
     - 1.21%
     - 1.13%
     - 4
   * - the same, pads over the macros at wire height (release 1.4.1, this
       grid), with the compare channel empty and M6 counted whole
     - 1.21%
     - 1.13%
     - 0

The worst nodes are the centres of ``u_shadow_0`` (VDD, 8.5 mV) and
``u_shadow_1`` (VSS, 7.9 mV). The last row is run 2 of the run record
Layout of release 1.4, on the folded RTL, whose baseline with release
1.2's pads ended its first global routes with 11 edges over. The four
edges left lie in the pad rows of the VSS strap just inside the pin edge
of ``u_shadow_1`` and ``u_shadow_3``, each one track over and with free
tracks, and three remain after the repairs. Detailed routing ends clean.
They stayed until fewer wires crossed the east shadow stack (Track cost).
Release 1.4.1's sign-off run 15 ended every global route pass with no edge
over capacity, with the drop unchanged (run record Release 1.4.1).

The run records of the power grid (Power grid on M8 and M9 only, M6 pads
on the tracks) give the builds behind each row.

Clock tree and scan
-------------------

``clk_core`` enters at the south centre and feeds one tree for the registers
and the macro clock pins. The macros' clock pins are hung on the register
tree after it is built, rather than on a separate macro tree, each through
a buffer of its own. That buffer then moves along the tree until the macro
is clocked early enough for the 50 ps hold of its inputs, but never so far
that a path into it sets the block's worst setup (Macro clocks and skew,
below). With BUFx12 buffers and clock wires on M5, about 300 ps of
insertion is expected. The S0 and S6
port registers must lie within 30 ps of the mean arrival. ``clk_msg`` gets
its own small tree for the outer sides of the FIFOs, and ``clk_axi`` the
matched tree above.

Clock gates are only instantiated through ``clock_gate``, which holds one
ICGx1_ASAP7_75t_R with its test enable on ``test_mode``. In test every gate is
open. The main gated groups are the S0 and east registers (on a valid write),
the ring entries (on their write), the snapshot, the FIFO entries, the report
store entries and the register groups of the register file.

Every register is on a scan chain except the first stage of each
synchroniser, and no chain ends on one. In sign-off run 8 that leaves
14,222 flops of the function, which with the 56 spare flops (Spare cells)
make 14,278 on 16 chains of 892 or 893 flops, balanced to within one flop.
Each chain is ordered by clock so that it changes clock at most once, with
a lockup latch (DLLx1) at the change. With about 1,360 ``clk_msg`` and 111
``clk_axi`` flops, one chain holds only ``clk_msg`` flops, and two chains
change clock and need one latch each (chains 0 and 14 in run 8). ASAP7's
scan flop SDFHx1 has only an inverted output, so every chain inverts between
flops, and the scan shift simulation accounts for that. ``scan_en`` reaches
every scan flop through its own buffer tree, about 460 BUFx4 at a fanout
of 32.

The tester changes ``scan_en`` 0 to 5,000 ps after ``clk_core``, and the top
may bring ``clk_msg`` to its pin up to 3,500 ps before or 150 ps after
``clk_core`` while the chains shift (design review, row 29). The ``clk_msg``
flops lie in the north, far from the pin, so they see ``scan_en`` last. The
shift constraints therefore time ``scan_en`` at every scan flop with the
window's two edges as the uncertainties between ``clk_core`` and
``clk_msg``: setup with ``clk_msg`` 3,500 ps early, hold with it 150 ps late.
``make shift-window`` reads the same window a second time on the routed
layout, one corner a session. The flow's constraints leave ``scan_en``'s
setup out, so the repairs before routing buffer it for load and slew alone,
and the ECO stage repairs its setup in the shift mode, by size, threshold
flavour and buffers, to 20 ps above the bar.

Macro clocks and skew
~~~~~~~~~~~~~~~~~~~~~

A macro's clock pins are taken off the clock net before the tree is
built, and ``flow/cts.tcl`` hangs them on the finished register tree.
Each macro gets its own buffer on the net that feeds the parent of the
leaf buffer nearest its clock pins, so that the macro starts out clocked
with the registers around it. Four rules then apply, in this order:

* Slew. An image macro has two clock pins of 25 fF each. The buffer is
  sized up from BUFx6f until those pins see no more slew than the slowest
  register clock pin, on the placement estimate. The image macros take
  BUFx16f, and the nonce macro, with one pin, keeps BUFx6f.
* Hold target. Hold into a macro's inputs should reach the repair margin
  and 5 ps (15 ps), because the routed extraction can take a few
  picoseconds away. A macro short of it climbs one tree level at a time.
  A level costs 40 to 50 ps of clock at SS, so the climb ends on the level
  whose hold lies nearest the target, and the hold repair makes up a
  shortfall. A macro that starts well above the target steps down
  towards its nearest leaf for as long as that brings it nearer.
* Level. No macro buffer taps a net above level 3 (the port's first
  buffer drives level 1). Higher up, a macro shares only the trunk with
  the registers it talks to, and a step there moved ``u_live_2`` of
  release 1.2 120 ps ahead of the registers.
* Driver. A macro buffer loads its tap as much as a few register leaves
  do, and the registers under that tap then arrive late. Each tap driver
  is sized up to the smallest cell whose delay comes within 1 ps of its
  delay without the macro buffer.

A step that would put a path into a macro below the block's worst setup
is taken back. For the shadow macros this is the bound that the 1 GHz
grade cares about, since their write and read address paths are the
deepest paths into a macro.

The release 1.4 layout (run 2 of the run record Layout of release 1.4,
``make macro-clocks`` on sign-off's extraction of the ECO variant) gives:

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 14 12 11 11

   * - Macro
     - Hung on
     - Arrival SS / FF (ps)
     - Lead SS / FF (ps)
     - Slew SS (ps)
     - Setup in, SS (ps)
     - Hold in, FF (ps)
   * - ``u_live_0``
     - ``clkbuf_4_14_0_clk_core`` (L4)
     - 222.2 / 120.3
     - +69.5 / +40.9
     - 39.2
     - +242.9
     - +28.8
   * - ``u_live_1``
     - ``clkbuf_4_20__f_clk_core`` (L4)
     - 242.5 / 137.5
     - +49.1 / +23.8
     - 39.2
     - +250.1
     - +15.3
   * - ``u_live_2``
     - ``clkbuf_4_17__f_clk_core`` (L4)
     - 234.6 / 133.8
     - +57.1 / +27.5
     - 38.9
     - +233.0
     - +18.6
   * - ``u_live_3``
     - ``clkbuf_4_18__f_clk_core`` (L4)
     - 230.7 / 131.9
     - +60.9 / +29.3
     - 39.1
     - +228.0
     - +17.8
   * - ``u_shadow_0``
     - ``clkbuf_leaf_23_clk_core`` (L5)
     - 273.8 / 155.6
     - +17.9 / +5.7
     - 40.2
     - +190.9
     - +20.6
   * - ``u_shadow_1``
     - ``clkbuf_6_3__f_clk_core`` (L6)
     - 303.2 / 171.3
     - -11.5 / -10.0
     - 41.7
     - +207.4
     - +12.2
   * - ``u_shadow_2``
     - ``clkbuf_6_7__f_clk_core`` (L6)
     - 298.2 / 168.7
     - -6.6 / -7.4
     - 40.0
     - +197.6
     - +20.6
   * - ``u_shadow_3``
     - ``clkbuf_6_5__f_clk_core`` (L6)
     - 296.4 / 168.0
     - -4.7 / -6.7
     - 39.1
     - +209.5
     - +19.2
   * - ``u_nonce``
     - ``clkbuf_leaf_27_clk_core`` (L5)
     - 270.4 / 151.7
     - +21.2 / +9.6
     - 43.8
     - +436.8
     - +13.7

Arrival is taken midway between early and late at the ``rclk`` pin (an
image macro's ``wclk`` lies within 0.7 ps of it), and the lead is the mean
``clk_core`` register arrival less the macro's. The 12,834 ``clk_core``
registers arrive from 273.5 to 306.6 ps at SS, mean 291.6 ps, and from
146.3 to 175.9 ps at FF, so the skew is 33.1 ps at SS and 29.7 ps at FF.
Their clock pins see at most 46.2 ps of slew at SS, and the macro pins
38.9 to 43.8 ps.

For comparison, the baseline build of the same RTL with release 1.3's
hook hung ``u_live_0`` on a level-3 buffer 97.4 ps ahead of the registers
(+38.7 ps of hold into it at FF), drove the macro pins with 82 to 84 ps
of slew, and had 42.0 ps of skew at SS. Both ends of the skew are now
register branches: the write buffer's entry 1 behind its clock gate, and
the register file's read data behind ``u_read_answer_gate``, one cell
deeper.

The worst setup paths into the macros are logic, not the clock: into
``u_shadow_0`` its read address from the state engine through the map and
state look-up, into ``u_live_0`` its write enable from the commit engine.
They are repaired only to the 100 ps aim, so they vary from build to
build. At a 1.0 ns period the shadow macros' +190.9 ps would leave about
80 ps if nothing else moved.

Speed grade 1 GHz
-----------------

Release 2.0 adds a 1 GHz grade to the 900 MHz one. We build one layout and
sign it off twice, once with the 900 MHz functional constraints and once
with the 1 GHz ones, each beside the one shift constraint file. No pipeline
stage is added, so a write still takes exactly six core cycles, and the
interface specification holds in both grades with the figures it gives for
each.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Budget
     - 900 MHz
     - 1 GHz
   * - ``clk_core``, ``clk_axi``, ``clk_msg`` periods
     - 1,111, 2,222, 2,000 ps
     - 1,000, 2,000, 2,000 ps
   * - Shift mode, all three clocks
     - 10 ns
     - 10 ns
   * - Uncertainty, setup and hold
     - 35 and 8 ps
     - 35 and 8 ps
   * - Port delays outside (west 450, east 500, messages 800, AXI 1,100)
     - as listed
     - the same
   * - Entropy port, half the core period
     - 555 ps
     - 500 ps
   * - Inside the block at SS: west input, east output, AXI port path
     - 626, 576, 1,087 ps
     - 515, 465, 865 ps
   * - ``clk_msg`` to and from ``clk_core``, reset pins (functional mode)
     - 1,111 ps
     - 1,000 ps
   * - The same in the shift mode
     - 1,000 ps
     - 1,000 ps
   * - ``clk_axi`` window at the pins
     - 27 ps late, 26 ps early
     - the same
   * - Setup across the window, ``clk_axi`` late and early
     - 1,049 and 1,050 ps
     - 938 and 939 ps
   * - Macro power, image macro and nonce macro
     - 2.5 and 3.0 mW
     - 2.78 and 3.34 mW

The port delays outside are delays of logic and wires outside the block,
which a faster clock does not shorten, so the 1 GHz grade takes its 111 ps
out of the inside figures. The window of ``clk_axi`` is the top's, so it
stays, and the budget across it shrinks by the same 111 ps. The bounds
between ``clk_msg`` and ``clk_core`` keep the rule that a Gray pointer's
bits reach their synchronisers within one capture edge of each other, so
they follow the core period. One shift constraint file serves both grades,
so its bounds take the tighter 1 GHz figure. The shift window of
``clk_msg`` and the budget of ``scan_en`` do not depend on the grade.

Where the timing closes
~~~~~~~~~~~~~~~~~~~~~~~

The layout is built to the faster grade. Synthesis, placement, the clock
tree, the repairs at global routing and the ECO stage all read the 1 GHz
functional constraints, through the flow's own constraint file. Every
budget of the 900 MHz grade is the same or longer on the same layout, and
hold does not depend on the period, so the 900 MHz sign-off passes where
the 1 GHz one does. Both are at SS, 0.63 V, 100 C for setup and at FF for
hold.

The paths that set the 1 GHz grade are those that the estimates above
leave shortest: the S2 read address into the shadow macros (about 95 ps
in hand), paths into the shadow macros whose clock climbs only for hold
(Macro clocks and skew), the S3 compare (about 314 ps), the entropy port
(465 ps inside for one buffer and the wire) and the AXI crossing (823 ps
for logic and wire). The repairs aim at the 1 GHz figures, and the shadow
macros' climb should take setup into them as a second bound (design
review, row 34).

The drop share
~~~~~~~~~~~~~~

The block keeps to 1.5% of the 3% with ideal supplies on its M9 straps in
both grades, at TT with the workload run at the grade's core period and the
grade's macro power. A ninth more macro power is a ninth more current on
each macro strap, about 24.2 mA in place of 21.8 mA. By the rule of Drop
budget, a 0.8 um strap then keeps its drop between feeds within 10.5 mV
for feeds up to about 21.6 um apart, so the feed grid of three strap
pitches (19.44 um) serves both grades. The drop with those feeds is judged
against the 3% in each grade, by ``signoff/tdisp_engine_feeds.toml`` and
``signoff/tdisp_engine_1ghz_feeds.toml``. The share itself is a goal on
``ir_drop_pct``, as in release 1.4. Each grade's configuration includes the
locked limits of its grade, which set the bar at 3%. Included files add up
without overriding one another, and ``[limits]`` tightens a bar only against
the command's own default.

Cell list
---------

A script builds the approved cell list from the installed kit's LEF and
Liberty at build time. It removes:

* every fractional-drive logic cell (a name with ``xp``, or a ``p`` between
  digits, such as ``x1p5``),
* every AND-OR and OR-AND cell (AO, AOI, OA, OAI) with a three-input term,
* the full-adder and majority cells.

Tie, tap and filler cells stay, and nothing is added or relaxed. Synthesis,
placement, the clock tree, repair and ECOs all draw only from this list. This
is why there are no 4-input NAND or NOR gates (their only drives are
fractional) and no hold-delay cells, and why hold is fixed with BUFx2. A check
of the final netlist shows no instance off the list and an SLVT share of at
most 32% of the instances that serve the function, with the spare cells
counted apart.

Spare cells
-----------

After release, a fix of the control logic can still be made in the metal
layers alone, as long as the gates it needs are already on the die. The
block therefore carries spare gates and spare scan flops from the approved
list, placed in small groups near the logic that is most likely to change
and spread thinly over the rest of the standard-cell area.

ECO plan
~~~~~~~~

We size the spares from the fixes we expect, not from the cell count. The
kinds of fix follow the review cases (tdisp_engine design review) and the
race described under State engine: a rule of the interface state, a
response that waits for a state to settle, a register refusal and a
condition of the verdict. Written in gates of the approved list, a late fix
of each kind needs about this much.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Likely change
     - Gates
     - Flops
   * - ``state_engine``
     - a transition gains or loses a condition (STOP refused from ERROR,
       say), on the shared write-port logic
     - 4 to 6
     - 0
   * - ``responder``
     - a check added or moved, an error code corrected, a wait stretched by
       one cycle
     - 6 to 8
     - 1
   * - ``reg_file``
     - a write refused in another state, or a status bit that sets and
       clears
     - 4 to 6
     - 1
   * - verdict (``write_checker`` S2 to S5)
     - a kind of write left out of the compare, qualified in S3 and carried
       to S4
     - 4 to 6
     - 2

A patch must find its cells close to the logic it changes, so that its new
wires stay short, and it must find the right types, since a fix of eight
gates may need three NAND2 and no NOR2. Each of the four units gets three
groups near it, which is 54 gates and 6 flops: two fixes of the largest kind
with every type still in hand. The rest of the block (the write buffer, the
commit engine, the FIFOs and the AXI port) gets one group at each point of
a 4 by 4 grid over the core, about 44 by 31 um apart, so that no cell lies
much more than 27 um from a group.

Groups and count
~~~~~~~~~~~~~~~~

Every group holds the same 22 cells, all LVT from the approved list.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Cell
     - Per group
     - Inputs tied to
   * - SDFHx1 (scan flop)
     - 2
     - D low, SE on ``scan_en``, SI on the chain
   * - NAND2x1, NOR2x1
     - 3 each
     - high (NAND), low (NOR)
   * - INVx1
     - 2
     - low
   * - BUFx2, NAND3x1, NOR3x1, AND2x2, OR2x2, XOR2x1, XNOR2x1
     - 1 each
     - high (NAND3, AND2), low (the rest)
   * - AOI21x1, OAI21x1, AOI22x1
     - 1 each
     - low (AOI21, AOI22), high (OAI21)
   * - TIELOx1, TIEHIx1
     - 1 each
     - the group's two tie nets

A spare is often used in part, so every input is tied to the value that
takes it, or its term, out of the function. NAND and AND inputs are tied
high and NOR and OR inputs low. Every AOI input is tied low, so each AND
term reads 0 and leaves the NOR alone, and every OAI input is tied high,
so each OR term reads 1 and leaves the NAND alone. A patch drops a term by
leaving its inputs as they are, and the gate still works. An AOI21 used
through B alone is an inverter, used through A1 and A2 alone a NAND2, and
an OAI21 used through A1 and A2 alone is a NOR2. To use one input of a
term, the patch moves the term's other input to the group's other tie net
(for an AOI21 with A1 alone, A2 goes to ``spare_<region>_<index>_tie1``).
Release 1.1 tied the AND terms of an AOI high, which held an AOI21 used
through B at 0.

28 groups make 560 spare gates and flops and 56 tie cells, 616 cells in
all, or 1.4% of the 45,330 placed cells of release 1.0. They are counted
apart from the cells that serve the function wherever cells are counted.
The cell check gives the SLVT share of the function's cells and the
spares' flavours on their own line, the utilisation check gives the spares'
area and the utilisation without them, and the scan simulation counts
the spare flops on the chains apart.

Placement and scan
~~~~~~~~~~~~~~~~~~

The spares are created after the full global placement
(``POST_GLOBAL_PLACE_TCL``), so the global placement of the function is
the one it would have without them, and the legaliser, the clock tree and every repair
after it see them. The unit groups are found by register name: the
``u_state_engine`` registers, the responder's and the register file's own
control registers (not their storage arrays), and the checker's S2 to S5
control and verdict registers. Each unit is cut west to east into three
parts with equal numbers of registers, and a group goes to the median
register of each part. A group that would land in a macro or its halo is
moved to the nearest clear point, and every group then takes the emptiest
4 um bin within 8 um, so the legaliser finds it room nearby.

Gates and tie cells are ``dont_touch``, so that repair neither removes nor
resizes them, and so are the tie nets, so that repair leaves the ties as
they are. Spare flops become ``dont_touch`` only once the clock tree is
built, because the tree builder stops on a ``dont_touch`` sink
(ODB-0370). In release 1.1 they never did, and the repair after the tree
made all 56 of them RVT (13 in an earlier build). It swapped them for
area on their one path, the chain hop, which says nothing of how a fix
will use them. A spare flop therefore stays LVT like the rest of its
group, and the cell check refuses a spare of any other flavour.

A spare flop is clocked by ``clk_core`` from the ungated root, so the tree
builder balances it with its neighbours and a later fix can use it at once.
It has no reset, as no scan flop of the kit has one, and its D input is tied
low, so in the functional mode it holds 0 after the first edge. Its only
output is QN, which therefore reads 1 in the functional mode and carries
the chain's data in the shift mode, since the same net is the SI input of
the next flop on the chain. It takes
``scan_en`` on SE like every other flop and goes on the chains, which are
stitched again in band order once the spares are in and by clock leaf after
the tree, so the 56 spare flops spread over all chains, which stay balanced
to within one flop with their two lockup latches. A spare flop that a fix
later uses is therefore already scanned, and the chains need no metal
change. The chains grow from 14,222 to 14,278 flops, 892 or 893 a chain
in sign-off run 8, and a shift pass takes four cycles more (965).

Metal-only ECO
~~~~~~~~~~~~~~

An ECO is kept in a folder of its own (``eco/``, or the one that
``ECO_DIR`` names) with two files: ``metal.tcl``, the patch for the
layout, and ``rtl.patch``, the same change to the RTL as a diff against
``rtl/`` with paths from the project's root, empty when the function is
kept. ``make layout-eco-metal`` maps the patch onto the free spares of the
released block, which is the ECO variant of the base build, and routes
only what changed (``flow/eco.tcl`` with ``ECO_MODE=metal``). The result
is the ``metal`` flow variant, with its own results, logs and reports. The
target then runs three checks on it, each into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Against
   * - scan shift simulation
     - the chains of the metal variant's DEF
   * - equivalence of the final netlist
     - a copy of ``rtl/`` with the ECO's diff applied (``rtl/`` itself is
       never edited)
   * - the sign-off command, whole, under the ECO's own configuration
       (``signoff/tdisp_engine_eco.toml``)
     - the locked limits and the project's settings, as for the release,
       and a ``[frozen]`` table against the released layout: base layers,
       placement, clock tree, ports, pins and outline unchanged

Once a metal variant exists, ``make layout-views`` builds the hand-off
views from it. Hold repair stays the default mode of ``flow/eco.tcl``.

The patch is a short list of edits in Tcl, such as this one, which drives
a new net ``eco_stop`` from a spare NAND2 near the state registers and
hands it to an existing pin:

::

   spare eco_stop NAND2x1 {u_state_engine/state[7]$_DFF_P_} {A NET_A B NET_B Y eco_stop}
   connect CELL PIN eco_stop

.. list-table::
   :header-rows: 1

   * - Command
     - Edit
   * - ``spare NAME CELL NEAR {PIN NET ...}``
     - the free spare of CELL nearest to the instance NEAR takes the
       function NAME with each listed pin on its net, and the other inputs
       stay tied. It returns the spare's instance name.
   * - ``connect INST PIN NET``
     - a pin of a placed cell moves to another net
   * - ``disconnect INST PIN``
     - an output leaves its net
   * - ``net_of INST PIN``
     - the name of the net on a pin

Only a net whose name starts with ``eco_`` is created, so a misspelt net
name stops the run. A spare is free while its output is unloaded and its
data inputs are still tied. A spare flop is used by moving its D input to
the fix's net and adding loads to its QN net
(``connect LOAD PIN [net_of $flop QN]``). QN itself never moves, because
that net carries the chain to the next flop's SI.

The mode stops with an error, before anything is routed, on any of these:

.. list-table::
   :header-rows: 1

   * - Refused
     - Message
   * - no free spare of the cell asked for
     - FLW-0982
   * - an instance or net that does not exist
     - FLW-0981
   * - a QN, SI, SE or CLK pin of any scan flop moved off its net
     - FLW-0988
   * - an input of a cell that the patch touched, or on a net that it
       touched, without a driver
     - FLW-0989
   * - a touched net with no driver or more than one
     - FLW-0990
   * - a cell added, moved or resized
     - FLW-0986

``make layout-eco-metal-fails`` runs one bad patch
(``tests/cases/eco_metal_*.tcl``) for each of FLW-0982, FLW-0988, FLW-0989
and FLW-0990, and requires each to be refused with its own message. The touched nets lose
their wires and are routed again incrementally, and every other net keeps
its wires (Metal-only changes from release 1.4).

Metal-only changes from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change leaves the transistors, the cells and the fill where
they are and rewrites only interconnect. The question for the mask shop is
which interconnect masks, and the answer is set by where the spares' pins
and the signal wires can be. Every ASAP7 cell has its pins on M1, so a
spare that takes a function gets new M1 and V1 at each pin that leaves its
tie net, and the tie net and the old net lose theirs. Signals are routed on
M2 to M7 (M1 only for pin access), so the new and changed wires can also
touch every mask from M2 to M7 and the cuts V2 to V6 between them. The
supply straps on M8 and M9, the cuts V7 and V8 that join them to the
stacks, and everything below M1 stay as released.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - In a metal-only change
   * - wells, active, gate, V0
     - never rewritten (base layers)
   * - M1, V1
     - rewritten wherever a spare's pin or a changed net's pin is joined
   * - M2 to M7, V2 to V6
     - rewritten along the new and changed nets' wires
   * - V7, M8, V8, M9
     - never rewritten, since they carry only the supply

A change should therefore be planned and priced as 13 masks (M1 to M7 and
V1 to V6), even when the router happens to keep a change on fewer layers.
Release 1.3's ECO is the example: its 30 new and 35 changed nets used M1 to
M7 and VIA12 to VIA67, so it rewrote all 13. The mode names the masks that
a change rewrites, the layers of the changed nets' old and new wires, in
its log line FLW-0995.

Untouched nets
^^^^^^^^^^^^^^

The detailed router loads the wires that are already routed and may move
them to make way for new ones. In release 1.3 that rewrote the wires of
``net3074``, a net of the patch's neighbourhood with no change of its own,
which is why the router reported 64 nets rerouted and the frozen check 65.
The mode now routes the changed nets with every other routed net made
special, which the router leaves as it is, and turns them back into signal
nets afterwards. It then compares the wires of every net that the patch did
not touch, supplies included, with the start, and refuses the result
(FLW-0992) if any differs. Fill is checked with the cells: a filler that is
added, removed or moved stops the mode with FLW-0986.

The ECO's sign-off configuration checks the same from the outside. Its
``[frozen]`` table keeps the base layers (cells and fill in their places),
the placement, the clock tree, the ports, pins and outline, and the layers
V7, M8, V8 and M9. The supply metal below M8 (the rails and the landings of
the stacks) lies on layers that new signal wires share, so the table can't
keep those layers whole, and the mode's own comparison covers it net by
net.

New nets
^^^^^^^^

After routing, the mode extracts the routed block and writes one line for
each new or changed net to ``reports/.../metal/7_eco_metal_nets.rpt``: the
driver and its cell, the number of loads, the routed length, the
capacitance and the worst slew at SS, the worst setup slack at SS and the
worst hold slack at FF of paths through the net. ``make layout-metal-nets``
writes the same lines on sign-off's extraction of the metal variant
(``7_eco_metal_nets_signoff.rpt``), and the ECO's record takes its figures
from there. A spare is an x1 cell, so a long new net is the thing to look
for. Release 1.3's NOR2x1 drove an about 100 um net with 166 to 219 ps of
slew at SS.

Bad patches
^^^^^^^^^^^

``make layout-eco-metal-fails`` runs these in addition to the four above,
each on top of the demonstration change below.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Case
     - Patch
     - Message
   * - ``eco_metal_fill_removed.tcl``
     - removes the filler nearest to the changed flop
     - FLW-0986
   * - ``eco_metal_supply_wire.tcl``
     - draws a 2 um piece of VSS on M8 beside a strap
     - FLW-0992
   * - ``eco_metal_neighbour_wire.tcl``
     - rips up an untouched net and holds it to M5 and above, as the
       router did to ``net3074``
     - FLW-0992

A patch that only rips up an untouched net is not a bad case. With all else
held the router lays the same wires again, and the mode accepts it.

Demonstration change
^^^^^^^^^^^^^^^^^^^^

``eco/`` holds empty patches, so the mode is exercised on release 1.4's
layout by ``tests/cases/eco_metal_demo``, a small real change in the style
of release 1.3's row 22. It clears ``rsp_last`` with the message reset's
next state, as ``rsp_valid`` already is, so the response port shows its
reset value from the edge where the reset asserts. In gates that is an
INVx1 on the flop's old D net and a NOR2x1 of that and the reset's next
state (the D input of the reset flop), and ``rtl.patch`` adds the same line
to ``rtl/message_port.v``. ``make eco-metal-demo`` runs the mode on it,
then the equivalence with the patched RTL, the scan shift, the frozen check
and the new-net report. It keeps to the ``metal_demo`` variant and to
folders of its own (``eco_demo``), so the views and the ECO's own sources
never come from it.
