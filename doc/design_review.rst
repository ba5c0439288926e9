Olbia-FXS design review
=======================

The plan of Olbia-FXS was reviewed against the requirements before any
design work. The review worked concrete cases through the plan step by
step (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards), recomputed its budgets, and kept only faults that it could show
with a failing case. The plan was fixed for each one, and no requirement
was eased. A later change to the architecture gets the same review, and
R13 is the review of what the interface specification changed against the
plan, and R14 of the change to the permission scheme that the bench runs
called for.

Bench runs are named by their plusarg. Flow runs are the first synthesis,
the trial placement with its density and congestion maps, the floorplan
check in CI and the IR drop run at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - ``cl_ready`` was derived from the banks a client uses. Two clients
       whose slots share bank 0 are both ready and send beats one cycle
       apart, 16 blocks for an 8-deep queue. The distributor would have to
       stall, and beats already permitted are lost. Reserving a whole queue
       for each beat instead limits one 400G client to about 2.7 blocks a
       cycle against 6.25.
     - serious
     - Ready by reservation. For each client, the count of its next eight
       blocks in each bank. The demand not yet seen in a cycle is the
       largest count among the clients that were ready, and the room at
       arrival is projected from one drain a cycle per queue.
     - ``one_client``, ``sixteen`` and ``two_200g``, each asserting that no
       permitted beat is lost and no underrun occurs, and measuring blocks
       per cycle. ``workload`` for the throughput goal.
   * - R2
     - Idle insertion only inside beats. A 200G client pauses for 10 us
       between packets. Its 40 slots go out as about 31,000 error blocks,
       and when it resumes its writes are for rounds already passed, so it
       never catches up.
     - serious
     - The reader sends Idle for an empty entry of a client between
       packets, and an error block only inside a packet. An underrun marks
       the client behind. It drops blocks up to the next start block and
       restarts ``LOW_WM`` rounds after the reader.
     - ``pauses``: a pause between packets (Idle only, no error block, data
       intact after resuming) and one inside a packet (error blocks
       counted, clean restart at the next packet).
   * - R3
     - Per-slot pointers wrap. A one-slot client stops inside a packet for
       more than 12 rounds (about 154 cycles). The pointer difference
       aliases, and entries already sent go out again as good blocks,
       uncounted. A slot left unassigned for 12 rounds and then given an
       owner does the same.
     - serious
     - Entries indexed by calendar round, with a valid bit each (960
       flops). The reader clears each entry it passes, and no write lands
       in a passed round (R2's restart).
     - ``pauses`` with a pause longer than 12 rounds, and ``switches`` with a
       slot reassigned after being unassigned. The scoreboard fails on any
       block sent twice.
   * - R4
     - A slot that changes owner at a switch made the new owner wait for the
       old owner's last round. Calendar B removes a client that software
       has already stopped. The client that takes its slot waits for a
       block that never comes and sends error blocks from round R.
     - serious
     - Round-indexed entries. Each owner writes its rounds, in any
       order, and no client waits for another.
     - ``switches``: a switch that removes a stopped client and gives its
       slots to a running one, which sees no error block. Also a resize and
       an added client.
   * - R5
     - Registered ready against the client's own room. A one-slot client
       with an empty FIFO is ready for three cycles before its first beat is
       seen, so 24 blocks are permitted against 12 entries and an 8-deep
       queue.
     - serious
     - The reservation of R1 also covers the client's room in the slot
       buffer.
     - ``greedy``, with a scheduler that sends whenever allowed, asserting
       no overflow and no lost beat.
   * - R6
     - The channels between facing macros (at most 14 um wide, about 470
       um\ :sup:`2`) were to hold two banks' headers, pointers and write
       queues, 643 um\ :sup:`2` of flops alone. The middle third of the
       block came to 88% local density and the east third to 15%.
     - serious
     - Channels hold only headers and valid bits (720 flops, about 262
       um\ :sup:`2`). Queues and crossbar go to the west part of the centre
       band. Regions are sized by content (about 60, 95 and 40 um).
     - Trial placement, with density and congestion maps per region.
       Floorplan check in CI for region bounds and macro orientation.
   * - R7
     - The size estimate left out the write-queue crossbar (8 lanes into
       8 x 8 entries, about 18,000 cells) and about 640 hold buffers on
       macro inputs at FF (macro hold of 50 ps x 1.1 plus 8 ps, against
       about 31 ps of clock-to-output). The block comes to 55,000 to 60,000
       cells.
     - moderate
     - Estimate revised. ``NUM_CLIENTS`` is set at the first synthesis,
       within 24 to 48, to come nearest 50,000 cells. If the count is still
       off, the synthesis figures replace the planned size.
     - First synthesis: cell count by unit and the choice of
       ``NUM_CLIENTS`` with its figures.
   * - R8
     - Eight-deep queues that return room only as entries are written. A
       beat of eight for one bank every 13 cycles gives 0.62 blocks a cycle
       per bank, 4.9 in all against 6.25.
     - moderate
     - Projected room (R1) lets the next beat arrive as the queue empties,
       one block a cycle per bank against 0.78 needed. The depth is derived
       from the ready loop.
     - ``sixteen`` at 6.25 blocks a cycle.
   * - R9
     - A greedy scheduler hides the rate offset. A one-slot client 100 ppm
       fast is refilled as soon as its ready rises, so its fill never
       reaches the high watermark and no idle is deleted, or idles are
       deleted at every beat.
     - moderate
     - The scheduler delivers each client at its source rate and the ready
       only guards against overflow. Watermarks are derived per slot count.
     - ``ppm``: clients 2% fast and 2% slow, with deleted and inserted
       idle counts matching the offset within tolerances derived from the
       rate adaptation rules. At 100 ppm a run of bench length shows about
       one idle either way, below what the fill's one-round granularity
       lets it resolve.
   * - R10
     - A short core reset. A 5 ns ``core_rst_n`` pulse after the core has
       acknowledged an APB write is missed by the APB side. The core leaves
       reset, sees the request still high and repeats the write. A 15 ns
       pulse lets a write answered with PSLVERR take effect.
     - moderate
     - The core's internal reset lasts at least three ``apb_clk`` periods.
       After reset the core ignores the request until it has seen it low,
       and a request open across a core reset ends with PSLVERR and no
       effect.
     - ``resets``: core reset pulses of 5 and 15 ns during APB writes, each
       reset alone in mid-traffic, and an APB access, client beat, PCS
       request and management block in the first cycle after each reset
       ends.
   * - R11
     - Calendar B stays writable while a switch is pending, up to about
       8,200 rounds with the standard repetition count. Software changes a
       slot of B at round R-4. A writer already 12 rounds ahead used the old
       list, and its blocks go out in another client's slot.
     - moderate
     - From the request until the reader has passed R, writes to the
       calendar not in use and a second request end with PSLVERR. A pending
       bit shows in the calendar control register.
     - ``switches``: a write to the calendar not in use and a second request
       while a switch is pending return PSLVERR and leave the switch
       unchanged.
   * - R12
     - IR drop judged against 2% with ideal feeds over whole straps shows
       little. A macro draws about 15 uA per um\ :sup:`2`, and the M5 and
       M6 run beside one came to about 1.1% before any M7 drop, on default
       pitches. A 1% share was also asked for, since the top's drop adds.
     - serious, in part
     - Feed points only at the modeled crossings of the top's M8 straps
       with our M7 straps, at the pitch that the integration notes give.
       Three M7 pairs over each macro column, a denser M6 there, and M7 power
       only on our two thirds. The limit stays the specification's 2% for
       the block. The specification gives no split between levels and none
       is assumed, and the integration notes report the block's drop so
       that the top can take its share from the rest.
     - IR drop run at sign-off at SS with those feed points and 3 mW a
       macro, worst location reported. ``make ir-estimate`` stands in while
       the workload run fails.
   * - R13
     - Changes of the interface specification against the plan:

       * Insertion moves the writes of a client whose beat begins between
         packets below ``LOW_WM`` to ``LOW_WM`` rounds after the reader. A
         client at a fill of one whose last block was a terminate skips
         entries that are empty, since the reader cleared them and writes
         never go back. The reader has passed the terminate by then, so the
         entries go out as Idle.
       * Unassigned slots and pad blocks go out as error blocks, where the
         plan left them open. A slot reassigned after a round unassigned
         cannot leak an old block, since its entries were cleared.
       * A write to the calendar in use takes effect at once. In
         mid-traffic it changes a client's slot list while writers are up
         to twelve rounds ahead, so blocks already written go out in the
         new owner's slots.
     - moderate
     - The first two need no fix, and the plan follows them. The third is
       kept, because the first setup must write calendar A while it is in
       use. The interface specification states that such a write is not
       hitless, and changes in service go through a switch.
     - ``pauses`` and ``ppm`` for insertion. ``greedy`` for unassigned
       slots and ``overhead`` for pad blocks, with a short pad interval.
       The setup of each run writes the calendar in use before traffic. A
       write in mid-traffic is not checked block by block, since the first
       round that uses it is not fixed.

   * - R14
     - Ready by reservation as planned (R1). Sixteen clients whose five
       slots each share one bank are all ready in one cycle. Only one beat
       can come, but each bank is reserved for eight blocks until the beat
       is seen, so about one beat gets through in three or four cycles,
       2.7 blocks a cycle against 6.25.
     - serious
     - Permission by calendar position: a grant pointer steps nine
       positions a cycle through the calendar in use and offers a grant to
       the owner of the position under it, so at most one client is ready
       in a cycle (two near a switch) and the reservation is that client's
       own per-bank bound. Each bank's write queue is bounded by a virtual
       queue that follows the bank's one-drain-a-cycle recursion and is
       corrected exactly once the beat and then its lanes are known. A
       client of fewer than eight slots keeps up to two unused grants and
       goes ahead while its fill is three rounds or less. A client writing
       the round after the reader's could lose the race to the memory, so
       it is marked behind one round earlier. The rounds are counted mod
       48, so that a switch announced 13 rounds ahead never reads the
       reader's own round as after the switch.
     - ``sixteen`` (passes its window; one error block in the final drain
       is open), ``greedy``, ``one_client``, ``two_200g`` and ``ppm``
       pass. ``workload`` misses: the 16- and 8-slot clients' static
       per-bank bounds keep the virtual queues near full, and 939 of
       124,993 positions carry no client block. Listed as open.

The review also found these sound:

* eight consecutive positions fall in eight different banks at 80 and 40
  slots, across the wrap and with an overhead group inside a request
  (``one_client``, ``200g``, ``overhead``);
* 120 of the 128 words of each macro are used;
* the switch margin of 13 rounds, once R1 and R5 hold (``switches``);
* the macro read path (about 530 of 1,000 ps at the slow corner) and the
  PCS output path (first synthesis, trial placement);
* the sequencer loop at about 470 ps on the plan's structure (trial
  placement);
