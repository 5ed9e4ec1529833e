ECO tests for review rows 19, 20, 22 and 23
============================================

Release 1.3 corrects four faults of the frozen 1.2 RTL by a metal-only ECO. The
testbench of release 1.3 is the 1.2 bench with ``eco/tb.patch`` applied, and
it adds one run, ``+test=races`` (``eco/plusargs.txt``). The tests were written
from the tdisp_engine interface document as of release 1.3 (sections Resets,
Meeting points and Register map) and from the failing cases in the
tdisp_engine design review (Review of the release 1.1 changes), not from the
RTL patch.

Tests
-----

The run ``+test=races`` has five parts. ``+part=NAME`` runs one of them alone,
which we used to see each row's failures below the bench's limit of 40 errors.
The port monitors are always on, so they also judge the existing runs, the
resets runs in particular.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Test
     - Row
     - What is checked
   * - ``writes``
     - 19
     - A LOCK of function 5 (interface 5) meets an AXI write of FUNC_MAP[5]
       to interface 40, posted 0 to 31 core cycles after the LOCK's last beat
       and at four points before it. The LOCK's answer, ``axi_bresp``, the
       register read back and all four STATE registers must agree with the
       write performed first or with the LOCK first. The same sweep is run
       with RID_FIRST moved from 0x100 to 0xF0, so that the LOCK's routing ID
       names function 21 (interface 33).
   * - ``drop``
     - 20
     - A LOCK under writes to both rows of its interface in every cycle, with
       ``rst_msg_n`` pulsed for ten ``clk_msg`` edges 0 to 9 core cycles after
       the last beat. Each LOCK is sent at a ``clk_msg`` edge in one of five
       phase windows against ``clk_core`` and the row pattern restarts there,
       so a LOCK without reset gives the commit point of its window (the
       first write with a verdict other than 0). The drop edge is counted
       from the pins. A LOCK must complete when its commit point is at the
       drop edge or earlier and be abandoned otherwise, with no state, no
       entropy words taken and the old nonce in the next LOCK's answer. The
       run fails if no reset put the drop edge 2 or 1 edges before, at or 1
       edge after the commit point.
   * - ``axi``
     - 22
     - Reads of ID, writes of FUNC_MAP[63], and both together, offered in
       every cycle with ``axi_rready`` and ``axi_bready`` high, and
       ``rst_axi_n`` pulsed for six ``clk_axi`` edges at each of the eight
       core cycles of the access loop.
   * - ``core``, ``msg``
     - 23
     - ``rst_core_n`` (12 pulses) and ``rst_msg_n`` (24 pulses) in traffic: a
       write and a request beat offered in every cycle and held through the
       reset, responses taken in every cycle (nine-beat reports in the
       message part), and entropy offered from a chosen edge, 8 to 13 after
       the pin falls into a pool that the previous core reset emptied.

