Four-state run of the placed netlist
====================================

The X check (``make xprop-netlist``) runs the placed netlist, with cell
models from the kit's Liberty, from an all-unknown start through power-up and
each reset alone, and looks at every control output at every edge of its
clock.

On the RTL of commit 05fa3ec the RTL run passed, but the netlist run left
every control output unknown. Two blocks only left power-up X because an RTL
``case`` or ``if`` on X takes its default or else branch, which gates do not:
the core reset sequencer (its stop request, reset and hold count have no
reset of their own, since they make the reset) and the FIFO flush on the
write side.

Commit d505134 fixed both at the cause. While the message side is itself in
reset its ``req_ready`` is already low, so a core reset request now applies
at once, and at power-up every reset pin is asserted. A FIFO clear now always
restarts the flush. The same check then passed on the netlist placed from
that commit:

::

   after the power-up: east_valid 31 cycles, AXI writes 21, reads 21, responses 5
   after the core reset: east_valid 35 cycles, AXI writes 23, reads 23, responses 7
   after the AXI reset: east_valid 40 cycles, AXI writes 10, reads 10, responses 5
   after the message reset: east_valid 40 cycles, AXI writes 18, reads 18, responses 2
   XPROP PASS (3 s)

The bench passed before and after the change.
