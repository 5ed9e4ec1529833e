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

![Routed layout of releases 2.2 and 2.3, sign-off run 19](runs/routed.png)

## Targets and results

Releases 2.2 and 2.3 have two speed grades on one layout: 900 MHz, the
specification's grade, and 1 GHz. The layout is repaired to the 1 GHz
constraints and signed off under each grade's own configuration. The
figures are from sign-off run 19 (commit `2480036`), beside releases 2.0
and 2.1's run 17. Figures that rest on the macros' typical-only Liberty are
estimates.

| Target | Limit | 900 MHz (run 19) | 1 GHz (run 19) | Releases 2.0 and 2.1 (run 17), 900 MHz / 1 GHz |
|---|---|---|---|---|
| Core clock setup, func | WNS >= 0 at SS (0.63 V, 100 C), 1.111 or 1.000 ns | +193.6 ps SS, +292.5 TT, +345.2 FF | +137.6 ps SS (`rng_valid` to `rng_ready`), +236.5 TT, +289.2 FF | +215.8 / +130.4 ps SS |
| Shift mode setup | >= 0 at 10 ns, `scan_en` timed | +28.7 ps SS (`scan_en` at the `clk_msg` flops, window's early edge) | the same | +28.0 ps |
| Hold, both modes | >= 0, and the ECO margin of 8 ps | +10.9 ps FF, +14.9 TT, +22.2 SS | the same | +11.1 ps FF |
| Worst path by group at SS | no stage added | S3 +303.7, commit +255.2, responder +193.6, register file +283.9, shadows +323.5 ps | S3 +192.7, commit +144.2, responder +137.6, register file +172.9, shadows +212.5 ps | 1 GHz: responder +134.5, shadows +163.2 ps |
| Throughput, latency | one write a cycle, at least 64 commits, at most 6 cycles | 100%, 66 commits, 6 cycles | 100%, 66 commits, 6 cycles | the same |
| Cell list | no off-list instance, SLVT at most 32% | 0 off-list, SLVT 3.6%, every spare LVT | the same netlist | SLVT 1.8% |
| Placed cells, utilisation | about 50,000, 54% at the start | 46,295 with the 616 spares, 57.8% | the same | 46,085, 57.7% |
| Outline | at most 23,291 um2, 1.4:1 | 179.712 x 129.6 um | the same | the same |
| Equivalence, mutants, coverage | proved; 26 of 30 (14 of 20); 90% | proved; 30 of 30 (19 of 20); 98.2% lines, 97.8% branches | bench at 1.0 ns: 30 of 30 (19 of 20); 98.0%, 97.2% | 30 of 30 (19 of 20); 98.4%, 98.1% |
| Clock skew, port skew, clock slew | within the locked limits | 29.6, 14.6, 31.5 ps | the same | 38.9, 18.1, 32.1 ps |
| Block's own drop, ideal M9 straps | 3% a rail; the block's share 1.5% (goal) | 1.21% (8.48 mV) | 1.34% (9.41 mV) at 2.78 / 3.34 mW a macro | 1.21% / 1.34% |
| Drop with the chip's feed points every 19.44 um | 3% a rail | 1.59% (11.1 mV) | 1.76% (12.3 mV) | 1.59% / 1.76% |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | 0.00 ps apart, model within 0.48 ps in all twelve port groups | 0.00 ps apart, model within 0.64 ps | 0.00 ps apart, model within 0.65 ps |
| Power on the workload, TT | recorded | 77.0 mW, macros 65.4 mW | 85.5 mW, macros 72.5 mW | 77.0 / 85.4 mW |
| DRC, LVS, routing | clean | 0 deck and 0 router violations | the same | the same |
| Global routing | no overflow | first route none; none after the repair's incremental pass; the ECO stage's incremental route starts from routes 6 tracks over and adds none it can't mend | the same | one edge one track over after the repair |

The drop share is a `[[goal]]` on `ir_drop_pct` in each grade's
configuration. Included files add up and none can override another, so a
configuration that includes the locked limits cannot set `[limits]
ir_drop_pct` again; the goal is the documented way to hold a tighter share.

## Status

Release 2.3 is the commit tagged `v2.3` (`815d15e`). It changes the
interface specification only, so its layout inputs, its figures and its
sign-off are release 2.2's, and no sign-off run was made for it. Its two
figures were checked by directed simulations of the RTL
([release 2.3 rules](runs/rules23.rst)). `.ci/run` passed on clean clones
of `5c64ec9` and `815d15e` (21 steps each).

Changes since release 2.2, in the interface specification:

- Entropy port: a LOCK whose response a message reset stops takes the nonce
  at the later of `clk_core` edge 8 after the commit point (edge 6 before)
  and the edge after the drop edge, or by the drop edge when its last beat
  was built before it.
- Register map: a register write performed at `clk_core` edge n+5 or later
  is decided after every host write accepted at edge n or earlier and
  flagged, one edge after STATE shows ERROR.

Release 2.2 is the commit tagged `v2.2` (`5c64ec9`). It mends the interface
report: a report's NUMBER_OF_PAGES now comes from BAR_SHIFT at the report's
decode, like FIRST_PAGE, where release 2.1 read it from the live register
while the answer was built. The layout was built again for it and signed
off at both grades by sign-off run 19, `make signoff SIGNOFF_ARGS=--record`
on a clean clone of `2480036`: SIGNOFF PASS under
`signoff/tdisp_engine.toml` (29 checks, 12 of 12 faults) and under
`signoff/tdisp_engine_1ghz.toml` (28 checks). All 34 of its own steps
passed, the read-back of the views at both grades, both grades' feed-point
drop and the bad input of every own check among them, in 66 minutes. Its
release run, sign-off run 20, rebuilt the layout to run 19's final DEF
byte for byte and passed the sign-off command with the release bars under
both grades (30 and 29 checks, records 21 of 21 each). The metal-only
demonstration change still maps onto the new layout and was signed off
whole on run 19's build under `signoff/tdisp_engine_1ghz_eco.toml` (SIGNOFF
PASS); no ECO script or metal patch is left that the new layout does not
need. Nothing stands in `signoff/pending` or `tb/pending`.
The [Release history](doc/history.rst) gives each release's commit, changes
and errata, and [Runs](runs/README.rst) has the run table and records, with
the fault, its test and the builds in [Release 2.2](runs/report_pages.rst).