* request-to-block latency of 4 to 5 cycles, now fixed at 5 (all runs);
* pin counts against each edge (floorplan check in CI);
* scan shift with one chain per clock and clock gates on ``scan_en``
  (the scan shift simulation).

Second review
-------------

A second review read the plan and the requirements again, without runs.
Each case below held for the plan as written. A directed bench run or
phase was added for each and run on the design as it stood, and the design
was changed only where that run failed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15
     - The plan allowed at most one overhead or pad group in a request. The
       overhead period (20,461 blocks an instance) and the pad interval
       (163,830 blocks) are unrelated, so both groups meet at every offset
       about once in two seconds, and logic built for one group would type
       the other as slot blocks.
     - serious
     - None needed. The sequencer already types the overhead group and the
       pad pair of one boundary as one group of 0, NI, 2 or NI + 2 blocks,
       and decode types each lane by its place in the group, so any offset
       and any cut works. The interface specification now says so, and
       assertions on the block order inside a request were added.
     - ``overhead`` (400G) and ``200g``: a joint group at every lane offset
       0 to 7 and all 36 offset and request-size pairs.
   * - R16
     - Back-to-back beats of an 80G client on slots 0 to 7 and 8 to 64 in
       steps of 8. Under the plan's reservation the second beat's eight
       blocks for bank 0 overflow its queue.
     - serious
     - The queue cannot overflow under R14: each grant reserves the
       client's largest per-bank count over its list. But that bound held
       all of bank 0's queue for about seven cycles a grant, so the client
       got about 12.5 of its 16 blocks a round and underran. A beat's share
       now follows the client's write position while it has no other beat
       in flight, so the beat after an eight-block beat holds one entry of
       queue 0.
     - ``greedy``, back-to-back phase: 2,456 blocks in 156 rounds, beats
       in consecutive cycles, no error block.
   * - R17
     - A one-slot client that pauses between packets is not marked behind,
       and its next beat is written into rounds the reader has passed, so
       its blocks leave out of order.
     - serious
     - The R14 behind rule already marks a client when the reader reaches
       the round before its next write, and the bank drops a queued write
       whose round has passed. The new phase still failed, because a small
       client's urgent grant needed a token and never acted; that was
       fixed.
     - ``pauses``, one-slot phase: pauses of 0 to 90 cycles, then a start
       and seven data blocks in one beat.
   * - R18
     - After one underrun the reader stays inside the packet, later empty
       entries count as underruns and mark the client behind again, and it
       never recovers.
     - serious
     - The first error block ends the packet at the reader, and the client
       is marked behind only when its next write is at most two rounds
       ahead. The phase failed with three error blocks an underrun until
       the urgent-grant fault and a round-start fill comparison were
       fixed. Restarts now land one round past ``LOW_WM``.
     - ``pauses``, underrun phase: exactly one error block an underrun,
       and the next packet whole.
   * - R19
     - A 50G client's unused reservations keep bank 0's projected fill
       above zero, so a 5G client in the same bank never gets ready.
     - serious
     - Under R14 unused grants are released after three cycles and a
       starving small client holds back its bank-mates. The run still
       failed, again from the urgent-grant fault, and passes since.
     - ``lockout``: eight windows, the 50G client silent and then sending
       full beats.
   * - R20
     - The management port had no channel select, so a shim-to-shim block
       could leave in the section channel's positions (blocks 3 and 4) and
       the two channels mixed by arrival time.
     - serious
     - ``mgmt_channel`` selects the channel. Each instance has a FIFO for
       each channel, blocks 3 and 4 come only from the section FIFO and
       blocks 5 to 7 only from the shim-to-shim FIFO, or Idle.
     - ``overhead``: each channel alone and both together on every
       instance; a block in the other channel's position fails the run.

