# Mahaweli-VTU

The VTU is the ingress VLAN classification and tag translation block of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. Two lanes each take one 256-bit header window per 75 MHz clock, classify the frame by its outer VID and source OUI (a fixed-stride multibit trie in flops and four SRAM levels), its Ethertype and its ingress port, and return the header with S-tags and C-tags pushed, popped or swapped, 15 cycles later. A 20 MHz register ring carries configuration and table writes. The block is closed flat as `vtu` on sky130hd with ten `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed vtu: ten macros in two rows, header delay line boxes as vertical stripes in the channel](doc/images/vtu_routed.png)

The picture is release 1.1's final database from the release build (`build/eco/flow/final.png`, written by `flow/finish.tcl`). Release 1.0's looks the same, since the ECO places its 31 cells among the released ones.

## Targets and results

Figures come from the release build: `make signoff` (`scripts/signoff.sh`) at `8f4297a` in a clean clone beside the project's locked files, from an empty `build/` and with an empty HOME. It built release 1.0's stages from the first (2 hours 15 minutes to GDS on 15 cores), then release 1.1's ECO from release 1.0's final database, ran `signoff run --record` on both configurations and every own check of each design, and ended `signoff: 18 passed, 0 failed` after 2 hours 58 minutes. The `--record` runs left `runs/signoff.csv` unchanged. The ECO's run record ("Release 1.1: the ring-reset and write-crossing ECO", section "Release build") gives the earlier starts. Clock insertion and skew come from `scripts/clock_report.tcl` with the final extraction at ss. Every timing figure of a path that starts or ends at a macro is an estimate, since the SRAM macro has a typical Liberty view only (read at every corner with twice the cells' derate). So are the power and IR figures, which take the macros' power from that view.

| Target | Limit | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| classifications per cycle (workload run) | 2.0 | 2.0 | 2.0 | met (bench) |
| latency, every frame | 15 cycles, no spread | 15 min, 15 max | 15 min, 15 max | met (bench) |
| accepted ring writes posted, back to back, clocks off nominal | every one | 5 to 18 of 16,000 lost | none of 56,000 lost | 1.1 met (own bench), 1.0 open |
| setup at ss_100C_1v60 | slack at least 0 | +0.646 ns | +0.591 ns | met |
| hold at ff_n40C_1v95 | slack at least 0 | +0.087 ns | +0.078 ns | met |
| slew, capacitance, fanout | Liberty and 0.5 ns | 0 pins over | 0 pins over | met |
| clock slew | 150 ps at tt | 141.3 ps | 145.4 ps | met |
| clock insertion delay at ss | 3.5 ns | 3.215 ns | 3.257 ns | met (own script) |
| clock skew at ss | 0.6 ns | 0.530 ns | 0.558 ns | met (own script) |
| port registers near the mean arrival | 0.5 ns | 0.277 ns | 0.288 ns | met |
| static IR drop per rail at ss | 3% | 0.48% at 104.93 mW | 0.48% at 104.95 mW | met (estimate) |
| cells (synthesis) | 38,000 planned, 1.5 times allowed | 39,990 and 10 macros | 39,929 (the patched copy) | met |
| outline | 3:2 at 45% | core 2,773.34 x 1,849.60 um at 45.0% | the same | met |
| routing, opens and shorts | none | 0 markers | 0 markers | met |
| antennas | none | 0 nets | 0 nets | met |
| LVS | clean | clean (10 of 10 items, macros as black boxes) | clean (10 of 10) | met |
| DRC | clean | no marker (kit deck) | no marker | met |
| equivalence, RTL match, structure, crossings, gatesim | pass | pass | pass | met |
| frozen against release 1.0 | goals of the ECO | | 32 cells added, 3 removed, 0 resized, 0 moved, 295 nets rerouted | met |
| full scan, 17 chains | every flop, every bit | 12,720 flops | 12,730 flops, the ECO's list | met (own script) |
| four-state reset check | no unknown control output | 0 of 327 cycles | 0 of 327 cycles | met (own script) |
| no 512x32 in the kit view, netlist or layout | none | none | none | met (own script) |
| mutants | 85% of 30, 70% of 20 | 100%, 90% | 100%, 85% | met |
| coverage | 90% lines and branches | 100%, 99.5% | 100%, 99.5% | met |

Release 1.0's run ended `SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and release 1.1's `SIGNOFF PASS vtu-ring-eco: 30 passed; not applicable: rebuilt, levels, faults, record`. The lock check passed on both, with the limits file that gives 38,000 cells as the planned size. `signoff run signoff/vtu_ring_eco.toml --release --out build/signoff/release-eco` then ran on the same build and ended `SIGNOFF PASS vtu-ring-eco: 31 passed; not applicable: rebuilt, levels, faults`, with the release bars and the record check (19 of 19 figures of `runs/signoff.csv`).

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and bench, the RTL of every unit at full size, the constraints of both modes, synthesis, a floorplan fixed at the frozen outline, power grid, placement, scan stitching of 17 chains, a designed clock tree with every sink below the same eight stages, global and detailed routing with no router marker, antenna diodes, repair on the routed database, fill, GDS, the hand-off views with plain SDC for each mode, integration notes, and the CI checks below. Release 1.1, the functional ECO that closes release 1.0's ring-reset race and its loss of back-to-back writes, is closed the same way, with its own sign-off configuration. In the release build every sign-off check of both passed and the pending list is empty: both are signed off by the installed `signoff` command.

