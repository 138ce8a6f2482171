Interface
=========

The VTU classifies every frame on two lanes by its outer VID and source OUI, its Ethertype and its ingress port, and returns the frame header with tags pushed, popped or swapped. It is configured through a register ring on a clock of its own. Port timing budgets, the pipeline and the floorplan are derived in the plan.

Ports
-----

Lane ``a`` and lane ``b`` have identical ports, and ``x`` stands for either lane. The Reset column gives the value of an output while the reset of its domain is asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Reset
     - Meaning
   * - ``in_x_valid``
     - in
     - 1
     - ``clk``
     -
     - a header window is offered
   * - ``in_x_ready``
     - out
     - 1
     - ``clk``
     - 0
     - the lane can take a window, driven from a register
   * - ``in_x_data``
     - in
     - 256
     - ``clk``
     -
     - frame bytes 0 to 31, byte 0 in bits 255:248
   * - ``in_x_port``
     - in
     - 5
     - ``clk``
     -
     - ingress port (0 to 27 on this chip, and 28 to 31 classified like the others)
   * - ``in_x_len``
     - in
     - 14
     - ``clk``
     -
     - frame length in bytes, 64 to 16,375
   * - ``out_x_valid``
     - out
     - 1
     - ``clk``
     - 0
     - an edited window is present, and the queue manager takes it in that cycle because the lanes have no backpressure
   * - ``out_x_data``
     - out
     - 320
     - ``clk``
     - none
     - edited bytes 0 to 39, byte 0 in bits 319:312
   * - ``out_x_port``
     - out
     - 5
     - ``clk``
     - none
     - ``in_x_port`` of the frame
   * - ``out_x_len``
     - out
     - 14
     - ``clk``
     - none
     - ``in_x_len`` + ``out_x_len_delta``
   * - ``out_x_len_delta``
     - out
     - 5
     - ``clk``
     - none
     - signed length change in bytes, -8 to +8
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 75 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, asserted low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - ring reset, asserted low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     -
     - a ring word is present
   * - ``ring_in_sof``
     - in
     - 1
     - ``ring_clk``
     -
     - the word starts a frame
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     -
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 0 from the first ``ring_clk`` edge after the fall
     - a ring word is present
   * - ``ring_out_sof``
     - out
     - 1
     - ``ring_clk``
     - 0 from the first ``ring_clk`` edge after the fall
     - the word starts a frame
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - none
     - ring word to the next node
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - ``clk``
     -
     - test mode, 0 in functional mode
   * - ``scan_in[16:0]``
     - in
     - 17
     - ``clk``, ``ring_clk``
     -
     - scan chain inputs, chains 0 to 15 on ``clk`` and chain 16 on ``ring_clk``
   * - ``scan_out[16:0]``
     - out
     - 17
     - ``clk``, ``ring_clk``
     - none
     - scan chain outputs, tied low in the RTL until the chains are stitched

All inputs are sampled, and all outputs change, at rising edges of their clock. ``in_x_ready`` and ``out_x_valid`` are cleared as soon as ``rst_n`` falls. ``ring_out_valid`` and ``ring_out_sof`` are cleared at the first ``ring_clk`` edge after ``ring_rst_n`` falls. Outputs with no reset value carry no meaning while the valid output of their group is low, and ``scan_out`` carries chain data only in shift mode.

Lanes
-----

Transfer and latency
~~~~~~~~~~~~~~~~~~~~

A window is taken at rising edge n of ``clk`` when ``in_x_valid`` and ``in_x_ready`` are both high before that edge. A window that is not taken may be withdrawn or changed. Its edited window is driven on ``out_x_*`` with ``out_x_valid`` high from edge n+15 to edge n+16, so a sampler at edge n+16 sees it. The latency is exactly 15 cycles for every frame on both lanes, whatever the tables hold. Each lane keeps its frames in order. ``out_x_valid`` is high for exactly one cycle for each window taken, and low in every other cycle. While ``out_x_valid`` is low, the other output ports carry no meaning.