Release 2.2's changes since release 2.1:

- RTL: the responder holds the report's page shift in a register at its
  page step, beside BAR_BASE (`rtl/` last changed in `e33a52d`).
- Testbench: the locked bench with the races part `report`, which fails on
  release 2.1's RTL and passes on release 2.2's.
- Flow: the floorplan stage takes the approved cell list before its timing
  repair, and the ECO stage repairs `scan_en`'s setup in the shift mode to
  20 ps above the bar.
- Layout: built again on release 2.0's outline, grid, macros and spares.
  The pins keep their edges, layers and groups but are placed again, so
  some moved (the `req_*` pins now start at 42.480 um, and `rst_core_n`,
  `test_mode` and `scan_en` stand elsewhere on the south edge); the
  integration notes give every position.
- Documents: the interface report's rule, design review rows 42 to 44, the
  design plan's Scan section, and the integration notes' figures from run 19.

## Hand-off views

`make layout-views` writes the views of the final (ECO) variant into
`build/views`, and `make read-views` and `make read-views-1ghz` read them
back as a chip top does, against each grade's sign-off report. The timing
model carries no on-chip-variation derate, so a top applies the block's 5%
to its instance. Sizes are from run 19. The shift SDCs list the
`clk_core` flops that start the bound between `clk_core` and `clk_msg`.

| View | Files | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 91.8 MB |
| Abstract LEF | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.4 and 3.5 MB |
| Final netlist, spares in | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 100.7 MB each |
| SDC per grade, mode and corner | `tdisp_engine_{func,shift}_{slow,fast}.sdc` at 900 MHz, `tdisp_engine_1ghz_{func,shift}_{slow,fast}.sdc` at 1 GHz | 0.53 to 0.57 MB functional, 2.4 to 2.5 MB shift |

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

`eco/` holds the inputs of a metal-only change on the released layout,
empty in this release. `make layout-eco-metal` routes such a change and signs
the metal variant off under `signoff/tdisp_engine_eco.toml` and
`signoff/tdisp_engine_1ghz_eco.toml`. A change should
be planned as 13 masks, M1 to M7 and V1 to V6.

## What stays open

- Global routing: the first route and the repair's incremental pass end
  with no gcell edge over capacity, but the ECO stage's incremental route
  warns that the routes it starts from, taken from the detailed wires, are
  6 tracks over their gcell edges; detailed routing then ends clean. M6
  keeps no share back: held back by a tenth or a twentieth on release 2.0's
  layout it overflowed at the east shadow stack and the live bank's west
  stack. `make stack-nets` counts 906 nets over the east shadow stack on
  M6, 620 of them without a pin there (design review, row 40;
  [layout record](runs/layout20.rst)). Their end cells were not moved.
- The shift mode's worst setup is `scan_en` into the `clk_msg` flops with
  `clk_msg` 3,500 ps early: +28.7 ps at SS, the ECO stage's repair having
  aimed at +20 ps on its own reading (+27.5 ps). It is positive but thin.
- The shadow macros' clock target still comes from hold; setup into them
  only bounds each step (design review, row 34). Setup into them is +212.5 ps
  at 1 GHz.
- The `clk_axi` chain is trimmed after routing by the ECO stage; the
  integration notes give its cells and delay per corner (row 41).
- V5.M6.AUX.2, which sign-off does not judge, reads 6,330 markers in run
  19's `violations.txt` (248 on the grid's thin pads, 6,082 on router
  VIA56), against 7,552 on release 2.0's layout
  ([markers](runs/aux_markers.rst)).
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
