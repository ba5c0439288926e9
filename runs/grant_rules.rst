Grant rules: five attempts at R21 and R22
=========================================

The ``workload`` and ``200g`` runs fail on the frozen RTL (design review R21
and R22). We made four changes of the grant rules and of the write queues,
each from a measured cause, and ran each on the bench, then a fifth on top
of the first. None passes both
runs, so the RTL stays as frozen at ``e83d5a4`` and both cases stay open.
The patches are kept in ``runs/grant_rules/`` and apply to commit
``2be339a``.

What fails
----------

A trace of ``200g`` with seed 3 and of ``workload`` with seed 1 showed that
no permitted block is lost, late or misplaced. ``CNT_LATE`` stays at 0.
Each empty position is a block that the behind rule dropped on purpose:

- In ``200g`` client 0 (8 slots in calendar B) had jumped to ``LOW_WM + 1``
  rounds after an insertion and stayed between 2 and 4 rounds, because a
  rate-locked source never raises its fill again. One pointer offer was
  lost in the cycle after a starving client's grant, where the bar of the
  RTL ends a cycle late (R22). The next round start found the fill at one
  round, the client was marked behind, and its next beat was dropped up to
  the start block.
- In ``workload`` client 4 (8 slots) lost about 26% of its pointer offers
  over 460 cycles to the starvation bars of the small clients and to
  urgent small clients ahead of it. Every beat it sent was full and its
  source's backlog grew to 25 blocks, so the grants, not the source, held
  it back. Its fill fell from 5 rounds to 2 and a whole beat was dropped.

The shortfall is steady, not a burst. In ``workload`` with seed 1 on the
frozen RTL, client 0 (16 slots) had 1.18 blocks a cycle accepted between
cycles 18,000 and 27,000 against the 1.25 of its calendar rate, and its
source's backlog grew from 13 to 684 blocks. The rate adapter fills the
gap with inserted Idle blocks whenever a beat begins between packets, so
the fill stays near ``LOW_WM`` until a packet outlasts it. The throughput
figure of the run counts those Idle blocks, so it does not show the
shortfall.

Counting the pointer offers of ``workload`` (seed 1, 20,000-cycle window)
gives where the grants of the big clients go:

.. list-table::
   :header-rows: 1

   * - Offers
     - Client 0 (16 slots)
     - Client 1 (16 slots)
     - Client 4 (8 slots)
   * - Pointer offers
     - 4,000
     - 4,000
     - 2,000
   * - Granted at once
     - 1,869
     - 1,760
     - 835
   * - Barred by a starving client
     - 527
     - 474
     - 248
   * - Refused for room, then a second chance
     - 555
     - 689
     - 416
   * - Taken by an urgent small client, then a second chance
     - 1,049
     - 1,075
     - 501
   * - Grants in all, blocks in all
     - 3,179, 24,212
     - 3,182, 24,241
     - 1,628, 12,418

Each 16-slot client needs about 25,000 blocks in the window. A bar lasts
3.2 cycles on average and one starts every 16.5 cycles. At the small
clients' own positions the bank's queue bound was 1 or less at about a
quarter of the offers, and a one-slot beat of eight blocks fits only then.
So the binding limit is the room of one write queue for a small client's
full beat. The bus itself has cycles to spare (3,986 cycles of the window
carry no grant).

Attempts
--------

Each patch was applied to ``2be339a`` and the bench was built with the
compiled simulator. The figures are the empty positions of ``workload`` and
the error blocks (client and count) of ``200g`` for seeds 1 to 6. The other
ten runs pass in every attempt.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - ``workload``, seeds 1 to 6
     - ``200g``, seeds 1 to 6
   * - Frozen (``2be339a``)
     - 28, 12, 3, 7, 4, 10
     - c4:1, c4:1, c0:1, pass, c0:2, c1:1
   * - A: kept grants for big clients (``kept_grants.diff``)
     - 1, 5, 2, 4, 2, 27
     - pass, pass, pass, c4:1, c0:1, c5:1
   * - B: deferral queue of six (``deferral_queue.diff``)
     - 3, 8, pass, pass, 2, pass
     - pass, pass, c5:1, pass, c0:1, c5:2
   * - C: bar by the specification, second chances kept (``bar_and_second_chance.diff``)
     - 12, 9, 10, 7, 8, 15
     - c4:2, c4:1, c0:1, c5:1, c0:1, c1:1
   * - D: write queues of twelve (``queue_depth_12.diff``)
     - 3, 3, 5, 7, 2, 1
     - c5:1, c0:1, c0:3, c5:2, c0:3, c1:1
   * - D with A
     - 5, 1, 1, 4, pass, 7
     - c5:1, c0:1, c0:1, c0:1, c0:1, c1:1
   * - D with B
     - 10, 4, 10, 3, pass, 4
     - c5:2, pass, c0:1, pass, c0:1, pass
   * - D with C
     - 15, 4, 3, 4, 6, 2
     - c5:3, ``CNT_DROPPED`` 1 too many, c0:1, c0:1, c0:1, pass
   * - E: A with an elastic grant for hungry big clients (``elastic_grants.diff``)
     - 1, pass, pass, 2, 2, 4
     - c0:1, pass, c5:1, c4:1, c0:1, c5:1

