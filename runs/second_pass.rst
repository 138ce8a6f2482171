Second pass: pins, header bands, placement density and clock tree
==================================================================

The first pass left global routing without overflow only with nearly every track given to the router, and detailed routing then left 99,000 to 128,000 markers after its first pass. Its clock tree reached 5.25 ns with 1.35 ns of skew. This pass changed the floorplan, the placement and the tree, and judged each change at placement or global route before routing.

Pins
----

The 690 east output pins and 554 west input pins were spread over the whole edge, so that the pins beside the macro rows reached the channel through the 67 um margin, where the first global route overflowed. They now stand within the channel's height, 1.3 um apart on met3 (about two tracks each).

Header delay line
-----------------

Each header stage's gate drives 275 to 290 flops. Left to the placer they spread over up to 1.0 x 0.8 mm, since the delay line's bits hang only on each other, and each gate needed three or four tree levels below it. Every stage's gate and flops are now packed after global placement into a box of their own, in one band a lane, one box every 173 um from the west edge in stage order. Fences stopped the placer with GPL-0305 (a step length of NaN), so the boxes are filled after global placement and legalization moves the other cells out.

The box height was set by global routing. Each stage passes 275 nets east through its band, and met3 is the only free horizontal layer.

.. list-table::
   :header-rows: 1

   * - Box height
     - Placement density
     - Global route overflow (probe, before repair)
     - Where
   * - 40 rows (109 um)
     - 0.5
     - 13,528 markers after 2 iterations
     - root and lane A band, x 500 to 1000 um
   * - 72 rows (196 um)
     - 0.5, routability-driven
     - 13,249 markers after 2 iterations
     - root and lane A band
   * - 72 rows
     - 0.3, routability-driven
     - 10,770 markers after 2 iterations
     - both bands, x 750 to 1750 um
   * - half the channel (143 rows, 390 um)
     - 0.3, routability-driven
     - 9,978 markers after 2 iterations
     - root, config and key builders, x 750 to 1250 um
   * - half the channel, met1 at 0.25
     - 0.3, routability-driven
     - 1,243 markers after 10 iterations
     -

The probes ran ``global_route -congestion_iterations 2`` (the last one 10) on the placed database with met1 to met4 at 0.45, 0.35, 0.15 and 0.1 unless stated, in a scratch folder. The probes on the globally placed database carry the unbuffered ``scan_en`` and reset nets, so they overstate the overflow, but they compare the variants among themselves. The remaining hot spot is the root's register file (64 entries of 16 bits with three 64-to-1 read muxes in 11,267 cells) with the config registers beside it, which routes mostly east and west. Met1 at 0.45 kept nearly half of the only other horizontal layer from the router, so it is now at 0.25.

Clock tree
----------

With the boxes, each gate's tree has two or three levels. The gates now hang on a tree of their own that the tree builder balances, from a gate root beside the channel root, in place of hand-placed group buffers and half-channel drivers: those drivers spanned up to 2 mm and took 0.9 to 1.0 ns a stage. Consecutive stages share one local buffer in 26 of 28 pairs. The macro clock pins, and the 1 to 21 registers that the tree builder hung on nets above the leaves, join the leaf whose driver is nearest. A trial that also moved late leaves one level up made the tree worse (90th percentile of the free registers from 4.20 to 4.53 ns), because the moved leaves lengthened the upper nets, and it was dropped.

.. list-table::
   :header-rows: 1

   * - Tree (ss, placement wire estimates)
     - Latest arrival (ns)
     - Skew (ns)
   * - first pass
     - 5.248
     - 1.347
   * - boxes of 40 rows, group buffers and half-channel drivers
     - 4.818
     - 0.733
   * - same placement, gate tree, macro pins and early registers on leaves
     - 4.429
     - 0.455
   * - half-channel bands, density 0.3
     - 4.329
     - 0.613

Both figures come from ``scripts/clock_report.tcl`` with placement wire estimates. The limits are 3.5 and 0.6 ns. Tree-builder settings were tried on the first of these placements (distance between buffers 150 and 600 um, branching-point distance 100 to 800 um, clusters of 50, two clustering levels, a fixed tree buffer): none shortened the free branch, and the longer distances made it 1.9 to 3.0 ns later. The tree has six buffer levels below the channel root at 0.35 to 0.45 ns each at ss, on top of 0.8 ns of trunk, so the insertion limit is not met by this structure.

Global route
------------

