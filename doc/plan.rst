Olbia-FXS design plan
=====================

Olbia-FXS is the FlexE shim transmit block of one 400G line port, and the
chip carries four of them. It takes 66b blocks of up to ``NUM_CLIENTS``
clients from the client scheduler, brings each client to its calendar rate
by deleting or inserting idle blocks between packets, spreads each client's
blocks over its 5G slots, and hands the PCS a stream of slot, overhead and
pad blocks. The PHY is one 400GBASE-R with four interleaved 100G instances
(80 slots) or one 200GBASE-R with two (40 slots).

The block is one flat level, ``olbia_fxs``. A partition boundary at
50,000 cells would cut either the sequencer loop or the 528-bit rotation
and would gain nothing in run time. It runs on ``core_clk`` (1.0 GHz, the
PCS clock) with its configuration behind an APB slave on ``apb_clk``. What
is seen at the ports and in the registers, and the FlexE rules that the
stream follows, are given in the interface specification.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - ``fxs_client_in``
     - Input registers of the client bus and ``cl_ready`` generation by
       reservation.
   * - ``fxs_rate_adapt``
     - Per-client context (packet state, fill, write position, behind
       mark), idle deletion, the move of the write position for insertion,
       lane compaction.
   * - ``fxs_cal_lists``
     - Per-client slot lists of calendars A and B, for the distributor.
   * - ``fxs_distributor``
     - Maps each block of a beat onto the client's next slot and round, and
       routes it to the write queue of bank (slot mod 8).
   * - ``fxs_slot_bank`` (8)
     - One macro behind ``fxs_sram_2p``, its ten slot FIFOs with sync
       headers and valid bits in flops, its write queue and read address.
   * - ``fxs_sequencer``
     - The loop that types and places each requested position.
   * - ``fxs_rotate``
     - The 528-bit rotation of bank outputs into the PCS lanes.
   * - ``fxs_read_adapt``
     - Idle or error blocks for empty entries, by the client's packet state
       at the reader.
   * - ``fxs_oh_gen``
     - Overhead frames and multiframes of each instance, management FIFOs,
       pad blocks, all prepared ahead of use.
   * - ``fxs_csr``
     - APB slave in ``apb_clk``, four-phase handshake into the ``core_clk``
       register file.
   * - wrappers
     - ``fxs_sram_2p``, ``fxs_clock_gate`` (ICGx1 with SE on ``scan_en``),
       ``fxs_sync`` (two flops), ``fxs_reset_sync``.

Ingress
~~~~~~~

A permitted beat passes one stage per unit. Counting from edge ``m``, at
which the beat is sampled:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - ``m``
     - Beat, client number and count in the input registers.
   * - ``m+1``
     - Rate adapter result. Deletion, the insertion move and the behind
       drop are decided against the client's context, and the lanes are
       compacted.
   * - ``m+2``
     - Distributor result (``wq_*``). Each block carries its bank, row and
       round.
   * - ``m+3``
     - Blocks in their bank's write queue.
   * - ``m+4`` or later
     - The queue head is written into the macro, one write per bank and
       cycle.

A block thus reaches its macro at most about 12 cycles after its beat is
sampled, four stages plus up to seven cycles behind other entries of its
queue.

Egress
~~~~~~

A request sampled at edge ``n`` is answered at edge ``n+5``. **L = 5** is
within the requirement's six cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - ``n``
     - ``pcs_req``.
   * - ``n+1``
     - Sequencer loop state and its compact outputs (first slot position,
       number of slot positions, where an overhead or pad group falls).
   * - ``n+2``
     - Expanded per-position type, slot, round and calendar, and each
       bank's read enable, row and entry in the bank read address
       registers.
   * - ``n+3``
     - Macro read. Its data passes the rotation in the same cycle.
   * - ``n+4``
     - Position registers (eight lanes).
   * - ``n+5``
     - ``pcs_count`` and ``pcs_data`` after read adaptation and the
       overhead and pad selection.

Only the stage that ends at ``n+1`` is a loop. Everything after it is
feed-forward. A stage can be added there if the read path needs it,
without touching the loop, as long as L stays at 6 or less. The design
review put the macro read path at about 530 ps of the 1,000 ps period at
the slow corner. That estimate rests on the macro's typical-only model.

Throughput
~~~~~~~~~~

At its peak the PCS asks for eight blocks in a cycle, which is
8 x 66 bits x 1.0 GHz = 528 Gb/s. The 400G PHY asks for 6.25 blocks a
cycle on average (412.5 Gb/s) and the 200G PHY for half that. A calendar
round therefore takes 12.8 cycles on average in both modes (80 blocks at
6.25 a cycle, or 40 at 3.125), and 10 cycles at 400G or 5 at 200G while
the PCS asks for eight.

With every slot assigned, the client blocks are what remains after
overhead and pad. At 400G, with the standard ``CAL_REPEAT`` (C) and
``PAD_INTERVAL`` (P) of the interface specification, four overhead blocks
come with every 80 C slot blocks, and two pad blocks with every P others.
The client rate is then 412.5 x 80 C / (80 C + 4) x P / (P + 2) = 412.47
Gb/s. The goal for the sustained run is 412.0 Gb/s, which leaves about
0.47 Gb/s (0.11%) for the start of the run and the edges of its
measurement window. Three conditions follow for that run:

* it keeps the standard repetition count and pad interval, since a
  repetition count below 42 would bring the client rate under 412.0 Gb/s
  by its overhead alone;
* its PCS model asks for 6.25 blocks a cycle on average;
* its client sources offer at least their calendar rate, so that the reader
  inserts no idle in the window.

``NUM_CLIENTS`` has no effect on throughput.

Client rates in the bench
^^^^^^^^^^^^^^^^^^^^^^^^^

The figure ``client_gbps`` counts the blocks that came over the client bus
and left the PCS port in the window. Idle blocks inserted by the rate
adapter and error blocks are left out, so a client that falls short lowers
the figure instead of being filled up with Idle. ``workload`` measures over
20,000 cycles after a start of 1,500, and ``200g`` over its stretch at the
average request rate after the calendar switch.

The bench's sources are rate-locked. A source makes one block for each of
its client's positions that the PCS requests, scaled by its rate offset,
and sends what it holds at each permission. Over the window we count for
each configured client its positions at the PCS port (P), the blocks taken
on the client bus (A) and the largest backlog of its source. The client
has ``n`` slots, the larger count of the two calendars.