Cases from the grant counts
---------------------------

Counting grants in the ``workload`` and ``200g`` runs of the frozen RTL
gave two more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21
     - With every slot assigned and eight one-slot and four two-slot
       clients, the starvation bar fires about once in 16 cycles. A barred
       big client loses its pointer offer, and the 16-slot clients lose
       about 18% of their offers to it against the 22% that the 1.28
       margin leaves. Shorter beats and dropped second chances take the
       rest. Client 0 gets about 94% of its calendar rate, the rate
       adapter fills the gap with Idle blocks, and clients 0, 1 and 4
       underrun when a packet outlasts their fill.
     - serious
     - Mended in the RTL of ``5f653e3``, not yet signed off. The grant
       rule is derived from the worst case of one write queue (plan, Grant
       rule from the worst case; R26 to R37). A beat that puts its eight
       blocks into one queue fitted only in an empty queue while the write
       queues held 8 entries, so the holds for such clients and the cycles
       in which no candidate fitted left 23.7% of the bus cycles without a
       grant, where full beats leave 21.9%. The queues now hold 10
       entries, and such a beat fits at a bound of 3 (plan, Write queues).
       The full-beat phase of ``workload`` (a 19-slot client whose source
       always has a full beat, all 80 positions assigned) and the
       full-calendar phase of ``ppm`` (sources 0 to 100 ppm above their
       rate, 410.48 Gb/s or more) failed before and pass in seeds 1 to 16,
       and so does the one-slot phase of ``workload`` in seeds 1 to 8. A deletion takes at most one round of the client's
       blocks (interface specification, Client bus), which keeps a
       one-slot client at exactly its rate a full beat at its urgent
       grants. The throughput goal is not met (408.25 Gb/s in
       ``workload`` seed 1 on the bench of ``da027df`` against 412.0), so
       R21 stays open. With every position assigned
       and every source at or above its rate, a 20-slot client whose
       beats put up to four blocks into one queue is checked and reserved
       at its calendar's share while a grant of it is in flight; the RTL
       of ``da027df`` carries that share exactly a queue (18 entries for
       that client, where the class of one, two or the peak a queue gave
       21), gives a chained beat's next share from the cycle in which the
       beat is on the client bus, and puts urgent clients at a fill of 2
       or less whose last grant carried no beat, between packets, after
       the others (interface specification, Client bus; plan, Grant rule
       from the worst case). The wide-client phase of ``ppm`` gives about
       407 to 410 Gb/s with no error block, and the 20-slot client gets
       96% to 99% of its rate; it still fails against 412.0 and on that
       client's source backlog. The seeds 1 to 100 of ``workload`` pass
       91 and of ``200g`` 99 on ``da027df``, each miss a source backlog
       one to three blocks over its bound (run record Wide client at its
       calendar rate).
       The grant rules tried and not taken before are in the run records
       Grant rules and Grant derivation.
     - ``workload`` with its calendar-rate, one-slot and full-beat phases,
       ``ppm`` with its full-calendar and wide-client phases, and
       ``200g``, seeds 1 to 100
       (``make sweep``); the grant model; the grant ledger (``make
       grant-ledger``)
   * - R22
     - The starvation bar in the RTL starts two cycles after the starving
       client is chosen and ends the cycle after its grant, where the
       specification bars the other clients from the choice until the
       grant. At 200G a one-slot client then has its queue taken by a
       bank-mate's full beat in those two cycles, and it underruns.
     - serious
     - Fixed at commit ``2e6ecef``. The bar holds from the cycle in which
       the starving client is chosen until its grant, and the one-slot
       clients' misses went with the changes of R21 and R23.
     - ``200g``, and seeds 1 to 36 outside sign-off (all pass)
   * - R23
     - The specification does not say when a client's source changes
       its rate at a calendar switch. A client writes its rounds before R
       with the old calendar and from R on with the new one, so a source
       that keeps its fill changes its rate when its writes cross R, a
       number of rounds before R equal to its fill. No register shows
       the fill. A source that changes earlier starves a client whose
       slots shrink, and one that changes later starves a client whose
       slots grow. The bench's source changes six rounds before R, and
       client 0 of ``200g`` (16 slots, then 8) falls from a fill of about
       four rounds to about two and underruns in some seeds.
     - serious
     - Fixed in the specification at commit ``2e6ecef``. Its calendar
       switch section says that a scheduler changes a client's rate as
       the client's writes reach R, ``LOW_WM + 1`` rounds before R for a
       client at the landing round, and what an earlier or later change
       costs. The bench's source follows that from commit ``5edb5d8``.
       A scheduler that changes the rate well before that still underruns
       a shrinking client inside a long packet, as the section says.
     - ``200g`` and ``switches``
   * - R24
     - The plan says that a write reaching its bank after the reader has
       passed its entry does not happen in normal operation. A write
       waits up to seven cycles in a full queue. When the PCS asks for
       eight blocks every cycle, the first slot of the round after a
       round start is read 11 cycles after it at 400G and 6 at 200G, and
       a write of the round after the reader's is then in time only after
       a queue wait of up to six cycles at 400G and one at 200G. The
       behind mark of R21, which lets beats granted before the round
       start be written, takes one to three cycles more.
     - moderate
     - Fixed. Each write queue now writes the block that the reader
       takes first. Because a bank reads one entry a cycle, a block is
       then in time if it enters its queue four edges before its read,
       whatever else the queue holds, and every write at 400G lands at
       least two edges before its read, at any queue depth and request
       pattern (plan, Write margin). The first-in first-out queue of
       depth 8 left a margin of -4 edges, a late write. At 200G a beat
       granted at the round start reaches its macro nine edges after it
       at the earliest, and position 0 of the next round is read seven
       edges after it, so a beat in flight at a round start is written
       into the next round only when its first position is read late
       enough, and is otherwise dropped with the client marked behind.
       The order costs 12 flops and about 630 synthesized cells a bank.
     - ``peak_writes`` at 400G and 200G, an own run that checks every
       write's margin at the bank ports; every bench run checks
       ``CNT_LATE``
   * - R25
     - The specification does not say from which boundary a new
       ``PAD_INTERVAL`` counts when it is written during traffic. A probe
       of the ``overhead`` run with register reads added before its pad
       phase shifted that phase's timing, and the block then sent a pad
       pair one boundary before the bench's model expected it, about 100
       cycles after ``PAD_INTERVAL`` was written from 300 to 100. The
       same phase passes in the committed run.
     - moderate
     - Fixed in the RTL. In the probe, which was rebuilt with three
       reads, the write landed while the stream was held inside a round
       whose pad pair had been decided with 300. The sequencer then took
       128 (100 raised to the floor) from the count for that pair,
       because it formed the step of the count from the interval of the
       moment, and the next boundary saw 264 instead of 92 and sent a
       pair. A pair now lowers the count by the interval that decided it.
       The interface specification (Overhead blocks) states from which
       boundary a write acts, with its bounds as seen from the APB. The
       bench's model already used one value per boundary.
     - ``overhead``, phase with ``PAD_INTERVAL`` written near a boundary
       (18 writes). Boundaries closed up to 7 edges after the setup phase
       kept the old value and those from 8 on took the new one. The RTL
       before the fix fails at the second write.

