Testbench of release 1.4
========================

Release 1.4's bench must pass at every core period from 0.99 to 1.111 ns,
with ``clk_axi`` at half the core clock and ``clk_msg`` fixed at 2.0 ns, so
that release 2.0 can take ``tb/`` as it stands. The races parts of
``+test=races`` used to count release 1.2's core edges from the LOCK's last
beat (Design review, row 30). They now measure the events they need in the
run and search for the clock phases that reach them. The bench also gains a
test for row 28 and keeps to the power-up order that row 32 added to the
interface document. The tests were written from the interface document and
the review rows, not from the RTL.

How the races parts measure
---------------------------

``held`` (row 19, F2 of the first ECO patch)
   Before every case we send a LOCK of function 5 with a write of FUNC_MAP[4]
   to its own value held behind it, and take the hold release as the core
   edge at which a write taken there would be answered together with the held
   one (its answer edge less three ``clk_axi`` edges). The case itself then
   measures where W2 was taken against that release. The run fails unless W2
   was taken at every ``clk_axi`` edge from one before the release to three
   after it (core edges -2 to 5 in pairs). Cases with W2 offered one to four
   ``clk_axi`` edges later are added until each pair is reached. At 1.111 ns
   the release lies 16 or 17 core edges after the last beat.
``drop`` (row 20)
   A LOCK is sent at a ``clk_msg`` edge in one of five phase windows against
   the core clock. A window that no edge reaches within 600 ``clk_msg`` edges
   is skipped (at exactly 2:1 only one window exists). Each LOCK under a
   message reset is judged against a LOCK without reset of the same window
   and the same crossing, the number of core edges from the sending edge to
   the last beat. A missing reference is measured at the trial's own phase,
   within 6 ps. The drop edge moves in steps of about two core edges, so
   where the sweep leaves a distance from -2 to 2 unreached, the bench repeats
   a trial one distance away with no write offered at the first checked
   write's edge, which moves that write one edge later.
``coreaxi`` (row 28, new)
   AR, AW and W are offered in every cycle, with ``axi_rready`` and
   ``axi_bready`` high, and ``rst_core_n`` falls for three core edges at each
   of 16 core edges after a read is taken and at two points inside the core
   cycle (32 resets). The run fails unless the core reset asserted in each of
   the four ``clk_axi`` cycles of the access loop.
``writes``, ``axi``, ``core``, ``msg``
   As in release 1.3, except that ``core`` and ``msg`` are now two parts, each
   ending with its own drain and register checks.

``+part=held,drop`` runs the named parts in that order. The default order is
``held,writes,drop,axi,coreaxi,core,msg``.

The AXI monitor gains two rules, always on. We count the core reset as
asserted at the edge that the Core reset alone table gives for a core reset
alone: the stop request at core edge 4 after ``rst_core_n`` falls, ``req_ready``
falling at the third ``clk_msg`` edge after it, and the core reset at the third
core edge after that, each crossing counted from the first edge strictly later
(10 to 12 core edges after the fall). From that edge up to edge 4 after
``rst_core_n`` rises, no AR, AW or W may be taken. The second rule follows the
row that release 1.4 added to the table: while ``rst_core_n`` stays low, none
may be taken after core edge 4. The monitor reads the handshakes at the falling
core edge, half a cycle late, so that both clock domains have acted on the
rising one.

A run may hold several tests (``+test=races,workload``), each from its own
power-on, with the watchdog set again for each. ``+test=powerup`` must come
first. It now takes ``rst_axi_n`` low first, while ``rst_core_n`` is still low
from power-up, then the core reset, then the message reset, as the Power-up
section requires.

The bench runs
--------------

Sign-off adds the first clock's ``+period_ns=1.111`` last, and the bench reads
the first ``+period_ns`` it is given, so a run that names a period keeps it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Change
   * - ``+test=workload``, ``+test=resets``, ``+test=codes``, ``+test=review``,
       ``+test=workload +seed=2``, ``+test=resets +seed=4``,
       ``+test=codes +seed=5``, ``+test=races``
     - as in release 1.3
   * - ``+test=powerup,regs``
     - two runs of release 1.3 joined
   * - ``+test=review,sweep +seed=3``
     - two runs joined; the sweep now takes seed 3
   * - ``+test=races,workload +period_ns=1.0``
     - new, the exact 2:1 ratio
   * - ``+test=races,resets +seed=4 +period_ns=0.995``
     - new, the period at which release 1.3's drop part moved its commit point