* The backlog and the client's blocks written and not yet read add up to a
  sum that changes only by inserted Idle blocks (an empty entry read
  credits the source a block), deleted and dropped blocks, and the offset
  of a fast source. An enabled client is behind, and its first start block
  lands ``LOW_WM + 1`` rounds after the reader. The request-to-read latency
  and the reader's part-done round add at most one round. After the start
  the sum is thus at most one beat and ``LOW_WM + 2`` rounds, and it grows
  later only when the fill has fallen under ``LOW_WM``, that is when the
  grants fell short. A calendar switch that gives a client more slots
  makes the reader insert once more at the new rate, which the larger
  ``n`` covers. Requests above the average before the window (the random
  phase of ``200g``) can also raise the sum, so the bench counts it at the
  window's start as the backlog and the client's blocks taken and not yet
  sent. The backlog bound is the larger of ``8 + (LOW_WM + 2) n`` blocks
  and that count, plus ``ceil(ppm P / 10^6)`` for a source that is
  ``ppm`` fast.
* Between the window's ends A differs from the blocks made by the change
  of backlog, which lies within the bound. The blocks made count positions
  when requested, five cycles before they are read, less than one round
  at the peak. So A must lie within ``P (1 + ppm / 10^6)`` plus or minus
  the backlog bound, ``n`` and one for rounding.
* A client that sends nothing in the window fails, whatever its figures.

With ``LOW_WM`` at 3 the first term is 13 blocks for a one-slot client,
48 for eight slots and 88 for sixteen. Over the 20,000 cycles of
``workload`` a sixteen-slot client has about 25,000 positions and a
one-slot client about 1,560, so the rate tolerance is 0.4% and 1.0% when
the first term applies. A steady shortfall of 5% (1.18 against 1.25 blocks
a cycle) is far outside either.

Slot buffer
-----------

The slot buffer is eight ``fakeregfile_128x64`` macros (128 words of 64
bits, one write and one read port, both on ``core_clk``). Slot ``k``, a
calendar position, lives in bank ``k mod 8`` at row ``k div 8``. Each
macro therefore serves ten slots at 400G and five at 200G. Ten slots into
128 words gives 12 words per slot (128 div 10). Each slot thus holds
twelve rounds, and 120 of the 128 words are used. The entry address is
``12 x row + entry``.

Round-indexed entries
~~~~~~~~~~~~~~~~~~~~~

The entry of round ``r`` for a slot is ``r mod 12``. Rounds are counted
modulo 48 (six bits), four times the depth. Twice the depth would let a
bank tell a round inside its twelve-round window from one that it has
already passed, and the calendar switch needs the rest (Calendar switch). The
64-bit payloads are in the macros. The sync headers and a valid bit per
entry are flops in the banks:

* sync headers: 80 slots x 12 entries x 2 bits = 1,920 flops;
* valid bits: 80 x 12 = 960 flops.

The reader passes each entry once per round and clears its valid bit,
whether or not it held a block. An empty entry of an assigned slot goes out
as Idle while its client is between packets at the reader and as an error
block inside a packet. Pointers are flops too: the reader's slot position
and round, and each client's write position (round and index in its slot
list).

Reads never collide
~~~~~~~~~~~~~~~~~~~

Eight consecutive calendar positions fall in eight different banks. Because
80 and 40 are multiples of 8, this holds across the wrap from the last slot
to slot 0, and also when an overhead or pad group takes some of the eight
positions. A request therefore reads each macro at most once.

A bank lets a write into its macro only for an entry that the reader has
not yet passed in that round, and at least one cycle before its read. The
macro thus sees no read and write of one word in one cycle. A write
outside that window is dropped and counted as late (``CNT_LATE``). The
write margin below shows when that cannot happen.

Write queues
~~~~~~~~~~~~

Writes do collide. A client with few slots, or with slots that share a
residue mod 8, can send all eight blocks of a beat to one bank. Each bank
has a write queue behind an 8-lane crossbar, and the queue writes one block
into the macro a cycle while it is not empty, the one that the reader takes
first. On average the banks
take 6.25 / 8 = 0.78 blocks a cycle each, against the one write a cycle of
a macro port.

The queue depth follows from the ready loop. The loop runs from a queue's
occupancy to the ready register, over the bus cycle, the input registers,
the rate adapter and the distributor, to the permitted blocks entering the
queue, about five cycles. If room were returned only as entries are
written, a queue would need 8 + 5 = 13 entries to keep its macro busy, and
with 8 entries one bank could take only one beat of eight every 13 cycles
(0.62 a cycle). Because a queue drains one block a cycle while not
empty, the ready decision can count those drains over the loop and know
the room at the beat's arrival. A queue of 8 entries then takes the
largest beat, and one bank can take eight blocks every eight cycles. The
ingress design confirms the loop's latency.

The depth is **10** (``QUEUE_DEPTH``). A beat that puts its eight blocks
into one queue, as a one-slot client's does, fits only when the queue's
bound is ``QUEUE_DEPTH`` - 7 or less. At a depth of 8 that is 1, an empty
queue, which the other clients' beats rarely leave at 6.25 blocks a
cycle, so a hold for heavy clients was in effect in 29% of the cycles
with every position assigned, and a client with a share in every queue
got about 90% of its calendar rate (design review R21). At a depth of 10
such a beat fits at a bound of 3. The queue writes the block that the
reader takes first, so the depth does not change the margin of the closest writes
(Write margin below). The run record Grant rules, Deeper write queues,
gives the figures of depths 8 to 12.

Write margin
~~~~~~~~~~~~

A block has to reach its macro at least one edge before the reader takes
its entry. The closest writes are those for the round after the reader's,
which the Behind rule of the interface specification still lets through
at a round start. We count both sides from edge E, at which the reader's
round becomes R, and take slot position p of round R+1 as the target.

At the peak the PCS asks for eight blocks at every edge. The request that
crosses into round R can already hold seven of its positions, so position
p of round R+1 is placed by the loop at edge E + ceil((NS - 6 + p) / 8) and
read from its macro two edges later. Its read edge d(p) is therefore at
least E + 11 + ceil((p + 2) / 8) at 400G and E + 6 + ceil((p + 2) / 8) at
200G, that is E + 12 and E + 7 for position 0. An overhead or pad group, or
a smaller request, only makes it later. Traced at the bank ports in the
``one_client`` run, position 0 was read 11 cycles after the round start
cycle at the earliest, as this gives.

A beat whose ready register is set at edge G passes these stages:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
   * - G
     - ``cl_ready``
   * - G+2
     - Beat in the input registers.
   * - G+3
     - Writer loop stage, with the client's fill and Behind state.
   * - G+4
     - Placement: round and list index of the first block.
   * - G+5, G+6
     - Distributor stages, write lanes.
   * - G+7
     - Blocks in their write queues.
   * - G+8 + w
     - Store register, after a wait of w cycles in the queue.
   * - G+9 + w
     - Macro write.

The Behind rule marks a client whose next write is in round R+1 at the
round start E, unless a beat granted before E is still on its way. The
count of three cycles takes the grants whose ready register was set at E
and at the two edges before, and the beat at the round start itself is
written too. The last beat that can write round R+1 is thus granted at
G = E + a, with a = 0. Before that count (run record Grant rules, attempt
H) it was a = -4. The closest block enters its queue at E + a + 7.

