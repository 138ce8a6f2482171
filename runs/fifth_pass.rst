Fifth pass: a clock tree of another shape
=========================================

The fourth pass ended ``SIGNOFF FAIL`` with the clock tree 1.7 ns too deep, setup missed on the ring's register read of ``ROOT``, slew misses left by the repair on the routed database, and four antenna nets. This pass changed the RTL and the floorplan once, replaced the clock tree, fitted the flow's wire figures to an extraction, and moved slew repair to the global routes.

RTL and floorplan
-----------------

The setup miss of the fourth pass ran from ``u_ring_node/request_address[0]`` through the root's 64-entry read to ``u_config/answer_data[6]`` against the 13.333 ns crossing bound. ``10ae0a4`` captures the ring's held request into core registers in the cycle that its toggle leaves the synchronizer, and decodes the copy one cycle later, so that no core path starts at a ring register but the capture. A write still completes in the crossing within 4 ``ring_clk`` cycles, since its answer toggles by 53.3 ns after the post. Bench, coverage and mutants passed at that commit. ``1d05e9a`` added bench checks for every ``MATCHER`` bit and lane-B probes around every table write, which killed mutant 109. Mutants 90 and 102 survive. No test can tell either from the design at the ports: 90 loads lane B's capture register of the port table in the empty lane-B position of a write slot, which reaches no output, and 102 copies the held request on every cycle while the synchronized toggle is 1, when the ring side keeps it still.

The floorplan stage derived its outline from the netlist it read. ``620fe72`` fixes the core at 2,773.34 by 1,849.60 um and the die at 2,793.58 by 1,871.36 um, the figures of the frozen netlist, and the floorplan check holds them. The case ``tests/cases/floorplan_wide_die.tcl`` widens the die by 6.42 um, and the check fails on it (``FAIL die 2800.00 x 1871.36 um, frozen at 2793.58 x 1871.36 um``).

Clock tree
----------

The new tree is built by script on the channel's centre line, as the plan's clock section describes, and every sink sits below eight stages. Each attempt below ran the tree stage alone on a copy (the fourth pass's scan database up to attempt F, the clean build's from G on) and read the latest arrival at ss from placement estimates. Attempts A to E read clock wires at 1.7 times the kit's figure, the factor of the fourth pass's record; the fitted figure that came after gives 1.25.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Earliest (ns)
     - Median (ns)
     - Latest (ns)
     - What limited it
   * - A. ``clkbuf_16`` H-tree, gates drive their leaves
     - 3.43
     - 4.49
     - 5.85
     - each ``clkbuf_16`` stage takes 0.42 to 0.78 ns at ss, and the rewrite gate drove 0.47 pF in 1.88 ns
   * - B. ``clkinv_16`` H-tree, ``buf_16`` beside each gate
     - 2.85
     - 3.54
     - 4.13
     - region buffers on 0.36 pF, and free branches one stage shallower than gated ones
   * - C. B with heavy branch buffers cloned at the centre of their part
     - 3.01
     - 3.79
     - 4.90
     - the gate drove clones spread over its band (0.29 pF, 1.3 ns)
   * - D. C with a gate's clones beside the gate
     - 3.01
     - 3.56
     - 4.13
     - free branches still a stage shallower, balanced by slow heads
   * - E. D with a sized head on every free and strip branch
     - 3.18
     - 3.51
     - 3.95
     - as estimated at 1.7 times
   * - F. E with the fitted wire figures
     - 2.84
     - 3.12
     - 3.52
     - rewrite registers (342 flops each over 290 by 420 um) and root entries
   * - G. F with leaves sized towards the median
     - 2.81
     - 3.12
     - 3.58
     - no gain, dropped
   * - H. F with leaves within 150 um, on the clean build (``d9209f0``)
     - 2.76
     - 3.13
     - 3.54
     - rewrite registers

At the tree stage of the clean build the tree read setup +0.744 ns and, after repair with 527 hold buffers (559 for the previous tree), hold +0.079 ns at ff, with the largest gate clock skew between consecutive header stages at 0.071 ns.

Wire figures
------------

