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

The routed layout above is release 1.4.1's from the `make signoff` run on a
clean clone of commit `ead9a00` (sign-off run 15, see
[runs/signoff.rst](runs/signoff.rst)).

**Status: release 1.4.1 signed off (SIGNOFF PASS) by the sign-off
command; global routing ends with no gcell edge over capacity, and the
read-back of the hand-off views passes.** Release 1.4.1 is the commit that
adds this README and run 15's record (tag `v1.4.1`; [runs/README.rst](runs/README.rst)
names it). `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
`ead9a00` (sign-off run 15) synthesised the RTL, built the layout to the
merged GDS and the ECO stage, ran the command whole in both modes at the
slow, typical and fast corners under `signoff/tdisp_engine.toml` (**SIGNOFF
PASS**, 29 checks, the lock, the goals and the five bench fault cases among
them) and wrote the record (`runs/signoff.csv`, rows `tdisp_engine`). Global
routing ended every pass with no gcell edge over capacity, and the read-back
of the views put the Liberty model within 0.36 ps of the netlist in all
twelve port groups and the views' slack 0.00 ps from the command's. Of the
target's 28 own steps, 26 passed; two bad cases, whose bad inputs were set
for release 1.4's layout, failed to fail. On this layout `scan_en`'s hold at
the `clk_msg` flops reads +158.2 ps with `clk_msg` at the window's late
edge, so the fixed bad edge 100 ps beyond it passed; commit `a361351` puts
each bad edge 50 ps beyond the point where the layout's own slack runs out.
The worst hold at FF now runs from `clk_core` to `clk_axi`, so the
read-back's low-hold case, which raised only the clocks' own hold
uncertainty, also failed the tolerance it must not; commit `79dc82d` raises
every hold uncertainty. On run 15's build both then passed (`make
shift-window-fails`: both edges fail by 50.0 ps; `make
read-views-case-low_hold`: 0.17 ps, under the margin only), and the release
run below runs every step again. Nothing stands in `signoff/pending`.
The release run, `make signoff SIGNOFF_ARGS=--release` on a clean clone of
the release commit `49f1024` (sign-off run 16), rebuilt the layout (final
DEF byte for byte run 15's), ran every own step and the command with the
release bars: **SIGNOFF PASS**, 30 checks, the record check 21 of 21, and
28 own steps passed, the two mended bad cases and the read-back among
them, in 95 minutes. The commits after `49f1024` change only records and
this README.

Release 1.4 is commit `18b454f` (tag `v1.4`, sign-off runs 13 and 14),
release 1.3 is `6e16727` (tag `v1.3`, runs 10 and 11), release 1.2 is
`5be5db2` (tag `v1.2`, runs 8 and 9), release 1.1 is `1d099a3` (tag `v1.1`,
run 7) and release 1.0 is `afc03a3` (tag `v1.0`, run 5). A tag may not
travel with the branch, so this README and [runs/README.rst](runs/README.rst)
are the record of which commit each release is. Each stays buildable from
its commit.

**RTL freeze.** Release 1.4 folded release 1.3's metal-only ECO into the
base layers, so `rtl/` and `tb/` hold what `eco/rtl.patch` and
`eco/tb.patch` added, and the faults that the review of release 1.3 found
are fixed in them. The last change to `rtl/` is commit `963c5fd` (row 28),
and the freeze stands there: release 1.4.1 changes only the layout scripts,
two bad cases of the project's own checks, its records and its documents. `eco/` keeps the metal-only mode with empty
patches for the next change on release 1.4.1's layout.

## Changes since release 1.4

Release 1.4.1 finishes release 1.4's issue: global routing ends with no
gcell edge over capacity, and the read-back of the hand-off views passes.
Only the layout scripts and two bad cases change; `rtl/`, `tb/`, the constraints, the outline,
the pins, the macro positions and the 616 spare cells stay. Every figure
comes from sign-off run 15 unless it names another run; the trial builds
behind each change, and the causes as measured on release 1.4's layout, are
in [runs/layout141.rst](runs/layout141.rst).

- **M6 pads at wire height over the macros.** The grid's M6 pads were
  54 nm high, wide metal to the technology LEF, which keeps 72 nm from a
  wire, so each pad row closed three tracks. Over the macros, where M6 is
  the only horizontal layer, they are now 32 nm high, an M6 wire's width,
  as the kit's own vias draw M6, and close one; a pad end that holds a V6
  reaches 11 nm past it for the V6's enclosure, and its V5 moves out with
  it. The core keeps the 54 nm pads, because at wire height every core
  stack's V5 became a marker of the deck's coded V5.M6.AUX.2 check (11,990
  more in a trial's draw). The stack count and the drop stay.
- **An empty compare channel.** Global placement had filled the channel
  between the shadow stacks with responder logic whose other cells lay
  east of the east stack: 386 of the 679 nets that crossed that stack on M6
  only passed through. A soft blockage keeps global placement out of it, as
  the live channel has had since release 1.2; the macros' hold buffers
  still go there.
- **M6 counted whole.** Global routing held back a tenth of M6 since
  release 1.4. No cell or macro has a pin on M6, and the pads are counted
  as blockages track by track, so it now holds back nothing. With the tenth
  held back, a trial with the other changes ended one track over on one
  edge.
- **Port cells at their pins.** Each port's buffer, or the first of the
  inverters that timing-driven placement put in front of it, now stands at
  its pin, and the port nets are held from the repairs. Release 1.4's west
  data inputs had port wires of up to 84 um, which the timing model carried
  as up to 19.4 fF of pin capacitance and timed from a ramp at the pin.
- **Gates with one net on two inputs.** 264 OA222x2 and 15 AO221x1 with A1
  and A2 on one net become OA221x2 and AO211x2 of the same function after
  the floorplan. Their arcs from A1 assume A2 still, and the router's timer,
  which writes the timing model, and sign-off's timer took different arcs
  (52.2 against 47.9 ps on the gate behind `rsp_ready`).
- **Two bad cases that follow the layout.** The shift window's bad edges
  now lie 50 ps beyond the points where the layout's own setup and hold of
  `scan_en` at the `clk_msg` flops run out, and the read-back's low-hold
  case raises every hold uncertainty of the views' SDC, those between
  clocks too. Both had been set for release 1.4's layout and failed to fail
  on release 1.4.1's in run 15.
- **The tool note on the drop share, tried again.** The sign-off command
  still refuses `[limits] ir_drop_pct = 1.5` in a configuration that
  includes the locked limits ("already set, to another value, by an
  included file"); the goal stands in, as in release 1.4.

### Errata of release 1.4

- Release 1.4's timing model gave the west data inputs their port wires as
  pin capacitance (10.5 fF on average, 19.4 fF at most) and read input setup
  at SS 6.77 ps (`clk_core`) and 2.56 ps (`clk_msg`) below the netlist's. A
  top that used its views saw those loads and that pessimism.
- Release 1.4's README said the model's cause was not traced; it is traced
  in [runs/layout141.rst](runs/layout141.rst).

## Changes in release 1.4 (since release 1.3)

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

Every figure below comes from sign-off run 15 (clean clone of `ead9a00`,
release 1.4.1's layout under `signoff/tdisp_engine.toml`) unless its row says
otherwise, with release 1.4's figure from sign-off run 13 beside it.
Figures that rest on the macros' typical-only Liberty are estimates.

| Target | Specification | Release 1.4.1 (run 15) | Release 1.4 (run 13) |
|---|---|---|---|
| Core clock, func (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +163.8 ps (`u_responder/add_offset` into `first_page[14]`); TT +299.0, FF +355.4 | +147.4 ps; TT +318.2, FF +365.2 |
| Shift mode setup | >= 0 | +523.4 ps SS, +716.3 TT, +819.7 FF | +543.1 ps SS, +723.2 TT, +821.7 FF |
| Hold, both modes | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.2 ps FF, +16.9 TT, +18.7 SS (func and shift) | +10.7 ps FF, +14.7 TT, +22.9 SS |
| Shift window of `clk_msg` | 3,500 ps early to 150 ps late, `scan_en` 0 to 5,000 ps after `clk_core` | `scan_en` at the `clk_msg` flops +65.4 ps setup at SS with `clk_msg` 3,500 ps early, +158.2 ps hold at FF with it 150 ps late; `scan_en` hold into `clk_core` flops +33.1 ps SS, +16.9 ps FF (`make shift-window` in run 15) | +188.0 ps, +37.6 ps; +39.8 ps, +20.6 ps |
| Macro clocks | pin slew near the register tree's, climbs to level 3 at most | pin slew 38.8 to 43.7 ps at SS; live macros 63 to 70 ps ahead at SS, nonce 69 ps, `u_shadow_3` 29 ps, the other shadows 8 to 19 ps behind; hold into them +13.8 to +35.0 ps at FF, setup +196.1 to +502.7 ps at SS (`make macro-clocks`) | 38.8 to 43.8 ps; shadows 20 to 25 ps ahead; hold +12.6 to +23.4 ps, setup +161.3 to +615.0 ps |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | the same |
| Commits under writes (goal) | at least 64 | 66 of 66 | the same |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | the same |
| Outline (goal) | die_area_um2 at most 23,291, 1.4:1 | die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um | the same |
| Cell list, SLVT share | no off-list instance, SLVT at most 32% | 0 off-list, every spare LVT, SLVT 0.6% (`make check-cells-final`) | 0 off-list, SLVT 0.9% |
| Placed cells | about 50,000 (an estimate) | 46,023 placed in all, 616 spares among them, all free | 45,488 and 616 spares |
| Utilisation | 54% at the start | 57.7% with the spares | 57.4% with the spares |
| Equivalence | proved | the final netlist, spares and chains in, proved equal to the RTL (`make equivalence-final`, exit 0, 21 s); sign-off's equiv and rtl checks passed | the same, 25 s |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% lines and branches | 98.4% lines, 98.1% branches | 98.4% lines, 98.1% branches |
| Clock and port skew, clock slew | within the locked limits | 34.7 ps, 15.5 ps, 32.4 ps | 34.2 ps, 13.3 ps, 32.5 ps |
| Static IR drop, ideal M9 straps | at most 3% per rail; the block's share 1.5% (a goal) | 1.21% VDD (8.48 mV), 1.13% VSS, within the 1.5% goal (estimate) | 1.21% VDD, 1.13% VSS |
| Global routing | no overflow | no gcell edge over capacity in any pass, first route to final (M6 558,401 resources, 37.4% used) | 6 edges first route, 13 final, each by one track |
| Power on the workload (TT) | recorded | 76.8 mW, macros 65.4 mW | 76.6 mW, macros 65.4 mW |
| DRC, LVS, routing | clean | clean: 0 deck and 0 router violations (LVS traced metal to pins: the kit has no deck) | clean |
| Stock DRC markers (not judged) | recorded | 15,817, 8,541 of them V5.M6.AUX.2 (358 on the grid's pads over the macros, 8,183 on the router's cuts) | 14,888, 6,240 of them V5.M6.AUX.2 |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops a chain, 2 lockup latches, shift simulation passes (`make scan-sim-final`) | the same |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | slack 0.00 ps apart in all four mode and corner cases; the model within 0.36 ps of the netlist in all twelve port groups (`make read-views` in run 15) | slack 0.00 ps apart; the model's input setup 6.77 ps and 2.56 ps pessimistic (failed) |
| Timing model's data-input capacitance | recorded | 1.00 fF on average over the 668 data inputs, 3.74 fF at most (`west_data[198]`); the west data inputs 1.13 fF on average | 10.5 fF on average on the west data inputs, 19.4 fF at most |
| 1 GHz clocks (a record) | not signed off here | setup +52.8 ps at SS (`u_responder/first_page[14]`), S3 +93.6, commit phase +90.0, register file +94.0, into the shadows +90.8, ports +69.6 in / +136.6 out; hold +10.2 ps at FF; no endpoint fails (`make ghz-timing` in run 15) | +36.4 ps; S3 +76.9, commit +65.7, register file +50.9, shadows +50.3 |

## Hand-off views

`make layout-views` writes the views from the final variant's routed,
signed-off database into `build/views` (the metal variant's once a
metal-only change has been made, the ECO variant's in this release). They
are not committed. `make read-views` reads them back as a top would, holds
their hold to the margin and to the sign-off command's figure, and times a
one-instance top with the Liberty model against the netlist's own port
slack. The model carries no on-chip-variation derate, so a top applies the
block's 5% to its instance (integration notes, Timing model). Sizes are
those of sign-off run 15 (release 1.4.1).

| View | File | Size |
|---|---|---|
| Merged GDS | `tdisp_engine.gds` | 91.8 MB |
| Abstract LEF (pins on their edges, 27 supply straps a net on M8 and on M9, obstructions on M1 to M7) | `tdisp_engine.lef` | 0.20 MB |
| Liberty timing model, slow and fast (one corner a session, on sign-off's extraction) | `tdisp_engine_slow.lib`, `tdisp_engine_fast.lib` | 3.3 and 3.4 MB |
| Final netlist (spare cells in) | `tdisp_engine.v` | 6.2 MB |
| SPEF, slow and fast (sign-off's own extraction of the final layout, one set of RC rules) | `tdisp_engine_slow.spef`, `tdisp_engine_fast.spef` | 100.6 MB each |
| SDC per mode and corner (port budgets on the reference registers that sign-off picks at that corner) | `tdisp_engine_func_slow.sdc`, `tdisp_engine_func_fast.sdc`, `tdisp_engine_shift_slow.sdc`, `tdisp_engine_shift_fast.sdc` | 0.55, 0.58, 0.57, 0.59 MB |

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

## Metal-only changes on release 1.4.1

`eco/` holds the metal-only mode's inputs for a change on release 1.4.1's
routed layout: `metal.tcl` for the spare cells, `rtl.patch` and `tb.patch`
for the sources, `plusargs.txt` for added bench runs. All are empty in this
release. `make eco-source` copies `rtl/` and `tb/` into `build/eco/source`
with the patches applied and writes a design file for the copy, `make
eco-synth` synthesizes it, and `signoff/tdisp_engine_eco.toml` signs the
metal variant off against that design file and netlist, with `[frozen]`
holding it to release 1.4.1's ECO variant: base layers (cells and fill),
placement, clock tree, ports, pins, outline, and the layers V7, M8, V8 and
M9, which carry only the supply. The mode itself holds every untouched
net's wires while it routes the changed nets and refuses any that differ.
A change should be planned as 13 masks, M1 to M7 and V1 to V6 (design plan,
Metal-only changes from release 1.4). `make eco-metal-demo` runs a small
real change through all of it in every `make signoff`.

## Open items and known limits

Nothing is pending. What stays open, was estimated or was noticed:

- **V5.M6.AUX.2**, a class that sign-off does not judge, reads 8,541
  markers in run 15's default draw (6,240 in run 13, release 1.1's five
  draws 5,706 to 6,664). 358 lie on the grid's V5 cuts under the pads over
  the macros, which are at wire height on purpose: the deck's coded check
  passes a V5 only with M6 beyond both its horizontal edges, though its
  text asks for a V5 as high as its wire, and the 54 nm pads that pass it
  close three M6 tracks where M6 is the only horizontal layer. The other
  8,183 lie on the router's cuts, which are the kit's VIA56 and never pass;
  the router drew 28,122 of them in the whole block (29,131 in run 13), so
  why more of them fall in the draw's windows was not traced. A trial with
  every pad at wire height read 18,067 ([runs/layout141.rst](runs/layout141.rst)).
- **Global routing counts all of M6.** The share that global routing held
  back on M6 is now none. The reason is that no pin is on M6 and the pads
  are counted as blockages; the check of it is the detailed router, which
  ended with no violation in run 15 and in every trial. With a tenth held
  back, one trial build ended one track over on one edge.
- **Gates with one net on inputs of two groups.** 145 gates (OA222x2,
  AO221x1, AO222x2 with one net on A1 and B1, or on A1 and B2) have no single-gate
  equivalent and stay; the router's timer and sign-off's may still take
  different arcs through them. Run 15's read-back put the model within
  0.36 ps of the netlist in every port group.
- **Setup into the macros.** The shadow macros are now clocked 8 to 19 ps
  behind the registers (`u_shadow_3` 29 ps ahead) at SS, and setup into
  them reads +201.8 to +220.9 ps at 900 MHz and +90.8 ps with the 1 GHz
  clocks. The climb's target still comes from hold alone; the 1 GHz grade
  should set it from setup into the shadows too (design review, row 34).
- **The power-up order is a rule, not a property of the design** (row 32):
  a top that releases the core reset before the AXI reset has acted once
  can get an access that no master made.
- The timing model carries no on-chip-variation derate. Without the block's
  5% on its instance, a top reads the outputs 10 to 29 ps better than they
  are; the integration notes say so.
- Sign-off's own drop assumes ideal M9 straps. The drop with feed points
  every 19.44 um is a run of its own (`make signoff-feeds`), outside `make
  signoff`; on run 15's build it read 1.53% VDD (10.7 mV) and 1.59% VSS
  (11.1 mV), as on release 1.3's layout, within the 3%.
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
  next-state net (`_14209_`) at about 255 ps of slew at SS (on release
  1.4's layout), inside the library limit. A real change should buffer
  such a branch. The ECO configuration's whole sign-off was not run on the
  demonstration, only its `[frozen]` check, and `runs/signoff.csv` still
  holds release 1.3's `tdisp_engine_eco` rows.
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
  configuration can tighten a bar; tried again for release 1.4.1 with the
  same answer. The 1.5% share stands as a `[[goal]]`, which the command
  judges.

## Documents

- [doc/plan.rst](doc/plan.rst): the design plan with floorplan, clocking, sizes and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers and messages, the specification the testbench is written from
- [doc/integration.rst](doc/integration.rst): outline, pins, supply, clocks, resets, budgets, scan and the timing model, for the chip team
- [doc/cell_list.rst](doc/cell_list.rst): the approved cell list, its rules and its counts on the installed kit
- [doc/design_review.rst](doc/design_review.rst): review cases, fixes and the tests that cover them
- [model/README.rst](model/README.rst): the protocol models
- [runs/](runs/): run table and records