In a first-in first-out queue of depth Q the block waits behind up to Q - 1
blocks of other clients for later rounds, so its margin is ``d(p) - E - a -
9 - w`` with w up to Q - 1. We write the block that the reader takes first
instead, which is the lowest round and within a round the lowest row, since
a bank's rows are read in row order. A bank reads one entry a cycle and an
entry holds one block a round, so no two blocks of a queue share a read
edge. Each block could therefore be written at the last edge that it
allows, and taking the earliest read first is then in time as well, as it
is for any set of one-cycle jobs with release times and distinct deadlines.
The order is chosen a cycle ahead, so a block can be taken from the cycle
after its entry edge, and it is written two edges after it is taken. So if
every block enters its queue at least s + 3 edges before its read, every
write lands at least s edges before its read, whatever the queue depth and
the order of arrival. For the closest block ``s = d(p) - E - a - 10``.

.. list-table::
   :header-rows: 1

   * - Write order, admission
     - Margin at 400G
     - Margin at 200G
   * - first in first out, Q = 8, a = -4
     - 0
     - -5
   * - first in first out, Q = 8, a = 0
     - -4
     - -9
   * - earliest read first, a = -4
     - 6
     - 1
   * - earliest read first, a = 0
     - 2
     - -3

The margins are the cycles from the edge of the macro write to the edge of
the read of position 0, at the worst wait. A margin below 1 is a late
write. With the earliest read first and the present admission every write
at 400G lands at least two edges before its read, at any queue depth and
for any request pattern, the sustained peak included, so the PCS's 64-cycle
limit is not needed for it. The bound holds as long as a is 1 or less.

At 200G a round takes five cycles at the peak, less than the path from the
grant to the macro. With a = 0 a beat granted at the round start reaches
the macro at E + 9 at the earliest, after the reads of positions 0 to 22 of
round R+1, so no write order helps. The rate adapter therefore checks the
first position p of each beat that is in flight at a round start and would
write round R+1. With c the cycles from the edge that set the beat's ready
to the round start (c = 3 for the beat in the writer loop, 2 to 0 for the
beats counted in flight), its closest block is written
``c - 4 + ceil((p + 2) / 8)`` edges before its read, so the beat is written
only if p is at least 31 - 8c (7, 15, 23 and 31 for c = 3, 2, 1 and 0).
Otherwise it is dropped and the client is marked behind. The first block is
always the beat's earliest read, and every other beat starts two rounds or
more after the reader's, so every write at 200G lands at least one edge
before its read (run record Late writes at 200G under bursts at the request
limit, Refinement).

The ``peak_writes`` run (run record Write margin at the request limit)
holds the PCS at that limit and drives a client into the closest writes.
Over seeds 1 to 8 at commit ``f112258`` it saw no late write at either
PHY mode, the closest write 4 cycles before its read at 400G and 1 cycle
at 200G. Seed 5 at 400G and seed 7 at 200G lose a client's blocks with no
late write, which is open.

Permission by calendar position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The architecture made every client ready whose own room and every queue's
projected room covered its next eight blocks. With sixteen single-bank
clients all ready in one cycle, each bank stayed reserved for a beat of
which only one could come, and the ingress starved (design review R14). We
hand out permission by calendar position instead. A grant pointer steps
nine positions a cycle through the calendar in use, which visits every
position once in a pass and spreads the offers of a client with
neighbouring positions, and offers a grant to the owner of the position
under it. One client is ready in a cycle.

Each bank's write queue is bounded by a virtual queue that follows the
bank's own recursion, one drain a cycle while not empty, with the granted
client's per-bank bound added at the grant. The bound is corrected twice
once it is known, to the beat's block count and then to the blocks on that
bank's write lanes. A correction of d entries of the grant of cycle j
gives max(V - d, B_j), with B_j the same recursion run from zero over the
grants after j, so that an amount that has already drained is not taken
off again. Because the real queue follows the same recursion with amounts
no larger, it never exceeds ``QUEUE_DEPTH`` entries. A client's share in
each queue is kept exactly, in three bits a queue, where a share of 7
counts as 8. While a switch is scheduled, a beat can cross the switch
round, and its share in a queue is the largest over either list and
across the switch round. One crossing pass gives it: it reads the list
in use once around from seven positions before its end and then the
other list once around from its head, through one window. While that
pass is not yet derived after a calendar write or a switch, the share is
8 in every queue in which either list has one. Which client is offered
the grant of a cycle, and what it may do when it does not fit, follows
from the worst case below. The interface specification gives the
port-level rules, and the run record Bench runs: from reservation to
permission by calendar position gives the figures that led to the pointer.

Grant rule from the worst case
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The rules that grew around the pointer (second chances, kept grants of
small and big clients, the starvation bar, the hungry grant) were tuned on
bench seeds and left ``workload`` short in some of them (design review
R21). We derive the rule here from what one write queue has to take and
how long a client can wait. Figures marked as modelled come from the grant
model, a cycle model of the permission logic, the write queues and the
reader (run record Grant derivation).

Load on a write queue. At cycle t the pointer is at position 9t mod NS.
Because 9 is 1 mod 8 and NS is a multiple of 8, that position lies in bank
t mod 8, so the NS/8 positions of one bank are visited exactly once every
eight cycles. Because 9 x 9 = 81 is 1 mod 80 and mod 40, position p is
visited in cycle 9p mod NS of a sweep. A client of n slots is offered n
grants a sweep. If each carries a full beat, its write position moves on
by eight list positions a beat and a sweep writes each of its slots eight
times, so bank b takes 8 x (NS/8) = NS blocks a sweep. That is exactly the
one write a cycle of the macro port.

.. list-table::
   :header-rows: 1

   * - Load on one write queue
     - Blocks a cycle
   * - Offers, every one used with a full beat
     - 1.00
   * - Reader at its peak (eight blocks a cycle)
     - 1.00
   * - Reader over one sweep at 400G (at most 528 blocks in 80 cycles)
     - 0.83
   * - Reader on average (6.25 blocks a cycle)
     - 0.78

The offers leave 28% over the average and 21% over a sweep at 400G, and
nothing over a sweep held at the peak, which only 200G can have (40
cycles). An offer that is refused and dropped is capacity that its client
does not get back. So a refused offer has to be kept, and a client that
has fallen short has to be able to take more than its share for a while.

