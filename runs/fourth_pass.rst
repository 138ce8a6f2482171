Fourth pass: make signoff from a clean checkout
===============================================

The third pass reached GDS with five open items: setup at the ring's register read of ``ROOT``, 1,821 slew misses, the ``ring_clk`` slew at 18 pins, 6 antenna nets, and a clock tree about 1.6 ns too deep. This pass changed the clock tree's ring and leaves and the order of antenna and repair work on the routed database, and ran ``make signoff`` from a clean checkout, so that the flow, the views, a whole ``signoff run`` and the project's own checks come from one build.

The checkout was cloned at ``cbf74ab`` into a folder of its own, with ``build/`` linked to an empty folder under ``/var/cache``. Later commits were pulled into it while it ran. ``926b3b6`` (bench and design review only) came in during placement without a restart. For ``6e319d0`` (clock tree), ``0d65d32`` and ``21b5437`` (antenna stage) and ``f449edc`` (eco stage), ``make signoff`` was stopped and started again, and every stage that had finished kept its database, since the hashes of its inputs had not moved. The figures below come from that build, which reached the eco stage and did not finish it in this session.

Clock tree
----------

The ``ring_clk`` port buffer had been legalized 570 um from its pin, into the column gap at the channel, because the lane A capture registers fill the strip beside the pin and the ``buf_16`` did not fit where the ``buf_2`` had stood. The port net then carried 99 fF and its pin saw 431 ps at ss. The buffer now takes the nearest free stretch of row and stands at 883.20, 10.88 um, beside its pin.

Extraction of the third pass showed the long tree nets at 1.7 to 1.8 times the capacitance that the tree builder had estimated (``clk_channel_out`` 0.149 pF against 0.084, the ring leaf that served the output registers 0.167 pF against 0.098), while short leaves matched (0.038 against 0.037). A few leaves reached sinks up to 574 um from their driver, mostly macro clock pins and the ring node's output registers by the east pins. Far sinks of a leaf, over 120 um from its driver, now move to a buffer of their own at their centre, fed from the leaf driver's input: 39 buffers.

The trunk's double width and spacing was also given to the 203 tree nets above the leaves, to cut their coupling. The global router then took the rule off one net at a time and restarted its overflow loop after each (GRT-0273), seven nets in 20 minutes, so the rule stays on the trunk and the root net only.

Probes on the placed tree, with clock wires estimated at 1.5 times their capacitance to stand in for extraction, show that the tree builder's settings do not move the insertion delay:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest arrival at ss (ns)
     - Spread (ns)
   * - committed settings
     - 5.235
     - 0.880
   * - built for 1.5 times the clock wire capacitance
     - 5.168
     - 0.705
   * - sink clusters of 30 within 100 um
     - 5.204
     - 0.891
   * - sink clusters of 40 within 150 um
     - 5.162
     - 0.733

The latest register path passes the port buffer (0.46 ns), the channel root (0.51 ns), one balancing stage (0.29 ns), the register branch driver (0.23 ns) and six levels of the tree builder's tree, whose last upper level drives 14 leaf buffers over 0.60 pF in 0.98 ns. Meeting 3.5 ns needs a tree of another shape, with the branch drivers and the tree builder's roots merged and the upper levels driven harder, not other settings.

Antennas and repair on the routed database
------------------------------------------

Antenna diodes now go in a stage of their own ahead of the repair (``flow/antenna.tcl``), and the repair stage (``flow/eco.tcl``) reads the antenna stage's extraction, so that repair sees the diodes' load and the nets that they rerouted. Three attempts were needed to make the new stage work on the routed database read from disk:

