Sixth pass: the release build
=============================

The fifth pass ended with one whole sign-off at ``51777be`` on a build assembled from runs of equal scripts, and three misses: clock slew at tt on 318 pins, 94 slew pins at ss, and 2 antenna nets. The machine that held its builds was replaced, so this pass built everything again from an empty ``build/``.

The build
---------

``make signoff`` started at ``5035c76`` at 14:08 in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``. ``a3cd24f`` changed the eco stage while the early stages ran (below), so the run was stopped at 16:43, one second after its eco stage had begun, the checkout was brought to ``e96fa1a``, and ``make gds`` went on from there. ``make`` found every stamp up to the antenna stage unchanged (the two commits differ in ``flow/eco.tcl``, the bench and the documents) and ran the eco stage and the rest again. The sign-off steps then ran by ``make signoff`` at ``b3cfe44``, which differs from ``e96fa1a`` only in documents and the pending list, so ``make`` rebuilt nothing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to scan
     - 28 minutes
     - 39,990 cells and 10 macros, 45.0% at the frozen outline, 17 chains
   * - clock tree
     - 5 minutes
     - setup and hold met after repair; hold +0.040 ns at ff
   * - global route and its repair
     - 14 minutes
     - 287 congested gcells before repair, as in the fifth pass
   * - detailed route
     - 34 minutes
     - 0 markers after its last pass; setup +0.461 ns, hold +0.011 ns, extracted
   * - antenna stage
     - 69 minutes
     - 2,217 antenna nets, 208 after the first round, 34 found by the second, 6 after the third; 371 markers at the end, as in the fifth pass
   * - eco stage
     - 95 minutes
     - described below; setup +0.642 ns and hold +0.026 ns on its own extraction, 0 antenna nets by OpenROAD's check, 60 slew pins at ss
   * - fill, extraction and GDS
     - 5 minutes
     - setup +0.642 ns at ss and hold +0.109 ns at ff in the functional mode, +6.494 ns and +0.109 ns in shift mode, extracted
   * - sign-off steps
     - 55 minutes
     - ``SIGNOFF OPEN``, 28 checks passed, electrical open; own steps 7 of 7 passed

Every stage up to the antenna stage gave the figures of the fifth pass's clean builds: the same 287 congested gcells, +0.461 ns and +0.011 ns after detailed route, 2,217 antenna nets, the same rounds and the same 371 markers.

The eco stage
-------------

``a3cd24f`` added two things to the eco stage before this build reached it. A net that still breaks the antenna rule after the diode rounds already has a diode, and the repair adds none to such a net (GRT-0243), so each of its gates now gets a ``diode_2`` beside it and the net is routed again. The legalization after the second repair also no longer stops when a cell keeps only a neighbour's padding, which the fifth pass's last eco run had stopped on, while any other placement fault still stops it. Both were tried first on a routed copy of the flow's gcd example, with four diodes placed beside the gates of one net and routed with no marker.

