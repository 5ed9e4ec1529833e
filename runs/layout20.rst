Release 2.0 layout: the 1 GHz grade
====================================

Release 2.0 builds one layout against the 1 GHz functional SDC and signs it
off at both grades. The outline, pins, macro positions, grid and the 616
spares are release 1.4.1's, and the RTL is unchanged (freeze 963c5fd). What
changed for the layout is the constraints it is repaired to: synthesis, the
placement and tree repairs, global routing and the ECO stage all read
``constraints/tdisp_engine_func_1ghz.sdc`` (through the flow SDC), and the
shift SDC now times ``scan_en``. The hold repair at global routing became a
plain repair in a hook of its own (flow/grt_repair.tcl) instead of a wrapped
flow procedure, with the same margins and the same rule of mending only the
ends below the margin.

Trial T1
--------

T1 is the first build of 9305c85 on eight threads (about 10 minutes from
RTL to the routed ECO variant), and the release run rebuilds the same
inputs. Its timing was read with the sign-off command alone (``--only
timing``, one run per grade, on sign-off's own extraction of the ECO
variant).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (run 15, at 900 MHz)
     - T1
   * - Synthesis cells, worst slack at the grade's clock (estimate)
     - 38,065, +16.8 ps at 1,111 ps
     - 37,956, -4.8 ps at 1,000 ps
   * - Utilisation: floorplan, placed, tree, global route, routed
     - 49, 56, 57, 58, 58%
     - 49, 56, 57, 58, 58%
   * - Setup after the tree / after global routing (flow estimate)
     - +129.9 / +163.4 ps at 900 MHz
     - +126.3 / +117.1 ps at 1 GHz
   * - Hold before the ECO repair, functional / shift (extracted)
     - +3.7 / -35.9 ps
     - +5.0 / -27.9 ps
   * - ECO hold buffers
     - 74
     - 66
   * - Sign-off setup, func SS / TT / FF, 1 GHz
     - +52.8 ps at SS (record only)
     - +130.4 / +250.9 / +296.2 ps
   * - Sign-off setup, func SS / TT / FF, 900 MHz
     - +163.8 / +299.0 / +355.4 ps
     - +215.8 / +306.9 / +352.2 ps
   * - Sign-off setup, shift SS
     - +523.4 ps (``scan_en`` held)
     - +28.0 ps (``scan_en`` timed at the window's early edge)
   * - Sign-off hold FF / SS / TT, both modes
     - +10.2 / +18.7 / +16.9 ps
     - +11.1 / +12.9 / +14.8 ps
   * - Clock skew, port skew, clock slew
     - 34.7, 15.5, 32.4 ps
     - 38.9, 18.1, 32.1 ps

Synthesis for 1 GHz gave about the same netlist (109 cells fewer), and the
repairs after placement and the tree took the responder, S3 and the commit
phase past 100 ps of setup at 1 GHz without a stage or an RTL change, so
the responder's add was not moved. The shift mode's worst setup is now
``scan_en`` into the ``clk_msg`` flops with ``clk_msg`` 3,500 ps early,
which the sign-off command times for the first time; it is positive but
thin (see Open).

Global routing
--------------

The first global route of T1 ends with no gcell edge over capacity (0 / 0 /
0 in the final congestion report). After the timing repair, the incremental
route of the changed nets left one vertical edge one track over its
adjusted capacity, with free tracks, at x 58.14 to 58.71 um, y 67.83 to
68.40 um, just east of the east shadow stack (capacity 18, usage 18 in the
congestion report, 18 nets). Detailed routing then ended with no violation.

Three variants were run from T1's tree (global and detailed routing only,
four threads each) to find whether M6 could keep a share back and whether
the last pass could end clean:

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - First global route
     - After the repair
   * - V1
     - M6 holds back a tenth
     - 2 horizontal edges over, 3 in all
     - 4 edges over by one track each
   * - V3
     - M6 holds back a twentieth
     - as V1
     - as V1
   * - V2
     - setup and hold repaired in one command, as the flow's stock step
     - as T1 (none over)
     - as T1 (one edge)
   * - V4
     - a full global route of the repaired design
     - as T1
     - 1 horizontal edge over, 2 in all; hold at global routing +3.5 ps

With M6 holding back a tenth or a twentieth, the edges over capacity lie at
the west edge of the live bank's west stack (x 112.86 to 114.00 um, y 29.64
to 31.35 um, capacity 19 to 21 by one track) and at the east edge of the
east shadow stack (x 55.29 um, y 80.37 um). So M6 keeps no share in
release 2.0 (the finding of design review row 40 stands, with this
shortfall), and T1's repair sequence stays. ``make stack-nets`` counts the
nets over each stack on the release layout; on release 1.4.1 776 nets
crossed the east shadow stack, 363 of them without a macro pin, mainly the
``west_data`` and ``west_strb`` inputs on their way to the checker and the
responder on both sides of the shadow bank (runs/aux_markers). Moving their
end cells was not tried in this release.

Worst paths by group at 1 GHz
-----------------------------

Before is release 1.4.1's routed layout (sign-off run 15) timed with the
1 GHz clocks and its 900 MHz bounds otherwise, as its 1 GHz record gave
it. After is release 2.0's record run, ``make group-timing`` at SS (setup)
with the grade's own SDC, on sign-off's extraction of the final variant.

.. list-table::
   :header-rows: 1

   * - Group
     - Before (run 15)
     - After (release 2.0)
     - Worst endpoint after
   * - S3 verdict
     - +93.6
     - +189.3
     - ``u_checker/s3_flagged`` from ``s2_use_snapshot``
   * - commit engine's phase
     - +90.0
     - +131.2
     - ``u_checker/u_commit/phase[1]`` from ``u_state_engine/state[81]``
   * - responder
     - +52.8 (``add_offset`` into ``first_page[14]``)
     - +134.5
     - ``u_responder/function_diff[16]``
   * - register file
     - +94.0
     - +148.7
     - ``map_entry[10]`` clock gate enable from ``write_word[4]``
   * - input ports
     - +69.6
     - +159.8
     - ``rng_valid`` at its 500 ps budget
   * - output ports
     - +136.6
     - +188.1
     - ``east_data[173]``
   * - setup into the shadow macros
     - +90.8
     - +163.2
     - ``u_shadow_2/u_macro/ren_in``
   * - ``clk_msg`` to ``clk_core`` (1,000 ps bound after)
     - not given at 1,000 ps
     - +468.4
     - ``u_responder/step[3]``
   * - ``clk_core`` to ``clk_msg`` (1,000 ps bound after)
     - not given at 1,000 ps
     - +638.3
     - ``rsp_data[91]`` of the message port
   * - whole block
     - +52.8
     - +130.4
     - ``u_checker/u_commit/lock_ok`` from ``u_state_engine/state[81]``

Each group moved for the same cause: the layout is now repaired to the
1 GHz SDC, so the repairs after placement, after the tree and at global
routing (each aiming at 100 ps of setup) size and buffer these paths
against 1,000 ps instead of 1,111 ps. No stage, RTL change or extra SLVT
beyond the repairs' own choice was needed. Hold at FF is the same at both
grades (+11.1 ps, a scan hop in the report store), since hold does not
depend on the period.
