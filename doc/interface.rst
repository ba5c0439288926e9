Olbia-FXS interface
===================

Olbia-FXS is the FlexE shim transmit block of one 400G line port. It takes
66b blocks of up to ``NUM_CLIENTS`` clients from the client scheduler and
hands the PCS a stream of calendar slot, overhead and pad blocks for one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 slots) or one
200GBASE-R PHY (two instances, 40 slots). This note gives everything that is
seen at the ports and in the registers. A testbench is written from it alone.

Clocks, resets and parameter
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz, the PCS clock. Every port but APB is on it.
   * - ``apb_clk``
     - in
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously.
   * - ``apb_rst_n``
     - in
     - APB reset, active low, asserted asynchronously.

``NUM_CLIENTS`` (24 in this block, legal 24 to 48) sets the number of client
contexts and the width of ``cl_ready``.

Each reset acts on its own domain alone.

* From the first rising edge of ``core_clk`` at which ``core_rst_n`` is
  sampled low until the core leaves reset as below, the core is in reset.
  Every core register returns to its reset value, the configuration and
  counters included, and every slot buffer entry becomes empty.
  ``cl_ready``, ``mgmt_ready``, ``pcs_count`` and ``pcs_data`` are 0, and
  requests on ``pcs_req`` are ignored.
* We count the rising edges of ``core_clk`` from the first one at which
  ``core_rst_n`` is sampled high (edge 1). The core leaves reset at edge 34.
  The stretch gives the APB side at least three ``apb_clk`` periods to see
  every core reset, however short the pulse. A request on ``pcs_req`` sampled
  at edge 35 or later is served. ``cl_ready`` and ``mgmt_ready`` can be high
  from the cycle after edge 35. So the first management block can be
  sampled at edge 36, and the first client beat, which needs ``cl_ready``
  in the cycle before, at edge 37.
* From the first rising edge of ``apb_clk`` at which ``apb_rst_n`` is
  sampled low until the APB side leaves reset, the APB interface is in
  reset. ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no
  access is taken. Counting the rising edges of ``apb_clk`` from the first
  at which ``apb_rst_n`` is sampled high as edge 1, the APB side leaves reset
  at edge 2, and a setup phase sampled at edge 3 or later is served. An APB
  reset leaves the core running and its registers unchanged. An access that
  was open when the APB reset came takes effect fully or not at all, and
  never twice.

66b blocks
----------

Every block on the client, PCS and management ports is 66 bits wide.
Bits 1:0 are the sync header, written ``2'b01`` for a data block and
``2'b10`` for a control block. Bits 65:2 are the 64-bit payload, and for a
control block payload bits 7:0 (block bits 9:2) are the block type field of
IEEE 802.3, clause 82 (64B/66B coding). A multi-block bus carries block
``j`` in bits ``66*j+65`` to ``66*j``, and lane 0 is first in time.

The block kinds below use payload bit numbers.