Room of a beat. A grant is given only when max(V - 1, 0) + s is at most
``QUEUE_DEPTH`` in every queue, with V the queue's bound and s the client's
share of a beat in that queue. A one-slot client puts its whole beat into
one queue, so its bound must be ``QUEUE_DEPTH`` - 7 or less. The bound also carries entries that may never
come: the whole reservation until the beat is seen three cycles after the
grant, the client's largest share over any eight list positions while
another beat of it is in flight, and the block count until the lanes are
known seven cycles after the grant. The share while a beat is in flight
is exact for a chained beat: a beat of eight blocks that goes on from its
client's write position ends eight positions on, so the share of the
eight positions after those, worked out with the share of the beat itself
from the same write position, is the share of the next beat. It is taken
from the cycle in which the beat is on the client bus, when the client's
state then rules out a drop, restart, skip, deletion or crossing in the
loop with one round start at most before it, else from the cycle in
which the beat is sampled or from the cycle after the loop. It serves the
correction three cycles after the next grant and, with no later grant in
flight, the next grant's check. In the modelled ``workload`` run
(seed 1, with the rule below) the bound averaged 3.3 entries against 2.1
in the real queue, and was 1 or less in 26% of the cycles. A one-slot
client that waits for its queue to empty by itself has no bound on its
wait.

Largest backlog. If every offer were granted with its exact full beat, a
queue would have to hold the largest excess of arrivals over cycles in
any interval. For the bench's calendars that is 14 entries (``workload``,
queue 1), 13 (``200g`` calendar A, queue 4) and 12 (calendar B, queue 3).
The worst calendar gives one client all R = NS/8 positions of bank b and
every other position that the pointer visits in k consecutive groups of
eight cycles. Its 8R blocks a sweep for bank b arrive in step with its
visits, 64kR / (7k + R) of them in 8k cycles, an excess of
56k(R - k) / (7k + R). That is 38 at 400G (k = 3, a client of 31 slots)
and 19 at 200G (k = 1), and the exact windows of the model's two burst
calendars give 40 and 22. No depth that the outline can afford removes
refusals. Even the bench's calendars would need 14 entries, and each entry
adds 76 flops and an eight-lane multiplexer in each of the eight banks.

Depth and admission. The rule only chooses which client is offered the
grant of a cycle. It does not change the bound, the reservation or their
corrections. The depth of 10 (Write queues above) lets a heavy beat in at
a bound of ``11 - s`` for a share s, 3 for a one-slot beat, where 8
entries needed an empty queue. Since the queue writes the block that the
reader takes first, a deeper queue delays no write that is close to its
read (Write margin).

Time left to a client. A client is marked behind at the round start that
leaves its next write in the round after the reader's, unless a beat
granted in the three cycles before is still on its way. A client whose
fill becomes 3 at a round start is therefore marked at the second round
start after it, so it has two rounds to be granted. That is at least 20
cycles at 400G and 10 at 200G at the peak pace, and 25.6 at the average
of either PHY.

A one-slot client has less freedom. The register ranges leave it only
``LOW_WM`` 3 and ``HIGH_WM`` 4, since ``HIGH_WM`` must lie above
``LOW_WM`` and at most 12 - ceil(8/1) = 4. Its own room takes a full beat
only at a fill of 4 or less, and a beat that arrives at 4 loses its Idle
blocks between packets. Its fill before a beat equals its fill before the
last beat, moved by the change of its grant delay between the two. Granted
only at its pointer position, it drifts out of the band of 3 and 4 and is
marked behind. The model shows this with 64-entry queues and every offer
granted (128 error blocks in ``workload``, seed 1, all of one-slot
clients). A one-slot client must therefore be granted by its fill.

Rule. From these:

* Every visit of a position gives its owner a token. A client keeps up to
  ceil(n/4) tokens, at least 2 and at most 7, with n its slots in the
  calendars that its next beats may write. ceil(n/4) full beats are two
  rounds of its blocks, as much as it can fall short before it is marked
  behind. A grant spends a token if the client holds one. A behind
  client's grant that carried no beat gives its token back, since such a
  client has nothing in flight until its source restarts.
* A client is urgent when it is enabled and not behind, its own room
  takes a full beat, its fill is 3 or less and its last grant was at least
  four cycles ago. An urgent client needs no token. Four cycles is the
  time from a grant to its beat reaching the client's context, so an
  urgent client is granted again only once its last beat has moved its
  fill.
* A one-slot client that is not behind is granted by a token only with
  its tokens at the cap. It spends a token with each urgent grant, but its
  visits give 1.28 tokens for each beat at its rate, so it reaches the cap
  with a faster source and at exactly its rate as well. That grant
  arrives at a fill of 4, and the Deletion rule takes at most one Idle
  block of its beat, one round of the client's blocks. For a faster
  source this is the rate adaptation. At exactly the rate that beat is
  full only when fill and source backlog together come to 12 rounds or
  more, so after one round is deleted the source still holds a full beat
  at its next urgent grant at a fill of 3.
* A grant whose beat is short or missing marks its client short until a
  grant carries eight blocks, and one without a beat marks it unused
  until a grant carries any. Tokens come at 1.28 times the calendar rate,
  so a source at its rate has no full beat at about a fifth of its
  grants, and those grants take cycles that clients with a full beat
  need. A short owner gives way to a token candidate that is not short,
  an unused urgent client at a fill of 3 that is not heavy gives way to an
  owner or token candidate that is not short, and the token candidates
  that are not short and fitted after one more drain in the cycle before
  come first (interface specification, Client bus).
* The grant of a cycle goes to the first of these candidates that fits:
  two urgent clients, then the owner of the pointer's position (near a
  switch the owners in both calendars), then the next two clients in turn
  that hold a token. One client is granted a cycle, near a switch too.
  Urgent clients at a fill of 2 or less come first, then heavy clients,
  whose beat puts five blocks or more into one queue, then the others,
  each group in turn. Among those at a fill of 2 or less, an unused client
  whose last written block is not inside a packet comes after the others:
  a stopped source leaves its client so, and its empty grants would
  otherwise keep the turn from a client inside a packet until the stopped
  one is marked behind.
* While the first urgent candidate does not fit, and it is at a fill of 2
  or less or heavy, no other client is granted that has a share in any
  write queue in which that candidate has one (the hold). The held client
  stays the first urgent candidate, and keeps the turn, until it is
  granted or stops being urgent. A heavy client needs a queue bound of
  11 - s or less for its share s, 3 for a one-slot client, which the
  queues do not reach on their own often enough. An urgent
  client of the last group at a fill of 3 fits without emptying a queue
  and has one more round, so it is not held for.
* A behind heavy client that does not fit at its own position is held
  for until it is granted: it stays the first token candidate,
  no owner or token candidate with a share in its queues is granted, and
  once it fits it goes before the owners. The urgent candidates still go
  first. The owners are tried first and are granted also when they send
  nothing, so without this hold the owner visited just before a behind
  one-slot client's position can keep its queue's bound above 3 at every
  visit, and as a token candidate it loses every cycle to the owners. A
  client that is not behind needs no such hold, since it becomes urgent
  at a fill of 3 and is held for then if it is heavy, and a client that
  is not heavy fits without emptying a queue. One client is held this way
  at a time, and a behind heavy owner that needs the hold meanwhile waits
  for it, so that every such client is held for in turn and its wait is
  bounded (interface specification, Client bus).

