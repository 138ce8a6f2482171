Eighth pass: the last slew pins and the release build
======================================================

The seventh pass's release build ended ``SIGNOFF OPEN`` with 8 pins over the 0.5 ns slew limit at ss (worst 0.575 ns) on two header stage nets. This pass read those nets, added a driver step-up to the end of the eco stage, found and fixed a fault that the step-up's own check brought in, and built everything again from an empty ``build/``.

Cause
-----

The seventh pass's eco database and its own extraction were read in OpenROAD at ss (a script outside the repository). Both nets are short and light, and both drivers are ``sdfxtp_2`` flops that the eco stage's repairs had already sized up once:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Span
     - Extracted
     - Slew at ss
   * - ``u_header_b/frame[647]``
     - ``frame[922]`` D, ``frame[630]`` SCD, two gate diodes
     - 175 um
     - 68 fF (about half of it coupling), 349 ohm
     - 0.58 ns
   * - ``u_header_b/frame[451]``
     - ``frame[726]`` D, ``frame[315]`` SCD
     - 172 um
     - not read separately
     - 0.56 ns

The repairs size on Steiner estimates (the seventh pass's run record), which read such a net at less than half its extracted load. With each driver set to ``sdfxtp_4`` on the same wires and the same extraction, no pin of the design was left over the limit at ss, and the hold slack at ``frame[726]``'s D pin moved from 0.23 to 0.21 ns at ff.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - ``bb638bc``
     - eco stage: after the last gate diodes, up to two rounds that extract the design, step the driver of each net still over a slew, capacitance or fanout limit up one size at a time within its family until the net's pins pass on that extraction, then legalize, reroute the changed cells' nets and add gate diodes if a net breaks the antenna rule; pending list empty; the routing comment on DRT-1010 says only what was seen
   * - ``1361dea``
     - eco stage: each step-up round writes the database and extracts that copy in sessions of their own (``flow/extract.tcl``), since an extraction in the stage's session drops the router's patches from a database written after it; the eco stage's stamp includes the extraction script

Trials
------

The whole eco stage at ``bb638bc`` ran on a copy of the seventh pass's antenna database, whose inputs are equal in content to those of this pass's build, from 03:09 to 05:44, beside the first build below. Up to the last gate diodes it gave the seventh pass's figures step for step. The step-up round moved ``u_header_b/frame[647]`` and ``frame[451]`` to ``sdfxtp_4``, legalized 2 cells and rerouted 10 nets with no marker and no antenna net, and the second round's extraction found no pin over a limit. On its own extraction the stage ended at setup +0.646 ns at ss and hold +0.030 ns at ff.

The fill, GDS and ``make signoff`` steps then ran on that copy. Every check passed except two: ``signoff`` ended ``SIGNOFF FAIL``, with electrical passing (worst slew at ss 0.4896 ns at ``u_level3/wire9889/A``) but routing failing on 2,267 met3 minimum-area and 2 met1 spacing markers from the router's checker and drc on 2,267 ``m3.6``, 6 ``m1.1`` and 2 ``m1.2`` markers from the kit's deck, spread over the whole die. The router had ended the step-up round with no marker.

The cause is the order of the stage's last steps. The second round extracted the design in the stage's own session after its last detailed route, and the stage then wrote its database. The route stage's script already runs its extraction after ``write_db`` for this reason. Read back into OpenROAD, a copy of the seventh pass's eco database that was written after an extraction in the same session showed 431 markers from ``check_drc`` in a 40 by 40 um box where the database written before it showed none. The extraction's own session showed none in that box after the extraction, so the loss appears only in the written database. The earlier repairs of the eco stage extract in the session too, but each is followed by a detailed route, and the seventh pass's database, written after such a route, passed both checks. ``1361dea`` therefore extracts a written copy in sessions of their own for the step-up rounds.

The first build
---------------

``make signoff`` started at ``bb638bc`` at 03:08 on 22 December in a clean clone beside the project's locked files, with ``build/`` linked to an empty folder under ``/var/cache``. When the trial's sign-off showed the markers, its eco stage had run for an hour. It was stopped, the clone was brought to ``1361dea``, and ``make signoff`` went on from there, with every stamp up to the antenna stage unchanged. Its eco stage gave the trial's figures step for step (setup +0.646 ns at ss, hold +0.030 ns at ff on its own extraction, the same two drivers stepped up). At its sign-off steps every check of the sign-off command had passed except DRC, which was still running, and every own check had passed, when the session ended. The machine was then replaced and the build's folder was lost with it, so that build has no report and its figures are not used.

The release build
-----------------

``make signoff`` started again at ``1361dea`` at 13:10 on 22 December, in a new clean clone with an empty ``build/``, and ran every stage at that one commit. The detailed router, the antenna stage and the eco stage took 14 threads and the other stages 8, with nothing else on the machine but a short simulation on two cores.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to scan
     - 30 minutes (synthesis 1 minute)
     - 39,990 cells and 10 macros, 17 chains of 783 or 784 flops and one of 178
   * - clock tree
     - 3 minutes
     - eight stages from the ``clk`` pin to every sink
   * - global route and its repair
     - 17 minutes
     - 287 congested gcells before the repair, as in the seventh pass
   * - detailed route
     - 26 minutes
     - 0 markers, 2,217 nets over the antenna rule
   * - antenna stage
     - 59 minutes
     - 6 nets over the antenna rule after three diode rounds, left to the eco stage
   * - eco stage
     - 118 minutes
     - as in the trial: 466 new or resized cells and 1,136 nets rerouted in the first repair, 77 cells and 300 nets after the diodes, 46 gate diodes at the end, then ``u_header_b/frame[647]`` and ``frame[451]`` stepped up to ``sdfxtp_4`` (2 cells, 10 nets), no antenna net; setup +0.646 ns at ss, hold +0.030 ns at ff on its own extraction
   * - fill, extraction and GDS
     - 8 minutes
     - setup +0.646 ns at ss, hold +0.108 ns at ff (``flow/finish.tcl`` timing on the final extraction)
   * - sign-off steps
     - 52 minutes, DRC last
     - ``SIGNOFF PASS vtu: 29 passed``, own steps 7 of 7

The build ran from 13:10 to 18:24, 5 hours 13 minutes. Its sign-off run ended::

    PASS  electrical   19 of 19 items passed, 858 s
    PASS  slack        45 of 45 items passed, 873 s
    PASS  ir           2 of 2 items passed, 1173 s
    PASS  routing      6 of 6 items passed, 1289 s
    PASS  clocks       16 of 16 items passed, 1355 s
    PASS  lvs          10 of 10 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 3094 s
    SIGNOFF PASS vtu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff: 7 passed, 0 failed

``signoff run signoff/vtu.toml --release --out build/signoff/release`` ran on the same build from 17:33 to 18:27, beside the sign-off steps, and ended ``SIGNOFF PASS vtu: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with the record check comparing 19 of 19 figures of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh pass's release build
     - This build
   * - slew at ss, worst
     - 0.575 ns, 8 pins over
     - 0.4896 ns at ``u_level3/wire9889/A``, none over
   * - slew at tt and ff, worst
     - under the limit
     - 0.3179 ns and 0.2246 ns
   * - setup at ss, hold at ff
     - +0.646 ns, +0.087 ns
     - +0.646 ns, +0.087 ns
   * - clock insertion and skew at ss (``scripts/clock_report.tcl``)
     - 3.215 ns, 0.530 ns
     - 3.215 ns, 0.530 ns
   * - clock slew at tt
     - 141.25 ps
     - 141.25 ps
   * - port registers from the mean at ss
     - 0.277 ns
     - 0.277 ns (mean 2.785 ns)
   * - IR drop at ss, power
     - 0.48%, 104.9 mW
     - 0.48%, 104.9 mW
   * - cell area, utilization
     - 0.723 mm2
     - 0.723 mm2, 52.3%
   * - router markers, antenna nets, DRC and LVS
     - none, none, clean, clean
     - none, none, clean, clean

The views of this build were then loaded as a chip team would load them (a script outside the repository, each tool on two threads), with the results that the integration notes give: the same arcs, clock tree arcs and slack as the seventh pass's views, and no slew violator with the kit view.

Not run: a timed netlist simulation of the hazard bench's ring reset sweep, DRC density (the sign-off command notes that it was not checked), and any check of the views at the chip level beyond loading them.
