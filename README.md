# tdisp_engine

`tdisp_engine` is the TDISP interface-security engine of a confidential-computing
NIC. It sits on the PCIe host interface and serves 64 assignable virtual
functions. Every host configuration and MMIO write crosses it from west to east
in exactly six core cycles with a verdict, and a write that changes a locked
field of an interface in CONFIG_LOCKED or RUN is flagged and moves that
interface to ERROR. On the north edge it answers the TDISP requests of the SPDM
session engine; on the south edge it has an AXI4-Lite control port and an
entropy input. It is built on ASAP7 under the product's yield-approved cell
list, at 900 MHz, with nine SRAM macros. It carries 616 spare cells, all free,
for fixes made in the metal layers alone.

![Routed layout](runs/routed.png)

The routed layout above is release 1.4's from the `make signoff` run on a
clean clone of commit `ebf49ad` (sign-off run 13, see
[runs/signoff.rst](runs/signoff.rst)).

**Status: release 1.4 signed off (SIGNOFF PASS) by the sign-off command;
two of its requirements are not met (see Open items).** Release 1.4 is
commit `18b454f` (tag `v1.4`). `make signoff-run SIGNOFF_ARGS=--release` on
a clean clone of `18b454f` (sign-off run 14) rebuilt the layout, whose final
DEF is byte for byte that of run 13, and ended **SIGNOFF PASS** under the
release bars with 30 checks passed, the lock, the goals (the block's drop
1.21% against its 1.5% share), the five bench fault cases and the record (21
of 21 figures) among them, in 50 minutes. Run 14 ran the command alone, not
the own steps, which ran in run 13 on the same layout.
`make signoff SIGNOFF_ARGS=--record` on a clean clone of commit `ebf49ad`
(sign-off run 13) synthesised the RTL, built the layout to the merged GDS
and the ECO stage, ran the command whole in both modes at the slow, typical
and fast corners under `signoff/tdisp_engine.toml` (SIGNOFF PASS, 29
checks) and wrote the record (`runs/signoff.csv`, rows `tdisp_engine`).
Of the target's 28 own steps, every one ran and 26 passed. The
read-back of the views (`make read-views`) matched the command's setup and
hold to 0.00 ps in all four mode and corner cases, but found the Liberty
timing model's input setup at SS pessimistic against the netlist by
6.77 ps at `clk_core` (`west_data[107]`) and 2.56 ps at `clk_msg`
(`rsp_ready`), beyond its 2 ps tolerance. Its bad cases (`make
read-views-fails`) then failed too: each was refused with its own message,
but the low-hold case also found those model lines, which it must not.
Global routing still ends with overflow on M6 over the east shadow stack,
which this release was to remove. Nothing stands in `signoff/pending`. A
first run on commit `f2bac3b` (sign-off run 12) also ended SIGNOFF PASS but
failed one own step: the X check's bad input, an AXI valid without its
reset, no longer leaves an unknown since release 1.3's reset look-ahead,
and its shift window read `scan_en` hold at +0.0 ps at a spare flop;
`ebf49ad` takes a new bad input and repairs `scan_en`'s hold. The commits
after `18b454f` change only records and this README; the release commit's
README gave the shift-window row from run 12's figures, corrected since.

Release 1.3 is commit `6e16727` (tag `v1.3`, sign-off runs 10 and 11),
release 1.2 is `5be5db2` (tag `v1.2`, runs 8 and 9), release 1.1 is
`1d099a3` (tag `v1.1`, run 7) and release 1.0 is `afc03a3` (tag `v1.0`, run
5). A tag may not travel with the branch, so this README and
[runs/README.rst](runs/README.rst) are the record of which commit each
release is. Each stays buildable from its commit.

**RTL freeze.** Release 1.4 folds release 1.3's metal-only ECO into the
base layers, so `rtl/` and `tb/` now hold what `eco/rtl.patch` and
`eco/tb.patch` added, and the faults that the review of release 1.3 found
are fixed in them. The last change to `rtl/` is commit `963c5fd` (row 28),
and the freeze moves there: the base layers are rebuilt in this release
anyway, so the fixes no longer need to fit the spare cells. `eco/` keeps
the metal-only mode with empty patches for the next change on release
1.4's layout.

## Changes since release 1.3

Release 1.4 is a base-layer release at 900 MHz. Every figure comes from
sign-off run 13 unless it names another run. Each change answers a row of
the design review ([doc/design_review.rst](doc/design_review.rst), rows 26
and 28 to 32).