The candidates are chosen a cycle ahead, so that the grant cycle only
checks their room, as before. That is why there are two of each kind.
The second urgent candidate can go while the first is held, if it needs
none of the held queues. A token holder chosen without knowing the room
fitted in about half of the tries in the modelled runs, so one candidate
would leave about half of the cycles that the owner leaves unused, and
two leave about a quarter.

This replaces the second chances, the tokens and kept grants of small and
big clients, the starvation bar with its ages, the hungry grant and the
order among them.

Bound. The held queues take no new reservation and drain one entry a
cycle, and an urgent client's share is at most 8, so the first urgent
candidate fits within 7 cycles and is granted in the eighth. A second one
that needs a held queue is granted at the earliest 8 cycles later, so the
m-th of clients that need the hold in the same two rounds is granted
within 8m cycles. The write that this grant carries enters its queue 7
cycles after it and is then in time at any queue depth, since the queue
writes the block that the reader takes first (Write margin). Against the two
rounds that an urgent client has, m may be 2 at 400G at the peak pace (16
of 20 cycles), 3 at either PHY at the average pace (24 of 25.6) and 1 at
200G at the peak pace (8 of 10). Clients of one write queue that need
the hold are granted 8 cycles apart, so the first of them needs none and
the calendar must keep to at most 3 one-slot or one-bank clients a write
queue at 400G and 2 at 200G. Clients in different queues need the hold
one after the other only when they do not fit. An urgent client takes at
most one beat in four cycles, two blocks a cycle, which holds up a client
of up to 20 slots at 400G and 10 at 200G at the peak pace. A larger
client also needs its tokens.

Within that limit a client whose source keeps up is not marked behind by
the wait of its own urgent grant. Other clients' short beats, unused
grants, restarts and insertion jumps only lower the bound, and none of
them can take the urgent turn from a client with a lower fill or the hold
from a client that has it. They do take grant cycles, though, and in the
model a client that keeps up was marked behind beside clients that let a
fifth of their grants pass (run record Grant derivation), so the rate is
not shown whatever the other clients do. The check is that no
client is marked behind and that every fill is 2 or more at every round
start, and that over a long window (100 sweeps) each client is granted
what the reader takes from its slots within one beat per slot. The
tokens share the bus by the pointer, n grants a sweep, 1.28 times the
average need.

Not covered. The urgent grants are not paid from the tokens, so a client
that rests at a fill of 3 with a source at exactly its rate takes an
urgent grant every four cycles with a short beat, and a hold (for a client
at a fill of 2 or less, or a heavy one) stops every client that shares the
held queues for up to seven cycles. Neither cost
is in the budget of the bus, whose margin is 21% of a sweep at 400G and
none at a peak. Both were left as they are because the modelled bench
runs need them: when urgent grants spend tokens, or wait after a short
beat until the next round start, the big clients of ``workload`` fall
short in every modelled seed, since about a third of their grants are
urgent ones (run record Grant derivation). The margin that the urgent
grants stand in for is lost in the token path, whose grants fit only
about half the time against the bound's entries that may never come. A
client of many slots whose beats put up to four blocks into one queue is
checked against its calendar's share whenever a grant of it is in flight
and its last beat is not chained, which a grant given before the
client's last beat is on the client bus always is. With every position
assigned and every source at or above its rate, a 20-slot client is
granted 96% to 99% of its rate and the client blocks stay near 409 Gb/s
against 412.0 (design review R21, the wide-client phase of ``ppm``).

Fill and watermarks
~~~~~~~~~~~~~~~~~~~

A client's fill is counted in rounds, from the round that the reader is
sending to the round of the client's next write. A client of ``n`` slots
that writes a beat of eight blocks from slot index ``i`` of its list moves
its next write on by ``floor((i + 8) / n)`` rounds, which is at most
``ceil(8/n)`` rounds.

* ``HIGH_WM + ceil(8/n)`` is at most 12. Deletion only acts on a beat that
  arrives at a fill of ``HIGH_WM`` or more, so a beat that arrives at
  ``HIGH_WM - 1`` is written whole and moves the next write to at most
  ``HIGH_WM - 1 + ceil(8/n)`` rounds ahead. The rule keeps all writes
  within eleven rounds of the reader, one round inside the twelve that an
  entry window holds. That round absorbs the few cycles by which a bank's
  view of the reader lags the fill decision. It also keeps the client's
  own room from closing ``cl_ready`` in normal operation, so that deletion
  and not the ready holds back a fast client.
* ``LOW_WM`` is 3 to 11 (interface specification, Registers). After
  insertion or a restart the client's next write is the first slot of the
  round ``LOW_WM + 1`` rounds after the reader's, held to the landing limit
  of the interface specification for clients of few slots.
  The reader has already passed part of its current round, and the write
  path takes about 12 cycles, close to one round at the PHY's average
  pace. Two rounds cover both, and the third round of the floor is kept
  for a PCS that asks at its peak for a while.

.. list-table::
   :header-rows: 1

   * - Slots of the client (n)
     - Rounds per beat, ceil(8/n)
     - Largest ``HIGH_WM``
   * - 1
     - 8
     - 4
   * - 2
     - 4
     - 8
   * - 3
     - 3
     - 9
   * - 4 to 7
     - 2
     - 10
   * - 8 or more
     - 1
     - 11

The reset values (``LOW_WM`` 3, ``HIGH_WM`` 8) suit any client of two or
more slots. A one-slot client needs ``HIGH_WM`` 4, since ``LOW_WM`` is at
least 3.

Behind clients
~~~~~~~~~~~~~~

An underrun marks its client behind. A client is also behind after it is
enabled and when the reader reaches the round before that of its next
write, unless a beat granted before that round start is still on its way
and moves the write on. A behind client's blocks are dropped up to its
next start block, and its writes restart with that block at the first
slot of the round ``LOW_WM + 1`` rounds after the reader's. No write then
lands in a round that the reader has passed, however long the client
pauses, and no entry is sent twice. Writers do not wait for one another. At
a calendar switch a slot that changes owner has the old owner's rounds
before R and the new owner's rounds from R on in different entries, which
can be written in either order.

Sequencer loop
--------------

The sequencer holds the only loop of the egress. Its state is small:

* the slot position ``s`` (0 to 79, or 0 to 39), also kept as a one-hot
  ring of the ten bank rows;
* the reader's round (modulo 48);
* the distance to the next overhead group, and the overhead block and frame
  counters;
* the pad count;
* the calendar in use, and the switch round with its valid flag.