Review of the second revision
-----------------------------

The delayed switch of the second revision got the same review, from the
requirements, the plan and the interface specification alone, before its
patch was written. It reported 13 findings, two of them serious. Where one
showed the base specification ambiguous, the base text now says what the
base RTL does, and the base RTL is unchanged. One read-only bit was added,
``CAL_CTRL.DELAYED``, because software could not otherwise tell which frame
a pending switch will take.

The runs ``delayed``, ``delayed_200g`` and ``delayed_resets`` are the
second revision's own bench runs. ``eco-compare`` runs each of the base's
twelve runs on the base and on the revision with the same seed and compares
``pcs_count`` and ``pcs_data`` in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The revision helps only if the installed line cards fix their
       switch frame by something other than the C bit they receive. A
       receiver that follows C switches at whichever frame carries the new
       C, so moving C with the data changes nothing for it, and no
       document says what the installed cards key on.
     - serious
     - No change to the design. The requirements themselves ask for the
       transmitter to move its C bit with the switch, one frame later,
       pending the customer's interoperability approval. The
       specification now says so, and says that the approval has to
       confirm what the installed cards key on. No model of those cards
       was written, since no description of them exists.
     - ``delayed`` and ``delayed_200g``: clients of 4 and 2 slots trade
       two slots at each switch, and every block is checked against one
       calendar per round that changes with C
   * - E2
     - "With the bit clear the block behaves as the base" does not say
       which bit. A driver that writes CR and CA without reading first
       clears bit 4 while a delayed switch is pending, and the switch
       stays delayed. Software that has lost track, after an APB reset or
       with two drivers, cannot read which frame the switch will take.
     - serious
     - The sentence now reads: while no switch requested with ``DELAY``
       is pending, the block behaves as the base at every port, and
       registers read as in the base except bit 4. ``DELAYED`` (bit 6,
       read-only) shows the ``DELAY`` of the pending switch and reads 0
       in every state the base can reach. No new address, since the base
       answers an unmapped one with ``apb_pslverr``.
     - ``delayed`` (bit 4 written 0 after a delayed request: the switch
       stays delayed, ``DELAYED`` reads 1); ``eco-compare`` (register
       masks written with bit 4 at 1)
   * - E3
     - "At least 13 rounds after the round in which the request reaches
       the sequencer" reads as R - q of 13 or of 14, and the round of a
       request that meets a wrap is undefined. The bench sees only the
       APB, and near the threshold two switch frames are both possible,
       three at 200G with ``CAL_REPEAT`` 1. With ``DELAY`` a wrong guess
       moves R by 8 x ``CAL_REPEAT`` rounds.
     - moderate
     - The base text defines q as the round of the first position not
       yet requested when the sequencer takes the request, asks for R - q
       of 13 or more, bounds the take between the write's setup phase and
       64 cycles after its completion, and says that either frame is
       correct when that window meets the threshold. The delayed switch
       takes the frame after the one taken.
     - ``delayed_200g``: the PCS pauses so that q is known. A frame start
       13 rounds ahead is taken (with and without ``DELAY``), one 12
       rounds ahead is not (with ``DELAY``), and with ``CAL_REPEAT`` 1 one
       5 rounds ahead gives R = q + 21. A sweep at the PCS's own rates was
       not run
   * - E4
     - The specification took ``DELAY`` from the requesting write but
       ``CAL_REPEAT`` when the request reaches the sequencer. A second
       ``CAL_CTRL`` write can take effect 30 cycles after the first,
       before a request that may take 64, and an implementation that
       copies ``DELAY`` like other configuration would use the second
       value.
     - moderate
     - The CSR captures ``DELAY`` in ``switch_delay`` with the requesting
       write and holds it until the next request, which is refused while
       this one is pending. The specification says so, and that the
       sequencer takes a request before a later access can take effect,
       so ``CAL_REPEAT`` is the last value written before the request.
       The plan names the flops.
     - ``delayed``: ``SWITCH`` 1 with ``DELAY`` 1 and then at once
       ``DELAY`` 0 switches at the delayed frame, and the reverse at the
       standard frame; neither second write errs
   * - E5
     - A ``CAL_REPEAT`` write just after the request is both made while a
       switch is pending and possibly in force when the request arrives.
       If R then does not follow a block 0 group, C has no defined
       outcome, and the base does not say when a new ``CAL_REPEAT`` first
       changes the group spacing.
     - moderate
     - The base text now says that the spacing is set from ``CAL_REPEAT``
       when a group's first block is requested, that C is the calendar of
       the round directly after the group, and that a write while a
       switch is pending does not move R, so that the new C then first
       appears in the first block 0 group after R and the switch is not
       hitless. Such writes are not refused, because the base takes them
       and software has no reason to make them.
     - ``delayed_200g`` changes ``CAL_REPEAT`` from 2 to 1 between
       switches, and from 1 to 3 while a delayed switch is pending, with
       the place of every group, C and round R checked
   * - E6
     - "While a switch is scheduled" can mean from the request or from
       the announcement. ``cl_ready`` differs between the two, and the
       revision's "as with no switch pending" holds only for the second.
     - moderate
     - The Client bus section defines a switch as scheduled from 13
       rounds before R until R, which is what the ingress keys on.
     - ``delayed``, ``delayed_200g`` and ``delayed_resets``: at most one
       client is ready in a cycle until 14 rounds before the delayed R.
       A cycle-by-cycle comparison of ``cl_ready`` with a run without the
       switch was not run
   * - E7
     - Nothing shows R before it passes, and the delayed switch moves R by
       8,184 rounds. A scheduler that places R as in the base changes a
       client's rate that much too early and underruns it at once.
     - moderate
     - The specification says that R shows at no port in either
       revision, that the delayed R is the standard R plus
       8 x ``CAL_REPEAT`` rounds, and that ``DELAYED`` tells the
       scheduler which applies. No announcement bit was added, since a
       scheduler that places the standard R can place the delayed one.
     - ``delayed`` and ``delayed_200g``: the bench's sources change rate
       ``LOW_WM + 1`` rounds before the delayed R and no client
       underruns. The control run with sources moving at the standard R
       was not run
   * - E8
     - The overhead generator prepares block 0 and its CRC ahead of use,
       outside the ECO room. If it chose the switch frame itself, the
       revision would have to change it, and a patch that missed it would
       send the new C a frame early or a wrong CRC.
     - moderate
     - None needed. The generator builds block 0 with C at 0, the read
       adaptation sets C from the calendar that the sequencer gives the
       round after the group, and the generator corrects the frame's CRC
       when block 0 is taken with C at 1. The plan now says so, and the
       patch changes only the sequencer and the CSR.
     - every delayed switch, ``delayed_200g`` with a group every round:
       C of every block 0 and the CRC of every block 2 are checked. Runs
       at eight blocks a cycle were not run
   * - E9
     - The row for an APB reset while a delayed switch is pending said an
       open write "requests the switch", which a pending switch refuses.
     - minor
     - The row now gives the outcome for an open write with ``SWITCH`` at
       1 (no effect) and at 0 (all fields or none).
     - ``delayed_resets``: an APB reset cuts a ``SWITCH`` write that
       changes CR in the extra frame, a read at APB edge 3 shows the old
       values, and the switch comes at the delayed R. The ``SWITCH`` 0
       case was not run
   * - E10
     - No software guidance for ``DELAY``: a write without reading first
       requests a standard switch, the probe leaves ``DELAY`` at 1, and a
       driver may drop CR before the delayed C change.
     - minor
     - The specification says that every ``SWITCH`` write carries the
       wanted ``DELAY``, that the probe writes it back as 0, and that CR
       and CA are held until ``PENDING`` clears. The base table is
       unchanged, since the base ignores writes to read-only fields and
       the probe rests on that.
     - ``delayed`` (probe reads 1 and then 0, and ``DELAY`` written
       earlier does not delay a request that writes it as 0); the base's
       register masks read bit 4 as 0
   * - E11
     - The outcome of a write that meets the end of ``PENDING`` is not
       given, nor which calendar is not in use during round R.
     - minor
     - The base text says that the new calendar is in use during round
       R, that such a write can be refused or taken, and that neither
       changes a block of round R or earlier. Where requests meet has the
       row.
     - not run
   * - E12
     - A ``PHY_MODE`` write while a switch is pending has no stated
       outcome.
     - minor
     - The base text says that ``PHY_MODE`` is a setup field, that a write
       during traffic is not hitless, and that a pending switch takes
       place after its count of rounds, as the RTL does.
     - not run
   * - E13
     - The plan's loop state had no count of rounds to R, and an addition
       of 8 x ``CAL_REPEAT`` in the cycle of the take would lengthen a
       loop of about 470 ps.
     - minor
     - The plan names ``switch_left`` (15 bits), loaded at the take from
       registers and moved one cycle after each wrap, outside the loop.
       The delayed target is the next of the candidates that the base
       already compares, chosen in the stage that writes those registers,
       so no addition is made there.
     - every delayed run (``CAL_REPEAT`` 6 gives counts up to 108), and
       ``delayed_long`` outside sign-off, whose request waits the full
       16,380 rounds; the revision's routed timing was not run

