Runs
====

One row per run that decided something. Timing is the worst slack at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold) in the ``func`` mode unless the row says otherwise. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Record
   * - trial synthesis
     - ``c63b123``
     - synthesis
     -
     -
     -
     -
     -
     - 0.397
     - Trial netlist
   * - trial placement
     - ``ff754b3``
     - timing repair after placement
     - +1.70
     - 0
     - +0.047
     - not run
     - not run
     - 51% utilization
     - Trial netlist
   * - first pass, clock tree
     - ``983fe15``
     - clock tree and repair
     - +1.124
     - 0
     - -0.002 (ff)
     - not run
     - not run
     -
     - First pass: clock tree and global route
   * - first pass, global route
     - ``983fe15``
     - global route, antenna repair
     - +0.297
     - 0
     - +0.028 (ff)
     - 0
     - not run
     -
     - First pass: clock tree and global route
   * - first pass, detailed route
     - ``983fe15``
     - detailed route, stopped in pass 1
     -
     -
     -
     - 0
     - 127,891 markers after pass 0
     -
     - First pass: clock tree and global route
   * - second pass, clock tree
     - ``f8d1ccb``
     - clock tree and repair
     - +0.300
     - 0
     - +0.068 (ff)
     - not run
     - not run
     -
     - Second pass: pins, header bands, placement density and clock tree
   * - second pass, global route
     - ``f8d1ccb`` and the routing changes recorded there
     - global route, timing repair, global route again
     - -0.975
     - -1.085
     - +0.037 (ff)
     - 2,257 in 984 gcells
     - not run
     - 52% utilization
     - Second pass: pins, header bands, placement density and clock tree
   * - second pass, detailed route and fill
     - ``f8d1ccb`` with the routing changes recorded there
     - detailed route, fill, GDS, views
     - -1.075
     - -1.241
     - +0.020 (ff)
     - 2,257 in 984 gcells at global route
     - 0 router markers, LVS clean, DRC not finished
     - 0.694
     - Second pass: pins, header bands, placement density and clock tree
   * - third pass, placement probe
     - ``21fab74`` with the previous netlist
     - global placement twice, global route as a probe
     -
     -
     -
     - 146 in 133 gcells (2,463 placed once)
     - not run
     -
     - Third pass: frozen RTL, second placement, repair on the routed database
   * - third pass, global route
     - ``9918d66``
     - global route, timing repair, global route again
     - +0.175
     - 0
     - +0.041 (ff)
     - 704 in 406 gcells
     - not run
     -
     - Third pass: frozen RTL, second placement, repair on the routed database
   * - third pass, detailed route
     - ``9918d66``
     - detailed route, extracted
     - +0.123
     - 0
     - -0.016 (ff)
     -
     - 0 router markers, 2,361 antenna nets
     -
     - Third pass: frozen RTL, second placement, repair on the routed database
   * - third pass, repair and antennas on the routed database
     - ``9918d66``
     - eco, fill, GDS, views, sign-off groups
     - -0.333
     - -0.457
     - +0.027 (ff)
     -
     - 0 router markers, 6 antenna nets, LVS clean, DRC clean
     - 0.713
     - Third pass: frozen RTL, second placement, repair on the routed database
   * - fourth pass, clock tree
     - ``6e319d0``
     - clock tree and repair, clean checkout
     - +0.991
     - 0
     - +0.081 (ff)
     - not run
     - not run
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, global route
     - ``6e319d0``
     - global route, timing repair, global route again
     - +0.052
     - 0
     - +0.023 (ff)
     - 408 gcells
     - not run
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, detailed route
     - ``6e319d0``
     - detailed route, extracted
     - -0.243
     - -0.243
     - -0.008 (ff)
     -
     - 0 router markers, 2,319 antenna nets
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, antenna stage
     - ``21b5437``
     - three diode rounds on the routed database, extracted
     - -0.207
     - -0.218
     - -0.013 (ff)
     -
     - 70 router markers, 8 antenna nets
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, eco stage at 20% margins
     - ``f449edc``
     - repair, 73 minutes of incremental global route over 12,032 nets, stopped in detailed route
     -
     -
     -
     -
     - not reached
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, eco stage at 10% margins
     - ``9373a62``
     - copy of the antenna database: repair, incremental global route of 5,488 nets in under 8 minutes, detailed route running at landing
     -
     -
     -
     -
     - not reached
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, eco stage on the clean build
     - ``68b62f8``
     - repair, detailed route stopped on a reset pin without an access point (DRT-1231); the restarted route kept 11,536 markers from its ninth pass to its 64th, stopped in the first antenna round
     -
     -
     -
     -
     - 11,536 router markers
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, eco stage with the reset nets rerouted, fill, GDS, whole sign-off
     - ``c721beb``
     - ``make signoff``: eco (57 minutes), fill, GDS, views, ``signoff run --record``, own checks
     - -0.141
     - -0.288
     - +0.020 (ff)
     -
     - 0 router markers, 4 antenna nets, LVS clean, DRC clean
     - 0.715
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, clock tree probes
     - ``669a5a4``
     - tree stage on the clean build's scan database, clock wires estimated at 1.7 times: latest arrival 4.662 ns, spread 0.616 ns (5.580 and 0.981 before)
     - +1.033
     -
     - +0.082 (ff)
     -
     -
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, eco stage with placement estimates under the extraction (copy of the build)
     - ``70e412c`` (eco stage), ``c721beb`` (tree)
     - eco, fill, GDS, ``signoff run --only slack,electrical,antenna,routing,clocks``
     - +0.108
     -
     - +0.017 (ff)
     -
     - 0 router markers, 2 antenna nets, 970 pins over slew at ss
     -
     - Fourth pass: make signoff from a clean checkout
   * - fourth pass, new clock tree to detailed route (copy of the build)
     - ``39be823`` (tree of ``669a5a4``)
     - tree, global route (493 congested gcells), detailed route, extracted; latest arrival 4.609 ns, spread 1.079 ns
     - +0.293
     - 0.000
     - -0.038 (ff)
     - 493 gcells
     - 0 router markers
     -
     - Fourth pass: make signoff from a clean checkout
   * - fifth pass, clock tree attempts A to H (copies, tree stage only)
     - ``d9209f0`` (H)
     - tree stage; H: latest 3.544 ns, median 3.127 ns, earliest 2.764 ns, estimated at ss with the fitted wire figures
     - +0.744
     -
     - +0.079 (ff), 527 hold buffers
     -
     -
     -
     - Fifth pass: a clock tree of another shape
   * - fifth pass, clean build to the antenna stage
     - ``4288621`` (content of every stage run)
     - detailed route, extracted: clock insertion 3.345 ns, skew 0.958 ns; antenna stage 2,217 nets, 240 after the first round and 34 after the second, third round still routing
     - +0.461
     - 0.000
     - +0.011 (ff)
     - 273 gcells
     - 0 router markers
     - 0.760
     - Fifth pass: a clock tree of another shape
   * - fifth pass, antenna stage with its 20-pass limit (same build)
     - ``bcbc3f7``
     - antenna stage: 2,217 nets to 208, 31 and 6 in three rounds; 371 markers on three nets across level 2's bank 1; the trunk's and root's extraction split
     - +0.635
     - 0.000
     - +0.068 (ff)
     -
     - 371 router markers
     -
     - Fifth pass: a clock tree of another shape
   * - fifth pass, eco stage and whole sign-off (same build)
     - ``51777be``
     - ``make signoff``: SIGNOFF FAIL, failed slack (stale pending row) and clocks (slew at tt, 318 pins); open antenna (2 nets) and electrical (94 slew pins at ss); clock insertion 3.231 ns, skew 0.546 ns
     - +0.629
     - 0.000
     - +0.085 (ff)
     - 273 gcells
     - 0 router markers, DRC and LVS clean
     - 0.719
     - Fifth pass: a clock tree of another shape
   * - sixth pass, release build from an empty ``build/``
     - ``b3cfe44``
     - ``make signoff``: SIGNOFF OPEN, 28 passed, open electrical (60 slew pins at ss, worst 1.002 ns); clock slew at tt 141.3 ps, antennas 0, clock insertion 3.221 ns, skew 0.537 ns
     - +0.642
     - 0.000
     - +0.084 (ff)
     - 287 gcells
     - 0 router markers, DRC and LVS clean
     - 0.720
     - Sixth pass: the release build
   * - seventh pass, release build from an empty ``build/``
     - ``a67ac5e``
     - ``make signoff``: SIGNOFF OPEN, 27 passed, open electrical (8 slew pins at ss, worst 0.575 ns); clock slew at tt 141.25 ps, antennas 0, clock insertion 3.215 ns, skew 0.530 ns
     - +0.646
     - 0.000
     - +0.087 (ff)
     - 287 gcells
     - 0 router markers, DRC and LVS clean
     - 0.723
     - Seventh pass: slew on the routed database
   * - eighth pass, release build from an empty ``build/``
     - ``1361dea``
     - ``make signoff``: SIGNOFF PASS, 29 passed, own checks 7 of 7; ``signoff run --release`` PASS, 30 passed; worst slew at ss 0.4896 ns, clock slew at tt 141.25 ps, clock insertion 3.215 ns, skew 0.530 ns
     - +0.646
     - 0.000
     - +0.087 (ff)
     - 287 gcells
     - 0 router markers, DRC and LVS clean
     - 0.723
     - Eighth pass: the last slew pins and the release build
   * - release 1.1 ECO on the release 1.0 database, first database
     - ``0591aa2``
     - ECO stage to GDS; ``signoff run`` on the ECO configuration: FAIL, 29 passed, 8 slew pins at ss on the two run levels that cross the die (worst 1.063 ns), record has no row; DRC and LVS clean; 17 cells added, 241 nets rerouted
     - +0.601
     - 0.000
     - +0.077 (ff)
     -
     - 0 router markers, DRC and LVS clean
     - 0.723
     - Release 1.1: the ring-reset and write-crossing ECO
   * - release 1.1 ECO, second database
     - ``7882196``
     - ECO stage to GDS with a buffer on each run level that crosses the die; ``signoff run`` without bench, coverage, mutants, gatesim, rtl, drc and lvs: 22 passed, goals failed only on the bench figures that the run left out; no slew pin over; clock insertion 3.316 ns, skew 0.577 ns (own report); 19 cells added, 243 nets rerouted
     - +0.579
     - 0.000
     - +0.082 (ff)
     -
     - 0 router markers, DRC and LVS not run
     - 0.723
     - Release 1.1: the ring-reset and write-crossing ECO
   * - release build, both releases (``make signoff``)
     - ``8f4297a``
     - every stage built from an empty ``build/``, release 1.0 ``SIGNOFF PASS``; release 1.1's ECO with the write crossing and scanned flops, ``SIGNOFF PASS`` and ``--release`` passed; own checks 18 of 18; 32 cells added, 295 nets rerouted
     - +0.591
     - 0.000
     - +0.078 (ff)
     -
     - 0 router markers, DRC and LVS clean
     - 0.723
     - Release 1.1: the ring-reset and write-crossing ECO