Beside the loop, the switch schedule holds the count of rounds to round R
(``switch_left``, 15 bits). It is loaded when the sequencer takes a
request, from target registers that the frame pipeline keeps up to date
for the present round, and it counts down one cycle after each wrap, so
it never lengthens the loop.

From the registered request ``n`` (0 to 8) the loop types positions 0 to
``n-1`` as slot, overhead or pad, and computes the next state, in one
cycle. The next request's positions start where this one's end, and the
loop cannot be split without changing a port. A boundary is followed by NS
slot blocks (at least 40), more than the eight of one request, and one
request therefore meets at most one boundary. At most one overhead group
(NI blocks) and one pad pair fall inside it, and the loop handles them as
one group of at most six positions at a known offset.

The loop register's outputs are compact: the first slot position, the
number of slot positions, the group's offset and length, and the round.
Each bank's read select is a shallow function of ``s mod 8``, the row
one-hot and ``n``, and banks receive only a read enable and a row choice.
Bank entry addresses, valid-bit clears, per-position slot numbers and the
rotation select are computed in the stage after the loop register. The
fan-out to the eighty slots, the eight macros and the 528-bit rotation is
thus outside the loop. The loop state may be duplicated for placement. The
design review estimated the loop at about 470 ps on this structure. Placed
timing at the slow corner must come within 5% of the period (a worst slack
of -50 ps or better) before the trial netlist is taken as done, and the
routed figures are recorded in the run records.

Calendar switch
---------------

Software writes the calendar that is not in use, sets CR and CA, and
requests a switch. The sequencer picks the switch frame as the interface
specification describes, and block 0 of that frame carries the new C bit.
Round R, the round after that frame's first overhead group, is the first
that the reader takes from the new calendar.

The writers learn of the switch when R is 13 rounds ahead of the reader. A
client that is not behind writes from one to twelve rounds ahead of the
reader, because the reader reaching a client's next write marks the client
behind, and because the entry window holds twelve rounds. With R 13 rounds
ahead, no writer has yet written R, so each client still writes its rounds
before R with the old calendar's slot list and writes R and later with the
new one. Rounds are counted modulo 48, so that a writer up to twelve rounds
ahead of the reader and R up to 13 rounds ahead never read as the same
side of each other. With rounds counted modulo 24, a writer one round ahead
of the reader would lie 13 or more rounds before R, which reads as a round
at or after R (design review R14). The switch round is one registered value
(``sw_round``), announced once ``R - 13`` is the reader's round and held
until the reader reaches R.

The slot lists of a written calendar must be complete within 30 core
cycles of the write. That is the least time between a calendar write's
effect at the core and the effect of the next APB access, which takes the
acknowledge's two synchronizer stages and the next setup phase, at least
three ``apb_clk`` periods.

From the request until round R has been requested completely, a write to
the calendar not in use and a second request are refused (``PENDING`` is
high). Because a frame has eight overhead groups, a switch can wait for up
to 8 x ``CAL_REPEAT`` + 13 rounds, about 105 us with the standard value.

The second revision adds ``CAL_CTRL.DELAY``, the bit that the base keeps
reserved, which moves R and its C bit one overhead frame later. That is
8 x ``CAL_REPEAT`` rounds in both PHY modes, 8,184 with the standard count,
or 654,720 slot blocks at 400G and 327,360 at 200G, about 105 us in either
mode at the PHY's average rate. Only the choice of frame changes.

* The CSR captures the bit in ``switch_delay`` with the write that requests
  the switch and holds it until the next request, which is refused while
  this one is pending. A later write therefore cannot move a pending
  switch. ``CAL_CTRL.DELAYED`` reads ``switch_delay`` while the switch is
  pending. With ``cfg_delay`` for the bit as written, these are the
  revision's two new flops, both in the CSR.
* The sequencer keeps the distances to the next three frame starts and
  picks the first that is far enough. When ``switch_delay`` is set, its
  target registers take the candidate after the one picked, with the same
  comparisons, so the delay costs a multiplexer and no adder in that stage.
  The candidate after the far one is needed only with a ``CAL_REPEAT`` of
  1, and it lies 8 rounds after the far one. ``switch_left`` is still
  loaded from a register and the loop is untouched. The count reaches at
  most 16 x 1023 + 12 = 16,380 rounds, within its 15 bits.
* C in block 0 already follows the sequencer. The overhead generator
  prepares block 0 with C at 0, the read adaptation sets C from the
  calendar that the sequencer gives the round after the group
  (``plan_cal_next``), and the generator corrects the frame's CRC-16 when
  block 0 is taken with C at 1. The delayed switch therefore moves C and
  its CRC with the data, and the overhead generator in the south-east does
  not change.

The announcement 13 rounds before R still holds one frame later. It rests
only on the writers' distance from the reader, at most twelve rounds in
both modes, and not on where R lies. ``sw_round`` is therefore announced
when ``R - 13`` is the reader's round, as in the base, and the writers and
the margin are unchanged. The writers then have one round of the reader
before any of them can write R, which is at least 10 cycles at 400G and 5
at 200G at the peak of eight blocks a cycle, the same as in the base. The
delayed R lies at least 8 x ``CAL_REPEAT`` + 13 rounds after the round in
which the sequencer takes the request (21 with a count of 1). The
announcement therefore always comes from the count, at least eight rounds
after the request is taken, and never in the same cycle as it can in the
base. The ingress takes the second grant near a switch and the landing
limit from the announcement, so both follow the delayed R without change. A
delayed switch can wait up to 16 x ``CAL_REPEAT`` + 13 rounds, about 210 us
with the standard value, and the calendar not in use stays locked for that
long.

Overhead, pad and configuration
-------------------------------

The overhead generator prepares each instance's next overhead block,
including its CRC-16 over blocks 0 to 2, and the pad block before they are
due, and the sequencer only selects. With the smallest repetition count (1)
an overhead group follows every round, and the next group must be ready
within one round at the peak pace, that is 10 cycles at 400G and 5 at 200G.

The pad count rises with each overhead and slot block and falls by
``PAD_INTERVAL`` at a boundary, with at most one pad pair per boundary. It
stays bounded only if ``PAD_INTERVAL`` is at least NS + NI (84 at 400G,
42 at 200G), and it then stays below twice ``PAD_INTERVAL``. Test runs that
shorten the interval keep it at or above that.

The repetition count between overhead groups is a register, reset to the
only conforming value. Bench runs shorten it to reach frame, multiframe and
switch boundaries in a short time. Management blocks come from the side
port into one four-block FIFO for each instance and management channel,
eight in all, since the section channel (overhead blocks 3 and 4) and the
shim-to-shim channel (blocks 5 to 7) are separate channels of the frame.
The eight FIFOs hold 2,152 flops, 1,068 more than one FIFO per instance
did in the first synthesis.