``in_a_ready`` follows ``CONTROL.ENABLE`` one ``clk`` cycle later, and is low while the core is in reset. Clearing ``ENABLE`` stops new windows only, and frames already taken leave as usual. ``in_b_ready`` is the same, except that it is low for one cycle for each table access (see `Table accesses and the lane-B slot`_). With both lanes offered a window in every cycle and no table access, the block takes two windows per cycle.

Key
~~~

Bytes are numbered from 0 as they arrive. Bytes 12 and 13 hold the first TPID or the Ethertype.

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - outer tag
     - present when bytes 12 and 13 hold 0x88A8 (S-tag) or 0x8100 (C-tag), with its TCI in bytes 14 and 15
   * - inner tag
     - present when the outer tag is present and bytes 16 and 17 hold 0x8100, with its TCI in bytes 18 and 19
   * - tag count
     - 0, 1 or 2, as above
   * - Ethertype
     - bytes 12 and 13 with no tag, 16 and 17 with one, 20 and 21 with two
   * - VID
     - the outer tag's VID (TCI bits 11:0) when the outer tag is present with a VID other than 0, and the default VID of the ingress port otherwise
   * - OUI
     - bytes 6 to 8 (the first three bytes of the source MAC address)
   * - key
     - 36 bits, the VID in bits 35:24 and the OUI in bits 23:0

A priority-tagged frame (outer VID 0) therefore takes its port's default VID, and its tag stays in the frame unless the action edits it.

Classification
~~~~~~~~~~~~~~

Three sources each give an action index of 8 bits, where 0 means that the source has no rule for the frame.

1. The trie gives the action of the longest rule that matches the key, and the kind of that rule. A MAC-based rule has an OUI part (length 13 to 36), and a VID rule has none (length 0 to 12). The walk below yields both.
2. The protocol lookup gives the port and protocol table (PPT) entry of the frame's ingress port and matcher, when a matcher matches its Ethertype. The matcher is the lowest-numbered enabled matcher whose Ethertype equals the frame's. With no match, this source gives 0.
3. The port default gives the default action of the ingress port.

The action index comes from the first source, in the rank order below, that gives an index other than 0. The order depends on whether the key's VID came from the frame's outer tag or from the port default.

.. list-table::
   :header-rows: 1

   * - Rank
     - Frame keyed by its own VID
     - Frame keyed by the port default VID
   * - 1
     - trie, either kind
     - trie, MAC-based rule
   * - 2
     - protocol
     - protocol
   * - 3
     - port default
     - trie, VID rule
   * - 4
     -
     - port default

A VID rule that matches only through the port default VID is port-based classification, so it ranks below the protocol rule and above the port's own default action. When every source gives 0, the index is 0. The action is the translation action table (XAT) word at that index, so XAT word 0 is the no-match action.

Actions and edits
~~~~~~~~~~~~~~~~~

An XAT word holds:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:20
     - new S-VID
   * - 19:8
     - new C-VID
   * - 7:5
     - PCP
   * - 4
     - DEI
   * - 3:0
     - edit code

A new S-tag is 0x88A8 followed by the TCI {PCP, DEI, new S-VID}. A new C-tag is 0x8100 followed by {PCP, DEI, new C-VID}. Tags are those of the key table above, and t is the frame's tag count.

.. list-table::
   :header-rows: 1

   * - Code
     - Edit
     - Tags removed
     - Tags inserted at byte 12
     - Length change
   * - 0
     - keep
     - none
     - none
     - 0
   * - 1
     - push S
     - none
     - S
     - +4
   * - 2
     - push C
     - none
     - C
     - +4
   * - 3
     - push S and C
     - none
     - S, then C
     - +8
   * - 4
     - pop one
     - the outer tag, if t is at least 1
     - none
     - -4 or 0
   * - 5
     - pop two
     - up to two tags
     - none
     - -4t
   * - 6
     - swap S
     - the outer tag, if t is at least 1
     - S
     - 0, or +4 when t is 0
   * - 7
     - swap C
     - the outer tag, if t is at least 1
     - C
     - 0, or +4 when t is 0
   * - 8
     - swap both
     - up to two tags
     - S, then C
     - 8 - 4t
   * - 9 to 15
     - keep
     - none
     - none
     - 0

