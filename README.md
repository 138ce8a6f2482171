# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the routed, repaired and filled database of the fifth pass (`build/flow/final.png`, written by `flow/finish.tcl`), from `make signoff` at `51777be` (see "Sign-off at 51777be" in the fifth pass's run record).

## Targets and results

Figures come from the whole sign-off of the fifth pass: `make signoff` in a checkout at `51777be`, whose stages up to detailed route came from a clean build (empty `build/`) of scripts equal in content to `51777be`, whose antenna stage ran at `bcbc3f7` (equal content), and whose eco stage, fill, GDS, views, `signoff run signoff/vtu.toml --record` (which wrote `runs/signoff.csv`) and own checks ran at `51777be`. Clock insertion and skew come from `scripts/clock_report.tcl` with the final extraction at ss. Every timing figure of a path that starts or ends at a macro is an estimate, since the SRAM macro has a typical Liberty view only (read at every corner with twice the cells' derate); so are the power and IR figures, which take the macros' power from that view.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | +0.629 ns, both modes (macro paths estimated) | met |
| hold at ff_n40C_1v95 | slack at least 0 | +0.085 ns (macro paths estimated) | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 94 pins over slew at ss (worst 0.740 ns), none over capacitance or fanout | missed, open |
| clock slew | 150 ps at tt | 210.7 ps, 318 of 12,720 clock pins over | missed, open |
| clock insertion delay at ss | 3.5 ns | 3.231 ns (extracted) | met (own script) |
| clock skew at ss | 0.6 ns | 0.546 ns (extracted) | met (own script) |
| port registers near the mean arrival | 0.5 ns | 0.291 ns at ss, mean 2.797 ns | met |
| static IR drop per rail at ss | 3% | 0.48% at 104.6 mW (estimate) | met |
| cells (synthesis) | 76,000 ceiling | 39,990 and 10 macros | met |
| outline | 3:2 at 45% | core 2,773.34 x 1,849.60 um at 45.0%, 52.2% after routing | met |
| routing (met1 to met4), opens and shorts | none | 0 markers, 0 of 55,961 nets open, no short | met |
| antennas | none | 2 nets (2,217 before the diodes) | missed, open |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | met |
| DRC | clean | no marker (kit deck, 236 rules) | met |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | met |
| scan shift, 17 chains | every bit | every bit, 17 chains | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100% (30 of 30), 90% (18 of 20) | met |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | met |

The run ended `SIGNOFF FAIL vtu (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical`. Every slack item passed; the slack check failed only because the pending list still held the setup miss of the fourth pass, which nothing fails under any more. The clock slew miss was not on the pending list.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, a floorplan fixed at the frozen outline, power grid, placement, scan stitching of 17 chains, a designed clock tree with every sink below the same eight stages, global and detailed routing with no router marker, antenna diodes, repair on the routed database, fill, GDS, the hand-off views with plain SDC for each mode, integration notes, and the CI checks below. Setup, hold, clock insertion delay and skew, IR drop, routing, LVS and DRC are met in the run above.

Nothing is signed off. Open, each with its figure, cause and attempts in `signoff/pending`:

- clock slew at tt on 318 clock pins behind 16 leaves, which the eco stage's clock balance left at their size;
- 94 pins over the slew limit at ss, made by the diodes and reroutes after the eco stage's repair;
- 2 antenna nets on met1 whose diodes do not shield the piece at the gate.

`6f65dd9` changes the eco stage for the first two (a slew rule at the sinks in the clock balance, a step up for drivers of sinks over it, and a second repair of slew and load after the diode rounds). Its run stopped in the second repair's legalization, which could not keep the padding of ten resized header flops, and `87c75f4` legalizes such cells again without it; that run had not ended at this landing. A `make signoff` from an empty `build/` was stopped in its antenna stage for this landing, after its detailed route had matched the build above byte for byte in its extraction. No sign-off has run after `51777be`, and none from an empty `build/` at one commit in this pass. Also open, outside the sign-off checks: the global route ends with 273 congested gcells in the header boxes that the root's cells overlap, where the plan asks for none. Four placement variants did not clear it (the fifth pass's run record). Two mutants survive the bench (90 and 102), and neither can be told apart from the design at the ports; the run record gives the reasoning. The release, the style pass and the folding of repeated flow code have not been done.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um, which the floorplan stage sets as fixed figures (`620fe72`). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets, the frozen outline with a case that must fail it, and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (clock balance and repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make check-clock`, and the cases that must make the own checks fail (`make check-clock-case`, `make check-clock-split-case`, `make check-floorplan-case`).

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. On 15 cores the fifth pass took 38 minutes from synthesis to the scan stage, 4 for the tree, 14 for global route with its repair, 36 for detailed route, 70 for the antenna stage (four detailed routes of 20 passes), 54 for the eco stage, about 6 for fill, extraction and GDS, and 51 for the sign-off steps side by side, with DRC last.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, bench, SRAM simulation model, scan and four-state benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | kit view script, synthesis settings, the OpenROAD stages and the hand-off views |
| `floorplan/` | pin orders |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs that show the project's checks failing |