Configuration lives in the ``core_clk`` domain. The register values reach
the ingress and egress through registers, and the 64-cycle rule of the
interface specification leaves time for that and for the overhead
generator's preparation.

Resets and clock-domain crossing
--------------------------------

Both resets are asserted asynchronously and released through
``fxs_reset_sync`` in their own domain. Other flops reset synchronously,
because the kit's scan flops have no asynchronous reset.

Core reset
~~~~~~~~~~

The core's internal reset is stretched so that the core leaves reset 33
cycles after ``core_rst_n`` is first sampled high. That is 33 ns, more
than three ``apb_clk`` periods (30 ns), so the APB side sees each core
reset through its two-flop synchronizer whatever the pulse width. It then
ends an open access with PSLVERR. The core returns configuration, counters
and the slot buffer to reset values. After reset the core ignores the
request line until it has seen it low once, so an access that was open
across the reset is not repeated and an errored write cannot take
effect.

APB handshake
~~~~~~~~~~~~~

Each APB access crosses into the core by a four-phase handshake:

#. The APB side raises the request, with address, write flag and write data
   held in its registers.
#. The core sees the request through ``fxs_sync``, makes the access (a
   write takes effect here) and raises the acknowledge, with read data and
   the error flag held in its registers.
#. The APB side sees the acknowledge through ``fxs_sync``, ends the access
   with ``apb_pready`` and lowers the request.
#. The core sees the request low and lowers the acknowledge. The APB side
   starts its next request only after it has seen the acknowledge low.

An APB reset drops the request and leaves the core running. An access that
the core had already seen has its effect once, and one that it had not
seen has none. After an APB reset the APB side also waits for the
acknowledge to be low before its first request.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - request
     - ``apb_clk`` to ``core_clk``
     - ``fxs_sync``
   * - address, write flag, write data
     - ``apb_clk`` to ``core_clk``
     - held stable while the request is high
   * - acknowledge
     - ``core_clk`` to ``apb_clk``
     - ``fxs_sync``
   * - read data, error flag
     - ``core_clk`` to ``apb_clk``
     - held stable while the acknowledge is high
   * - core in reset
     - ``core_clk`` to ``apb_clk``
     - ``fxs_sync``
   * - ``core_rst_n``, ``apb_rst_n``
     - asynchronous
     - ``fxs_reset_sync``

The held signals are used no earlier than two edges of the receiving clock
after the synchronized request or acknowledge changes. The constraints
bound them by a maximum delay of one ``core_clk`` period (1.0 ns) without
a hold check, which is less than the two synchronizer stages of either
side.

Test
----

The block has full scan with 16 chains. Chain 15 holds the ``apb_clk``
flops and chains 0 to 14 are balanced over the ``core_clk`` flops. Each
chain thus has one clock and needs no lockup latch. On the size estimate
below (17,700 flops) a ``core_clk`` chain holds about 1,180 flops, and one
load at 100 MHz takes about 12 us. The kit's scan flop has only an inverted
output, and the chains therefore invert.

* Flops are swapped to scan flops after the floorplan and stitched by
  location after a first global placement.
* Only the reset synchronizers' flops stay out of the chains, and no chain
  ends on the first flop of a synchronizer.
* Clock gates are ``fxs_clock_gate`` instances (ICGx1 with SE on
  ``scan_en``) on register banks with a common enable, such as the
  calendars, the client contexts, the queue entries and the configuration
  registers.
* A scan shift simulation through each chain checks the delivered netlist
  of each revision, after the timing ECO and the final stage.

Size
----

The estimate below is the architecture's, before any synthesis.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Other cells (about)
   * - Slot banks: headers, valid bits, write queues
     - 7,400
     - 20,000
   * - Client contexts (``NUM_CLIENTS`` x about 100 flops)
     - 3,200
     - 4,000
   * - Ingress and egress pipeline registers, lane compaction, rotation
     - 3,200
     - 5,000
   * - Calendars A and B, slot lists
     - 2,100
     - 2,000
   * - Overhead generator, management FIFOs, configuration
     - 1,800
     - 2,000
   * - Total
     - 17,700
     - 33,000

Most of the slot bank flops are the 1,920 header bits, the 960 valid bits
and the 8 x 8 x 66 = 4,224 block bits of write queues of the first depth
of 8. Most of the slot banks' other cells are the queue crossbar (8 lanes
into 8 x 8 entries). The depth of 10 (Write queues) adds 8 x 2 entries of
76 bits with their crossbar, about 8,600 cells in synthesis.
With the clock tree, timing repair and about 640 hold buffers on the macro
inputs, the estimate comes to 55,000 to 60,000 cells as placed, above the
50,000 planned.

One client context moves the count by about 250 cells. Over the accepted
range of 24 to 48 clients that is -2,000 to +4,000 cells against the
planned 32. On this estimate even 24 clients leaves the count above
50,000. The design is neither padded nor cut to reach a size.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis at full size (run record First synthesis) gave 106,610
cells and 22,239 flops at 32 clients, twice the planned size. The banks
take 47%: each holds about 5,100 logic cells, twice the estimate, most of
them in the eight-lane queue input and the header read-out, and every
register of the scan library needs an inverter on its output. One client
context costs about 750 synthesized cells, three times the estimate, so
24, 32 and 48 clients give 100,784, 106,610 and 118,839 cells. No value in
the accepted range comes near 50,000.

We set ``NUM_CLIENTS`` to 24, the value nearest the planned size, and take
the synthesis figures as the planned size from here on. The ingress grew
while its permission logic was reworked (see Permission by calendar position), and
the trial netlist of 118,087 cells at 32 clients placed at 129,449 cells
(run record Trial placement: region widths by content). The outline below
is recomputed from the netlist, not from the estimate.

Measured size
~~~~~~~~~~~~~

At 24 client contexts the synthesized netlist and the routed block measure
as below (runs ``final_grant_rules`` and ``final_batch`` in the run table).
Placed and routed counts leave out fill and taps. The batch after freeze
adds about 630 cells to each bank for the write order of design review R24
and takes about 2,500 from the grant choice.

.. list-table::
   :header-rows: 1

   * - Part
     - Change after freeze (``2e6ecef``)
     - Batch (``c421cc2``)
   * - Slot banks (8)
     - 48,834 cells, 9,104 flops
     - 52,368 cells, 9,200 flops
   * - Rate adapter and client contexts
     - 22,345 cells, 3,379 flops
     - 23,487 cells, 3,427 flops
   * - Grant choice (``fxs_reserve``)
     - 9,560 cells, 1,061 flops
     - 7,043 cells, 863 flops
   * - Other units
     - 42,394 cells
     - 41,999 cells
   * - Synthesized, in all
     - 123,133 cells, 25,760 flops
     - 124,897 cells, 25,699 flops
   * - Placed and routed
     - 151,634 cells
     - 145,546 cells