.. list-table::
   :header-rows: 1

   * - Kind
     - Sync
     - Payload
   * - data
     - 01
     - any
   * - start
     - 10
     - type ``0x78``
   * - terminate
     - 10
     - type ``0x87``, ``0x99``, ``0xAA``, ``0xB4``, ``0xCC``, ``0xD2``,
       ``0xE1`` or ``0xFF``
   * - Idle
     - 10
     - ``64'h0000_0000_0000_001E`` (type ``0x1E``, eight idle characters)
   * - error
     - 10
     - type ``0x1E`` and eight 7-bit error characters ``0x1E``, that is
       ``{8{7'h1E}, 8'h1E}``
   * - other control
     - 10
     - any other type, such as an ordered set (``0x4B``)

A start block puts its client inside a packet, and a terminate block ends
the packet. Between a terminate and the next start the client is between
packets. After a core reset, and for a client that has just been enabled,
the client is between packets. Blocks with a sync header of ``00`` or ``11``
are carried as they are and count as data.

Client bus
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cl_valid``
     - in
     - A beat is offered in this cycle.
   * - ``cl_client[5:0]``
     - in
     - Client number of the beat.
   * - ``cl_count[3:0]``
     - in
     - Number of blocks in the beat, 1 to 8, in lanes 0 to ``cl_count-1``.
   * - ``cl_data[527:0]``
     - in
     - Eight 66b lanes. Lanes at and above ``cl_count`` are ignored.
   * - ``cl_ready[NUM_CLIENTS-1:0]``
     - out
     - Permission, per client, from a register.

A beat is sampled at a rising edge of ``core_clk`` with ``cl_valid`` high. It
is permitted when ``cl_ready[cl_client]`` was high in the cycle before, that
is, at the rising edge before the one that samples the beat. The block takes
every permitted beat. The scheduler delivers each client at its source rate,
so ``cl_ready`` only guards against overflow and the fill that the rate
adapter sees follows the rate offset of the client.

The slot buffer has eight memories, each with its own write queue of 10
entries, which writes one block a cycle into its memory. The
block of calendar position ``k`` is written through write queue ``k mod 8``,
so two clients share a write queue when they own positions with the same
``k mod 8`` in the calendar in use.

Permission is handed out by calendar position. A grant pointer steps
nine positions a cycle through the calendar in use, modulo ``NS``, so it
visits every position once in ``NS`` cycles and spreads the visits of a
client with neighbouring positions over that time. Each visit gives the
owner of the position a token. From 13 rounds before a calendar switch
until the switch, the owner of the position in the new calendar gets one
too. A client of ``n`` slots keeps up to ceil(``n``/4) tokens, at least 2
and at most 7, and a token beyond that is lost. ``n`` is taken in the
calendars that the client's next beats may write, the larger if two.

``cl_ready[c]`` is only high when client ``c`` is enabled, its own room
takes a full beat of eight blocks for this grant and for every earlier one
whose beat has not yet been placed, and every write queue can take the
client's share of all beats granted and not yet queued. A beat's share in a
queue is the most blocks that eight consecutive positions of the client's
slot list put in it, each queue on its own; a share of 7 is taken as 8.
While no other beat of the client is granted and not yet placed, and no
calendar switch is scheduled, the share is instead the larger of the blocks
that the eight positions from the client's next write position put in that
queue and those that the first eight positions of its list put there. Here
a beat of eight blocks counts as placed, and the next write position as
eight positions on, from the cycle in which it is sent when the client's
beat before it was sampled seven cycles or more before it, or else from the
cycle in which it is sampled when that was six cycles or more before it,
while the client is not behind, its fill is 3 or more and below its
``HIGH_WM`` (and ``LOW_WM`` + 1 or more if its last written block is not
inside a packet), its list in the calendar in use holds eight slots or
more, and no switch is scheduled. While a switch is scheduled, the share is
the largest over both lists and over the positions that a beat across the
switch round can take (the last seven of the old list followed by the first
seven of the new one), or 8 in every queue in which either list has a
share, until those positions have been worked out after the write of the
calendar or the last switch. A beat that skips ahead or restarts begins at
the head of the list, and a shorter beat fills a prefix of the same
positions. A client fits when every queue can take its share.
Here and in the Landing limit rule below, a calendar switch is scheduled
from 13 rounds before its round R until R (see Calendar switch), and not
from its request.

A client is urgent when it is enabled and not behind, its fill is 3 or
less, its own room takes a full beat, and its last grant was at least
four cycles before. One client is ready in a cycle, also near a switch.
It is the first that fits of these candidates, in this order:

#. two urgent clients: those with a fill of 2 or less first, those of
   them that are unused (below) and whose last written block is not inside
   a packet after the others, then those whose share in one queue is 5 or
   more (heavy), then the others, each group in turn after the urgent
   client granted last;
#. the owner of the position visited in the cycle before, and near a
   switch the owner in the new calendar;
#. two clients that hold a token: first those that are not short and
   would have fitted with one block fewer in every queue in the cycle
   before the choice, then the others that would have fitted so, then the
   rest, each group in turn after the last one granted this way.

A client is short from a grant whose beat carries fewer than eight blocks,
or none, until a grant whose beat carries eight. It is unused from a grant
that carries no beat until a grant that carries one. Both marks act on
``cl_ready`` from the fourth cycle after the ``cl_ready`` of that grant,
and a behind client has neither. A short owner is passed over while a
token holder candidate that is not short fits. An unused urgent client
that has a fill of 3 and is not heavy is passed over while an owner or
token holder candidate that is not short fits. Tokens come at 1.28 times
the calendar rate, so a source at its rate has no full beat at about a
fifth of its grants, and those cycles go to clients that have one.

The candidates are chosen in the cycle before, and each must still be
eligible in the cycle of the grant. A grant spends one of the client's
tokens if it holds one, and an urgent client needs none. When a behind
client sends no beat on a grant, its token is given back. A client with
one slot in every calendar that it may write, and that is not behind, is
ready as the owner or as a token holder only while it holds its full
number of tokens.

While the first urgent candidate does not fit, and it has a fill of 2
or less or is heavy, no other client is ready that has a share in a queue
in which that candidate has one. Those queues take no new beat and drain
one block a cycle, so the candidate is ready within seven cycles of the
first cycle in which it does not fit. It stays the first urgent
candidate, and the turn stays with it, until it is ready or is no longer
urgent.

A behind client is never urgent, so it is held for in its own way. When a
behind client that is heavy is the owner of the visited position and does
not fit, it is the first token holder candidate from the next cycle until
it is ready or may no longer go. Meanwhile no other owner or token holder
is ready that has a share in a queue in which it has one, and once it
fits it goes before the owners. Urgent clients are not held back by it. A
behind client of one slot is therefore granted again also while the
owners of the visited positions send nothing.

One client is held for this way at a time. A behind heavy owner that does
not fit while another client is held for waits, and is held for from the
first or second cycle after the hold before it ends, and one cycle later
for each further waiting client that is ready in the cycle in which it is
chosen to be held next. The waiting clients are taken in turn
of client number after the client held for last, and a client stops
waiting when it is ready or may no longer go. The queues of a held client
take no beat other than urgent ones and drain one block a cycle from at
most 10, so without urgent clients it is ready at the latest 7 cycles after
its hold starts. With ``k`` other behind heavy clients, each is held for
at most once before it, so such an owner is ready within ``8k + 7`` cycles
of its visit. Each cycle in which an urgent client is ready, or an urgent
candidate is held for in one of the held client's queues, lengthens a hold
by one cycle, and an urgent beat lengthens it by its share in those
queues.

So a client of ``n`` slots has ``n`` tokens in every ``NS`` cycles, which
is 1.28 times its calendar rate in full beats, and a client whose fill has
fallen to 3 rounds is ready at most once in four cycles without a token,
whatever the other clients do. The order among clients that meet in a
cycle is fixed by the rules above and is not seen at the ports otherwise.
With more than three one-slot clients whose slots share a write queue
(two at 200G), their urgent turns can fall into step, and the last of them
can then be marked behind at the peak pace.

A beat that is not permitted, or that names a client at or above
``NUM_CLIENTS``, or has ``cl_count`` of 0 or above 8, is discarded whole and
counted in ``CNT_PROTOCOL``. ``cl_ready[c]`` is low while the core is in
reset and while client ``c`` is disabled.

Each client has a fill, the distance in calendar rounds between the
reader's round and the round of the client's next write. The reader's round
is the round of the first position not yet requested on ``pcs_req``, where
an overhead or pad block counts with the round that follows it. A beat
sampled at edge ``m`` is judged against the requests sampled up to and
including edge ``m``. While a client does not write, its fill falls as the
reader moves on and stays at 0 once the reader has reached its next write.
After a core reset every fill is 0, so a client that has not written since
then restarts with its first start block at the round that the Behind rule
gives. The slot buffer holds twelve
rounds. Rate adaptation acts on idle blocks between packets only.

* **Deletion.** When a permitted beat arrives while the fill is at or above
  the client's ``HIGH_WM``, the first ``n`` Idle blocks of the beat that
  lie between packets are deleted and counted in ``CNT_IDLE_DELETED``, for
  a client of ``n`` slots. So a beat loses at most one round of the
  client's blocks, and a client of eight slots or more loses every such
  Idle block. ``n`` is taken as for the landing limit, the smaller count
  applying while a switch is scheduled.
* **Insertion.** When a beat begins between packets while the fill is below
  the client's ``LOW_WM``, the client's writes move on to the first slot of
  the round ``LOW_WM + 1`` rounds after the reader's, or of the round 11
  after it if that is earlier. The entries passed over are
  empty, and an empty entry of an assigned slot that is read while its client
  is between packets goes out as an Idle block, counted in
  ``CNT_IDLE_INSERTED``.
* **Landing limit.** For a client of ``n`` slots, the ``LOW_WM`` compare of
  the Insertion rule and the round at which an insertion or a restart lands
  are both held to at most ``12 - min(8, ceil(48 / n))`` rounds after the
  reader's (4 for up to six slots, 6 for eight, 9 for sixteen, 11 for 48 or
  more). ``n`` is taken in the calendar in use and, while a switch is
  scheduled, also in the new one, the smaller limit applying. In the first
  round of that stretch and in round R, either limit may apply. For a client
  of seven slots or more, the entries from the landing round to the end of
  the window then hold six beats, the most that can be granted and not yet
  placed.
