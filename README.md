# tdisp_engine

`tdisp_engine` is the TDISP interface-security engine of a confidential-computing
NIC. It sits on the PCIe host interface and serves 64 assignable virtual
functions. Every host configuration and MMIO write crosses it from west to east
in six core cycles with a verdict, and a write that changes a locked field of
an interface in CONFIG_LOCKED or RUN is flagged and moves that interface to
ERROR. On the north edge it answers TDISP requests carried in SPDM messages,
and on the south edge it has an AXI4-Lite control port and an entropy input.
It is built on ASAP7 under the product's yield-approved cell list, with nine
SRAM macros and 616 spare cells for fixes in the metal layers alone.

![Routed layout of releases 2.0 and 2.1, sign-off run 17](runs/routed.png)

## Targets and results

Releases 2.0 and 2.1 have two speed grades on one layout: 900 MHz, the
specification's grade, and 1 GHz. The layout is repaired to the 1 GHz constraints and signed
off under each grade's own configuration. The figures are from sign-off run
17 (commit `0ee0543`), beside release 1.4.1's run 15. Figures that rest on
the macros' typical-only Liberty are estimates.

| Target | Limit | 900 MHz (run 17) | 1 GHz (run 17) | 900 MHz, release 1.4.1 (run 15) |
|---|---|---|---|---|
| Core clock setup, func | WNS >= 0 at SS (0.63 V, 100 C), 1.111 or 1.000 ns | +215.8 ps SS, +306.9 TT, +352.2 FF | +130.4 ps SS (`u_checker/u_commit/lock_ok`), +250.9 TT, +296.2 FF | +163.8 ps SS |
| Shift mode setup | >= 0 at 10 ns, `scan_en` timed | +28.0 ps SS (`scan_en` at the `clk_msg` flops, window's early edge) | the same | +523.4 ps (`scan_en` held) |
| Hold, both modes | >= 0, and the ECO margin of 8 ps | +11.1 ps FF, +14.8 TT, +12.9 SS | the same | +10.2 ps FF |
| Worst path by group at SS | no stage added | S3 +300.3, commit +242.2, register file +259.7, shadows +274.2 ps | S3 +189.3, commit +131.2, responder +134.5, register file +148.7, shadows +163.2 ps | at 1 GHz clocks: +52.8 (responder), S3 +93.6 |
| Throughput, latency | one write a cycle, at least 64 commits, at most 6 cycles | 100%, 66 commits, 6 cycles | 100%, 66 commits, 6 cycles | the same |
| Cell list | no off-list instance, SLVT at most 32% | 0 off-list, SLVT 1.8%, every spare LVT | the same netlist | SLVT 0.6% |
| Placed cells, utilisation | about 50,000, 54% at the start | 46,085 with the 616 spares, 57.7% | the same | 46,023, 57.7% |
| Outline | at most 23,291 um2, 1.4:1 | 179.712 x 129.6 um | the same | the same |
| Equivalence, mutants, coverage | proved; 26 of 30 (14 of 20); 90% | proved; 30 of 30 (19 of 20); 98.4% lines, 98.1% branches | bench at 1.0 ns: 30 of 30 (19 of 20); 98.2%, 97.4% | the same as run 17 at 900 MHz |
| Clock skew, port skew, clock slew | within the locked limits | 38.9, 18.1, 32.1 ps | the same | 34.7, 15.5, 32.4 ps |
| Block's own drop, ideal M9 straps | 3% a rail; the block's share 1.5% (goal) | 1.21% (8.48 mV) | 1.34% (9.40 mV) at 2.78 / 3.34 mW a macro | 1.21% |
| Drop with the chip's feed points every 19.44 um | 3% a rail | 1.59% (11.1 mV) | 1.76% (12.3 mV) | 1.59% (outside `make signoff`) |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | 0.00 ps apart, model within 0.65 ps in all twelve port groups | the same with the grade's SDC views | 0.00 ps, 0.36 ps |
| Power on the workload, TT | recorded | 77.0 mW, macros 65.4 mW | 85.4 mW, macros 72.5 mW | 76.8 mW |
| DRC, LVS, routing | clean | 0 deck and 0 router violations | the same | the same |
| Global routing | no overflow | first route none; one vertical edge one track over its adjusted capacity after the repair's incremental pass (open) | the same | none in any pass |

The drop share is a `[[goal]]` on `ir_drop_pct` in each grade's
configuration. Included files add up and none can override another, so a
configuration that includes the locked limits cannot set `[limits]
ir_drop_pct` again; the goal is the documented way to hold a tighter share.

## Status

Release 2.1 is the commit tagged `v2.1` (`5811f9a`). It changes the interface
specification, the integration notes and the design plan only, so its
layout inputs, its figures and its sign-off are release 2.0's, and no
sign-off run was made for it. The rules that it adds or corrects were read
from the RTL and checked by directed simulations of it
([reset rules](runs/reset_rules.rst)). `.ci/run` passed on a clean clone
of `65ada28`, the commit with the document changes (21 steps).

Changes since release 2.0, in the documents:

- The core's leave edge when the message reset overlaps a core reset
  (edge 19 when both pins rise together, and so at power-up), the rows after
  it counted from the leave edge, and `req_ready` 15.1 to 17.1 ns after it
  (15 to 17 ns at 1 GHz) in place of "17 to 26 ns after the pin".
- A spacing rule: `rst_core_n` stays high until 8 ns after the core leaves
  reset. Pulses on `rst_axi_n` and `rst_msg_n` span two edges of their clock.
- The core reset at edge 6 with the message side in reset needs the pin low
  for three edges, and a message reset that arrives while the core reset
  waits for its acknowledge makes it assert at the drop edge.
- Further rules on ports, registers and messages that the
  specification left open or stated otherwise than the design, listed in
  the [Release history](doc/history.rst).

Release 2.0 is the commit tagged `v2.0` (`360dd4b`). Its release run, sign-off
run 18, rebuilt the layout to run 17's final DEF byte for byte and passed the
sign-off command with the release bars under both grades (30 and 29 checks,
records 21 of 21 each). It is signed off at both grades by
sign-off run 17, `make signoff SIGNOFF_ARGS=--record` on a clean clone of
`0ee0543`, whose layout inputs the release commit keeps unchanged: SIGNOFF PASS under
`signoff/tdisp_engine.toml` (29 checks, 12 of 12 faults) and under
`signoff/tdisp_engine_1ghz.toml` (28 checks). `rtl/` and `tb/` are release
1.4.1's (RTL frozen since `963c5fd`). Two own steps of run 17 failed on their
own scripts and passed when run again on run 17's build after the fix, and
the 1 GHz read-back, which had read the 900 MHz views, was run again the same
way (see [Sign-off runs](runs/signoff.rst)). The metal-only mode's demonstration change on this layout was signed off
whole under `signoff/tdisp_engine_1ghz_eco.toml` on run 17's build (SIGNOFF
PASS), and its rows replace release 1.3's in `runs/signoff.csv`. Nothing
stands in `signoff/pending` or `tb/pending`. The [Release history](doc/history.rst) gives each release's
commit, changes and errata, and [Runs](runs/README.rst) has the run table and
records, with the trial builds in [Release 2.0 layout](runs/layout20.rst).

