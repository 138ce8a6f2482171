# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the routed, repaired and filled database of the third pass (`build/flow/final.png`, written by `flow/finish.tcl`), built by `make gds` from the RTL frozen at `6f67230` and the flow of `9918d66`. The run record "Third pass: frozen RTL, second placement, repair on the routed database" in `runs/` tells the story.

## Targets and results

Figures come from group runs of `signoff run`, each with its own `--out`, on the third pass's database (`make gds` at `9918d66`): `--only lock,design,bench,coverage,mutants`, `--only logic,gatesim`, `--only timing`, `--only layout`, `--only lvs` and `--only drc`, and `--record` runs that wrote `runs/signoff.csv`. Clock insertion and skew come from `scripts/clock_report.tcl` with the flow's own extraction at ss. The mutants row comes from CI's `signoff run --only lock,design,bench,coverage,mutants` at `6e319d0`. The fourth pass ran `make signoff` from a clean checkout and reached the eco stage, which had not finished at this landing (see "Fourth pass: make signoff from a clean checkout" in `runs/`), so no whole `signoff run` has been made yet.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | -0.333 ns at 2 of 26,541 endpoints, both modes | missed, open |
| hold at ff_n40C_1v95 | slack at least 0 | +0.027 ns | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 1,821 pins over slew at ss (worst 4.03 ns), 40 over capacitance | missed, open |
| clock slew | 150 ps at tt | 258 ps at 18 `ring_clk` pins | missed, open |
| clock insertion delay at ss | 3.5 ns | 5.13 ns (extracted) | missed, open |
| clock skew at ss | 0.6 ns | 0.76 ns (extracted) | missed, open |
| port registers near the mean arrival | 0.5 ns | 0.36 ns | met |
| static IR drop per rail at ss | 3% | 0.48% at 105.4 mW | met |
| cells (synthesis) | 76,000 ceiling | 39,768 and 10 macros | met |
| outline | 3:2 at 45% | core 2,773.34 x 1,849.60 um at 45.0%, 52.1% after routing | met |
| routing (met1 to met4), opens and shorts | none | 0 markers, no open or short | met |
| antennas | none | 6 nets (2,275 before the diodes) | missed, open |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | met |
| DRC | clean | no marker (kit deck, 48 minutes; density not checked) | met |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | met |
| scan shift, 17 chains | every bit | every bit, 17 chains | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100% (30 of 30), 100% (20 of 20) | met |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | met |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size and its freeze, the constraints of both modes, synthesis, floorplan, power grid, placement, scan stitching of 17 chains, a designed clock tree, global and detailed routing with no router marker, repair and antenna diodes on the routed database, fill, GDS, the hand-off views, and the CI checks below. Of the sign-off checks, lock, design, bench, coverage, mutants, gatesim, size, structure, equivalence, RTL match, crossings, placement, macros, grid, routing, power, IR, DRC, LVS, parasitics, corners, sdc, constrained, exceptions and goals pass. Nothing is signed off.

Open, each with its figure and cause in `signoff/pending`: setup at ss (two endpoints of the ring's register read of `ROOT`), slew and capacitance, the `ring_clk` slew at 18 pins, 6 antenna nets, and clock insertion delay and skew. A whole `make signoff` from a clean checkout has not finished, so issue 3 stays open.

The fourth pass changed the flow for each of these. The `ring_clk` port buffer now stands at its pin (legalization had moved it 570 um), far sinks of a clock leaf get a buffer of their own, and antenna diodes go in a stage of their own ahead of the repair on the routed database, so that repair sees their load. Its clean build reached the antenna stage (8 antenna nets left, 3,751 slew misses and setup -0.207 ns for the repair to fix). The eco stage's repair at 20% margins then touched 4,963 cells, and the global router's incremental step over the 12,032 rerouted nets took 73 minutes. At 10%, on a copy of the same database, it rerouted 5,488 nets in under eight minutes, and the margins are back at 10%. That copy was still in the eco stage's detailed route at this landing, so the whole sign-off run is the next item. Probes of the clock tree builder's settings moved the latest arrival by less than 0.1 ns, so the 3.5 ns insertion limit needs a tree of another shape.

The mutant that survived the third pass (a stuck bit of level 4 bank 0's forwarding read address) is caught by the neighbours run, which reads the words one address bit away from each table write in every macro.

The third pass's database was built by `make gds` in a second checkout of `9918d66`, started from the first checkout's scan database of the same RTL and scripts after a first clock tree with a `clkbuf_16` at the `ring_clk` pin had been routed and dropped. The run record says what ran where.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make check-clock`.

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. From a clean checkout on 15 cores, the fourth pass reached the end of the antenna stage in about three hours and twenty minutes, counting two restarts of that stage.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model, bench, SRAM simulation model, scan and four-state benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | kit view script, synthesis settings and the OpenROAD stages |
| `floorplan/` | pin orders |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs that show the project's checks failing |