The edited header is bytes 0 to 11 of the input, then the inserted tags, then the input bytes that follow the removed tags, from byte 12 + 4r where r tags were removed, up to input byte 31. ``out_x_data`` therefore holds 32 + ``out_x_len_delta`` valid bytes, and the frame continues after them with input byte 32. The bytes after the valid ones carry no meaning. ``out_x_len`` is ``in_x_len`` + ``out_x_len_delta`` modulo 2^14. The block does not check ``in_x_len``, and the input range keeps the sum from wrapping.

Trie
----

Levels and strides
~~~~~~~~~~~~~~~~~~

The trie walks the 36-bit key in five chunks. The root's stride ``ROOT_BITS`` (b) is a build constant that may lie between 5 and 7, and ``INFO`` reads it. The block is built with b = 6, so the root holds 64 entries and level 1 nodes hold 64 entries each.

.. list-table::
   :header-rows: 1

   * - Level
     - Chunk
     - Stride
     - Storage
     - Node size
   * - root
     - key bits 35 to 36-b (VID[11:12-b])
     - b
     - 2^b registers ``ROOT[i]``
     - one node
   * - 1
     - VID[11-b:0]
     - 12-b
     - 1,024 entries
     - 2^(12-b) entries
   * - 2
     - OUI[23:16]
     - 8
     - 1,024 entries
     - 256 entries
   * - 3
     - OUI[15:8]
     - 8
     - 1,024 entries
     - 256 entries
   * - 4
     - OUI[7:0]
     - 8
     - 1,024 entries
     - 256 entries

Every VID rule therefore ends on the root or level 1, and every rule with an OUI part has an exact VID.

Entries
~~~~~~~

Every entry is 16 bits. Bit 15 is the indicator (1 result, 0 pointer) and bit 14 the skip flag of a pointer.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits 15:14
     - Other bits
   * - result
     - 10
     - 13:12 zero, 11:4 the action index, 3:0 the prefix length
   * - full-node pointer in levels 1 to 3
     - 00
     - 13:12 the node (entry addresses {13:12, 8'h00} to {13:12, 8'hFF} of the next level), 11:4 the covering action, 3:0 the prefix length
   * - full-node pointer in the root
     - 00
     - 13:8 entry address bits 9:4 of the level 1 node, 7:0 the covering action
   * - pointer with skip
     - 01
     - 13:5 entry address bits 9:1 of a one-entry node, 4 ignored, 3:0 the prefix length
   * - empty
     - 00
     - node field (13:12 in levels 1 to 3, 13:8 in the root) zero, the other bits ignored

The prefix length is the length, within this level's stride, of the rule that set the entry. The lookup ignores it, and the ring master keeps it for its own insert and delete. A root pointer has no room for it, so the master keeps that length in its shadow. A full node never starts at entry address 0, so a pointer to it is never empty. Level 1 nodes have at least 32 entries, so entry address bits 3:0 of a level 1 node are 0. The reset value of every ``ROOT`` register, 0x0000, is an empty entry.

The covering action of a full-node pointer is the action of the longest rule that ends in this entry's stride and encloses the node's path, or 0 when there is none. A one-entry node holds the same in its word.

Walk
~~~~

The walk carries an action A and its kind K (VID rule or MAC-based). It starts with A = 0, K = VID rule and the entry ``ROOT[VID[11:12-b]]``, and then, for levels 1 to 4 in turn, takes the entry E from the level above (the root for level 1) and the chunk c of this level:

