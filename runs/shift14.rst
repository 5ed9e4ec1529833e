Shift-mode window of clk_msg
============================

Release 1.3 let the top bring ``clk_msg`` to its pin up to 4.5 ns before or
after ``clk_core`` while the chains shift, and its shift constraints timed
the two clocks as asynchronous. That freedom was argued from the shift
data alone, which crosses between the two clocks only at the hop of chain
14. It left out ``scan_en``, which case analysis holds at 1 in the shift
mode, so nothing timed it. The ``clk_msg`` flops sit in the north of the
block, far from the ``scan_en`` pin, and see it late. With ``clk_msg``
4.5 ns early they would miss its setup by about 420 ps (Design review, row
29), and with ``clk_msg`` late they switch between shift and capture one
edge before the ``clk_core`` flops.

Release 1.4 has one shift SDC again, ``constraints/tdisp_engine_shift.sdc``,
used by the layout's ECO stage, sign-off and the views alike. It requires
``clk_msg`` within 3,500 ps before and 150 ps after ``clk_core``, and a
check of our own times ``scan_en`` and the hop at both edges.

The constraints
---------------

Release 1.3's per-pin clocks for the scan pins come over unchanged. Against
release 1.3's file, the shift SDC changes in three places:

* ``clk_msg`` is one synchronous family with ``clk_core`` again, and the
  window is an uncertainty between the two clocks on top of their own
  35 ps and 8 ps, as for ``clk_axi``. From ``clk_core`` to ``clk_msg`` that
  is 3,535 ps of setup and 158 ps of hold uncertainty, the other way 185 ps
  and 3,508 ps.
* The paths between the two clocks that carry no shift data keep the
  functional bound of 1,111 ps with no hold check. They end on the D input
  of a scan flop or on the first stage of a synchroniser. The timer times
  those D inputs in the shift mode too, because the kit's scan flop puts no
  condition on them. On the baseline below, 146 registers of
  ``u_message_port`` and 12 synchroniser first stages capture from
  ``clk_core``, and 546 registers of ``u_responder`` and 13 first stages
  from ``clk_msg``. The bound is set from ``clk_msg`` and from the rising
  edges of ``clk_core``. The lockup latch of chain 14 is open while
  ``clk_core`` is low and launches on the falling edge, so the hop alone
  stays timed over the window.
* ``clk_axi`` against ``clk_msg`` takes both windows added up (3,527 ps and
  176 ps of extra uncertainty). Release 1.3's file said that ``clk_msg`` was
  asynchronous to both other clocks, but bounded only its paths to and from
  ``clk_core``, so it timed ``clk_axi`` against ``clk_msg`` as aligned. No
  path joins the two on the baseline, in either file.

``constraints/tdisp_engine_shift_eco.sdc`` is gone.

Runs
----

Every figure but the hold counts at the end comes from the baseline layout
build of commit aacb744 (``make layout-eco``, eight threads), its ECO
variant, with sign-off's extraction of that variant made for this record.
That command went on to sign-off's timing after the parasitics, and we
stopped it there:

::

   signoff run signoff/tdisp_engine.toml -D build=build --only parasitics -j 2 --out build/signoff/parasitics

``make shift-window`` then ran ``scripts/shift_window.tcl`` at SS and FF, one
session a corner, on copies of those files in our build (with ``-o`` on
the GDS and the extraction, so that make rebuilt neither). The script frees
``scan_en`` from its case analysis, gives it the top's budget of 0 to
5,000 ps after ``clk_core`` (counted from the register nearest the mean
``clk_core`` arrival, through a virtual clock so that the bounds above don't
apply to it), and puts ``clk_msg`` at each edge by source latency, with
``clk_axi`` at the same side of its own window. It takes the window's share
of the uncertainty out again. Any negative slack fails it.

Window
------

