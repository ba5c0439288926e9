Wide client at its calendar rate: grant rules and queue depths tried (R21)
==========================================================================

With every position assigned and every source at or above its calendar
rate, a client of 20 slots whose beats put up to four blocks into one write
queue is granted about 80% of its rate, underruns inside packets, and the
client blocks at the PCS port fall to about 390 Gb/s against the goal of
412.0 (design review R21). This record gives the bench phase that shows it,
the bus ledger of that phase, the cause as far as it was measured, and
twelve changes of the grant rules and of the write queue depth that were
run on the bench. None of them mends the phase; none was taken into the
RTL, which is unchanged (``fxs_reserve`` as at ``556efb9``).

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

On the RTL as committed (bench built by ``tb/sweep.py``, Verilator):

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

Each patch in ``runs/wide_client/`` applies to the RTL of ``556efb9``
(unchanged since). ``bash runs/wide_client/run.sh`` builds the bench of
each at -O0 in its own folder under ``build/wide_client/`` and runs
``wide_client`` with seeds 1 and 2; it gave the figures below, with the
RTL as committed as ``none``.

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

Not done
--------

- No change was run on the other eleven sign-off runs or on the seed
  sweep, since none mends the phase.
- The class bound held for a client with a grant in flight was not
  replaced. Doing so needs the bound of a beat before the client's last
  beat has reached its context, or a reservation that a later correction
  may raise, and neither was designed or proved here.
- The one-slot and 4-slot misses of ``make sweep`` (``workload`` 93 of
  100, ``200g`` 99 of 100) were not traced.