1. If E is a result, the walk ends with its action index. Its kind is MAC-based when E was read from level 2 or 3, and VID rule when E was read from the root or level 1.
2. If E is empty, the walk ends with A and K.
3. If E is a full-node pointer, and its covering action is not 0, A becomes that action and K becomes MAC-based when E was read from level 2 or 3, VID rule when E was read from the root or level 1. The next entry is the word at entry address node + c of this level. The ring master aligns every full node to its size, so the sum never carries.
4. If E is a pointer with skip, it points to a one-entry node, which is one 32-bit word at the even entry address pointer. Its bits 15:0 are the node's entry, bits 31:24 the chunk that the path requires, and bits 23:16 the node's covering action. When that covering action is not 0, A becomes it and K becomes MAC-based when this level is 3 or 4, VID rule when this level is 1 or 2. When c, extended with zeros to 8 bits on level 1, equals the required chunk, the node's entry is the next entry. Otherwise the walk ends with A and K.

After level 4, the entry E that level 4 gives ends the walk. A result ends it with its action index as a MAC-based rule, and any other entry ends it with A and K.

Entry address e of a level lies in bank e[9], word e[8:1] of that bank, and half e[0] of the word (0 for bits 15:0). The ring addresses a level by its 512 words, where word w holds entries 2w (bits 15:0) and 2w+1 (bits 31:16).

Rules and how the ring master writes them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A rule is a prefix of the key, of length L from 0 to 36, and an action index from 1 to 255. A VID range is written as the prefixes that cover it. The lookup gives the action of the longest rule that matches, and its kind, as the walk above computes from entries that the master builds by these rules:

* A rule ends in the stride that holds its last bit. It sets every entry of its node that it covers, except entries owned by longer rules of the same stride (controlled prefix expansion). An entry that is empty or holds a result takes a result with the rule's action and length. An entry that holds a full-node pointer takes the rule's action as its covering action, and an entry that holds a pointer with skip passes the rule's action to the covering action of its one-entry node.
* A rule's action never goes below its own stride as a result. A longer rule's new node starts empty, and the pointer to it, or the one-entry node, carries the shorter rule as its covering action. The walk carries that action down, so the results in levels 2 to 4 all belong to MAC-based rules.
* The master keeps every free node empty. It writes all words of the four levels to 0 once before it enables the lanes, and writes a node's used words back to 0 when it frees the node. A new node therefore needs only the words of its own entries.
* A path that leads to exactly one full chunk value at a level of the OUI, with nothing else below the entry above it, may use a one-entry node.
* On insert the deepest level is written first and the pointer to a new node last. On delete the top entry that changes is written first and the nodes freed below it after. Each ring frame applies one write, and lookups see the writes in their order (see `Shared resources and write order`_), so every lookup sees the rule set before or after the change, never a mix.

Writes for each kind of change, with all nodes on the path already present unless stated:

.. list-table::
   :header-rows: 1

   * - Change
     - Writes
   * - VID prefix of length L at most b
     - 2^(b-L) root writes, less the entries owned by longer rules
   * - VID prefix of length L from b+1 to 12, root entry already a pointer
     - 2^(11-L) level-1 word writes (one when L is 12), less the words owned by longer rules
   * - the same, root entry a result or empty
     - the rule's own words in a new level 1 node (2^(11-L), one when L is 12), then 1 root write whose pointer covers with the old result
   * - VID and a full OUI on a sparse path, level-1 node present
     - 3 one-entry node writes (levels 2, 3 and 4), then 1 level-1 word write
   * - VID and an OUI prefix ending inside level k (2 to 4)
     - 1 word write in each new node above level k for its pointer, the rule's own words at level k (2^(7-l) for l bits of its last chunk, one when l is 8), then 1 word write for the pointer above the first new node
   * - delete of any of these
     - the same words, written back with the state before the insert, top entry first, then each freed node's used words to 0

So a rule that ends on a stride boundary takes one write per level, and a rule that ends inside a stride writes the words its prefix covers in that one level. Every write is a whole 32-bit word, so the master keeps a shadow of both halves of every word it writes.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Words
     - Word layout
     - Lookup address
   * - trie level k (1 to 4)
     - 512 x 32
     - two entries
     - as the walk computes
   * - PPT
     - 256 x 32
     - entry 2w in bits 15:0 and entry 2w+1 in bits 31:16, each with the action index in bits 7:0 (bits 15:8 are not read by the lookup)
     - entry {port[4:0], matcher[3:0]}
   * - XAT
     - 256 x 32
     - one action
     - action index