* **Underrun.** An empty entry read while its client is inside a packet goes
  out as an error block and is counted in ``CNT_UNDERRUN``. The client is
  then between packets at the reader, and ``CLIENT_CFG.UNDERRUN`` is set.
  If the client's next write is two rounds or less after the reader's
  round, it is also marked behind (``CLIENT_CFG.BEHIND``). A client further
  ahead has restarted after the empty entry, and the error block only marks
  the gap that its restart left.
* **Behind.** A client is also marked behind when the reader reaches the
  round before that of its next write, since a write for the round after
  the reader's could reach the memory after its read. A beat of the
  client that was granted before that round start and has not yet reached
  the rate adapter is still written, and the client is marked behind only
  if its next write is still in the round after the reader's once the last
  such beat has passed, three cycles after the round start at the latest.
  Those beats spend one to three cycles of their writes' margin against the
  reader. At 200G a round can pass in five cycles. There such a beat, and
  the beat that reaches the rate adapter in the cycle of the round start,
  is written only if its first block falls at calendar position 31 - 8c or
  later, with c the cycles from the edge that set its ``cl_ready`` to the
  round start (3 for the beat at the round start, 0 to 2 for the others).
  For a beat sent in the cycle after another beat of the same client, the
  position taken is that beat's first position plus its blocks written,
  which is never later than the true one. While a switch round is four
  rounds ahead or less, no position is taken. A beat that is not written is
  dropped and the client marked behind. A client is behind after it is
  enabled too, so a client that sends no start block has only Idle blocks
  sent for it. A behind client's blocks are dropped, and counted in
  ``CNT_DROPPED``, up to
  its next start block, also between packets, and the Insertion rule does
  not act on a behind client. Its writes restart with that start block at the
  first slot of the round ``LOW_WM + 1`` rounds after the reader's (at
  most 11), or at its own next write position if that is later, and the
  mark is cleared. The extra round is slack. A client is marked behind one
  round before the reader reaches its writes, so a restart at ``LOW_WM``
  rounds would leave it between none and one round of slack against the
  jitter of its grants. No write can then land in a round that the reader has passed,
  however long the client pauses.

So the blocks that a client sends leave the PCS port in their order, and
the only differences are Idle blocks deleted or inserted between packets,
error blocks for underruns, and the blocks that a behind client sends up to
its next start block, which are dropped.

PCS port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pcs_req[3:0]``
     - in
     - Blocks wanted in this cycle, 0 to 8. Values 9 to 15 are taken as 8.
   * - ``pcs_count[3:0]``
     - out
     - Blocks in ``pcs_data``, from a register.
   * - ``pcs_data[527:0]``
     - out
     - Eight 66b lanes, from a register. Lanes at and above ``pcs_count``
       are 0.