.. list-table::
   :header-rows: 1

   * - Antenna stage
     - Result
   * - diode round straight after reading the database
     - 2,591 nets, 3,368 diodes; the detailed route stood at 60,052 markers after four passes (the third pass's first round: 2,042), stopped
   * - global route ahead of the round
     - the round's own rerouting stopped on the remaining overflow (GRT-0232)
   * - global route, empty incremental step, detailed route, then the rounds
     - the detailed route stopped on four ``RESET_B`` pins of root and config registers without access points (DRT-1231) and took one net a retry, then kept 70 markers through 60 passes; three rounds then took the antenna nets from 2,319 to 235, 33 and 8 with 3,368, 380 and 49 diodes

The 70 markers that the first detailed route kept (34 spacing, 33 shorts, 3 minimum holes) lie on ``clk_channel_out``, whose trunk rule the global router took off in this session (GRT-0273), on the reset nets that had lost their wires, and on 20 other nets. The eco stage now takes the wires off every net named in the antenna stage's last marker report, and its router loop handles every pin without an access point at once.

A diode repair at global route, as a probe on the third pass's database, found 4,285 antenna nets, added 3,799 jumpers and 2,341 diodes, and its incremental rerouting around the root's overflow had not ended six minutes after the diodes went in, when the probe was stopped. Antennas therefore stay on the routed database.

.. list-table::
   :header-rows: 1

   * - Stage of the clean build
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Pins over slew
     - Antenna nets
     - Other
   * - clock tree and repair
     - +0.991
     - +0.081
     -
     -
     - 39 far-sink buffers, ``ring_clk`` buffer at its pin, leaf median 4.04 ns
   * - global route, after repair
     - +0.052
     - +0.023
     -
     -
     - 408 congested gcells
   * - detailed route, extracted
     - -0.243
     - -0.008
     - 3,575
     - 2,319
     - 0 markers
   * - antenna stage, extracted
     - -0.207
     - -0.013
     - 3,751
     - 8
     - 70 markers left

The setup miss at both stages is the ring's register read of ``ROOT`` against the 13.333 ns crossing bound (``u_ring_node/request_address[0]`` to ``u_config/answer_data[0]``). Its path runs through a ``buf_16`` in the root that drives 0.50 pF, and a ``nand2_2`` in the config block whose output takes 1.08 ns of slew. Both are repair's work in the eco stage.

The eco stage
-------------

The eco stage read the antenna stage's extraction and put 4,231 cells under repair, with the nets of the 70 markers, 5,428 nets without wires in all. Repair found 4,833 slew and 46 capacitance misses at its 20% margin, resized 4,038 cells and added 903 buffers, fixed 12 setup endpoints with two resized cells and added 20 hold buffers. Legalization moved the 4,963 new and resized cells, and 12,032 nets lost their wires.

The global router's incremental step over those nets took 73 minutes, all of it in its maze stage (backtraces showed ``mazeRouteMSMD`` under ``FastRouteCore::run``, called from ``endIncremental``). A copy of the build from the same antenna database then ran the stage with the third pass's repair margins of 10%:

.. list-table::
   :header-rows: 1

   * - Repair margins
     - Slew misses found
     - Cells changed
     - Nets rerouted
     - Incremental global route
   * - 20%
     - 4,833
     - 4,963
     - 12,032
     - 73 minutes
   * - 10%
     - 1,983
     - 2,027
     - 5,488
     - under 8 minutes

The margins are back to 10% (``9373a62``). The clean build was stopped in its detailed route, so that the copy had the machine. The copy's detailed route stood at 46,199, 12,067, 57,747 and 23,612 markers after its first four passes (the third pass's eco route: 43,906, 10,593, 9,002 and 1,400) when this session's work was landed, so whether it converges is open. This pass therefore has no final database, GDS or sign-off run.

Next
----

``make signoff`` goes on from the antenna database with the 10% margins: the eco stage, fill, GDS, and then the views, the whole ``signoff run`` and the own checks side by side (``b429e57``). The clock tree needs another shape for the 3.5 ns insertion limit.

Not run
-------

The final database, fill, GDS, views, the whole ``signoff run`` and the project's own checks were not reached in this pass. The clock tree's changes (``ring_clk`` buffer at its pin, far-sink buffers) have not been judged by the clocks check. The third pass's figures remain the latest that sign-off has judged, and the README shows them.
