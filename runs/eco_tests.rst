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

The run ``+test=races`` has six parts. ``+part=NAME`` runs one of them alone,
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
       so a LOCK without reset gives the first checked write of its window
       (the first write with a verdict other than 0, just after the commit
       point). The drop edge is counted from the pins. A LOCK must complete
       when that write is accepted one edge before the drop edge or earlier,
       and be abandoned when it is accepted at the drop edge or later, with
       no state, no entropy words taken and the old nonce in the next LOCK's
       answer. The run fails unless resets put the drop edge at every
       distance from 2 edges before to 2 edges after the first checked
       write.
   * - ``axi``
     - 22
     - Reads of ID, writes of FUNC_MAP[63], and both together, offered in
       every cycle with ``axi_rready`` and ``axi_bready`` high, and
       ``rst_axi_n`` pulsed for six ``clk_axi`` edges at each of the eight
       core cycles of the access loop.
   * - ``held``
     - 19
     - A register write W1 held behind a LOCK of function 5 and dropped by
       an AXI reset, with the next write W2 answered on its own. See Held
       write and AXI reset below.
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

The drop part was then brought to the corrected Message reset alone table
(see Drop edge against the commit point below). Its runs were repeated with
the same commands on the bench of commit 93216cb, with ``-j 1``, the
patched copy written by ``make eco-source`` (``build/eco/source``) and the
1.2 RTL against the same bench copy. All twelve runs of the patched
design.json were run on both. Only the drop part changed, and the other
parts and runs gave the same verdicts and error counts on the 1.2 RTL as
below.

Release 1.2 RTL
~~~~~~~~~~~~~~~

Every row fails. Lines from the part runs:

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
   +part=drop
   BENCH FAIL races cycle 2014 (2239.4 ns): LOCK completed with its first checked write accepted at
     core edge 14 after the last beat, not before the drop edge (14)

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
     - Fails 8 times, once for each LOCK whose first checked write was
       accepted at the drop edge itself (windows 0 to 4, 5 at edge 14 and 3
       at edge 13 after the last beat). Each of them completed, where the
       corrected table abandons it.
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

All twelve runs pass, ``+test=races`` with all five parts. The 7 LOCKs whose
first checked write was accepted at the drop edge are abandoned, as the
corrected table requires:

.. code-block:: text

   drop race window 0 offset 4: drop edge 14, first checked write -1 (14 without reset): abandoned
   drop race window 4 offset 4: drop edge 14, first checked write 13 (13 without reset): completed

In the ``writes`` part every write posted 0 to 31 cycles after the last beat
followed the LOCK, and one write of each register, posted before the last
beat, was performed first. No outcome outside the two serial orders was seen.

The table gives the outcome of the drop sweep by the drop edge less the
edge of the first checked write, in core edges, and the number of LOCKs in
the ``+part=drop`` runs. The earlier bench judged by the table as it stood
before the correction. It is kept here for comparison.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Drop edge less first checked write
     - Interface document, before
     - Interface document, corrected
     - Release 1.2
     - Patched RTL
   * - -6 to -1
     - abandoned
     - abandoned
     - abandoned (21)
     - abandoned (21)
   * - 0
     - completes
     - abandoned
     - completes (8), fails
     - abandoned (7)
   * - 1
     - completes
     - completes
     - completes (2)
     - completes (2)
   * - 2 to 6
     - completes
     - completes
     - completes (19)
     - completes (20)

The first checked write of each window was the same in every LOCK that
completed under a reset, so the calibration held. Distance 1, the latest
drop edge at which a LOCK completes, was reached only twice in each run
(window 4 offset 4 in both, then window 0 offset 6 on release 1.2 and window
4 offset 5 on the patched RTL), because the drop edge mostly moves in steps of two core
edges.

Run times
~~~~~~~~~

Sign-off's own bench step was run as sign-off runs it, after ``make
eco-source`` (``signoff run signoff/tdisp_engine_eco.toml -D build=build
--only lock,design,bench -j 3 --out build/signoff/bench_eco``, bench commit
93216cb). It passed the design step (14 of 14 items) and the bench step (17 of
17 items, every run ``BENCH PASS``) in 23 s, and the command took 24.4 s. The
lock step had nothing to compare, and the verdict was ``SIGNOFF PARTIAL``, as
``--only`` gives. The run times are Verilator's own wall times from that
run's logs. On the 1.2 RTL our own build's ``+test=races`` stopped at 40
errors after 0.23 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Run
     - Wall time (s)
   * - ``+test=workload``
     - 0.35
   * - ``+test=resets``
     - 0.37
   * - ``+test=codes``
     - 0.49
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
     - 0.54
   * - ``+test=sweep``
     - 2.00
   * - ``+test=powerup``
     - 0.003
   * - ``+test=races``
     - 0.53
   * - all twelve (``rtl_simulation_s``)
     - 6.1