- **Release 1.3 in the base layers.** `rtl/` and `tb/` take release 1.3's
  patches, the bench runs `+test=races`, and the layout is rebuilt from the
  RTL. The 30 spare cells that release 1.3 used are free again.
- **No AXI access once a core reset has begun (row 28).** On release 1.3
  the AXI port could take AR, AW and W one core cycle after the core reset
  asserted. The readies now fall while a core reset is pending, from the
  synchronised pin (`clk_core` edge 3 or 4) until the reset ends, six to
  nine core cycles before `core_rst` rises. Where the message side is
  already in reset, the core reset now waits for the request to be seen for
  three edges (edge 6, was 4), so the readies lead it there too. The
  coreaxi part of `+test=races` sweeps the pin's fall over every core phase
  with AR, AW and W offered every cycle, and failed on release 1.3's RTL
  ([runs/bench14.rst](runs/bench14.rst)).
- **Power-up order (row 32).** No register-file flag can make a four-state
  power-up settle when the AXI reset comes last and still keep the
  register file listening after a core reset alone, so the specification
  now states the order: `rst_axi_n` must fall at least three `clk_axi`
  cycles before `rst_core_n` first rises. The bench keeps to it, and
  `+test=powerup` passes in the four-state simulator too.
- **A testbench for every clock ratio (row 30).** The races parts measure
  from the events seen in the run and search for the phases they need, in
  any order. Every bench run passes at core periods from 0.99 to 1.111 ns,
  1.0 ns included, and the bench's own runs include the races at 1.0 and
  0.995 ns. All the failures that release 1.3's bench showed below
  1.111 ns were the bench's. The first ECO patch's F2 fault, release 1.3's
  AXI readies and the two drop bad cases are sign-off fault cases.
- **Macro clocks (row 26).** The macro clock buffers are sized until the
  macro pins see no more slew than the register tree's (82 to 84 ps down to
  38.8 to 43.8 ps at SS), each climb stops on the level nearest its hold
  target and taps nothing above level 3, and a tap's driver is resized after
  the macro load is added ([runs/layout14.rst](runs/layout14.rst)).
- **M6 pads on tracks.** The grid's 54 nm M6 pads are wide metal, which
  wants 72 nm to a wire, so half way between tracks each closed four M6
  tracks. On a track they close three, which gives global routing 5.8% more
  M6 over the macros and took the first route's overflow from 11 gcell
  edges to 4 on the layout scripts' own run and 6 in run 13. It is not gone (see Open items).
- **Shift-mode window of `clk_msg` (row 29).** The shift constraints require
  `clk_msg` within 3,500 ps before and 150 ps after `clk_core`, derived from
  `scan_en`'s slack at the `clk_msg` flops, and time `clk_axi` against
  `clk_msg` over both windows. `make shift-window` times `scan_en` and the
  chain 14 lockup hop at both edges at SS and FF, and the integration notes
  give the top `scan_en`'s budget against each clock
  ([runs/shift14.rst](runs/shift14.rst)). Release 1.4 has one shift SDC
  again.