## Hand-off views

`make layout-views` writes the views of the final (ECO) variant into
`build/views`, and `make read-views` and `make read-views-1ghz` read them
back as a chip top does, against each grade's sign-off report. The timing
model carries no on-chip-variation derate, so a top applies the block's 5%
to its instance. Sizes are from run 17. The shift SDCs list the
`clk_core` flops that start the bound between `clk_core` and `clk_msg`.

| View | Files | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 94.4 MB |
| Abstract LEF | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.4 and 3.5 MB |
| Final netlist, spares in | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 104.7 MB each |
| SDC per grade, mode and corner | `tdisp_engine_{func,shift}_{slow,fast}.sdc` at 900 MHz, `tdisp_engine_1ghz_{func,shift}_{slow,fast}.sdc` at 1 GHz | 0.56 to 0.57 MB functional, 2.4 to 2.5 MB shift |

The cell-list script `scripts/cell_list.py` is the fourth item of the
hand-off. The [integration notes](doc/integration.rst) are written for the
chip team.

## Building and testing

The project needs the machine's `signoff` command, which is the project's
sign-off, and OpenROAD, the OpenROAD flow scripts with the ASAP7 platform in
`$FLOW_HOME`, Verilator and KLayout. Synthesis, place and route, simulation
and equivalence run on the tools that [Tools](tools/README.rst) lists, with
every command that names them. All results go to `build/`, which is never
committed.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the grade's design file, the bench at both grades, the X check, the cell list, equivalence, the flow through placement with its checks, the early sign-off and the layout picture, and each own check also on its bad input |
| `make signoff` | from a clean checkout, synthesis, layout, views, the sign-off command under both grades, both grades' feed-point drop and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars |
| `make signoff-run`, `make signoff-run-1ghz` | the sign-off command alone on the final variant, per grade |
| `make signoff-feeds`, `make signoff-feeds-1ghz` | the drop with feed points on the M9 straps at each grade's macro power |
| `make group-timing`, `make macro-clocks`, `make shift-window` | worst paths by group, macro clocks per grade and corner, and `scan_en` at both edges of the `clk_msg` window (a second reading) |
| `make model` | the two Murphi models, outside CI |

