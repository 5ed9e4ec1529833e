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
commit `98d4dc1` (sign-off run 8, see [runs/signoff.rst](runs/signoff.rst)).

**Status: signed off (SIGNOFF PASS). Release 1.2 is commit `5be5db2`**
(tag `v1.2`). `make signoff SIGNOFF_ARGS=--record` on a clean clone of
commit `98d4dc1` (sign-off run 8) rebuilt the full-size design from the RTL
to a merged GDS, ran the ECO stage, built the hand-off views, ran the
sign-off command whole in both modes at the slow, typical and fast corners,
and ended **SIGNOFF PASS** with 28 checks passed, the goals among them. All
18 steps of the target passed, the own checks on the final design and on
their bad inputs among them, the read-back of the views against the
command's own figures too. Nothing stands in `signoff/pending`. The record
(`runs/signoff.csv`) was written on that run's build.
`make signoff SIGNOFF_ARGS=--release` on a clean clone of `5be5db2`
(sign-off run 9) rebuilt an identical final DEF and ended **SIGNOFF PASS**
under the release bars with 29 checks passed, the record among them (21 of
21 figures), and all 18 steps passed. The commits after `5be5db2` change
only records and this README.

Release 1.1 is commit `1d099a3` (tag `v1.1`), signed off by sign-off run 7,
and release 1.0 is commit `afc03a3` (tag `v1.0`), signed off by run 5. A tag
may not travel with the branch, so this README and
[runs/README.rst](runs/README.rst) are the record of which commit each
release is.

**RTL freeze.** The RTL is frozen as of commit `d505134`, the last change to
`rtl/`. Nothing since has changed it, and release 1.2 is proved equal to it.
Two faults of the frozen RTL, review rows 19 and 20, are open (see Open
items); the next release fixes them by a metal-only ECO.

## Changes since release 1.1

Each change answers a row of the review of release 1.1
([doc/design_review.rst](doc/design_review.rst), rows 14 to 21). Every
figure comes from sign-off run 8 unless it names another run.

- **Supply straps on M8 and M9 only (row 14).** Release 1.1 carried power
  on 276 one-cut-wide M7 wires up to 125 um long and on M5 wires along the
  macro columns. Now an M8 strap of 0.822 um lies under each M9 strap,
  north to south, every rail stack climbs from M2 straight to it, and
  three neighbouring macro stripes of a net share one stack. Below M8 there
  are only the rails, the macros' M4 stripes and via stacks whose pads are
  shorter than 1 um (the longest is 0.964 um). The floorplan check again
  refuses any supply metal over 1 um on M3 to M7, and its bad cases (a
  125 um one-cut M7 strap, a 33.7 um 24 nm M5 wire and that wire in short
  pieces) are refused. The static drop fell from 1.46% and 1.49% to 1.21%
  (VDD) and 1.13% (VSS), and the V7.M8.AUX.2 markers from 5,505 to none
  ([runs/grid.rst](runs/grid.rst)).
- **The clk_axi window, timed (row 15).** Both modes' constraints carry
  the window that the integration notes give the top, `clk_axi` up to
  27 ps after `clk_core` or 26 ps before it, as an uncertainty between the
  two clocks in both directions. The flow's repairs and the ECO stage close
  the crossings at it: the worst crossing hold is +15.2 ps (core to AXI)
  and +14.3 ps (AXI to core) at FF, where release 1.1's layout read
  -8.4 and -6.8 ps with the window applied
  ([runs/crossings.rst](runs/crossings.rst)).
- **Hand-off views that time as sign-off does (row 16).** The SPEF views
  are sign-off's own extraction of the final layout, the Liberty models are
  written on it one corner a session, and each mode's SDC is written at
  each corner, so that the port budgets sit on the reference registers
  that sign-off picks there. `make read-views` now fails when hold in
  either mode at either corner is under the 8 ps margin or more than 0.1 ps
  from the sign-off command's figure. Run 8's views read back exactly the
  command's slack in all four cases. Release 1.1's read-back read +7.7 ps
  of hold at FF against sign-off's +10.9 ps because each mode's SDC view
  was written once, in the router's slow-corner session, which put the
  port budgets on other reference registers than sign-off picks at FF. On
  sign-off's own extraction that SDC reads +6.9 ps, so the router's SPEF
  read 0.8 ps more hold, not less, as the release 1.1 README had it
  ([runs/views.rst](runs/views.rst)).