- **A** keeps a big client's offer that a bar takes, or that a full
  second-chance pair pushes out, as a token (at most two), offered through
  the registered round robin after the urgent small clients. The bar
  follows the specification's timing, and the starving client is the round
  robin's candidate in the cycle it is chosen.
- **B** replaces the two second chances by a queue of six client numbers,
  into which barred big offers go too, served oldest first ahead of the
  pointer's owner. Its mean occupancy was 3.1, and 1,170 offers were still
  dropped on a full queue in seed 1, because a refused or barred head holds
  up the entries behind it.
- **C** starts the bar the cycle after the starving client is chosen and
  ends it with its grant, grants the round robin whenever no other
  candidate fits, keeps barred big offers as second chances and gives the
  newer second chance its own room check. All twelve small clients then
  carry traffic in ``workload`` (6 to 9 on the frozen RTL), so its load is
  heavier than before.
- **D** deepens each write queue from 8 to 12 entries, so that a one-slot
  beat fits at a queue bound of 5 or less. It adds 32 queue entries, and
  the longer queue wait has not been held against the behind margin of the
  plan.
- **E** adds to A a fifth registered candidate: a round robin among the big
  clients that are eligible and urgent (fill of three rounds or less), those
  at two rounds or less first, leaving out the owner of the coming pointer
  position. It has its own room check beside the others and is granted only
  in a cycle in which no other candidate is. Client 0 of ``workload`` (seed
  1) then had 1.249 blocks a cycle accepted between cycles 18,000 and 27,000
  and its backlog stayed between 5 and 23 blocks, so the steady shortfall
  is gone. Over seeds 1 to 12 five ``workload`` runs pass and the other
  seven leave 1 to 4 empty positions, but ``200g`` fails in 8 of 12 seeds,
  where A alone passed seeds 1 to 3. Its specification text is not written
  (the patch holds A's).

Misses of E
-----------

A trace of E's ``200g`` misses found three chains, each ending in the behind
rule two to four cycles before a granted beat would have landed:

- Seed 3, client 5 (one slot in calendar A, five in B): an urgent small
  client defers to a small client's own position, but when a second chance
  then takes the cycle, neither gets it. A 16-cycle gap followed. Letting
  the urgent client defer only when that owner fits and no second chance
  is ready raised the passing ``200g`` seeds of 1 to 12 from 4 to 10, and
  ``workload`` from 5 to 6 (a knob in a bench exploration, not a patch
  here; not synthesized, and the other ten runs were not run with it).
- Seed 1, client 5 (one slot, sharing bank 4 with client 4): the two
  one-slot clients produce at the same rate, and each full beat needs the
  queue nearly empty. From urgent to behind is about two rounds, which at
  200G is close to the 12 to 16 cycles of the starvation age.
- Seeds 1 and 5, client 0 at the calendar switch, where it goes from 16
  slots to 8: it had enough grants and almost no blocks waiting. Its fill
  of about four rounds in calendar A becomes about two in calendar B,
  because the bench's source moves to the new rate six rounds before the
  switch. No grant rule removes this. A change of the insertion rule for a
  client whose slots shrink at a scheduled switch, or a review of the
  bench's source lead, is the next step.

The bench's ``expect_no_underrun`` names only the first client with error
blocks, so a run's summary can hide others (client 5 in seed 1).

Not taken
---------

No attempt passes both runs for every seed, and several move the misses
from one run to the other. E comes closest in ``workload`` and is the
starting point for further work, with the cause of its ``200g`` misses
(error blocks of clients 0, 4 and 5 around a calendar switch and of the
one-slot clients) still to be found. None was synthesized, so their timing is not
known. The frozen RTL stays. Both cases stay open in the design review and
in the pending list, with the frozen RTL's figures.

We also raised the landing round of an insertion to ``LOW_WM + 2`` and
``LOW_WM + 3``, allowed an insertion after a terminate inside a beat, and,
for comparison only, gave the big clients a ``LOW_WM`` of 4 and 5 in the
bench. Only the higher ``LOW_WM`` helped (with attempt A and ``LOW_WM`` 5,
7 of 24 seeds of ``workload`` passed). A higher fill hides the shortfall for
longer but does not remove it, so none of these is taken either.

Not checked: the patches were not synthesized or placed, the mutants and
coverage checks were not run on them, and ``200g`` and ``workload`` were run
only for seeds 1 to 6. In ``workload`` seed 1 of the frozen RTL, run with the
bench's ``+lenient`` switch so that it reaches its end, ``CNT_DROPPED`` reads
584 where the bench expects 583. A trace found the bench at fault: client 1
was marked behind between packets after a lost grant, and the RTL dropped
and counted the Idle block before its start block, as the Behind rule of
the specification says, where the bench booked it as delivered.
