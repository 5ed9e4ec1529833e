First whole sign-off run
========================

The sign-off command ran in both modes at the slow, typical and fast corners
on the routed design of route run 13 (scripts of 2f0df74 with the floorplan
fix that followed), in 27 minutes on eight cores. 27 checks passed; gatesim
and record failed.

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      0 of 20 items passed
         fail synth/test=workload: ... cycle 1 (0.6 ns): east_valid with no write in flight
   ERROR record       runs/signoff.csv has no row for tdisp_engine

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +112.3 / +278.9 / +337.5 ps
   * - Hold slack, func and shift, FF / SS
     - +7.3 / +19.2 ps
   * - Clock skew, port skew, clock slew
     - 50.5 ps, 26.6 ps, 35.3 ps
   * - Static IR drop
     - 10.6 mV, 1.52% (estimate: macro power is typical-only)
   * - Power on the workload
     - 76.6 mW (macros 65.3 mW)
   * - Placed cells, utilisation
     - 51,042, 59.1%
   * - DRC, router markers
     - 0 and 0 (49,239 markers in 15 rules that stock blocks break too)

The gatesim failures were the bench judging core-domain outputs before the
synchronous power-up reset had acted. The bench fix (commit after this run)
passes all 80 netlist runs and the gatesim check (20 of 20) on the same
layout. record needs a run with ``--record`` on the release layout, which
was not made.

The final netlist was then checked against the cell list by
``make check-cells-final`` on a clean rebuild: 34 hold-delay cells
(HB1xp67 to HB4xp67) are off the approved list. They come from the hold
repair after routing. This stands in signoff/pending, and the design is not
signed off.
