Release 1.4.1: global routing without overflow, and a timing model that reads as the block
==========================================================================================

Release 1.4 left two of its requirements open: global routing ended with
gcell edges over capacity at the east shadow stack, and the read-back of
the hand-off views found the Liberty timing model's input setup at SS
pessimistic beyond its 2 ps tolerance (sign-off run 13, runs/signoff.rst).
Release 1.4.1 changes the layout scripts only; the RTL, the testbench, the
constraints and the outline, pins, macro positions and spare cells stay.
Every figure below names the build that made it. Trial builds ran the
layout scripts of the named commit, seed 7, with the thread count given,
from release 1.4's synthesised netlist; a thread count other than the
release's 8 gives another placement.

.. list-table:: Builds
   :header-rows: 1
   :widths: 10 40 50

   * - Build
     - What it holds
     - Global routing, gcell edges over the adjusted capacity (first route,
       after repair_design, after the timing repair, final)
   * - run 13
     - release 1.4 (sign-off run 13, 8 threads)
     - 6, 6, 14, 13; final M2 1, M4 3, M6 2
   * - T1
     - M6 pads at wire height (6 threads)
     - 1, 1; one M4 edge at the mouth of the east stack's gap (x 47.31,
       y 61.56), none on M6
   * - T2
     - T1 and a region adjustment of 0.1 on M2 to M5 in the four stack
       gaps (6 threads)
     - 19, 16, 16, 16: the region adjustment takes a share off what the
       layer keeps, so it lowered capacity; dropped
   * - T3
     - T1 and the port buffers, moving only the cells named as the flow's
       port buffers (8 threads)
     - 6, 6, 6, 6 (M4 5, M6 1); the ports did not move in effect (below)
   * - T4
     - T1 and the port buffers as released (8 threads)
     - 4, 4, 3, 3 (M4 1, M6 3), all in the gcell column at the pin edge of
       ``u_shadow_1`` and ``u_shadow_3`` (x 47.31)
   * - T5
     - T4 and a soft blockage over the compare channel (5 threads)
     - 0 in every pass
   * - T6
     - T4 and a placement blockage of 50% density over the compare
       channel (5 threads)
     - none: detailed placement stopped (DPL-0033) on 522 fixed edge cells
       under the blockage; dropped
   * - T7
     - T5 and the gates with one net on A1 and A2 replaced (8 threads,
       commit ``934f665``)
     - 1, 1, 1, 1: one M6 edge at the east stack's east edge (x 55.29,
       y 50.16), capacity 8, usage 9
   * - T7, M6 kept whole
     - T7's clock-tree database, global routing alone with M6 holding back
       no share
     - 0 in every pass
   * - T8
     - T7 with M6 held back nothing, built whole (8 threads, commit
       ``96f0d6d``)
     - 0 in every pass; M6 resources 609,421
   * - T9
     - T8 with the core's pads back at 54 nm, only the pads over the
       macros at wire height (8 threads, commit ``ead9a00``, the release's
       layout scripts)
     - 0 in every pass; M6 resources 558,401

M6 pads at wire height
----------------------

Release 1.4 put every M6 pad of the grid on an M6 track, 54 nm high. The
technology LEF's spacing table gives M6 shapes of 33 nm or more a spacing
of 72 nm, so each pad row closed its own track and one on each side, as
runs/layout14.rst found. The kit's own VIA56 and VIA67 draw M6 32 nm high,
the wire width, which is not wide metal. ``flow/pdn_upper.tcl`` drew every
pad 32 nm high on its track in T1 to T8, so that it closes that track only;
since T9 it does so over the macros and keeps 54 nm in the core (below).
The deck's rules on these cuts were read again (asap7 DRC deck, sections
V5, M6, V6):

- V5 keeps one vertical edge flush with its pad's end (V5.M6.AUX.2), and
  lies inside M5 and M6 (V5.AUX.1). With a 32 nm pad the cut, 32 nm high,
  fills the pad's height.
