Plan
====

The VTU (VLAN classification and tag translation unit) is the only ingress classifier of a metro access switch with 24 x 1GbE and 4 x 10GbE ports. It takes the first 32 bytes of every frame from the parser on two lanes, classifies the frame by its outer VID and source OUI, its Ethertype and its ingress port, and returns the header with its tags edited to the queue manager. It is closed flat as one level, ``vtu``, on sky130hd with ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. The ports, registers and behaviour are specified in the interface chapter. This chapter derives the sizes and margins behind them.

Throughput and latency
----------------------

Line rate is 24 x 1.488 Mpps plus 4 x 14.88 Mpps, or 95.2 Mpps for minimum-size frames. Each lane takes one window per 13.333 ns cycle, so the two lanes give 150 M classifications/s, 58% above line rate.

A table access takes one lane-B cycle. The ring carries at most one frame per 4 ring cycles (200 ns, 15 core cycles), so table programming takes at most one lane-B cycle in 15 and the block still gives 145 M classifications/s while the tables are written.

The latency is 15 cycles (200 ns) for every frame. It follows from the pipeline below, in which each trie level takes two cycles because its registered read data becomes the next level's macro address in one cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or macro input
     - Work ahead of the edge
   * - 0
     - input register
     - none, the port budget
   * - 1
     - key register
     - tag parse, VID and OUI, Ethertype, 16 matchers, port default read
   * - 2
     - root entry register
     - root read (2^b to 1)
   * - 3, 5, 7, 9
     - level 1 to 4 address
     - entry select, skip check, pointer + chunk, bank select
   * - 4, 6, 8, 10
     - level 1 to 4 capture
     - half-cycle macro read
   * - 9, 10
     - PPT address, capture
     - PPT entry address, half-cycle read
   * - 11
     - merge register
     - rank MAC-based, protocol, port default
   * - 12, 13
     - XAT address, capture
     - action index, half-cycle read
   * - 14
     - edit register
     - edit code decode, tag words, shift amount
   * - 15
     - output register
     - byte shift and tag insert, length change

A header delay line carries each lane's window, port and length from edge 1 to edge 14, behind one clock gate per stage that its valid bit enables.

Memories
--------

The kit's 512x32 macro is withdrawn, so each trie level is two 256x32 banks. Entry address e lies in bank e[9], word e[8:1] and half e[0]. Capacity is unchanged at 1,024 entries a level, and the reference model knows nothing of banks. The kit view is built at build time without the 512x32 macro by the flow's kit script.

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Lane A
     - Lane B
   * - trie levels 1 to 4
     - two each, ``u_levelN.u_bank0.u_ram`` and ``u_levelN.u_bank1.u_ram``
     - R port (port 1)
     - RW port (port 0)
   * - PPT
     - ``u_ppt.u_ram``
     - R port
     - RW port
   * - XAT
     - ``u_xat.u_ram``
     - R port
     - RW port

Each macro is 479.78 by 397.5 um (0.1907 mm2), so the ten take 1.907 mm2.

Timing budgets
--------------

The core clock is 13.333 ns, with 0.4 ns setup and 0.05 ns hold uncertainty and 5% derates on cells and nets (10% on the macros, whose Liberty is typical only). Setup is judged at ss_100C_1v60 and hold also at ff_n40C_1v95.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Notes
   * - header inputs to the input register
     - 13.333 - 5.3 - 0.4 = 7.6 ns
     - one flop behind the port
   * - output register to header outputs and ``in_x_ready``
     - 13.333 - 6.7 - 0.4 = 6.2 ns
     - one flop ahead of the port
   * - macro read, falling edge to capture
     - 6.667 - 0.4 - about 0.5 = 5.8 ns
     - dout wire and at most a bank mux, an estimate, since the macro's Liberty is typical only
   * - capture register to next level's address
     - 12.9 ns
     - decode, 10-bit add, skip compare, wire of about 540 um between columns
   * - ring inputs and outputs at 50 ns
     - 50 - 22 - 0.4 = 27.6 ns
     - one register stage in the ring node
   * - crossings and asynchronous inputs
     - 13.333 ns
     - bounded by maximum delay

