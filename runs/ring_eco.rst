Release 1.1: the ring-reset and write-crossing ECO
==================================================

Release 1.0 cleared the core end of the ring crossing from ``ring_rst_n`` without a clock, while the registers that a request writes are reset by ``rst_n`` only, and cleared the ring node's request state from ``rst_n`` in the same way. A clear that reached some of those flops before a clock edge and others after it could apply a register or table write with part of its address or data cleared, or complete a read with a stale answer. Release 1.0 also loses back-to-back XAT writes at ordinary clock offsets (below). Release 1.1 closes both as one functional ECO on the released final database. ``rtl/`` stays as released, the changes are the patches ``eco/ring_reset.patch`` and ``eco/write_crossing.patch`` that ``make eco-rtl`` applies to a copy, and the ECO database has its own sign-off configuration, ``signoff/vtu_ring_eco.toml``.

Fault on the released RTL
-------------------------

``make reset-race-released`` runs the reset-race bench (``tb/vtu_reset_race_tb.sv``) on the released ``rtl/``. The bench brings each reset to each group of flops that it clears asynchronously at its own instant, 50 ps either side of each edge of the receiving clock, and sweeps that instant in quarter cycles across a register write, a table write and a register and table read. On the released RTL it reports the race, among others:

.. code-block:: text

   MISS others at 123226.161 ns: ring reset at 3.00 clk cycles from the first clk edge after word 3, held_address and held_data early, the rest late, write to 0205 <- 00ab055b: registers or table words changed by no whole request: CONTROL 00000001 -> 00000000 (expected 00000001);
   MISS answer at 105985.299 ns: core reset at 1.00 ring_clk cycles from the ring_clk edge that takes word 3, answer synchronizer early, the rest late, read of 1a40: the read completed with 003cff96, while 1a40 held 1c3ce396

The first is the race itself: with the held address and data cleared just before the apply edge and the seen toggle just after it, the core writes 0 to ``CONTROL`` (clearing ``ENABLE``) and counts the write. The second is the mirror case on the ring side. ``make reset-race`` runs the same bench on the patched copy and passes, and CI runs both.

Write loss on the released RTL
------------------------------

The table port held an XAT access for 15 ``clk`` cycles, exactly one four-word frame at the nominal clocks. With ``ring_clk`` slightly fast against ``clk``, requests queued behind the port, a write that waited one cycle was answered after the ``ring_clk`` edge two cycles after its word 3, and the ring node dropped the next frame at its word 3 after giving it status 1. ``make write-burst-released`` runs the write-burst bench (``tb/vtu_write_burst_tb.sv``, XAT write frames back to back, every status checked, then ``WRITE_COUNT`` and every XAT word read back) on the released ``rtl/``. The same bench ran on the patched copy with the reset patch alone, which sends the answer one edge later:

.. list-table::
   :header-rows: 1

   * - ``clk`` / ``ring_clk`` (ns), frames
     - lost, ``rtl/``
     - lost, reset patch alone
     - lost, both patches
   * - 13.3347 / 50.000, 16,000
     - 12
     - 24
     - 0
   * - 13.3333 / 49.9975, 16,000
     - 5
     - 11
     - 0
   * - 13.3347 / 49.9975, 16,000
     - 18
     - 36
     - 0
   * - 13.3347 / 49.5, 8,000
     - 605
     - 1,211
     - 0

.. code-block:: text

   MISS write_count after frame 15999: WRITE_COUNT 0x00003e6e, expected 0x3e80, short by 18
   MISS readback frame 15832 taken at 3167147.936 ns: XAT word 0xd8 reads 0xc3273cd8, expected 0xc2273dd8, it holds the data of frame 15576

Every lost write had status 1. On the patched copy the bench lost nothing at 47 to 49 ns either, and lost writes from 46 ns (8% fast), where four ``ring_clk`` periods fall below the port's 14 ``clk`` cycles.