Tables are not reset. Their contents after power-up are unknown, and neither reset changes them. A lookup that reaches a word that was never written gives an unknown result, so the master writes every word that a lookup can reach before it sets ``ENABLE``.

Register ring
-------------

Frames
~~~~~~

The ring carries 16-bit words. A word is present when ``ring_in_valid`` is high at a rising edge of ``ring_clk``. A frame is four words, the first marked by ``ring_in_sof``:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:12
     - command: 1 write, 2 read, 3 readback, others none
   * - 0
     - 11:10
     - status, sent as 0 by the master and set by the addressed node: 1 accepted, 2 busy, 3 refused
   * - 0
     - 9:8
     - reserved, passed unchanged
   * - 0
     - 7:0
     - node ID
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - data bits 31:16
   * - 3
     - 15:0
     - data bits 15:0

The VTU's node ID is 0x56. A word present at ``ring_in`` at edge k is driven on ``ring_out`` from edge k to edge k+1, with ``ring_out_valid`` and ``ring_out_sof`` equal to the input's, so the node adds one ``ring_clk`` of delay. Cycles without a valid word may fall anywhere inside a frame. A word with ``ring_in_sof`` high always starts a new frame, so a frame cut short is dropped. Words after the fourth without ``sof`` are passed unchanged and ignored.

Frames for other node IDs are passed unchanged. A frame for the VTU is passed with the changes below. Its status is decided, and a readback frame's copy is taken, from the state just before the edge that takes word 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Status
     - Action
   * - core in reset, as seen by the ring side
     - 3
     - none, words 1 to 3 unchanged
   * - command other than 1, 2 or 3
     - 3
     - none
   * - write or read while a read is pending
     - 2
     - none, the request is not posted
   * - write
     - 1
     - the request is posted when word 3 is taken
   * - read
     - 1
     - the request is posted when word 3 is taken, and its answer goes to the readback register
   * - readback
     - 1
     - words 1 to 3 are replaced by a whole copy of the readback register

A read that completes at the edge that takes word 0 is therefore not in that frame's copy, which still shows it pending, and a write or read frame whose word 0 is taken at that edge is still busy. A write or read frame that is cut short keeps the status that its word 0 was given, although nothing is posted.

Readback
~~~~~~~~

The ring side numbers posted reads in 8 bits. The first read after a ring reset is number 1, and the number wraps from 255 to 0. The readback register holds the answer of the latest completed read.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 1
     - 15
     - pending, set when a read is posted and cleared when it completes or is dropped
   * - 1
     - 14:8
     - 0
   * - 1
     - 7:0
     - number of the read whose data words 2 and 3 hold
   * - 2
     - 15:0
     - data bits 31:16
   * - 3
     - 15:0
     - data bits 15:0

Every bit of the readback register is 0 after a ring reset. A read's answer is in the readback register at most 8 ``ring_clk`` cycles after the edge that takes the read's word 3. With frames back to back, the third frame after a read therefore returns its answer. A read dropped by a core reset clears pending and leaves the data and number unchanged, so the master sees a stale number.

The crossing carries one request at a time, so requests are applied in the order of their frames, and a read returns the effect of every earlier write. A register write is applied at one ``clk`` edge, and a table write at its slot edge. Counting the first ``clk`` edge that samples the request as edge 1, the core answers a write or a register read at edge 5, and a table read at edge 21 at the latest (an XAT read). A write has therefore left the crossing at most 3 ``ring_clk`` cycles after the edge that takes its word 3, before the next frame's word 3 can arrive, so back-to-back write frames are all accepted and posted. A table write then waits in the core for its slot edge, and the request after it stays in the crossing until that edge. A read holds the crossing until its answer arrives, and a write or read frame whose word 0 is taken meanwhile is busy. Readback frames are never busy.