A request sampled at rising edge ``n`` is answered at edge ``n+L`` with
**L = 5**: ``pcs_count`` and ``pcs_data`` change at that edge and hold the
answer for one cycle. ``pcs_count`` equals the request. The peak is eight
blocks a cycle (528 Gb/s) and the 400G PHY asks for 6.25 on average (3.125
at 200G). The margin of ``cl_ready`` over the calendar rate (1.28) rests on
that average over any 64 cycles; requests held at eight blocks a cycle for
longer can underrun clients.

Stream order
~~~~~~~~~~~~

The blocks handed out form one stream whose order does not depend on how
the requests cut it. With NI instances (4 at 400G, 2 at 200G) and NS = 20 NI
calendar slots, the stream is a sequence of boundaries, each followed by one
calendar round:

#. If an overhead group is due, NI overhead blocks, instance 0 first.
#. If the pad count is at least ``PAD_INTERVAL``, two pad blocks, and the
   pad count falls by ``PAD_INTERVAL``. The count compared here includes
   the overhead blocks of step 1.
#. NS slot blocks, calendar positions 0 to NS-1.

The two groups of one boundary can share a request, with each other and
with the slot blocks on either side, and a request can end at any block
inside them. The order above holds however the requests cut the stream.

An overhead group is due at the first boundary after reset and then after
every ``CAL_REPEAT`` rounds. The pad count starts at 0 and rises by one for
every overhead and slot block. Calendar position ``k`` belongs to instance
``k mod NI`` as its calendar slot ``k div NI``, so the instances are
interleaved block by block (Flex Ethernet 2.1 Implementation Agreement, the
sections on FlexE over 200GBASE-R and 400GBASE-R PHYs). The standard
``CAL_REPEAT`` is 1023 (same document, the section on the FlexE overhead
frame). A smaller value is for test only.

The rounds to the next group are set from ``CAL_REPEAT`` when the first
block of a group is requested. A written value therefore sets the spacing
after every group whose first block is requested at least 64 core cycles
after the write has completed on the APB.

Overhead groups count blocks ``b`` = 0 to 7 of an overhead frame and frames
``f`` = 0 to 31 of a multiframe. The first group after reset is block 0 of
frame 0.

Slot blocks
~~~~~~~~~~~

The calendar in use assigns position ``k`` to a client or leaves it
unassigned.

.. list-table::
   :header-rows: 1

   * - Position
     - Block sent
   * - unassigned
     - error block, not counted
   * - assigned, entry holds a block
     - that block
   * - assigned, empty, client between packets
     - Idle, counted as inserted
   * - assigned, empty, client inside a packet
     - error block, counted as an underrun

Overhead blocks
~~~~~~~~~~~~~~~

Overhead block ``b`` of frame ``f`` for instance ``i`` is built from the
fields below (Flex Ethernet 2.1 Implementation Agreement, the section on the
FlexE overhead). Unlisted payload bits are 0.

.. list-table::
   :header-rows: 1

   * - Block
     - Sync
     - Payload bits
   * - 0
     - 10
     - 7:0 ``0x4B``; 8 C; 9 OMF (1 in frames 16 to 31); 10 RPF;
       31:12 group number; 35:32 ``0x5``
   * - 1
     - 01
     - 7:0 PHY map byte; 15:8 instance number of instance ``i``
   * - 2
     - 01
     - 15:0 calendar A client number of slot ``f`` of instance ``i``;
       31:16 the same for calendar B; 32 CR; 33 CA; 63:48 CRC-16
   * - 3 and 4
     - any
     - section management channel block of instance ``i``
   * - 5 to 7
     - any
     - shim-to-shim management channel block of instance ``i``

* The client number of a calendar entry is the client's index plus 1, and 0
  for an unassigned entry or for ``f`` of 20 and above. Calendar position is
  ``f*NI + i``.
* The PHY map byte of frame ``f`` has bit ``p mod 8`` set when
  ``f = p div 8``, where ``p`` is ``PHY_NUMBER``, and is 0 otherwise.
* C is the calendar of the round that directly follows the group (0 for A).
* The CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1, starts at 0, and
  takes payload bits 0 to 63 of block 0, 0 to 63 of block 1 and 0 to 47 of
  block 2 of the same frame and instance, bit 0 first. Each bit ``d`` gives
  ``crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ d) ? 16'h1021 : 16'h0)``. There is
  no final inversion, and ``crc[15]`` lands in payload bit 63.
* Blocks 3 and 4 each carry the oldest block waiting in the instance's
  section FIFO, and blocks 5 to 7 the oldest waiting in its shim-to-shim
  FIFO, as it was received. A block waits for an overhead block requested
  at edge ``n`` when it was taken at edge ``n+4`` or earlier and has not
  yet been sent. When no block waits in that FIFO, the Idle block is sent.
  A block never leaves on the other channel.

A configuration field is carried from the first overhead block requested at
least 64 core cycles after the write that set it has completed on the APB.

Pad blocks are error blocks. The standard ``PAD_INTERVAL`` is 163,830 blocks
between pad pairs (Flex Ethernet 2.1 Implementation Agreement, the sections
on FlexE over 200GBASE-R and 400GBASE-R PHYs). Smaller values are for test
only. Values below 128 are taken as 128, which is more than one round and
its overhead group, so that no more than one pad pair is ever due at a
boundary.

