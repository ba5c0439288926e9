Wide client at its calendar rate: grant rules, bounds and queue depths tried (R21)
=================================================================================

With every position assigned and every source at or above its calendar
rate, a client of 20 slots whose beats put up to four blocks into one write
queue is granted about 80% of its rate, underruns inside packets, and the
client blocks at the PCS port fall to about 390 Gb/s against the goal of
412.0 (design review R21). This record gives the bench phase that shows it,
the bus ledger of that phase, the cause as far as it was measured, the
changes of the grant rules, of the bounds of a client's next beats and of
the write queue depth that were run on the bench, and the one taken into
the RTL: the chained class of ``82c18e8``. With it the phase has no error
block in the runs below and gives about 403 Gb/s; it still fails against
412.0.

Phase
-----

The ``ppm`` run has a third phase, a wide client whose beats crowd one
write queue (also ``+test=wide_client`` alone). Twenty-four clients of 20,
11, 10, 4 x 4, 2 x 6 and 1 x 11 slots hold all 80 positions in one fixed
layout; no write queue holds more than three one-slot clients. The 20-slot
client is client 21. Its slots lie in write queues 0 to 7 as 2, 3, 4, 1,
0, 4, 3 and 3, and eight of its consecutive slots put at most 2, 3, 4, 1,
0, 3, 2 and 3 blocks into them. ``LOW_WM`` is 3 and ``HIGH_WM`` 8 (4 for a
one-slot client). Each source runs 0 to 100 ppm above its calendar rate
and sends a beat only when it holds eight blocks, in packets of up to 40
blocks with Idle gaps, and the PCS asks for 6.25 blocks every cycle. From
3,000 cycles after the first request, over 10,000 cycles, the phase fails
on an error block, an underrun or behind mark, a drop, or less than 412.0
Gb/s of client blocks.

On the RTL of ``f585fd5``, before the chained class (bench built by
``tb/sweep.py``, Verilator):

- ``ppm``, seed 1: the first two phases pass (411.51 Gb/s in the phase of
  every position assigned at the sources' own rates); the wide-client
  phase ends with 4 error blocks (9 seen by client 21 and 2 by client 22
  up to the end of the run) and 390.53 Gb/s.
- ``wide_client`` alone, seeds 1 and 2: 390.29 and 391.41 Gb/s, 2 and 5
  error blocks. With seed 1, client 21 has 1,573 grants with a beat and
  12,584 blocks accepted for 15,755 positions read from its slots; 3,887
  Idle blocks are inserted into it and its source's backlog is 4,921
  blocks at the end of the window. Every other client is within 70 blocks
  of its positions.

Bus ledger
----------

``LEDGER_TEST=wide_client LEDGER_WINDOW=wide_window LEDGER_FOCUS=21 make
grant-ledger``, seed 1, over the ledger's window of 12,244 cycles (it
opens before the phase's register reads, so it is longer than the bench's
10,084):

.. list-table::
   :header-rows: 1

   * - Use of the bus cycle
     - Cycles
     - Share
     - Mean beat
   * - token (token candidate)
     - 4,210
     - 34.4%
     - 6.89
   * - token (owner of the visited position)
     - 2,562
     - 20.9%
     - 7.09
   * - urgent, fill 3
     - 1,310
     - 10.7%
     - 7.98
   * - urgent, heavy
     - 1,288
     - 10.5%
     - 7.84
   * - idle, candidate did not fit
     - 1,246
     - 10.2%
     - 0
   * - hold, no grant
     - 1,020
     - 8.3%
     - 0
   * - urgent, fill 2 or less
     - 608
     - 5.0%
     - 8.00

Client 21 is granted 600 times as an owner or token candidate (4,800
blocks) and 1,310 times as an urgent client (10,480 blocks), and 2,461 of
its tokens are lost at its cap of 5. It lives on its urgent grants, which
come at most every four cycles and only at a fill of 3 or less. In the
cycles in which it could have used a grant it lost 6,171 to token and owner
grants of other clients, 1,896 to urgent grants of others, 1,246 to cycles
in which no candidate fitted, and 1,020 to holds.

Cause, as measured and as read from the RTL
-------------------------------------------