Failures of release 1.3 and their causes
----------------------------------------

Release 1.3's RTL and bench (commit aacb744) were run at nine core periods
with ``tb/period_sweep.sh``, which builds the bench with Verilator as sign-off
does and runs each test of design.json at each period, three at a time. Every
fault that release 1.3 showed below the 900 MHz period was in the bench.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Period (ns)
     - Failure
     - Cause and fix
   * - 1.0, 0.999
     - held sweep reaches only even edges 16 to 26
     - Bench. At exactly 2:1, ``clk_msg`` has the period of ``clk_axi``, so
       the LOCK's last beat always crosses at the same ``clk_axi`` phase and
       W2, taken at ``clk_axi`` edges, lands an even number of core edges
       after it. The rule "every edge from 19 to 23" cannot be met. It now
       asks for every ``clk_axi`` edge around the measured release. Note that
       0.999 ns ran as 1.000 ns, because the bench split the period into two
       equal halves that the 1 ps precision rounded (1.111 ns ran as 1.112).
       The low half now takes the odd picosecond.
   * - 1.0, 0.999
     - watchdog at 150,000 core cycles
     - Bench. The drop part waited up to 2,000 ``clk_msg`` edges for each of
       55 LOCKs in windows that an exact 2:1 ratio never reaches. Windows are
       now searched once, for 600 edges.
   * - 0.99, 1.005, 1.01
     - drop edge 1 (or -1) from the first checked write never reached
     - Bench. The drop edge moves in steps of about two core edges, and with
       the windows these ratios reached it kept one parity against the first
       checked write. The write gap now reaches the other parity.
   * - 0.995
     - commit point moved under the message reset (13 against 14, window 4)
     - Bench. Window 4's reference LOCK was sent 0.976 ns after a core edge,
       19 ps before the next, and its last beat crossed in 7 core edges. The
       six LOCKs that completed were sent 0.808 to 0.952 ns after the edge and
       crossed in 6, so the reference did not apply to them. Judged against a
       reference of the same crossing, every completed LOCK at 0.995 ns keeps
       its commit point, so the design moves nothing.
   * - 1.05, 1.1
     - held sweep misses edge 21
     - Bench, as at 1.0 ns.
   * - 1.05
     - ``+test=codes``: function 21 did not reach ERROR
     - Bench. The write meant to flag the interface picks a strobed byte with
       a locked mask in 64 random draws. With a 4-byte strobe all 64 missed,
       and the write rewrote the image. The first byte that fits is now taken.

Row 30 also reported that the held part caught the F2 patch only when it ran
first. With the release measured before every case, the F2 patch fails the
held part in any order. On the final bench it gave 19 errors with the held
part first and 20 with it last (``+part=writes,drop,axi,coreaxi,core,msg,held``)
at 1.111 ns, and 16 either way at 1.0 ns.

Rows 28 and 32 before the RTL fix
---------------------------------

The final bench on release 1.3's RTL (aacb744) fails the coreaxi part and
both resets runs at 1.111 ns (table below). Lines from the races and resets
runs at 1.111 ns::

   BENCH FAIL races cycle 53855 (59832.9 ns): AXI handshake on AR AW W at core edge 12 after
     rst_core_n fell, the core reset asserted at edge 12
   BENCH FAIL races cycle 54353 (60386.2 ns): AXI handshake on AR AW W at core edge 11 after
     rst_core_n fell, the core reset asserted at edge 11
   BENCH FAIL races cycle 54517 (60568.4 ns): AXI handshake on AR AW W at core edge 10 after
     rst_core_n fell, the core reset asserted at edge 10
   BENCH FAIL resets cycle 525 (583.3 ns): AXI handshake on AW W at core edge 8 after
     rst_core_n fell, the readies fall at edge 3 or 4

``+test=powerup`` in the four-state simulator (tools/README.rst) on release
1.3's RTL, with the bench's old reset order::

   BENCH FAIL powerup cycle 240 (267.4 ns): request 81 for function 0000: no point in writes
     0..0 fits (at write 0: answer length 30, expected 36)

The version request is answered VERSION where INVALID_INTERFACE is expected,
as row 32 found. The RTL is unchanged for that row. With the order that the
Power-up section now requires (AXI reset first), the same simulator passes the
run on release 1.3's RTL and on release 1.4's.

