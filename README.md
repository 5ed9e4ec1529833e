# tdisp_engine

`tdisp_engine` is the TDISP interface-security engine of a confidential-computing
NIC. It sits on the PCIe host interface and serves 64 assignable virtual
functions. Every host configuration and MMIO write crosses it from west to east
in exactly six core cycles with a verdict, and a write that changes a locked
field of an interface in CONFIG_LOCKED or RUN is flagged and moves that
interface to ERROR. On the north edge it answers the TDISP requests of the SPDM
session engine; on the south edge it has an AXI4-Lite control port and an
entropy input. It is built on ASAP7 under the product's yield-approved cell
list, at 900 MHz, with nine SRAM macros.

![Placed layout](runs/placed.png)

The design is **not signed off**. It has been routed to a merged GDS, and one
whole sign-off run in both modes passed 27 checks (slack, clocks, DRC, LVS, IR
among them). Open: gatesim failed on a bench power-up window that is since
fixed but not yet rerun in a whole run, the `record` row is not written, and
the final netlist holds 34 off-list hold-delay cells (`signoff/pending`).

## Targets and results

Placement figures come from commit `05fa3ec` (its CI run), sign-off figures
from route run 13 on the scripts of `2f0df74` with the floorplan fix, and the
bench figures from `8770b37`; each row names its record in `runs/`. Figures that rest on the macros' typical-only Liberty
are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +111.6 ps at placement (ideal clocks, 5% OCV) | placement |
| Placed-timing bar for this stage | clk_core WNS >= -55 ps | +111.6 ps, TNS 0 | placement |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | bench, `+test=workload` |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | bench, `+test=workload` |
| Cell list | no off-list instance | 0 off-list | synthesis |
| SLVT share | at most 32% of instances | 1.4% | synthesis |
| Placed cells | about 50,000 | 42,645 before clock tree and hold repair | placement |
| Starting utilisation | 54% | 54% at the floorplan, 55.5% placed | placement |
| Outline | 1.4:1, wide west to east | 175.392 x 125.28 um core, 1.400:1 | placement |
| Equivalence, netlist to RTL | proved | proved (13 s) | synthesis |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | mutants at `8770b37` |
| Coverage | 90% lines and branches | 98.0% lines, 97.0% branches | coverage at `8770b37` |
| Setup at sign-off (SS, extracted) | WNS >= 0 in both modes | +112.3 ps func, +929 ps shift | runs/signoff.rst |
| Hold at sign-off (FF) | >= 0 | +7.3 ps | runs/signoff.rst |
| Static IR drop | at most 3% per rail | 1.52% (estimate) | runs/signoff.rst |
| DRC, LVS, routing | clean | clean | runs/signoff.rst |
| Cell list on the final netlist | no off-list instance | 34 off-list hold-delay cells (open) | runs/signoff.rst |
| Cells after routing | about 50,000 | 51,042 | runs/route.rst |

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
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make checks`, `make checks-fails` | scan shift simulation, four-state X check and utilisation, and each on its bad input |

## Open items

- Off-list hold-delay cells from the hold repair after routing (34 instances).
- A whole sign-off run with the fixed bench and `--record` on a rebuilt layout.
- The RTL is not yet declared frozen.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and messages, the specification the testbench is written from
- [doc/design_review.rst](doc/design_review.rst): review cases, fixes and the tests that cover them
- [model/README.rst](model/README.rst): the protocol models
- [runs/](runs/): run table and records
