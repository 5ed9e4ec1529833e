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
made in the metal layers alone, and 30 of them now carry release 1.3's fixes.

![Routed layout](runs/routed.png)

The routed layout above is release 1.3's metal variant from the `make signoff`
run on a clean clone of commit `1b36536` (sign-off run 10, see
[runs/signoff.rst](runs/signoff.rst)).

**Status: release 1.3 signed off (SIGNOFF PASS) under the ECO configuration.**
Release 1.3 is commit `6e16727` (tag `v1.3`). `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit `1b36536` (sign-off run 10)
rebuilt release 1.2's layout from the RTL, made the metal-only ECO of
`eco/metal.tcl` on it, resynthesised the patched RTL, built the hand-off views
of the metal variant, ran the sign-off command whole in both modes at the
slow, typical and fast corners under `signoff/tdisp_engine_eco.toml`, and
ended **SIGNOFF PASS** with 29 checks passed, `[frozen]` among them (no cell
added, removed, resized or moved, 65 nets rerouted). All 25 steps of the target passed in 69 minutes, the read-back of the views
against the command's figures and every bad case among them. Nothing stands in
`signoff/pending`. The record (`runs/signoff.csv`, rows `tdisp_engine_eco`)
was written on that run's build. Commit `1b36536` differs from the release
only in the tests of a held write under an AXI reset (`eco/tb.patch`, the
`held` part of `+test=races`), added after the run began, in records and in
documents. `make signoff SIGNOFF_ARGS=--release` on a clean clone of
`6e16727` (sign-off run 11) rebuilt identical ECO and metal DEFs (the ECO
variant's byte for byte that of release 1.2's scripts) and ended **SIGNOFF
PASS** under the release bars with 30 checks passed, the record among them
(21 of 21 figures), the bench with the `held` part among them (branch
coverage 97.6%). All 25 steps of the target passed, in 68 minutes. The commits after `6e16727` change only records, a note in the design plan
and this README.

Release 1.2 is commit `5be5db2` (tag `v1.2`), signed off by sign-off runs 8
and 9; release 1.1 is `1d099a3` (tag `v1.1`, run 7) and release 1.0 is
`afc03a3` (tag `v1.0`, run 5). A tag may not travel with the branch, so this
README and [runs/README.rst](runs/README.rst) are the record of which commit
each release is.

**RTL freeze.** `rtl/` and `tb/` are those of release 1.2: nothing has
changed `rtl/` since commit `d505134`, so `make` still rebuilds release 1.2's
database, and `make signoff` showed that database identical to the one built
from release 1.2's scripts. Release 1.3's RTL is `rtl/` with `eco/rtl.patch`,
and its tests are `tb/` with `eco/tb.patch`.

## Changes since release 1.2

Release 1.3 is the block's first functional ECO. The cells, the clock tree,
the grid and the pins of release 1.2 stay exactly where they are, and every
fix is made in the metal layers on the spare cells. Each change answers a row
of the review of release 1.2 or of the frozen RTL
([doc/design_review.rst](doc/design_review.rst), rows 19 to 27). Every figure
comes from sign-off run 10 unless it names another run, and
[runs/eco.rst](runs/eco.rst) is the ECO's record.

- **A register write and a LOCK in one serial order (row 19).** A
  `FUNC_MAP` or `RID_FIRST` write in the first ten core cycles after a LOCK
  request's last beat was answered OKAY while the LOCK locked the interface
  of the old mapping. Now a register write that reaches the register file
  from the decode of a request until a LOCK or STOP has taken effect waits
  for it (about 19 core cycles for a LOCK), so it falls after the LOCK and
  is refused where the locked interface forbids it. The review asked for the
  LOCK to be refused at its commit point instead, which gives an outcome of
  neither order. A write still held when an AXI reset comes is dropped; the
  first form of the patch kept it, which the patch's own review showed could
  hand its answer to the next write ([runs/eco_review.rst](runs/eco_review.rst)).
- **The message drop stops a commit in its last cycle (row 20).** The drop
  now reaches the commit engine in the cycle it is seen, so a LOCK whose
  first checked write would come at the drop edge is abandoned with no nonce
  taken, and the specification states the edge.
- **No handshake in the first cycle of a reset (rows 22 and 23).** The AXI
  readies and valids, `west_ready`, `rng_ready`, `req_ready` and
  `rsp_valid` now fall at the edge where their domain's reset asserts,
  instead of one edge later. The directed tests also settled the two ports
  that only reading had suspected: the request stream and B took a transfer
  in reset on release 1.2.
- **Tests first.** `+test=races` (six parts) and port monitors in every run
  failed on release 1.2's RTL for every row before the fix was written, and
  pass on release 1.3 ([runs/eco_tests.rst](runs/eco_tests.rst)).
- **The layout patch.** `eco/metal.tcl` maps the patch onto 30 spare gates
  (inverters, NOR2, NOR3, NAND2, NAND3 and an AOI22; no spare flop) within
  3.8 to 39.3 um of the logic that they join, and the metal-only mode
  reports each new path's slack before routing
  ([runs/eco.rst](runs/eco.rst)).
- **A sign-off configuration that can sign off a functional ECO (row 25).**
  `make eco-source` writes a design file for the patched copies of `rtl/`
  and `tb/`, `make eco-synth` resynthesises the patched RTL as `files.synth`,
  and `signoff/tdisp_engine_eco.toml` signs the metal variant off with the
  locked limits and `[frozen]` against release 1.2's routed database. Its
  record row is written on the release build.
- **Strap currents and feed spacing (row 24).** The integration notes give
  the current of each M9 strap (21.8 mA over an image-macro column) and the
  largest feed spacing (19.44 um, three strap pitches) that keeps the drop
  along a strap inside the top's 1.5%. A drop run with feed points at that
  spacing read 1.53% on VDD and 1.59% on VSS, block and straps together,
  against the 3% ([runs/feeds.rst](runs/feeds.rst), on release 1.2's
  layout, which release 1.3 keeps).
- **Macro clocks traced (row 26).** The design plan gives the macro clock
  figures and the cause of the skew growth: the gated write-buffer branches
  are one cell shallower than the rest, and a BUFx2 that two macro climbs
  load is the latest branch ([runs/macro_clocks.rst](runs/macro_clocks.rst)).
  The tree is not changed here; see Open items.
- **Shift-mode clocks, window budget and the timing model (row 27).**
  Release 1.3's shift constraints (`constraints/tdisp_engine_shift_eco.sdc`)
  time each scan pin against the clock of the flop that it meets and treat
  `clk_msg` as asynchronous in shift, and the notes tell the top so. Release
  1.2's layout keeps its own shift constraints: with the new ones its ECO
  stage inserted 78 hold buffers instead of 150. The plan's budget between
  the `clk_axi` and `clk_core` trees is now 32 ps late and 26 ps early. `make
  read-views` also times a one-instance top with the Liberty model against
  the netlist's port slack, within 2 ps, and refuses a model with late
  `clk_msg` outputs. It found that the model carries no on-chip-variation
  derate, which the notes now tell the top to apply.
- **Release 1.2's leftovers.** The hold-class bad case no longer overwrites
  the run's table, the ECO stage's stop on a missing router extraction
  (FLW-0978) is seen to fail on a bad input, the four-state X check also
  runs on the patched RTL, and the ECO stage is redone when the constraints
  that it reads change.

### Errata of release 1.2

[doc/interface.rst](doc/interface.rst) ends with the table. In short, release
1.2 answers a `FUNC_MAP` or `RID_FIRST` write in the first ten cycles of a
LOCK with OKAY while locking the old interface; completes a LOCK whose first
checked write falls at the message drop edge; lets AR, AW, W, R and B hand
over a transfer at `clk_axi` edge 4 of an AXI reset; and takes one write,
one entropy word and one request or response beat in the first cycle of the
core or message reset. Its specification also put the core reset 11 to 13
edges after `rst_core_n` falls, where the sequence gives 10 to 12.

## Targets and results

Every figure below comes from sign-off run 10 (clean clone of `1b36536`, the
metal variant under `signoff/tdisp_engine_eco.toml`) unless its row says
otherwise, with release 1.2's figure from sign-off run 8 beside it where it
differs. Figures that rest on the macros' typical-only Liberty are
estimates.

| Target | Specification | Release 1.3 (run 10) | Release 1.2 (run 8) |
|---|---|---|---|
| Core clock, func (SS, 0.63 V, 100 C) | 1.111 ns, setup WNS >= 0 | +207.7 ps (`u_responder/step[4]` to the `FUNC_MAP[51]` clock gate, through the new hold window); TT +301.4, FF +349.1 | +220.5 ps |
| Shift mode setup | >= 0 | +600.3 ps SS (the 1,111 ps bound between `clk_msg` and `clk_core`), +769.1 TT, +856.2 FF | +960.1 ps SS |
| Hold, both modes | >= 0, and the ECO margin of 8 ps as sign-off reads it | +10.8 ps FF, +14.9 TT, +17.4 SS | +10.8, +15.4, +19.5 |
| Touched ports (outputs, func) | within their budgets | setup at SS: `west_ready` +320.4 ps, `rng_ready` +299.7, AXI readies and valids +886.2 to +914.6, `req_ready` +953.8, `rsp_valid` +952.1; hold at FF: +58.6 to +109.8 ps | flop to port, unchanged |
| clk_core to clk_axi crossings | closed at the window (27 ps late, 26 ps early) | `clk_axi` +2.8 ps slow, +4.3 ps fast against `clk_core` at the register file (`make layout-clocks-metal`) | the same |
| Frozen layout | metal-only: base layers, placement, tree, ports, pins, order, outline | 0 cells added, removed, resized or moved; 65 nets rerouted | (no ECO) |
| Throughput | one write per cycle through commits | `west_accept_pct` 100, 66 commits | the same |
| Commits under writes (goal) | at least 64 | 66 of 66 | the same |
| Latency west to east | constant, at most 6 cycles | 6 to 6 cycles | the same |
| Outline (goal) | die_area_um2 at most 23,291, 1.4:1 | die 179.712 x 129.6 um (23,291 um2), core 175.392 x 125.28 um | the same |
| Cell list, SLVT share | no off-list instance, SLVT at most 32% | 0 off-list, every spare LVT, SLVT 3.3% (`make check-cells-metal`) | the same |
| Placed cells | about 50,000 (an estimate) | 45,193 serving the function, 616 spare cells (30 of them now in use), 45,809 in all | the same cells |
| Utilisation | 54% at the start | 53.9% at the floorplan; final 57.1% without the spares, 57.4% with them | the same |
| Equivalence | proved | the metal netlist proved equal to the patched RTL (`make equivalence-metal`, exit 0); sign-off's equiv against the resynthesised patched RTL passed; its rtl check rests on random cycles for 13 of 44,806 points (`u_responder.length[1]`, `[2]`, `u_responder.error_code[10]` and ten more, listed in runs/eco.rst) | 13 of 44,806 |
| Mutants (patched RTL) | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (one survivor in `u_responder.code_supported`) | 30 of 30, 19 of 20 |
| Coverage (patched RTL) | 90% lines and branches | 98.2% lines, 97.4% branches | 98.0%, 97.0% |
| Clock and port skew, clock slew | within the locked limits | 60.2 ps, 24.2 ps (shift; 16.7 ps func), 32.7 ps | 60.2, 24.3, 32.7 |
| Static IR drop | at most 3% per rail; the block's half is 1.5% | 1.21% VDD (`u_shadow_0`), 1.13% VSS (`u_shadow_1`) (estimate, ideal M9 straps) | the same |
| Drop with feed points every 19.44 um | block and straps within 3% | 1.53% VDD (`u_live_1`), 1.59% VSS (`u_shadow_1`) (`make signoff-feeds` on run 10's metal variant; the same on release 1.2's layout, [runs/feeds.rst](runs/feeds.rst)) | not run |
| Power on the workload (TT) | recorded | 76.6 mW, macros 65.3 mW (estimate) | 76.6 mW |
| DRC, LVS, routing | clean | clean (LVS traced metal to pins: the kit has no deck) | clean |
| Grid's own DRC markers | none of M8.S.6, M8.S.8, M8.W.3, M5.W.2, M9.S.8, M8.W.2, V2.M3, V4.M5, V6.M7 or V7.M8 AUX.2 | none | none |
| Stock DRC markers (not judged) | recorded | 15,377, 6,768 of them V5.M6.AUX.2 | 15,352, 6,743 |
| Scan | 16 chains within one flop, lockups at clock changes | 892 to 893 flops (all 56 spare flops still on their chains), 2 lockup latches, shift simulation passes (`make scan-sim-metal`) | the same |
| Read-back of the views | hold within 0.1 ps of sign-off, model within 2 ps of the netlist | 0.00 ps apart in all four mode and corner cases; the timing model's port groups within 0.45 ps | 0.00 ps (no model check) |

## Hand-off views

`make layout-views` writes the views from the final variant's routed,
signed-off database into `build/views`: the metal variant's once a
metal-only ECO has been made, the ECO variant's before that. `make signoff`
builds them with `make layout-views-metal`, which names the metal variant.
They are not committed. The shift SDC views of the metal variant come from
release 1.3's shift constraints. `make read-views` reads them back as a top
would, holds their hold to the margin and to the sign-off command's figure,
and times a one-instance top with the Liberty model against the netlist's
own port slack. The model carries no on-chip-variation derate, so a top
applies the block's 5% to its instance (integration notes, Timing model).
Sizes are those of sign-off run 10.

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
| `make xprop-eco` | the four-state X check on the RTL with `eco/rtl.patch` (also in `make test`) |
| `make signoff-feeds`, `make macro-clocks` | the drop with feed points on the M9 straps (`signoff/tdisp_engine_feeds.toml`, `build/signoff/feeds`), and the macro clock arrivals, slew and skew per corner (`build/clocks`), both outside `make signoff` |
| `make model` | the two Murphi models (outside CI; installs rumur) |
| `make read-views`, `make read-views-fails` | the hand-off views read back as a chip top reads them (`READ_VIEWS_DIR`, `build/views` by default), with hold in each mode at each corner held to the 8 ps margin and to the sign-off command's figure within 0.1 ps (`build/signoff/metal/report.json` of `make signoff-metal`, or `SIGNOFF_REPORT`); and the Liberty model timed in a one-instance top against the netlist's port slack within 2 ps; and seven refusals: no LEF, one net cut from the slow SPEF, hold under the margin, hold beyond the tolerance, no report, a report without a figure, a model whose `clk_msg` outputs leave 6 ps late |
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
Its shift mode reads `constraints/tdisp_engine_shift_eco.sdc`, release 1.3's
shift constraints, while release 1.2's layout is built and repaired with
`constraints/tdisp_engine_shift.sdc` as before.

## Open items and known limits

Nothing is pending. What stays open, was estimated or was noticed:

- **Macro clock climb at `u_live_2` (review row 26), for the next release
  that changes the cells.** Its clock climbed three tree buffers to the net
  of `clkbuf_1_0__f_clk_core` and is clocked about 120 ps ahead of the
  registers at SS, with +49.6 ps of hold into it at FF against the climb's
  15 ps target and 22 to 58 ps less setup than the other live macros. The
  climb's last step should stop near its target, nothing above level 3
  should be tapped, and the BUFx2 `clkbuf_4_1_0_clk_core` that the
  `u_shadow_2` and `u_shadow_3` climbs load should be sized up (4.6 ps of
  the 60.2 ps skew in the timer). The macro clock pins see 82.6 to 86.1 ps
  of slew at SS ([runs/macro_clocks.rst](runs/macro_clocks.rst), on release
  1.2's layout, which release 1.3 keeps).
- The new worst setup path is release 1.3's own: the hold window from the
  responder's step flops to the `FUNC_MAP` clock gates of the register
  file, about 100 um away, at +207.7 ps (+183.5 ps estimated before
  routing).
- The timing model carries no on-chip-variation derate. Without the block's
  5% on its instance, a top reads the outputs 10 to 29 ps better than they
  are; the integration notes say so.
- Sign-off's own drop assumes ideal M9 straps. The drop with feed points
  every 19.44 um is a run of its own (`make signoff-feeds`), outside
  `make signoff`.
- Tests never seen to fail on a bad input: an abandoned LOCK that takes its
  nonce, a commit point moved by the reset, a response started during a
  core reset, `east_valid` one edge after the core reset asserts, a
  handshake in the first four `clk_axi` edges after `rst_axi_n` rises, and
  the held write's edge check. The bench's edge counts assume no
  synchroniser resolves late, and the `held` part passes the first patch
  when it runs after the other parts, so it runs first
  ([runs/eco_tests.rst](runs/eco_tests.rst)).
- Points of the specification that the patch's review raised and that were
  left as they are ([runs/eco_review.rst](runs/eco_review.rst)): the AXI
  readies fall one `clk_axi` edge after the core reset asserts (the AXI logic
  is not in reset, and such a transfer is answered SLVERR); some data
  outputs take a new value at the edge where their reset asserts and their
  reset value one edge later; a report reads the BAR registers after its
  decode, outside the hold, where the specification promises no order.
- `+test=powerup` fails in the four-state simulator, in release 1.2's bench
  on release 1.2's RTL too, and passes in Verilator, which sign-off runs.
  The cause was not traced.
- Global routing of release 1.2's layout ends with 5 gcell edges over the
  adjusted capacity on M6 in its first route and 7 after its repairs, each
  by one track, at the strap columns over the east shadow stack. Detailed
  routing ends clean ([runs/grid.rst](runs/grid.rst)).
- V5.M6.AUX.2, a class that sign-off does not judge, reads 6,768 markers in
  the default draw (6,743 in release 1.2), above release 1.1's range. None
  lies on the grid's cuts.
- `clk_axi` reaches the AXI port registers 4.3 ps after `clk_core` reaches
  the register file at the fast corner in the clock report, 1.5 ps more
  than release 1.1's +2.8 ps.
- The macros' timing and power views are typical only: paths through them,
  power and IR drop are estimates. Hold inside the block may read 4 to 6 ps
  worse in a top's flat timing, which the 8 ps margin is for.
- LVS traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the macros are black boxes without a GDS. The DRC deck ran on
  47 of the die's 234 windows.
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
