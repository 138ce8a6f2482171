# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the routed, repaired and filled database of the fourth pass (`build/flow/final.png`, written by `flow/finish.tcl`), built by `make signoff` in a clean checkout that reached `c721beb` (see "Fourth pass: make signoff from a clean checkout" in `runs/`).

## Targets and results

Figures come from the whole sign-off of the fourth pass: `make signoff` in a clean checkout, whose stages up to the antenna stage were built from scripts equal in content to `c721beb` and whose eco stage, fill, GDS, views, `signoff run signoff/vtu.toml --record` (which wrote `runs/signoff.csv`) and own checks ran at `c721beb`. Clock insertion and skew come from `scripts/clock_report.tcl` with the final extraction at ss.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | -0.141 ns at 3 of 26,542 endpoints, both modes | missed, open |
| hold at ff_n40C_1v95 | slack at least 0 | +0.020 ns | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 2,093 pins over slew at ss (worst 3.81 ns), 38 over capacitance | missed, open |
| clock slew | 150 ps at tt | 121 ps | met |
| clock insertion delay at ss | 3.5 ns | 5.18 ns (extracted) | missed, open |
| clock skew at ss | 0.6 ns | 0.83 ns (extracted) | missed, open |
| port registers near the mean arrival | 0.5 ns | 0.43 ns | met |
| static IR drop per rail at ss | 3% | 0.48% at 105.5 mW | met |
| cells (synthesis) | 76,000 ceiling | 39,768 and 10 macros | met |
| outline | 3:2 at 45% | core 2,773.34 x 1,849.60 um at 45.0%, 52% after routing | met |
| routing (met1 to met4), opens and shorts | none | 0 markers, 0 of 55,368 nets open, no short | met |
| antennas | none | 4 nets (2,319 before the diodes) | missed, open |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | met |
| DRC | clean | no marker (kit deck, 236 rules) | met |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | met |
| scan shift, 17 chains | every bit | every bit, 17 chains | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100% (30 of 30), 100% (20 of 20) | met |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | met |

## The fifth pass, in progress

The fifth pass replaced the clock tree, fitted the flow's wire figures to an extraction, moved slew repair to the global routes, and changed the RTL once for the setup miss above. Its `make signoff` from a clean checkout (cloned at `10ae0a4`, `build/` empty, every stage built from scripts equal in content to `4288621`) was stopped for this landing in the third diode round of its antenna stage, and its eco stage, fill, GDS, views and sign-off steps had not run. Its figures so far, from the clean build's own reports:

| Figure | Limit | Fifth pass, clean build | Stage |
|---|---|---|---|
| clock insertion delay at ss | 3.5 ns | 3.345 ns | detailed route, extracted (`scripts/clock_report.tcl`) |
| clock skew at ss | 0.6 ns | 0.958 ns, 0.573 ns after the eco's clock balance on the same extraction (not yet built) | detailed route, extracted |
| setup at ss / hold at ff | 0 | +0.461 ns / +0.011 ns (est.) | detailed route, extracted |
| hold buffers | | 527 after the tree, 32 more at global route | clock tree, global route |
| global route congestion | none | 273 gcells after ten rounds and repair (408 in the fourth pass) | global route |
| router markers | none | 0 | detailed route |
| antenna nets | none | 2,217 before the diodes, 240 after the first round, 34 after the second; the third round was still routing at this landing | antenna stage |

The new tree is an H-tree of `clkinv_16` stages on the channel's centre line down to an inverter for each side of the 16 columns, then a head (the clock gate, or a sized `clkbuf`), `buf_16` branch buffers and one row of leaves, so that every flop and macro clock pin sits below the same eight stages (the plan's clock section gives the stage budget). It took the latest arrival from 5.18 ns to 3.35 ns. Its spread comes from the heads of a few small free regions at the east end, which no `clkbuf` size slows enough, and from the free branches in the root's part of the channel. The eco stage now resizes heads, branch buffers and leaves towards the median arrival with the extraction, and may give an early head a delay buffer. On the detailed route's extraction that took the sinks to 2.721 to 3.294 ns, but it has not yet run in the build.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, a floorplan fixed at the frozen outline, power grid, placement, scan stitching of 17 chains, a designed clock tree with every sink at one depth, global and detailed routing with no router marker, antenna diodes and repair on the routed database, fill, GDS, the hand-off views with plain SDC for each mode, integration notes, and the CI checks below. Nothing is signed off. The last whole sign-off, of the fourth pass, ended `SIGNOFF FAIL vtu (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical`, and its figures stand in the table above.

Open, each with its figure and cause in `signoff/pending`: setup at ss, slew and capacitance, antenna nets, and clock insertion delay and skew, all as measured by the fourth pass's whole sign-off, with the fifth pass's figures beside them. The fifth pass's antenna stage, eco stage, fill, views and whole sign-off are the next step. `bcbc3f7` stops the antenna stage's detailed routes after 20 passes, since the eco stage reroutes the nets of any marker they leave; it has not run yet. Also open, outside the sign-off checks: the global route ends with 273 congested gcells in the header boxes that the root's cells overlap, where the plan asks for none. Four placement variants did not clear it (the fifth pass's run record). Two mutants survive the bench (90 and 102), and neither can be told apart from the design at the ports; the run record gives the reasoning.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um, which the floorplan stage sets as fixed figures (`620fe72`). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets, the frozen outline with a case that must fail it, and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (clock balance and repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make check-clock`.

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. From a clean checkout on 15 cores, the fifth pass took 38 minutes from synthesis to the scan stage, 4 to the tree, 14 for global route with its repair, 36 for detailed route, and over three hours in the antenna stage without ending it: each of its detailed routes runs to the 64th pass on 2 to 40 markers, and the late passes of the third round took about 7 minutes each. In the fourth pass the eco stage took 57 minutes, fill, extraction and GDS about 6, and the sign-off steps side by side 47, with DRC last.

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
