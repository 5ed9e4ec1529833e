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

![Routed layout of release 1.4.1, sign-off run 15](runs/routed.png)

## Targets and results

Release 1.4.1 has one speed grade, 900 MHz. The figures are from sign-off
run 15, and those that rest on the macros' typical-only Liberty are estimates.

| Target | 900 MHz limit | Measured (run 15) |
|---|---|---|
| Core clock setup, func | 1.111 ns, WNS >= 0 at SS (0.63 V, 100 C) | +163.8 ps SS (`u_responder/add_offset` into `first_page[14]`), +299.0 TT, +355.4 FF |
| Shift mode setup | >= 0 | +523.4 ps SS, +716.3 TT, +819.7 FF |
| Hold, both modes | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.2 ps FF, +16.9 TT, +18.7 SS |
| Shift window of `clk_msg` | 3,500 ps early to 150 ps late | `scan_en` at the `clk_msg` flops +65.4 ps setup SS, +158.2 ps hold FF; into the `clk_core` flops hold +33.1 ps SS, +16.9 ps FF |
| Macro clocks | pin slew near the register tree's, climbs to level 3 at most | pin slew 38.8 to 43.7 ps SS, hold into the macros +13.8 to +35.0 ps FF, setup +196.1 to +502.7 ps SS |
| Throughput, latency | one write a cycle, at least 64 commits (goal), at most 6 cycles | `west_accept_pct` 100, 66 of 66 commits, 6 cycles |
| Outline (goal) | at most 23,291 um2, 1.4:1 | die 179.712 x 129.6 um, core 175.392 x 125.28 um |
| Cell list | no off-list instance, SLVT at most 32% | 0 off-list, every spare LVT, SLVT 0.6% |
| Placed cells, utilisation | about 50,000 (an estimate), 54% at the start | 46,023 with the 616 spares, 57.7% |
| Equivalence | proved | final netlist with spares and chains proved equal to the RTL |
| Mutants, coverage | 26 of 30 (14 of 20 control), 90% lines and branches | 30 of 30 (19 of 20), 98.4% lines, 98.1% branches |
| Clock skew, port skew, clock slew | within the locked limits | 34.7 ps, 15.5 ps, 32.4 ps |
| Static IR drop, ideal M9 straps | 3% a rail, the block's share 1.5% (goal) | 1.21% VDD (8.48 mV), 1.13% VSS (estimate) |
| Global routing | no overflow | no gcell edge over capacity in any pass |
| Power on the workload, TT | recorded | 76.8 mW, macros 65.4 mW |
| DRC, LVS, routing | clean | 0 deck and 0 router violations |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops a chain, 2 lockup latches, shift simulation passes |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | slack 0.00 ps apart, model within 0.36 ps in all twelve port groups |

The drop share is a `[[goal]]` on `ir_drop_pct`, which the sign-off command
judges. Included files add up and none can override another, so a
configuration that includes the locked limits cannot set `[limits]
ir_drop_pct` again. `make ghz-timing` also times the layout with the 1 GHz
clocks as a record, and in run 15 it read +52.8 ps setup at SS and +10.2 ps
hold at FF.

## Status

Release 1.4.1 is signed off. It is commit `49f1024` (tag `v1.4.1`). Sign-off
run 15, `make signoff SIGNOFF_ARGS=--record` on a clean clone of `ead9a00`,
gave SIGNOFF PASS and the figures above. Run 16, the release run, was `make
signoff SIGNOFF_ARGS=--release` on a clean clone of `49f1024`. It rebuilt the
layout to run 15's final DEF byte for byte and passed under the release bars
with 30 checks, the record 21 of 21 and all 28 own steps. Nothing stands in
`signoff/pending`. The RTL has been frozen since commit `963c5fd`.

Release 2.0 will add a 1 GHz speed grade on the same layout, and the commits
after run 16's record begin it. The [Release history](doc/history.rst) gives
each release's commit, changes and errata, and [Runs](runs/README.rst) has the
run table and records.

## Hand-off views

`make layout-views` writes the views of the final (ECO) variant into
`build/views`, and `make read-views` reads them back as a chip top does. The
timing model carries no on-chip-variation derate, so a top applies the
block's 5% to its instance. Sizes are from run 15.

| View | Files | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 91.8 MB |
| Abstract LEF | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.3 and 3.4 MB |
| Final netlist, spares in | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 100.6 MB each |
| SDC per mode and corner | `tdisp_engine_func_slow.sdc` and the three others | 0.55 to 0.59 MB |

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
| `make test` | what CI runs: the bench, the X check, the cell list, equivalence, the flow through placement with its checks, the early sign-off and the layout picture, and each own check also on its bad input |
| `make signoff` | from a clean checkout, synthesis, layout, views, the sign-off command and every own check; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `--release` applies the release bars |
| `make signoff-run` | the sign-off command alone on the final variant |
| `make signoff-feeds` | the drop with feed points on the M9 straps, outside `make signoff` |
| `make model` | the two Murphi models, outside CI |

`eco/` holds the inputs of a metal-only change on release 1.4.1's layout,
empty in this release. `make layout-eco-metal` routes such a change and signs
the metal variant off under `signoff/tdisp_engine_eco.toml`. A change should
be planned as 13 masks, M1 to M7 and V1 to V6.

## What stays open

- V5.M6.AUX.2, a class sign-off does not judge, reads 8,541 markers in run
  15's default draw (6,240 in run 13). Why more of the router's VIA56 cuts
  fall in the draw's windows was not traced.
- 145 gates with one net on inputs of two groups have no single-gate
  equivalent, so the router's timer and sign-off's may take different arcs.
- The shadow macros' clock climb is still set from hold alone (design review,
  row 34), and the 1 GHz timing keeps the 1,111 ps crossing bounds (row 35).
- The power-up order is a rule, not a property of the design (row 32).
- The macros' timing and power views are typical only. The kit has no LVS
  deck, and the DRC deck ran on 47 of the die's 234 windows.
- The drop with feed points is a run of its own, 1.53% VDD and 1.59% VSS on
  run 15's build.
- Six bench tests were never seen to fail on a bad input
  ([Testbench of release 1.4](runs/bench14.rst)), and the spare flops'
  stuck-at coverage was not computed.
- The metal-only demonstration change was held to `[frozen]` but not run
  through the ECO configuration's whole sign-off, and `runs/signoff.csv`
  still holds release 1.3's `tdisp_engine_eco` rows.
- The views are not committed, so the sign-off command's `rebuilt` check has
  no entry.

## Documents

- [Design plan](doc/plan.rst): floorplan, clocking, sizes and budgets
- [Interface](doc/interface.rst): ports, registers and messages, the specification the testbench is written from
- [Integration notes](doc/integration.rst): outline, pins, supply, clocks, resets, budgets, scan and the timing model
- [Approved cell list](doc/cell_list.rst): rules and counts on the installed kit
- [Design review](doc/design_review.rst): review cases, fixes and the tests that cover them
- [Release history](doc/history.rst): releases, changes and errata
- [Protocol models](model/README.rst)
- [Runs](runs/README.rst): run table and records