Drop edge against the commit point
----------------------------------

The first version of this test followed the Message reset alone table as it
then stood, which completed a LOCK whose commit point was at the drop edge or
earlier, with the commit point taken as the first write with a verdict other
than 0. Release 1.2 passed it and the patched RTL failed 7 times, each time
with that write accepted at the drop edge itself (cycle 16791 and six more).
The table has since been corrected. The commit point lies between the last
write checked against the old image and the first write checked against the
locked one, and a LOCK completes only when both are accepted before the drop
edge, so the first checked write must be accepted one edge before the drop
edge or earlier. The errata of release 1.2 now list a LOCK whose first
checked write is accepted at the drop edge itself, which that release
completes, as a fault.

The bench now names the measured edge the first checked write and fails a
LOCK that completes with that write at the drop edge or later, or that is
abandoned with it earlier. The coverage check asks for every distance from 2
edges before to 2 edges after the write, so the edge where the write is
accepted exactly at the drop edge is always swept, with a completing LOCK on
one side and an abandoned one on the other. Release 1.2 now fails at that edge
and the patched RTL passes.

Core reset edges. The Resets section now gives the core reset at 10 to 12
core edges after ``rst_core_n`` falls, which is what its own sequence gives
without late synchronisers and what the monitor has followed from the start.
The bench was not changed for it. The patched RTL asserted it at edge 10 in 4
of 48 pulses in the first version's runs, with ``west_ready`` falling at the
same edge.

Held write and AXI reset
------------------------

A register write that waits behind a LOCK when the AXI reset stops the
register file is dropped (Resets, AXI reset alone, and Meeting points, AXI
writes while locked). It is not performed and gets no response, so the next
write gets only its own answer. The ``held`` part checks this, and runs first
in ``+test=races``, right after the configuration.

Each case sends a LOCK of function 5 (interface 5) with a full entropy pool.
W1 is posted 2 core cycles before to 1 after the LOCK's last beat, and
``rst_axi_n`` falls as W1 is offered, for 3 to 6 ``clk_axi`` edges. W1 must be
taken at ``clk_axi`` edge 1 or 2 of that reset, since a write taken at edge 3
is dropped anyway. W2 is offered as soon as ``rst_axi_n`` rises, so it is taken
at edge 5 after the release, 16 to 26 core edges after the last beat. The
hold ends about 19 core cycles after the last beat, so W2 lands before, at
and after the end of the hold. The run fails unless W2 was taken at every
distance from 19 to 23 core edges. Two pairs of writes are used.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Variant
     - W1 (dropped)
     - W2
   * - 0
     - FUNC_MAP[4] = 0x8000_000A, would be accepted
     - FUNC_MAP[5] = 0x8000_0028, moves function 5 out of the locked
       interface, refused (SLVERR)
   * - 1
     - FUNC_MAP[5] = 0x8000_0028, would be refused
     - FUNC_MAP[4] = 0x8000_000A, accepted (OKAY)

After each case both registers and the four STATE registers are read back
over AXI. The LOCK's answer, W2's ``axi_bresp``, the read values and the
states must match the model with the LOCK performed, then W2, and W1 never.
W1 must have no response. The interface is then stopped and both registers
are written back. A case that fails is followed by a core reset and a new
configuration.

The bench (commit b625f2e) was built with the Verilator command of the Runs
section on two scratch copies of ``rtl/``, one with the ECO patch of commit
98c8d7d and one with the current ECO patch (last changed in a671504), and
run as ``+test=races`` and ``+test=races +part=held``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Cases as specified
     - Cases failed
     - ``+test=races``
   * - ECO patch of 98c8d7d
     - 12 of 32
     - 20
     - BENCH FAIL, 20 errors
   * - Current ECO patch
     - 32 of 32
     - 0
     - BENCH PASS

On the 98c8d7d patch, W2 taken 19 or 20 core edges after the last beat gets
W1's answer in 11 cases (fault F2 of the Review of the release 1.3 patch). A refused W2 is
answered OKAY and an accepted one SLVERR. With W2 later than that, W1 is
performed after the hold in the other 9 cases, which the specification as it stood
then allowed and now forbids:

