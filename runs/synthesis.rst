First synthesis of the whole block
==================================

Commit 05fa3ec, ``make synth`` in a clean clone (the CI run of that commit).
The whole RTL at full size, with all nine macros, was synthesized at the slow
corner with the approved cell list as the dont-use complement, registers kept
by name and polarity, and the instantiated clock gates kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (standard cells and macros)
     - 38,145
   * - Area with macros
     - 10,588 um2 (the macros' outlines are 3,803 um2)
   * - Flops, clock gates
     - about 14,250 flops, 245 clock gates
   * - SLVT share (``make check-cells``)
     - 1.4% of instances, no off-list cell
   * - Worst slack, synthesis estimate (ideal clocks)
     - +25.4 ps, responder step register from the commit engine's interface
   * - Equivalence with the RTL
     - proved, 13 s

The buffer depth was set here. The payload ring holds a write from S1 until
the east registers take it, so at most five writes (S1 to S5) occupy it in any
cycle, and ``WB_DEPTH`` is 8, the smallest depth the requirements accept. It
was not set from the cell count: with 8 entries the ring is 8 x 369 bits, and
the whole block places at 42,645 cells before the clock tree and hold repair.
With the hold and tree cells that the plan expects (about 5,000), the count
comes to roughly 48,000, near the planned 50,000.

An earlier trial on uncommitted RTL gave 38,461 cells and +6.5 ps. Its worst
paths (the locked-state OR computed from the next state, and the
responder's check chain) led to the state engine taking its locked view from
the registered state, which is in this commit.

Not run here: timing with wires, hold, and any gate-level simulation.
