Seventh pass: slew on the routed database
=========================================

The sixth pass's release build ended ``SIGNOFF OPEN`` with one miss, 60 pins over the 0.5 ns slew limit at ss (worst 1.002 ns). This pass found why the repairs on the routed database left them, changed the eco stage, folded the repeated flow code, cut the flow comments to the requirements' style, and built everything again from an empty ``build/``.

Cause
-----

A trial third repair on a copy of the sixth pass's final database (5% margins) had left 52 of the 60 pins. Those nets were read with the trial's extraction and ``report_net``. They are of three kinds:

.. list-table::
   :header-rows: 1

   * - Nets
     - Example
     - Extracted wire
   * - repeater hops across the macro rows, ``buf_12`` or ``clkbuf_8`` driving one ``buf_6`` about 416 um away
     - ``u_level1/net10719``
     - 0.198 pF, about 2.4 times the fitted 0.202 fF/um over the span
   * - high-fanout register and reset nets detouring round the header boxes
     - ``default_vid[88]`` (``sdfrbp_2``, 5 loads), the reset synchronizers' release nets (``buf_16``, 6 to 8 loads over 400 um)
     - 0.052 to 0.26 pF
   * - header stage nets of two or three loads through the boxes
     - ``u_header_b/frame[799]`` (``sdfxtp_4``, 176 um span)
     - 0.128 pF