- V6 needs 11 nm of M6 on two opposite sides (V6.M6.EN.1). With no M6
  above or below the cut any more, it takes the 11 nm at both ends: every
  pad end that holds a V6 now reaches 11 nm past it, and the V5 at that end
  moves 11 nm out with it, to stay flush. The M7 plates, the V6 cuts (still
  flush with the plates' ends, V6.M7.AUX.2), the V7 cuts and the M8 straps
  stay where they were.
- M6 spacing, end-to-end and minimum area hold: the two pads of a stack
  that meet at its centre stand 68 nm apart (M6.S.2 and the end-of-line
  rule want 40 nm), and a pad is at least 0.149 um long.

The stack counts stay: 9,957 core stacks (134 with one pair of columns at
a rail end) and 346 macro stacks from 1,010 stripes, as in release 1.4.
Global routing's M6 resources rose from 484,971 to 537,829 (+10.9%) with the
tenth held back. Trial T1 (the pads alone) ended global routing with no M6
edge over capacity.

Sign-off's ``--only drc`` passed on T8, where every pad was at wire height
(3 of 3 items, the default draw of 47 windows), but its unjudged stock
markers rose from 14,888 (run 13) to 22,934, and V5.M6.AUX.2 from 6,240 to
18,067. 11,990 of those lay on the grid's V5 cuts (5,903 and 5,816 at the
outer and inner columns of the core stacks, about 360 at the macro stacks'
columns) and 6,077 on the router's. The deck's coded check for that rule
passes a V5 only where M6 reaches beyond both its horizontal edges and one
vertical edge is flush; a V5 exactly as high as its wire, which the rule's
own text asks for and which the kit's VIA56 draws, never passes. In the
core, where M2 and M4 run horizontal too and M6 is little used (37% in the
global route), the pads therefore went back to 54 nm, which pass; over the
macros, where M6 is the only horizontal layer, they stay at wire height
(``ead9a00``). T9, built so, counted 558,401 M6 resources and ended global
routing with no edge over capacity. By the counts of T8's draw, the macro
stacks' pads add about 360 V5.M6.AUX.2 markers to the draw.

The compare channel
-------------------

Trial T4's remaining edges all lay in the gcell column at the pin edge of
the east shadow stack. Its global-route guides were read for every net
with an M6 guide across the whole stack (x 47.628 to 55.988, y 28.08 to
98.40): 679 nets. 293 of them end on a shadow macro pin (162 are read data
driven by the macros, the rest write data, addresses and enables into
them), which the floorplan's facing stacks make cross. The other 386 only
passed through: global placement had filled the compare channel (x 35.37
to 46.55) with 646 cells of the responder, mostly buffer segment registers,
whose loads lay east of the east stack, and 204 repair buffers on such
nets. The floorplan now gives the compare channel a soft blockage, as the
live channel has had since release 1.2: global placement leaves it empty,
and legalisation, the clock tree and the repairs may still use it (the
macros' hold buffers go there). Trial T5 ended global routing with no edge
over capacity in any pass.

The gate swap below moved the placement, and trial T7 ended global routing
one track over on one gcell edge, at the east edge of the east stack
(capacity 8, usage 9: read data of ``u_shadow_0`` and ``u_shadow_1`` going
east, write data coming from repair inverters just east of the stack, and
a clock-gate enable). The crossing count was unchanged (683 nets, 348 of
them with a shadow macro pin): with the channel empty, some of the cells
on the west stack's pins went west of the west stack instead. The rest is
the crossing that the floorplan asks for.

M6 held back a tenth of its tracks from global routing since release 1.4
(the stock quarter made the crossing overflow, while the detailed router
routed it without a fault). M6 now holds back nothing. No cell or macro of
this block has a pin on M6 (the cells' pins are on M1, the macros' on M4),
and the grid's pads, which global routing counts as blockages track by
track, take one track each. The router's region adjustment could not keep
the tenth in the core alone: it takes a share off what the layer keeps, and
with the layer at nothing and a tenth off each piece of the die outside
the macros, 852 edges went over. On T7's clock-tree database, global
routing with M6 whole ended with no edge over capacity in any pass.

Port buffers at their pins
--------------------------

The read-back of run 13's views found the timing model's setup at
``west_data[107]`` 6.77 ps below the block's. That input's wire ran from
the pin 84 um to a pair of inverters that timing-driven global placement
had put in front of the flow's port buffer, and the model gave the input
its whole wire as pin capacitance: 15.3 fF, with the west data inputs at
10.5 fF on average and up to 19.4 fF. Two effects add up on such a wire,
both measured on run 13's netlist and sign-off parasitics at SS:

- The model's setup arc is written for an ideal ramp at the pin, and the
  top drives the model's lumped pin capacitance. In the block, with the
  same driving cell, the driver read 7.25 ps more into the RC wire than
  into the lumped capacitance (60.78 against 53.53 ps, with 124.9 against
  113.1 ps of slew at the pin), while the path behind the pin read 13.9 ps
  less than the model's arc gave for its pin slew (38.2 against 52.2 ps of
  setup, counted from the clock pin).
