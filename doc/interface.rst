tdisp_engine interface
======================

``tdisp_engine`` sits on the PCIe host interface of the NIC and serves 64
assignable virtual functions. Every host configuration and MMIO write enters
on the west edge and leaves on the east edge unchanged, exactly six core cycles
later, with a verdict. TDISP requests arrive on a 128-bit message stream and
are answered on another. An AXI4-Lite port holds the configuration and the
error status, and an entropy port feeds the start nonces.

This document is what the testbench is written from. It covers the ports, the
timing seen at them, the checks, the register map, the messages, and the
outcome wherever two requests meet on one address or resource. How the block
is built is in the design plan. It describes release 2.1 in both of its
speed grades, and the errata at the end list where releases 1.2 and 1.3
behave otherwise.

Clocks and resets
-----------------

The block comes in two speed grades, 900 MHz and 1 GHz, which differ only
in the periods below. One layout serves both. The latency stays exactly six
core cycles in both, and every rule of this document holds in both. Where a
figure in nanoseconds, or a count of edges across a clock crossing, depends
on the core period, it is given for each grade, and a single figure holds
in both.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - 900 MHz grade
     - 1 GHz grade
     - Relation
   * - ``clk_core``
     - 1.111 ns
     - 1.000 ns
     - Main clock. Checker, responder, state, register file and every macro
       run on it.
   * - ``clk_axi``
     - 2.222 ns
     - 2.000 ns
     - Divided by two from ``clk_core`` outside the block, rising edges
       aligned. Only the AXI4-Lite channel registers run on it.
   * - ``clk_msg``
     - 2.0 ns
     - 2.0 ns
     - Asynchronous to both. Only the outer sides of the two message FIFOs
       run on it.

Each clock has its own reset (``rst_core_n``, ``rst_axi_n``, ``rst_msg_n``).
They are active low and can be asserted at any time, without regard to the
clock, except that ``rst_core_n`` must stay high until 8 ns after the core
leaves reset (see Core reset alone). A pulse on ``rst_axi_n`` or
``rst_msg_n`` must span two rising edges of its clock. Each is released
inside through a two-flop synchroniser in its own domain. What a reset of
one domain alone does at every port is given under Resets below.

Two modes are used. In the functional mode ``test_mode`` and ``scan_en`` are
0. In the shift mode both are 1, all three clock ports run at 100 MHz from the
tester, and the 16 scan chains shift from ``scan_in`` to ``scan_out``.

Ports
-----

All outputs except ``scan_out`` come straight from registers. The reset value
is the value during the reset of the port's own domain and until the port is
ready again. An output shown as "hold" has no reset value. One shown as "0,
then hold" is 0 from ``clk_axi`` or ``clk_msg`` edge 4 of a reset of its
domain, or from the ``clk_core`` edge after the core reset asserts, until its
next transfer. Outside a reset of their domain both change only with their
valid high, during one they can change with their valid low, and they are
only meaningful while their valid is high.