These figures hold while each clock is within 0.1% of its frequency and each of the crossing's two toggle paths is within the 8 ns that the constraints allow it. The table port ends an XAT write, its longest write, 14 ``clk`` cycles after starting it, and starts the next access in that cycle, so back-to-back write frames never queue in the core while four ``ring_clk`` periods exceed 14 ``clk`` periods.

Registers
~~~~~~~~~

Addresses are 16 bits. Register bits that are not listed read as 0 and ignore writes. A write to an address that is not listed, or to a read-only register, is accepted, counted and ignored. A read from an address that is not listed returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ENABLE``, set to let the lanes take windows
   * - 0x0001
     - ``WRITE_COUNT``
     - RO
     - 0
     - bits 15:0, writes applied since the core reset, modulo 2^16
   * - 0x0002
     - ``INFO``
     - RO
     - b
     - bits 3:0, ``ROOT_BITS``
   * - 0x0100 + i, i < 2^b
     - ``ROOT[i]``
     - RW
     - 0
     - bits 15:0, root entry i
   * - 0x0200 + p, p < 32
     - ``PORT_DEFAULT[p]``
     - RW
     - 0
     - bits 11:0 default VID, bits 23:16 default action index
   * - 0x0300 + m, m < 16
     - ``MATCHER[m]``
     - RW
     - 0
     - bits 15:0 Ethertype, bit 16 enable
   * - 0x1000 + w, w < 512
     - level 1 word w
     - RW
     - none
     - two entries
   * - 0x1200 + w, w < 512
     - level 2 word w
     - RW
     - none
     - two entries
   * - 0x1400 + w, w < 512
     - level 3 word w
     - RW
     - none
     - two entries
   * - 0x1600 + w, w < 512
     - level 4 word w
     - RW
     - none
     - two entries
   * - 0x1800 + w, w < 256
     - PPT word w
     - RW
     - none
     - two entries
   * - 0x1A00 + w, w < 256
     - XAT word w
     - RW
     - none
     - one action

``ROOT[i]`` for i at or above 2^b is not listed. ``WRITE_COUNT`` counts every write request that the core applies, to registers and tables alike, and counts a table write at its slot edge.

Registers are written in the ``clk`` domain, whole, at one edge. A lookup that samples a register at that edge gets the old value, and one that samples it at a later edge gets the new value, so each lookup sees a whole old or a whole new value.

Table accesses and the lane-B slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table read or write moves one whole 32-bit word and takes one lane-B slot. The core drives ``in_b_ready`` low for one cycle, so lane B takes no window at the next edge (the slot edge). The access travels down lane B in the place of that window and uses the table's RW port, while lane A uses the R port. Slots are taken whether ``ENABLE`` is set or not. While it is clear, ``in_b_ready`` is low anyway and the slot shows at no port.

An access with slot edge s reaches its macro at the edge where a window taken at edge s would read that table:

.. list-table::
   :header-rows: 1

   * - Table
     - Edge at which the macro takes the access
   * - level 1
     - s + 3
   * - level 2
     - s + 5
   * - level 3
     - s + 7
   * - level 4
     - s + 9
   * - PPT
     - s + 9
   * - XAT
     - s + 12

The slot edge orders a write against lookups exactly:

.. list-table::
   :header-rows: 1

   * - Lookup
     - Sees for a write at slot edge s
   * - lane A, window taken at edge s or later
     - the new word
   * - lane A, window taken before edge s
     - the old word
   * - lane B, window taken after edge s
     - the new word
   * - lane B, window taken before edge s
     - the old word

With the edges counted as in `Readback`_, an access takes its slot edge at edge 6, between 5 and 6 ``clk`` periods plus the toggle path after the ``ring_clk`` edge that takes its word 3. It is later only while the table port still holds the access before it. That access ends at the edge where its macro takes a write, or two edges after the edge where its macro takes a read, and the next slot edge comes two edges after its end, so at s + 14 after an XAT write with slot edge s. At the clock tolerance above, back-to-back frames never wait for the port.

Lane A's window taken at edge s reads each table in the same cycle as the write, and the core forwards the written word whole to it, because the macro leaves a read of a word being written undefined. A lane-A read of any other word in that cycle gets that word's own value. A table read returns the word as it stands after every write of an earlier slot.

