Release 1.3: functional ECO in the metal layers
===============================================

Release 1.3 fixes four faults of release 1.2's RTL (design review rows 19,
20, 22 and 23) on release 1.2's routed database, with every cell left where
it was. The RTL change is ``eco/rtl.patch``, the tests are ``eco/tb.patch``
with the run ``+test=races``, and the layout change is ``eco/metal.tcl``,
run through the metal-only mode (``make layout-metal``). The failing tests
on release 1.2's RTL, before any fix was written, are recorded in
``runs/eco_tests.rst``.

The fixes
---------

Rows 22 and 23 are the same fault in seven flops: a ready or valid that is
cleared by its domain's reset one edge after the reset asserts. Each such
flop now takes the reset's next state into its own. For the AXI and message
resets that next state is the inverted second stage of the synchroniser,
which is already the D input of the reset flop. For the core reset it is the
D input of ``u_reset_ctrl.core_rst``. Each flop gets an inverter on its old
D net and a NOR2 of that and the reset's next state, so the gates sit on the
flop's input side and the port paths (``west_ready`` and the AXI valids
among them) still leave a flop directly.

Row 20 needed one cell. Synthesis already builds the inverted message drop
as one AND4, so a NAND2 of it and the inverted ``lock_abort`` gives
"abort or drop", which replaces ``lock_abort`` at the one gate of the commit
engine's phase logic that it fed.

Row 19 holds a register write behind a request instead of refusing the
LOCK at its commit point, because the refusal gives an outcome of neither
serial order. The hold window is responder steps 1 to 11 (decode, a STOP,
the nonce check of a START, and a LOCK up to its response), decoded in five
cells next to the step flops. In the register file a taken write goes ahead
only outside the window and stays taken while it lasts, six cells.

The review of the patch (``runs/eco_review.rst``), given only the
specification and the patch, found two faults in the first form of row 19
(F1 and F2): an AXI reset during the hold left the held write in the
register file while the AXI port forgot it, so a later write could be
overwritten by it or receive its answer. The patch now drops a held write
when the register file's block (core or AXI reset) comes, and the
specification says so. That changed one input of one spare (the NOR3 that
keeps the write taken now reads the block instead of the core reset). The
review ran before the mapping that the release uses; a first mapping of the
earlier patch had been run to try the script.

Spare cells taken
-----------------

Each function takes the free spare of its type nearest to the cell that it
joins (``FLW-0984`` lines of the metal-only mode). Distances are Manhattan,
between the cells' origins. 30 of the 560 spare gates and flops are used, no
spare flop among them.

.. list-table::
   :header-rows: 1
   :widths: 8 22 28 12 30

   * - Row
     - Function
     - Spare
     - Distance (um)
     - Joins
   * - 22
     - ``axi_awready`` next state
     - ``spare_regfile_1_invx1_0``, ``spare_regfile_1_nor2x1_0``
     - 25.2, 22.2
     - ``u_axi_port/axi_awready``
   * - 22
     - ``axi_wready`` next state
     - ``spare_regfile_1_invx1_1``, ``spare_regfile_1_nor2x1_2``
     - 24.5, 22.4
     - ``u_axi_port/axi_wready``
   * - 22
     - ``axi_bvalid`` next state
     - ``spare_regfile_0_invx1_1``, ``spare_regfile_1_nor2x1_1``
     - 38.7, 23.5
     - ``u_axi_port/axi_bvalid``
   * - 22
     - ``axi_arready`` next state
     - ``spare_regfile_2_invx1_0``, ``spare_regfile_2_nor2x1_0``
     - 36.2, 34.7
     - ``u_axi_port/axi_arready``
   * - 22
     - ``axi_rvalid`` next state
     - ``spare_regfile_2_invx1_1``, ``spare_regfile_2_nor2x1_2``
     - 39.3, 37.7
     - ``u_axi_port/axi_rvalid``
   * - 23
     - ``west_ready`` next state
     - ``spare_regfile_0_invx1_0``, ``spare_regfile_0_nor2x1_2``
     - 10.1, 11.1
     - ``u_checker/west_ready``
   * - 23
     - ``rng_ready`` next state
     - ``spare_responder_1_invx1_1``, ``spare_responder_1_nor2x1_2``
     - 12.1, 13.6
     - ``u_responder/u_nonce_pool/rng_ready``
   * - 23
     - ``req_ready`` next state
     - ``spare_grid_12_invx1_1``, ``spare_grid_12_nor2x1_0``
     - 18.7, 19.4
     - ``u_responder/u_message_port/req_ready``
   * - 23
     - ``rsp_valid`` next state
     - ``spare_grid_14_invx1_0``, ``spare_grid_14_nor2x1_2``
     - 12.9, 14.6
     - ``u_responder/u_message_port/rsp_valid``
   * - 20
     - abort or drop
     - ``spare_verdict_1_nand2x1_1``
     - 12.0
     - the commit engine's phase logic
   * - 19
     - hold window (NAND3, two inverters, AOI22, NOR2)
     - ``spare_state_0_nand3x1_0``, ``_invx1_1``, ``_aoi22x1_0``,
       ``_invx1_0``, ``_nor2x1_1``
     - 3.8 to 4.6
     - ``u_responder/step``
   * - 19
     - write goes ahead, and its inverse
     - ``spare_regfile_2_nor2x1_1``, ``spare_grid_2_invx1_0``
     - 21.9, 27.9
     - ``u_reg_file/write_taken``
   * - 19
     - write stays taken (inverted window, NOR3, NOR2, inverter)
     - ``spare_grid_2_invx1_1``, ``spare_regfile_2_nor3x1_0``,
       ``spare_grid_2_nor2x1_0``, ``spare_verdict_2_invx1_1``
     - 27.4, 23.5, 25.8, 36.7
     - ``u_reg_file/write_taken``

