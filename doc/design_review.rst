Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it (R1 to R20). A second reading of the plan against the requirements, with nothing run, gave R21 to R23, which were settled while the RTL was still open. Each finding below gives the failing case, its severity, the fix taken into the plan and specification, and the bench run or flow run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 64-byte untagged frame with no edit had output bytes 32 to 39 counted as valid, bytes the block never receives. Byte 0 was given 72 bits, and ``in_x_len`` + 8 could overflow 14 bits.
     - serious
     - ``out_x_data`` holds 32 + ``out_x_len_delta`` valid bytes and the frame continues from input byte 32. Byte 0 is bits 319:312. ``in_x_len`` is 64 to 16,375.
     - ``test=edits``: every edit code on 64, 9,216 and 16,375-byte frames with 0, 1 and 2 tags
   * - R2
     - With VID 64 to 127 mapped to action 3, adding VID 100 with OUI 00-1B-21 turned root entry 1 into a pointer, and a frame on VID 70 then fell to the port default.
     - serious
     - The ring master pushes the shorter rule's result into the entries of the longer rule's node that it does not set, and the length field records which rule owns each entry. One-entry nodes carry a covering action.
     - ``test=trie``: nested rules with frames that share the VID but not the OUI, deletes in both orders
   * - R3
     - A one-entry node could not check its key chunk, so every OUI on the skip path returned the rule's action.
     - serious
     - A one-entry node is a whole word holding the entry, the required chunk and the covering action. A frame whose chunk differs ends with the covering action.
     - ``test=trie``: frames that follow a skip path and leave it at each level in turn
   * - R4
     - Strides of 6, 8, 8, 8 and 6 bits put the end of the VID inside level 1, so a fifth VID with OUI rules did not fit.
     - serious
     - Strides are ``ROOT_BITS``, 12 - ``ROOT_BITS``, 8, 8 and 8, so every VID rule ends on a level boundary.
     - ``test=trie`` at the built ``ROOT_BITS``, and the model's own check at 5, 6 and 7
   * - R5
     - After an odd number of requests a ring reset alone cleared one toggle, and the core took the change as a new request. A core reset alone replayed the last write.
     - serious
     - Either reset clears both ends of each handshake, through a copy of each reset synchronized into the other domain. Held data has no reset, and a side requests only while the other is out of reset.
     - ``test=core_reset`` and ``test=ring_reset``: each reset after an odd and an even number of requests and inside a request
   * - R6
     - A read's answer lands about 8 ring cycles later, so the next readback frame returned the old value, and a core reset left the old value looking current.
     - serious
     - A pending bit, a read number, a whole copy when the readback frame starts, and a stated longest answer delay of 8 ring cycles.
     - ``test=readback``: readback one, two and three frames after reads of registers, level 1 and the XAT, and a core reset with a read outstanding
   * - R7
     - ``rst_n`` falling just before the edge that takes a lane-B write cleared the flops driving ``csb0`` and ``web0`` inside the macro's setup window.
     - serious
     - Every macro input comes from a flop without asynchronous reset, and the synchronized reset cancels a write only at a clock edge.
     - ``test=core_reset``: reset asserted in each cycle of a lane-B write's path, then every written word read back
   * - R8
     - After a core reset, frames ran on reset-value defaults against old tables and left with another customer's action.
     - serious
     - ``CONTROL.ENABLE`` resets to 0 and holds both ``in_x_ready`` low until the master sets it.
     - ``test=core_reset``: windows offered in the first cycle after reset and not taken, then taken in the first cycle after ``ENABLE`` is set
   * - R9
     - ``dout1`` on each macro's outer edge could not reach the channel within its 27.6 fF limit.
     - serious
     - Strips of rows at least 50 um deep along the north and south edges hold lane A's capture registers and far-side address drivers.
     - placed design with no capacitance violation on a macro output, and the project's floorplan check holding the strips
   * - R10
     - Forwarding only the written half of a word left the other half of a lane-A read undefined.
     - serious
     - Table writes move whole 32-bit words, and the whole word is forwarded to a lane-A read of the same word in the same cycle.
     - ``test=collisions``: lane-A windows at the slot edge on every macro, both halves checked. ``test=neighbours`` (same run): lane-A reads of the words one address bit away from the written word, every bit of every macro, so that a false forward shows
   * - R11
     - Sign-off's clock figures count registers and the mean arrival only, so a tree with macro pins at 3.9 ns could pass.
     - serious
     - The project's own script reports the latest arrival and the skew at ss over every flop and macro clock pin, and stays pending until both are met.
     - the clock script in ``make signoff``
   * - R12
     - The locked cell count of 76,000 is twice the estimate.
     - minor
     - None. The locked figure is a ceiling, and every synthesis is reported against the planned 38,000.
     - synthesis report per unit
   * - R13
     - A direct flop-to-flop hop in the header delay line tolerates 0.05 to 0.1 ns of late capture clock at ff.
     - minor
     - Consecutive stages stand in neighbouring columns of the clock tree and share at most a quarter's inverter, so hold repair covers the skew between them, and hold buffers are budgeted.
     - hold at ff with the count of hold buffers recorded in runs/ (527 at the tree stage of the fifth pass)
   * - R14
     - IR drop was judged at the typical corner.
     - minor
     - The limit is judged at ss_100C_1v60.
     - sign-off ``ir`` at ss
   * - R15
     - 690 east-edge pins did not fit in the channel's height.
     - minor
     - The pins are spread over the whole edge.
     - pin-order files and the floorplan check
   * - R16
     - The flop count was low.
     - minor
     - The plan's estimate is about 13,300 flops.
     - synthesis report
   * - R17
     - Port registers must lie within 0.5 ns of the mean clock arrival, tighter than the 0.6 ns skew limit.
     - minor
     - The tree aims at 0.45 ns.
     - sign-off ``clocks``
   * - R18
     - A priority-tagged frame used VID 0 in the key.
     - minor
     - VID 0 takes the port default VID, and the tag stays in the frame.
     - ``test=edits``: priority-tagged frames on a port whose default VID has a rule
   * - R19
     - A ring reset in mid-frame cut a frame short.
     - minor
     - ``ring_out_valid`` falls at a clock edge, and a node restarts framing at the next ``sof``, dropping a short frame.
     - ``test=ring_reset``: ring reset in each word of a frame
   * - R20
     - Throughput counted over the whole run fell below 2.
     - minor
     - Classifications are counted from the first output to the last, with the ring idle.
     - ``test=workload``
   * - R21
     - An untagged 0x8863 frame on a port whose default VID had a VID rule took that rule's action, although the port and protocol table had a rule for the port and Ethertype, and no MAC-based rule matched. The merge could not tell a VID rule from a MAC-based one.
     - serious
     - The walk returns the kind of the rule with its action, from the level where the rule ends. For a frame keyed by its port's default VID, a VID rule ranks below the protocol rule and above the port default.
     - ``test=ranking``: the case itself, a priority-tagged frame, a tagged frame on the same VID, a MAC-based rule against a protocol rule, a VID rule with no protocol match, on both lanes
   * - R22
     - A ring reset in the middle of two back-to-back write frames let the second frame's data words out without ``sof``, and the next node, still counting the first frame, wrote them to the first frame's address.
     - serious
     - After a ring reset a node neither decodes nor forwards any word until the first word with ``sof``, so the next node drops its short frame at that ``sof``.
     - ``test=ring_reset``: reset held two and three ring clocks across the boundary of two write frames, with no word forwarded before the next ``sof``, neither register written and ``WRITE_COUNT`` up by one
   * - R23
     - Adding a rule for a VID alone above a full level 2 node pushed its action into 254 entries, 128 writes and 128 lane-B slots, where the requirements allow one write a level.
     - serious
     - Full-node pointers carry a covering action (bits 11:4, or 7:0 in the root), the walk carries it down and returns it at an empty entry, and the ring master keeps free nodes empty. A rule that ends on a stride boundary takes one write a level. A rule that ends inside a stride still writes the words its prefix covers in that level.
     - ``test=trie``: write counts of each kind of change checked per level and through ``WRITE_COUNT``, with lookups before and after each step

