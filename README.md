# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the routed and filled database of the second pass (`build/flow/final.png`, written by `flow/finish.tcl`), from the flow scripts at commit `f8d1ccb` with the routing changes of the next commit. The run record "Second pass: pins, header bands, placement density and clock tree" in `runs/` tells the story.

## Targets and results

Figures come from these runs. Bench, coverage and mutants: `signoff run --only lock,design,bench,coverage,mutants` on the second pass's sources. Layout, logic and timing: `signoff run --only layout`, `--only logic,gatesim` and `--only timing` on the second pass's routed database (`-D odb=build/flow/final_named.odb`, see the run record). Clock insertion and skew: `scripts/clock_report.tcl` with the flow's own extraction at ss. LVS: `signoff run --only decks`, whose DRC had not finished when the session's runs ended.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | func -1.075 ns at 2 of 26,143 endpoints, shift met | missed, open |
| hold at ff_n40C_1v95 | slack at least 0 | +0.020 ns | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 3,128 pins over slew at ss (worst 2.31 ns) | missed, open |
| clock insertion delay at ss | 3.5 ns | 4.63 ns (extracted) | missed, open |
| clock skew at ss | 0.6 ns | 0.89 ns (extracted) | missed, open |
| static IR drop per rail at ss | 3% | 0.49% VDD, 0.48% VSS at 105.4 mW | met |
| cells (synthesis) | 76,000 ceiling | 39,334 with the 10 macros | met |
| outline | 3:2 at 45% | core 2,771.5 x 1,846.9 um at 45.0%, 51.8% after routing | met |
| routing (met1 to met4), opens and shorts | none | 0 markers after 9 passes, no open or short | met |
| antennas | none | 2,302 nets | missed, open |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | met |
| DRC | clean | not finished (deck at line 572 of 912 after 40 minutes) | open |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | met |
| scan shift, 17 chains | every bit | every bit, 17 chains | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100%, 100% | met |
| coverage | 90% lines and branches | 100% lines, 99.4% branches | met |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, floorplan, power grid, placement, scan stitching of 17 chains, a designed clock tree, global and detailed routing with no router marker, fill, GDS, the hand-off views, and the CI checks below. Of the sign-off checks run on the routed database, placement, macros, grid, routing, power, IR, size, structure, equivalence, RTL match, crossings, gatesim, parasitics, corners, sdc, constrained, exceptions and LVS pass. Nothing is signed off.

Open, each with its figure and cause in `signoff/pending`: setup at ss (two level-to-level endpoints), slew and capacitance, the `ring_clk` slew, antennas, clock insertion delay and skew, DRC (not finished), the sign-off record, and the RTL freeze. The root's register file and the config registers beside it leave global routing about 1,000 gcells over capacity, mostly on the two horizontal layers, and that congestion is behind the setup, slew and antenna misses. The next pass needs a post-route repair stage, antenna repair that does not reroute through the global router, and a placement of the root that keeps it off the level-to-level routes.

This pass's database was built partly by hand, which the run record states: the detailed-routing half of `flow/route.tcl` was run directly after its antenna rounds were taken out, and the clock buffers' output nets were renamed afterwards by `flow/rename_nets.tcl`, since they shared their drivers' names and Yosys could not read the netlist. `flow/cts.tcl` now names them so itself. A clean `make signoff` has not been run on this commit.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off and the project's own checks), `make bench`, `make xcheck`, `make check-clock`.

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router takes 14 threads, the other stages 8.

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
