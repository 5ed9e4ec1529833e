Metal-only mode on release 1.4
==============================

This record covers the ECO configuration that release 1.4 keeps for its next
metal-only change (design review, row 31): why release 1.3's ECO rewrote an
untouched net and how the mode now holds every such net, the masks that a
change rewrites, the new-net report, and the mode's bad cases on release
1.4's routed database. ``eco/`` still holds empty patches, so the mode was
exercised with the demonstration change ``tests/cases/eco_metal_demo``
(design plan, Metal-only changes from release 1.4).

All runs used the layout build of commit aacb744 (``make layout-eco``, 8
threads), copied into a build folder of its own, and four threads for every
later step (``LAYOUT_THREADS=4``, ``THREADS=4``).

The untouched net of release 1.3
---------------------------------

We rebuilt release 1.3 from its tag (``make layout-metal`` on v1.3, four
threads) and compared the ECO variant's DEF with the metal variant's, net by
net. The rebuild gave release 1.3's figures again: 30 spares, 64 nets with
new connections, and one net whose wires changed with no change of its
connections, ``net3074`` (driver ``rebuffer3090``, 30 loads).

::

   [INFO FLW-0987] metal-only ECO: 30 spares used, 64 nets rerouted

The changed wires sit at x = 65.7 um, y = 13.4 um, where the new route of
``_38304_`` lands. That net is the old D net of ``u_axi_port/axi_bvalid``,
which row 22 also gave to the spare inverter ``spare_regfile_0_invx1_1``,
and its new route came up through a VIA45 at (65.676, 13.356), 36 nm below
the VIA56 of ``net3074`` at (65.676, 13.392). The router's first pass left
four violations (an M5 short, M2 and M5 spacing, a V6 cut spacing), and a
V5 cut-spacing marker stayed from the second to the fourth pass. The fifth
pass cleared it by moving ``net3074``'s via stack 0.43 um east with a new
M4 jog:

::

   removed  M5 ( 65676 13392 ) VIA56     M6 ( 64092 13392 ) ( 65676 * )
   added    M5 ( 66108 13392 ) VIA56     M4 ( 65676 13692 ) ( 66108 * )  VIA45 at both ends

So the cause is the detailed router's own repair. It loads sound wires of
other nets and moves them to make way for new ones, and nothing in the mode
stopped it or looked for it. It was not a DRT-1231 event (no such message in
the log) and not a connection change made by the patch.

The fix
-------

The mode now makes every routed net that the patch did not touch special
for the detailed route, so that the router leaves its wires as they are,
and turns it back into a signal net afterwards. It also records the wires of
every net at the start (the database's own encoding of the regular wires,
and every special-wire shape) and compares every untouched net with them
after routing, supplies included. Any difference stops the mode with
FLW-0992 before anything is written.

Release 1.3's patch on the same rebuilt database, through the new mode:

::

   [INFO FLW-0995] metal-only ECO: masks rewritten: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   [INFO FLW-0987] metal-only ECO: 30 spares used, 64 nets rerouted, 46706 other routed nets held unchanged

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Release 1.3's patch, rebuilt
     - Mode before
     - Mode now
   * - Nets with new connections
     - 64
     - 64
   * - Untouched nets with changed wires
     - 1 (``net3074``)
     - 0
   * - Router violations, first and last pass
     - 4, 0
     - 3, 0
   * - Detailed route
     - not timed
     - 6.9 s

The "before" column compares DEF text, net by net, and the "now" column is
FLW-0992's comparison together with the same DEF comparison of a DEF written
from its database. Sign-off was not run on the rebuilt release 1.3.

Masks
-----

Both release 1.3's patch and the two-spare demonstration rewrite all 13
interconnect masks from M1 to M7 and V1 to V6. The demonstration's longest
change is the message reset's next state, which now runs from the reset
synchronizer to the spare NOR about 100 um away and climbs to M7. V7, M8, V8
and M9 carry only the supply, and ``[frozen]`` keeps them.

Demonstration change
--------------------

``make layout-metal ECO_DIR=tests/cases/eco_metal_demo`` took the two
spares nearest ``rsp_last`` and rerouted five nets:

::

   [INFO FLW-0984] demo_rsp_last_inv: spare_grid_14_invx1_1, 21.9 um from u_responder/u_message_port/rsp_last$_DFFE_PP_
   [INFO FLW-0984] demo_rsp_last_nor: spare_grid_14_nor2x1_2, 22.0 um from u_responder/u_message_port/rsp_last$_DFFE_PP_
   [INFO FLW-0995] metal-only ECO: masks rewritten: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   [INFO FLW-0987] metal-only ECO: 2 spares used, 5 nets rerouted, 46842 other routed nets held unchanged

The nets on sign-off's extraction of the metal variant (``make
layout-metal-nets``, ``7_eco_metal_nets_signoff.rpt``). Slew is the worst
at the net's loads at SS. Setup is at SS and hold at FF, the worst of the
paths through the net.

