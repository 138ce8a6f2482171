Integration notes
=================

The VTU is delivered as a hard block, ``vtu``, of 2,793.58 by 1,871.36 um on sky130hd. It holds its own standard cells, power grid and ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Release 1.1's views come from its ECO database: ``make eco-views`` builds them into ``build/eco/views`` with the same scripts as release 1.0's ``make views``, which builds them from the released database into ``build/views``. Both sets hold these files, with the same ports, pins and outline:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``vtu.gds``
     - layout, with the layouts of the standard cells and the SRAM macro
   * - ``vtu.lef``
     - abstract, with the pins and an obstruction on every layer over the block
   * - ``vtu_ss_100C_1v60.lib``, ``vtu_tt_025C_1v80.lib``, ``vtu_ff_n40C_1v95.lib``
     - timing models of the functional mode, one for each corner, each written in an OpenROAD session that holds only that corner's libraries and parasitics
   * - ``vtu_ss_100C_1v60.spef``, ``vtu_tt_025C_1v80.spef``, ``vtu_ff_n40C_1v95.spef``
     - parasitics, extracted with the kit's OpenRCX rules (max, nom and min)
   * - ``vtu.v``
     - final netlist, without supply pins and without the fill and tap cells, which carry no logic
   * - ``vtu_func.sdc``, ``vtu_shift.sdc``
     - constraints of the functional and shift modes, as plain SDC for the netlist
   * - ``west.pins``, ``east.pins``, ``south.pins``
     - pin orders
   * - ``kit_view.tcl``
     - script that builds the kit view (platform and SRAM views) that the block was built and checked with

The constraints in the repository place each port budget at the clock arrival of a port register, which they find through a helper of the sign-off tool. The handed-off SDC is written from them by OpenROAD on the final database, with the clock tree built, and names that register as the reference pin of each budget. It needs nothing but the netlist and the libraries.

Placement and pins
------------------

The block sits between the parser on its west side and the queue manager on its east side, and is placed in R0. Its origin should lie on a multiple of 0.46 um in x and 0.68 um in y, so that the met2 and met3 pins fall on the kit's routing tracks.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
     - Span (um)
   * - west
     - met3
     - 554
     - north to south: ``in_a_data``, ``in_a_len``, ``in_a_port``, ``in_a_valid``, ``in_a_ready``, ``in_b_ready``, ``in_b_valid``, ``in_b_port``, ``in_b_len``, ``in_b_data``
     - y 477.70 to 1,396.38
   * - east
     - met3
     - 690
     - north to south: ``out_a_data``, ``out_a_len_delta``, ``out_a_len``, ``out_a_port``, ``out_a_valid``, ``out_b_valid``, ``out_b_port``, ``out_b_len``, ``out_b_len_delta``, ``out_b_data``
     - y 477.02 to 1,397.06
   * - south
     - met2
     - 76
     - west to east: ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data``, ``clk``, ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data``, ``scan_out``
     - x 59.57 to 2,743.67, ``clk`` at 1,666.81
   * - west and east
     - met5
     - 34 of ``VDD`` and 34 of ``VSS`` on each edge
     - alternating from ``VSS`` at y 22.88 to 26.08, every 27.2 um
     - y 22.88 to 1,848.48

Every bus runs from its most significant bit. The header pins stay within the height of the channel between the macro rows. The signal pins are 0.28 um (met2) or 0.3 um (met3) wide and reach 1 um into the block. The spans were read from the abstract of the fourth pass's final database, and the floorplan stage places the pins the same way in every build of the frozen outline.

Signals inside the block route on met1 to met4, and its grid uses met1 rails, met4 straps and met5 straps. The abstract obstructs every layer from li1 to met5 over the block, so nothing of the chip may pass over it. The obstruction ends at the block's last shape, 10.64 um short of the north edge, and that strip holds nothing of the block.

Power
-----

The block's met5 straps run from its west edge to its east edge, and their ends are the pins of ``VDD`` and ``VSS``. The chip grid joins the block there, on both edges, with met5 straps at the same heights. Every strap end is a supply point of the block's own IR analysis.