The routed copy of the fourth pass's tree trial was extracted at both corners, and its 54,963 nets were compared with the placement and global-route estimates of the same database. Signal resistance was 1.9 to 2.2 times low, because 68% of signal wire lies on met1 and met2, and met2 and met4 capacitance lacked coupling. ``5da4ee7`` sets each layer's figures and the Steiner figures to the fit.

.. list-table::
   :header-rows: 1

   * - Nets (ss)
     - Extracted over placement estimate, before
     - After
     - Extracted over global-route estimate, after
   * - signal, 100 to 200 um
     - 1.10
     - 1.04
     - 1.00
   * - signal, 200 to 400 um
     - 1.18
     - 1.08
     - 1.04
   * - signal, 400 to 800 um
     - 1.71
     - 1.49
     - 1.05
   * - clock tree, 200 to 400 um
     - 1.35
     - 1.12
     - 1.01

Nets of 400 to 800 um are detoured around the macros, and only the global routes show it. The extraction had 788 nets over 0.15 pF, of which the calibrated placement estimate saw 61 and the global-route estimate 711. ``2a6cc72`` and ``2254644`` repair slew and load on the global routes with margins of 20%. Run with global-route parasitics, repair called the global router for each repeater (``updateDirtyRoutes`` under ``ensureWireParasitic`` in a backtrace) and reported no progress in 15 minutes. The global routes' estimate is now written to SPEF and read over placement estimates, and on the routed copy's global routes repair took 37 seconds for 3,602 slew and 93 capacitance misses at the margin.

Global-route congestion
-----------------------