Shared resources and write order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two lanes never contend. Lane A reads each macro through its R port and lane B through its RW port, and both lanes read ``ROOT``, ``PORT_DEFAULT`` and ``MATCHER`` at the same points of their pipelines. Windows on the two lanes can therefore read the same word or register in the same cycle, and windows taken at the same edge see the same register values.

Because a frame is four words long, each request reaches the core at least four ``ring_clk`` cycles after the one before it, and by then every earlier table write has reached its macro. Every lookup therefore sees the registers and tables as they stand after some leading part of the sequence of applied writes. A window taken at a later edge, on either lane, has seen at least as many of those writes as a window taken at an earlier edge.

Resets and modes
----------------

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own domain. Each is also synchronized into the other domain, where the crossing sees it only at clock edges (see `Reset domains`_).

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_n`` low
     - ``in_x_ready`` and ``out_x_valid`` are low, frames in flight are lost, and ``CONTROL``, ``WRITE_COUNT``, ``ROOT``, ``PORT_DEFAULT`` and ``MATCHER`` hold their reset values. Tables are unchanged. Ring words are still passed on. A frame for the VTU whose word 0 is taken from the fourth ``ring_clk`` edge after ``rst_n`` falls up to the fourth edge after its release is refused (status 3). One taken at the third edge after the fall or at the fifth after the release may be refused, and one taken earlier or later is not refused for the reset. A request in the crossing is dropped. When a pulse shorter than one ``clk`` period ends before the core has seen it, a register write that is already in the decode may instead be applied whole at the third ``clk`` edge.
   * - ``rst_n`` released
     - The lanes stay closed until the master sets ``ENABLE``. Frames for the VTU are refused up to the fourth ``ring_clk`` edge after the release, as above, so a reset shorter than two ``ring_clk`` cycles refuses only the frames whose word 0 falls in that window, which may be none.
   * - ``ring_rst_n`` low
     - ``ring_out_valid`` and ``ring_out_sof`` are low from the next ``ring_clk`` edge, and ring words are dropped. A request in the crossing is dropped unless the core has applied it or given it its slot (see below). The read number and the readback register are cleared. Lookups go on with the registers and tables as they stand.
   * - ``ring_rst_n`` released
     - Words taken at the first two ``ring_clk`` edges after the release are dropped, and a word taken at the third edge may be. After them, words are neither decoded nor forwarded until the first word with ``sof``, where framing restarts.

Because the node forwards nothing after a ring reset until a frame starts, a frame cut by the reset never reaches the next node in two parts. The next node holds the words sent before the reset as a short frame, and drops them when the next ``sof`` arrives.

A reset of either domain, asserted or released at any instant relative to the other clock, has the outcomes below. Edges are counted from the first edge of the named clock after the reset falls.

- A request is applied whole or dropped. A register write is applied at one ``clk`` edge with the address and data of its frame, and a table write at its slot edge. No reset creates a request, and a dropped request is never replayed.
- A ring reset lets the core apply a register access at the first or second ``clk`` edge and drops it from the fourth. At the third edge either outcome occurs. A table access is taken at its slot edge on the same terms, and a slot counts as taken at its slot edge. A table write that was taken completes and is counted, and the answer of a table read that was taken is lost. When a table write is dropped after ``in_b_ready`` has gone low for its slot, lane B gives up that window with no access.
- A core reset resets the registers at once. A read whose answer word the core loaded before ``rst_n`` fell may still complete, and every later answer is dropped, so the ring node never takes a reset or partly reset value as an answer. A dropped read clears pending and leaves the readback data and number unchanged. A core reset cancels a table write when ``rst_n`` falls more than one cycle before the edge at which the macro takes the write, and lets it complete otherwise. No table word is ever partly written.
- Registers, tables and the readback register that a reset does not clear change only through whole requests.

Reset domains
~~~~~~~~~~~~~