No net was marked don't-touch. ``repair_design`` finds and sizes its misses on Steiner estimates, even with the extraction read. With the plain figures it found 69 misses at a 5% margin on that database and changed 12 cells, and with the signal figures scaled by 2.5 it found 155. It found 155 also when the scale was set before the extraction was read, which shows that the extraction does not enter its count.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``887b73d``
     - one ``route_until_clean`` in the routing settings for the antenna and eco stages (the antenna stage's copy took only the first pin without an access point), one reset-net unrouting, the corner report and the electrical repair shared by the placement, repair and later stages (``duplicates`` D13, D14, D21, D22)
   * - ``bfe44f2``
     - flow and script comments cut to labels and to the hazards behind unusual values; only comment lines changed
   * - ``80ba3cd``, ``7f37708``, ``e28f66f``
     - eco stage: a last repair on a new extraction after the gate diodes, with the signal wire figures scaled by 2.5 and a 5% margin, then an antenna check and gate diodes for any net it leaves over the rule; the repair after the diode rounds as before; the router's retry also takes the nets that it reports as diagonal (DRT-1010); the timing models written without the ports' driving cells
   * - ``a67ac5e``
     - the pending row for the 8 slew pins

Trials on copies
----------------

Each trial ran by a script outside the repository on a copy of the sixth pass's databases.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - last repair on the final database, scaled by 2.5, 5% margin, test inputs free
     - 164 misses found, 103 cells resized, 101 buffers; 204 cells legalized and 407 nets rerouted. The detailed route then stopped on DRT-1010 on 81 nets
   * - the same with the functional case values held
     - 155 misses found, 96 resized, 90 buffers; 186 cells and 389 nets. The retry took the wires off the nets that the router named, 79, 26, 9, 5, 3 and 0 in the first six attempts and 41 in the seventh, and the trial was stopped
   * - the whole eco stage on the antenna database, with the repair after the diode rounds scaled as well
     - that repair found 848 misses, resized 672 cells and added 472 buffers; its incremental global route of 1,959 nets ran on one thread for 25 minutes without ending, and the trial was stopped

The wires that the router reported as diagonal are not diagonal in the database. On ``u_config/net5226`` the reported segment joins the first point of one path, which carries an extension, to a point of another path of the same net. The eco stage's own routes, all in one session, never reported it in the sixth pass or in this build. It appeared only in a new session that read a finished database, so an ECO on the final database in a session of its own must expect it.

The build
---------

``make signoff`` started at ``7f37708`` at 21:05 in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``. The trial of the whole eco stage (above) showed that scaling the repair after the diode rounds stalled its incremental global route, so ``e28f66f`` kept that repair on the plain figures while the build's routing stages ran. The run was stopped when its eco stage began, at 23:35, the checkout was brought to ``e28f66f``, and ``make signoff`` went on from there. ``make`` found every stamp up to the antenna stage unchanged (the two commits differ in ``flow/eco.tcl`` and the plan) and ran the eco stage and the rest. The eco stage's own report showed 8 slew pins, so the pending list of ``e28f66f``, which was empty, would have failed the run. The sign-off steps were stopped 30 seconds after they began and run again by ``make signoff`` at ``a67ac5e``, which adds only the pending row, so ``make`` rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to scan
     - 36 minutes
     - 39,990 cells and 10 macros, 17 chains, as in the sixth pass
   * - clock tree
     - 5 minutes
     - as in the sixth pass
   * - global route and its repair
     - 14 minutes
     - 287 congested gcells before repair, as in the sixth pass
   * - detailed route
     - 32 minutes
     - 0 markers; setup +0.461 ns, hold +0.011 ns, extracted, as in the sixth pass
   * - antenna stage
     - 63 minutes
     - 2,217 antenna nets, then 208, 31 and 6; 371 markers at the end; setup +0.635 ns and hold +0.068 ns, extracted, as in the sixth pass
   * - eco stage
     - 116 minutes
     - described below; setup +0.646 ns and hold +0.030 ns on its own extraction, 0 antenna nets by OpenROAD's check, 8 slew pins at ss
   * - fill, extraction and GDS
     - 4 minutes
     - setup +0.646 ns at ss and hold +0.108 ns at ff in the functional mode, extracted
   * - sign-off steps
     - 41 minutes
     - ``SIGNOFF OPEN``, 27 passed, electrical open; own steps 7 of 7 passed

The eco stage
-------------

Up to the gate diodes the stage gave the sixth pass's figures step for step. The last repair and what followed it are new.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - clock balance and slew step-up
     - 171 resizes and 49 steps up
   * - repair on the antenna extraction
     - 444 slew and 1 capacitance misses; 239 cells resized and 37 buffers; 466 cells legalized and 1,136 nets rerouted, no marker
   * - diode rounds
     - 120 nets, then 10, 3 and 3 (169, 14 and 3 diodes)
   * - repair on the extraction after the diodes, plain figures, 10% margin
     - 201 slew and 1 capacitance misses; 71 resized and 6 buffers; ten cells kept no padding (DPL-0011) and were legalized again without it; 77 cells and 300 nets, no marker
   * - one more diode round, then diodes at the gates
     - 38 nets and 42 diodes, 3 nets left; 8 diodes at their gates, 0 nets left
   * - last repair, figures scaled by 2.5, 5% margin
     - 155 slew misses; 96 cells resized and 90 buffers; 186 cells and 389 nets rerouted, no marker, and no router stop on a diagonal reading (DRT-1010)
   * - diodes at the gates after it
     - 29 nets over the antenna rule, 46 diodes beside their gates, 29 nets rerouted; 0 nets left

On its own extraction the stage ended at setup +0.646 ns and hold +0.030 ns, with 8 pins over the slew limit at ss on two header stage nets of two loads: ``u_header_b/frame[647]`` (worst 0.58 ns at ``frame[922]``'s D pin, and its two gate diodes) and ``u_header_b/frame[451]`` (0.56 ns). The first of them took gate diodes after the last repair. Against the sixth pass's 60 pins (worst 1.002 ns), the repeater hops, the config register nets and the reset synchronizers' nets no longer miss.

Sign-off at ``a67ac5e``
-----------------------

``make signoff`` ran the views, ``signoff run signoff/vtu.toml --record`` and the own checks side by side from 01:36 to 02:17. The verdict was ``SIGNOFF OPEN vtu (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``, and the own steps ended ``signoff: 7 passed, 0 failed``. The lock check found no locked files beside the build's checkout and so had nothing to compare. Run alone in the project's working checkout at the same commit (``signoff run --only lock``), it passed 2 of 2 items.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 45 items pass: setup +0.646 ns at ss (``u_config/held_address[9]`` to ``u_root/entries[988]``), hold +0.087 ns at ff (``scan_in[8]`` to a header flop's scan input), shift mode setup +6.332 ns
   * - clocks
     - 16 items pass: clock slew at tt 141.25 ps at most (``u_ring_node/ring_out_data[12]``), 0 of 12,720 pins over; port registers of ``clk`` within 0.277 ns of their mean of 2.785 ns at ss (0.191 ns of 1.610 ns at tt, 0.123 ns of 1.097 ns at ff), of ``ring_clk`` within 0.090 ns of 1.681 ns at ss
   * - electrical
     - open: 8 pins over the 0.5 ns slew limit at ss in both modes (worst 0.575 ns at ``gate_diode_34`` and ``u_header_b/frame[922]``'s D pin); the worst slew at tt is 0.332 ns and at ff 0.225 ns; nothing over capacitance or fanout
   * - antenna
     - 0 nets
   * - routing, lvs, drc
     - 0 of 56,057 signal nets open, no short, 6.25 m of wire and 516,645 vias; LVS clean (10 of 10 items, the macros as black boxes); the kit's deck (236 rules) found no marker
   * - power, ir
     - 104.9 mW at ss on the workload (78.9 mW of it the macros' estimate); static drop 0.481% (7.7 mV) on VDD at ``u_level3/u_bank0`` and 0.475% on VSS
   * - the other 19 checks
     - pass (design, size, structure, bench, equiv, coverage, crossings, placement, mutants, gatesim, grid, parasitics, macros, corners, rtl, exceptions, constrained, sdc, goals)
   * - own checks
     - views, scan shift (17 chains, every bit), four-state reset, kit view and floorplan pass; ``scripts/clock_report.tcl`` on the final extraction: ``latest arrival 3.215 ns at u_level2/a_capture1[0]``, ``earliest arrival 2.685 ns at u_ppt/a_capture[2]``, skew 0.530 ns, ``CLOCK PASS``

.. list-table::
   :header-rows: 1

   * - Figure
     - Sixth pass
     - Seventh pass
   * - slew misses at ss
     - 60 pins, worst 1.002 ns
     - 8 pins, worst 0.575 ns
   * - slew misses at tt
     - 4 pins, worst 0.572 ns
     - none, worst 0.332 ns
   * - setup at ss, hold at ff
     - +0.642 ns, +0.084 ns
     - +0.646 ns, +0.087 ns
   * - cells placed, vias
     - 58,388, 515,385
     - 58,524, 516,645
   * - eco stage
     - 95 minutes
     - 116 minutes

The views were loaded again in OpenROAD, OpenSTA and KLayout, with the results in the integration notes. The timing models kept every arc, and only their delays moved.

Not run
-------

``signoff run --release`` was not run, since the slew item is open. The eco stage's figures above for the last repair come from its log and its own extraction, and the nets behind the 8 remaining pins were not read one by one beyond the sign-off report. Five short pairs that ``duplicates`` lists in ``flow/`` were not folded. The per-stage clock delays of the plan's budget table were not read again on this build.
