# tdisp_engine

`tdisp_engine` is the TDISP interface-security engine of a confidential-computing
NIC. It sits on the PCIe host interface and serves 64 assignable virtual
functions. Every host configuration and MMIO write crosses it from west to east
in exactly six core cycles with a verdict, and a write that changes a locked
field of an interface in CONFIG_LOCKED or RUN is flagged and moves that
interface to ERROR. On the north edge it answers the TDISP requests of the SPDM
session engine; on the south edge it has an AXI4-Lite control port and an
entropy input. It is built on ASAP7 under the product's yield-approved cell
list, at 900 MHz, with nine SRAM macros. It carries 616 spare cells for fixes
made in the metal layers alone.

![Routed layout](runs/routed.png)

The routed layout above comes from the `make signoff` run on a clean clone of
commit `bf0b9c2` (sign-off run 6, see [runs/signoff.rst](runs/signoff.rst)).

**Status: signed off (SIGNOFF PASS). Release 1.1 is commit `1d099a3`**
(tag `v1.1`). `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit `bf0b9c2` (sign-off run 6) rebuilt the full-size design from the RTL
to a merged GDS, ran the ECO stage, built and read back the hand-off views,
ran the sign-off command whole in both modes at the slow, typical and fast
corners, and ended **SIGNOFF PASS** with 28 checks passed, the goals among
them. All 17 steps of the target passed, the own checks on the final design
and on their bad inputs among them. Nothing stands in `signoff/pending`.
The record (`runs/signoff.csv`) was written on that run's build.
`make signoff SIGNOFF_ARGS=--release` on a clean clone of `1d099a3`
(sign-off run 7) rebuilt an identical final DEF and ended **SIGNOFF PASS**
under the release bars with 29 checks passed, the record among them (21 of
21 figures), and all 17 steps passed. The commits after `1d099a3` change
only records and this README.

**Release 1.0 is commit `afc03a3`** (tag `v1.0`), signed off by sign-off
run 5.

**RTL freeze.** The RTL is frozen as of commit `d505134`, the last change to
`rtl/`. Nothing since has changed it, and release 1.1 is proved equal to it.

## Changes since release 1.0

- **Power grid drawn to the rule deck.** `flow/pdn_upper.tcl` now draws
  every grid shape between M2 and M9 itself: a finger per cut on M3, M5 and
  M7, two-cut pieces on M6, core stacks that end on M7 under M8 straps of
  0.34 um (1.01 um apart), 80 nm M8 pads on the macro stacks, and M5
  fingers that join every macro supply stripe to the grid. The five marker
  classes that the release 1.0 grid added (M8.S.6, M8.S.8, M8.W.3, M5.W.2,
  M9.S.8) are gone in the default draw and in four more, and so are the
  V2.M3, V4.M5, V6.M7 and M8.W.2 markers. The static drop fell from 2.19%
  and 2.28% to 1.46% and 1.49%, within the plan's 1.5% a rail
  ([runs/grid.rst](runs/grid.rst)).
- **Spare cells.** 616 spare cells (560 gates and scan flops, 56 tie cells)
  in 28 groups, placed after global placement near the state engine,
  responder, register file and verdict logic and on a grid over the rest.
  Spare flops are clocked by `clk_core` and sit on the scan chains.
  `flow/eco.tcl` has a metal-only mode (`make layout-eco-metal`) that maps a
  patch onto them; it is exercised in the next release, not this one, and
  only its refusal of a patch with no free spare is run here
  ([runs/spares.rst](runs/spares.rst), design plan, Spare cells).
- **Hold as sign-off reads it.** The ECO stage times on sign-off's own
  extraction of the routed block and repairs 3 ps above its 8 ps margin,
  because its session holds both corners and picks another reference
  register for the port budgets. Sign-off now reads +10.9 ps at FF in both
  modes (+6.3 ps in release 1.0). The macros are clocked ahead of the
  registers that write them, which took the macro-input hold buffers from
  665 to none ([runs/hold.rst](runs/hold.rst)).
- **clk_axi against clk_core.** The ECO stage trims the clk_axi chain per
  corner on the extracted routes: -3.8 ps slow and +2.8 ps fast at the
  register file (release 1.0 +11.1 and +10.3 ps).
- **Checks.** The final netlist is proved equal to the RTL with the spares
  and chains in (`make equivalence-final`), and must be refused with one
  inverter made a buffer. The read-back of the views passes a spare gate's
  output that is on no net, and must refuse a SPEF that lacks one net.

## Targets and results

Every figure below comes from sign-off run 6 (clean clone of `bf0b9c2`)
unless its row says otherwise. Figures that rest on the macros'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +88.6 ps func, +974.4 ps shift | sign-off run 6 |
| Hold (all corners, both modes) | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.9 ps at FF, +16.4 TT, +17.2 SS | sign-off run 6 |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | sign-off run 6 (bench) |
| Commits under writes (goal) | at least 64 | 66 of 66 | sign-off run 6 (bench) |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | sign-off run 6 (bench) |
| Outline (goal) | die_area_um2 at most 23,291, 1.4:1 | die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um | sign-off run 6 |
| Cell list | no off-list instance | 0 off-list in the final netlist | `make check-cells-final`, run 6 |
| SLVT share | at most 32% of instances | 2.1% | `make check-cells-final`, run 6 |
| Placed cells | about 50,000 (an estimate) | 44,959 serving the function (fill and taps aside), 942 of them hold buffers from the tree and global route and 207 from the ECO stage; 616 spare cells besides, 45,575 in all | sign-off run 6 |
| Utilisation | 54% at the start | 53.9% at the floorplan, 57.3% final (spares in) | `make utilisation-final`, run 6 |
| Equivalence, netlist to RTL | proved | passed; 2 of 44,782 points on random cycles. The final netlist with spares and chains: proved | sign-off run 6, `make equivalence-final` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (the other proved equivalent) | sign-off run 6 |
| Coverage | 90% lines and branches | 98.0% lines, 97.0% branches | sign-off run 6 |
| Clock and port skew, clock slew | within the locked limits | 37.9 ps, 12.9 ps, 31.5 ps | sign-off run 6 |
| clk_axi against clk_core at the register file | matched (review row 13) | -3.8 ps slow, +2.8 ps fast | `make layout-clocks`, run 6 |
| Static IR drop | at most 3% per rail; the block's half is 1.5% | 1.46% VDD, 1.49% VSS (estimate) | sign-off run 6 |
| Power on the workload (TT) | recorded | 76.4 mW, macros 65.3 mW (estimate) | sign-off run 6 |
| Global routing | no overflow before detailed routing | 4 gcell edges over the adjusted capacity on M6, each by one track with free tracks, none over the real capacity (open item) | run 6 flow log |
| DRC, LVS, routing | clean | clean (LVS traced metal to pins: the kit has no deck) | sign-off run 6 |
| Grid's own DRC markers | none of M8.S.6, M8.S.8, M8.W.3, M5.W.2, M9.S.8 | none in the default draw and seeds 1 to 4 | sign-off run 6, drc draws of its layout |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops (56 spare flops among them), 2 lockup latches, shift simulation passes | `make scan-sim-final`, run 6 |

## Hand-off views

`make layout-views` (part of `make signoff`) writes the views from the ECO
variant's routed, signed-off database into `build/views`; they are not
committed. `make read-views` reads them back as a top would. Sizes are
those of sign-off run 6.

| View | File | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 85.7 MB |
| Abstract LEF (pins on their edges, M8/M9 supply pins, obstructions on M1 to M7 and on the other M8 supply metal) | `tdisp_engine.lef` | 0.34 MB |
| Liberty timing model, slow and fast (one corner a session) | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.4 MB each |
| Final netlist (spare cells in) | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast (one set of RC rules) | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 77.9 MB each |
| SDC per mode | `tdisp_engine_func.sdc`, `tdisp_engine_shift.sdc` | 0.54 MB, 0.55 MB |

The cell-list script, the fourth item of the hand-off, is
[scripts/cell_list.py](scripts/cell_list.py), documented in
[doc/cell_list.rst](doc/cell_list.rst). The chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Building

The project needs the machine's `signoff` command (the project's sign-off), the
OpenROAD flow scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
OpenROAD and KLayout. Synthesis, place and route, simulation and equivalence run
on the tools listed in [tools/README.rst](tools/README.rst), which also holds
every command that names them. `build/` holds all results and is never
committed.

| Command | What it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, coverage and mutants; the four-state X check; the cell list and its check; equivalence; the flow through placement; the floorplan, utilisation and scan-shift checks; the early sign-off on the placed DEF; the layout picture. Each own check also runs once on its bad input and must fail there |
| `make synth`, `make check-cells`, `make equivalence` | synthesis, the cell-list and SLVT check, equivalence with the RTL |
| `make layout-place`, `make layout-picture`, `make layout-check` | floorplan, grid, scan and placement; picture; floorplan and scan check |
| `make bench` | the testbench runs and mutants through the sign-off command |
| `make signoff` | from a clean checkout: synthesis, the layout to the merged GDS, the ECO stage, the hand-off views and their read-back, the sign-off command whole in both modes, then the own checks on the final design and on their bad inputs, and the routed picture. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make layout-eco` | the ECO stage on the routed block (`flow/eco.tcl`): sign-off's extraction of the routed block, the clk_axi trim, hold repair in both modes on the approved cells, incremental placement and routing, then the final report and GDS of the `eco` variant |
| `make layout-eco-metal ECO_PATCH=FILE`, `make layout-eco-metal-fails` | the metal-only ECO of a patch onto the spare cells (the `metal` variant; not yet exercised on a real patch), and its refusal of a patch that asks for a spare that is not there |
| `make equivalence-final`, `make equivalence-final-fails` | the final netlist, spares and chains in, against the RTL, and its refusal with one inverter made a buffer |
| `make hold-classes`, `make hold-classes-eco`, `make hold-classes-fails` | hold buffers by class of path, stage by stage and in the ECO variant, and the refusal of a buffer that serves no path |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make read-views`, `make read-views-fails` | the hand-off views read back as a chip top reads them (`READ_VIEWS_DIR`, `build/views` by default), and the same views refused without their LEF and with one net cut from the slow SPEF |
| `make checks`, `make checks-fails` | scan shift simulation, four-state X check and utilisation, and each on its bad input |

## Open items and known limits

Nothing is pending. What stays open or was estimated:

- Global routing ends with 4 gcell edges over the adjusted capacity on M6
  (2 after the repairs at global route), each by one track, at the pin edge
  of `u_shadow_1` under the M9 strap nearest to it, where a kept macro
  stack closes one M6 track. Every one has free tracks, so none is over the
  real capacity, and detailed routing ends clean. The grid's own trial
  builds, without the spare cells and the clock changes, had 0 to 2 such
  edges. It was not reworked ([runs/grid.rst](runs/grid.rst)).
- The VSS drop, 1.49%, is within the block's 1.5% share by 0.01 points.
- Setup at SS fell from +144.5 ps to +88.6 ps, on a responder path of 33
  levels (`u_responder/add_offset` to `first_page[51]`); its cause was not
  traced further.
- The hand-off SPEF views are the router's extraction, not sign-off's. The
  read-back of the views reads +7.7 ps of hold at the fast corner, against
  +10.9 ps in sign-off, so a top that times the block from these views can
  read it under the 8 ps margin.
- The metal-only ECO mode is written and refuses a patch with no free
  spare, but no patch has been taken through it to a signed-off layout;
  that is for the next release.
- The release 1.1 changes (grid, spare cells, macro clocks) have had no
  design review of their own.
- The macros' timing and power views are typical only: paths through them,
  power and IR drop are estimates.
- Hold inside the block may read 4 to 6 ps worse in a top's flat timing,
  which the 8 ps margin is for.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the macros are black boxes without a GDS.
- The DRC deck ran on 47 of the die's 234 windows in each draw. Of the
  marker classes that sign-off does not judge, one stays on the grid:
  V7.M8.AUX.2 (5,505 in the default draw), since the kit's 32 nm V7 passes
  that rule under M8 only at a line end. V5.M6.AUX.2 (6,073) lies on the
  router's V5 cuts under M6 wires, none of them on the grid, and the other
  stock classes lie in the cells and the router's wires.
- Equivalence in the sign-off command rests on random simulation for two
  compare points (`u_responder.length[1]` and `[2]`), and compares with
  `scan_en` = 0 only.
- The hand-off views in `build/views` are built by `make signoff`, not
  committed, so the sign-off command's `rebuilt` check has no entry.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and messages, the specification the testbench is written from
- [doc/integration.rst](doc/integration.rst): outline, pins, supply, clocks, resets, budgets, scan and the timing model, for the chip team
- [doc/cell_list.rst](doc/cell_list.rst): the approved cell list, its rules and its counts on the installed kit
- [doc/design_review.rst](doc/design_review.rst): review cases, fixes and the tests that cover them
- [model/README.rst](model/README.rst): the protocol models
- [runs/](runs/): run table and records