With the clocks aligned, ``scan_en`` at the ``clk_msg`` flops has
+3,840.2 ps of setup at SS (``u_responder/u_request_fifo/slot[5].word[70]``)
and +181.4 ps of hold at FF (``u_responder/u_message_port/rsp_data[3]``).
Those are the furthest that ``clk_msg`` can move early and late. We took
3,500 ps and 150 ps, which keeps 340 ps and 31 ps for the release layout's
``scan_en`` tree. The hop of chain 14 has 4.8 to 5.1 ns in both
directions, so it does not bind.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Paths
     - Corner
     - Setup, early edge (ps)
     - Hold, early edge (ps)
     - Setup, late edge (ps)
     - Hold, late edge (ps)
   * - ``scan_en`` to ``clk_msg`` flops
     - SS
     - +340.2
     - +3,864.7
     - +3,990.2
     - +214.7
   * - ``scan_en`` to ``clk_msg`` flops
     - FF
     - +909.9
     - +3,681.4
     - +4,559.9
     - +31.4
   * - hop of chain 14
     - SS
     - +1,266.1
     - +8,571.3
     - +4,916.1
     - +4,921.3
   * - hop of chain 14
     - FF
     - +1,349.7
     - +8,538.6
     - +4,999.7
     - +4,888.6
   * - ``scan_en`` to ``clk_axi`` flops
     - SS
     - +4,215.8
     - +328.8
     - +4,268.8
     - +275.8
   * - ``scan_en`` to ``clk_axi`` flops
     - FF
     - +4,589.1
     - +175.0
     - +4,642.1
     - +122.0
   * - ``scan_en`` to ``clk_core`` flops
     - SS
     - +3,613.5
     - -12.0
     - +3,613.5
     - -12.0
   * - ``scan_en`` to ``clk_core`` flops
     - FF
     - +4,302.9
     - +2.4
     - +4,302.9
     - +2.4

From the reports (slow corner, early edge, and fast corner, late edge):

::

   slow   early  scan_en clk_msg  setup      +340.2  u_responder/u_request_fifo/slot[5].word[70]$_DFF_P_/SE
   slow   early  hop              setup     +1266.1  u_responder/u_request_fifo/pointer_sync[2].u_rd_gray/stage2$_DFF_P_/SI
   fast   late   scan_en clk_msg  hold        +31.4  u_responder/u_message_port/rsp_data[3]$_DFFE_PP_/SE
   fast   late   hop              hold      +4888.6  u_responder/u_request_fifo/pointer_sync[2].u_rd_gray/stage2$_DFF_P_/SI

Hold of scan_en at a spare flop
-------------------------------

The check fails at SS, and not because of ``clk_msg``. ``scan_en`` reaches
the spare flop ``spare_grid_2_sdfhx1_0`` (``clk_core``) 12.0 ps too early
for its hold with the plan's minimum of 0 ps:

::

   FAIL scan_en clk_core hold at slow, aligned: -12.0 ps

The spare flop hangs on the first buffer behind the ``scan_en`` pin, while
its clock comes from a late leaf of the ``clk_core`` tree, 60.7 ps after the
early arrival at the reference register. From the path report at SS:

::

     2    4.0   29.1   12.9  265.9 v scan_en (in)
    16   35.8   36.9   44.4  310.2 v load_slew5955/Y (BUFx24_ASAP7_75t_R)
                46.9    8.6  318.8 v spare_grid_2_sdfhx1_0/SE (SDFHx1_ASAP7_75t_L)
    ...
                33.0    1.0  313.7 ^ spare_grid_2_sdfhx1_0/CLK (SDFHx1_ASAP7_75t_L)
                        8.0  321.7   inter-clock uncertainty
                        9.0  330.8   library hold time
                             -12.0   slack (VIOLATED)

No repair of the layout ever timed ``scan_en``. The sign-off modes hold it by
case analysis, and the flow's own constraints free it but give it no input
delay, so the hold repair sees no path from it. We leave the check failing
on this row. The integration notes tell the top to hold ``scan_en`` for at
least 12 ps after ``clk_core`` until a layout repairs it, for example by an
input delay on ``scan_en`` in the flow's constraints.

Hold repair of the layout
-------------------------

