Release 2.3: the nonce take under a message reset and AXI writes behind a flagged write
========================================================================================

Release 2.3 changes the interface specification only. Its two figures
were checked with directed simulations of release 2.2's RTL (``rtl/`` at
e33a52d) in the four-state simulator, at 1.111 ns and 1.0 ns with
``clk_msg`` at 2.0 ns. The testbench was a scratch file, not kept, since
the release adds no test. A plain RTL simulation never resolves a
synchroniser late, so the late drop edge was not exercised.

Nonce take of a stopped LOCK
----------------------------

Each trial locked interface 0 with a full pool and lowered ``rst_msg_n``
0.01 to 109.76 ns after the LOCK's last beat was taken (0.25 ns steps, a
10-edge pulse, four ``clk_msg`` phases), with the west port writing
block 0 or blocks 0 and 1 of the interface in every core cycle, or idle.
Here c is the edge at which the first write checked against the new image
was accepted, so edge 6 after the commit point is c+5, D is the drop edge
as the specification defines it, and the take is the edge at which the
pool empties and ``rng_ready`` rises.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Busy west port (3,520 trials a grade)
     - 1 GHz
     - 900 MHz
   * - Abandoned, nothing taken
     - 192
     - 214
   * - Stopped before the response was built: take at the later of c+7 and D+1
     - 2,192 of 2,192
     - 2,458 of 2,458
   * - of those, D at c+5 or earlier, where edge 6 after the commit point was early
     - 144
     - 178
   * - Response built in full before D, last beat flushed: take at c+70, 0 to 7 edges before D
     - 256
     - 276
   * - Whole response received
     - 880
     - 572

With an idle west port and at the 1 GHz phase at which every ``clk_msg``
edge meets a ``clk_core`` edge, every completed LOCK took the nonce at the
same edges, with c found from the interface's state register. The
specification now gives edge 8 after the commit point (c+7), and says that
a LOCK whose last beat was built before the drop edge takes the nonce by
then.

AXI writes behind a flagged host write
--------------------------------------

Only interface i (0, then 37) was CONFIG_LOCKED. A host write accepted at
``clk_core`` edge n changed a locked bit of i and was flagged. An AXI write
of BAR_BASE_LO, with AR of a STATE read at the same ``clk_axi`` edge a, was
performed by the register file at ``clk_core`` edge p = n-6 to n+19, in
three orders of AW and W (156 trials a grade).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - p - n
     - ``axi_bresp``
     - STATE read at the same edge a
   * - -6 to 3
     - SLVERR
     - CONFIG_LOCKED
   * - 4
     - SLVERR
     - ERROR
   * - 5 to 19
     - OKAY
     - ERROR

Both grades gave the same table. The write is decided on the state after
edge p-1, while STATE reads as after ``clk_axi`` edge a+1, so the two
differ by one edge. The register map now says that a write performed at
edge n+5 or later is decided after the flagged write.