`eco/` holds the inputs of a metal-only change on release 2.0's layout,
empty in this release. `make layout-eco-metal` routes such a change and signs
the metal variant off under `signoff/tdisp_engine_eco.toml` and
`signoff/tdisp_engine_1ghz_eco.toml`. A change should
be planned as 13 masks, M1 to M7 and V1 to V6.

## What stays open

- Global routing: after the timing repair, the incremental pass leaves one
  vertical gcell edge one track over its adjusted capacity (free tracks
  remain) just east of the east shadow stack; the first route and detailed
  routing are clean. M6 keeps no share back: held back by a tenth or a
  twentieth it overflowed at the east shadow stack and the live bank's west
  stack. `make stack-nets` counts 1,018 nets over the east shadow stack on
  M6, 734 of them without a pin there (design review, row 40;
  [layout record](runs/layout20.rst)). Their end cells were not moved.
- The shift mode's worst setup is `scan_en` into the `clk_msg` flops with
  `clk_msg` 3,500 ps early: +28.0 ps at SS, thin but positive.
- The shadow macros' clock target still comes from hold; setup into them
  only bounds each step (design review, row 34). Setup into them is +163.2 ps
  at 1 GHz.
- The `clk_axi` chain is trimmed after routing by the ECO stage; the
  integration notes give its cells and delay per corner (row 41).
- V5.M6.AUX.2, which sign-off does not judge, reads 6,921 markers on release
  1.4.1's `violations.txt` (248 on the grid's thin pads, 6,673 on router
  VIA56); the README of 1.4.1 summed the window reports (8,541) instead
  ([markers](runs/aux_markers.rst)). About 200 of the rise from 6,240 are
  untraced.
- The locked bench's split-write case can start its core reset on a
  background write's AW: two runs outside the design file fail that way
  (`+test=races,resets +seed=6` at 1.111 ns, `+seed=0` at 1.005 ns), with
  the design answering as specified ([bench at both grades](runs/grade_bench.rst)).
  The bench is locked, so its trigger stays as it is.
- 145 gates with one net on inputs of two groups have no single-gate
  equivalent, so the router's timer and sign-off's may take different arcs.
- The power-up order is a rule, not a property of the design (row 32), and
  so is the spacing of core resets: a pulse on `rst_core_n` that starts
  within 8 ns of the core's leave edge can be lost.
- NUMBER_OF_PAGES is built from BAR_SHIFT as the report's response is built.
  A BAR_SHIFT write during a report, possible only after a flagged write has
  left no interface locked, changes it, and one between report bytes 24 and
  25 mixes two values (read from the RTL, not simulated).
- The macros' timing and power views are typical only. The kit has no LVS
  deck, and the DRC deck ran on 47 of the die's 234 windows.
- The spare flops' stuck-at coverage was not computed, and the views are not
  committed, so the sign-off command's `rebuilt` check has no entry.

## Documents

- [Design plan](doc/plan.rst): floorplan, clocking, sizes and budgets
- [Interface](doc/interface.rst): ports, registers and messages at both grades, the specification the testbench is written from
- [Integration notes](doc/integration.rst): outline, pins, supply, clocks, resets, budgets, scan and the timing model
- [Approved cell list](doc/cell_list.rst): rules and counts on the installed kit
- [Design review](doc/design_review.rst): review cases, fixes and the tests that cover them
- [Release history](doc/history.rst): releases, changes and errata
- [Protocol models](model/README.rst)
- [Runs](runs/README.rst): run table and records