- A grant is given only when the bound of every write queue in which the
  beat may put blocks leaves room for that share
  (``level + share <= QUEUE_DEPTH + 1``). While a grant of a client is in
  flight, its next beat's bound is the class bound of its calendar: the
  peak share, 4 for client 21, in every queue where a beat can put three
  blocks or more (queues 1, 2, 5 and 7), 2 in queues 0 and 6 and 1 in
  queue 3, 21 entries for a beat of 8 blocks. The exact bound from the
  client's write position becomes valid only some ten cycles after its
  last grant (the next-class pipeline of the rate adapter), and client 21
  is granted about every five cycles, so its grants are checked and
  reserved against the class bound.
- For the same reason the correction in the cycle after the beat reaches
  the input register finds no exact bound for such a client and keeps the
  class amount, so each of its grants holds about 13 entries more than its
  beat until the lanes correct it seven cycles later. This is read from
  the RTL; it was not counted in a run.
- Every queue takes 10 of the 80 positions, 0.78 blocks a cycle against a
  drain of one. One-slot and one-queue clients put six to eight blocks of a
  beat into one queue, which then stays above 7, where a share of 4 no
  longer fits, for many cycles. A beat of client 21 needs four or five
  queues below their limits in the same cycle.
- Holds, which stop every grant into a held queue until the held client
  fits, cost 8.3% of the cycles here. Extending them to the wide client
  costs the others more than it gives it (below).

Changes tried
-------------

The twelve patches of this table apply to the RTL of ``556efb9``, which
is that of ``f585fd5``. ``bash runs/wide_client/run.sh`` (``BASE``
``f585fd5`` by default) builds the bench of each at -O0 in its own folder
under ``build/wide_client/`` and runs ``wide_client`` with seeds 1 and 2;
it gave the figures below, with that RTL as ``none``.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Gb/s, seeds 1 and 2
     - Error blocks
     - Client 21 grants with a beat (of 1,969 needed)
   * - ``none``
     - the RTL as committed
     - 390.29, 391.41
     - 2, 5
     - 1,573, 1,594
   * - ``hold_every_urgent``
     - the hold for every first urgent candidate that does not fit
     - 390.21, 388.14
     - 4, 8
     - 1,604, 1,571
   * - ``wide_with_low_fill``
     - clients of 9 slots or more (token cap 3 or more) join the urgent
       group of fill 2 or less at a fill of 3, with the hold above
     - 388.51, 390.46
     - 11, 12
     - 1,577, 1,620
   * - ``wide_urgent_first``
     - such clients first among the urgent candidates, with the hold above
     - 389.47, 388.87
     - 28, 24
     - 1,641, 1,613
   * - ``hold_capped_owner``
     - an owner at its token cap that does not fit is held for as a behind
       heavy owner is (one-slot clients aside)
     - 365.91, 367.63
     - 22, 23
     - 1,366, 1,372
   * - ``hold_capped_light_owner``
     - the same for owners that are not heavy
     - 360.42, 361.08
     - 28, 38
     - 1,376, 1,360
   * - ``capped_token_first``
     - a first token candidate at its cap that fits goes before an owner
       that is not at its cap
     - 391.75, 389.96
     - 3, 6
     - 1,609, 1,575
   * - ``capped_token_pick``
     - the same, and token holders at their cap are picked first
     - 392.73, 389.58
     - 3, 5
     - 1,617, 1,582
   * - ``hold_low_fill_only``
     - the hold only for a first urgent candidate at a fill of 2 or less
     - 395.79, 395.60
     - 2, 2
     - 1,673, 1,680
   * - ``no_hold``
     - no hold for urgent candidates
     - 391.90, 392.75
     - 29, 24
     - 1,674, 1,661
   * - ``queue_depth_11``
     - write queues of 11 entries
     - 398.28, 398.90
     - 0, 0
     - 1,708, 1,724
   * - ``queue_depth_12``
     - write queues of 12 entries
     - 404.57, 405.24
     - 0, 0
     - 1,833, 1,845
   * - ``queue_depth_14``
     - write queues of 14 entries
     - 410.56, 410.62
     - 0, 0
     - 1,950, 1,938

Only deeper write queues remove the error blocks, and even 14 entries stay
below 412.0 Gb/s: 283 to 293 Idle blocks are still inserted in the window,
about a third of them into clients other than client 21. Deeper queues
were not synthesized here; the core holds 53.21% of the fixed die against
the floorplan check's 55% (design review R40), and each two entries add
about 1,200 flops (76 bits an entry) to the eight queues.

Bounds of the next beats: what they are worth
---------------------------------------------