Change
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``vtu_config``
     - The crossing (request synchronizer, seen toggle, held request, answer state, ``table_issued``) has no asynchronous reset. ``crossing_run`` is the AND of three levels, each sampled by two plain ``clk`` flops: the core's synchronized reset, the ``clk`` copy of the ring reset, and the ring node's ``core_run``. It qualifies the access decode, and while it is low the answer state follows the request synchronizer and ``table_issued`` is cleared, so a request in the crossing is dropped. The answer toggle leaves one ``clk`` edge after its word (``answer_state`` to ``answer_toggle``).
   * - ``vtu_ring_node``
     - The handshake is cleared by the ring reset only. ``core_run`` samples the ring copy of the core reset in two plain ``ring_clk`` flops. It refuses frames, qualifies posting and completion, and clears pending.
   * - ``vtu``
     - ``core_run`` of the ring node goes to the configuration unit.
   * - ``vtu_config`` (write crossing)
     - A table write is answered at its decode. ``write_waiting`` then asks the table port for its slot until the slot edge and holds ``request_seen`` and the held request, so the next request stays in the crossing. ``crossing_run`` low clears it.
   * - ``vtu_table_port`` (write crossing)
     - An access starts in the cycle that ends the one before (``done``), and the held access is loaded at the slot edge (``table_taken``), since the written word is still forwarded to lane A in the cycle after ``done``. An XAT write takes 14 ``clk`` cycles.

The review before the ECO stage found R24 to R27 (``doc/design_review.rst``). R24, an accepted write lost after a short core reset, was fixed in the patch by the third level of ``crossing_run``; the other three changed the specification.

ECO stage
---------

The stage reads the database that ``make signoff`` builds for release 1.0 (``build/flow/final.odb``) and writes ``build/eco/flow/eco.odb``. Its steps:

1. ``flow/ring_eco.tcl`` takes the fill out and edits the netlist. Where a register's next-state function changed, the patched copy's netlist (synthesised with the released settings into ``build/eco/flow/synth/vtu.v``) differs from the released one only at the nets that the patch names, so the stage makes those edits rather than copying whole cones: the crossing's clear gate becomes a tie cell, which holds the old reset tree high; six run flops and an AND3 make ``crossing_run``; an AND2 qualifies the access decode at the XOR of the seen toggle and the answer; the released answer flop becomes ``answer_state`` with a MUX2 ahead of it, and a new flop sends it; an AND2 clears ``table_issued``; in the ring node two run flops drive the status gates, an AND2 qualifies the not-outstanding net that enables posting and completion, and an AND2 clears pending. For the write crossing it adds ``write_waiting`` with its next-state gates (AND2B, NAND2B, AND2), an OR2 that keeps the table request up while a write waits, a NAND2 that answers a decoded table write in place of the released taken term, a MUX2 that holds ``request_seen`` and an AND2B that holds the held request's enable; in the table port it replaces the start gate by an O21AI that also starts on ``done`` (a new NAND2), moves the held access's enable tree from the start to an OR2 of the taken decode, and adds a NAND2B that sets the counter's bit 0 on every start. Every new flop is an ``sdfxtp_1`` on the clock and scan enable of its neighbour, and the stage stitches the configuration unit's eight after ``request_seen`` in chain 8 and the ring node's two after ``pending`` in chain 16, and writes the ECO's chain list (``build/eco/flow/scan_chains.txt``). It places the 31 new cells (with a buffer on ``table_taken``) with every other cell locked, checks that no released cell moved, and writes ``eco_placed.odb``.
2. ``flow/ring_eco_neighbours.py`` lists the nets whose li1 or met1 wires cross a new cell.
3. ``flow/ring_eco_route.tcl`` removes the wires of the changed and crossing nets, routes them, repairs antennas on them, and writes ``eco.odb``. ``flow/finish.tcl``, ``flow/extract.tcl``, ``flow/stream.py`` and ``flow/views.tcl`` then run unchanged on it, from ``build/eco/root``, whose ``build/`` points at the ECO's outputs.

Goals
-----

The goals of ``signoff/vtu_ring_eco.toml`` were set from the patches before each release build. The reset patch adds 18 cells and removes one gate, the write-crossing patch adds 12 and removes the table port's start gate, and the released answer flop takes the name ``answer_state``, which the frozen check counts as one cell removed and one added: 31 added and 3 removed, with up to a handful of antenna diodes, so at most 40 added and 5 removed. Nothing is resized or moved. The edits change 60 nets, the route step also unroutes about 100 reset nets and the 3 clock trunks, and the first two ECO databases rerouted 40 to 50 crossing nets beside 29 changed ones, so at most 400 rerouted (300 before the write-crossing patch).

Route
-----