Each boundary decides its pad pair, and lowers the pad count, with one value
of ``PAD_INTERVAL``. We call the request that holds the last slot block of
the round before a boundary its closing request. A write that takes effect
at the core at edge ``n`` is used by every boundary whose closing request is
sampled at edge ``n+2`` or later, and the boundaries closed earlier keep the
old value, including a pad pair that has not yet been sent. Seen from the
APB, a boundary whose closing request is sampled before the edge that
samples the write's setup phase uses the old value, and one whose closing
request is sampled after the access has completed uses the new value. A
boundary closed between these two edges can use either value, and every
boundary after the first one that uses the new value uses it too.

Calendar switch
~~~~~~~~~~~~~~~

Software writes the calendar that is not in use, sets CR and CA as the
protocol asks, and writes ``CAL_CTRL.SWITCH``. The request is pending from
then on (``CAL_CTRL.PENDING``). The sequencer takes it after the write's
setup phase, before the next APB access can take effect, and so within 64
core cycles after the write completes on the APB. We call q the round of
the first position not yet requested when the sequencer takes the request.

The switch frame is the first overhead frame whose block 0 group is
followed by a round R with R - q of 13 or more. Block 0 of that frame
carries the new C in every instance, and round R and every later round use
the other calendar. The margin of 13 rounds is one more than the slot
buffer holds, so that every client is still writing rounds before R with
the old calendar and writes R and later with the new one. ``PENDING``
clears when round R has been requested completely.

Seen from the ports, q lies between the round requested at the write's
setup phase and the round requested 64 core cycles after its completion.
When those rounds give different switch frames, as they can near the
threshold, either frame is correct. C and the calendar move together in
the frame that is taken.

During round R the new calendar is in use (``CAL_CTRL.C``), and the old one
stays locked until ``PENDING`` clears. A write to the calendar not in use,
or a switch request, that takes effect in the cycles in which the last
position of round R is requested can be refused or taken, and either is
correct. Neither changes a block of round R or of an earlier round.

A write to ``CAL_REPEAT`` while a switch is pending does not move R, since
the sequencer counts the rounds to it. If R then does not follow a block 0
group, the last block 0 group before R carries the old C and the first one
after R the new C, so the switch is not hitless. Software leaves
``CAL_REPEAT`` unchanged while ``PENDING`` is high.

A client whose slots change at the switch changes its source rate too. Its
fill stays as it was when the scheduler moves the client to the new rate
as the client's writes reach round R. For a client that writes at the
landing round of an insertion, that is when the reader is ``LOW_WM + 1``
rounds before R. A rate that changes ``k`` rounds earlier than that moves
the fill of a client of ``a`` slots that gets ``b`` by about
``k (a - b) / b`` rounds, down for a client whose slots shrink. One that
changes ``k`` rounds later moves it the other way, down for a client whose
slots grow. The rate adapter makes up a fall only between packets, so a
client inside a long packet underruns when its fill falls to the Behind
rule's bound.

Management port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``mgmt_valid``
     - in
     - A block is offered.
   * - ``mgmt_instance[1:0]``
     - in
     - Instance that carries it.
   * - ``mgmt_channel``
     - in
     - Management channel: 0 for the section channel (overhead blocks 3
       and 4), 1 for the shim-to-shim channel (blocks 5 to 7).
   * - ``mgmt_data[65:0]``
     - in
     - The 66b block.
   * - ``mgmt_ready``
     - out
     - From a register.

A block is taken at a rising edge where ``mgmt_valid`` and ``mgmt_ready``
are both high. Each instance has a FIFO of four blocks for each of its two
management channels, and a block goes into the FIFO that ``mgmt_instance``
and ``mgmt_channel`` name. From the cycle after edge 35 on, ``mgmt_ready``
is high in a cycle exactly when each FIFO of the instances that the PHY mode
uses holds at most three blocks, so a full FIFO of such an instance holds the
port for every instance and channel. A block sent in an overhead block
requested at edge ``n`` leaves its FIFO at edge ``n+6``, and from the cycle
after that edge it no longer counts for ``mgmt_ready``. The two channels of the overhead frame are
separate (Flex Ethernet 2.1 Implementation Agreement, the section on the
FlexE overhead management channels), so software chooses the channel of
every block. A block for an instance that the PHY
mode does not use (2 or 3 at 200G) is taken, discarded and counted in
``CNT_PROTOCOL``. Blocks left in the FIFOs of instances 2 and 3 when
``PHY_MODE`` changes to 200G stay there until the mode returns to 400G or
the core is reset, and they do not count for ``mgmt_ready`` meanwhile. A core reset empties the FIFOs.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - APB control.
   * - ``apb_paddr[11:0]``
     - in
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata[31:0]``
     - in
     - Write data.
   * - ``apb_prdata[31:0]``
     - out
     - Read data, valid with ``apb_pready``.
   * - ``apb_pready``
     - out
     - Ends the access phase.
   * - ``apb_pslverr``
     - out
     - Error response, valid with ``apb_pready``.

Accesses follow the AMBA APB protocol, with a setup phase and an access
phase that lasts until ``apb_pready`` is high. The registers live in the
core domain, so every access crosses a four-phase handshake and takes wait
states. With ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz an access
completes within 8 ``apb_clk`` cycles of its access phase. A write takes
effect once, at the core, before ``apb_pready``.

An access ends with ``apb_pslverr`` high, and without effect, in these
cases:

* the address is not in the map below (read data 0);
* the core is in reset, or enters reset before the APB side has seen the
  core's acknowledge;