The macros return read data after the falling edge, so the capture register after each macro has half a period, and clock skew at the macro clock pins comes straight out of it. Every slack of a path that starts or ends at a macro is an estimate, because the flow reads the macro's typical Liberty at every corner with the doubled derate.

Floorplan
---------

The outline is a 3:2 rectangle sized so that the synthesized standard-cell area plus the macro area is 45% of the core. With the planned 0.45 mm2 of cells, the core is (0.45 + 1.907) / 0.45 = 5.24 mm2, or 2,800 by 1,870 um. The figure is fixed at RTL freeze from the measured area. The netlist of the frozen RTL (commit ``6f67230``) has 39,768 cells and 10 macros. Its cells take 392,772 um2 by their Liberty areas and 400,066 um2 by their LEF outlines, which the floorplan uses, and the macros take 1,907,126 um2. The core is therefore 2,773.34 by 1,849.60 um, inside a die of 2,793.58 by 1,871.36 um.

The macros stand in two rows of five, one column per table in data-flow order from west to east: levels 1 to 4, then the PPT (north) and XAT (south). Bank 0 of each level is in the north row (R0) and bank 1 in the south row (MX), so that the RW port pins and most address pins of both rows face the central channel. Columns are 60 um apart, so the row is 5 x 479.78 + 4 x 60 = 2,639 um wide. Lane A's read data, ``clk1``, ``addr1[0]`` and ``csb1`` sit on each macro's outer edge, and ``dout1`` may drive only 27.6 fF (about 118 um of met3), so strips of placement rows at least 50 um deep run along the north and south edges. Lane A's capture registers and far-side address drivers sit in them, within 100 um of their pins. The channel is then 1,870 - 2 x 397.5 - 2 x 60 = 955 um high and holds the pipeline, from the input registers at its west end to the output registers at its east end, with the root and config registers at the west end between the lanes.

Header inputs are on the west edge and outputs on the east edge, on met3 and within the channel's height, so that no header net has to pass beside a macro row. The 690 output pins then stand 1.3 um apart, about two met3 tracks each, over the 907 um between the macro halos. The ring, clock, reset and scan pins are on the south edge, with ``clk`` at a column gap near the middle. Signals route on met1 to met4, and met4 and met5 carry the power grid.

Each header stage's clock gate and its 275 to 290 flops are placed together in a box of their own, about 40 um wide and filled to 55%. Lane A's fifteen boxes stand in the north half of the channel and lane B's in the south half, each box 390 um high, one every 173 um from the west edge in stage order, and 60 um clear of the macros' channel-side pins. A stage passes 275 nets east to the next, and met3 is the only horizontal layer free of the grid and the cells' pins, so a band must span half the channel. The box keeps each gate's own tree to two or three levels. The rest of the logic is placed at a density of 0.3, since the root's register file and the config registers beside it route mostly east and west. The boxes are filled after a first global placement, and the other cells are then placed a second time around them, so that every register that feeds or reads the delay line stands beside its stage. Placed once, a key builder's protocol registers stood 1.3 mm east of their matchers, and global routing of the placement overflowed by 2,463 around the root. Placed again, it overflowed by 146.

Clocks
------

``clk`` reaches about 12,560 flops and the 20 clock pins of the ten macros. The farthest sink is about 3.1 mm from the pin, and insertion delay must stay at or below 3.5 ns with skew at or below 0.6 ns at ss. The flow builds the tree by script, and the tree builder serves only ``ring_clk``.