Host writes, west edge (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``west_valid``
     - in
     - 1
     - A write is offered
     -
   * - ``west_ready``
     - out
     - 1
     - The block takes the write at this edge
     - 0
   * - ``west_kind``
     - in
     - 1
     - 0 configuration write, 1 MMIO write
     -
   * - ``west_addr``
     - in
     - 64
     - Address (see Decode)
     -
   * - ``west_rid``
     - in
     - 16
     - Requester ID
     -
   * - ``west_data``
     - in
     - 256
     - One 32-byte block, byte j at bits 8j+7:8j
     -
   * - ``west_strb``
     - in
     - 32
     - Byte enables, bit j for byte j
     -

Host writes, east edge (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east edge has no ready. The PCIe controller downstream takes every write
in the cycle it is presented.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``east_valid``
     - out
     - 1
     - A write leaves in this cycle
     - 0
   * - ``east_kind``
     - out
     - 1
     - ``west_kind`` of the write
     - 0, then hold
   * - ``east_addr``
     - out
     - 64
     - ``west_addr`` of the write
     - hold
   * - ``east_rid``
     - out
     - 16
     - ``west_rid`` of the write
     - hold
   * - ``east_data``
     - out
     - 256
     - ``west_data`` of the write
     - hold
   * - ``east_strb``
     - out
     - 32
     - ``west_strb`` of the write
     - hold
   * - ``east_verdict``
     - out
     - 2
     - 0 unchecked, 1 checked and clean, 2 flagged (3 is never sent)
     - 0, then hold

TDISP requests and responses, north edge (``clk_msg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``req_valid``
     - in
     - 1
     - A request beat is offered
     -
   * - ``req_ready``
     - out
     - 1
     - The beat is taken at this edge
     - 0
   * - ``req_data``
     - in
     - 128
     - Bytes of the beat, byte k at bits 8k+7:8k
     -
   * - ``req_keep``
     - in
     - 16
     - Bit k marks byte k as part of the message
     -
   * - ``req_last``
     - in
     - 1
     - Last beat of the request
     -
   * - ``rsp_valid``
     - out
     - 1
     - A response beat is offered
     - 0
   * - ``rsp_ready``
     - in
     - 1
     - The beat is taken at this edge
     -
   * - ``rsp_data``
     - out
     - 128
     - Bytes of the beat, as for ``req_data``
     - hold
   * - ``rsp_keep``
     - out
     - 16
     - As for ``req_keep``
     - 0, then hold
   * - ``rsp_last``
     - out
     - 1
     - Last beat of the response
     - 0, then hold

Control, south edge (``clk_axi``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. It has no AxPROT ports.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``axi_awvalid``, ``axi_awaddr``
     - in
     - 1, 12
     - Write address
     -
   * - ``axi_awready``
     - out
     - 1
     - Write address taken
     - 0
   * - ``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``
     - in
     - 1, 32, 4
     - Write data and byte strobes
     -
   * - ``axi_wready``
     - out
     - 1
     - Write data taken
     - 0
   * - ``axi_bvalid``
     - out
     - 1
     - Write response offered
     - 0
   * - ``axi_bresp``
     - out
     - 2
     - 0 OKAY, 2 SLVERR
     - 0, then hold
   * - ``axi_bready``
     - in
     - 1
     - Write response taken
     -
   * - ``axi_arvalid``, ``axi_araddr``
     - in
     - 1, 12
     - Read address
     -
   * - ``axi_arready``
     - out
     - 1
     - Read address taken
     - 0
   * - ``axi_rvalid``
     - out
     - 1
     - Read data offered
     - 0
   * - ``axi_rdata``, ``axi_rresp``
     - out
     - 32, 2
     - Read data and response (0 OKAY, 2 SLVERR)
     - 0, then hold
   * - ``axi_rready``
     - in
     - 1
     - Read data taken
     -

Entropy, south edge (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``rng_valid``
     - in
     - 1
     - A random word is offered
     -
   * - ``rng_ready``
     - out
     - 1
     - The word is taken at this edge
     - 0
   * - ``rng_data``
     - in
     - 64
     - Random word
     -

Test, clocks and resets, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 50 14

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset value
   * - ``clk_core``, ``clk_axi``, ``clk_msg``
     - in
     - 1 each
     - Clocks
     -
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_msg_n``
     - in
     - 1 each
     - Resets, active low
     -
   * - ``test_mode``
     - in
     - 1
     - 1 in test: every clock gate is held open
     -
   * - ``scan_en``
     - in
     - 1
     - 1 while the chains shift
     -
   * - ``scan_in``
     - in
     - 16
     - Chain inputs, one bit a chain
     -
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. The RTL ties them to 0, and scan stitching connects
       them to the last flop of each chain.
     - 0 in RTL

Port timing
~~~~~~~~~~~

Each port's budget outside the block is counted from the mean arrival of its
clock at the port's registers, and the minimum delay is 0 on every port. The
budgets outside stay the same in both grades, because they are delays of the
logic and wires outside, so the faster grade takes its time from the inside
of the block. The time left inside is one period of the port's clock less
the budget outside and the 35 ps of setup uncertainty, at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Ports
     - Clock
     - Outside (ps)
     - Inside at 900 MHz (ps)
     - Inside at 1 GHz (ps)
   * - ``west_*`` in, ``west_ready`` out
     - ``clk_core``
     - 450
     - 626
     - 515
   * - ``east_*`` out
     - ``clk_core``
     - 500
     - 576
     - 465
   * - ``rng_valid``, ``rng_data`` in, ``rng_ready`` out
     - ``clk_core``
     - 555 at 900 MHz, 500 at 1 GHz (half the core period)
     - 521
     - 465
   * - ``axi_*`` in and out
     - ``clk_axi``
     - 1,100
     - 1,087
     - 865
   * - ``req_*``, ``rsp_*`` in and out
     - ``clk_msg``
     - 800
     - 1,165
     - 1,165

The other timing rules at the pins:

* The top may bring ``clk_axi`` to its pin up to 27 ps after or 26 ps before
  ``clk_core``, in both grades and both modes. A path between the two clocks
  gets one core period less that window and the 35 ps: 1,049 ps with
  ``clk_axi`` late and 1,050 ps with it early at 900 MHz, 938 ps and 939 ps
  at 1 GHz.
* Every path between ``clk_msg`` and ``clk_core`` (Gray pointers, the reset
  handshakes) is held to one core period, 1,111 ps at 900 MHz and 1,000 ps
  at 1 GHz, and so is the wire from each reset pin to its synchroniser.
* In the shift mode every clock runs at 10 ns in both grades, and every
  port has 5,000 ps outside against the clock of its registers. ``scan_en``
  may change from 0 ps to 5,000 ps after ``clk_core`` and is timed at every
  scan flop, and the top must bring ``clk_msg`` to its pin between 3,500 ps
  before and 150 ps after ``clk_core``. The shift mode's bounds between
  ``clk_msg`` and ``clk_core`` take the 1 GHz figure, 1,000 ps, in both
  grades.

Host writes
-----------

Timing
~~~~~~

A write is accepted at a rising edge of ``clk_core`` at which ``west_valid``
and ``west_ready`` are both high. A write accepted at edge n is loaded into the
east registers at edge n+6, so ``east_valid`` is high in the cycle after edge
n+6, for one cycle. The latency is exactly six cycles for every write, and the
east fields carry the accepted kind, address, requester ID, data and strobes
unchanged. Back-to-back writes leave back to back. A cycle without an accepted
write gives a cycle with ``east_valid`` low six cycles later.

For example, writes accepted at edges 10, 11 and 13 leave in the cycles after
edges 16, 17 and 19, and ``east_valid`` is low in the cycle after edge 18.

``west_ready`` is high whenever the core domain is out of reset and the image
clear after reset has finished. It never falls for a lock commit, an interface
report, or any other request, so the west port takes one write per core cycle
without a gap.

Decode
~~~~~~

Each write is decoded to a function f (0 to 63) and a block. Bits 4:0 of
``west_addr`` are ignored, because a write covers one 32-byte block and the
strobes pick the bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Kind
     - Function
     - Block match
   * - 0, config
     - f = ``west_addr[31:16]`` - RID_FIRST, a function if 0 <= f < 64
       without wrap-around (``west_addr[31:16]`` is the target routing ID)
     - Block 0 if ``west_addr[11:5]`` = CFG_WINDOW[11:5]
   * - 1, MMIO
     - With n = BAR_SHIFT (12 to 20), f = ``west_addr[n+5:n]`` if
       ``west_addr[63:n+6]`` = BAR_BASE[63:n+6], otherwise no function
     - Block 1 if ``west_addr[n-1:5]`` = MMIO_WINDOW[n-1:5]

Bits 63:32 and 15:12 of a configuration address are ignored. A write is
lockable when all of these hold: CTRL.CHECK_EN is 1, the write decodes to a
function, that function's FUNC_MAP entry is enabled, the block matches, and
``west_strb`` is not 0. The interface of the write is FUNC_MAP[f].iface, and
its row is {iface, block}. Several functions may map to one interface, and
then they share its rows.

Each interface has 16 lockable dwords. Block 0 holds dwords 0 to 7 and block
1 dwords 8 to 15. Dword d of a block is at bytes 4d to 4d+3 of the 32-byte
block, little endian, so dword 8b+d of the interface is in bits 32d+31:32d of
``west_data`` for a write to block b.

Images
~~~~~~

The live image of an interface holds its 16 dwords as written. After a core
reset every dword of every interface reads 0. Every lockable write enters the
live image, flagged ones included: each byte whose strobe is set replaces
that byte of the row. Writes that are not lockable do not enter it. Note that
with CTRL.CHECK_EN at 0 no write enters the live image.

The locked image of an interface is a copy of its live image taken at the
lock commit (see Meeting points). It stays unchanged until the next lock of
that interface, and the interface report shows it. The host is expected to
program every lockable dword before it locks an interface.

Verdict
~~~~~~~

A write is checked when it is lockable and its interface is CONFIG_LOCKED or
RUN, as the write sees it. A write sees every state change made by the writes
and requests ahead of it in the stream (see Meeting points).

Care bit j (0 to 255) of a write to block b is
``west_strb[j/8]`` AND LOCK_MASK[8b + j/32] bit j%32. The write is flagged
when it is checked and ((image XOR ``west_data``) AND care) is not zero, where
image is the row of the locked image. The verdict is 0 for a write that is not
checked, 1 for a checked write that is not flagged, and 2 for a flagged write.
A checked write is 1 even when its care bits are all 0.

A flagged write moves its interface to ERROR, and the next write already sees
ERROR. A write to an interface in ERROR is not checked (verdict 0) but still
enters the live image. Every flagged write also sets ERR_STATUS.FLAGGED and
counts in ERR_COUNT, and the first one after FLAGGED was cleared is captured
in ERR_INFO and ERR_ADDR (see Register map).

For example, with LOCK_MASK[2] = 0x0000_FF00 and the locked dword 2 of
interface 5 (in RUN) at 0x1122_3344, a write to block 0 with strobes 0x0000_0F00 and
dword 2 = 0x1122_3344 gives 1, dword 2 = 0x1122_9944 gives 2, and dword 2 =
0x9922_3344 gives 1 because byte 11 is not locked.

Register map
------------

The register file is in the core domain and is reset by ``rst_core_n``. An
access is refused by answering SLVERR with no change. "While locked" means
while any interface is CONFIG_LOCKED or RUN, as seen when the register file
takes the write. Unmapped addresses are answered SLVERR, and an unmapped read
returns 0. A write to a read-only register is refused. Bits 1:0 of the address
are ignored. Write strobes apply per byte, and the BAR_SHIFT and FUNC_MAP
refusals are judged on the value that the write would leave.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x5444_0100
   * - 0x004
     - CTRL
     - RW, refused while locked
     - bit 0 CHECK_EN (1), bit 1 RESP_EN (1)
   * - 0x008
     - ERR_STATUS
     - RW1C
     - bit 0 FLAGGED (0): a write was flagged. Bit 1 REQ_ERROR (0): a
       request was answered with TDISP_ERROR.
   * - 0x00C
     - ERR_COUNT
     - RO
     - [15:0] flagged writes, saturating at 0xFFFF (0). Cleared when FLAGGED
       is cleared.
   * - 0x010
     - ERR_INFO
     - RO
     - First flagged write since FLAGGED was clear, kept until the next
       flagged write after FLAGGED is cleared: [5:0] iface, [8] kind,
       [31:16] rid (0)
   * - 0x014
     - ERR_ADDR_LO
     - RO
     - Its ``west_addr[31:0]`` (0)
   * - 0x018
     - ERR_ADDR_HI
     - RO
     - Its ``west_addr[63:32]`` (0)
   * - 0x020
     - RID_FIRST
     - RW, refused while locked
     - [15:0] routing ID of function 0 (0)
   * - 0x024
     - BAR_BASE_LO
     - RW, refused while locked
     - [31:12] (0), bits 11:0 read 0
   * - 0x028
     - BAR_BASE_HI
     - RW, refused while locked
     - [31:0] (0)
   * - 0x02C
     - BAR_SHIFT
     - RW, refused while locked
     - [4:0] n (12). A write is refused unless all 32 bits of the word it
       leaves, after the strobes, give 12 to 20 (0x2C is refused).
   * - 0x030
     - CFG_WINDOW
     - RW, refused while locked
     - [11:5] block 0 offset in configuration space (0)
   * - 0x034
     - MMIO_WINDOW
     - RW, refused while locked
     - [19:5] block 1 offset in the VF BAR (0)
   * - 0x040 + 4d
     - LOCK_MASK[d], d = 0 to 15
     - RW, refused while locked
     - [31:0] locked bits of dword d (0xFFFF_FFFF)
   * - 0x080 + 4k
     - STATE[k], k = 0 to 3
     - RO
     - Interface 16k+j at [2j+1:2j] (0)
   * - 0x100 + 4f
     - FUNC_MAP[f], f = 0 to 63
     - RW, refused as below
     - [5:0] iface, [31] enable (0)

A FUNC_MAP write is refused when it changes the value and either the old or
the new entry is enabled and names an interface that is CONFIG_LOCKED or RUN.
Bits that are not listed read 0 and ignore writes.

The write and read channels work independently, with one transaction at a
time on each. AW and W may arrive in either order, and the write is passed on
at the ``clk_axi`` edge at which the port holds both. Reads and writes may be
in flight together. Counting ``clk_axi`` edges:

* A write completed at edge a (AW and W both held) is performed by the
  register file at edge a+1, and ``axi_bvalid`` is high after edge a+2.
  A register write performed at ``clk_core`` edge n+5 or later is decided
  after every host write accepted at edge n or earlier and flagged.
  Host writes accepted at the ``clk_core`` edge of edge a+1 or later are
  decoded with the new value, and from the ``clk_core`` edge before it for
  LOCK_MASK.
* A read taken at edge a is answered with ``axi_rvalid`` high after edge a+2,
  with the value after every write completed at edge a or earlier. STATE and
  the ERR registers are returned as they stand after edge a+1. A host write
  accepted at ``clk_core`` edge n and flagged shows in them after edge n+4.
* ``axi_awready`` and ``axi_wready`` are low from the edge that takes their
  channel until the edge at which B is taken, and ``axi_arready`` from the AR
  edge until the edge at which R is taken. With ``axi_bready`` and
  ``axi_rready`` held high, each direction takes one access every four
  ``clk_axi`` cycles.

Messages
--------

Beats
~~~~~

A message is a sequence of bytes sent in order, beat after beat, with byte k
of a beat in ``data[8k+7:8k]``. Every beat but the last has keep 0xFFFF, and
the last beat, marked by ``last``, has keep contiguous from bit 0 (1 to 16
bytes). The message length is 16 bytes for each beat before the last plus the
bytes kept in the last. A request that breaks this keep format is answered
INVALID_REQUEST. For example a 28-byte message is two beats with keep
0xFFFF and 0x0FFF, and a 60-byte message four beats with the last keep
0x0FFF. Responses use the same format. A beat is taken at an edge at which
valid and ready are both high, and the sender holds the beat until then.

A response is built one byte a core cycle. With ``rsp_ready`` held high it
offers a full beat every 16 ``clk_core`` cycles (8 ``clk_msg`` cycles at
1 GHz, 8 or 9 at 900 MHz, one more or fewer when a synchroniser resolves
late), and its last beat as many core cycles after the one before as it
holds bytes. Beats that wait in the response FIFO while ``rsp_ready`` is low
leave one a ``clk_msg`` cycle.

The block handles one request at a time and answers every request with
exactly one response, in the order the requests arrived. The request FIFO
takes beats of the following requests while one is being handled, so the
requester can send requests back to back. At most 64 bytes of a request are
kept. A longer request is taken to its last beat and then answered as the
checks below decide from its first 64 bytes and its full length.

Request format
~~~~~~~~~~~~~~

Requests are SPDM VENDOR_DEFINED_REQUEST messages carrying TDISP. Multi-byte
fields are little endian.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bytes
     - Field
     - Required value
   * - 0
     - SPDMVersion
     - any, echoed in the response
   * - 1
     - RequestResponseCode
     - 0xFE
   * - 2, 3
     - Param1, Param2
     - any
   * - 4..5
     - StandardID
     - 0x0003 (PCI-SIG)
   * - 6
     - Len
     - 2
   * - 7..8
     - VendorID
     - 0x0001
   * - 9..10
     - ReqLength
     - message length - 11
   * - 11
     - Protocol ID
     - 0x01 (TDISP)
   * - 12
     - TDISP version
     - 0x10
   * - 13
     - Message code
     - see Request codes
   * - 14..15
     - reserved
     - any
   * - 16..19
     - FUNCTION_ID
     - bits 15:0 routing ID of the function, bits 31:16 zero
   * - 20..27
     - reserved
     - any
   * - 28 on
     - payload
     - per code

Together, bytes 16 to 27 form the INTERFACE_ID that the response echoes.

Response format
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bytes
     - Field
     - Value
   * - 0
     - SPDMVersion
     - request byte 0
   * - 1
     - RequestResponseCode
     - 0x7E (VENDOR_DEFINED_RESPONSE)
   * - 2, 3
     - Param1, Param2
     - 0
   * - 4..5
     - StandardID
     - 0x0003
   * - 6
     - Len
     - 2
   * - 7..8
     - VendorID
     - 0x0001
   * - 9..10
     - RspLength
     - response length - 11
   * - 11
     - Protocol ID
     - 0x01
   * - 12
     - TDISP version
     - 0x10
   * - 13
     - Response code
     - see Request codes
   * - 14..15
     - reserved
     - 0
   * - 16..27
     - INTERFACE_ID
     - request bytes 16 to 27
   * - 28 on
     - payload
     - per code

Bytes that a short request did not carry are echoed as 0. For a request
that breaks the keep format, the echoed bytes are free.

Checks
~~~~~~

When CTRL.RESP_EN is 0, every request is answered with TDISP_ERROR
UNSPECIFIED. Otherwise the checks run in this order, and the first that fails
gives the answer:

1. Framing: byte 1, bytes 4 to 8 and byte 11 as above, ReqLength equal to the
   message length minus 11, and a length of at least 28 bytes. A failure is
   answered INVALID_REQUEST.
2. TDISP version 0x10, else VERSION_MISMATCH.
3. A message code from 0x81 to 0x87, else UNSUPPORTED_REQUEST. The codes
   0x88 to 0x8B (BIND_P2P_STREAM_REQUEST, UNBIND_P2P_STREAM_REQUEST,
   SET_MMIO_ATTRIBUTE_REQUEST, VDM_REQUEST) are answered so, as the
   capabilities response declares.
4. The length that the code requires (table below), else INVALID_REQUEST.
5. The interface. The function is f = FUNCTION_ID[15:0] - RID_FIRST, without
   wrap-around. If f is not in 0 to 63, FUNCTION_ID[31:16] is not zero, or
   FUNC_MAP[f] is not enabled, the answer is INVALID_INTERFACE. Otherwise the
   interface i is FUNC_MAP[f].iface.
6. The state of interface i that the code requires, else
   INVALID_INTERFACE_STATE.
7. The checks of the code itself.

Request codes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 20 28

   * - Request
     - Code
     - Length (bytes)
     - State required
     - Response (code, length)
   * - GET_TDISP_VERSION
     - 0x81
     - 28
     - any
     - VERSION (0x01, 30)
   * - GET_TDISP_CAPABILITIES
     - 0x82
     - 32
     - any
     - CAPABILITIES (0x02, 56)
   * - LOCK_INTERFACE_REQUEST
     - 0x83
     - 48
     - CONFIG_UNLOCKED
     - LOCK_INTERFACE_RESPONSE (0x03, 60)
   * - GET_DEVICE_INTERFACE_REPORT
     - 0x84
     - 32
     - CONFIG_LOCKED or RUN
     - DEVICE_INTERFACE_REPORT (0x04, 32 + PORTION_LENGTH)
   * - GET_DEVICE_INTERFACE_STATE
     - 0x85
     - 28
     - any
     - DEVICE_INTERFACE_STATE (0x05, 29)
   * - START_INTERFACE_REQUEST
     - 0x86
     - 60
     - CONFIG_LOCKED
     - START_INTERFACE_RESPONSE (0x06, 28)
   * - STOP_INTERFACE_REQUEST
     - 0x87
     - 28
     - any
     - STOP_INTERFACE_RESPONSE (0x07, 28)

Payloads, from byte 28:

GET_TDISP_VERSION
   Response byte 28 is the version count (1), byte 29 the version (0x10).

GET_TDISP_CAPABILITIES
   Request bytes 28 to 31 (TSM_CAPS) are ignored. The response carries
   DSM_CAPS = 0 at 28..31, REQ_MSG_SUPPORTED at 32..47 (bit n set for each
   supported code 0x80+n, so byte 32 is 0xFE and bytes 33 to 47 are 0),
   LOCK_INTERFACE_FLAGS_SUPPORTED = 0x0001 (NO_FW_UPDATE) at 48..49, zero at
   50..52, DEV_ADDR_WIDTH = 52 at 53, NUM_REQ_THIS = 1 at 54 and
   NUM_REQ_ALL = 1 at 55.

LOCK_INTERFACE_REQUEST
   The request carries FLAGS at 28..29, STREAM_ID at 30, a reserved byte at
   31, MMIO_REPORTING_OFFSET at 32..39 and BIND_P2P_ADDRESS_MASK at 40..47.
   STREAM_ID and the mask are ignored. A FLAGS bit other than bit 0
   (NO_FW_UPDATE) gives UNSUPPORTED_REQUEST. If the entropy pool holds no
   full nonce the answer is INSUFFICIENT_ENTROPY. Otherwise the interface is
   committed (see Meeting points), the offset and the NO_FW_UPDATE flag are
   stored for its report, and the response carries START_INTERFACE_NONCE at
   28..59.

GET_DEVICE_INTERFACE_REPORT
   The request carries OFFSET at 28..29 and LENGTH at 30..31. OFFSET of 100
   or more gives INVALID_REQUEST. Otherwise PORTION_LENGTH =
   min(LENGTH, 100 - OFFSET) and REMAINDER_LENGTH = 100 - OFFSET -
   PORTION_LENGTH. The response carries PORTION_LENGTH at 28..29,
   REMAINDER_LENGTH at 30..31, and then bytes OFFSET to
   OFFSET + PORTION_LENGTH - 1 of the report. LENGTH 0 gives an empty portion.
   Every report reads both shadow rows of its interface, whatever its OFFSET
   and LENGTH, and if one can't be read within 256 core cycles the answer is
   BUSY (see Meeting points).

GET_DEVICE_INTERFACE_STATE
   Response byte 28 is the state: 0 CONFIG_UNLOCKED, 1 CONFIG_LOCKED, 2 RUN,
   3 ERROR.

START_INTERFACE_REQUEST
   The request carries the nonce at 28..59. If it differs from the nonce
   issued at the last lock of the interface, the answer is INVALID_NONCE and
   the state is unchanged, even when a flagged write moved the interface to
   ERROR after the decode. Otherwise the interface moves to RUN.

STOP_INTERFACE_REQUEST
   The interface moves to CONFIG_UNLOCKED from any state.

Errors
~~~~~~

A TDISP_ERROR response has response code 0x7F and is 36 bytes long. It
carries ERROR_CODE at 28..31 and ERROR_DATA = 0 at 32..35. Every TDISP_ERROR
sets ERR_STATUS.REQ_ERROR by the time its last beat is offered. One that a
message reset stops may or may not set it.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - ERROR_CODE
     - Name
     - Given for
   * - 0x0001
     - INVALID_REQUEST
     - framing, length, report OFFSET
   * - 0x0003
     - BUSY
     - report rows not read within 256 core cycles
   * - 0x0004
     - INVALID_INTERFACE_STATE
     - state not as the code requires, or changed before LOCK or START took
       effect
   * - 0x0005
     - UNSPECIFIED
     - CTRL.RESP_EN is 0
   * - 0x0007
     - UNSUPPORTED_REQUEST
     - codes outside 0x81 to 0x87, LOCK FLAGS other than NO_FW_UPDATE
   * - 0x0041
     - VERSION_MISMATCH
     - TDISP version not 0x10
   * - 0x0101
     - INVALID_INTERFACE
     - function out of range or not enabled
   * - 0x0102
     - INVALID_NONCE
     - START nonce differs from the issued one
   * - 0x0103
     - INSUFFICIENT_ENTROPY
     - LOCK with no full nonce in the pool

Interface report
~~~~~~~~~~~~~~~~

The report of interface i is 100 bytes, little endian fields. Here f is the
function of the request, n is BAR_SHIFT and BAR_BASE is
{BAR_BASE_HI, BAR_BASE_LO[31:12], 12'h000}. BAR_BASE should be aligned to
2^(n+6), since the decode ignores its bits below n+6 and the report does not.
FIRST_PAGE and NUMBER_OF_PAGES use BAR_BASE and BAR_SHIFT as they are at the report's decode.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Bytes
     - Field
     - Value
   * - 0..1
     - INTERFACE_INFO
     - 0x0002, plus 0x0001 if the lock set NO_FW_UPDATE
   * - 2..3
     - reserved
     - 0
   * - 4..5
     - MSI_X_MESSAGE_CONTROL
     - 0
   * - 6..7
     - LNR_CONTROL
     - 0
   * - 8..11
     - TPH_CONTROL
     - 0
   * - 12..15
     - MMIO_RANGE_COUNT
     - 1
   * - 16..23
     - FIRST_PAGE
     - (BAR_BASE + f * 2^n + MMIO_REPORTING_OFFSET) >> 12, modulo 2^64
       before the shift
   * - 24..27
     - NUMBER_OF_PAGES
     - 2^(n-12)
   * - 28..29
     - RANGE_ATTRIBUTES
     - 0
   * - 30..31
     - RANGE_ID
     - 0
   * - 32..35
     - DEVICE_SPECIFIC_INFO_LEN
     - 64
   * - 36..99
     - locked image
     - dword d (0 to 15) of the locked image at 36+4d to 39+4d

Entropy port
------------

A word is taken at a rising edge of ``clk_core`` at which ``rng_valid`` and
``rng_ready`` are both high. Four words make one 256-bit nonce: the first
word taken is bits 63:0, the fourth bits 255:192, and nonce byte k is bits
8k+7:8k, which is also byte 28+k of the LOCK response. ``rng_ready`` is high
while the pool holds fewer than four words and the core domain is out of
reset and has finished the image clear. After a core reset it rises one
cycle after ``west_ready``. The pool holds one nonce. A LOCK that reaches
its commit point takes it by the time its response's last beat is offered,
and the pool then fills again from empty. When a message reset stops the
response, the LOCK still takes the nonce, at the later of ``clk_core`` edge
8 after the commit point and the edge after the drop edge, or by the drop
edge when its last beat was built before it (see Message reset alone). A
LOCK that is refused takes nothing. After a core reset the pool is empty.

Meeting points
--------------

This section gives the outcome wherever two requests can meet on one address
or resource.

Write and lock commit on one interface
   The commit of interface i falls between two consecutive accepted writes
   (the commit point). Every lockable write to i accepted before it is in the
   locked image, in stream order, and every write to i accepted after it is
   checked against that image. The commit point lies in the window from the
   edge at which the LOCK request's last beat is taken to the edge at which
   the response's first beat is offered. The testbench finds it as the first
   lockable write to i with a verdict other than 0, and the writes on both
   sides must then match this rule. The rule holds with a write to either row
   of i in every cycle, including writes that rewrite or change the same bytes
   just before and just after the commit point.

Two writes to one row
   Writes to one row, in any cycles, including consecutive ones, enter the
   live image in stream order. For each byte, the younger write's value
   stays. A later lock and report show every byte of every such write.

Report and checker on the shadow
   The interface report and the checker share the read port of the locked
   image. The checker has priority, and the report takes a slice that the
   checker leaves idle or shares a read of the same row. The report never
   lowers ``west_ready``. Slice k of a row is dwords 2k and 2k+1 of its
   block, one image macro each. A checked write reads slice k of its row
   when any of its care bits there is 1, except a write compared with a lock
   that is still being copied (accepted at one of the three edges after the
   commit point). Writes to an interface accepted at the two edges after a
   flagged write to it read their slices too, although they are not checked.
   Each of the two rows of a report must be read within 256 core cycles of
   the report asking for it, or the answer is TDISP_ERROR BUSY. BUSY can only
   come when, for 256 consecutive core cycles, the checker read every slice
   that the report still needed, for other rows (for example a stream of
   full-strobe writes to other locked interfaces).
   No lock copy can meet a report, since one request is handled at a time.

Checker and responder on the state
   Each interface state has one writer per cycle, in a fixed order. A
   checker ERROR comes first and applies only if the state is CONFIG_LOCKED
   or RUN. The responder transition of the same cycle then applies to the
   result: LOCK only from CONFIG_UNLOCKED, START only from CONFIG_LOCKED (to
   RUN), and STOP from any state (to CONFIG_UNLOCKED). A LOCK or START that no
   longer applies is answered TDISP_ERROR INVALID_INTERFACE_STATE. Like the
   commit point, a START or STOP takes effect between two consecutive
   writes in its request-to-response window, and writes after it see the new
   state. For example, a write flagged just before START takes effect leaves
   the interface in ERROR and START is answered INVALID_INTERFACE_STATE. A
   write that saw RUN but follows STOP by less than its pipeline depth is
   still flagged (verdict 2, counted in ERR_COUNT), but its ERROR does not
   apply, and the interface stays CONFIG_UNLOCKED.

AXI writes while locked
   A register write is decided by the state when the register file performs
   it. A write that reaches the register file while the responder decodes a
   request waits until the decode ends, and during a LOCK or STOP it waits
   until the request has taken effect (for a LOCK, until its shadow copy is
   written, about 19 core cycles after its last beat when no write stalls the
   commit, in both grades). A START holds writes the same way while it compares its nonce,
   for about four core cycles after its decode. The decode reads RID_FIRST and the function map, and a LOCK uses
   them up to its commit point, so each AXI write and each LOCK or STOP fall
   in one serial order. A write performed before the LOCK's decode is seen by
   the LOCK. A later one is performed after the LOCK, and is refused with
   SLVERR where the interface that the LOCK locked forbids it (see Register
   map). For example, a write of FUNC_MAP[f] that moves f from interface A to
   B, arriving after the decode of a LOCK of f, leaves A locked, f mapped to A
   and ``axi_bresp`` at SLVERR. A write whose response arrives before the LOCK
   request is sent sees the interfaces unlocked. The same holds against STOP,
   after which the write is decided on the unlocked state.

Error capture and clear
   When a flagged write and a write of 1 to ERR_STATUS.FLAGGED reach the
   register file in the same core cycle, the flagged write wins: FLAGGED
   stays 1, ERR_COUNT is 1, and the capture registers hold that write. The
   same holds for REQ_ERROR and a TDISP_ERROR.

AXI read and write to one register
   A read returns the value after every write completed at the same
   ``clk_axi`` edge as the read or earlier, except a write that still waits
   behind a request (see AXI writes while locked). A read then returns the
   value before that write.

Sustained workload
------------------

The block is judged on a sustained workload (``+test=workload``). The host
offers one write in every core cycle while the requester locks, reports,
starts and stops interfaces one after another over the message port. Each
LOCK meets writes to its own interface in every cycle from before its last
beat is taken until its response arrives, so its commit point falls between
two back-to-back writes to the interface that is committing. Between the
LOCKs the writes are spread over that interface and others.

The testbench prints the figures below. All but the latencies cover the
measured part of the run, which starts once the background interfaces are
locked and ends after the requests that follow the last LOCK.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Figure
     - Definition
   * - ``west_accept_pct``
     - Writes accepted, as a percentage of the core cycles in which
       ``west_valid`` is high
   * - ``commits``
     - LOCK requests answered LOCK_INTERFACE_RESPONSE
   * - ``commits_under_writes``
     - Commits counted in ``commits`` whose commit point lies between two
       lockable writes to the committing interface accepted at consecutive
       ``clk_core`` edges. The commit point is found as under Meeting points.
   * - ``latency_min_cycles``, ``latency_max_cycles``
     - Least and greatest latency of a write, in core cycles (see Timing),
       over every write of the run

Resets
------

A reset of one domain alone leaves the other two domains running. No port
accepts a transfer while the logic behind it is in reset. Below, edge k of a
clock is its k-th rising edge after the reset pin changed. Where a signal
crosses between ``clk_core`` and ``clk_msg``, times are given in ns, and each
synchroniser on the way can add one cycle of its clock when it resolves late.

Power-up
~~~~~~~~

At power-up every register holds an unknown value, and so does every output
until the reset of its domain has acted. A reset pin that is held low from
power-up, or taken low for the first time later, with the clocks running,
brings the outputs of its domain to their reset values by the time in the
table below and keeps them there while the pin stays low. Edges are counted
from power-up, or from the fall of the pin. The times for the ``clk_axi``
and ``clk_msg`` outputs hold whatever the other reset pins do. The core
outputs take longer when ``rst_msg_n`` is high, because the core reset then
waits for the message side to stop (see Core reset alone), from whatever state
that sequence powered up in.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Domain
     - Outputs
     - At their reset values from
   * - ``clk_axi``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``, ``axi_bresp``, ``axi_rdata``, ``axi_rresp``
     - ``clk_axi`` edge 4
   * - ``clk_msg``
     - ``req_ready``, ``rsp_valid``, ``rsp_keep``, ``rsp_last``
     - ``clk_msg`` edge 4
   * - ``clk_core``
     - ``west_ready``, ``rng_ready``, ``east_valid``, ``east_kind``,
       ``east_verdict``
     - ``clk_core`` edge 11, when ``rst_core_n`` and ``rst_msg_n`` are both
       held low from power-up until then. Otherwise 30 ns after power-up or
       the fall of ``rst_core_n``.

The outputs without a reset value (``east_addr``, ``east_rid``,
``east_data``, ``east_strb`` and ``rsp_data``) stay unknown until the first
write leaves east or the first response beat is offered. For example, with all
three pins held low from power-up, every output but these five is at its
reset value from ``clk_core`` edge 11, at most 12.2 ns after power-up at
900 MHz and 11.0 ns at 1 GHz, for as long as the pins stay low.

The first release follows Core reset alone from the rise of ``rst_core_n``.
When all three pins are released together, the message reset is still seen
in the core domain, so the core leaves reset at ``clk_core`` edge 19.

The first resets after power-up must come in one order. The AXI reset must
act before the first core reset ends, so ``rst_axi_n`` must fall for the first
time at least three ``clk_axi`` cycles (6.7 ns at 900 MHz, 6.0 ns at 1 GHz)
before ``rst_core_n`` first rises, and ``clk_axi`` must run during those
cycles, because the AXI reset acts only at the third ``clk_axi`` edge after
its pin falls. Holding all three pins low together from power-up, with all
three clocks running, meets this, and so does taking ``rst_axi_n`` low
first. The reason is that the register file
takes requests from the AXI port as soon as the core leaves reset, and until
its own reset the AXI port holds unknown request toggles. If the rule is
broken, the register file can perform an access that no master made (a
four-state simulation loads unknown values into FUNC_MAP), and the registers
are not defined until the next core reset. Once both domains have
been reset, every reset can come alone and in any order.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset is sequenced so that the message side stops taking beats
before the core forgets them, and the AXI port stops taking accesses well
before the register file behind it is reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - When
     - What happens
   * - ``clk_core`` edge 3 or 4 after ``rst_core_n`` falls, whichever is a
       ``clk_axi`` edge
     - ``axi_awready``, ``axi_wready`` and ``axi_arready`` fall. An access
       taken at this edge or earlier goes to the register file as usual. It
       is answered normally if the register file completes it before the core
       reset asserts, and with SLVERR otherwise.
   * - ``clk_core`` edge 4 after ``rst_core_n`` falls
     - The stop request is raised towards ``clk_msg``.
   * - ``clk_msg`` edge 3 after that
     - ``req_ready`` falls. A response of which some but not all beats
       have been sent is closed: once the beat on the port (if any) is
       taken, one beat with ``rsp_last`` = 1, ``rsp_keep`` = 0 and
       ``rsp_data`` = 0 follows. A response whose last beat is already on
       the port ends with it, and no closing beat follows. A response of
       which no beat has been sent is dropped. A beat counts as sent once it
       is offered.
   * - ``clk_core`` edge 3 after that
     - The core reset asserts, and ``west_ready`` and ``rng_ready`` fall at
       the same edge, so no write or word is taken while the core is in
       reset. At the next ``clk_core`` edge ``east_valid``, ``east_kind``
       and ``east_verdict`` are 0 and the pipeline is cleared. This is 10 to
       12 ``clk_core`` edges after ``rst_core_n`` falls at 900 MHz, and 11
       or 12 at 1 GHz.
   * - while the core is in reset
     - The AXI readies stay low, so no AR, AW or W is taken. An access that
       the AXI port holds, whole or half taken, is answered with SLVERR (read
       data 0), so B and R handshakes can still occur.
   * - ``clk_core`` edge 4 after ``rst_core_n`` rises, or later (the leave
       edge)
     - The core leaves reset, at the earliest 16 cycles after it entered,
       and later when the message reset overlaps it (below). A reset once
       started always runs to the end, so a pulse on ``rst_core_n`` only
       needs to span two ``clk_core`` edges. ``rst_core_n`` must then stay
       high until at least 8 ns after the leave edge, or the next pulse can
       be lost or start late. That is 12.5 ns after it rose at 900 MHz and
       12 ns at 1 GHz when the core leaves at edge 4.
   * - the first ``clk_axi`` edge after the leave edge (``clk_core`` edge 5
       or 6 after ``rst_core_n`` rises when the core leaves at edge 4)
     - The AXI readies rise, so an access can be taken at the next
       ``clk_axi`` edge.
   * - 15.1 to 17.1 ns after the leave edge at 900 MHz, 15 to 17 ns at
       1 GHz, and up to 23.1 and 23 ns when the synchronisers resolve late
       (18.4 to 21.6 ns and 18 to 21 ns after ``rst_core_n`` rises when the
       core leaves at edge 4)
     - ``req_ready`` rises. The remaining beats of a request whose first
       beats were taken before the reset are taken and discarded, up to and
       including its ``req_last`` beat. A request that was taken whole but
       not answered gets no response. Requests sent now are answered without
       waiting for the image clear. The pool fills only after the clear, so
       a LOCK that passes the other checks before then is answered
       INSUFFICIENT_ENTROPY, and no interface is locked for a report to
       read.
   * - ``clk_core`` edge 128 after the leave edge (edge 132 after
       ``rst_core_n`` rises when the core leaves at edge 4)
     - The image clear (128 cycles) has ended and ``west_ready`` rises. The
       first write can be accepted at the next edge.
   * - ``clk_core`` edge 129 after the leave edge
     - ``rng_ready`` rises.

The AXI readies thus fall at least three ``clk_axi`` cycles before the core
reset asserts. When the message side is already in reset and ``rst_core_n``
stays low for three ``clk_core`` edges or more, the stop request needs no
acknowledge and the core reset asserts at ``clk_core`` edge 6 after
``rst_core_n`` falls, one ``clk_axi`` cycle or more after the AXI readies
fell. A shorter pulse waits for the acknowledge as in the table. If the
message reset reaches the core while the core reset waits for the
acknowledge and ``rst_core_n`` is still low, the core reset asserts at the
drop edge of Message reset alone, and not before edge 6.

If the message reset is seen in the core domain while ``rst_core_n`` is
still seen low there, that is up to ``clk_core`` edge 3 after it rises, the
leave edge is 16 ``clk_core`` cycles after the earlier of that edge 3 and
the edge at which the end of the message reset reaches the core (the second
``clk_core`` edge after ``clk_msg`` edge 3 after ``rst_msg_n`` rises), and
not before edge 4. When both pins rise together, or ``rst_msg_n`` rises
last, the core leaves reset at edge 19. A message reset that reaches the core
later does not delay the leave edge.

Writes accepted at the edge at which ``west_ready`` falls and at the five
edges before it are dropped, so ``east_valid`` stays low for them. Every
earlier write leaves normally. An entropy word taken at the edge at which
``rng_ready`` falls is lost with the pool. After the reset every interface is
CONFIG_UNLOCKED, every register is at its reset value, both images read zero
and the entropy pool is empty.

Message reset alone
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - When
     - What happens
   * - ``clk_msg`` edge 3 after ``rst_msg_n`` falls
     - The message reset asserts, and ``req_ready`` and ``rsp_valid`` fall at
       the same edge, so no beat is taken or handed over while the message
       side is in reset. Beats taken up to this edge are lost. Both FIFOs are
       flushed from edge 4.
   * - the third ``clk_core`` edge after that (the drop edge)
     - The responder drops its partial request and any response not yet
       sent. A synchroniser that resolves late makes it the fourth. A LOCK
       completes (state, nonce and stored offset) but sends no response
       when its commit point lies between two writes accepted before the
       drop edge, that is, when the first write checked against its locked
       image can be accepted one edge before the drop edge or earlier.
       Otherwise it is abandoned: the interface stays CONFIG_UNLOCKED, no
       nonce is taken and no offset is stored. START and STOP that took
       effect stay.
   * - ``clk_msg`` edge 9 after ``rst_msg_n`` rises, or edge 13 after it
       fell if that is later
     - ``req_ready`` rises. The first request then starts afresh with its
       first beat, and gets exactly its own response. No beat of a response
       begun before the reset is sent.

The west, east, AXI and entropy ports are not affected.

AXI reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - When
     - What happens
   * - ``clk_axi`` edge 3 after ``rst_axi_n`` falls
     - The AXI reset asserts. ``axi_awready``, ``axi_wready``,
       ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` fall at the same
       edge, so no channel takes or hands over a transfer while the AXI logic
       is in reset. The register file stops taking accesses. A write
       completed at edge 2 or earlier is performed, and one completed at
       edge 3 is not. A write that still waits behind a request (see AXI
       writes while locked) when the register file stops is dropped, so the
       next write after the reset gets only its own answer. Answers raised
       up to edge 2 can still be taken at edge 3, and none is raised later,
       so a write completed at edge 1 or later, a write that waits behind a
       request and a read taken at edge 1 or later get no response.
   * - ``clk_axi`` edge 4 after ``rst_axi_n`` rises
     - The three readies rise, and the first access can be taken at edge 5.

Every other port is not affected, and the registers keep their values.

Errata of release 1.2
---------------------

Release 1.2 differs from this document in four places. Its RTL is kept
unchanged, and release 1.3 corrects the block in the metal layers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What release 1.2 does
   * - FUNC_MAP or RID_FIRST written during a LOCK
     - A write performed up to about ten core cycles after the LOCK request's
       last beat is answered OKAY and reads back, yet the LOCK locks the
       interface of the old mapping. No serial order gives that outcome.
   * - Message reset at the end of a commit
     - A LOCK whose first checked write would be accepted at the drop edge
       itself is not stopped. It completes, and its nonce is taken.
   * - AXI reset alone
     - The readies and valids fall one ``clk_axi`` edge after the AXI reset
       asserts. A read or write answer raised at edge 3 can be taken at edge
       4, and AR, AW and W can be taken at edge 4, while the AXI logic is in
       reset.
   * - Core or message reset alone
     - ``west_ready`` and ``rng_ready`` fall one ``clk_core`` edge after the
       core reset asserts, so one write and one entropy word can be taken in
       its first cycle and are then dropped. ``req_ready`` and ``rsp_valid``
       fall at ``clk_msg`` edge 4, so a beat can be taken or handed over at
       edge 4 while the message side is in reset.

Errata of release 1.3
---------------------

Release 1.3 differs from this document in the places below. Release 1.4
corrects the first two in the RTL. The third is a rule that release 1.3's
specification left out, and release 1.3 needs it too.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What release 1.3 does
   * - Core reset alone, AXI port
     - The AXI readies fall at the first ``clk_axi`` edge after the core reset
       asserts. When the core reset asserts at a ``clk_axi`` edge, AR, AW and
       W can be taken one ``clk_core`` cycle into the reset, and they are then
       answered with SLVERR. This also happens when the message side is
       already in reset.
   * - Core reset while the message side is in reset
     - The core reset asserts at ``clk_core`` edge 4 after ``rst_core_n``
       falls, together with the stop request, instead of edge 6.
   * - Order of the first resets
     - The specification allows any order. If ``rst_axi_n`` is first taken low
       after the first core reset ends, the register file can take an access
       from the unreset AXI port, as described under Power-up.
