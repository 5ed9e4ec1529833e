View read-back against sign-off
===============================

Release 1.1's read-back of the views gave +7.7 ps of hold at FF in the
functional mode, against +10.9 ps in sign-off and the 8 ps margin kept for
the top, and it passed, since it judged no slack. Its SPEF views were the
router's extraction, and each mode's SDC view was written once, in a
slow-corner session of the router. We rebuilt the views on sign-off's own
extraction of the final layout, with an SDC for each mode and corner
written as sign-off reads the constraints, and the read-back now holds
hold in each mode at each corner to the margin and to sign-off's figure.

Every figure here comes from one build on three threads, ``make layout-eco
LAYOUT_THREADS=3`` on 5c5ce01 (the flow of release 1.1). The views and the
read-back come from 4918384: ``make layout-views``, ``make read-views`` and
``make read-views-fails`` were run from that commit on a fresh views folder
and extraction, and the timing experiments below ran on views that the same
scripts wrote before they were committed. ``signoff run --only slack`` on
this build (``build/signoff/slack``) reads the same figures as sign-off run
6 in every mode and corner: setup +88.6 ps at SS, hold +17.2 ps at SS,
+16.4 at TT and +10.9 at FF in both modes. Release 1.1's SDC views were
written again on this build with the views script of 5c5ce01, and read
beside the router's SPEF (``6_final.spef``) as release 1.1 read them, which
gave run 6's read-back figures again (+7.7 ps of hold at FF, +14.4 ps at
SS, +81.5 ps of setup at SS, +30.3 ps of shift hold at SS).

Cause
-----

The port budgets count from one register per clock, the one that
``at_mean_arrival`` finds nearest the mean clock arrival. The SDC view
keeps that register by name. Release 1.1 wrote it in a session with the
slow corner and the router's extraction, so at FF the read-back timed the
ports against that session's registers. We read the functional mode at FF
with each SDC and each extraction in turn, on the netlist view and the
kit's Liberty (the clock-gate condition below changes nothing in this
mode, +10.915 ps either way):

::

   SDC written in                                       SPEF          hold FF   setup FF
   router, slow session, router's SPEF (release 1.1)    router's       +7.72    +359.80
   router, slow session, router's SPEF (release 1.1)    sign-off's     +6.90    +358.02
   OpenROAD, slow session, sign-off's SPEF              sign-off's    +11.05    +352.86
   OpenROAD, fast session, sign-off's SPEF              router's      +10.42    +358.36
   OpenROAD, fast session, sign-off's SPEF              sign-off's    +10.91    +354.98
   sign-off itself                                      sign-off's    +10.91    +354.98

The SDC is the cause. With release 1.1's SDC on sign-off's own
extraction, hold at FF reads 4.0 ps under sign-off, and the router's
extraction gives back 0.8 ps of that rather than taking it away. The
register chosen for ``clk_core`` was ``u_reg_file/error_addr[6]``, whose
early clock at FF arrives at 146.97 ps against 151.21 ps for sign-off's FF
choice, ``u_checker/east_rid[7]`` (mean arrival 163.26 ps, sign-off's
extraction). Input data launched from it arrives 4.2 ps sooner, so hold on
the entropy and host inputs reads lower. The worst end was
``u_responder/u_nonce_pool/word[2].value[47]`` D (from ``rng_data``), at
+7.72 ps.

Choosing the register at the slow corner is only part of it. Sign-off's
own slow-corner registers read +11.05 ps at FF, above sign-off's figure.
The registers that the router's session takes also differ from sign-off's
at the same corner and on the same extraction. With a session per corner
on sign-off's extraction, the router still chose other registers than
sign-off for all three clocks at both corners, which read:

::

   mode   corner   hold, router's choice   hold, sign-off
   func   SS       +15.56                  +17.22
   func   FF       +10.91                  +10.91 (setup +355.30 against +354.98)
   shift  FF       +11.16                  +10.91

So the SDC views are now written in OpenROAD, which reads the layout as
DEF, the kit's Liberty and sign-off's SPEF of the corner and then the SDC,
as sign-off does. Its registers equal those of sign-off's
``effective.sdc`` in both modes at both corners (integration notes, Views,
subsection Constraints and corners).

The shift mode had a cause of its own. Release 1.1's read-back gave
+30.3 ps of hold at SS in the shift mode, against sign-off's +17.2 ps, and
the new views read the same +30.4 ps on the kit's Liberty. The kit's clock
gates carry the condition ``(ENA) + (!ENA * SE)`` on their GCLK arcs, and
OpenSTA passes no edge through a gate once ``test_mode`` holds SE at 1, so
the gated registers go untimed. The read-back and the SDC views now read
the sequential Liberty from run-time copies without that condition
(``scripts/kit_timing.tcl``), as sign-off times them.

