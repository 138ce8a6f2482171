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

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size and its freeze, the constraints of both modes, synthesis, floorplan, power grid, placement, scan stitching of 17 chains, a designed clock tree, global and detailed routing with no router marker, antenna diodes and repair on the routed database, fill, GDS, the hand-off views, a whole `make signoff` from a clean checkout, and the CI checks below. Of the sign-off checks, lock, design, size, structure, bench, equivalence, coverage, crossings, grid, macros, placement, mutants, parasitics, corners, gatesim, power, routing, IR, RTL match, exceptions, constrained, sdc, LVS, DRC and goals pass, and every item of the clocks check passes. Nothing is signed off: the run ended `SIGNOFF FAIL vtu (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical`, where clocks failed only on the pending row for the `ring_clk` slew, which this landing removes.

Open, each with its figure and cause in `signoff/pending`: setup at ss (three endpoints of the ring's register read of `ROOT`), slew and capacitance, 4 antenna nets, and clock insertion delay and skew. Also open, outside the sign-off checks: the global route ends with 408 congested gcells in the root's register file (after ten rounds; the detailed router clears them, with no marker), where the plan asks for none.

The repair on the routed database is the cause of the setup, slew and capacitance misses. Once repair_design had changed a net, the timer read that net without parasitics, so repair left `clkbuf_1` repeaters beside their drivers on 0.2 pF wires (3.81 ns of slew behind `u_root/wire13056`) and found no setup miss. From `70e412c` the eco stage estimates every net from placement and reads the antenna stage's extraction over it. Run on a copy of this build from the same antenna database, with `signoff run --only slack,electrical,antenna,routing,clocks`, it read setup +0.108 ns and hold +0.017 ns, 970 pins over slew at ss (326 of them clock pins), 3 macro output pins a little over capacitance and 2 antenna nets; those figures are not in the table, since no single commit rebuilds them. The eco stage of `c721beb` also takes the wires off the reset nets before its global route: every stop of the detailed router on a pin without an access point had been on a reset pin, and a run that restarted after such a stop kept 11,536 markers to its last pass.

The clock tree is about 1.7 ns too deep. Its upper nets carried up to 0.57 pF, so stages took 0.5 to 0.8 ns at ss, and two stages at the channel only passed the clock on. `669a5a4` splits each tree net over 0.15 pF (estimated, times the 1.7 that extraction shows) among clones of its driver and drops the two stages. Routed on a copy of this build, it read 4.61 ns of insertion with the detailed-route extraction, against 5.21 ns for the tree of this run at the same stage, but 1.08 ns of spread against 0.87 ns, since the split comes after the tree builder's balancing; setup there was +0.29 ns against -0.24 ns. A balancing step after the split and a shallower gated branch, which the register branch waits for with two balancing stages, are the next changes.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops, and the floorplan keeps the frozen outline (`620fe72`).

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets and the kit view), `signoff run --only lock,design,bench,coverage,mutants`, `signoff run --early` on the placed database, and the four-state reset check. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make check-clock`.

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. From a clean checkout on 15 cores, the fourth pass reached the end of the antenna stage in about three hours and twenty minutes, counting two restarts of that stage; the eco stage took 57 minutes, fill, extraction and GDS about 6, and the sign-off steps side by side 47, with DRC last.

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
