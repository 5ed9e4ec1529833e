First placement on the designed floorplan
=========================================

Commit 05fa3ec, ``make layout-place`` in a clean clone (the CI run of that
commit). Scan flops were swapped in after the floorplan and stitched into 16
chains after global placement, with clock gates and the 5% OCV in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 175.392 x 125.28 um (1.400:1), die 179.712 x 129.6 um
   * - Utilisation
     - 54% at the floorplan, 55.5% placed
   * - Placed cells (without taps and macros)
     - 42,645
   * - Scan
     - 14,222 scan flops in 16 chains of 888 and 889, two lockup latches
   * - clk_core worst slack
     - +111.6 ps, TNS 0 (state register to the commit engine's phase)
   * - clk_axi, clk_msg, crossings
     - +672.9, +602.7, +479.6 ps
   * - Early sign-off on the placed DEF
     - sdc, constrained, exceptions and taps pass

::

   group          wns (ps)     tns (ps)  failing endpoints
   path delay        479.6          0.0        0       754
   clk_axi           672.9          0.0        0       260
   clk_core          111.6          0.0        0     27282
   clk_msg           602.7          0.0        0      2853

The placed timing is far inside the bar for this stage (no worse than
-55 ps), so no RTL path had to be cut. In a trial placement of the same
floorplan on uncommitted RTL, the S3 compare (shadow macro output to the
verdict register) had +259 ps.

A trial global route of the same floorplan showed 1,067 overflowing tracks,
1,006 of them on M6 over the east column of the shadow bank, and no tile over
100%. The compare's data registers were placed east of the bank, next to the
ring that feeds them, so the shadow data crosses the east column on M6. A
soft blockage in the channel of the live bank halved the overflow there.
Splitting the write pins into bands, and a horizontal channel through the
banks, did not help and were taken out. The clock-tree run has to place the
S3 registers in the shadow channel before routing.

A static IR estimate before the clock tree read 1.86% on VDD and 3.97% on VSS
at the ring's clock gates, each of which carries its whole gated net's
switching until the tree is built. It is repeated after the tree.

Not run: clock tree, hold, routing, DRC.