Periods
-------

The table gives the failing tests at each period, with their error counts.
Every other test passed. The release 1.4 bench is commit 1b6b6ae, and release
1.4's RTL is the RTL branch's rows 28 and 32 (963c5fd, db5cad5) merged in.
Release 1.3's bench ran the sweep without a seed and 0.999 ns as 1.000 ns
(see above). The release 1.4 bench runs ``sweep`` with seed 3 and ``races``
also with seed 4, as in design.json, and both pass everywhere on release
1.4's RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Period (ns)
     - Release 1.3 RTL and bench (aacb744)
     - Release 1.3 RTL, release 1.4 bench
     - Release 1.4 RTL and bench
   * - 0.99
     - ``races`` (2 errors)
     - ``resets`` (2 errors), ``resets +seed=4`` (3 errors), ``races`` (3 errors), ``races +seed=4`` (3 errors)
     - all pass
   * - 0.995
     - ``races`` (6 errors)
     - ``resets`` (1 error), ``resets +seed=4`` (1 error), ``races`` (4 errors), ``races +seed=4`` (4 errors)
     - all pass
   * - 0.999
     - ``races`` (4 errors)
     - ``resets`` (2 errors), ``resets +seed=4`` (2 errors), ``races`` (3 errors), ``races +seed=4`` (3 errors)
     - all pass
   * - 1.0
     - ``races`` (4 errors)
     - ``resets`` (1 error), ``resets +seed=4`` (2 errors)
     - all pass
   * - 1.005
     - ``races`` (1 error)
     - ``resets`` (2 errors), ``resets +seed=4`` (4 errors), ``races`` (4 errors), ``races +seed=4`` (4 errors)
     - all pass
   * - 1.01
     - ``races`` (2 errors)
     - ``resets`` (2 errors), ``resets +seed=4`` (3 errors), ``races`` (4 errors), ``races +seed=4`` (4 errors)
     - all pass
   * - 1.05
     - ``codes`` (1 error), ``races`` (1 error)
     - ``resets`` (2 errors), ``resets +seed=4`` (1 error), ``races`` (4 errors), ``races +seed=4`` (4 errors)
     - all pass
   * - 1.1
     - ``races`` (1 error)
     - ``resets`` (2 errors), ``resets +seed=4`` (3 errors), ``races`` (3 errors), ``races +seed=4`` (3 errors)
     - all pass
   * - 1.111
     - all pass
     - ``resets`` (1 error), ``resets +seed=4`` (1 error), ``races`` (4 errors), ``races +seed=4`` (4 errors)
     - all pass

On release 1.3's RTL every failure of the new bench is a row 28 handshake.
The races run passes at 1.0 ns there, because at exactly 2:1 the core reset
never asserted at a ``clk_axi`` edge, but the resets runs fail at that period
too. The drop part reaches all five phase windows except at 1.0 ns, and uses
the write gap at 0.99 to 1.01 ns. At 0.999 ns the races run takes 96,198 core
cycles, at the other periods 51,406 to 66,774.

Fault cases
-----------

The bench's bad inputs are now sign-off fault cases (``[[fault]]`` in
signoff/tdisp_engine.toml), so they are planted and run with every
``signoff run`` that includes the faults check, and no longer by hand.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Patch in tests/cases
     - Must fail
     - First failing line
   * - ``races_held_answer_moved.patch``: F2 of the ECO patch of 98c8d7d,
       the held write kept through an AXI reset (``& ~block`` dropped again
       from ``write_taken`` in rtl/reg_file.v)
     - ``bench:run/test=races``
     - W1 FUNC_MAP[4] = 8000000a held behind a LOCK of function 5 ... W2
       FUNC_MAP[5] = 80000028 taken at core edge 20 after the last beat, 3
       from the hold release: W1 register reads 8000000a, expected 80000004
       (19 errors)
   * - ``races_axi_readies_late.patch``: release 1.3's AXI readies, from
       ``core_rst`` in place of the pending core reset
     - ``bench:run/test=races``
     - AXI handshake on AR AW W at core edge 12 after rst_core_n fell, the
       core reset asserted at edge 12 (4 errors)
   * - ``races_drop_edge_late.patch``: the drop edge counted at the fourth
       core edge
     - ``bench:run/test=races``
     - LOCK abandoned with its first checked write accepted at core edge 14
       after the last beat (as without reset), before the drop edge (15)
       (7 errors)
   * - ``races_drop_sweep_short.patch``: message resets 0 to 3 core cycles
       after the last beat only
     - ``bench:run/test=races``
     - no message reset put the drop edge 0 core edges from the first
       checked write (drop edge less write), and for 1 and 2 (3 errors)
   * - ``bench_powerup_wrong_values.patch`` (release 1.3)
     - ``bench:run/test=powerup,regs``, renamed with the joined run
     - power-up: AXI outputs not at reset at edge 4

