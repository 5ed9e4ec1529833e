Timing at the clocks of the 1 GHz grade
=======================================

The 1 GHz grade (design plan, Speed grade 1 GHz) is to be built on release
1.4's layout. Before that layout exists, we timed the routed baseline with
the grade's clocks to see which groups of paths it must close. This is a
record, not a sign-off.

``scripts/ghz_timing.tcl`` (``make ghz-timing``) reads the functional
constraints with ``clk_core`` at 1,000 ps and ``clk_axi`` at 2,000 ps, still
rising with ``clk_core``. ``clk_msg`` keeps its 2,000 ps. Every other line
stays as release 1.4 has it. That keeps the port budgets, the 35 ps and
8 ps of uncertainty and the ``clk_axi`` window, and also the bounds of one
900 MHz core period (1,111 ps) between ``clk_core`` and ``clk_msg`` and on
the resets. The script times setup at SS and hold at FF, each corner in a
run of its own, and gives the worst path of each group with the number of
endpoints that fail.

Run
---

The layout is the baseline layout build of commit aacb744 (``make
layout-eco``, eight threads), its ECO variant, timed on sign-off's
extraction of that variant (``signoff run signoff/tdisp_engine.toml -D
build=build --only parasitics -j 2 --out build/signoff/parasitics``). The
script ran at each corner on those files with the environment that ``make
ghz-timing`` gives it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 30 12 30

   * - Group
     - Setup SS (ps)
     - Worst setup endpoint
     - Hold FF (ps)
     - Worst hold endpoint
   * - S3 verdict
     - +188.4
     - ``u_checker/s3_flagged`` (D), from ``u_shadow_3`` read data
     - +26.9
     - ``u_checker/s3_flagged`` (SI)
   * - commit engine's phase
     - +167.9
     - ``u_checker/u_commit/phase[1]``, from ``u_state_engine/state[99]``
     - +14.3
     - ``u_checker/u_commit/phase[2]`` (SI)
   * - responder
     - +102.7
     - ``u_responder/u_nonce_pool/rng_ready``, from ``rng_valid``
     - +11.0
     - ``u_responder/u_request_fifo/slot[7].word[5]``, from ``req_data[5]``
   * - register file
     - +118.2
     - ``u_reg_file/map_entry[11].u_gate/u_icg`` (ENA), from
       ``u_reg_file/write_word[1]``
     - +13.8
     - ``u_reg_file/mask_lane[22].value[3]`` (SI)
   * - input ports
     - +102.7
     - ``rng_valid``
     - +10.5
     - ``axi_awaddr[6]``
   * - output ports
     - +183.7
     - ``east_addr[56]``
     - +46.4
     - ``east_data[126]``
   * - setup into the shadow macros
     - +163.9
     - ``u_shadow_3/u_macro/raddr_in[1]``, from ``u_state_engine/state[11]``
     - +14.2
     - ``u_shadow_2/u_macro/wdata_in[60]``
   * - ``clk_msg`` to ``clk_core``
     - +612.3
     - ``u_responder/step[2]``
     - no hold check
     -
   * - ``clk_core`` to ``clk_msg``
     - +759.0
     - ``u_responder/u_message_port/rsp_data[9]``
     - no hold check
     -
   * - whole block
     - +102.7
     - ``rng_valid`` to ``u_responder/u_nonce_pool/rng_ready``
     - +10.5
     - ``axi_awaddr[6]`` to ``u_axi_port/write_addr[6]``

From the reports:

::

   S3 s3_flagged  setup      +188.4         0  u_shadow_3/u_macro/rdata_out[43] -> u_checker/s3_flagged$_SDFF_PP0_/D
   commit phase   setup      +167.9         0  u_state_engine/state[99]$_DFF_P_/QN -> u_checker/u_commit/phase[1]$_DFFE_PP_/D
   whole block    setup      +102.7         0  rng_valid -> u_responder/u_nonce_pool/rng_ready$_DFF_P_/D
   whole block    hold        +10.5         0  axi_awaddr[6] -> u_axi_port/write_addr[6]$_DFF_P_/D

No endpoint fails at either corner. The worst setup path of the block is
the entropy input, whose 555 ps outside the block are half of the 900 MHz
period. Hold within one clock does not depend on the period.

``make ghz-timing-fails`` hands the script the shift constraints, which
have no 1,111 ps clock, and the script stopped with exit 2 as it must:

::

   1 GHz timing: no line 'create_clock -name clk_core -period 1111' in constraints/tdisp_engine_shift.sdc

Against the plan
----------------

The plan budgets ``u_checker/s3_flagged`` at about -62 ps and the commit
engine's phase register at about -65 ps at 1 GHz, from release 1.1's builds
after the clock tree and before repair. On the routed baseline they read
+188.4 ps and +167.9 ps, so the routed and repaired layout already gives
both more than the plan feared. Setup into the shadow macros is +163.9 ps,
above the plan's estimate of about +127 ps, which bounds how early the
shadow macros may be clocked.

The plan makes two bounds one 1 GHz core period as well: the paths between
``clk_core`` and ``clk_msg`` at 1,000 ps, and the entropy port at 500 ps
outside the block. This run keeps release 1.4's 1,111 ps and 555 ps.
Because the crossing bound ignores clock latency, its slack at 1,000 ps is
the figure above less 111 ps, +501.3 ps from ``clk_msg`` and +648.0 ps to
it. The entropy port gains 55 ps with 500 ps outside.

Not checked
-----------

* The release layout. Every ``make signoff`` runs ``make ghz-timing`` on the
  layout it builds, so each release's sign-off run times its own layout.
* The functional mode only; the shift mode does not change with the grade.
* The typical corner, and hold at SS and setup at FF.
