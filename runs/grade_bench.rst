The testbench at the periods of both speed grades
=================================================

The interface specification gives every reset figure that depends on the
core period for both grades. We read those figures from the locked bench
and RTL of commit 759cb62 (the RTL of release 1.4) at 1.111, 1.0 and
0.995 ns, with ``clk_msg`` at 2.0 ns and ``clk_axi`` at twice the core
period. At exactly 1.0 ns the two clocks keep one phase for the whole run,
so 0.995 ns stands in for a 1 GHz core clock that drifts against
``clk_msg``.

Runs
----

The bench's own runs, every test of design.json at each period, four at a
time (62 s)::

   THREADS=4 tb/period_sweep.sh build/grade_bench rtl 1.111 1.0 0.995

All 13 runs passed at all three periods. The bench prints the edge at which
it counts the core reset as asserted, and where ``west_ready`` fell, for
each of the 12 core resets of the races run's ``core`` part, and the hold
release of each case of its ``held`` part. Its rules judge the power-up
outputs at ``clk_core`` edge 11 (or 30 ns) and refuse a request beat taken
within 17 ns of the rise of ``rst_core_n``. Those rules passed everywhere.

The bench does not print the other figures, so we built it again with
``runs/grade_probe.sv`` beside it. The probe only reads the pins and
``core_rst``, and prints a line for each core reset::

   (cat build/grade_bench/files.f; echo runs/grade_probe.sv) > build/grade_bench/probe/files.f
   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module tdisp_tb -f build/grade_bench/probe/files.f --Mdir build/grade_bench/probe/obj -o sim
   build/grade_bench/probe/obj/sim ARGS +period_ns=PERIOD

ARGS took each line of ``build/grade_bench/runs.txt`` (39 runs, all passed)
and then ``+test=races,resets +seed=N`` for seeds 1 to 11 but 4, to see
more phases. The power-up figures need unknown start values, so
``+test=powerup`` and ``+test=workload`` ran again with the probe in the
four-state simulator (Tools, Four-state simulation), at each period.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.111 ns
     - 1.0 ns
     - 0.995 ns
   * - Core reset alone, edge at which ``core_rst`` asserts and
       ``west_ready`` falls (bench, 24 resets)
     - 10 (4), 11 (16), 12 (4)
     - 11 (8), 12 (16)
     - 11 (12), 12 (12)
   * - The same, probe over the 39 runs and the ten seeds
     - 10 to 12 (590 resets)
     - 11 or 12 (590)
     - 11 or 12 (590)
   * - AXI readies ahead of the core reset, core cycles (probe, the same resets)
     - 6 to 9
     - 7 or 9
     - 7 to 9
   * - ``req_ready`` after ``rst_core_n`` rises, resets that end at
       ``clk_core`` edge 4 after the rise (probe)
     - 18.6 to 20.4 ns (9)
     - 18.9 ns (8)
     - 18.3 to 19.8 ns (9)
   * - Hold release of a write behind a LOCK, core edges after the last
       beat (bench, 64 cases)
     - 16 or 17
     - 17
     - 16 or 17
   * - Power-up, all pins low: core outputs at their reset values from
       (four-state)
     - edge 9, 10.0 ns
     - edge 9, 9.0 ns
     - edge 9, 9.0 ns
   * - Power-up, ``rst_msg_n`` high: the same (four-state)
     - edge 12, 13.3 ns
     - edge 13, 13.0 ns
     - edge 13, 12.9 ns

The specification keeps the bench's own bounds where the measured figure
lies inside them: edge 11 and 30 ns at power-up, and 17 to 26 ns for
``req_ready``. A held write is performed two core edges after the hold
release, 18 or 19 core cycles after the last beat, which is the
specification's "about 19" in both grades. The core reset's edges, the AXI
readies' lead and the nanoseconds of the power-up example change with the
grade: 10 to 12 and 11 or 12 edges, six to nine and seven to nine cycles,
12.2 and 11.0 ns.

Not checked
-----------

- No core reset asserted at edge 13 at 0.995 ns, nor at 0.99, 0.999, 1.001
  or 1.005 ns (two seeds each of the joined races and resets run, probe
  build). The specification's allowance for a late synchroniser covers
  such an edge, and no run made one resolve late.
- The core reset with the message side already in reset (edge 6) is not
  reached by any run after power-up. It counts core edges only.
- Two of the added runs failed, outside design.json:
  ``+test=races,resets +seed=6`` at 1.111 ns and ``+seed=0`` at 1.005 ns,
  each with ``write split by a core reset answered 0 (done 1), expected
  SLVERR`` and then the register read back with the write's value. The
  unchanged bench fails the same way. The cause lies in the bench, not in
  the design. In its core part's split-write case the bench sends the write
  to 0x1F4 with AW ahead of W, and a second branch pulses the core reset on
  the first AW handshake it sees, whatever the address. In both runs a
  background write (to 0x038 at 1.111 ns, to 0x008 at 1.005 ns) was still
  in flight, and its AW handshake started the reset. The write to 0x1F4 was
  then first offered at core edge 9 with the readies low, held through the
  reset, and taken at the seventh core edge after the reset ended, so the
  port answered OKAY and kept the data, as the specification (Resets, Core
  reset alone) requires of an access taken after the reset. A write whose
  AW was taken before the reset is answered SLVERR, as the passing run
  ``+test=races,resets +seed=4`` shows. The bench is locked, so the weakness
  stays listed: its trigger should wait for 0x1F4's own AW. The trace used
  displays in a scratch copy of the RTL only; other seeds and periods with
  such an overlap were not searched.