The cause above points at the bound of a client's next beat while a beat
of it is in flight. These changes were run to measure what a better bound
gives, before one was designed. ``next_class_at_loop`` is not a design: it
takes out the registers of the next-class pipeline, so that the class from
a beat's end position is there in the cycle after the loop instead of five
cycles later, a path that cannot be timed at 1.0 GHz. The figures are from
``run.sh`` with the named patches on ``f585fd5`` (names joined by ``+`` are
applied in that order).

.. list-table::
   :header-rows: 1

   * - Patches
     - Change
     - Gb/s, seeds 1 and 2
     - Error blocks
   * - ``next_class_at_loop``
     - next class in the cycle after the loop (not timed)
     - 403.93, 403.09
     - 0, 0
   * - ``next_class_at_loop+class_after_confirmed``
     - and the class eight positions on for the grant check, taken in the
       loop's cycle when the beat there carries eight blocks on from the
       write position
     - 406.41, 405.48
     - 0, 0
   * - ``next_class_at_loop+class_after_unconfirmed``
     - the same, also for a beat of eight blocks still in the input
       register, before the loop has decided what it keeps
     - fails: the reservation assertion of ``fxs_reserve`` (blocks on the
       lanes above the amount held) fires at 7,107 and 7,124 ns
     - \-
   * - ``next_class_at_loop+queue_depth_12``
     - with write queues of 12 entries
     - 409.38, 410.59
     - 0, 0
   * - ``queue_depth_15``
     - write queues of 15 entries, the bound unchanged
     - 411.58, 411.52
     - 0, 0
   * - ``fallback_candidate``
     - a seventh candidate in a cycle that grants none: any token holder,
       not short, that fits in that cycle (not timed)
     - 391.52, 393.42
     - 3, 4

A better bound alone ends the error blocks but leaves the phase near 404
to 406 Gb/s. Even 15 entries, beyond the outline (design review R40), stay
below 412.0 in this window. ``fallback_candidate`` shows that few cycles
without a grant have a token holder that would fit.

With ``long_window`` the phase counts over 60,000 cycles from 20,000
cycles after the first request, as the report of the case did. On
``f585fd5``: 390.83 and 391.87 Gb/s with 26 and 21 error blocks;
``next_class_at_loop``: 402.96 and 403.90, none; ``queue_depth_15``: 412.04
and 411.86, none; ``next_class_at_loop+queue_depth_12``: 410.52 and 411.13,
one error block with seed 1. So the short window of the phase is not what
keeps it below 412.0.

Chained class (taken, ``82c18e8``)
----------------------------------

The rate adapter works out two classes in each pass of its next-class
pipeline: that of the eight list positions from the end of the beat (the
next class) and that of the eight after them (the class after). A beat of
eight blocks that goes on from the write position, with its client not
behind, not near its low watermark inside a packet, at or above its skip
fill, below its deletion fill, no switch pending and a list of eight
slots or more, ends eight positions on. If the pass of the client's beat
before has ended and no other beat is between, the stored class after is
the class of the next beat, and it becomes the next class in the cycle
after the loop. When that pass is in its last stage in the loop's cycle,
its class after is taken directly. The next class then serves the early
correction of a next grant already in flight and, with none in flight,
the demand view. A client granted every five cycles or more keeps exact
bounds; a grant less than five cycles after the last one is still checked
at the class bound.

The test reads the loop's inputs. A first version read the loop's
decisions (drop, restart, deletion, jump, crossing), which feed the
context registers of all clients; its synthesis estimate was 1,028 ps,
with the loop (``s1_bypass`` to ``flight_q``) the latest path. The version
taken is a subset of it that stays off the loop's path, and an assertion
holds it to the loop's decisions and the end position. Its estimate is
1,023 ps, with the grant loop of ``fxs_reserve`` (unchanged) the latest
path, against 913 ps on ``f585fd5``; the layout is in the README. With
``chain_test_without_deletion`` (the test without its deletion term, on
``82c18e8``) that assertion fires in ``workload``, ``one_client``,
``greedy`` and ``pauses`` (seed 1).

Bench at -O0 on the RTL of ``82c18e8``:

- ``wide_client``, seeds 1 and 2: 402.49 and 404.68 Gb/s, no error block;
  client 21 accepts 14,352 and 14,688 blocks for its 15,755 positions.
- ``ppm`` seed 1: 402.70 Gb/s in the wide-client phase, no error block;
  it fails only against 412.0 (411.56 in the full-calendar phase).