Review of the grant rule from the worst case
--------------------------------------------

The grant rule derived in the plan (Grant rule from the worst case) was
reviewed from the requirements, the plan and the interface specification
alone. The review worked each case by hand and in a cycle model of its
own. The rule was changed where a case held, and each case has a model
case or a bench run. Model cases are those of the grant model (run record
Grant derivation).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R26
     - A one-slot client granted only when urgent (fill of 3 or less) never
       has a beat at its ``HIGH_WM`` of 4, so Deletion never acts, and a
       source 1% fast builds up at the scheduler (74 blocks in 100,000
       cycles). The plan also allowed a ``HIGH_WM`` of 3, which needs a
       ``LOW_WM`` below the register range.
     - serious
     - Fixed. A one-slot client spends a token with each urgent grant and
       is granted by a token only with its tokens at the cap, which a
       client faster than its slot reaches. That grant arrives at a fill
       of 4 and deletes. The plan gives ``HIGH_WM`` 4 for one slot.
     - ``greedy``, which failed with the rule as first derived (no Idle
       deleted) and passes; model case ``fast1`` (34 and 36 Idle blocks
       deleted).
   * - R27
     - Urgent grants need no token, so a client resting at a fill of 3
       with a source at exactly its rate is granted every four cycles with
       beats of about 1.4 blocks, and a big client whose source is always
       full is marked behind (18 to 389 marks in 20,000 cycles for one to
       three such clients).
     - serious
     - Open. Clients of the last urgent group (fill of 3, not heavy) now
       come after the others and are not held for, but still use grant
       cycles. Urgent grants that spend tokens, with a debt of two, or
       that wait after a short beat until the next round start, left the
       big clients of ``workload`` short in every modelled seed, because
       about a third of their grants are urgent ones.
     - The review's case (a client resting at a fill of 3), which fails.
       The grant model's ``trickle`` does not reach that state from reset
       and passes. In the grant ledger of ``workload`` seed 1 urgent grants
       take 7.6% of the bus at 7.2 blocks a beat, nearly all of them to
       one-slot clients. Tokens paced by the reader and credit at the
       calendar rate were tried in the RTL against this case, and neither
       passes the sign-off bench (run record Grant derivation, Further
       attempts).
   * - R28
     - Cycles lost to holds are not in the bus budget. In-step one-slot
       pairs two rounds apart, inside the stated condition, leave a
       72-slot client with an always-full source 0.648 beats a cycle
       against 0.703 needed (50 marks in 20,000 cycles).
     - serious
     - Open, fixed in part. A hold is taken only for a client at a fill of 2 or less
       or a heavy one, and a one-slot client also takes token grants at
       its cap. The plan states the per-queue limit of one-slot and
       one-bank clients. The bus cost of holds is not derived.
     - Model case ``pairs`` (3 of seeds 1 to 5 fail, one error block of a
       one-slot client each), kept as a miss. The grant ledger of
       ``workload`` seed 1 counts 1,132 cycles held with no grant (5.7% of
       the bus). The credit rule, with holds only at a fill of 2 or less or
       with credit, gave 5.8%, and it was not taken (run record Grant
       derivation, Further attempts).
   * - R29
     - The hold covered only the queues in which the urgent client did
       not fit, so two other clients refilled its queues in turn (it was
       never granted and was marked behind at cycle 20), and at 200G one
       grant landed behind six entries and was one cycle late.
     - serious
     - Fixed. The hold covers every queue of the candidate's share, and
       the held client stays the first urgent candidate and keeps the turn
       until it is granted or stops being urgent.
     - Assertion that no grant has a share in a held queue, in every bench
       run; ``sixteen``, ``200g``.
   * - R30
     - A beat that crosses the switch round can put eight blocks into one
       queue while each list's share there is 4, and overflow it.
     - serious
     - While a switch is scheduled the demand view takes the share of
       the crossing pass, the largest over either list and over the last
       seven positions of the old list followed by the first seven of the
       new one, or 8 in every queue in which either list has a share
       while that pass is not ready. The plan and the specification say
       so.
     - ``switches`` and ``200g``, with the queue-occupancy assertion of
       every bench run.
   * - R31
     - Correcting the bound by subtracting an amount that has already
       drained under-counts the queue (9 entries in the review's case).
     - moderate
     - No RTL change. The correction is max(V - d, B_j), with B_j kept by
       a tracker for every grant in flight, which is exact. The plan now
       states the method.
     - Bound and queue-occupancy assertions in every bench run.
   * - R32
     - A client whose slots change at the switch was treated by the old
       count: one slot, then 80, was held to urgent grants and marked
       behind at R.
     - moderate
     - Fixed. One-slot status takes one slot in every calendar the
       client's next beats may write, and the token cap the larger count
       of those. The new calendar's owner gets tokens from the
       announcement on.
     - ``200g`` (clients 4 and 5 go from one slot to five); the case of 1
       to 80 slots was not run.
   * - R33
     - The urgent test did not name ``ENABLE``, so a disabled client could
       take the urgent turn and the hold.
     - moderate
     - No RTL change. Eligibility needs ``ENABLE``, and a disabled client
       is held behind. The specification now says that urgent clients are
       enabled.
     - The bench's check that ``cl_ready`` stays low for a disabled
       client, in every run.
   * - R34
     - The plan allowed two ready clients near a switch, each checked on
       its own room, which can put 16 entries into one queue.
     - moderate
     - Fixed. One client is granted a cycle, near a switch too.
     - Assertion of at most one grant a cycle, in every bench run;
       ``switches``, ``200g``.
   * - R35
     - The plan's condition on clients that need the hold was on fill
       phases, which software cannot check, and in-step one-slot clients
       of one bank break it with legal calendars.
     - moderate
     - Fixed in the plan and the specification. A write queue holds at
       most three one-slot or one-bank clients at 400G and two at 200G
       before the last of them can be marked behind at the peak pace.
     - The review's in-step cases. The grant model's ``onebank3`` and
       ``onebank4`` pass, since their clients do not fall into step from
       reset.
   * - R36
     - The bound counted 7 cycles a hold, where successive holds are 8
       cycles apart, and left out the write deadline.
     - minor
     - Fixed in the plan: 8m cycles, and a write reaches the macro at most
       12 cycles after its grant. The margin of the Behind rule at 200G
       stays with R24.
     - The review's in-step cases; plan text only.
   * - R37
     - The rate claimed for windows of two sweeps had no tolerance, so it
       could not fail.
     - minor
     - Fixed. The check is no behind mark and a fill of 2 or more at every
       round start, and the rate over 100 sweeps within one beat a slot.
     - The grant model's lowest fill and rate figures (run record Grant
       derivation).