- **Metal-only ECO made safe (row 17).** `make layout-eco-metal ECO_DIR=DIR`
  maps `DIR/metal.tcl` onto the spares in a `metal` variant of its own.
  Before routing it refuses a moved scan pin, an input left without a
  driver and a net without exactly one driver, each with a bad patch of
  its own. It then runs the scan shift simulation, the equivalence with
  `DIR/rtl.patch` applied to a copy of `rtl/`, and the sign-off command
  under `signoff/tdisp_engine_eco.toml` (the locked limits, `[frozen]`
  against the released ECO variant). `make layout-views` builds from the
  metal variant once there is one ([runs/spares.rst](runs/spares.rst)).
- **Spare ties, flavour and counts (row 21).** Spare AOI inputs are tied
  low and OAI inputs high, so a spare used through one term still works
  (a partial-use patch went through the whole metal-only target). Spare
  flops stay LVT after the tree, as the plan says (56 of them were RVT in
  release 1.1). The cell check, the utilisation check and the scan
  simulation count the spares apart from the cells that serve the function.
- **The setup loss traced (row 21).** The loss from +144.5 ps (release 1.0)
  to +88.6 ps (release 1.1) came from the setup repair after the clock
  tree, not from the spare cells: built from the same scripts, the block
  read +88.6 ps at SS with the spares and +76.4 ps without them (202c996).
  That repair aimed at 0 ps, so a responder path that placement leaves at
  about +50 ps ended wherever the repair happened to stop. The repairs after
  the tree and at global routing now aim at 100 ps, and run 8 reads
  +220.5 ps ([runs/setup.rst](runs/setup.rst)).
- **Review.** Rows 14 to 21 are in the review table, 19 and 20 as open
  faults of the frozen RTL.

## Targets and results