- ``workload`` seed 1: 407.96 Gb/s (407.84 before). The other ten
  sign-off runs pass.
- Seeds 1 to 100 of ``workload`` and ``200g`` (``tb/sweep.py``, -O0, the
  runs of ``make sweep``): ``workload`` 98 (seed 48, a 2-slot client's
  source backlog 19 blocks against its bound of 18; seed 85, one-slot
  client 18's blocks dropped in the calendar-rate phase) and ``200g`` 98
  (seeds 24 and 35, one error block of a 4-slot client each). ``make
  sweep`` on ``556efb9`` gave 93 and 99; seeds 14, 39, 53, 54, 60 and 67
  of ``workload`` pass now, and seed 48 of ``workload`` and seed 35 of
  ``200g`` are new misses.

Changes tried on the chained class
----------------------------------

``BASE=82c18e8 bash runs/wide_client/run.sh NAME ...``, seeds 1 and 2
(``none`` is ``82c18e8`` itself):

.. list-table::
   :header-rows: 1

   * - Patches
     - Change
     - Gb/s, seeds 1 and 2
     - Error blocks
   * - ``none``
     - the chained class
     - 402.49, 404.68
     - 0, 0
   * - ``no_chain_from_last_stage``
     - no chain while the pass of the beat before is in its last stage
     - 402.17, 401.68
     - 0, 0
   * - ``chain_registered``
     - the chain test registered and taken a cycle later
     - 401.66, 399.15
     - 0, 2
   * - ``hold_low_fill_only``
     - the hold only for a first urgent candidate at a fill of 2 or less
     - 407.19, 408.76
     - 1, 0
   * - ``hold_low_fill_only+no_class_token_grants``
     - and no owner or token grant for a client of eight slots or more
       whose view is its class bound while a beat of it is in flight
     - 405.01, 405.24
     - 0, 0
   * - ``capped_token_pick``
     - token holders at their cap first, and before owners not at theirs
     - 403.74, 404.48
     - 0, 0
   * - ``unused_no_token``
     - no owner or token grant for a client whose last grant carried no
       beat
     - 400.21, 401.66
     - 0, 0
   * - ``held_owner_after_empty_grant``
     - no hold for a behind owner whose last grant carried no beat (Not
       done, below)
     - 403.63, 403.70
     - 0, 0
   * - ``long_window``
     - the phase counted over 60,000 cycles from 20,000 cycles after the
       first request
     - 404.22, 404.52
     - 0, 0

With ``hold_low_fill_only`` on the first version of the chained class,
``ppm`` seed 1 had 3 error blocks of one-slot clients 12 and 22 in its
wide-client phase.

None was taken: none reaches 412.0, and the one that comes nearest takes
the hold from heavy clients at a fill of 3, which leaves error blocks.
The bus ledger of ``hold_low_fill_only`` on the first version (seed 1)
shows what is left: of the cycles in which client 21 could use a grant,
6,464 go to token and owner grants of other clients, 1,581 have no
candidate that fits, and 1,229 go to urgent grants of heavy clients. Of
client 21's cycles without a grant in which it was a candidate and did not
fit, 3,146 fall within four cycles of its last grant, where the class
bound still applies.

Exact shares, chained shares from the client bus and empty urgent grants (taken, ``da027df``)
---------------------------------------------------------------------------------------------

Counted in the grant logic over the window (a monitor bound into
``fxs_reserve`` in a copy of the bench, ``wide_client`` seed 1, on the
first version of the exact shares below): client 21 was a candidate that
may go in 7,402 cycles and fitted in 3,986. In 5,470 of them its share was
the one of its calendar, 18 entries for eight blocks, and it fitted in
2,413 (44%); with the exact share from its write position (8 to 15
entries) it fitted in 1,571 of 1,932 (81%). Before, the calendar's class
checked and reserved 21 entries: the class kept one, two or the client's
peak a queue, so its shares of 3 in queues 1, 5 and 7 counted as 4.

Taken into the RTL of ``da027df``:

- Exact shares. The calendar lists, the rate adapter's next, after and
  view registers and the grant logic carry a share a queue in three bits
  (0 to 6; code 7 stands for 8 and a share of 7 counts as 8). The room of
  a queue is a largest code that fits, compared with each candidate's code.
- Crossing pass over both lists. The first version kept the largest of
  both lists and of the crossing pass, or the sum of both lists, per
  client and queue in the rate adapter: 153,311 cells against 146,359 on
  ``82c18e8``, over the 150,000 that sign-off allows. The crossing pass now
  reads the list in use once around and then the other list once around
  through one window, so its result is that largest share, and 8 stands in
  every queue with a share until it is derived: 143,930 cells.
- Chained share from the client bus. The class after of a beat that will
  be chained serves the view from the cycle in which the beat is on the
  client bus (``chain_bus``) or sampled (``chain_early``), one or two
  cycles before the loop, where the client's state rules out a drop,
  restart, skip, deletion or crossing with one round start at most before
  the loop. An assertion holds each such cycle to the loop's chain; a
  first version that missed an earlier beat of the client in the loop
  failed it in every run of seed 1.
- Empty urgent grants. Among urgent clients at a fill of 2 or less, those
  whose last grant carried no beat and whose last written block is not
  inside a packet come after the others.

Synthesis of ``da027df``: 144,653 cells, 23,623 um2, an estimated period
of 842 ps (146,359 cells and 862 ps on ``82c18e8``).

Variants on ``da027df``, ``wide_client`` seeds 1 to 6, bench at -O0 with
the phase's backlog checks (``runs/wide_client/NAME.diff``):

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Gb/s, seeds 1 to 6
   * - ``none``
     - ``da027df``
     - 407.47, 407.21, 410.38, 409.57, 409.77, 409.68
   * - ``urgent_no_idle``
     - urgent order as before
     - 408.80, 409.72, 409.37, 410.29, 408.83, 409.02
   * - ``urgent_idle_last``
     - unused urgent clients between packets after every other urgent
       client, whatever their fill
     - 410.51, 410.78, 410.82, 409.99, 410.55, 409.52; seed 1 drops 3
       blocks of one-slot client 22, marked behind at a fill of 1 between
       packets
   * - ``urgent_idle_light_last``
     - the same for such clients that are not heavy
     - 409.76, 408.59, 410.58, 409.48, 409.44, 409.93; seed 4 drops a
       block
   * - ``token_cap_first``
     - token holders at their cap first among those that fit
     - 409.08, 409.72, 409.63, 408.72, 409.23, 408.23
   * - ``span_oracle``
     - not a design: while one beat of a client is in flight, its share
       taken over the nine windows that the next beat can start at, read
       from the list in the cycle (simulation only)
     - 409.63, 410.22, 410.98, 411.49, 410.99, 410.62

Every run of the table fails the phase. In the taken RTL client 21
accepts 15,088 to 15,552 blocks for its 15,755 positions (96% to 99%),
and its source's largest backlog is 147 to 604 blocks over the plan's
bound (425 to 1,085 blocks); the backlogs of client 10 (4 slots, seed 2)
and client 13 (11 slots, seed 5) pass their bounds by 4 blocks. Even the
oracle's share for grants while a beat is in flight, which would need a
third window in the pass and two more registers a client, leaves the
phase below 412.0.

The sweep of ``da027df`` (``workload`` and ``200g`` seeds 1 to 100,
-O0): ``workload`` 91 and ``200g`` 99. Every miss is a source backlog one
to three blocks over its bound (``workload`` seeds 3, 22, 25, 32, 48, 56,
82, 92 and 95, ``200g`` seed 14). ``urgent_no_idle`` misses ``workload``
seeds 17, 22, 42, 43, 53 and 62 among the first 70, as many as
``da027df`` there, so the new order of urgent grants is not what adds
them. On ``82c18e8`` ``workload`` passed 98 and ``200g`` 98.

Not done
--------

- The phase still fails against 412.0 (about 403 Gb/s). No bound was
  designed for a grant less than five cycles after the client's last one,
  whose beat is not yet seen; deeper write queues need room beyond the
  outline's ceiling (design review R40).
- ``workload`` seed 37, on the first version of the chained class, ended
  with client 18 (one slot, behind, one block held) never granted while
  the sources drained: client 8, a behind heavy owner held for after it did
  not fit at its own position, was granted, empty, in the cycle of client
  18's visit in every pass, and owners go after a held token candidate.
  ``held_owner_after_empty_grant`` (no hold for a behind owner whose last
  grant carried no beat) ends that in seed 37, but then ``pauses`` seed 1
  fails: a client whose last grant came back empty while its source was
  paused is not held for when it resumes and gets no grant for 3,001
  cycles. It was not taken; the pattern is listed in the README.
- The other misses of the sweep were not traced.