- **The block's drop share.** `signoff/tdisp_engine.toml` holds the block's
  own drop with ideal straps to its 1.5% share by a goal on the worse
  rail. The sign-off command refuses to tighten the locked `ir_drop_pct` in
  a configuration that includes it ("already set, to another value, by an
  included file"), although its help says a bar can be tightened, so the
  goal stands in. The drop with the chip's feed points stays judged
  against the 3% (`signoff/tdisp_engine_feeds.toml`).
- **Metal-only mode ready for release 1.4's layout (row 31).** The mode
  holds every untouched net's wires while it routes the changed nets and
  refuses any that differ (FLW-0992), names the masks a change rewrites
  (FLW-0995; plan for M1 to M7 and V1 to V6), and reports each new and
  changed net's driver, loads, length, capacitance, slew and slack. The
  ECO configuration's `[frozen]` also keeps V7, M8, V8 and M9. A
  demonstration change on release 1.4's spares (`tests/cases/eco_metal_demo`)
  runs through the mode, equivalence, scan shift and `[frozen]` in every
  `make signoff` ([runs/eco14.rst](runs/eco14.rst)).
- **The 1 GHz grade, looked at.** `make ghz-timing` times the routed layout
  with 1.0 and 2.0 ns clocks and the constraints otherwise as they are, by
  group of paths ([runs/ghz_timing.rst](runs/ghz_timing.rst)). It is a
  record, not a sign-off.
- **A faster `make signoff`.** The steps after the layout run in five lanes
  side by side, and the read-back's seven bad cases four at a time. In run 13, with a
  CI run and another sign-off run on the machine for part of it, the
  command's lane took 47 minutes and the layout 12; the other lanes ended
  within it.

### Errata of release 1.3

[doc/interface.rst](doc/interface.rst) ends with the table. In short,
release 1.3's AXI readies fall one `clk_axi` edge after the core reset
asserts, so AR, AW and W can be taken one core cycle into it and are
answered SLVERR; with the message side already in reset its core reset
asserts at edge 4; and its specification states no order of the first
resets after power-up, although the register file depends on one.

## Targets and results

Every figure below comes from sign-off run 13 (clean clone of `ebf49ad`,
release 1.4's layout under `signoff/tdisp_engine.toml`) unless its row says
otherwise, with release 1.3's figure from sign-off run 10 beside it.
Figures that rest on the macros' typical-only Liberty are estimates.

| Target | Specification | Release 1.4 (run 13) | Release 1.3 (run 10) |
|---|---|---|---|
| Core clock, func (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +147.4 ps (a request FIFO word into `u_responder/step[3]`, under the 1,111 ps bound from `clk_msg`); TT +318.2, FF +365.2 | +207.7 ps; TT +301.4, FF +349.1 |
| Shift mode setup | >= 0 | +543.1 ps SS, +723.2 TT, +821.7 FF | +600.3 ps SS |
| Hold, both modes | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.7 ps FF, +14.7 TT, +22.9 SS (func); shift +10.7, +14.7, +22.9 | +10.8 ps FF, +14.9 TT, +17.4 SS |
| Shift window of `clk_msg` | 3,500 ps early to 150 ps late, `scan_en` 0 to 5,000 ps after `clk_core` | `scan_en` at the `clk_msg` flops +188.0 ps setup at SS with `clk_msg` 3,500 ps early, +37.6 ps hold at FF with it 150 ps late; `scan_en` hold into `clk_core` flops +39.8 ps SS, +20.6 ps FF (`make shift-window` in run 13) | 4.5 ns either way stated, not timed |
| Macro clocks | pin slew near the register tree's, climbs to level 3 at most | pin slew 38.8 to 43.8 ps at SS (register tree up to 44.1); live macros 51 to 67 ps ahead at SS on level 5, shadows 20 to 25 ps, nonce 19 ps; hold into them +12.6 to +23.4 ps at FF, setup +161.3 to +615.0 ps at SS (`make macro-clocks`) | 82.6 to 86.1 ps at macro pins; `u_live_2` about 120 ps early |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | the same |
| Commits under writes (goal) | at least 64 | 66 of 66 | the same |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | the same |
| Outline (goal) | die_area_um2 at most 23,291, 1.4:1 | die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um | the same |
| Cell list, SLVT share | no off-list instance, SLVT at most 32% | 0 off-list, every spare LVT, SLVT 0.9% (`make check-cells-final`) | 0 off-list, SLVT 3.3% |
| Placed cells | about 50,000 (an estimate) | 45,488 placed in all, 616 spares among them, all free | 45,193 and 616 spares (30 in use) |
| Utilisation | 54% at the start | 57.4% with the spares | 57.4% with the spares |
| Equivalence | proved | the final netlist, spares and chains in, proved equal to the RTL (`make equivalence-final`, exit 0, 25 s); sign-off's equiv and rtl checks passed | the metal netlist proved equal to the patched RTL; rtl check on random cycles for 13 of 44,806 points |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (one survivor in `u_responder.code_supported`) | 30 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 98.4% lines, 98.1% branches | 98.2% lines, 97.4% branches |
| Clock and port skew, clock slew | within the locked limits | 34.2 ps, 13.3 ps, 32.5 ps | 60.2 ps, 24.2 ps, 32.7 ps |
| Static IR drop, ideal M9 straps | at most 3% per rail; the block's share 1.5% (a goal) | 1.21% VDD (8.48 mV), 1.13% VSS, within the 1.5% goal (estimate) | 1.21% VDD, 1.13% VSS |
| Global routing | no overflow | 6 gcell edges over the adjusted capacity in the first route, 13 after the repairs, each by one track, all at the pin edge of `u_shadow_1` and `u_shadow_3`; detailed routing clean (not met, see Open items) | 5 gcell edges first route, 7 final |
| Power on the workload (TT) | recorded | 76.6 mW, macros 65.4 mW | 76.6 mW, macros 65.3 mW |
| DRC, LVS, routing | clean | clean: 0 deck and 0 router violations (LVS traced metal to pins: the kit has no deck) | clean |
| Stock DRC markers (not judged) | recorded | 14,888, 6,240 of them V5.M6.AUX.2 | 15,377, 6,768 of them V5.M6.AUX.2 |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops a chain, 2 lockup latches, shift simulation passes (`make scan-sim-final`) | 892 to 893 flops, 2 lockups, shift simulation passes |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | slack 0.00 ps apart in all four cases; the model's input setup at SS 6.77 ps (`clk_core`) and 2.56 ps (`clk_msg`) pessimistic, the other ten port groups within 1.37 ps (failed, see Open items) | 0.00 ps; model within 0.45 ps |
| 1 GHz clocks (a record) | not signed off here | setup +36.4 ps at SS (`u_responder/length[16]`), S3 +76.9, commit phase +65.7, register file +50.9, into the shadows +50.3; hold +10.7 ps at FF; no endpoint fails ([runs/ghz_timing.rst](runs/ghz_timing.rst), `make ghz-timing` in run 13) | not run |

## Hand-off views

`make layout-views` writes the views from the final variant's routed,
signed-off database into `build/views` (the metal variant's once a
metal-only change has been made, the ECO variant's in this release). They
are not committed. `make read-views` reads them back as a top would, holds
their hold to the margin and to the sign-off command's figure, and times a
one-instance top with the Liberty model against the netlist's own port
slack. The model carries no on-chip-variation derate, so a top applies the
block's 5% to its instance (integration notes, Timing model). Sizes are
those of sign-off run 10 (release 1.3); run 13's were not measured.

| View | File | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 93.0 MB |
| Abstract LEF (pins on their edges, 27 supply straps a net on M8 and on M9, obstructions on M1 to M7) | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast (one corner a session, on sign-off's extraction) | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.4 MB each |
| Final netlist (spare cells in) | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast (sign-off's own extraction of the final layout, one set of RC rules) | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 102.3 MB each |
| SDC per mode and corner (port budgets on the reference registers that sign-off picks at that corner) | `tdisp_engine_func_slow.sdc`, `tdisp_engine_func_fast.sdc`, `tdisp_engine_shift_slow.sdc`, `tdisp_engine_shift_fast.sdc` | 0.57, 0.57, 0.58, 0.58 MB |

The cell-list script, the fourth item of the hand-off, is
[scripts/cell_list.py](scripts/cell_list.py), documented in
[doc/cell_list.rst](doc/cell_list.rst). The chip team's notes are in
[doc/integration.rst](doc/integration.rst).

## Building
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
| `make bench` | the testbench runs, coverage and mutants through the sign-off command |
| `make signoff` | from a clean checkout: synthesis, the layout to the merged GDS and the ECO stage, sign-off's extraction, then five lanes side by side (`scripts/run_steps.sh`, a log a step in `build/steps`): the hand-off views, the sign-off command whole in both modes (`build/signoff/full`) and the read-back of the views against its figures with its bad cases; the own checks on the final layout (cells, utilisation, clocks, macro clocks, shift window, 1 GHz timing, picture); equivalence, scan shift and X checks on the netlists; the metal-only demonstration change; every other bad case. `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make signoff-run` | the sign-off command on the final (ECO) variant under `signoff/tdisp_engine.toml` (`build/signoff/full`) |
| `make layout-eco` | the ECO stage on the routed block (`flow/eco.tcl`): sign-off's extraction of the routed block, the clk_axi trim, hold repair in both modes on the approved cells, incremental placement and routing, then the final report and GDS of the `eco` variant |
| `make macro-clocks`, `make layout-clocks` | each macro's clock arrival, lead, slew, setup and hold per corner (`build/clocks`), and the clock report of the final variant |
| `make shift-window`, `make ghz-timing` | `scan_en` and the chain 14 hop timed with `clk_msg` at both edges of its shift window, SS and FF (`build/checks`); the final layout timed with the 1 GHz grade's clocks, by group of paths (a record, not a sign-off) |
| `make eco-metal-demo` | the demonstration change of `tests/cases/eco_metal_demo` through the metal-only mode, equivalence, scan shift, `[frozen]` of the ECO configuration and the new-net report, in variants of its own |
| `make layout-eco-metal ECO_DIR=DIR`, `make layout-eco-metal-fails` | the metal-only change of `DIR/metal.tcl` and `DIR/rtl.patch` (`eco/`, empty in this release, by default) in the `metal` variant, then its scan shift, equivalence, sign-off under `signoff/tdisp_engine_eco.toml` and the new-net report; and the refusal of seven bad patches (no free spare, a spare flop's QN moved, an input left open, two drivers, a removed filler, a supply piece on M8, an untouched net rerouted), each by its own message |
| `make eco-source`, `make eco-source-fails` | the patched copy of `rtl/` and `tb/` and its design file under `build/eco/source` (written by `scripts/eco_source.py`); and its refusal of a patch with a rejected hunk, a patch outside `rtl/` and `tb/`, and a thirteenth bench run |
| `make eco-synth`, `make equivalence-metal`, `make equivalence-metal-fails` | synthesis of the patched RTL; the metal netlist against it; the refusal of a wrong RTL diff (exit 1) |
| `make layout-eco-extraction-fails` | the ECO stage without the router's extraction, which must stop with FLW-0978 |
| `make equivalence-final`, `make equivalence-final-fails` | the final netlist, spares and chains in, against the RTL, and its refusal with one inverter made a buffer |
| `make hold-classes`, `make hold-classes-eco`, `make hold-classes-fails` | hold buffers by class of path, stage by stage and in the ECO variant, and the refusal of a buffer that serves no path |
| `make signoff-feeds` | the drop with feed points on the M9 straps (`signoff/tdisp_engine_feeds.toml`, `build/signoff/feeds`), outside `make signoff` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make read-views`, `make read-views-fails` | the hand-off views read back as a chip top reads them (`READ_VIEWS_DIR`, `build/views` by default), with hold in each mode at each corner held to the 8 ps margin and to the sign-off command's figure within 0.1 ps (`build/signoff/full/report.json`, or `SIGNOFF_REPORT`), and the Liberty model timed in a one-instance top against the netlist's port slack within 2 ps; and seven refusals, four at a time: no LEF, one net cut from the slow SPEF, hold under the margin, hold beyond the tolerance, no report, a report without a figure, a model whose `clk_msg` outputs leave 6 ps late |
| `make checks`, `make checks-fails` | scan shift simulation, four-state X check and utilisation, and each on its bad input, with the shift window's and the 1 GHz timing's bad cases |

`tb/period_sweep.sh` runs every bench run at a list of core periods
outside sign-off ([runs/bench14.rst](runs/bench14.rst)).

## Metal-only changes on release 1.4

`eco/` holds the metal-only mode's inputs for a change on release 1.4's
routed layout: `metal.tcl` for the spare cells, `rtl.patch` and `tb.patch`
for the sources, `plusargs.txt` for added bench runs. All are empty in this
release. `make eco-source` copies `rtl/` and `tb/` into `build/eco/source`
with the patches applied and writes a design file for the copy, `make
eco-synth` synthesizes it, and `signoff/tdisp_engine_eco.toml` signs the
metal variant off against that design file and netlist, with `[frozen]`
holding it to release 1.4's ECO variant: base layers (cells and fill),
placement, clock tree, ports, pins, outline, and the layers V7, M8, V8 and
M9, which carry only the supply. The mode itself holds every untouched
net's wires while it routes the changed nets and refuses any that differ.
A change should be planned as 13 masks, M1 to M7 and V1 to V6 (design plan,
Metal-only changes from release 1.4). `make eco-metal-demo` runs a small
real change through all of it in every `make signoff`.

## Open items and known limits

Nothing is pending. What stays open, was estimated or was noticed:

- **The timing model's input setup (own check failed).** In run 13 the
  read-back timed a one-instance top with the slow Liberty model and found
  input setup at `clk_core` 6.77 ps less than the netlist gives
  (`west_data[107]`: 203.00 against 209.78 ps) and at `clk_msg` 2.56 ps less
  (`rsp_ready`), beyond the 2 ps tolerance. The model errs on the safe side
  for a top, outputs and hold agree within 1.37 ps, and release 1.3's
  model agreed within 0.45 ps. The cause was not traced in this release, so
  `make read-views` fails and the step stays failed.

- **M6 overflow over the east shadow stack.** Placing the grid's M6 pads on
  tracks removed most of it, but global routing of the release layout still
  ends with 6 gcell edges over the adjusted capacity in its first route and 13 after the repairs (run 13; 4 and 3 in the layout scripts' own run on the folded RTL), each by one track and with free tracks, at the
  VSS strap column just inside the pin edge of `u_shadow_1` and
  `u_shadow_3`. Detailed routing ends clean. What remains is demand: about
  900 wires cross that stack on M6, because the shadow macros' write data
  come from the buffer region and their pins face the compare channel, so
  the pin-edge column carries seven wires a gcell row against eight tracks
  that the pads leave. Fewer stacks on that strap would make room, but half
  stacks put VSS at about 1.8% by the plan's arithmetic, over the 1.5%
  share, so they were not built ([runs/layout14.rst](runs/layout14.rst)).
  The issue asked for no overflow; this is not met.
- **V5.M6.AUX.2**, a class that sign-off does not judge, stays above
  release 1.1's range (6,240 markers in run 13's default draw, against 6,768 in release 1.3). All markers are the router's own cuts,
  none on the grid's: the deck passes a cut only where its edge is flush
  with the end of the M6 wire, and the kit's via never is.
- **Setup into the macros.** The row 26 climbs clock the shadow macros
  about 20 to 25 ps ahead of the registers at SS, so setup into them is
  +161.3 ps at 900 MHz and +50.3 ps with the 1 GHz clocks, where the plan
  for that grade counted on about +127 ps (design review, row 34). The
  climb's target should come from setup into the shadows for release 2.0.
- **The power-up order is a rule, not a property of the design** (row 32):
  a top that releases the core reset before the AXI reset has acted once
  can get an access that no master made.
- The timing model carries no on-chip-variation derate. Without the block's
  5% on its instance, a top reads the outputs 10 to 29 ps better than they
  are; the integration notes say so.
- Sign-off's own drop assumes ideal M9 straps. The drop with feed points
  every 19.44 um is a run of its own (`make signoff-feeds`), outside `make
  signoff`, and was last run on release 1.3's layout (1.53% VDD, 1.59%
  VSS).
- Tests never seen to fail on a bad input: the hold-release reference
  LOCK, the drop part's crossing check, an abandoned LOCK that takes its
  nonce, a response started during a core reset, `east_valid` one edge
  after the core reset asserts, and a handshake in the first four `clk_axi`
  edges after `rst_axi_n` rises. The AXI monitor's rule for accesses after
  core edge 4 while `rst_core_n` is low fails on release 1.3's RTL but has
  no fault case. The bench counts the drop edge at the third core edge, so
  no run makes a synchroniser resolve late, and at 0.999 ns the races run
  uses 96,198 of its 150,000-cycle watchdog ([runs/bench14.rst](runs/bench14.rst)).
- The specification's core reset edges (10 to 12) are 900 MHz figures; the
  bench saw edge 13 below 1.111 ns on release 1.3's RTL. The 1 GHz grade
  should restate them.
- Points of the specification left as they are: some data outputs take a
  new value at the edge where their reset asserts and their reset value
  one edge later, and a report reads the BAR registers after its decode,
  outside the hold, where the specification promises no order.
- The metal-only demonstration change leaves the message reset's
  next-state net (`_14209_`) at about 255 ps of slew at SS, inside the
  library limit. A real change should buffer such a branch. The ECO
  configuration's whole sign-off was not run on the demonstration, only
  its `[frozen]` check, and `runs/signoff.csv` still holds release 1.3's
  `tdisp_engine_eco` rows.
- The 1 GHz timing keeps the 1,111 ps bounds between `clk_core` and
  `clk_msg`; the grade's constraints will take 1,000 ps (design review,
  row 35).
- The macros' timing and power views are typical only: paths through them,
  power and IR drop are estimates. Hold inside the block may read 4 to 6 ps
  worse in a top's flat timing, which the 8 ps margin is for.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the macros are black boxes without a GDS. The DRC deck ran on
  47 of the die's 234 windows.
- The stuck-at coverage of the spare flops was not computed.
- The hand-off views in `build/views` are built by `make signoff`, not
  committed, so the sign-off command's `rebuilt` check has no entry.
- The sign-off command refuses `[limits] ir_drop_pct = 1.5` in a
  configuration that includes the locked limits, although its help says a
  configuration can tighten a bar; the 1.5% share stands as a `[[goal]]`,
  which the command judges.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and messages, the specification the testbench is written from
- [doc/integration.rst](doc/integration.rst): outline, pins, supply, clocks, resets, budgets, scan and the timing model, for the chip team
- [doc/cell_list.rst](doc/cell_list.rst): the approved cell list, its rules and its counts on the installed kit
- [doc/design_review.rst](doc/design_review.rst): review cases, fixes and the tests that cover them
- [model/README.rst](model/README.rst): the protocol models
- [runs/](runs/): run table and records