.. code-block:: text

   BENCH FAIL races cycle 844 (939.1 ns): W1 FUNC_MAP[4] = 8000000a held behind a LOCK of function 5,
     posted -2 core cycles after its last beat, rst_axi_n low 4 clk_axi edges, W2 FUNC_MAP[5] =
     80000028 taken at core edge 20 after the last beat: W2 answered 0, expected 2 W1 register reads
     8000000a, expected 80000004
   BENCH FAIL races cycle 14046 (15619.7 ns): W1 FUNC_MAP[5] = 80000028 held behind a LOCK of
     function 5, posted 1 core cycles after its last beat, rst_axi_n low 3 clk_axi edges, W2
     FUNC_MAP[4] = 8000000a taken at core edge 20 after the last beat: W2 answered 2, expected 0

F1 (W1 overwritten by a W2 taken during the hold) now gives the outcome that
the specification asks for, so it is not a failure on either patch.

Then ``make eco-source`` wrote the patched copy, and sign-off's bench step
was run as ``signoff run signoff/tdisp_engine_eco.toml -D build=build --only
lock,design,bench -j 3 --out build/signoff/bench_eco`` on bench commit
b625f2e. The design step passed (14 of 14 items) and the bench step passed
(17 of 17 items, all twelve runs ``BENCH PASS``). The verdict was
``SIGNOFF PARTIAL``, as ``--only`` gives. ``+test=races`` took 0.59 s of
Verilator wall time there, with all 32 held cases as specified.

Posting W1 3 or 4 core cycles before the last beat was tried in an earlier
build of the part on the current patch and left out. W1 then reached the
register file ahead of the decode and was performed, which is the other
serial order, in 7 of 8 cases at 4 cycles before and 2 of 8 at 3 before.

Bad cases
---------

Two checks of the drop part had not been seen to fail on the corrected rule,
and each has a bench fault in ``tests/cases``, applied with ``patch -p1`` in
``build/eco/source`` after ``make eco-source`` and built and run with the
commands above (``+test=races +part=drop``) on the patched RTL. They are run
by hand. Neither ``make test`` nor sign-off runs them.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Check
     - Result
   * - ``races_drop_edge_late.patch``: the drop edge counted at the fourth
       core edge
     - LOCK abandoned with its first checked write before the drop edge
     - Fails 7 times, once for each LOCK abandoned with its write at the
       real drop edge
   * - ``races_drop_sweep_short.patch``: offsets 0 to 3 only
     - coverage of the drop edge around the first checked write
     - Fails 3 times, distances 0, 1 and 2 missing

.. code-block:: text

   BENCH FAIL races cycle 2014 (2239.4 ns): LOCK abandoned with its first checked write accepted
     at core edge 14 after the last beat (as without reset), before the drop edge (15)
   BENCH FAIL races cycle 6827 (7591.4 ns): no message reset put the drop edge 0 core edges from
     the first checked write (drop edge less write)

The check that fails a LOCK completed with its write at the drop edge or later
fails on the 1.2 RTL (see above).

Not checked
-----------

* Gate-level simulation was not run: no netlist of the patched RTL was
  built. With the first version of the bench, the twelve runs passed
  (``races`` with its 7 row 20 failures only) on the patched RTL with every
  variable and register at random values (Verilator ``--x-initial unique
  --x-assign unique``, ``+verilator+rand+reset+2``, seeds 3 and 7). These
  runs and the four-state simulator's were not repeated with the corrected
  drop part.
* These checks were never seen to fail: an abandoned LOCK that took its
  nonce, a commit point moved by the reset, a response started in a core
  reset, ``east_valid`` at the edge after the core reset asserts, and a
  handshake in the first four ``clk_axi`` edges after ``rst_axi_n`` rises.
  Each would need a faulty RTL copy, and none was made.
* The drop edge lands mostly in steps of two core edges, so the distance of
  1 edge, the latest drop edge at which a LOCK completes, is reached only
  twice per run. The bench counts the drop edge as the third core edge, and
  no run made a synchroniser resolve late, which the table allows to make
  it the fourth.
* In the four-state simulator ``+test=powerup`` fails on the 1.2 RTL with
  the 1.2 bench as well, because a version request after the power-up
  resets is answered where the model expects INVALID_INTERFACE. Verilator
  passes it, and sign-off runs Verilator. It was not traced.
* Run after the other parts of ``+test=races``, the ``held`` cases passed
  on the ECO patch of 98c8d7d, which fails 20 of them from a fresh
  configuration. The part was therefore placed first. The cause was not
  traced. Waiting for a full entropy pool before each LOCK did not change it.
* The ``held`` part was not run on the 1.2 RTL, and its short AXI resets of
  1 and 2 ``clk_axi`` edges (the review's window for F1) were left out,
  because the release 1.2 bench's monitor expects the readies low from the
  first edge after such a pulse.
* The 40-error limit stops ``+test=races`` on the 1.2 RTL in its first part
  (``writes``), so the per-row results above come from the part runs.