Three trials on the released route stage's database (``build/flow/route.odb``, in scratch folders) set the route step before it ran on the final database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - a detailed route after rerouting one net of the released design, no edit
     - stopped on DRT-1231 at ``u_config/matcher_type[97]`` RESET_B; 7 markers at 30% of the first pass, most of them same-net spacing on the met3 wires of the clock trunks (``clk_root_1_out``, ``clk_root_2_out``, ``net1``), which the route stage had left with none
   * - the edits, the changed nets rerouted after the global route, retries on DRT-1231
     - three stops on DRT-1231, each on an sdfrbp RESET_B pin, then 215 markers after 30 passes, most of them shorts between the new cells or changed nets and released wires
   * - the same with the crossing nets rerouted too
     - 272 markers after 30 passes
   * - the changed, crossing and reset nets unrouted ahead of the global route, with an empty incremental step after it
     - no stop, no marker after six passes

In the release build the route step unrouted 99 reset nets, the 3 clock trunks and 112 changed or crossing nets (214 in all), and the detailed router went from 2,165 markers to none, with no stop and no antenna violation. With the reset patch alone it had unrouted 100 reset nets, the 3 clock trunks and 58 changed or crossing nets (161 in all). The detailed router went from 2,060 markers to none in four passes, with no stop on DRT-1231 or DRT-1010. One antenna round placed 4 diodes and routed them with no marker. The step took about 17 minutes on 8 threads, most of it in the global route and the two detailed routes.

A first run on the final database took the clock trunk rule off for the route instead of rerouting the trunks. The router then rerouted parts of the trunks at the default width (``clk_root_2_out`` went from 905 to 760 um), the ``clk`` arrival at the launch flop of the worst hold path fell from 1.001 to 0.901 ns at ff, and hold dropped to +0.003 ns in the flow's timing. That database was discarded, and the route step now reroutes the trunks under their rule, as the released eco stage does.

DRT-1010
--------

No detailed route of this work, on the route stage's database or on the final one, stopped on a wire read as diagonal. A scan of every wire of the final database with the database's own wire decoder found no diagonal segment. The seventh pass's run record found the reported segment joining the first point of a path that carries an extension to a point of another path of the same net; 521 nets of the route stage's database hold a later path that starts on an extended point, and none of them stopped the router. The cause was therefore not found. The ECO's route starts from wires that it removed itself for every net it reroutes, and it met no DRT-1010.

Timing of the first ECO database (reset patch alone)
----------------------------------------------------

From the flow's own extraction (``build/eco/flow/final_func.rpt`` and ``final_shift.rpt``), against the released database built in the same session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 database
     - ECO database
   * - setup at ss, func
     - +0.646 ns
     - +0.601 ns
   * - hold at ff, func
     - +0.108 ns
     - +0.087 ns
   * - setup at ss, shift
     - +6.332 ns
     - +6.327 ns

The worst setup path of the ECO database ends at ``u_root/entries[988]`` D, a root register write, which now passes the access decode's new AND2.

Sign-off runs of the reset patch alone
--------------------------------------

``signoff run signoff/vtu_ring_eco.toml`` ran on the first ECO database (scripts of ``0591aa2``) and ended ``SIGNOFF FAIL vtu-ring-eco: 29 passed; failed: electrical, record``. Every check passed but two:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 518 s
           fail slew/func/ss_100C_1v60: 8 pins over; worst u_config/ring_run_sync[0]$_DFF_P_/D 1.063 ns (at most 0.5), u_ring_reset_core/_7_/Y 1.062 ns (at most 0.5)
   PASS  lvs          10 of 10 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 2550 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s

The eight pins sit on two nets that the patch draws across the die: the ``clk`` copy of the ring reset, from the reset synchronizer's ``nand2_1`` near the south pins to the first run flop beside the configuration unit, and ``core_run``, from a ``dfxtp_1`` in the ring node to the status gates and the configuration unit's first echo flop. ``7882196`` puts a ``buf_4`` beside each driver. The record check has no row for the ECO yet, since ``--record`` belongs to the release build. Frozen figures of that run: 17 cells added, 2 removed, none resized or moved, 241 nets rerouted, all within the goals.

The second ECO database (``7882196``) was built in a clean clone of that commit whose ``build/flow`` pointed at the same release 1.0 database, and judged with every check but bench, coverage, mutants, gatesim, rtl, drc and lvs, which take most of an hour together and which the buffers do not touch. It ended ``SIGNOFF FAIL vtu-ring-eco: 22 passed; failed: goals``, and the goals failed only on the bench's three figures, which a run without the bench does not measure. Electrical passed 19 of 19 items with no slew pin over, setup was +0.579 ns at ss and hold +0.082 ns at ff, IR drop 0.48%, and the frozen check passed with 19 cells added, 2 removed, none resized or moved and 243 nets rerouted.