Release 1.1 reset change
------------------------

The patch that makes the crossing see each reset only at clock edges was reviewed before the ECO stage ran, independently of its writing and from the requirements, the specification and the patch alone. The review worked each reset one cycle before, at and one cycle after the capture of a register write and of a table write, each reset released in the first cycle of a new request, both resets together, each reset during a register and a table read's answer, short pulses and power-up, by hand with each first synchronizer stage resolved both ways, and then in Icarus on the crossing's units alone (lanes, macros and root left out). R24 to R27 are its findings. The patch and the specification were changed for each before the ECO database was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - ``rst_n`` low for 5 ns, 30 ns before a ``ring_clk`` edge that takes an XAT read's word 3. The core's own reset window had closed when the read's toggle arrived, so the core took the read and answered it at the twenty-second ``clk`` edge. The ring node cleared pending at its third edge, accepted a write frame at the fifth with status 1, and did not post it at word 3, since the read was still outstanding. ``ENABLE`` and ``WRITE_COUNT`` stayed 0.
     - serious
     - The ring node's ``core_run`` is sampled by two more ``clk`` flops into ``crossing_run``, so a request posted before the node saw the reset is dropped and answered at once, and nothing is outstanding when the node accepts frames again.
     - ``make reset-race``, case ``write_after_read``: register, XAT and level-4 reads then a write, pulses of 2 to 100 ns placed over three ``ring_clk`` periods at two ``clk`` phases (1,836 points). ``make reset-race-echo-case`` shows it failing without the fix.
   * - R25
     - ``rst_n`` low for 1 ns, ending just before the ``clk`` edge at which a register write's toggle leaves the synchronizer, with the first flop of ``core_run_sync`` resolving late. ``crossing_run`` stayed high and the write was applied at the third edge, where the specification said that a request in the crossing is dropped.
     - minor
     - Specification only. ``crossing_run`` lags the core's own reset by two or three edges, and such a write may be applied whole at the third edge. Gating the decode with the asynchronous reset would bring back the race.
     - ``make reset-race``, case ``short_pulse``: the pulse swept across that edge with the first flop left alone and forced late, register whole and ``WRITE_COUNT`` matching
   * - R26
     - Released just before a ``ring_clk`` edge, the ring reset's first synchronizer flop can resolve late, so a frame starting at the third edge after the release is dropped, where the specification named only the first two edges. The release 1.0 design behaves the same.
     - minor
     - Specification only: a word at the third edge may be dropped.
     - ``make reset-race``, case ``ring_release``: frames starting at the first to fifth edges, with and without the first flop forced late
   * - R27
     - The reset-domain table named registers with no reset as cleared (``request_*``, ``answer_data``, ``table_op_*``) and left out two paths from the table port's slot counter, cleared by ``rst_n``, into the answer state, ``table_issued`` and the answer word, and into the macro select.
     - minor
     - Specification only. Both paths are listed with the reason each is safe: the answer state and ``table_issued`` are overwritten while ``crossing_run`` is low, and the select has a whole cycle to settle before the macro samples it.
     - ``make reset-race``, core reset swept across the slot edge and answer edge of a table write and a table read. The sign-off command does not judge reset-domain crossings.