.. list-table::
   :header-rows: 1
   :widths: 20 28 7 10 9 9 9 8

   * - Net
     - Driver
     - Loads
     - Length (um)
     - Cap (fF)
     - Slew (ps)
     - Setup (ps)
     - Hold (ps)
   * - ``eco_rsp_last_d``
     - ``spare_grid_14_nor2x1_2`` (NOR2x1, L)
     - 1
     - 22.6
     - 3.60
     - 88.0
     - +699.8
     - +66.8
   * - ``eco_rsp_last_d_n``
     - ``spare_grid_14_invx1_1`` (INVx1, L)
     - 1
     - 1.1
     - 1.15
     - 26.2
     - +699.8
     - +66.8
   * - ``_14209_`` (the message reset's next state)
     - ``u_reset_ctrl/u_msg_sync/u_sync/stage2`` QN (SDFHx1, R)
     - 4
     - 100.4
     - 15.93
     - 254.6
     - +1,346.9
     - +66.5
   * - ``_38399_`` (the flop's old D)
     - ``_62099_`` (AO21x1, R)
     - 1
     - 23.8
     - 3.56
     - 60.2
     - +699.8
     - +66.8
   * - ``spare_grid_14_tie0``
     - ``spare_grid_14_tielox1``
     - 24
     - 6.8
     - 24.69
     - 7.2
     - none
     - none

The router's extraction in the mode (``7_eco_metal_nets.rpt``) read these
nets within 0.32 fF and 4.7 ps of sign-off's. On the released block, with the router's
extraction, ``_14209_`` was 2.9 um long with three loads and 48.3 ps of
slew, so the new branch adds about 97 um and brings its slew to 254.6 ps,
inside the library's 320 ps limit. A real change that needs the reset's
next state far from the synchronizer should take it from a spare buffer
near the synchronizer rather than straight from the flop's QN.

The checks of the mode on the demonstration:

.. list-table::
   :header-rows: 1
   :widths: 44 40 16

   * - Step
     - Result
     - Time
   * - ``make layout-metal`` (mode, report, GDS)
     - 5 nets, 46,842 held, 0 violations
     - 91 s
   * - ``signoff ... --only frozen``
     - PASS, 11 of 11 (with layer/V7, M8, V8, M9), nets_rerouted 5
     - 215 s
   * - ``make equivalence-metal``
     - proved equal (exit 0)
     - 21 s
   * - the same against the released netlist
     - not equal (exit 1), so the change is real
     - 81 s
   * - ``make scan-sim-metal``
     - SCAN SHIFT PASS, chains of 892 to 893
     - 119 s
   * - ``make layout-metal-nets``
     - table above
     - 465 s
   * - ``make eco-synth``
     - patched RTL synthesized
     - 13 s

``make eco-metal-demo THREADS=4 LAYOUT_THREADS=4`` then ran the same chain in
the ``metal_demo`` variant and the ``eco_demo`` folders in 14 min 20 s. It
gave the same five nets and the same figures to the last digit, and the
frozen check passed again (11 of 11, 178 s).

Bad cases
---------

All on release 1.4's routed database. ``make layout-eco-metal-fails`` ran
the seven patches in 100 s, each refused with its own message:

::

   [ERROR FLW-0982] metal-only ECO: no free spare NAND2x2 for eco_stop
   [ERROR FLW-0988] metal-only ECO: scan pins moved off their chain nets (1): spare_verdict_2_sdfhx1_0/QN moved from scan_chain_7_qn_33 to eco_late
   [ERROR FLW-0989] metal-only ECO: inputs left open (1): spare_verdict_2_and2x2_0/B on eco_enable
   [ERROR FLW-0990] metal-only ECO: nets without exactly one driver (1): _36959_ has 2 drivers (_60659_/Y, spare_verdict_2_nand2x1_1/Y)
   [ERROR FLW-0986] metal-only ECO: the base layers changed at 1 cells (118704 before, 118703 after): FILLER_447_2277
   [ERROR FLW-0992] metal-only ECO: untouched nets whose wires changed (1): VSS
   [ERROR FLW-0992] metal-only ECO: untouched nets whose wires changed (1): net7630

``make layout-eco-extraction-fails`` stopped the hold-repair stage with
FLW-0978 (12 s), and ``make equivalence-metal-fails`` saw exit 1 from the
equivalence of the released netlist against the wrong RTL patch (83 s).

A first form of the neighbour case only ripped up the wires of an untouched
net. With everything else held, the router laid exactly the same wires
again and the mode accepted it, which is right. The case now also holds
that net to M5 and above.

Not run
-------

The whole sign-off under ``signoff/tdisp_engine_eco.toml`` was not run on
the demonstration, only its frozen check. The hold-repair stage of
``flow/eco.tcl`` was not run again, as its code did not change. The
demonstration's RTL change was not run on the testbench.