The row 22 gates come from the three register-file groups, which lie 20 to
40 um north of the AXI port flops, and they use up those groups' inverters,
so row 19's register-file gates come from the grid group next to them and
one verdict group.

Estimated slack before routing
------------------------------

The metal-only mode times every new net with wires estimated from the
placement, before the router runs
(``reports/.../metal/7_eco_metal_estimate.rpt``). The worst path through
each row's new nets:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Row
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 19
     - +183.5, the hold window into the ``FUNC_MAP[15]`` clock gate
     - +63.0, into ``write_taken``
   * - 20
     - +528.2, into the commit phase
     - +86.4, into the commit phase
   * - 22
     - +522.1, into ``axi_wready``
     - +65.9, into ``axi_awready``
   * - 23
     - +174.0, into ``rng_ready``
     - +48.0, into ``rsp_valid``

The new paths end at flops, so no port budget changes: ``west_ready``,
``rng_ready``, ``req_ready``, ``rsp_valid`` and the AXI readies and valids
still leave their flops directly.

Sign-off of the ECO
-------------------

Sign-off run 10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone
of 1b36536. It rebuilt release 1.2's layout (its ECO variant's DEF is byte
for byte the one built from the scripts of b3baa24, whose RTL, constraints
and layout scripts are release 1.2's), made the metal variant, and ran the
command under ``signoff/tdisp_engine_eco.toml``:

::

   PASS  frozen       7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 770 s
         note: not a full proof: 13 of 44806 compare points rest on 20000 random cycles
   PASS  slack        36 of 36 items passed, 131 s
   PASS  drc          3 of 3 items passed, 638 s
         note: 15377 markers lie in 10 rules that stock blocks break too, and are not judged
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdisp_engine_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The points of the rtl check that rest on random cycles are the registers
``u_responder.length[1]``, ``length[2]`` and ``u_responder.error_code[3]``,
``[4]``, ``[5]``, ``[7]``, ``[9]`` to ``[15]``, as in release 1.2. The
project's own equivalence of the metal netlist with the patched RTL
(``make equivalence-metal``) proved it whole in 7 s. With the release
synthesis's stages as hints it had ended undecided after 492 s (exit 2), so
it now takes the stages of the patched RTL's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 8)
     - Release 1.3 (run 10)
   * - Setup, func, SS / TT / FF (ps)
     - +220.5 at SS (TT and FF not given in its record)
     - +207.7 / +301.4 / +349.1
   * - Setup, shift, SS (ps)
     - +960.1
     - +600.3
   * - Hold, both modes, FF / TT / SS (ps)
     - +10.8 / +15.4 / +19.5
     - +10.8 / +14.9 / +17.4
   * - ``west_ready`` output, setup SS / hold FF (ps)
     - not recorded
     - +320.4 / +109.8
   * - AXI readies and valids, setup SS / hold FF (ps)
     - not recorded
     - +886.2 to +914.6 / +58.6 to +70.7
   * - Drop, VDD / VSS
     - 1.21% / 1.13%
     - 1.21% / 1.13%
   * - Grid DRC classes
     - none
     - none
   * - Stock markers (V5.M6.AUX.2)
     - 15,352 (6,743)
     - 15,377 (6,768)
   * - cells_added, cells_removed, nets_rerouted
     - (no ECO)
     - 0, 0, 65
   * - Scan shift, 16 chains
     - passes, 892 to 893 flops
     - passes, 892 to 893 flops, all 56 spare flops on their chains
   * - Mutants (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20, on the patched RTL
   * - Power on the workload (TT)
     - 76.55 mW
     - 76.56 mW

The worst setup path is now row 19's hold window, from ``u_responder/step[4]``
to the ``FUNC_MAP[51]`` clock gate in the register file, about 100 um away
(+183.5 ps estimated before routing, +207.7 ps signed off). Release 1.2's
worst path is behind it. Shift setup fell because release 1.3's shift
constraints bound ``clk_msg`` against ``clk_core`` at 1,111 ps, as the
functional mode does, instead of timing them as one family at 10 ns.
Hold is unchanged at FF; the spares' inverters and NORs only add delay on
the paths that they join.

Release 1.2's layout keeps its own shift constraints. With release 1.3's in
their place, the ECO stage that rebuilds release 1.2's layout inserted 78
hold buffers instead of 150, so that layout was no longer release 1.2's;
release 1.3's shift constraints are now a file of their own
(``constraints/tdisp_engine_shift_eco.sdc``), read by the ECO configuration
and the views.