* a write to the calendar that is not in use, or a second switch request,
  while a switch is pending.

The APB side learns of a core reset, and of its end, through a two-flop
synchronizer. An access whose setup phase is sampled at the fourth
``apb_clk`` edge after the core leaves reset, or later, is served; one
sampled earlier may still end with ``apb_pslverr``. A refused write to
``CAL_CTRL`` leaves CR and CA unchanged too. ``apb_prdata`` is 0 for writes
and for errors.

Writes to read-only fields are ignored without error. After a core reset the
core takes no request until it has seen the request line low, so an access
that was open across the reset is never repeated. A write that the reset
cut short may have been answered either way, and its effect is gone with
the reset in both cases.

Registers
~~~~~~~~~

All registers are 32 bits. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - 31:0
     - RO
     - ``0x0F5E_0100``
     - Block identifier and revision.
   * - ``0x004``
     - ``CONFIG``
     - 0 ``PHY_MODE``
     - RW
     - 0
     - 0 for 400GBASE-R (4 instances, 80 slots), 1 for 200GBASE-R (2, 40).
   * -
     -
     - 8 ``RPF``
     - RW
     - 0
     - Remote PHY fault bit of overhead block 0.
   * - ``0x008``
     - ``GROUP``
     - 19:0
     - RW
     - 0
     - FlexE group number.
   * - ``0x00C``
     - ``INSTANCE``
     - 8i+7:8i
     - RW
     - 0
     - Instance number of instance ``i``.
   * - ``0x010``
     - ``PHY_NUMBER``
     - 7:0
     - RW
     - 1
     - PHY number ``p`` for the PHY map.
   * - ``0x014``
     - ``CAL_REPEAT``
     - 9:0
     - RW
     - 1023
     - Rounds between overhead groups; 0 is taken as 1.
   * - ``0x018``
     - ``PAD_INTERVAL``
     - 17:0
     - RW
     - 163830
     - Blocks between pad pairs. A write during traffic acts from the
       boundary given under Overhead blocks.
   * - ``0x020``
     - ``CAL_CTRL``
     - 0 ``C``
     - RO
     - 0
     - Calendar in use (0 A, 1 B).
   * -
     -
     - 1 ``CR``
     - RW
     - 0
     - Calendar request bit sent in block 2.
   * -
     -
     - 2 ``CA``
     - RW
     - 0
     - Calendar acknowledge bit sent in block 2.
   * -
     -
     - 3 ``SWITCH``
     - W1
     - 0
     - Writing 1 requests a switch. Reads 0.
   * -
     -
     - 4
     - RO
     - 0
     - Reserved for a later switch option.
   * -
     -
     - 5 ``PENDING``
     - RO
     - 0
     - A switch is pending.
   * - ``0x040``
     - ``CNT_IDLE_DELETED``
     - 31:0
     - RO, any write clears
     - 0
     - Idle blocks deleted.
   * - ``0x044``
     - ``CNT_IDLE_INSERTED``
     - 31:0
     - RO, any write clears
     - 0
     - Idle blocks inserted for empty entries.
   * - ``0x048``
     - ``CNT_UNDERRUN``
     - 31:0
     - RO, any write clears
     - 0
     - Error blocks sent for empty entries inside a packet.
   * - ``0x04C``
     - ``CNT_DROPPED``
     - 31:0
     - RO, any write clears
     - 0
     - Blocks dropped by a behind client.
   * - ``0x050``
     - ``CNT_PROTOCOL``
     - 31:0
     - RO, any write clears
     - 0
     - Beats and management blocks discarded at the ports.
   * - ``0x054``
     - ``CNT_LATE``
     - 31:0
     - RO, any write clears
     - 0
     - Slot buffer writes dropped outside their entry window, and write
       queue overflows. Never nonzero in normal operation.
   * - ``0x100 + 4c``
     - ``CLIENT_CFG[c]``
     - 0 ``ENABLE``
     - RW
     - 0
     - Client ``c`` is enabled. The map holds ``c`` below ``NUM_CLIENTS``
       only, and the addresses above those, up to ``0x1FC``, are not in
       it.
   * -
     -
     - 11:8 ``LOW_WM``
     - RW
     - 3
     - Low watermark in rounds, 3 to 11. The field reads as written, and a
       value below 3 acts as 3 and one above 11 as 11.
   * -
     -
     - 15:12 ``HIGH_WM``
     - RW
     - 8
     - High watermark in rounds, above ``LOW_WM``. For a client of n slots
       it must not exceed 12 - ceil(8/n); above that the client is held by
       ``cl_ready`` before any Idle is deleted.
   * -
     -
     - 16 ``BEHIND``
     - RO
     - 0
     - The client is behind.
   * -
     -
     - 17 ``UNDERRUN``
     - W1C
     - 0
     - An underrun has occurred.
   * - ``0x400 + 4k``
     - ``CAL_A[k]``
     - 5:0 ``CLIENT``, 7 ``ASSIGNED``
     - RW
     - 0
     - Calendar A entry for position ``k`` (0 to 79).
   * - ``0x600 + 4k``
     - ``CAL_B[k]``
     - 5:0 ``CLIENT``, 7 ``ASSIGNED``
     - RW
     - 0
     - Calendar B entry for position ``k``.