With met1 to met4 at 0.25, 0.35, 0.15 and 0.1, global routing on the clock-tree database left 2,257 overflow in 984 gcells after ten rounds (met1 1,251, met3 906, met2 95, met4 5), nearly all horizontal, at x 1,000 to 1,250 um across the channel, where the root, the config registers and both key builders meet. Usage was met1 50%, met2 48%, met3 40% and met4 19%, so the vertical layers have room that the east-west data flow cannot use. Rounds beyond ten took two minutes each while the count fell slowly, so the remainder goes to the detailed router.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            726636        365121           50.25%             6 /  1 / 1251
   met2            573318        277596           48.42%             1 /  2 / 95
   met3            538230        215907           40.11%             5 /  0 / 906
   met4            402079         74707           18.58%             1 /  1 /  5

On the global routes, setup at ss fell from +0.300 to -0.684 ns (3 endpoints, ``u_key_a`` from the stage 0 registers through the protocol matcher, with eight wire buffers in a row) and hold at ff to -0.013 ns. Repair with incremental global routing had not finished its first pass after 15 minutes, so repair now reads the global routes' parasitics once and the design is routed again after it.

Detailed route
--------------

The detailed router ran with 14 threads on the global routes above. It left 52,504 markers after the first pass, then 31,898, 29,799, 4,519, 493, 122, 16, 11, 11 and none after the ninth, in 38 minutes. A first attempt, stopped in its fourth pass, had followed the same counts. The antenna rounds after detailed routing were taken out before this run, because ``repair_antennas`` reroutes the diodes' nets with the global router's maze stage, which on the global routes had not finished one round in 15 minutes (``GlobalRouter::updateDirtyRoutes`` in ``mazeRouteMSMD``, seen with gdb). 2,302 nets break the antenna rule.

This stage was run by hand as ``ROUTE_STEPS=detail openroad flow/route.tcl``. Its change (the antenna rounds) came after ``grt.odb`` was written, and the global half of ``route.tcl`` was unchanged, so ``grt.odb`` was kept and the stamps touched. With extracted parasitics: ss setup -1.073 ns (TNS -1.250), ss hold +0.289 ns, ff hold +0.038 ns.

The clock tree script gave each buffer it placed and the buffer's output net one name (``clk_channel`` and three more). Yosys cannot read a netlist in which a cell and a wire share a name, so signoff's logic checks and the scan shift simulation stopped on it, and the extraction's name map made the two nets look partly unextracted. ``flow/rename_nets.tcl`` renamed the four nets in the final database (``final_named.odb``), and ``flow/cts.tcl`` now names them so itself. The GDS was streamed from the database before the renaming, which changes no geometry. The views were written from the renamed database by a copy of ``flow/views.tcl`` that reads it.

Sign-off
--------

The groups ran separately on the renamed database (``-D odb=build/flow/final_named.odb``), each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (100% lines, 99.4% branches, mutants 100% and 100%)
   * - size, structure, equiv, rtl, crossings, gatesim
     - pass
   * - placement, macros, grid, routing, power, ir
     - pass (105.4 mW on the workload at ss, IR drop 0.49% on VDD and 0.48% on VSS)
   * - antenna
     - fail, 2,302 nets
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - slack
     - fail, setup -1.075 ns in func at ss on 2 endpoints; hold +0.020 ns
   * - electrical
     - fail, 3,128 pins over slew at ss (worst 2.31 ns in ``u_root``), 5 over capacitance
   * - clocks
     - fail, ``ring_clk`` slew 336 ps at tt on 20 ring node flops
   * - goals
     - pass
   * - record
     - error, ``runs/signoff.csv`` has no row
   * - lvs
     - pass, 10 of 10 items, the SRAMs as black boxes, 1,360 s
   * - drc
     - not finished: the kit deck had reached line 572 of 912 after 40 minutes when the session's runs ended

The project's own checks on the routed database: the scan shift through all 17 chains passes, the four-state check passes, the kit view check passes, the floorplan check passes, and the clock report fails with 4.627 ns and 0.890 ns at ss with the flow's extraction (98% of sinks between 3.80 and 4.57 ns).

.. code-block:: text

   FAIL  slack        44 of 45 items passed
           fail setup/func/ss_100C_1v60: -1.0747 ns (at least 0), u_level3/a_capture1[26]$_DFFE_PP_/Q
           to u_level4/u_bank1/forward_q$_DFF_P_/D; 2 of 26143 endpoints miss
   PASS  ir           2 of 2 items passed
           ir drop/VDD pass 0.48625 % (at most 3), 7.78 mV at u_level3/u_bank0/u_ram
   PASS  routing      6 of 6 items passed

Not run in this pass: a clean ``make signoff`` from a checkout, and a whole sign-off run with ``--record``.

The second global route after timing repair had no ``-congestion_report_file``, and OpenROAD wrote its congestion report into the checkout under a name of unprintable bytes (twice, 473 kB each). The files were deleted, and ``flow/route.tcl`` now names the report.
