# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is the final database of the release build (`build/flow/final.png`, written by `flow/finish.tcl`).

## Targets and results

Figures come from the release build of the eighth pass: `make signoff` at `1361dea` from an empty `build/` in a clean clone beside the project's locked files, through every stage, the views, `signoff run signoff/vtu.toml --record` (which wrote `runs/signoff.csv`) and the project's own checks. The eighth pass's run record gives each stage. Clock insertion and skew come from `scripts/clock_report.tcl` with the final extraction at ss. Every timing figure of a path that starts or ends at a macro is an estimate, since the SRAM macro has a typical Liberty view only (read at every corner with twice the cells' derate). So are the power and IR figures, which take the macros' power from that view.

| Target | Limit | Measured | State |
|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | met (bench) |
| setup at ss_100C_1v60 | slack at least 0 | +0.646 ns, both modes (macro paths estimated) | met |
| hold at ff_n40C_1v95 | slack at least 0 | +0.087 ns (macro paths estimated) | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 0 pins over at any corner (worst 0.490 ns at ss, 0.318 ns at tt), none over capacitance or fanout | met |
| clock slew | 150 ps at tt | 141.3 ps, 0 of 12,720 clock pins over | met |
| clock insertion delay at ss | 3.5 ns | 3.215 ns (extracted) | met (own script) |
| clock skew at ss | 0.6 ns | 0.530 ns (extracted) | met (own script) |
| port registers near the mean arrival | 0.5 ns | 0.277 ns from the mean of 2.785 ns at ss, 0 of 1,269 over | met |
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

