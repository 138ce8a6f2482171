# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the final database of the release build (`build/flow/final.png`, written by `flow/finish.tcl`).

## Targets and results

Figures come from the release build of the seventh pass: `make signoff` from an empty `build/`, started at `7f37708`, brought to `e28f66f` when its eco stage began (every earlier stage's inputs are equal in content at both commits, so `make` kept them), and finished by `make signoff` at `a67ac5e`, which adds only the pending row, rebuilt nothing, and ran the views, `signoff run signoff/vtu.toml --record` (which wrote `runs/signoff.csv`) and the own checks. The seventh pass's run record gives each stage. Clock insertion and skew come from `scripts/clock_report.tcl` with the final extraction at ss. Every timing figure of a path that starts or ends at a macro is an estimate, since the SRAM macro has a typical Liberty view only (read at every corner with twice the cells' derate). So are the power and IR figures, which take the macros' power from that view.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | +0.646 ns, both modes (macro paths estimated) | met |
| hold at ff_n40C_1v95 | slack at least 0 | +0.087 ns (macro paths estimated) | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 8 pins over slew at ss (worst 0.575 ns), none at tt or ff, none over capacitance or fanout | missed, open |
| clock slew | 150 ps at tt | 141.3 ps, 0 of 12,720 clock pins over | met |
| clock insertion delay at ss | 3.5 ns | 3.215 ns (extracted) | met (own script) |
| clock skew at ss | 0.6 ns | 0.530 ns (extracted) | met (own script) |
| port registers near the mean arrival | 0.5 ns | 0.277 ns at ss, mean 2.785 ns | met |
| static IR drop per rail at ss | 3% | 0.48% at 104.9 mW (estimate) | met |
| cells (synthesis) | 76,000 ceiling | 39,990 and 10 macros | met |
| outline | 3:2 at 45% | core 2,773.34 x 1,849.60 um at 45.0%, 52.3% after routing | met |
| routing (met1 to met4), opens and shorts | none | 0 markers, 0 of 56,057 nets open, no short | met |
| antennas | none | 0 nets (2,217 before the diodes) | met |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | met |
| DRC | clean | no marker (kit deck, 236 rules) | met |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | met |
| scan shift, 17 chains | every bit | every bit, 17 chains | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100% (30 of 30), 90% (18 of 20) | met |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | met |

The run ended `SIGNOFF OPEN vtu (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record`. The lock check found no locked files beside the build's checkout and so had nothing to compare. Run alone in the project's working checkout at the same commit (`signoff run --only lock`), it passed 2 of 2 items. Its own steps ended `signoff: 7 passed, 0 failed` (views, the sign-off command's run, scan shift, four-state reset, clock report, kit view and floorplan).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, a floorplan fixed at the frozen outline, power grid, placement, scan stitching of 17 chains, a designed clock tree with every sink below the same eight stages, global and detailed routing with no router marker, antenna diodes, repair on the routed database, fill, GDS, the hand-off views with plain SDC for each mode, integration notes, and the CI checks below. In the release build setup, hold, clock insertion delay, skew and slew, the port registers' spread, IR drop, routing, antennas, LVS and DRC are met.

The block is not signed off. One sign-off item is open, with its figure, cause and four attempts in `signoff/pending`:

- 8 pins over the 0.5 ns slew limit at ss (worst 0.575 ns, none at tt), on two header stage nets of two loads (`u_header_b/frame[647]` and `frame[451]`) that cross the congested header boxes. The eco stage's last repair, new in this pass, sized its fixes on wire estimates scaled by 2.5 and cleared the repeater hops, config register nets and reset synchronizer nets that the sixth pass had left (60 pins, worst 1.002 ns). The gate diodes that follow it rerouted `frame[647]` once more.

Also open, outside the sign-off checks:

- The global route ends with congested gcells in the header boxes that the root's cells overlap (287 before its repair in the release build, as in the fifth pass), where the plan asks for none. Four placement variants did not clear it (the fifth pass's run record). The worst slew miss above sits on a route that detours through them.
- Two mutants survive the bench (a lane-B capture of the port table in the empty position of a write slot, and the core's copy of the held request on every cycle while the synchronized toggle is 1). Neither can be told apart from the design at the ports; the fifth pass's run record gives the reasoning.
- Found by reading the RTL, with no test: a ring reset that falls within a `clk` cycle of the core's capture of a request could apply a wrong register write, since the held request clears without a clock and the core registers are reset by `rst_n` only (the integration notes give the rule for the ring master). The ring node also treats a write as out of the crossing within three ring edges. That holds in every simulation, but a write still in the crossing at the next frame's word 3 would leave that frame accepted and never posted.
- 396 `buf_4` cells in the header delay lines drive unread input window bits, and their source was not traced.
- The flow scripts' comments were cut to the requirements' style and four repeated pieces of flow code were folded in this pass. `duplicates` still lists five short pairs in `flow/` (the supply-pin check of the placement and scan stages, the corner library reads of the repair stage, and three of the same shape), which were left since the build had started.
- A new session that reads the final database and reroutes nets meets router stops on wires that it reads as diagonal (DRT-1010), which the eco stage's own session never met. The retry in `flow/routing.tcl` takes those nets' wires off, but on a copy of the sixth pass's database it had not converged after seven attempts (the seventh pass's run record).
- `signoff run --release` was not run, since an item is open.

## Release 1.0

Release 1.0 is the commit that carries this section. Its RTL, constraints, scripts and pending list are those of `a67ac5e`, at which the release build's `make signoff` ended, and the commits after it add only documents, the run record and `runs/signoff.csv`, which that run wrote. It replaces the sixth pass's landing (`e4b3e3e`), which carried this section with that build's figures. The release is not signed off: the run ended `SIGNOFF OPEN`, with the slew item above open after four attempts, and `signoff run --release` was not run.

The hand-off is what `make views` builds into `build/views` from the final database: the GDS, a LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (written without the ports' driving cells), the final netlist, SPEF at the three corners, plain SDC of the functional and shift modes, the pin orders and the kit view script. The integration notes describe each view, the block's placement, power, clocks, resets and test, and what a chip team meets when it loads them. No view is committed. `make signoff` rebuilds them, with everything else, from the committed files in about five hours on 15 cores.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um, which the floorplan stage sets as fixed figures (`620fe72`). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets, the frozen outline with a case that must fail it, and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (clock balance and repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make check-clock`, and the cases that must make the own checks fail (`make check-clock-case`, `make check-clock-split-case`, `make check-floorplan-case`).

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. On 15 cores the release build took 36 minutes from synthesis to the scan stage, 5 for the tree, 14 for global route with its repair, 32 for detailed route, 63 for the antenna stage (four detailed routes of 20 passes), 116 for the eco stage, 4 for fill, extraction and GDS, and 41 for the sign-off steps side by side, with DRC last.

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