The global route of the clean build ends with 287 congested gcells before its repair and 273 after it (493 for the previous tree on the fourth pass's copy). The overflow sits in one or two gcell columns inside the header stage boxes 6 to 9, mostly in lane A's band, where the root's cells (x 919 to 1,760 um) spread over the boxes. The scan flops there obstruct 3 of the 8 met1 tracks in each row, which leaves nets crossing a box little more than met3, and 881 to 1,025 nets cross each congested box column against about 640 elsewhere. Of the root's wiring, 41% is its write and readback side (the index and data trees from the config block and the write decode), 15% the entry outputs and 18% each lane's read. Both lanes read the root from level 1 in the west, so a copy of the root for each lane gains no locality and doubles the write trees. It was not made.

Placement variants were judged on a copy of the fourth pass's tree trial with four threads. Global routes straight after global placement ranked them wrongly, since repair then grows the root by up to 41%, so the table gives the check after repair where it ran.

.. list-table::
   :header-rows: 1

   * - Variant
     - Stage judged
     - Congested gcells
     - Overflow
   * - as committed
     - after repair
     - 339
     - 497
   * - placement density 0.25 for the rest of the logic, against 0.3
     - after repair
     - 292
     - 379
   * - root held in the widest gap between boxes, boxes moved apart
     - after repair
     - 592
     - 679
   * - the same, built through the clock tree
     - global route after the tree
     - 1,273
     - 2,192
   * - hard blockages over the boxes in the second placement
     - global route after global placement
     - 208
     - 255, but ``check_placement`` failed on taps and flops inside the blockages

None reaches zero, and none was taken into the flow. The global route's remainder stays open. The next attempts are a keep-out that ends before legalization, the root spread over three or four gaps at full channel height, and box flops packed so that met1 tracks stay open through the boxes.

The clean build
---------------

``make signoff`` ran in a checkout cloned at ``10ae0a4``, with ``build/`` linked to an empty folder under ``/var/cache``. Synthesis to the scan stage ran at the first start. That run was stopped during its tree stage, and the checkout was brought to ``2a6cc72`` (tree of ``d9209f0``, wire figures of ``5da4ee7``), then to ``2254644`` for the global route's repair, and ``make`` rebuilt from the stage whose inputs had changed. ``3978b44`` (antenna stage) and ``4288621`` (eco stage) came in before those stages began. Every stage therefore ran from scripts equal in content to ``4288621``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to scan
     - 38 minutes
     - 45.0% at the frozen outline, 17 chains
   * - clock tree
     - 4 minutes
     - latest 3.544 ns, median 3.127 ns, earliest 2.764 ns (estimated at ss); setup +0.744 ns, hold +0.079 ns after repair with 527 hold buffers
   * - global route and its repair
     - 14 minutes
     - 287 congested gcells before repair, 273 after; 3,601 slew and 75 capacitance misses at 20% margin, 3,039 cells resized, 672 buffers, 32 hold buffers; setup +0.155 ns, hold +0.027 ns
   * - detailed route
     - 36 minutes
     - 0 markers; setup +0.461 ns, hold +0.011 ns, extracted; 2,217 antenna nets
   * - antenna stage, stopped run
     - over three hours, not ended
     - 101 reset nets unrouted ahead of its global route and rebuilt without a stop on a pin without an access point; its first detailed route kept 2 to 11 markers from its 5th pass to its 64th; 2,477 antenna nets at the first round, 240 after it, 34 after the second; the third round's detailed route stood at 11 markers in its 49th pass, each late pass taking about 7 minutes, when the run was stopped for the previous landing
   * - antenna stage at ``bcbc3f7``, next session, on the same detailed route
     - 70 minutes
     - four detailed routes of 20 passes each; 2,217 antenna nets, 208 after the first round (3,043 diodes), 31 after the second (331), 6 after the third (44); setup +0.635 ns, hold +0.068 ns, extracted; 60, 161, 262 and 371 markers at the ends of the four routes, all on three nets and the supply beside them (below)

The antenna stage at ``bcbc3f7``
--------------------------------

Its routes stop after 20 passes, and each ended on markers that grew from route to route, all shorts and spacing on three nets across level 2's bank 1 in the south row: two reset nets whose repair buffers (``wire11800``, ``wire13417``) sit in the south strip under that macro and drive sinks in the channel, and ``u_level2/u_bank1/net7920``, from a buffer in the channel to one in the strip. The stage takes the wires off every reset net and routes all nets globally in two rounds before its first detailed route. In the route stage, whose global route ran ten rounds, the guide of ``net11800`` ran 250 um east along the strip to the gap beside the macro and up it; after the antenna stage the same net crossed the macro on met2 and met3. ``be761c2`` keeps the reset nets' wires in the eco stage and gives its global route ten rounds; the eco stage takes the wires off every net with a marker.

The antenna stage also changed the wires of the trunk and of the root's two nets, which carry the wide rule, although none of them had a marker or lost its wires there. Their extraction then no longer joined driver to loads: ``report_parasitic_annotation`` found 3 partially unannotated drivers (``input1/X``, ``clk_root_1/Y``, ``clk_root_2/Y``), and the timer read the trunk's load as its pins alone, 0.08 pF against 0.28 pF on the detailed route's extraction. ``scripts/clock_report.tcl`` on the antenna database read 1.872 to 2.672 ns, every sink about 0.5 ns early. ``d7e26c0`` takes the wires off every net that its extraction leaves unjoined at the start of the eco stage, so that they are routed again, and reports them again after the eco's extraction. ``9c617d3`` makes the clock report fail on any such net, and ``make check-clock-split-case``, which drops the trunk's resistors from an extraction, shows it failing (on the detailed route's extraction: ``FAIL 1 nets extracted without joining driver and loads: input1/X``). The cause inside the router was not found.

The eco stage's first start at ``be761c2`` stopped in its clock balance on an antenna diode on a tree net, which the walk down the tree took for a sink with a chain of fewer stages; ``d7e26c0`` counts no diode as a sink.

``scripts/clock_report.tcl`` on the detailed route with its extraction:

::

    latest arrival 3.345 ns at u_level2/a_capture1[2]$_DFFE_PP_/CLK
    earliest arrival 2.387 ns at u_rewrite_a/insert_q[8]$_DFF_P_/CLK
    FIGURE clock_insertion_max_ns 3.345
    FIGURE clock_skew_all_sinks_ns 0.958
    FAIL skew 0.958 ns is over 0.6 ns

Every sink sat below eight stages. Half the sinks arrived by 2.950 ns, and 98% between 2.64 and 3.25 ns. The earliest were three free regions at the east end with 16 to 34 registers (2.44 to 2.53 ns), whose heads had been sized to ``clkbuf_2`` and ``clkbuf_4`` and could not be slowed further by size, and the latest a strip branch and the free branches of columns 3, 6 and 7, where the root's registers sit. ``4288621`` adds a clock balance to the eco stage, which resizes heads, branch buffers and leaves towards the median arrival, with delay buffers as a choice for early heads. Run on the detailed route's database and extraction, it made 210 resizes in 8 minutes and took the sinks to 2.721 to 3.294 ns (0.573 ns).