- The router's timer, which writes the model, and the read-back's timer
  (OpenROAD's, which matched sign-off's slack to 0.00 ps) disagree on that
  wire from a ramp at the pin: 13.99 ps against 9.71 ps, so the router's
  timer read the block's path 4.47 ps slower (245.76 against 250.23 ps of
  slack with a 124.88 ps ramp).

``flow/port_buffers.tcl`` (before the first repair) now moves the one cell
on each port's net, the flow's port buffer or the first of the inverters
in front of it, to its pin on the core's edge, and holds the port nets
from the repairs, so that no repair drives the long wire from the port
again and the wire hangs behind the cell. In T4, 1,241 of the 1,249 ports
had their cell at the pin: the distance from pin to cell fell from a
median of 3.6 um, 90th percentile 54.3 um and maximum 113.8 um (T3) to a
median of 3.5 um, 90th percentile 4.1 um; the three above 10 um are the
clock ports (``clk_axi`` with its delay chain, ``clk_msg``) and
``scan_en``. The first attempt (T3) moved only cells named as the flow's
port buffers and found most inputs behind the placement's inverters.

Read-back of T8's views
-----------------------

``make layout-views`` and ``make read-views`` on T8 (its views and
sign-off's extraction, beside sign-off's ``--only
drc,routing,ir,power,goals,slack,electrical,clocks``) timed the model in
its top within 0.50 ps of the netlist in all twelve port groups, where
run 13 read 6.77 and 2.56 ps apart::

   corner check dir  clock     ports        block        model difference  worst port, block / model
   slow   setup in   clk_axi      65       792.52       792.57      +0.05  axi_awvalid / axi_awvalid
   slow   setup in   clk_msg     147       777.31       777.37      +0.06  rsp_ready / rsp_ready
   slow   setup in   clk_core    435       242.90       242.87      -0.03  west_valid / west_valid
   slow   setup out  clk_axi      41       890.71       890.29      -0.42  axi_rdata[29] / axi_rdata[29]
   slow   setup out  clk_core    374       284.55       284.05      -0.50  east_rid[1] / east_addr[0]
   slow   setup out  clk_msg     147       899.27       898.81      -0.46  rsp_data[65] / rsp_data[65]
   fast   hold  in   clk_axi      65        10.96        10.83      -0.14  axi_awaddr[6] / axi_awaddr[6]
   fast   hold  in   clk_msg     147        11.08        10.96      -0.12  req_data[0] / req_data[63]
   fast   hold  in   clk_core    435        11.47        11.31      -0.16  rng_data[7] / rng_data[7]
   fast   hold  out  clk_axi      41        49.34        49.38      +0.05  axi_rvalid / axi_rvalid
   fast   hold  out  clk_core    374        53.80        53.98      +0.19  east_data[58] / east_data[58]
   fast   hold  out  clk_msg     147        50.04        50.20      +0.16  rsp_data[50] / rsp_data[50]

That read-back failed only its comparison with sign-off's report, which
the partial sign-off run had not written. The model's data inputs now
read 1.15 fF on average and 6.34 fF at most (``west_data``), against
10.46 fF on average and 19.44 fF at most on the west data inputs of
run 13. The partial sign-off on T8 read setup +182.7 ps at SS (func),
hold +11.0 ps at FF, drop 1.21% VDD and 1.13% VSS, as before.