Cases from the grant ledger
---------------------------

Accounting every client bus cycle of ``workload`` on the derived rule gave
one more case. It is not fixed, and ``workload`` still fails.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R38
     - The bench draws ``LOW_WM`` up to 10 for a 16-slot client, and the
       Insertion rule acts below it, while a client is urgent only at the
       fixed fill of 3. Client 0 of ``workload`` seed 1 was urgent in 11
       of 20,000 cycles while 1,744 Idle blocks were inserted for it, so
       Insertion starts long before the grant rule treats the client as
       late.
     - serious
     - Open. Urgency against each client's ``LOW_WM`` was tried in the
       grant model and in scratch RTL forms of two further rules. Such a
       client is then urgent, or due, at its resting fill and takes short
       beats, and the 16-slot clients stayed short of their rate (run
       record Grant derivation, Further attempts).
     - ``workload`` seed 1, which fails; the grant ledger
       (``make grant-ledger``)

Cases from the specification's wording
--------------------------------------

Stating exactly what a ``PHY_MODE`` write during traffic does gave one
more case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R39
     - A ``PHY_MODE`` write while the PCS requests can split one overhead
       group between a request before the change and one after it. The
       overhead generator counts groups at their last overhead block and
       the sequencer at their first, with the group size of the new mode,
       so that group is ended zero or two times. The generator's block
       number then stays off the sequencer's count until a core reset, and
       round R of a later switch can follow a group other than block 0. In
       a probe of 8 seeds with 60 such writes each, the sequencer's segment
       assertion (a request with no position left) stopped 4 runs.
     - serious
     - Fixed. The sequencer takes a new mode at the end of a segment, with
       the group decided for the next one, or before a segment's first
       request, so every overhead group has the size of one mode. The
       position decode ends a group at the last instance of that size, so
       both units count each group once.
     - ``200g``, phase of switches after a ``PHY_MODE`` write in traffic.
       Requests stop after three of four overhead blocks (400G to 200G) and
       after two of two (200G to 400G), and round R of the next switch must
       follow a block 0 group that carries the new C.