The run ended `SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record` at 18:24 on 22 December. The lock check compared the project's copies with the locked files beside the clone and passed 2 of 2 items. The project's own steps ended `signoff: 7 passed, 0 failed` (views, the sign-off command's run, scan shift, four-state reset, clock report, kit view and floorplan). `signoff run signoff/vtu.toml --release --out build/signoff/release` then ran on the same build, beside the sign-off steps, and ended `SIGNOFF PASS vtu: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the release bars and the record check (19 of 19 figures of `runs/signoff.csv`).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, a floorplan fixed at the frozen outline, power grid, placement, scan stitching of 17 chains, a designed clock tree with every sink below the same eight stages, global and detailed routing with no router marker, antenna diodes, repair on the routed database with a last step-up of the drivers that the extraction still shows over a limit, fill, GDS, the hand-off views with plain SDC for each mode, integration notes, and the CI checks below. In the release build every sign-off check passed and the pending list is empty: the block is signed off by the installed `signoff` command.

Open, outside the sign-off checks:

- The global route ends with congested gcells in the header boxes that the root's cells overlap (287 before its repair, as in the fifth to eighth passes), where the plan asks for none. Four placement variants did not clear it (the fifth pass's run record). The last slew misses of the seventh pass sat on nets that detour through them.
- Two mutants survive the bench (a lane-B capture of the port table in the empty position of a write slot, and the core's copy of the held request on every cycle while the synchronized toggle is 1). Neither can be told apart from the design at the ports; the fifth pass's run record gives the reasoning.
- Release 1.1 is not signed off yet (see below): its ECO stage and checks ran on this session's build of release 1.0, and the release build of both configurations from a clean checkout has not run.
- Release 1.0's ring-reset race stays in that release. Release 1.1 closes it in RTL: `make reset-race` passes on the patched RTL and `make reset-race-released` shows the released RTL applying a write of 0 to `CONTROL` (both in CI). The bench runs on RTL with the reset brought to each group of flops at its own instant and first-stage flops forced to resolve late where the case needs it; no timed simulation of the ECO's final netlist has been run.
- The answer toggle of release 1.1 leaves one `clk` edge after its word, so every read answer takes one `clk` cycle longer than in release 1.0. At the nominal clocks the specification's figures still hold (a write leaves the crossing within 3 `ring_clk` cycles with 6.7 ns to spare, a read answers within 8). The informal 1.0 runs that found late answers above about 21.7 MHz were not repeated, and the threshold is lower by about one `clk` period's share.
- 396 `buf_4` cells drive nets with no load. Their source was traced in the final netlist of the seventh pass: 392 sit on the input window bits (196 in each lane, the 256 bits less the 60 that the key builder reads), since each header pipe passes its first stage's window out through its `input_window` port and, with the units' hierarchy kept through synthesis, the flow's pass-through buffering (`insbuf`) buffers that port; the other 4 sit on the first and second trie levels' unread `mac_based` outputs. They were not removed, since the fix changes the netlist.
- During this session's rebuild, the release 1.0 eco stage left three 900-byte files with unreadable names in the checkout's top folder (at three times during its run). They were deleted before their content was read, and their source was not traced.
- `duplicates` still lists five short pairs in `flow/` (the supply-pin check of the placement and scan stages, the corner library reads of the repair stage, and three of the same shape). Against the release 1.0 documents' commit (`duplicates --change --base 196ceaa`) it lists 20 more pairs with a side in release 1.1's additions, mostly the reset-race bench's port lists and sweep loops beside the other benches, the kit-model preamble that `scripts/reset_race.sh` shares with the hazard and four-state scripts, and the two make targets that run the bench on an edited copy. They were not merged.
- DRT-1010 (wires read as diagonal when a new session reroutes the final database) was not met by release 1.1's ECO route, which reroutes every net that it touches from removed wires, nor in its trials on the route stage's database. Its cause was not found: the final database holds no diagonal segment by its own wire decoder, and the pattern that the seventh pass's run record named (a later path starting on an extended point) is in 521 nets of the route stage's database without stopping the router. The ECO run record gives the trials.

## Release 1.0

Release 1.0 is the commit that carries this section. Its RTL, constraints, flow scripts and pending list are those of `1361dea`, at which the release build ran from its first stage to its last. The commits after it add the hazard bench with its make targets and CI step, Icarus Verilog in CI's install list, and documents, the run record and `runs/signoff.csv`, which that run wrote. The Makefile gains only the two hazard targets, and no flow stage, constraint or sign-off input changed. It replaces the seventh pass's landing (`dba905d`), which carried this section with that build's figures and was not signed off. The block is signed off: `make signoff` ended `SIGNOFF PASS` with every own check passing, and `signoff run --release` passed with nothing open.

The hand-off is what `make views` builds into `build/views` from the final database: the GDS, a LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in a session of its own, without the ports' driving cells), the final netlist, SPEF at the three corners, plain SDC of the functional and shift modes, the pin orders and the kit view script. The integration notes describe each view, the block's placement, power, clocks, resets and test, and what a chip team meets when it loads them. No view is committed. `make signoff` rebuilds them, with everything else, from the committed files in about five hours on 15 cores.

## Release 1.1

Release 1.1 closes release 1.0's ring-reset race as a functional ECO on the released database. `rtl/` and every flow stage of release 1.0 stay as they are, so `make` still builds the released database. The RTL change is `eco/ring_reset.patch`, and the bench change for its moved reset windows is `eco/bench.patch`; `make eco-rtl` applies both to copies in `build/eco`. Each reset now reaches the other domain's end of the crossing only as a level sampled by two plain flops of that domain, the crossing has no asynchronous clear from the other domain, and the answer toggle leaves one `clk` edge after its word. The interface chapter gives the reset outcomes at every instant and the reset-domain rule, the design review lists the four findings of the review of the patch (R24 to R27), and `runs/ring_eco.rst` is the run record.

The ECO stage (`make eco-stage`: `flow/ring_eco.tcl`, `flow/ring_eco_neighbours.py`, `flow/ring_eco_route.tcl`) reads the released final database, adds 16 cells, removes one gate, renames the released answer flop, places the new cells with every released cell locked, and reroutes the changed nets, the nets whose wires cross a new cell, the reset nets and the clock trunks. The released finish, extraction, GDS and view scripts then run unchanged on its database (`make eco-views`). `signoff/vtu_ring_eco.toml` includes the same locked limits, takes the patched copy's netlist as the synthesis netlist for equivalence, and has a frozen table against the released database. `make signoff` builds release 1.0, then the ECO, and runs both configurations and each design's own checks side by side.

Release 1.1 is not signed off yet. Its ECO stage and checks ran this session on the release 1.0 database that `make final` rebuilt from an empty `build/`, started at `196ceaa` (its flow timing equals the release build's: setup +0.646 ns at ss, hold +0.108 ns at ff). Two ECO databases were judged:

| Check | First ECO database (`0591aa2`) | Second ECO database (`7882196`, run in a clean clone of that commit beside the first) |
|---|---|---|
| signoff checks run | all | all but bench, coverage, mutants, gatesim, rtl, drc and lvs, which the stage does not change between the two |
| verdict | `SIGNOFF FAIL`: 29 passed; failed electrical (8 pins over the 0.5 ns slew limit at ss, worst 1.063 ns, on the two run levels that cross the die) and record (no row for the ECO yet) | `SIGNOFF FAIL`: 22 passed; goals failed only on the three bench figures, since the bench was left out of the run |
| setup at ss, hold at ff | +0.601 ns, +0.077 ns | +0.579 ns, +0.082 ns |
| slew | 8 pins over | none over |
| DRC, LVS | clean, clean (10 of 10) | not run |
| equivalence with the patched copy's netlist, RTL match, crossings, structure | pass | pass (RTL match not run) |
| frozen against the released database | pass: 17 cells added, 2 removed, 0 resized, 0 moved, 241 nets rerouted | pass: 19 added, 2 removed, 0 resized, 0 moved, 243 rerouted |
| IR drop, power | 0.48%, 104.94 mW | 0.48%, 104.94 mW |
| clock insertion and skew at ss (own clock report) | 3.289 ns, 0.556 ns | 3.316 ns, 0.577 ns |
| scan shift, 17 chains, kit view, floorplan | pass | scan shift pass (the rest not run) |

The fix between the two is a buffer at the driver of each run level that crosses the die (`7882196`). The release build (`make signoff` from a clean checkout, both configurations side by side), `signoff run signoff/vtu_ring_eco.toml --record` and `--release` on its ECO are still to run, and start the next session.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um, which the floorplan stage sets as fixed figures (`620fe72`). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets, the frozen outline with a case that must fail it, and the kit view), `signoff run --only lock,design,bench,coverage,mutants` on both configurations (release 1.0 and the patched copy of release 1.1, side by side), `signoff run --early` on the placed database, the four-state reset check and the hazard bench on both designs, and the reset-race bench: on the patched copy (`make reset-race`), on the released RTL, where it must find the race (`make reset-race-released`), and on the patched copy without the core_run echo and without the answer sender flop, where it must fail (`make reset-race-echo-case`, `make reset-race-sender-case`), and the write-burst bench: on the patched copy (`make write-burst`, back-to-back XAT writes at four clock pairs, none may be lost), on the released RTL, where it must find lost writes (`make write-burst-released`), and with each check's expectation made wrong (`make write-burst-case`). Local CI from a clean clone with an empty HOME took 16 minutes beside a flow run. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (clock balance and repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make hazard` (resets against a request in the crossing, back-to-back writes and resets on clock edges), `make check-clock`, `make eco-rtl` (the patched copies of `rtl/` and `tb/` in `build/eco`), `make eco-synth`, `make eco-stage`, `make eco-final`, `make eco-gds` and `make eco-views` (release 1.1's ECO on the released final database, into `build/eco`), `make hazard-eco`, `make xcheck-eco`, `make reset-race-case` (each check of the reset-race bench on a wrong expectation from `tests/cases/reset_race_wrong_expectations`), `make hazard-eco-case`, `make eco-scan-case` (the scan-shift check on the ECO database with release 1.0's chain list, which must fail), and the cases that must make the own checks fail (`make check-clock-case`, `make check-clock-split-case`, `make check-floorplan-case`, and `make hazard-case`, which runs the hazard bench once for each line of `tests/cases/hazard_wrong_expectations` with that check's expectation made wrong).

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. On 15 cores the release build took 30 minutes from synthesis to the scan stage, 3 for the tree, 17 for global route with its repair, 26 for detailed route, 59 for the antenna stage, 118 for the eco stage, 8 for fill, extraction and GDS, and 52 for the sign-off steps side by side, with DRC last: 5 hours 13 minutes in all.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | release 1.1: the RTL and bench patches on copies of `rtl/` and `tb/`, and the patched copy's design file |
| `tb/` | reference model, bench, SRAM simulation model, scan, four-state, hazard, reset-race and write-burst benches |
| `constraints/` | SDC of the `func` and `shift` modes, and release 1.1's, which add the handshake toggle bounds |
| `flow/` | kit view script, synthesis settings, the OpenROAD stages, release 1.1's ECO stage and the hand-off views |
| `floorplan/` | pin orders |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations of both releases, the locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review |
| `runs/` | table of runs and their records |
| `tests/cases/` | inputs that show the project's checks failing |