Each reset clears its own domain asynchronously, apart from the core end of the crossing, which has no asynchronous reset. The other domain sees each reset as a level sampled by two flops with no reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cleared asynchronously
     - Seen in the other domain as
   * - ``rst_n``
     - the configuration registers, the lanes' valid and ready flops, the table port's slot counter, and the synchronizer that carries it into the ``ring_clk`` domain
     - ``core_run`` in the ring node, low after the second ``ring_clk`` edge, or after the third when ``rst_n`` falls within the sampling window of the first edge, and high after the fourth or fifth edge after the release
   * - ``ring_rst_n``
     - the ring node's framing, request toggle, pending, answer synchronizer, read number and readback register, and the synchronizer that carries it into the ``clk`` domain
     - ``crossing_run`` in the configuration unit, low after the second ``clk`` edge, or after the third when ``ring_rst_n`` falls within the sampling window of the first edge, and high after the fourth or fifth edge after the release

``crossing_run`` also falls after the second or third ``clk`` edge after ``rst_n`` falls, and rises after the second edge after the core's own reset synchronizer releases. It is low, in addition, while ``core_run`` of the ring node, sampled by two more ``clk`` flops, is low. Every path from a flop that a reset clears into a flop that it does not clear is qualified as follows.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Qualified by
   * - request toggle, request word (ring)
     - held request, configuration registers, table port, write count (core)
     - ``crossing_run`` in the access decode. A toggle change that a ring reset causes is decoded one cycle after its capture, no earlier than the edge at which ``crossing_run`` falls, so the access it starts is never applied.
   * - configuration registers, table port (core)
     - answer word (core)
     - The answer toggle leaves the core one ``clk`` edge after the answer word is loaded, so a core reset that falls on that load reaches ``core_run`` no later than the toggle reaches the ring node.
   * - answer toggle, answer word (core)
     - readback register, read number (ring)
     - ``core_run`` in the completion. Pending is cleared while ``core_run`` is low.
   * - core reset
     - ring node status and posting
     - ``core_run`` only
   * - ``core_run`` (ring)
     - core end of the crossing
     - Two ``clk`` flops in ``crossing_run``. A request that the ring node posted before it saw a core reset reaches the decode no earlier than the edge at which that level falls, so it is dropped like any other, and the node finds nothing outstanding when it accepts frames again, even after a reset shorter than one ``ring_clk`` cycle.
   * - table port's slot counter (core)
     - answer state, ``table_issued``, answer word (core)
     - A core reset just before a slot or answer edge can leave the answer state, ``table_issued`` or ``write_waiting`` unsettled. Both are overwritten while ``crossing_run`` is low, which follows one or two edges later, and the ring node has seen ``core_run`` fall before the answer toggle can change.
   * - table port's slot counter (core)
     - macro select (core)
     - The select flop has a whole ``clk`` cycle to settle before the macro samples it, so a table write is whole or cancelled.
   * - either reset
     - core end of the crossing
     - While ``crossing_run`` is low, the core takes every posted request as answered without applying it, and a table read that is waiting for its answer or a table write that is waiting for its slot is forgotten. Both ends of the handshake then agree when both domains run.

``scan_mode`` high bypasses every reset synchronizer and deselects every macro, so scan shifting leaves the tables unchanged. ``scan_en`` high shifts the scan chains and opens every clock gate. Both are low in functional mode. In shift mode ``clk`` and ``ring_clk`` both run at 20 MHz.

RTL freeze
----------

The RTL that this chapter describes was frozen at commit ``6f67230``. A later change to it needs a reason from a report, a review or a failing test, named in its commit. Commit ``10ae0a4`` added the core registers that capture a ring request before it is decoded, which adds one ``clk`` cycle inside the block and moves no figure of this chapter. Release 1.1 changes the released RTL by two patches that the build applies to a copy of it. The first changes the crossing's reset handling, as `Resets and modes`_ describes, and sends the answer toggle one ``clk`` edge after its word. The second answers a table write at its decode, holds it in the core until its slot edge, and lets the table port start an access in the cycle that ends the one before, so that back-to-back writes are all posted at any offset of the two clocks within their tolerance (`Readback`_).