The stage ran as the fifth pass's last eco run had, up to the second repair:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - nets whose extraction does not join their pins
     - 3 (the trunk and the root's two nets), unrouted
   * - clock balance and slew step-up
     - 171 resizes and 49 steps up; sinks from 2.099 to 2.567 ns on the antenna extraction, whose top of the tree reads early
   * - repair on the antenna extraction
     - 444 slew and 1 capacitance misses; 239 cells resized and 37 buffers; no setup or hold miss; 466 cells legalized and 1,136 nets rerouted, no marker
   * - diode rounds
     - 120 nets, then 10, 3 and 3 (169, 14 and 3 diodes)
   * - repair on the extraction after the diodes
     - 201 slew and 1 capacitance misses; 71 cells resized and 6 buffers; ten header flops and one key builder cell kept no padding (DPL-0011) and were legalized again without it; 77 cells changed and 300 nets rerouted, no marker after 11 passes
   * - one more diode round
     - 38 nets, 42 diodes; 3 nets left: ``u_header_a/frame[2706]``, ``u_header_b/frame[876]`` and ``u_key_a/net5079``
   * - diodes at the gates
     - 8 diodes beside the 8 gates of those nets; 0 nets left by OpenROAD's check

On its own extraction the eco stage ended at setup +0.642 ns and hold +0.026 ns, with 60 pins over the slew limit at ss (worst 1.00 ns at ``u_header_b/frame[1074]``'s D pin and the diode beside it), mostly header stage nets, config and root repeaters and the reset synchronizers' nets. The repair after the diodes had cleared 201 such pins, and the last diode round rerouted 38 nets after it.

A run of ``signoff run signoff/vtu.toml --only clocks,electrical,antenna`` on the final database then found nothing under the pending rows for the clocks and antennas. Clock slew at tt read 141.3 ps at most against 150 ps (at ``u_ring_node/ring_out_data[12]``, a ``ring_clk`` register), and the slew misses stood at 60 pins at ss (worst 1.002 ns) and 4 at tt (0.572 ns). ``b3cfe44`` took those two rows off the pending list and wrote the slew row anew.

A trial on a copy
-----------------

The worst slew pin sits on ``u_header_b/frame[799]``, whose driver (an ``sdfxtp_2``) and two loads stand 176 um apart in neighbouring header boxes, and whose route carries 0.125 pF of wire, about 600 um at the flow's fitted 0.202 fF/um. The last diode round rerouted it through the congested boxes after the second repair. A third repair was tried on a copy of the eco database with the final extraction (repair_design at 5% margins, then the eco stage's legalization, reroute and antenna check, by a script outside the repository): it found 69 slew misses, resized 10 cells and added 2 buffers, rerouted 50 nets with no marker and made no antenna net, and left 52 pins over the limit at ss, worst 0.61 ns, on config register and key builder nets that it did not change. A 20% margin found 1,667 misses and changed 1,420 cells and 4,280 nets, and was stopped. Neither went into the flow, since the release build had already run.

Sign-off at ``b3cfe44``
-----------------------

``make signoff`` ran the views, ``signoff run signoff/vtu.toml --record`` and the own checks side by side from 18:38 to 19:33. The verdict was ``SIGNOFF OPEN vtu (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record``, and the own steps ended ``signoff: 7 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 45 items pass: setup +0.642 ns at ss (``u_config/held_address[9]`` to ``u_root/entries[988]``), hold +0.084 ns at ff (``scan_in[8]`` to a header flop's scan input), shift mode setup +6.494 ns
   * - clocks
     - 16 items pass: clock slew at tt 141.3 ps at most (``u_ring_node/ring_out_data[12]``), 0 of 12,720 pins over; port registers of ``clk`` within 0.282 ns of their mean of 2.785 ns at ss (0.193 ns of 1.610 ns at tt, 0.124 ns of 1.097 ns at ff), of ``ring_clk`` within 0.090 ns of 1.680 ns at ss
   * - electrical
     - open: 60 pins over the 0.5 ns slew limit at ss in both modes (worst 1.002 ns at ``u_header_b/frame[1074]``'s D pin), 4 at tt (0.572 ns), nothing over capacitance or fanout
   * - antenna
     - 0 nets
   * - routing, lvs, drc
     - 0 of 55,967 signal nets open, no short, 6.25 m of wire and 515,385 vias; LVS clean (10 of 10 items, the macros as black boxes); the kit's deck (236 rules) found no marker, in 54 minutes
   * - power, ir
     - 104.9 mW at ss on the workload (78.9 mW of it the macros' estimate); static drop 0.481% (7.7 mV) on VDD at ``u_level3/u_bank0`` and 0.475% on VSS
   * - the other 20 checks
     - pass (lock, design, size, structure, bench, equiv, coverage, crossings, placement, mutants, gatesim, grid, parasitics, macros, corners, rtl, exceptions, constrained, sdc, goals)
   * - own checks
     - views, scan shift (17 chains, every bit), four-state reset (0 of 327 cycles), kit view and floorplan pass; ``scripts/clock_report.tcl`` on the final extraction: ``latest arrival 3.221 ns at u_level2/a_capture1[0]``, ``earliest arrival 2.684 ns at u_ppt/a_capture[2]``, skew 0.537 ns, ``CLOCK PASS``

Against the fifth pass's sign-off the clock slew at tt went from 210.7 ps to 141.3 ps, the antenna nets from 2 to 0, and the slew misses at ss from 94 pins (worst 0.740 ns) to 60 (worst 1.002 ns). The views were loaded again in OpenROAD, OpenSTA and KLayout, with the results in the integration notes.

Not run
-------

``signoff run --release`` was not run, since the slew item is open. The folding of repeated flow code and the style pass over the flow scripts were not done, because they change stages that this build ran. The third repair of the trial above is not in the flow.