Gates with one net on two inputs
--------------------------------

The model's setup at ``rsp_ready`` read 2.56 ps below the block's. On
run 13's layout with a 16.88 ps ramp at ``rsp_ready``, the router's timer
read the worst rising path 4.35 ps slower than the read-back's timer, all
of it on one gate: ``_48281_``, an OA222x2 whose A1 and A2 share one net,
for which the router's timer gave 52.22 ps from A1 and the read-back's
47.86 ps. The kit's Liberty conditions each arc from A1 on A2 standing
still, which a shared net never does, and the two timers pick different
arcs. A table of the model written in a plain session of the router's
timer with the kit's Liberty equalled the flow's, so the difference is the
timer's, not the session's.

Synthesis had left 264 OA222x2 with A1 and A2 on one net and 15 AO221x1
with A1 and A2 on one net, among 425 gates with some net on two inputs.
``flow/tied_inputs.tcl`` (after the floorplan, from ``flow/scan_swap.tcl``)
replaces each of those with the smaller gate of the same function, whose
inputs are all distinct, under the same name and in the same threshold
flavour:

- OA222x2 with A1 = A2 = a: a & (B1 | B2) & (C1 | C2), an OA221x2 with
  C = a;
- AO221x1 with A1 = A2 = a: a | (B1 & B2) | C, an AO211x2 with B = a.

Both are on the approved cell list. The gates that share a net between
inputs of different groups (A1 and B1, in a few A1 and B2 or A2 and B1)
have no single-gate equivalent and stay, 145 in run 15's final netlist;
their arcs may still differ between the two timers. The equivalence
check of the final netlist against the RTL covers the swap.

The release build (sign-off run 15)
------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ``ead9a00``
built T9's layout again, byte for byte in its global route (M6 558,401
resources, 208,995 used, no edge over capacity in any pass), and the
detailed router ended with no violation. Sign-off passed with 29 checks
(runs/signoff.rst, run 15). Against run 13:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 15 (release 1.4.1)
     - Run 13 (release 1.4)
   * - Gcell edges over capacity (first route, final)
     - 0, 0
     - 6, 13
   * - Setup at SS (func, shift)
     - +163.8, +523.4 ps
     - +147.4, +543.1 ps
   * - Hold at FF, TT, SS
     - +10.2, +16.9, +18.7 ps
     - +10.7, +14.7, +22.9 ps
   * - Model against netlist, worst port group
     - 0.36 ps
     - 6.77 ps (failed)
   * - Data-input capacitance in the slow model
     - 1.00 fF on average, 3.74 fF at most
     - west data inputs 10.46 fF on average, 19.44 fF at most
   * - Drop, VDD and VSS
     - 1.21%, 1.13%
     - 1.21%, 1.13%
   * - Placed cells, utilisation
     - 46,023, 57.7%
     - 45,488, 57.4%
   * - Stock markers, V5.M6.AUX.2
     - 15,817, 8,541 (358 on the grid's pads over the macros)
     - 14,888, 6,240
   * - Router VIA56 cuts in the whole block
     - 28,122
     - 29,131
   * - Power on the workload
     - 76.8 mW
     - 76.6 mW
   * - 1 GHz setup, shadow macros, hold
     - +52.8, +90.8, +10.2 ps
     - +36.4, +50.3, +10.7 ps

The V5.M6.AUX.2 count of the draw rose by 2,301 while the router drew
1,009 fewer VIA56 cuts in the whole block; 358 of the rise are the grid's
cuts over the macros, and why more router cuts fall in the draw's 47
windows was not traced.

Drop with the chip's feed points
--------------------------------

``make signoff-feeds THREADS=4`` on run 15's build (``signoff run
signoff/tdisp_engine_feeds.toml --only power,ir``, 189 feed points a net)
read 1.53% (10.7 mV) on VDD and 1.59% (11.1 mV) on VSS, against the 3%
limit, as on release 1.3's layout. With ideal straps run 15 read 1.21% and
1.13%.