So the block as placed is about three times the 50,000 cells of the first
plan. The slot banks are two fifths of it, and every scan flop of the
library needs an inverter on its output.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle 1.4 wide to 1 high, with its long edges north
and south, sized for 47% utilization. Utilization counts the standard
cells of the scan netlist plus the macros, over the core area:

* core area = (cell area + 8 x 8.36 x 33.6 um\ :sup:`2`) / 0.47
* height = sqrt(core area / 1.4), width = 1.4 x height

The outline was recomputed from each trial netlist and fixed at RTL freeze,
after which both revisions keep it and its pins. The netlist of the change
after freeze (commit ``2e6ecef``, 24 client contexts) has 20,092 um\ :sup:`2`
of standard cells in its scan netlist, and with the macros' 2,247
um\ :sup:`2` that gives a core of 47,520 um\ :sup:`2` at 47%, 258.822 x
183.600 um (4,793 sites and 680 rows). The core margin of 2.16 um on each
side makes the die 263.142 x 187.920 um, 49,450 um\ :sup:`2`, which the
limits now hold as a goal. The low utilization leaves room for the queue
crossbar's wiring and for the third of M7 that the top takes.

A netlist after freeze must fit this outline. The floorplan check then
takes the locked die and allows 46.5% to 55% utilization, so that at least
45% of the core stays free for the crossbar's wiring, the top's M7 tracks
and the ECO room. The write queues of 10 entries (design review R21) take
the scan netlist and macros to 53.21% of the core, and the routed trial of
that netlist (``final_mends_5``) had no gcell edge over capacity and no
router violation, and the second revision's ECO on it legalized its cells
its 164 cells and 2 flops within 97.7 um, six of them over 12 rows where no place was free nearer (9.4 um on the netlist before), with +25.0 ps setup and +8.5 ps hold after its timing ECO (design review R40).
The exact shares of the rate adapter (``da027df``) fill 54.16%; the
layout keeps a strip of half density along the CSR region's north edge
during global placement, where an earlier netlist overflowed the global
route by one or two tracks, and five sites of padding beside the
sequencer's and the CSR's cells for the ECO room (``ed23d16``). The first estimate of this section (about 10,500
um\ :sup:`2` of cells, a core of 195 x 139 um) was about half of the measured
cell area, for the reasons given under Size.

Regions
~~~~~~~

Data flows west to east. The regions are sized by their content, about 60,
95 and 40 um wide on this estimate, and the trial placement's density maps
set the final widths.

* West: client input registers next to the client pins, the rate adapter
  and client contexts, the slot lists and the distributor.
* Middle: the eight macros, the headers and valid bits between them, and
  the centre band between the macro rows. The write queues and their
  crossbar fill the west part of the centre band, and the sequencer its
  middle, at about the same distance from all eight banks.
* East: rotation, read adaptation and output registers next to the PCS
  pins. The overhead generator sits in the south-east near the management
  pins, and the CSR in the south-west near the APB pins.

Macro rows
~~~~~~~~~~

The macros stand in two rows of four along the north and south core edges,
upright, with their pins (M4, on one long edge) facing east or west. They
are not rotated by 90 degrees. Each row holds two facing pairs, one macro
mirrored (MY) and one not (R0), with their pins toward a channel between
them. The two rows take 2 x 33.6 = 67.2 um of the height, leaving about 72
um for the centre band.

The two macros of a pair are centred under M7 supply gaps two periods
apart (2 x 12.288 = 24.6 um), which leaves a channel of about 16 um beside
each pin edge. The plan put the two banks' headers and valid bits there
(720 flops). The trial placement with the channels fenced for them missed
the clock by 212 ps and overflowed, because the header read-out logic
stayed outside the fence and the channel also carried both macros' pins
(run record Trial placement: what the macro channels hold). The channels
now hold only the macros' pins and room for their input hold buffers, about
five to an input, kept by partial blockages along each pin edge, and the
placer puts the headers next to their read-out. The two pairs of a row
take about 66 um of the middle region's width.

Layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M2 to M7. A third of the M7 tracks (vertical, 64 nm pitch) are
kept free over the whole block for the top's routes between line ports and
fabric, which cross the block north to south. The tracks are taken in
periods of 192 (12.288 um), and a routing blockage covers the middle 64 of
each period. Our M7 supply pair stands in the middle of each gap between
the blockages. M8 and M9 belong to the top. The client and PCS pins are on
M4 and M6, and the south pins on M5.

Power grid
~~~~~~~~~~

* M1 and M2 rails along the rows.
* M5 and M6 straps, both denser over each macro column.
* M7 straps on our two thirds of M7, which are the block's supply pins,
  with a VDD and VSS pair in each gap and three pairs in the gap over each
  macro column.

A macro draws 3 mW on top of its own Liberty power, together about
13.5 mA at SS's 0.63 V, over 281 um\ :sup:`2`, several times the logic's
density. IR drop is judged at SS against the specification's 2% per rail
with feed points only where the top's M8 straps cross our M7 straps, at
the pitch that the integration notes give, not over whole straps.

Clock entry
~~~~~~~~~~~

``core_clk`` enters at the south centre and reaches the sequencer in the
middle of the centre band first. The macros' clock pins join the register
tree and have no separate tree, so that their arrival stays close to
the flops' and the hold buffers on macro inputs stay few. ``apb_clk``
enters beside it and feeds only the CSR's APB side in the south-west.

Vt plan
~~~~~~~

Flops and clock buffers are LVT. SLVT is used only where a path needs it,
at most 32% of cells (the line card's leakage budget), and RVT elsewhere.
A project script checks the SLVT share at sign-off.

ECO room
~~~~~~~~

The later revision lands in the sequencer's calendar selection and in the
CSR, and nowhere else (see Calendar switch). Both keep a lower local density, so that the new flops and gates can
be placed beside them with fewer than 300 existing cells moved, on existing
clock leaves and scan chains. The placement script gives their cells four
sites of padding on each side, since the legalizer refused a partial
blockage laid over a unit's region. Their local density came out at 28% and
34% in the trial placement. The padding is not kept in the database, so
each later stage sets it again.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Notes
   * - ``core_clk``
     - 1.0 ns (1.0 GHz, the PCS clock)
     - 10 ns
     - source of all ports but APB and scan
   * - ``apb_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``core_clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Timed
   * - ``func``
     - 0
     - both clocks, the ports' budgets, the crossings' maximum delays
   * - ``shift``
     - 1
     - both clocks at 10 ns, scan ports at 30% of the period each side

Setup is timed at SS, 0.63 V, 100 C with 5% OCV derates, and hold at both
SS and FF. Uncertainty is 30 ps for setup and 8 ps for hold. The macros
have typical-only timing models and are derated by 10%. Figures that rest
on them are estimates. The port budgets and the hand-off views are in
the integration notes.