The eco stage at ``be761c2``, ``d7e26c0`` and ``51777be``
--------------------------------------------------------

All three started from the antenna database above, in the checkout of the stopped run brought forward (``build/`` linked to the same folder), so that ``make`` ran again from the eco stage.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
   * - ``be761c2`` (reset nets keep their wires, global route of ten rounds)
     - stopped at once in the clock balance, on an antenna diode on a tree net (``Empty command name``)
   * - ``d7e26c0`` (diodes are no sinks; nets whose extraction does not join their pins lose their wires)
     - 3 such nets (the trunk and the root's two nets), 171 balance resizes (2.099 to 2.567 ns on the antenna extraction, whose top of the tree read early), 444 slew and 1 capacitance misses repaired (239 resized, 37 buffers), 417 cells changed and 1,066 nets rerouted; the detailed route then stopped twice on ``RESET_B`` pins without an access point (DRT-1231), on reset nets left routed, and the second start kept 14,102 markers from its 2nd pass to its 64th. Stopped
   * - ``51777be`` (reset nets lose their wires again; routes stop after 30 passes)
     - 98 reset nets unrouted, no DRT-1231 stop, 0 markers after 10 passes; 112 antenna nets, then 4, 3 and 2 after three rounds (147, 5 and 3 diodes), each round's route clean in 3 to 7 passes; 54 minutes; setup +0.635 ns and hold +0.030 ns after the eco's extraction

The router keeps a stopped run's partial routes in the session, and the next run in the same session never rips them up: the second start at ``d7e26c0`` began at 10,079 markers, the count at which the first had stopped. That is why a stop on a pin without an access point costs the whole stage, and why the eco stage takes the wires off every reset net before the global route, which then needs its ten rounds to keep the strip's reset nets off the macro.

Sign-off at ``51777be``
-----------------------

Fill, extraction, GDS, the views, ``signoff run signoff/vtu.toml --record`` and the own checks then ran in the same checkout at ``51777be`` (``9c617d3``'s clock report included), 111 minutes from the eco stage's start. Every stage before the eco came from the clean build of ``4288621``'s content and the antenna stage of ``bcbc3f7``, whose scripts equal ``51777be``'s. The verdict was ``SIGNOFF FAIL vtu (not signed off): 25 passed; failed: slack, clocks; open: antenna, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - every item passes: setup +0.629 ns at ss (``u_config/held_address[9]`` to ``u_root/entries[980]``), hold +0.085 ns at ff (``scan_in[8]`` to a header flop's scan input); the check fails on the pending row for setup, which nothing fails under any more
   * - clocks
     - clock slew at tt 210.7 ps against 150 ps at ``u_config/default_action[4]``, 318 of 12,720 pins over, all behind 16 ``clkbuf_8`` leaves of 17 to 24 flops (0.24 to 0.34 ns at ss), in both modes; port registers of ``clk`` within 0.291 ns of their mean arrival of 2.797 ns at ss (0.200 ns of 1.620 ns at tt, 0.129 ns of 1.104 ns at ff), of ``ring_clk`` within 0.091 ns of 1.682 ns at ss
   * - electrical
     - 94 pins over the 0.5 ns slew limit at ss in both modes (worst 0.740 ns at ``u_header_b/frame[1339]``'s D pin), mostly header stage nets of two loads driven by ``sdfxtp_2`` flops, and repeaters of the reset and config nets; nothing over capacitance or fanout, nothing at tt or ff
   * - antenna
     - 2 nets, both on met1 at a gate: ``u_header_b/frame[1447]`` (ratio 569 against 400) and ``net7941`` at ``u_level1/u_bank0/wire7940`` (496), each with a diode that does not shield that piece
   * - routing, lvs, drc
     - 0 of 55,961 signal nets open, no short, 6.25 m of wire and 514,097 vias; LVS clean (419,343 instances, 58,787 nets, 1,322 ports, the macros as black boxes); the kit's deck (236 rules) found no marker, in 51 minutes
   * - power, ir
     - 104.6 mW at ss on the workload (78.9 mW of it the macros' estimate); static drop 0.481% (7.69 mV) on VDD at ``u_level3/u_bank0`` and 0.475% on VSS
   * - the other 20 checks
     - pass (lock, design, size, structure, bench, equiv, crossings, coverage, placement, grid, macros, mutants, parasitics, gatesim, corners, rtl, exceptions, constrained, sdc, goals)
   * - own checks
     - views, scan shift (17 chains), four-state reset, kit view and floorplan pass; ``scripts/clock_report.tcl`` on the final extraction: ``latest arrival 3.231 ns at u_level2/a_capture1[0]``, ``earliest arrival 2.685 ns at u_ppt/a_capture[2]``, skew 0.546 ns, ``CLOCK PASS``

The clock balance took the spread from 0.958 ns to 0.546 ns and the latest sink from 3.345 ns to 3.231 ns. Its slew bound was 0.4 ns at ss at the loads of the cell it resized, and leaves were only grown when late, so 16 leaves kept the sizes that the tree stage gave them and broke the limit at tt. The slew misses at ss came after the repair ahead of the diodes, which had cleared 444 of them: the diodes and the reroutes of the antenna rounds.

``6f65dd9`` answers both: sinks may take 0.21 ns at ss in the balance (the leaves that broke the limit read 1.6 times their tt slew at ss), every tree driver whose sinks break that steps up in drive (49 steps on the antenna database; on the final database of ``51777be`` 48 steps left the spread unchanged at 2.685 to 3.231 ns), and slew and load are repaired once more on an extraction after the diode rounds, followed by one more diode round. The repeated legalize-and-reroute steps became one procedure.

Views loaded as a chip team would
---------------------------------

The views of ``51777be`` were loaded in OpenROAD (abstract and timing models under a trial top, one session a corner), OpenSTA (netlist, plain SDC of each mode, ss and ff SPEF) and KLayout (GDS). All three loaded with no error. OpenSTA read setup +0.635 ns at ss and hold +0.087 ns at ff, the flow's own +0.635 ns and the sign-off command's +0.085 ns within 2 ps. The integration notes list what a chip team meets. One finding is a weakness of the design rather than of the views: of the 3,274 drivers without parasitics, 450 are buffers and gates on unread nets, 392 of them ``buf_4`` cells in the header delay lines on unread input window bits. They serve no function, and their source was not traced in this pass.

The eco stage at ``6f65dd9``
----------------------------

It ran from the same antenna database in a copy of the build. The clock balance made the same 171 resizes, and the new step-up then made 49 steps on drivers of sinks over 0.21 ns at ss, with the spread unchanged on the antenna extraction. The repair ahead of the diodes and the detailed route went as at ``51777be`` (444 slew misses, 466 cells changed, 1,136 nets rerouted, clean after 4 passes). The diode rounds took 120 nets to 10, 3 and 3. The repair on the extraction after them found 201 slew misses and 1 capacitance miss, resized 71 cells and added 6 buffers, and its legalization then stopped the stage: ten of the resized cells, mostly header flops in the boxes, could not keep their site of padding (``DPL-0011``, then ``DPL-0033`` from ``check_placement``). ``87c75f4`` legalizes such cells once more without padding; its run started before this landing and had not ended.

A clean build
-------------

``make signoff`` ran from an empty ``build/`` in a clean checkout, started at ``d7e26c0`` and brought to ``9c617d3``, ``51777be`` and ``6f65dd9`` before any stage whose scripts changed had begun (the eco and final stamps were written again at each step). It ran at low priority beside the runs above, from synthesis at 10:35 to the detailed route at 12:21, and was stopped in the antenna stage's third round for this landing. Its detailed route's extraction at ss equals the earlier build's byte for byte apart from the date line, its global route ended with the same 287 congested gcells, and its antenna rounds left the same 208 and 31 nets, so the stages that the sign-off at ``51777be`` took from the earlier build are those a clean build of the same scripts makes.

Not run
-------

No sign-off ran after ``51777be``. The eco stage of ``87c75f4`` had not ended at this landing, and the clean build was stopped before its eco stage, so no whole ``make signoff`` from an empty ``build/`` has run at one commit in this pass. ``repair.tcl`` still carries its own copy of the old wire figures, and the placement stages read the kit's. The style pass and the folding of repeated flow code that the release asks for were not done, since they change the scripts of stages that the clean build runs.