On commit 1b6b6ae, ``signoff run signoff/tdisp_engine.toml --only faults -j 3
--out build/signoff/faults`` passed 5 of 5 fault cases in 387 s: each planted
fault failed its named run, which passed on the clean copy. The error counts
above are those of the ``+test=races`` run at 1.111 ns in that check.

Sign-off of the bench
---------------------

On commit 236f583 (release 1.4's RTL from the RTL branch, with this bench),
``signoff run signoff/tdisp_engine.toml --only lock,design,bench,coverage,mutants
-j 3 --out build/signoff/bench`` passed every check it ran (SIGNOFF PARTIAL, as
``--only`` gives) in 15 minutes, 897 s of them in the mutants step. The runs applied core periods of 0.995, 1.0
and 1.111 ns. The bench step passed 17 of 17 items, and the twelve runs took
20.1 s of simulation together (``rtl_simulation_s``), against the 40 s limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - This bench
   * - Mutants caught, all modules
     - 30 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Line coverage
     - 98.2%
     - 98.4% (1,027 of 1,044)
   * - Branch coverage
     - 97.4%
     - 98.1% (456 of 465)
   * - Runs, simulation time
     - 12, 6.1 s (ECO test record, before the held part)
     - 12, 20.1 s

The control survivor is the one release 1.3 left, the case match for
``STEP_DECODE2`` in ``u_responder.code_supported``. Run wall times from the
bench step:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Run
     - Wall time (s)
   * - ``+test=workload``
     - 0.73
   * - ``+test=resets``
     - 0.79
   * - ``+test=codes``
     - 1.22
   * - ``+test=powerup,regs``
     - 0.36
   * - ``+test=review``
     - 1.22
   * - ``+test=workload +seed=2``
     - 0.85
   * - ``+test=resets +seed=4``
     - 0.80
   * - ``+test=codes +seed=5``
     - 1.13
   * - ``+test=review,sweep +seed=3``
     - 5.98
   * - ``+test=races``
     - 1.88
   * - ``+test=races,workload +period_ns=1.0``
     - 2.38
   * - ``+test=races,resets +seed=4 +period_ns=0.995``
     - 2.82

Not checked
-----------

* Gate-level simulation of the new bench was not run, nor the other runs in
  the four-state simulator. Only ``+test=powerup`` was run there.
* These checks were never seen to fail on a bad input: the hold release's own
  reference LOCK ("hold release: LOCK of function 5 ..."), a drop reference
  that no LOCK without reset reproduces ("no LOCK without reset crossed in N
  core edges"), an abandoned LOCK that took its nonce, a response started in a
  core reset, ``east_valid`` at the edge after the core reset asserts, and a
  handshake in the first four ``clk_axi`` edges after ``rst_axi_n`` rises. The
  held part's coverage rule failed only in a development version that asked
  for W2 three and four core edges ahead of the release, which the AXI reset
  of at least three edges cannot reach. The coreaxi coverage rule failed at
  1.0 ns in a version that asked for every core edge of the loop.
* The monitor rule for AR, AW and W after core edge 4 while ``rst_core_n`` is
  low does not fire in the readies fault case, whose core pulses last three
  edges. It fails the resets runs on release 1.3's RTL (for example
  ``AXI handshake on AW W at core edge 8 after rst_core_n fell, the readies
  fall at edge 3 or 4``), but no fault case holds it.
* The drop edge is still counted as the third core edge. No run made a
  synchroniser resolve late, which the table allows to make it the fourth.
* At 0.999 ns the drop part spends about 50,000 core cycles searching for its
  phase windows, since the phase moves 2 ps per ``clk_msg`` edge. The run
  takes 96,198 of the watchdog's 150,000 cycles. The bench's own runs use
  0.995 ns.