``PHY_MODE`` is a setup field. A write to it while traffic runs is not
hitless. Like a write to the calendar in use, it marks every client behind
and empties every position of the slot buffer. The stream is free up to the first boundary whose closing request
is sampled after the write has completed on the APB. From that boundary on
it follows the Stream order of the new mode, starting from a pad count
below twice ``PAD_INTERVAL``, and its slot blocks are free for the first 12
rounds. The block number b of the overhead groups can skip or repeat a
value at the change and counts on from there, so round R of a switch
requested after the change follows a block 0 group. A pending switch is
not cancelled by the write. The switch takes place after the count of
rounds set when the request was taken, in rounds of the new mode, and
``PENDING`` clears after that round.

At 200G only positions 0 to 39 are used. An entry naming a client at or
above ``NUM_CLIENTS`` is taken as unassigned. A write to the calendar in use
is not hitless and is meant for the first setup. For 2,048 core cycles
after it has completed on the APB, any slot may carry Idle or error blocks
in place of its owner's blocks, but never a block of another client. The
write also marks every client behind, so each client's blocks are dropped up
to its next start block, also when that comes after those 2,048 cycles. The
slot lists of a calendar are derived again after each write to it, and
those of both calendars after each change of ``PHY_MODE``. This takes up to
1,024 core cycles for each calendar, so software leaves at least that long
after the last write to the calendar not in use, and twice that long after
a change of ``PHY_MODE``, before the switch request. A change of a
watermark or of ``ENABLE`` takes effect with the client's next beat. A
permitted beat of a client that has been disabled is dropped whole and
counted in ``CNT_DROPPED``. Disabling a client leaves its slots in the
calendar, where they go out as Idle or error blocks by the rules above.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write and read of one slot buffer word in one cycle
     - Cannot occur. An entry is read in the round of its index, and a
       write is only let into the macro for an entry the reader has not yet
       passed in that round, at least one cycle before its read. A write
       outside that window is dropped and counted in ``CNT_LATE``.
   * - Two clients' blocks for one memory in one cycle
     - Both are queued in front of the memory. ``cl_ready`` keeps every
       queue from overflowing. An overflow would be counted in ``CNT_LATE``.
   * - Two clients for one slot
     - Cannot occur; a calendar entry names one client. At a switch the old
       and the new owner write different rounds of the slot.
   * - Client beat without permission
     - Discarded whole, counted in ``CNT_PROTOCOL``.
   * - Management FIFO full
     - ``mgmt_ready`` is low; nothing is lost.
   * - APB access while the core is in reset
     - ``apb_pslverr``, no effect.
   * - Write to the calendar not in use, or a second switch request,
       while a switch is pending
     - ``apb_pslverr``, no effect; the pending switch is unchanged.
   * - Write to the calendar in use
     - Takes effect at once, not hitless.
   * - Write to the calendar not in use, or a switch request, as the last
       position of round R is requested
     - Refused with ``apb_pslverr`` or taken, and the order is free. No
       block of round R or earlier changes.
   * - Counter write and a counted event in one cycle
     - The write clears the counter and that cycle's events are not
       counted.
   * - ``UNDERRUN`` write of 1 and a new underrun in one cycle
     - The bit stays set.
   * - Core reset alone in mid-traffic
     - The core restarts from reset values; blocks in flight are lost;
       the APB side keeps running and answers ``apb_pslverr`` meanwhile.
   * - APB reset alone in mid-traffic
     - Traffic and configuration are unchanged; an open access takes effect
       fully or not at all.
   * - Access in the first cycle after a reset ends
     - Served normally, at the edges given under clocks and resets.

Scan
----

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are the scan ports.
``scan_en`` is low in functional mode. The RTL ties ``scan_out`` low, and
the chains are stitched in the layout, so in functional mode ``scan_out``
carries the last flop of each chain and has no meaning. A testbench that
runs on the RTL and on the netlists does not check it.

Second revision: delayed switch
-------------------------------

The second revision, the ECO revision, adds the control bit
``CAL_CTRL.DELAY`` in bit 4, which the base keeps reserved, and the status
bit ``CAL_CTRL.DELAYED`` in bit 6. A switch requested with ``DELAY`` set
takes effect, and changes C, one overhead frame after the standard switch
frame. The requirements ask for C to move with the data in this way,
pending the customer's interoperability approval. A receiver that takes its
calendar from C therefore follows the delayed switch. Whether the installed
line cards key on C, or on a switch frame fixed by other means, is for that
approval to settle, and until then the revision is built as the
requirements ask.

While no switch requested with ``DELAY`` set is pending, the block behaves
as the base in every cycle at every port, and every register reads as in
the base except bit 4 of ``CAL_CTRL``, which reads as last written. ``ID``
therefore reads as in the base. Software tells the revisions apart by
writing ``DELAY`` with ``SWITCH`` at 0 and ``CR`` and ``CA`` as they are,
reading it back, since the base ignores the write, and writing it back as
0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - ``0x020``
     - ``CAL_CTRL``
     - 4 ``DELAY``
     - RW
     - 0
     - A switch requested with this bit set takes effect one overhead
       frame later.
   * -
     -
     - 6 ``DELAYED``
     - RO
     - 0
     - The pending switch was requested with ``DELAY`` set. Reads 0 while
       no switch is pending.

A request takes ``DELAY`` from its own write, the ``CAL_CTRL`` write with
``SWITCH`` at 1, in the cycle in which that write takes effect at the core,
and keeps it until the switch is done. A later write cannot change it.
``DELAY`` reads as last written and can differ from the value of the
pending switch, which ``DELAYED`` gives. Every write with ``SWITCH`` at 1
must therefore carry the ``DELAY`` wanted for that switch. A driver that
writes ``CAL_CTRL`` without reading it first clears ``DELAY``, which
matters for its next request and never for the pending one.