.. list-table::
   :header-rows: 1

   * - Run
     - Power at ss
     - Worst static IR drop at ss
   * - release build of the eighth pass
     - 104.9 mW, of which 78.9 mW for the macros (an estimate)
     - 7.7 mV (0.48%) on ``VDD`` at ``u_level3/u_bank0``, 7.6 mV (0.48%) on ``VSS`` at ``u_level3/u_bank1``

The figures are the block's own drop from ideal sources at the strap ends. The chip grid's drop at the strap ends adds to it, and the two together must stay within the rail's limit. Under the specification's 3% of 1.60 V (48 mV) and the release build's figure, the chip grid may drop 40.3 mV at the block's edges.

Clocks
------

``clk`` (75 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other and must be declared so at the chip level. The specification asks for an insertion delay of at most 3.5 ns at every flop and macro clock pin, with skew of at most 0.6 ns, so that the parser and the queue manager can be clocked at the same time as the block's port registers. The figures below come from the release build of the eighth pass: every sink from ``scripts/clock_report.tcl`` with the final extraction at ss, the port registers from the sign-off command's clock check at each corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` at every sink
     - ``clk`` at the 1,269 port registers
     - ``ring_clk`` at its 133 port registers
   * - ss_100C_1v60
     - 2.685 to 3.215 ns (0.530 ns spread)
     - mean 2.785 ns, every one within 0.277 ns of it
     - mean 1.681 ns, within 0.090 ns
   * - tt_025C_1v80
     - not measured
     - mean 1.610 ns, within 0.191 ns
     - mean 0.936 ns, within 0.053 ns
   * - ff_n40C_1v95
     - not measured
     - mean 1.097 ns, within 0.123 ns
     - mean 0.621 ns, within 0.035 ns

The clock slew at tt is at most 141.3 ps against the 150 ps limit, at a ``ring_clk`` register of the ring node. Release 1.1's ECO database, in this session's release build, gives an insertion delay of at most 3.257 ns and 0.558 ns of skew at ss over every sink, 0.288 ns of port-register spread about the mean arrival and 145.4 ps of clock slew at tt.

The parser's and queue manager's registers should be balanced to the block's mean arrival at ss, not to 3.5 ns. Each timing model carries the shortest and longest clock tree path of ``clk`` and ``ring_clk`` at its corner, which a chip clock tree tool reads as the block's insertion delay. 
The port budgets are measured from the clock's arrival at the block's reference register, which is the port register nearest the mean arrival. They assume that the register on the other side is clocked at the same time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``in_x_valid``, ``in_x_data``, ``in_x_port``, ``in_x_len``
     - ``clk``
     - input delay 5.3 ns
     - 0
   * - ``in_x_ready``, ``out_x_*``
     - ``clk``
     - output delay 6.7 ns
     - 0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 22 ns each way
     - 0
   * - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 44% of the period each way (22 ns in shift)
     - 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 44% of the period each way
     - 0
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 13.333 ns from the pin to every register
     - no hold check

The minimum delays are 0, so hold at the ports also rests on the parser and queue manager being clocked at the block's mean arrival. The resets have no input delay, because they are asserted without a clock, and an STA tool lists them as unconstrained inputs.

The ring node adds one ``ring_clk`` cycle between ``ring_in`` and ``ring_out``. Inside the block the ring side posts each request as a toggle, with its address, data and direction held in ``ring_clk`` registers. The toggle crosses into ``clk`` through a two-stage synchronizer. One ``clk`` cycle after it leaves the synchronizer the core captures the held request into core registers, and it decodes that copy in the next cycle. The answer returns the same way, as a toggle and a held word. The block's constraints bound every path between the two clocks to one ``clk`` period (13.333 ns), and release 1.1's hold each of the two toggle paths to 8 ns, so the chip has nothing to add for them.

In release 1.1 the core answers a table write when it decodes it and holds the write until its lane-B slot, and the table port takes an XAT write every 14 ``clk`` cycles, so back-to-back write frames are all posted while each clock is within 0.1% of its frequency. Release 1.0 takes an XAT write every 15 ``clk`` cycles, one ring frame at the nominal clocks, and with ``ring_clk`` a little fast against ``clk`` it silently drops some back-to-back write frames that it has given status 1 (5 to 18 of 16,000 at offsets of 50 to 150 ppm). A master driving release 1.0 must leave an idle ``ring_clk`` cycle between write frames to the VTU.

Resets and bring-up
-------------------

Both resets can be asserted at any time without a clock. Each is released inside the block through a synchronizer in each domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - What the block does
   * - ``rst_n`` alone
     - lanes closed and frames in flight lost, registers at their reset values with ``ENABLE`` clear and the root empty, frames for the VTU refused (status 3) from the fourth ``ring_clk`` edge after the fall to the fourth after the release while the ring goes on passing the others, a request in the crossing dropped, tables unchanged
   * - ``ring_rst_n`` alone
     - the ring node drops words and forwards nothing until the first frame start after the release, a request that the core applies by the second ``clk`` edge after the fall is applied whole and later ones are dropped, lookups go on with the registers and tables as they stand

Release 1.1 lets each reset reach the other domain's end of the crossing only at that domain's clock edges, through two plain flops on each side, so a request is applied whole or dropped at any instant of either reset, and the ring master needs no rule on when to assert ``ring_rst_n``. A core reset shorter than two ``ring_clk`` cycles refuses only the frames whose word 0 falls in its refusal window, which may be none, and a frame accepted then is handled as usual. The interface chapter gives the edge counts (``Resets and modes``). Release 1.0 cleared the core end of the crossing from ``ring_rst_n`` without a clock, and a ring reset that fell within a ``clk`` cycle of the core's capture of a request could apply a wrong register write in that release.

The tables are not reset and hold unknown words after power-up. After both resets the ring master must write every word of the four trie levels to 0, then the port and protocol table and translation action table words that the rules reach, with XAT word 0 (the no-match action) among them, then the rules, ``ROOT``, ``PORT_DEFAULT`` and ``MATCHER``. It sets ``CONTROL.ENABLE`` (bit 0 at address 0x0000) last, and the lanes take windows from then on. After a core reset alone the tables keep their words, so the master writes the registers again and sets ``ENABLE``. A frame refused with status 3 just after ``rst_n`` is released must be sent again. The interface chapter gives the exact rules.

Test
----

Every flop is a scan flop, in 17 chains. Chains 0 to 15 are clocked by ``clk`` and chain 16 by ``ring_clk``. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The scan stage cuts the ``clk`` flops into 16 chains of equal length (within one flop), one for each column of the die from west to east, and puts every ``ring_clk`` flop in chain 16. In release 1.0 chains 0 to 15 hold 783 or 784 flops and chain 16 holds 178. Release 1.1's ECO adds its eight ``clk`` flops to chain 8, after the configuration unit's ``request_seen``, and its two ``ring_clk`` flops to chain 16, after the ring node's ``pending``, so chain 8 holds 792 and chain 16 holds 180. Its chain list is ``build/eco/flow/scan_chains.txt``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - functional
     - 0
     - 0
     - 75 MHz and 20 MHz
   * - shift
     - 1
     - 1
     - both 20 MHz from the tester
   * - capture
     - 1
     - 0
     - from the tester

``scan_mode`` passes both reset pins around their synchronizers, so the tester drives every asynchronous reset directly, and deselects every macro, so scan loading writes no table. ``scan_en`` shifts the chains and opens every clock gate. The constraints have a functional and a shift mode. Capture has no mode of its own and is not timed.

Scan does not test the macros. They are reached through the ring, where every table word can be written and read back through the readback register, and through lookups, which read every macro's R port.

Estimates and open items
------------------------

The SRAM macro has a typical Liberty view only. The flow reads it at every corner with twice the cells' derate (10% against 5%), so every timing figure of a path that starts or ends at a macro is an estimate. The IR figures take 5 mW for each macro, also an estimate. The timing models carry no derate, and none of their paths passes through a macro.

The block is signed off. The release build's whole sign-off run ended ``SIGNOFF PASS`` with every check passing, among them setup (+0.646 ns at ss), hold (+0.087 ns at ff), slew (worst 0.490 ns at ss against 0.5 ns), the clock figures above, IR drop, routing, antennas, LVS and DRC, and ``signoff run --release`` passed with nothing open.

The views have these limits:

* The abstract carries no antenna areas on its pins. A chip antenna check must take the gate area behind each input pin from the netlist.
* The timing models are of the functional mode. Shift timing at the chip level uses the netlist, the SPEF and ``vtu_shift.sdc``.
* The timing models list ``VDD`` and ``VSS`` as plain pins, not as supply pins.
* The SDC names the reference registers by their instance names, so it holds for this netlist only. It derates the SRAM cell through its library's name (``sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C_lib``), so the SRAM Liberty must be read with it.
* The kit's SRAM Liberty limits the address and mask pins to a 0.04 ns transition, which no driver meets at ss. The kit view drops that limit, and the constraints hold every net to 0.5 ns instead. Timed with the kit's own SRAM Liberty, the netlist shows those pins over the limit.

Checks of the views
-------------------

The views of the release build were loaded as a chip team would load them, each tool on two threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - OpenROAD, with the kit's tech LEF and cell LEF, the SRAM LEF, the abstract and each corner's timing model and cell Liberty, a top level holding one ``vtu`` with every port taken to a top port, one session for each corner
     - linked at all three corners, 1,322 pins in the abstract and in the model (1,320 signals, ``VDD`` and ``VSS``), 2,793.58 by 1,871.36 um; 591 setup, 587 hold and 723 clock-to-output arcs at each corner, and the clock tree arcs of ``clk`` (2.27 to 2.96 ns at ss, 1.31 to 1.74 ns at tt, 0.90 to 1.18 ns at ff) and ``ring_clk`` (1.12 to 1.30, 0.64 to 0.74, 0.44 to 0.50 ns)
   * - OpenSTA, with the netlist, each mode's SDC and the ss and ff SPEF
     - both SDC files read with no message and no other file; setup +0.65 ns at ss and hold +0.09 ns at ff in the functional mode, shift mode +6.33 ns and +0.09 ns; no slew, capacitance or fanout violator at ss or ff in either mode
   * - KLayout, the GDS
     - one top cell ``vtu`` of the block's size, ten SRAM instances, no 512x32 cell, no empty cell; the abstract's obstruction ends at y 1,860.72 um, as the GDS's last shape does
   * - not run
     - timing at tt with the netlist, the abstract's timing against the flat netlist, and any DRC, LVS or antenna check of the GDS at the chip level

What a chip team meets when it loads them:

* ``out_a_len_delta[1:0]`` and ``out_b_len_delta[1:0]`` have no arcs in the timing models, and ``scan_en`` and ``scan_mode`` have none either, so a chip check lists them as unconstrained.
* ``rst_n`` and ``ring_rst_n`` have no input delay (see the port budgets above), and OpenSTA's ``check_setup`` lists them.
* The worst hold path of the functional mode starts at ``scan_in[8]``, since holding ``scan_en`` at 0 by case analysis does not remove the scan input's hold check.
* With propagated clocks the model's input hold requirements reach 2.00 ns at ss (``scan_in[8]``), so a top level with zero minimum input delay shows hold misses of 2.00, 1.19 and 0.82 ns at ss, tt and ff. The ports rest on the parser and queue manager being clocked at the block's mean arrival (see the port budgets above). With ideal clocks the tool takes the model's clock tree delay off the arcs.
* The timing models are written without the ports' driving cells, since ``write_timing_model`` would add the clock port's driver to every arc. Against the sixth pass's models the ``ring_clk`` tree arcs are 0.31 to 0.50 ns shorter at ss and its worst input hold requirement fell from 0.56 to 0.11 ns. The ``clk`` arcs moved by about 0.1 ns, part of which comes from the new netlist.
* Timed with the kit's own SRAM Liberty in place of the kit view, 160 more pins (``addr0`` and ``addr1``, up to 0.45 ns) break that Liberty's 0.04 ns limit.
* 3,274 drivers have no parasitics in the SPEF (counted in the seventh pass's views and not counted again). None drives a load: 2,771 are unused ``Q_N`` outputs, 53 are tie cells, and 450 are buffers and gates on unread nets, among them 396 ``buf_4`` cells in the header delay lines on unread input window bits.