The channel is cut into 16 columns of 173 um, one for each header stage and one for the rewrite registers. A ``buf_16`` at the ``clk`` pin drives the trunk up the column gap and along the channel's centre line to the root at the middle of the core. From there an H-tree of ``clkinv_16`` stages on the centre line (root, halves, quarters) reaches an inverter for each side of every column, 32 in all. Each node drives each child with an inverter of its own. A column inverter drives the clock gates on its side, a head for the free registers there, and the heads of the outer strips whose gap lies in the column. Every branch then has a head, ``buf_16`` branch buffers and one row of leaves. The head of a gated branch is its clock gate (``sdlclkp_4``). The head of a free or strip branch is a ``clkbuf`` whose size is chosen so that its registers' mean arrival is nearest to the gated registers' mean. A branch buffer that would drive over 0.15 pF gets clones, up to six, beside the gate or at the centre of their part. A leaf is a ``clkbuf_8`` with at most 24 sinks within 150 um, and each macro clock pin has a ``clkbuf_4`` of its own. Every register and macro pin therefore sits below the same eight stages, and balance comes from the structure, not from delay stages. The strips are reached only through the gap east of each macro, so their registers and the macros' ``clk1`` pins form one branch for each macro. Skew at the macro pins counts against the half cycle of the falling-edge read.