Switch frame and round R
~~~~~~~~~~~~~~~~~~~~~~~~

The standard switch frame is the switch frame of the base, as the Calendar
switch section defines it. With ``DELAY`` set, the switch frame is the
overhead frame after it, which begins 8 x ``CAL_REPEAT`` rounds later.
When the standard switch frame is frame 31, that is frame 0 of the next
multiframe. Block 0 of the standard switch frame carries the old C in
every instance. The round after its group, the standard R, and the rounds
after that keep the calendar in use. Block 0 of the delayed switch frame
carries the new C in every instance, and the round that follows its group
is round R. Round R and every later round use the other calendar, so the
rule for C in the overhead blocks holds unchanged. Where the base allows
either of two switch frames near the threshold, the delayed switch takes
the frame after the one that is taken.

Round R thus comes 8 x ``CAL_REPEAT`` rounds later than without the bit in
both PHY modes, because an overhead group is due every ``CAL_REPEAT``
rounds in both. As at any boundary, the NI overhead blocks of block 0 come
first, instance 0 first, then a pad pair if one is due, and then position 0
of round R from the new calendar. The frames are counted with the
``CAL_REPEAT`` that the last write before the request set, taken as 1 when
it reads 0, because the sequencer takes the request before a later access
can take effect.

.. list-table::
   :header-rows: 1

   * - Item
     - 400GBASE-R
     - 200GBASE-R
   * - Instances (NI), blocks that carry the new C
     - 4
     - 2
   * - Slot blocks in a round (NS)
     - 80
     - 40
   * - Blocks from position 0 of the standard R to position 0 of round
       R, pad blocks aside
     - 640 x ``CAL_REPEAT`` + 32
     - 320 x ``CAL_REPEAT`` + 16
   * - The same with the standard ``CAL_REPEAT`` of 1023
     - 654,752
     - 327,376

Every rule of the base that refers to round R follows the delayed R. From
13 rounds before it, the owner of the pointer's position in the new
calendar is offered a grant too, and the switch is scheduled in the sense
of the Client bus section. Before those 13 rounds the ports behave as with
no switch pending, around the standard R too, except that ``PENDING`` and
``DELAYED`` are high and the writes of the Calendar switch section are
refused.

The scheduler moves a client whose slots change to its new source rate as
the client's writes reach R, as in the base. The block shows R at no port
in either revision. A scheduler that places the standard R places the
delayed one 8 x ``CAL_REPEAT`` rounds later, and ``DELAYED`` tells it which
of the two applies.

Pending switch
~~~~~~~~~~~~~~

``PENDING`` is high from the request until round R has been requested
completely, as in the base. With ``DELAY`` set, R comes
8 x ``CAL_REPEAT`` + 13 to 16 x ``CAL_REPEAT`` + 12 rounds after round q.
The longest wait from the write's completion until ``PENDING`` clears is
therefore at most 64 core cycles and 16 x ``CAL_REPEAT`` + 13 rounds. With
the standard count that is 16,381 rounds, about 210 us at the PHY's
average request rate (12.8 core cycles a round in either mode), against
about 105 us without the bit. A write to the calendar not in use and a
second request are refused for as long, and a write or request that meets
the end of ``PENDING`` has the outcome given in the Calendar switch
section.

``CR`` and ``CA`` behave as in the base. The block sends them in block 2 of
every frame, the standard and the delayed switch frames included, from the
first overhead block requested at least 64 core cycles after the write that
set them. The switch changes neither. Software holds ``CR`` and ``CA`` as
the protocol asks until ``PENDING`` clears, which is one frame later than
in the base.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``CAL_CTRL`` write with ``SWITCH`` at 0 while a switch is pending
     - ``DELAY``, ``CR`` and ``CA`` take the written values. The pending
       switch keeps its frame and ``DELAYED`` keeps its value.
   * - ``CAL_CTRL`` write with ``SWITCH`` at 1 while a switch is pending
     - ``apb_pslverr``, no effect. ``DELAY``, ``CR`` and ``CA`` are
       unchanged.
   * - Write to ``CAL_REPEAT`` while a switch is pending
     - As in the base: round R does not move, and if it then does not
       follow a block 0 group the new C first appears in the first block 0
       group after R. Software leaves ``CAL_REPEAT`` unchanged until
       ``PENDING`` clears.
   * - Write to ``PHY_MODE`` while a delayed switch is pending
     - As in the base: not hitless, and the switch takes place after its
       count of rounds.
   * - Core reset alone while a delayed switch is pending, also between
       the standard R and round R
     - As for any core reset. Every core register returns to its reset
       value (``DELAY``, ``DELAYED``, ``PENDING`` and ``CAL_CTRL.C`` read
       0), no switch takes place, and the stream restarts with block 0 of
       frame 0 carrying C of 0.
   * - APB reset alone while a delayed switch is pending
     - The switch takes place at round R with the ``DELAY`` of its
       request, and ``PENDING`` clears then. An open ``CAL_CTRL`` write
       with ``SWITCH`` at 1 has no effect. One with ``SWITCH`` at 0 takes
       effect fully (``DELAY``, ``CR`` and ``CA``) or not at all. The
       pending switch is unchanged.