Sign-off's SPEF leaves out the four unread address inputs
(``axi_awaddr[1:0]``, ``axi_araddr[1:0]``), which the router's SPEF listed.
The read-back passes an input that drives no cell, as it already passed a
spare gate's output on no net.

Read-back against sign-off
--------------------------

``make read-views SIGNOFF_REPORT=build/signoff/slack/report.json`` on the
views of this build:

::

   mode   corner  setup views     sign-off   hold views     sign-off   difference
   func   slow          88.63        88.63        17.22        17.22        +0.00
   func   fast         354.98       354.98        10.91        10.91        -0.00
   shift  slow         974.42       974.42        17.22        17.22        +0.00
   shift  fast        1048.43      1048.43        10.91        10.91        -0.00

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Release 1.1 views
     - New views
     - Sign-off
   * - Hold, func, SS
     - +14.37
     - +17.22
     - +17.22
   * - Hold, func, FF
     - +7.72
     - +10.91
     - +10.91
   * - Hold, shift, SS
     - +30.32
     - +17.22
     - +17.22
   * - Hold, shift, FF
     - +11.31
     - +10.91
     - +10.91
   * - Setup, func, SS
     - +81.51
     - +88.63
     - +88.63
   * - Setup, func, FF
     - +359.80
     - +354.98
     - +354.98
   * - Setup, shift, SS
     - +979.16
     - +974.42
     - +974.42
   * - Setup, shift, FF
     - +1,050.67
     - +1,048.43
     - +1,048.43

The release 1.1 column reads the views as release 1.1 did, one SDC a mode
at both corners on the kit's Liberty. Release 1.1's read-back itself timed
the shift mode at SS only. The new views agree with sign-off to under
0.001 ps in every row, which is what the tolerance of 0.1 ps rests on.

The timing model is now written on sign-off's extraction too. Its minimum
period for ``clk_core`` at SS became 1,022.8 ps (1,029.9 ps before), 88.2 ps
under the period, near sign-off's setup slack of 88.6 ps. The integration
notes carry the model's new figures and the test pins' spread on the new
SPEF.

Checks and bad cases
--------------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make layout-views``
     - Sign-off's extraction of the ``eco`` variant (218 s), two Liberty
       sessions in the router and four SDC sessions in OpenROAD, 7 min in
       all on three threads
   * - ``make read-views``
     - Exit 0, the table above, 3 min
   * - ``make read-views-fails``
     - Each of the six cases refused with its own failure (integration
       notes, Views, subsection Read-back)

Open and unchecked
------------------

- The whole ``make signoff`` with the new order (the command before the
  read-back) was not run, and ``build/signoff/full/report.json`` was not
  made here. The read-back was given the report of ``--only slack`` on the
  same build, whose figures are the ones the whole run writes.
- The ECO stage still times in the router's session with both corners, so
  its reference registers are not sign-off's. Its repair keeps 3 ps above
  the margin for that reason; we did not change it.
- The timing model's arcs were not compared with flat timing of the
  netlist at a top.
- ``make read-views-fails`` now runs the whole read-back six times and
  took 17 min, about 12 min more than before. The hold cases could be
  limited to one mode and corner (``VIEW_MODES``, ``VIEW_CORNERS``); we
  left them whole.
- ``make test`` was not run. The read-back is not part of it.

Release 1.3
-----------

The review of release 1.2 found three things in the views and the shift
constraints. The shift mode timed every scan pin against ``clk_core``,
though ``scan_in[0]`` meets a ``clk_axi`` flop and ``scan_in[15]``,
``scan_out[14]`` and ``scan_out[15]`` meet ``clk_msg`` flops, and it timed
``clk_msg`` with ``clk_core`` as synchronous while the integration notes
said it needs no alignment. The ``clk_axi`` window of 27 ps late was set on
release 1.1's trees. And nothing compared the Liberty model with the
block's own port timing.