Every figure below comes from sign-off run 8 (clean clone of `98d4dc1`)
unless its row says otherwise. Figures that rest on the macros'
typical-only Liberty are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +220.5 ps func (`u_state_engine/state[1]` to `u_responder/step[0]`), +960.1 ps shift | sign-off run 8 |
| Hold (all corners, both modes) | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.8 ps at FF, +15.4 TT, +19.5 SS | sign-off run 8 |
| clk_core to clk_axi crossings | closed at the window (27 ps late, 26 ps early) | hold at FF +15.2 ps core to AXI, +14.3 ps AXI to core; setup at SS +648.5 and +326.1 ps | sign-off run 8 ([runs/crossings.rst](runs/crossings.rst)) |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | sign-off run 8 (bench) |
| Commits under writes (goal) | at least 64 | 66 of 66 | sign-off run 8 (bench) |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | sign-off run 8 (bench) |
| Outline (goal) | die_area_um2 at most 23,291, 1.4:1 | die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um | sign-off run 8 |
| Cell list | no off-list instance | 0 off-list in the final netlist, every spare LVT | `make check-cells-final`, run 8 |
| SLVT share | at most 32% of instances | 3.3% of the cells serving the function | `make check-cells-final`, run 8 |
| Placed cells | about 50,000 (an estimate) | 45,193 serving the function (fill and taps aside), 616 spare cells besides, 45,809 in all as sign-off counts them | sign-off run 8 |
| Utilisation | 54% at the start | 53.9% at the floorplan; final 57.1% without the spares, 57.4% with them | `make utilisation-final`, run 8 |
| Equivalence, netlist to RTL | proved | passed; 13 of 44,806 points on random cycles. The final netlist with spares and chains: proved | sign-off run 8, `make equivalence-final` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (the other proved equivalent) | sign-off run 8 |
| Coverage | 90% lines and branches | 98.0% lines, 97.0% branches | sign-off run 8 |
| Clock and port skew, clock slew | within the locked limits | 60.2 ps, 24.3 ps (shift; 16.8 ps func), 32.7 ps | sign-off run 8 |
| clk_axi against clk_core at the register file | matched (review row 13) | +2.8 ps slow, +4.3 ps fast in the clock report on the router's extraction (run 6: -3.8 and +2.8 ps; fast is 1.5 ps over it, open item); +0.6 and +2.7 ps on sign-off's extraction (ECO stage log) | `make layout-clocks`, run 8 |
| Static IR drop | at most 3% per rail; the block's half is 1.5% | 1.21% VDD (`u_shadow_0`), 1.13% VSS (`u_shadow_1`) (estimate) | sign-off run 8 |
| Supply metal below M8 | power on M8 and M9 only | no supply shape over 1 um on M3 to M7 (longest 0.964 um) | `make layout-check`, run 8 |
| Power on the workload (TT) | recorded | 76.6 mW, macros 65.3 mW (estimate) | sign-off run 8 |
| Global routing | no overflow before detailed routing | 5 gcell edges over the adjusted capacity on M6 in the first route and 7 after the repairs, each by one track with free tracks, none over the real capacity (open item) | run 8 flow log |
| DRC, LVS, routing | clean | clean (LVS traced metal to pins: the kit has no deck) | sign-off run 8 |
| Grid's own DRC markers | none of M8.S.6, M8.S.8, M8.W.3, M5.W.2, M9.S.8, M8.W.2, V2.M3, V4.M5 or V6.M7 AUX.2 | none in the default draw and seeds 1 to 4 | sign-off run 8, drc draws of its layout |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops (56 spare flops among them), 2 lockup latches, shift simulation passes | `make scan-sim-final`, run 8 |

## Hand-off views

`make layout-views` writes the views from the final variant's routed,
signed-off database into `build/views`: the metal variant's once a
metal-only ECO has been made, the ECO variant's before that. `make signoff`
builds them with `make layout-views-metal`, which names the metal variant.
They are not committed. `make read-views` reads them back as a top
would and holds their hold to the margin and to the sign-off command's
figure. Sizes are those of sign-off run 8.