The ECO stage repairs shift-mode hold from this file, so the file changes
the layout. On the base variant of the baseline, before that repair, with
sign-off's extraction of the base variant at FF (a session of our own per
file), the three shift SDCs read:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Shift constraints
     - Endpoints under the 11 ps repair margin
     - Of them negative
     - Worst hold (ps)
   * - release 1.2's (this file before release 1.4)
     - 14
     - 14
     - -37.8
   * - release 1.3's (``tdisp_engine_shift_eco.sdc``)
     - 2
     - 2
     - -13.7
   * - release 1.4's
     - 2
     - 2
     - -13.7

Release 1.4's file leaves the same two endpoints as release 1.3's, both
from scan inputs (``scan_in[2]`` to ``u_checker/s0_data[116]`` and
``scan_in[0]`` to ``u_axi_port/axi_rvalid``). The other twelve under
release 1.2's file are synchroniser first stages on the ``clk_core`` side,
which capture from ``clk_msg`` and carry no shift data. We listed those in
an earlier session of the same kind on the router's extraction, where they
read -37.7 to -20.5 ps. The baseline itself was built with release 1.2's
file, and its ECO stage inserted 98 hold buffers in both modes. We did not
rebuild it with the new file, and SS was not counted.

Sign-off with the new file
--------------------------

Sign-off's own timing on the same build, with the committed constraints:

::

   signoff run signoff/tdisp_engine.toml -D build=build --only slack,sdc,constrained,exceptions -j 2 --out build/signoff/shift14

   PASS  slack        36 of 36 items passed, 638 s

It reads the same worst slacks in the shift mode as in the functional one
but for setup, where the bound between ``clk_msg`` and ``clk_core`` sets the
shift mode's worst path, as it did in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 24

   * - Mode
     - Corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func
     - SS
     - +213.7
     - +18.3
   * - func
     - FF
     - +350.1
     - +10.5
   * - shift
     - SS
     - +612.3
     - +18.3
   * - shift
     - FF
     - +856.6
     - +10.5

The worst shift setup path runs from
``u_responder/u_request_fifo/slot[5].word[144]`` to ``u_responder/step[2]``.
The same run passed sdc (22 of 22) and constrained (19 of 19), and failed
exceptions: "6 of 26 exceptions match no path in any mode", naming the six
exceptions of the shift file by line (109 to 112, 126 and 127). That
failure is ours and not the file's. We added a comment line to the shift
file while the run went on, so its audit of the shift mode read the six
exceptions one line lower, and there it found them covering paths:

::

   covers  set_max_delay   constraints/tdisp_engine_shift.sdc:110  560
   covers  set_max_delay   constraints/tdisp_engine_shift.sdc:112  158
   covers  set_max_delay   constraints/tdisp_engine_shift.sdc:127  3

The exceptions check must be run again on the committed file.

Bad inputs
----------

``make shift-window-fails`` moves one edge past what ``scan_en`` allows. An
early edge of 4,000 ps fails at SS and a late edge of 250 ps at FF, each
with exit 1, and the target passed:

::

   FAIL scan_en clk_msg setup at slow, early: -159.8 ps
   FAIL scan_en clk_msg hold at fast, late: -68.6 ps

The early case also shows the ``clk_core`` hold failure above, so the
target looks for its own line.

Open
----

* The release layout is not timed here. ``make shift-window`` must be run on
  it, and the window kept only if both edges still pass.
* The ``clk_core`` hold of ``scan_en`` above fails until the layout repairs
  it.
* Sign-off's exceptions check of the committed file (see above).

Release layout
--------------

Sign-off run 13 (clean clone of ebf49ad) ran ``make shift-window`` on the
release layout, and both edges passed at SS and FF: ``scan_en`` at the
``clk_msg`` flops +188.0 ps setup at SS with ``clk_msg`` 3,500 ps early
(+850.4 ps at FF), and +37.6 ps hold at FF with it 150 ps late (+254.8 ps
at SS). The flow
constraints of ebf49ad give ``scan_en`` a 0 ps input delay against
``clk_core``, and the layout's hold repair took the spare flop's hold to
+39.8 ps at SS and +20.6 ps at FF. The command's exceptions check passed on
the committed file in runs 12 and 13 (3 of 3 items).