The monitors added to the bench are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Rule, with edges counted from the pin as the Resets section counts them
   * - AR, AW, W, R, B
     - No handshake from ``clk_axi`` edge 4 after ``rst_axi_n`` falls up to
       edge 4 after it rises, readies and valids low as seen from edge 4, and
       no R or B without an access in flight. Accesses taken up to edge 3
       are dropped from the count, because they get no answer.
   * - west, entropy
     - The core reset asserts at the third core edge after the ``clk_msg``
       edge at which ``req_ready`` falls, which is the third ``clk_msg`` edge
       after core edge 4. From the next edge no write and no word is taken,
       ``west_ready`` and ``rng_ready`` are low, and ``east_valid`` is low one
       edge later. Only the write taken at the edge at which ``west_ready``
       falls and the five before it may be dropped (six before it in
       release 1.2's document).
   * - request, response
     - In a message reset, no beat is taken and ``rsp_valid`` is low as seen
       from ``clk_msg`` edge 4. In a core reset, no request beat is taken
       after the edge at which ``req_ready`` falls until 17 ns after
       ``rst_core_n`` rises, and no response starts after it.

Crossings are counted from the first edge strictly later than the event. The
first reset of each domain is still judged by the power-up edges. An
orphaned LOCK (a message reset before its answer) must now either take
effect or leave no trace, its nonce included.

Runs
----

The bench was built with Verilator as sign-off builds it, on a copy of ``rtl/``
with or without ``eco/rtl.patch`` and a copy of ``tb/`` with ``eco/tb.patch``
(bench commit 57c449a, RTL patch as of bd4b293)::

   verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module tdisp_tb -f FILES.f tests/models/ICGx1_ASAP7_75t_R.v -o sim
   obj_dir/sim +test=races +part=writes +period_ns=1.111

``FILES.f`` lists the ``files`` of design.json from the RTL copy, then
``tdisp_ref.sv`` and ``tdisp_tb.sv`` from the bench copy. The same runs in
the four-state simulator of the Tools document gave the same verdicts, run by
run, except ``+test=powerup`` (see Not checked). Their error counts differ a
little, since the clock phases at each reset differ between the two.

Release 1.2 RTL
~~~~~~~~~~~~~~~

Every row fails except row 20. Lines from the part runs:

.. code-block:: text

   +part=writes
   BENCH FAIL races cycle 2182 (2426.9 ns): FUNC_MAP[5] = 80000028 posted 0 core cycles after the
     LOCK's last beat: answer 03, bresp 0, FUNC_MAP[5] reads 80000028, STATE 00000400 00000000
     00000000 00000000; write first gives bresp 0 and locks 40, LOCK first gives bresp 2 and locks 5
   +part=axi
   BENCH FAIL races cycle 636 (707.8 ns): handshake on R at clk_axi edge 4 after rst_axi_n fell, the
     AXI reset asserted at edge 3
   BENCH FAIL races cycle 1006 (1119.2 ns): handshake on B at clk_axi edge 4 after rst_axi_n fell, the
     AXI reset asserted at edge 3
   BENCH FAIL races cycle 1006 (1119.2 ns): write response taken with no write in flight
   BENCH FAIL races cycle 1096 (1219.3 ns): handshake on AW W at clk_axi edge 4 after rst_axi_n fell,
     the AXI reset asserted at edge 3
   +part=core
   BENCH FAIL races cycle 467 (518.7 ns): west took a write at core edge 11 after rst_core_n fell, the
     core reset asserted at edge 10
   BENCH FAIL races cycle 469 (521.0 ns): write 5 (accepted cycle 461, kind 0 addr f315df45010bb050
     strb ffffffff) never left east
   BENCH FAIL races cycle 631 (701.1 ns): rng took a word at core edge 11 after rst_core_n fell, the
     core reset asserted at edge 10
   +part=msg
   BENCH FAIL races cycle 1483 (1649.4 ns): req accepted 4 edges into message reset
   BENCH FAIL races cycle 2418 (2689.4 ns): rsp beat taken 4 edges into message reset

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Result on the 1.2 RTL
   * - ``writes``
     - FUNC_MAP fails at every delay from about 2 core cycles before the
       last beat to 7 after it (10 trials), and the write follows the LOCK
       from 8 to 31. RID_FIRST fails from about 3 before to 6 after, where
       the run stopped at 40 errors (each failure is followed by a core
       reset, whose own row 23 failures count too).
   * - ``drop``
     - Passes. The LOCK completes exactly when its commit point is at the
       drop edge or earlier (see below).
   * - ``axi``
     - Fails: AR, AW, W, R and B each take a transfer at ``clk_axi`` edge 4.
       The B and R taken there answer accesses taken before the reset.
       B, which only reading had suspected, is settled as a fault.
   * - ``core``
     - Fails: a write at the edge after the core reset asserts in each of
       the 11 pulses before the run stopped, and an entropy word there twice.
       The write taken six edges before ``west_ready`` falls never leaves
       east.
   * - ``msg``
     - Fails: 5 request beats and 2 response beats taken at ``clk_msg`` edge
       4. The request stream, which only reading had suspected, is settled as
       a fault.

With the monitors on, ``+test=resets`` (14 errors), ``+test=resets +seed=4``
(18) and both review runs (1 each, from their core reset) fail too. The other
seven runs pass.

Patched RTL
~~~~~~~~~~~

Every existing run passes with the patched bench. In ``+test=races``, the
parts ``writes``, ``axi``, ``core`` and ``msg`` pass, and ``drop`` fails 7
times, in every window in which the drop edge fell on the commit point:

.. code-block:: text

   drop race window 0 offset 4: drop edge 14, commit point -1 (14 without reset): abandoned
   BENCH FAIL races cycle 16791 (18671.4 ns): LOCK abandoned with its commit point (write accepted
     at core edge 14 after the last beat, as without reset) at or before the drop edge (14)

In the ``writes`` part every write posted 0 to 31 cycles after the last beat
followed the LOCK, and one write of each register, posted before the last
beat, was performed first. No outcome outside the two serial orders was seen.

The table gives the outcome of the drop sweep by the drop edge less the
commit point, in core edges, and the number of LOCKs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Drop edge less commit point
     - Interface document
     - Release 1.2
     - Patched RTL
   * - -6 to -1
     - abandoned
     - abandoned (21)
     - abandoned (21)
   * - 0
     - completes
     - completes (8)
     - abandoned (7)
   * - 1 to 6
     - completes
     - completes (21)
     - completes (22)

The commit point of each window was the same in every LOCK that completed
under a reset, so the calibration held.

Run times
~~~~~~~~~

Sign-off's own bench step, on a copy of the project with both patches applied
and the run of ``eco/plusargs.txt`` added to design.json (``signoff run
signoff/tdisp_engine.toml --only design,bench -j 3``), built the bench and
passed 16 of 17 items. The failing item is ``run/test=races``. The run times
were these. On the 1.2 RTL our own Verilator build took within 0.05 s of them
per run, but ``+test=races`` stopped at 40 errors after 0.24 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Run
     - Wall time (s)
   * - ``+test=workload``
     - 0.33
   * - ``+test=resets``
     - 0.37
   * - ``+test=codes``
     - 0.48
   * - ``+test=regs``
     - 0.11
   * - ``+test=review``
     - 0.54
   * - ``+test=workload +seed=2``
     - 0.32
   * - ``+test=resets +seed=4``
     - 0.36
   * - ``+test=codes +seed=5``
     - 0.50
   * - ``+test=review +seed=3``
     - 0.55
   * - ``+test=sweep``
     - 2.00
   * - ``+test=powerup``
     - 0.003
   * - ``+test=races``
     - 0.51
   * - all twelve
     - 6.1

Disagreements
-------------

Drop edge against the commit point (row 20). The Message reset alone table
completes a LOCK whose commit point is at the drop edge or earlier, and
Meeting points finds the commit point as the first write with a verdict other
than 0. Release 1.2 does exactly that in every case of the sweep, so the test
does not fail on it. The patched RTL abandons the LOCK when that write is
accepted at the drop edge itself (window 0, offsets 4 and 5, drop edge and
commit point both 14 core edges after the last beat, cycles 16791 and 17077;
five more in windows 1 to 3, and 8 such LOCKs in the four-state simulator). The errata's "a drop edge that falls in the last
cycle before the commit point" matches the patch only if the commit point is
counted one edge after the first checked write. Either the document states
the later edge or the patch moves the abort one edge later. The test follows
the table and stays failing.

Core reset edges. The Resets section gives the core reset at 11 to 13 core
edges after ``rst_core_n`` falls, but its own sequence (edge 4, the third
``clk_msg`` edge after it, the third core edge after that) gives 10 to 12
without late synchronisers. The patched RTL asserted it at edge 10 in 4 of 48
pulses (the core part of four runs: ``+part=core``, the whole run and the
two random starts below), with ``west_ready`` falling at the same edge. The
monitor uses the sequence.

Not checked
-----------

* Gate-level simulation was not run: no netlist of the patched RTL was
  built. The twelve runs passed (``races`` with its 7 row 20 failures only)
  on the patched RTL with every variable and register at random values
  (Verilator ``--x-initial unique --x-assign unique``,
  ``+verilator+rand+reset+2``, seeds 3 and 7).
* These checks were never seen to fail: an abandoned LOCK that took its
  nonce, a commit point moved by the reset, a response started in a core
  reset, ``east_valid`` at the edge after the core reset asserts, and a
  handshake in the first four ``clk_axi`` edges after ``rst_axi_n`` rises.
  The row 20 test's own coverage check was not seen to fail either.
* In the four-state simulator ``+test=powerup`` fails on the 1.2 RTL with
  the 1.2 bench as well, because a version request after the power-up
  resets is answered where the model expects INVALID_INTERFACE. Verilator
  passes it, and sign-off runs Verilator. It was not traced.
* The 40-error limit stops ``+test=races`` on the 1.2 RTL in its first part,
  so the per-row results above come from the part runs.
