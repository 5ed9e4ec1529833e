Release 2.1: reset and message rules read from the RTL
======================================================

Release 2.1 changes the interface specification, the integration notes and
the design plan only. Every figure that it adds or corrects was read from
the RTL of release 2.0 (``rtl/`` unchanged since 963c5fd) and then checked
with short directed simulations of that RTL in the four-state simulator, at
1.111 ns and 1.0 ns, with ``clk_msg`` at 2.0 ns and its phase swept in
0.05 ns steps where a figure depends on it. The directed testbenches drove
only the ports that each case needs and were scratch files, not kept, since
the release adds no test. A plain RTL simulation never resolves a
synchroniser late, so the measured ranges are the ones without a late
resolution, and the late figures come from counting the crossings in the
RTL.

Core reset and the message reset
--------------------------------

The reset controller's short path (core request seen for three edges while
the message reset is seen in the core domain) has priority over the reset
state and reloads the 16-cycle hold count on every edge at which it holds.
With the message reset seen during the core reset, the leave edge L is
therefore 16 cycles after the earlier of edge 3 after ``rst_core_n`` rises
and the second ``clk_core`` edge after ``clk_msg`` edge 3 after ``rst_msg_n``
rises, and not before edge 4. That rule matched all 11,520 cases of a sweep
of ``rst_core_n`` rising 5 ns before to 30 ns after ``rst_msg_n``. Both pins
rising together, and the power-up case with all three pins released together
(80 runs), gave L = 19.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure, counted from the leave edge L
     - 900 MHz
     - 1 GHz
   * - AXI readies rise
     - first ``clk_axi`` edge after L
     - the same
   * - ``req_ready`` rises (1,720 cases; late: by counting)
     - 15.11 to 17.11 ns (23.1 late)
     - 15.05 to 17.00 ns (23.0 late)
   * - the same from the pin, L = edge 4 (was "17 to 26 ns")
     - 18.50 to 21.52 ns
     - 18.10 to 21.00 ns
   * - ``west_ready``, ``rng_ready``
     - L+128, L+129
     - L+128, L+129
   * - stop acknowledge low again in the core domain
     - L+5 to L+7 (L+10 late)
     - L+6 to L+7 (L+10 late)

In the run state the controller takes a new request only while that
acknowledge is low, and keeps none. A sweep of a second fall of
``rst_core_n`` 0 to 35 ns after the first rise, in 0.1 ns steps, with pulses
of two and three ``clk_core`` edges (56,160 cases with L = 4 and 72,160 with
L = 19) lost every two-edge pulse that fell between about 3 ns before L and
3.3 ns after it (4.0 ns at 1 GHz): no core reset followed, and a register
written between the two resets kept its value. Pulses a little later
started one edge late. Every pulse that fell 4.44 ns or more after L
(5.07 ns at 1 GHz) ran as specified. Counted from the rise, a fall 20 ns after it was
lost when L was 19, so the specification counts its limit from the leave
edge: 8 ns, which covers L+7 with late synchronisers at both grades.

The short path to edge 6 needs the pin seen low for three edges. With the
message side in reset and a pulse of two edges, the core reset asserted
through the acknowledge at edge 10 to 12, 11 to 13 at 1 GHz (1,280 cases). With the message
reset reaching the core while the core reset waited for the acknowledge,
the core reset asserted at the drop edge, not before edge 6 (17,680 cases).
A pulse on ``rst_msg_n`` or ``rst_axi_n`` sampled at one edge reset its
domain fully, and the specification asks for two edges to cover a first
sample that resolves high. ``req_ready`` rose at ``clk_msg`` edge 9 after the
rise for pulses of four edges or more, and at edge 13 after the fall for
shorter ones.

Registers, ports and messages
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule
     - What the simulations showed
   * - Capture after a clear of FLAGGED
     - ERR_INFO and ERR_ADDR kept the first capture through a second flag
       and the clear, and took the next flag after it.
   * - BAR_SHIFT
     - Of all 256 values of byte 0, 0x0C to 0x14 were taken. 0x2C, 0x10C
       and 0x8000_000C were refused.
   * - Host writes against an AXI write
     - Decode registers changed for writes accepted from edge p, LOCK_MASK
       from p-1 (18 runs a grade).
   * - Reads of STATE and the ERR registers
     - A flag shows after edge n+4, and a read sees it when n is two or more
       ``clk_core`` edges before the read's edge (48 of 48 a grade).
   * - "0, then hold" outputs
     - Loaded at edge 3 of an AXI or message reset with the valid low, 0
       from edge 4; the east fields 0 at the edge after the core reset.
   * - Requests after a core reset
     - A LOCK during the clear was answered INSUFFICIENT_ENTROPY, a report
       INVALID_INTERFACE_STATE; VERSION, STATE and STOP were answered.
   * - REQ_ERROR and the nonce take
     - Both at the edge after the last beat is handed over, 2.9 ns or more
       before it is offered. Under a message reset the nonce went at the
       later of edge 6 after the commit point and the edge after the drop
       edge (452 committing trials).
   * - Report rows and BUSY
     - Reports of bytes 0 to 35, LENGTH 0 and OFFSET 50 were all starved to
       BUSY 256 edges after the row was asked for.
   * - START with a late ERROR
     - A wrong nonce gave INVALID_NONCE and the right one
       INVALID_INTERFACE_STATE for ERROR written 3 to 13 edges after the
       last beat was read.
   * - Response beats
     - A full beat every 16 ``clk_core`` cycles for every response kind.
   * - NUMBER_OF_PAGES
     - A BAR_SHIFT write after a flag had left nothing locked gave a report
       with the old FIRST_PAGE and the new NUMBER_OF_PAGES.

Not checked
-----------

- No late synchroniser resolution was simulated. The late figures are
  counted from the RTL.
- A second core reset after a first that was itself a short pulse, and the
  REQ_ERROR cases under a message reset, rest on reading the RTL.
- A BAR_SHIFT write between report bytes 24 and 25, which mixes two values,
  was not simulated.
- The locked testbench was not run for this release beyond ``make test``,
  and no sign-off run was made, since the layout inputs are release 2.0's.