Own checks on the ECO databases: scan shift through all 17 chains passed on both, the clock report gave 3.289 and 3.316 ns of insertion and 0.556 and 0.577 ns of skew at ss (limits 3.5 and 0.6 ns), and the kit view and floorplan checks passed on the first. The hand-off views were written from the first database and were not loaded in a chip-level check.

Release build
-------------

The release build runs ``make signoff`` (``scripts/signoff.sh``) in a clean clone beside the project's locked files, with an empty HOME. The last start, at ``8f4297a``, began from an empty ``build/``: ``make gds`` built release 1.0's stages in 2 hours 15 minutes on 15 cores (local CI ran beside it from about 6 to about 15 minutes into the build), and the sign-off steps of both releases took 43 minutes more. Its release 1.0 flow timing equals the release 1.0 build's: setup +0.646 ns at ss, hold +0.108 ns at ff, shift +6.332 ns. The earlier starts reused release 1.0's stages, built from an empty ``build/`` at ``9244160``, through the content stamps. The starts of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Fix
   * - ``c165f78``
     - the ECO's make and release 1.0's view step, side by side, both renamed ``build/flow/synth.hash.new``, and one stopped on the missing file
     - ``235dd85``: each stamp writes its new hash to a file of its own shell
   * - ``235dd85``
     - the ECO stage stopped at its own check of the taken-write gate, whose held-write input the released database buffers (the trial on the tree stage's database had no buffer there)
     - ``9b51829``: the check follows the net to its flop
   * - ``9b51829``
     - ECO stage with no router marker after four passes and no antenna; every own check passed; ``signoff run`` on the ECO failed electrical, 8 pins over the 0.5 ns slew limit at ss on two nets of the table port: ``table_taken`` (a ``nor2_1`` crossing to the configuration unit, 0.636 ns with the new load) and the new start gate's output (``o21ai_1`` into the ``inv_8`` of the held access's enable, 0.514 ns). Setup +0.593 ns at ss and hold +0.088 ns at ff in the flow's timing. The run was stopped before DRC.
     - ``79c5512``: a ``buf_4`` on ``table_taken`` at its driver and an ``o21ai_2`` start gate
   * - ``79c5512``
     - ECO stage with no router marker after four passes and no antenna violation; 32 cells added (the 31 new and the renamed answer flop), 3 removed, none resized or moved, 295 nets rerouted; ``SIGNOFF PASS`` for both configurations and every own check passing, ``signoff: 18 passed, 0 failed`` in 34 minutes; ``--release`` on the ECO passed
     - ``8f4297a``: the step that builds the ECO makes the patched copies of the RTL and of the bench before the ECO's checks start side by side
   * - ``8f4297a``
     - the release build, from an empty ``build/``: the same figures as the start before, to the last digit of every figure in the table below and of ``runs/signoff.csv``; ``SIGNOFF PASS`` for both configurations, ``signoff: 18 passed, 0 failed`` in 2 hours 58 minutes; ``--release`` on the ECO passed
     -

Release build figures
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 database
     - ECO database
   * - setup at ss (sign-off), func
     - +0.646 ns
     - +0.591 ns
   * - hold at ff (sign-off)
     - +0.087 ns
     - +0.078 ns
   * - setup at ss, shift (flow)
     - +6.332 ns
     - +6.330 ns
   * - clock insertion and skew at ss (own report)
     - 3.215 ns, 0.530 ns
     - 3.257 ns, 0.558 ns
   * - clock slew at tt
     - 141.3 ps
     - 145.4 ps
   * - power, IR drop
     - 104.93 mW, 0.48%
     - 104.95 mW, 0.48%
   * - flops in the chain list
     - 12,720
     - 12,730 (chain 8 792, chain 16 180)
   * - mutants, all and control draws
     - 100%, 90%
     - 100%, 85% (survivors 92, 95 and 104, README open list)

.. code-block:: text

   SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS vtu-ring-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: 18 passed, 0 failed
   SIGNOFF PASS vtu-ring-eco: 31 passed; not applicable: rebuilt, levels, faults      (--release)

The write-burst bench passed on the patched copy in the release build (56,000 frames, none lost), and ``make eco-scan-case`` failed the ECO database with release 1.0's chain list, as it must, naming the ten flops that the list lacks and the renamed answer flop.

Not run
-------

* A timed simulation of the ECO's final netlist. The benches run on RTL with ideal synchronizer flops, apart from the reset-race bench's forced late resolution.
* A chip-level load of release 1.1's views.
* The informal runs above the nominal ``ring_clk``, which found late read answers above about 21.7 MHz in release 1.0.