All figures below come from one build of release 1.2's layout, ``make
layout-eco`` on b3baa24 (base and ECO variants), worked on with three
threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Command and commit
     - Result
   * - S0
     - ``signoff run --only slack`` at b3baa24 (``build/signoff/slack_before``)
     - PASS, 3 min
   * - S1
     - ``signoff run --only slack,sdc,constrained,exceptions`` at f14bc04
       (``build/signoff/slack``)
     - PASS on all four, 22 min
   * - C
     - ``make layout-clocks`` at b3baa24 on the ECO variant
     - ``clk_axi`` +2.8 ps (SS) and +4.3 ps (FF) after ``clk_core`` at the
       register file, 46 s
   * - W
     - ``openroad scripts/scan_ends.tcl`` on the ECO variant's DEF at f14bc04
     - chain ends as in the integration notes, Scan, 5 s
   * - V
     - ``make layout-views VIEWS_VARIANT=eco`` (sign-off's extraction, the
       Liberty and SDC sessions), shift SDC of f14bc04
     - 7 min 37 s
   * - R
     - ``make read-views SIGNOFF_REPORT=build/signoff/slack/report.json`` at
       8f429a5
     - exit 0, no failure, 5 min 36 s
   * - F
     - ``make read-views-refused CASE=model_late CASE_ENV=VIEW_CORNERS=slow``
       at 8f429a5 (the new case of ``read-views-fails``)
     - the read-back exits 1 with the expected line alone, 2 min 56 s

Shift constraints
~~~~~~~~~~~~~~~~~

Each scan pin is now timed against the clock of the flop that it meets, and
``clk_msg`` is asynchronous to ``clk_core`` in the shift mode too. In S0,
with the two clocks aligned, the hop of chain 14 through
``scan_lockup_14_0`` read +4,572.4 ps of setup at SS and +5,108.6 ps of hold
at FF, and the other 562 crossing ends were 537 D inputs that the scan
enable deselects and 25 first synchroniser stages. Worst slack of the scan
pins in the shift mode (ps):

::

   pins                    clock     setup SS S0  setup SS S1   hold FF S0  hold FF S1
   scan_in[0]              clk_axi       +4668.6      +4693.6        +18.9       +47.4
   scan_in[1..14]          clk_core      +4558.6      +4558.6        +15.5       +15.5
   scan_in[15]             clk_msg       +4651.0      +4734.1        +60.7       +26.6
   scan_out[0..13]         clk_core      +4462.1      +4462.1        +73.9       +73.9
   scan_out[14], [15]      clk_msg       +4751.1      +4668.0        +65.2       +99.2

S0 counted ``scan_in[15]`` from the ``clk_core`` reference register, 37 ps
after the ``clk_msg`` one at FF, and so read its hold that much too high.
The shift mode's worst setup falls from +960.1 ps to +600.3 ps at SS,
because the 1,111 ps bound now covers the paths between ``clk_core`` and
``clk_msg`` as in the functional mode. Hold is +19.5 ps at SS and +10.8 ps
at FF in both modes, as before. The release run will write these into the
run table, since its record still holds the shift figures of run 8.

Timing model against the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From R, setup at slow and hold at fast, worst of each group (ps):

::

   corner check dir  clock     ports   block    model   difference
   slow   setup in   clk_axi      65   719.61   719.55   -0.05
   slow   setup in   clk_msg     147   665.98   666.03   +0.04
   slow   setup in   clk_core    435   250.92   250.94   +0.02
   slow   setup out  clk_axi      41   885.09   884.64   -0.44
   slow   setup out  clk_core    374   275.38   275.10   -0.27
   slow   setup out  clk_msg     147   923.55   923.31   -0.24
   fast   hold  in   clk_axi      65    11.30    11.26   -0.03
   fast   hold  in   clk_msg     147    10.84    10.97   +0.13
   fast   hold  in   clk_core    435    11.17    11.33   +0.16
   fast   hold  out  clk_axi      41    53.94    54.04   +0.10
   fast   hold  out  clk_core    374    61.13    61.26   +0.13
   fast   hold  out  clk_msg     147    55.95    56.09   +0.14

The first trials of the same top on the same views left the derates out,
and then the outputs read 22 to 29 ps optimistic at SS and 10 to 12 ps at FF
(inputs within 1 ps), about 5% of the clock-to-output path. The model's
arcs are therefore nominal, and the top must derate the block's instance.
A trial that took the reference register's early edge for output setup read
the outputs 12 to 21 ps pessimistic: OpenSTA takes the late edge for a
maximum delay (``report_checks -format full_clock_expanded`` on
``east_addr[38]``), and the top now does the same. Single ports differ by
up to 9 ps on a few inputs, from the slew at the model's pin, which the
group's worst does not see. In F, the ``clk_msg`` outputs read 917.01 ps
against 923.55 ps (-6.54 ps) and nothing else failed.

Not run
~~~~~~~

- The whole ``make read-views-fails`` (the six older cases) and ``make
  signoff`` were not run, nor sign-off's ``crossings`` check on the new
  shift constraints. The metal variant was not built, so the views of
  release 1.3 are still to be written from it.
- No check compares the shift SDC's scan pin clocks with the chain ends;
  ``scripts/scan_ends.tcl`` only reports them.