The budget below is the clock tree stage's estimate at ss on the latest path, with clock wires at 0.233 fF/um, the figure fitted to the extraction of a routed build (about 1.25 times the kit's layer average). Loads include wire. Beside it stand the stages of the latest sink (``u_level2/a_capture1[0]``, a strip register under level 2's south bank), read at ss with the final extraction, after the eco stage's balance, on the database of the eighth pass's trial of the eco stage, whose tree is that of the release build. The first row's measured delay includes the 0.064 ns of the ``clk`` input.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Load (pF)
     - Delay (ns)
     - Measured load (pF)
     - Measured delay (ns)
   * - input and port buffer, trunk of 1.2 mm
     - ``buf_16``
     - 0.36
     - 0.60
     - 0.27
     - 0.50
   * - root, one inverter for each half
     - ``clkinv_16``
     - 0.24
     - 0.56
     - 0.27
     - 0.44
   * - half, one inverter for each quarter
     - ``clkinv_16``
     - 0.16
     - 0.32
     - 0.16
     - 0.42
   * - quarter, one inverter for each pair of columns
     - ``clkinv_16``
     - 0.21
     - 0.30
     - 0.23
     - 0.31
   * - column side
     - ``clkinv_16``
     - 0.06 to 0.14
     - 0.19 to 0.25
     - 0.14
     - 0.27
   * - head: clock gate, or sized ``clkbuf``
     - ``sdlclkp_4``, ``clkbuf_2`` to ``clkbuf_16``
     - 0.03 to 0.12
     - 0.45 to 0.57
     - 0.27 (``clkbuf_16``)
     - 0.54
   * - branch buffer
     - ``buf_16``
     - 0.10 to 0.26
     - 0.33 to 0.55
     - 0.08
     - 0.45
   * - leaf
     - ``clkbuf_8``
     - 0.04 to 0.14
     - 0.30 to 0.60
     - 0.06 (``buf_12``)
     - 0.28
   * - latest sink
     -
     -
     - 3.59
     -
     - 3.215

The measured latest sink arrives at 3.215 ns and the earliest at 2.685 ns, a skew of 0.530 ns (``scripts/clock_report.tcl`` on the final extraction of the seventh pass's release build and of the eighth pass's trial; the sixth pass's gave 3.221 and 2.684 ns). The eco stage's balance made 171 resizes, and on the detailed route's extraction, before it, the sinks had spread from 2.387 to 3.345 ns in the fifth pass.

The trunk and the root's two nets carry a rule of twice the width and spacing. The estimate gives a median arrival of 3.13 ns and 99% of the sinks by 3.52 ns. The rewrite registers are latest, since each rewrite gate spreads 342 flops over 290 by 420 um. The earlier shape, a trunk and channel root with the tree builder's balanced trees below a register branch and a gate root, measured 5.18 ns and 0.83 ns in the fourth pass. Consecutive stages of the header delay line stand in neighbouring columns, so their gates share at most a quarter's inverter. Hold at ff with 50 ps uncertainty binds where one flop feeds the next directly, and hold repair covers it. ``ring_clk`` enters through a ``buf_16`` at its south pin, which drives a tree of its own from the tree builder.

Routing and repair
------------------

Global routing leaves a quarter of the met1 tracks, a third of met2, a sixth of met3 and a tenth of met4 to the detailed router. Slew and load are repaired on the global routes with margins of 20%, because only the global routes show the detours of long nets around the macros, and setup and hold where they fail. The design is then routed again globally and in detail. The clock tree stage, global-route repair and repair on the routed database read wire figures fitted to the extraction of a routed build. Each layer's capacitance includes coupling, met1 and met2 take 1.55 ohm/um at ss, and the Steiner estimates take 0.202 fF/um and 1.49 ohm/um for signals and 0.233 fF/um and 0.325 ohm/um for clocks. Placement and its repair still read the kit's figures. Repair runs once more on the routed database with extracted parasitics. The nets of every cell on a path within 0.1 ns of failing, or beside a slew, capacitance or fanout miss, lose their wires, are routed globally, repaired and routed again in detail, and the rest keep their wires. Antenna diodes are then added in up to three rounds, each followed by a short detailed route. The diodes and their reroutes break the slew limit on some two-load header nets, so the routed design is extracted again, slew and load are repaired once more with a 10% margin, and one more diode round follows. A net that still breaks the antenna rule after that already has a diode, which the repair does not add twice, so each of its gates gets a diode of its own beside it and the net is routed again. These reroutes come after the repair, so the stage ends with a last repair on a new extraction, with a 5% margin, and gate diodes for any net that it leaves over the antenna rule. That repair sizes on wire estimates too, and short header nets whose extraction reads twice the estimate can stay over the slew limit. The stage therefore ends with up to two rounds of driver step-up: the design is extracted, and the driver of each net still over a slew, capacitance or fanout limit steps up one size at a time within its family until the net's pins pass on that extraction. Each round extracts a written copy in sessions of its own, since an extraction in the stage's session drops the router's patches from a database written after it.

``repair_design`` finds and sizes its misses on Steiner estimates, even where the extraction has been read: on the sixth pass's final database its count of misses followed the wire figures (69 plain, 155 scaled by 2.5) and did not change when the extraction was read after the scale. On long repeater hops and on nets that detour round the header boxes these read 2 to 2.5 times under the extraction (a 416 um hop carries 0.20 pF, against 0.08 pF estimated), so such nets stay over the limit unseen. A trial on the sixth pass's final database left 52 of its 60 slew pins that way. The last repair therefore runs with the signal wire figures scaled by 2.5, at a 5% margin. The repair after the diode rounds keeps the plain figures, since the scale found 848 misses there and rerouted 1,959 nets, whose incremental global route had not ended after 25 minutes.

Ahead of that repair the eco stage balances the clock tree on the antenna stage's extraction. Heads, branch buffers and leaves whose sinks arrive more than 0.1 ns from the median at ss are resized towards it, and any tree driver whose sinks see over 0.21 ns of slew at ss, or whose tree loads see over 0.4 ns, steps up in drive. The clock slew limit of 150 ps holds at tt, and the leaves that broke it read 1.6 times their tt slew at ss.

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, joined to each macro's met4 supply pins. Supply enters at the met5 strap ends on the west and east edges, where the chip grid joins, and these points are the sources for the IR analysis. Static IR drop must be at most 3% of 1.60 V (48 mV) on each rail at ss, with 5 mW for each macro (an estimate).

Size
----

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
   * - header delay lines, input and output registers (9,000 flops)
     - 11,000
   * - key builders and matchers
     - 4,000
   * - trie root (64 entries, 1,024 flops)
     - 4,000
   * - four trie levels, both lanes
     - 5,000
   * - PPT, merge, XAT
     - 2,500
   * - rewrite engines
     - 4,500
   * - per-port defaults and config
     - 4,000
   * - ring node, crossings, table port
     - 2,000
   * - clock gates, synchronizers
     - 1,000
   * - total
     - 38,000

``ROOT_BITS`` may be set between 5 and 7 after the first synthesis, to bring the cell count nearest 38,000. The first synthesis gave 39,344 cells with the macros, of which the 64-entry root took 11,267. At 5 the count would fall to about 33,700, so ``ROOT_BITS`` is 6.