| View | File | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 93.0 MB |
| Abstract LEF (pins on their edges, 27 supply straps a net on M8 and on M9, obstructions on M1 to M7) | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast (one corner a session, on sign-off's extraction) | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.4 MB each |
| Final netlist (spare cells in) | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast (sign-off's own extraction of the final layout, one set of RC rules) | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 102.3 MB each |
| SDC per mode and corner (port budgets on the reference registers that sign-off picks at that corner) | `tdisp_engine_func_slow.sdc`, `tdisp_engine_func_fast.sdc`, `tdisp_engine_shift_slow.sdc`, `tdisp_engine_shift_fast.sdc` | 0.56, 0.57, 0.57, 0.58 MB |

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
| `make test` | what CI runs: lock, design, bench, coverage and mutants; the four-state X check; the cell list and its check; equivalence; the flow through placement; the floorplan, supply-strap, utilisation and scan-shift checks; the early sign-off on the placed DEF; the layout picture. Each own check also runs once on its bad input and must fail there |
| `make synth`, `make check-cells`, `make equivalence` | synthesis, the cell-list and SLVT check, equivalence with the RTL |
| `make layout-place`, `make layout-picture`, `make layout-check` | floorplan, grid, scan and placement; picture; floorplan and scan check (no supply metal over 1 um on M3 to M7 among it) |
| `make layout-check-fails`, `make supply-straps-fails` | the floorplan check's refusal of its bad floorplan, and of a 125 um one-cut M7 strap, a long 24 nm M5 wire and that wire in short pieces |
| `make bench` | the testbench runs and mutants through the sign-off command |
| `make signoff` | from a clean checkout, the metal-only ECO of release 1.3 (see below): synthesis, the layout to the merged GDS and the ECO stage (release 1.2's layout), the metal variant of `eco/metal.tcl`, the patched sources and their synthesis, the hand-off views of the metal variant, the sign-off command whole in both modes under `signoff/tdisp_engine_eco.toml` (`build/signoff/metal`), the read-back of the views against its figures, the own checks on the metal variant, and every bad case. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make signoff-run` | the sign-off command on release 1.2's ECO variant under `signoff/tdisp_engine.toml` (`build/signoff/full`) |
| `make layout-eco` | the ECO stage on the routed block (`flow/eco.tcl`): sign-off's extraction of the routed block, the clk_axi trim, hold repair in both modes on the approved cells, incremental placement and routing, then the final report and GDS of the `eco` variant |
| `make layout-eco-metal ECO_DIR=DIR`, `make layout-eco-metal-fails` | the metal-only ECO of `DIR/metal.tcl` and `DIR/rtl.patch` (`eco/` by default) in the `metal` variant, the patched sources and their synthesis, then its scan shift, equivalence and sign-off under `signoff/tdisp_engine_eco.toml`; and the refusal of four bad patches (no free spare, a spare flop's QN moved, an input left open, two drivers), each by its own message |
| `make eco-source`, `make eco-source-fails` | the patched copy of `rtl/` and `tb/` and its design file under `build/eco/source` (written by `scripts/eco_source.py`); and its refusal of a patch with a rejected hunk, a patch outside `rtl/` and `tb/`, and a thirteenth bench run |
| `make eco-synth` | synthesis of the patched RTL into `build/eco/synth`, by the release's script, cell list and options |
| `make equivalence-metal`, `make equivalence-metal-fails` | the metal netlist against the patched RTL, and the refusal of a wrong RTL diff (exit 1) |
| `make check-cells-metal`, `make utilisation-metal`, `make xprop-netlist-metal`, `make scan-sim-metal`, `make layout-clocks-metal`, `make layout-picture-metal` | the own checks and the picture on the metal variant, with the reports in `build/checks/metal` and the metal variant's reports |
| `make layout-eco-extraction-fails` | the ECO stage without the router's extraction, in the `eco_no_extraction` variant, which must stop with FLW-0978 |
| `make equivalence-final`, `make equivalence-final-fails` | the final netlist, spares and chains in, against the RTL, and its refusal with one inverter made a buffer |
| `make hold-classes`, `make hold-classes-eco`, `make hold-classes-fails` | hold buffers by class of path, stage by stage and in the ECO variant, and the refusal of a buffer that serves no path (whose session log, `hold_classes_edited.log`, leaves the table's log in place) |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make read-views`, `make read-views-fails` | the hand-off views read back as a chip top reads them (`READ_VIEWS_DIR`, `build/views` by default), with hold in each mode at each corner held to the 8 ps margin and to the sign-off command's figure within 0.1 ps (`build/signoff/metal/report.json` of `make signoff-metal`, or `SIGNOFF_REPORT`); and six refusals: no LEF, one net cut from the slow SPEF, hold under the margin, hold beyond the tolerance, no report, a report without a figure |
| `make checks`, `make checks-fails` | scan shift simulation, four-state X check and utilisation, and each on its bad input |

## Metal-only ECO of release 1.3

Release 1.3 fixes faults of the frozen RTL in the metal layers of release
1.2's routed database, so `rtl/` and `tb/` stay at release 1.2 and make still
rebuilds that database. The RTL change is `eco/rtl.patch`, the new tests are
`eco/tb.patch`, and the layout's patch onto the spare cells is
`eco/metal.tcl`. An absent or empty `eco/tb.patch` is no test change.

`make eco-source` copies `rtl/` and `tb/` into `build/eco/source` and applies
both patches there with `patch -p1`, which must apply every hunk. It then
writes `build/eco/source/design.json`, which is `design.json` with every path
under `rtl/` and `tb/` taken into the copy, and with the bench runs listed in
`eco/plusargs.txt` appended (one run's plusargs a line, `#` for a comment;
an absent or empty file adds none). The bench may have 12 runs in all. The
design file is generated by `scripts/eco_source.py` and is not committed.
`make eco-synth` synthesizes the patched RTL into
`build/eco/synth/tdisp_engine.v` with the same script, cell list,
constraints and options as the release netlist.

`signoff/tdisp_engine_eco.toml` judges the metal variant against that
design file and netlist, with `[frozen]` holding it to release 1.2's routed
ECO variant (base layers, placement, clock tree, ports, pins and outline).
Its bench fault patches `tb/`, so the fault's build writes the copy again.

## Open items and known limits

Nothing is pending. What stays open or was estimated:

- **Review row 19, a fault of the frozen RTL.** A `FUNC_MAP[f]` or
  `RID_FIRST` write in the first 10 core cycles after a
  LOCK_INTERFACE_REQUEST for f is answered OKAY and reads back the new
  value, yet the old interface is locked and the new one is not. The old
  interface then has no function, STOP cannot reach it, and the settings
  stay refused until a core reset. The next release refuses such a LOCK at
  its commit point by a metal-only ECO.
- **Review row 20, a fault of the frozen RTL.** A message reset that
  reaches the responder in the commit engine's ARRIVE cycle does not stop
  the LOCK, which completes with the nonce taken. The next release fixes it
  with row 19, or the specification states the later edge.
- Global routing ends with 5 gcell edges over the adjusted capacity on M6
  in its first route and 7 after its repairs, each by one track, all at the
  strap columns over the east shadow stack (`u_shadow_1`, `u_shadow_3`).
  Every one has free tracks, none is over the real capacity, and detailed
  routing ends clean. Eight grids and two positions of the stack moved the
  edges but cleared none: the wires that cross the stack on M6 fill it, and
  each pad row of a macro stack costs four tracks of its gcell row
  ([runs/grid.rst](runs/grid.rst)).
- V5.M6.AUX.2, a class that sign-off does not judge, reads 6,743 markers in
  the default draw and 6,508 to 7,653 in seeds 1 to 4, against 6,073 and
  5,706 to 6,664 in release 1.1, so above release 1.1's range. None lies on the grid's cuts. They
  are the router's V5 cuts inside M6 wires, which the router is not given as
  a rule, and they rose with its V5 cuts (26,930 to 29,979) once the M7
  fingers no longer took M7.
- The metal-only ECO has taken a partial-use patch that keeps the function
  through every design check of its sign-off, on a helper build; that
  sign-off failed only its record check, since the ECO configuration has no
  record row of a release build ([runs/spares.rst](runs/spares.rst)). No
  functional patch has been taken through the whole sign-off yet.
- `clk_axi` reaches the AXI port registers 4.3 ps after `clk_core` reaches
  the register file at the fast corner in the clock report, which reads the
  router's extraction. That is 1.5 ps more than release 1.1's +2.8 ps,
  which this release was to keep. On sign-off's own extraction the ECO
  stage reads +0.6 ps (slow) and +2.7 ps (fast). The trim's smallest step
  (a chain buffer's flavour) moves the fast figure by about 2 ps, and the
  trim takes the step that leaves the worst of the four readings closest to
  zero.
- The macros' timing and power views are typical only: paths through them,
  power and IR drop are estimates. Sign-off places each macro's current on
  its stripes at the macro's centre line, so the worst drop node is a macro
  centre.
- Hold inside the block may read 4 to 6 ps worse in a top's flat timing,
  which the 8 ps margin is for.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the macros are black boxes without a GDS.
- The DRC deck ran on 47 of the die's 234 windows in each draw.
- Equivalence in the sign-off command rests on random simulation for 13 of
  44,806 compare points (`u_responder.length[1]`, `[2]`,
  `u_responder.error_code[10]` and 10 more), against 2 in release 1.1, and
  compares with `scan_en` = 0 only.
- The stuck-at coverage of the spare flops was not computed.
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