Cases from the deeper write queues
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R40
     - The write queues of 10 entries (R21) add about 8,600 cells, and the
       scan netlist and macros fill 53.21% of the core of the outline
       fixed at freeze, above the 50% that the floorplan check allowed.
       The outline cannot grow after freeze, and the check failed.
     - moderate
     - The ceiling is 55% (plan, Outline). The 50% was set to keep room
       for the crossbar's wiring, the top's M7 tracks and the ECO room,
       and the routed trial of the new netlist (``final_mends_5``) had no
       gcell edge over capacity after repair, no router violation, the
       M7 bands free of signal wire, the ECO room of the second
       revision's units at 34.9% and 33.4% of their bins (limit 50%), and
       the revision's ECO legalized its 164 cells and 2 flops within 97.7 um, six of them over 12 rows where no place was free nearer (9.4 um on the netlist before), with +25.0 ps setup and +8.5 ps hold after its timing ECO.
       With the exact shares (``da027df``) the fill is 54.16%, and the
       layout of ``ed23d16`` has 3 gcell edges over capacity by 2 tracks
       after repair, no router violation, the ECO room of the sequencer
       and the CSR at 40.6% and 35.3% on the final DEF with five sites of
       padding, and the revision's ECO legalized within 6.4 um (run
       record Exact shares: layout).
     - ``make check-floorplan`` in CI, and its bad case