Open, outside the sign-off checks:

- Release 1.0 keeps its two faults, since it stays as released. A ring reset that falls within a `clk` cycle of the core's capture of a request can apply a wrong register write (`make reset-race-released`), and with `ring_clk` slightly fast against `clk` it silently drops some back-to-back write frames that it gave status 1 (`make write-burst-released`: 5 to 18 of 16,000 at offsets of 50 to 150 ppm, 605 of 8,000 with `ring_clk` 1% fast). Release 1.1 closes both in RTL; the integration notes give a master's workaround for release 1.0.
- Release 1.1's figures for the crossing hold while each clock is within 0.1% of its frequency and each handshake toggle path within 8 ns, which its constraints hold. Beyond about 6% (four `ring_clk` periods under 14 `clk` periods, outside the specification) the write-burst bench again finds writes lost without a busy status. The benches run with ideal synchronizer flops, apart from the reset-race bench's forced late resolution, and no timed simulation of the ECO's final netlist has been run.
- A read's answer in release 1.1 leaves one `clk` edge later than in release 1.0, and a table write's earlier (at its decode). The informal 1.0 runs that found late read answers above about 21.7 MHz of `ring_clk` were not repeated.
- The global route ends with congested gcells in the header boxes that the root's cells overlap (287 before its repair, as in the fifth to eighth passes), where the plan asks for none. Four placement variants did not clear it (the fifth pass's run record).
- Mutants that survive the benches: in release 1.0, a lane-B capture of the port table in the empty position of a write slot and the core's copy of the held request on every cycle while the synchronized toggle is 1 (the fifth pass's run record gives the reasoning). In release 1.1 three control mutants survive: the held request's enable stuck at 1, the same copy on every cycle, and the held table access loaded while `table_taken` is low. Each changes the design only when a table write waits for its slot, which needs four `ring_clk` periods shorter than 14 `clk` periods; a scratch test at 45 to 46 ns caught the last, but there the unmutated design also misses the bench's timing and loses writes, so it was not added.
- 396 `buf_4` cells drive nets with no load (392 on the input window bits that each header pipe passes out through its `input_window` port, 4 on two trie levels' unread `mac_based` outputs; the seventh pass traced them). They were not removed, since the fix changes the netlist.
- Release 1.0's eco stage (`flow/eco.tcl`) leaves 900-byte files with unreadable names in the checkout's top folder. They are the global router's congestion reports (each lists "violation type: Horizontal congestion" items), written while the stage's later `global_route -end_incremental` calls, which pass no report file, follow one that did, so the router appears to keep a stale file name. The name was not traced inside the tool. `flow/eco.tcl` is an input of release 1.0's stages and was not changed. The release build's clone held four such files after its run, each written during the eco stage.
- `duplicates` still lists five short pairs in `flow/`, 20 pairs with a side in release 1.1's reset change (`duplicates --change --base 196ceaa`), and 14 more from the write crossing (`--base 9244160`): the write-burst bench's port list and clock set-up beside the other benches, its script's kit-model preamble beside the reset-race script's, and the gate-adding blocks of `flow/ring_eco.tcl`. They were not merged.
- DRT-1010 (wires read as diagonal when a new session reroutes the final database) was not met by release 1.1's ECO route, which reroutes every net that it touches from removed wires. Its cause was not found (the ECO run record gives the trials).
- Release 1.1's hand-off views were written by the release build and were not loaded in a chip-level check.

## Release 1.0

Release 1.0's RTL, constraints, flow scripts and pending list are those of `1361dea`, at which its first release build ran from its first stage to its last. Its stages and their inputs are unchanged since, and this release build rebuilt its database from an empty `build/` with the same figures. The commits after `1361dea` add the hazard, reset-race and write-burst benches, release 1.1's patches, ECO stage, constraints and configuration, the stamps' own temporary files, the optional `CONSTRAINTS` setting of the timing and view scripts (release 1.0 reads its own SDC by default), the check that the chain list names every flop, the specification's limits file with 38,000 planned cells, and the step of `make signoff` that makes the patched copies before the ECO's checks.

The hand-off is what `make views` builds into `build/views` from the final database: the GDS, a LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (each written in a session of its own, without the ports' driving cells), the final netlist, SPEF at the three corners, plain SDC of the functional and shift modes, the pin orders and the kit view script. The integration notes describe each view, the block's placement, power, clocks, resets and test, and what a chip team meets when it loads them. No view is committed.

## Release 1.1

Release 1.1 is a functional ECO on release 1.0's final database. `rtl/` and every flow stage of release 1.0 stay as they are, so `make` still builds the released database. `make eco-rtl` applies the RTL patches `eco/ring_reset.patch` and `eco/write_crossing.patch`, and the bench patch `eco/bench.patch`, to copies in `build/eco`.

- The reset patch lets each reset reach the other domain's end of the crossing only as a level sampled by two plain flops of that domain, and sends the answer toggle one `clk` edge after its word (design review R24 to R27).
- The write-crossing patch answers a table write at its decode and holds it in the core, in `write_waiting`, until its slot edge, with the next request left in the crossing, and lets the table port start an access in the cycle that ends the one before, so an XAT write takes 14 `clk` cycles against the 15 that a ring frame lasts (R28).
- Release 1.1's constraints (`constraints/vtu_ring_eco_*.sdc`) read release 1.0's and hold each handshake toggle path to 8 ns, which the figures of the interface chapter need.

The ECO stage (`make eco-stage`: `flow/ring_eco.tcl`, `flow/ring_eco_neighbours.py`, `flow/ring_eco_route.tcl`) adds 31 cells, removes two gates, renames the released answer flop, makes each of its ten flops a scan flop stitched into a chain of its clock and writes its own chain list (R29), places the new cells with every released cell locked, and reroutes the changed nets, the nets whose wires cross a new cell, the reset nets and the clock trunks. The released finish, extraction, GDS and view scripts then run unchanged on its database (`make eco-views`, into `build/eco/views`). `signoff/vtu_ring_eco.toml` includes the same locked limits, takes the patched copy's netlist as the synthesis netlist for equivalence, and has a frozen table and goals against the released database. `make signoff` builds release 1.0, then the ECO, and runs both configurations and each design's own checks side by side, in 43 minutes once release 1.0's database is built.

Release 1.1's RTL patches, constraints, flow scripts and sign-off configuration are those of `79c5512`. The release build ran at `8f4297a`, whose other changes are documents, `runs/signoff.csv` (release 1.1's rows), the picture, a comment of the ECO configuration and `scripts/signoff.sh`, in which the step that builds the ECO also makes the patched copies of the RTL and of the bench before the ECO's checks start side by side. The commits after `8f4297a` change only documents.

## RTL freeze

The RTL was frozen at `6f67230`. Its netlist has 39,768 cells and 10 macros, with 392,772 um2 of cells by their Liberty areas (400,066 um2 by their LEF outlines, which the floorplan uses) and 1,907,126 um2 of macros. The plan's 45% rule and 3:2 outline then give a core of 2,773.34 by 1,849.60 um inside a die of 2,793.58 by 1,871.36 um, which the floorplan stage sets as fixed figures (`620fe72`). A later RTL change needs a reason from a report, a review or a failing test, named in its commit. One has landed: `10ae0a4` captures the ring's held request into core registers one cycle after its toggle leaves the synchronizer, for the setup miss of the fourth pass's slack report on the ring's register read of `ROOT`. Its netlist has 50 more flops.

## Building and testing

The test command, which CI runs:

    make ci

It runs the flow through global placement with its own checks (unconstrained endpoints, unmatched constraint names, illegal macros, floating supplies, floorplan targets, the frozen outline with a case that must fail it, and the kit view), `signoff run --only lock,design,bench,coverage,mutants` on both configurations (release 1.0 and the patched copy of release 1.1, side by side), `signoff run --early` on the placed database, the four-state reset check and the hazard bench on both designs, and the reset-race bench: on the patched copy (`make reset-race`), on the released RTL, where it must find the race (`make reset-race-released`), and on the patched copy without the core_run echo and without the answer sender flop, where it must fail (`make reset-race-echo-case`, `make reset-race-sender-case`), and the write-burst bench: on the patched copy (`make write-burst`, back-to-back XAT writes at four clock pairs, none may be lost), on the released RTL, where it must find lost writes (`make write-burst-released`), and with each check's expectation made wrong (`make write-burst-case`). Local CI from a clean clone of `8f4297a` with an empty HOME passed 15 of 15 steps in 10 minutes, beside the start of the release build. Other targets: `make place` (through timing repair), `make scan`, `make cts`, `make grt`, `make route`, `make antenna` (diodes on the routed database), `make eco` (clock balance and repair on the routed database), `make gds`, `make views`, `make signoff` (the flow to GDS, the views, the whole sign-off with `--record` and the project's own checks), `make bench`, `make xcheck`, `make hazard` (resets against a request in the crossing, back-to-back writes and resets on clock edges), `make check-clock`, `make eco-rtl` (the patched copies of `rtl/` and `tb/` in `build/eco`), `make eco-synth`, `make eco-stage`, `make eco-final`, `make eco-gds` and `make eco-views` (release 1.1's ECO on the released final database, into `build/eco`), `make hazard-eco`, `make xcheck-eco`, `make reset-race-case` (each check of the reset-race bench on a wrong expectation from `tests/cases/reset_race_wrong_expectations`), `make hazard-eco-case`, `make eco-scan-case` (the scan-shift check on the ECO database with release 1.0's chain list, which must fail), and the cases that must make the own checks fail (`make check-clock-case`, `make check-clock-split-case`, `make check-floorplan-case`, and `make hazard-case`, which runs the hazard bench once for each line of `tests/cases/hazard_wrong_expectations` with that check's expectation made wrong).

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sky130A kit in `$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `build/` holds everything that is built. The detailed router, the antenna stage and the repair stage take 14 threads, the other stages 8. The release build's durations are under Targets and results and Release 1.1. The eighth pass's run record gives longer stage times for the first release 1.0 build (4 hours 21 minutes from synthesis to GDS, against the release build's time to GDS under Targets and results); the difference was not looked into.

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