Release 1.1 write crossing
--------------------------

Two faults of release 1.1 were found after the reset change had been laid out on this session's build and before its release build. R28 is in release 1.0 too, which keeps it. Both are fixed in the same ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - ``clk`` at 13.3347 ns (100 ppm slow) and ``ring_clk`` at 50.000 ns, XAT write frames back to back. The table port held each XAT access for 15 ``clk`` cycles, one frame at the nominal clocks, so requests queued behind it, and a write that waited a cycle was answered after the ``ring_clk`` edge two cycles after its word 3. The ring node then found it outstanding at the next frame's word 3 and did not post that frame, which it had already given status 1. ``WRITE_COUNT`` ended short and the XAT word kept its old value.
     - serious
     - ``eco/write_crossing.patch``. A table write is answered at its decode and waits in the core for its slot edge, holding the next request in the crossing. The table port starts an access in the cycle that ends the one before and loads the held access at the slot edge, so an XAT write takes 14 cycles. Release 1.1's constraints hold each toggle path to 8 ns, which the figures need.
     - ``make write-burst``: 16,000 frames at three clock offsets and 8,000 with ``ring_clk`` 1% fast, none lost. The release 1.1 bench's ``write_burst`` test (256 XAT writes back to back with ``ring_clk`` 1% fast, in every sign-off bench and mutant run) fails with the port's restart at ``done`` taken out. ``make write-burst-released`` shows release 1.0 losing 5 to 605 writes in the same runs, and ``make write-burst-case`` each check failing on a wrong expectation.
   * - R29
     - The ECO added nine plain flops (the run synchronizers and the answer sender) outside every scan chain, and its scan-shift step read release 1.0's chain list, which passes while each chain keeps its length.
     - serious
     - The ECO adds its flops as scan flops on the scan enable of a neighbouring flop, stitches them into a chain of their clock after that flop and writes its own chain list. The scan-shift check also requires the list to name every flop of the netlist once.
     - The ECO's scan-shift step on its own list, and ``make eco-scan-case``, which must fail with release 1.0's list.
