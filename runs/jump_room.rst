Room of a restart jump in the first room stage
==============================================

A client that restarts with a jump, or skips ahead between packets, gets a
new own room, which is far smaller than its window when the client was
disabled or behind for a while. The eligibility took that room into
account only once the jump's beat was in the last room stage. While the
beat was in the first room stage, the check read the room counter, which
still held the room from before the jump. The ``greedy`` phase of a client
enabled again restarting with a jump fails on the RTL of ``61a96f9``::

  counters: deleted 498 inserted 811 underrun 1 dropped 22 protocol 0 late 2
  BENCH FAIL test greedy cycle 19331: restart with a jump: CNT_LATE 2, client 18 had 1 error blocks

Trace
-----

We traced seed 1 of ``greedy`` and ``workload`` on bench builds with
prints in the rate adapter (not part of the repository). They give, each
cycle, every client's eligibility and grant, the client and figures of
both room stages, and for clients 6 and 18 the inputs of their room check.

In ``greedy`` the two-slot client 18 is granted at its restart and, as its
cap of two beats allows, once more while its jump beat is on its way. In
each of the eight turns the jump reaches the first room stage while the
counter reads 24 blocks, the whole window, and the jump leaves 9 to 12 (16
blocks of rounds 4 to 11, less the 4 to 7 blocks kept from the start block
on). Two beats after the jump need 16, so the check passed where the room
did not take them. In seven turns the second beat was already in flight,
and the client was eligible for one cycle without being granted. In the
turn that fails it was granted at cycle 17825, while the jump was in that
stage, and again at 17826, and the last blocks of that beat were written
late.

In ``workload`` we compared the RTL with the first room stage judged on
the jump's room alone (``s2_jump_room`` less ``s2_kept`` plus the block
that a round start in the same cycle adds, as the last stage counts it).
That check differs from the counter's in 17 cycles of the run, all of them
in the same direction. It never held a grant that the counter gave. It
released clients whose counter was below the jump's room, mostly clients
that restart from behind, whose counter reads 0 until the jump reaches it.
The first is client 11 at cycle 7140 (counter 0, room 40), and the first
in the phase of clients at their calendar rate is client 18 at 39318
(counter 0, room 59). The first grant that differs in that phase is at
39321, where client 12 (40 slots, counter 0, room 315) is granted one cycle
before the counter lets it. Client 6 is first granted differently at 39369,
as the order of the other clients has moved by then, and the check never
differs for client 6 itself in that phase.

From there the one-slot clients take the path of run record A behind
one-slot client's last packet in the calendar-rate phase. Client 6 takes
token grants at a fill of 4 (its ``HIGH_WM``), loses its Idle blocks to
deletion, then gets urgent grants that carry no beat, and is marked behind
at cycle 45562. The phase ends with 5 error blocks (clients 6, 7 and 12),
client 7 read behind twice with 95 blocks dropped, client 6 once with 28,
and client 6's dropped tail reported as 34 blocks never sent. ``CNT_LATE``
stays 0, so none of the released grants was written late. The block of a
round start in the same cycle matters little here. The first stage judged
without it differs in one cycle, in which client 7 is not granted either
way, and gives the same grants in every cycle and the same figures.

Mend
----

The mend is in the RTL from ``2559e95`` and was first laid out in
``final_mends_3``. The patch below is the same change against the RTL of
``61a96f9``.

In the first stage the mend checks the beats granted after the jump against the
room that the last stage will hold, and keeps the counter's check beside
it. A grant is therefore held when the jump's room does not take it and is
never released earlier than before. The room is worked out from the
jump's own registers (``jump_ahead``: ``s2_jump_room`` less ``s2_kept``,
at least 0, plus the block of a round start in the same cycle), which
equals ``room_ahead`` whenever the first stage holds a jump. Comparing
``room_ahead`` itself made the path from ``s2_end_fill`` through the
multiplier of ``end_room`` to ``eligible`` the latest of the design in
synthesis. A sequential equivalence check of the rate adapter alone, at
its default parameters, proves both forms equal at every output. The other stages need no change:

- In the writer loop the jump beat is still one of the beats in flight,
  whose number is capped at the beats that a jump's room holds
  (``view_cap``), so the beats from the jump beat on fit.
- In the last room stage the check already takes the room from that stage.
- Skips take the same path as restart jumps (``do_jump``).

Results
-------

Seed 1 and the sweep of seeds 1 to 50, four jobs:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``greedy``
     - ``workload`` phase at calendar rate
     - sweep ``workload``
     - sweep ``200g``
   * - ``61a96f9``
     - CNT_LATE 2, 1 error block
     - 0 error blocks, no behind mark
     - 0 of 50 pass, 21 with error blocks
     - 42 of 50 pass, 2 with error blocks
   * - jump's room alone
     - pass
     - 5 error blocks, 2 clients behind
     - 0 of 50 pass, 23 with error blocks
     - 43 of 50 pass, 1 with error blocks
   * - both checks (kept)
     - pass
     - 0 error blocks, no behind mark
     - 0 of 50 pass, 21 with error blocks
     - 42 of 50 pass, 2 with error blocks

With both checks every sweep run ends exactly as on ``61a96f9``, and the
sweep of the mended RTL on the sweep's own build (``tb/sweep.py`` with
seeds 1 to 50) gives all 100 logs line for line as on ``61a96f9``. The new
check held client 18 in ``greedy`` eight times, once in each turn of the
phase, and in four ``200g`` seeds (4, 5, 25 and 31) it held a client once
each whose jump left 3 to 7 blocks against a beat of eight, where
``61a96f9`` found room. ``CNT_LATE`` is 0 in every sweep run of all three
forms. The jump's room alone differed from the counter's check in 1,024
cycles over the 100 runs, 1,019 of them releases and 5 holds.

The mend is kept in ``runs/jump_room/first_stage_room.diff`` (against the
RTL of ``61a96f9``), and the form with the jump's room alone in
``first_stage_release.diff``.

The bench check with the mend (lock, design and bench, four jobs)
passes 11 of the 12 runs, and every run's log equals that of ``61a96f9``
except ``greedy``, which passes in 19,681 core cycles against 19,331.
``workload`` fails on its R21 measurement alone (client 0 at 1.181 of
1.250 blocks a cycle). The check also fails the pending row of ``greedy``,
under which nothing fails now. The twelve runs simulate 292,321 core
cycles against 291,971 and took 45 s before, 47 s with the ``room_ahead``
form, and 53 s and 45 s in two checks of the kept one. Their logs are the
same, so the spread is the machine's load.

Synthesis at four threads, with the layout estimate of the slowest path:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Rate adapter
     - SLVT
     - Estimate
     - Latest path
   * - ``61a96f9``
     - 128,672
     - 26,204
     - 13.4%
     - -50 ps
     - ``sw_valid`` of the sequencer to ``hit_k2`` of the grant choice
   * - ``room_ahead`` compared
     - 130,206
     - 26,928
     - 14.7%
     - -13 ps
     - ``s2_end_fill`` to ``eligible[6]``
   * - ``jump_ahead`` compared (kept)
     - 128,319
     - 25,940
     - 9.7%
     - -250 ps
     - ``hit_cur`` to ``hit_k2``, both of the grant choice

The kept form has no rate adapter path at the top. Its estimate is worse
on a path of the grant choice, whose RTL is the same in all three. There
synthesis found the clock out of reach and stopped working towards it, so
its netlist has fewer cells and far fewer SLVT cells. The figures of
``61a96f9`` and of the kept form were the same in a second run from the
same sources.

A trial layout of the kept form alone (RTL of ``ab927cd`` with the patch,
eight threads) did not close that path. It gave +22.4 ps at placement,
-12.7 ps after clock tree synthesis and -16.2 ps after the flow's repair,
all from ``hit_cur`` to ``hit_k2``. The path runs through the grant and
the held client into the choice of the second token candidate. With the
held client steering only a last choice between the first two candidates
(run record Grant derivation, Held client as a last choice) the same
trial gave +29.8 ps at placement and +6.3 ps after the flow.

Left out and not run
--------------------

- The release of a client whose counter is below its jump's room is left
  out. It moves the grant order of ``workload``, whose one-slot clients at
  their calendar rate then fail in seed 1 as above (design review R21),
  while the sweep totals move only within their spread.
- In the kept patch's own runs: the flow's equivalence check and the
  whole sign-off run, which came with the layout ``final_mends_3``.
  ``make eco-src`` still applies the second revision's patches, and
  ``make eco-compare`` finds the PCS output of both revisions equal in all
  twelve runs, each with the same verdict.
- The sweeps of the present RTL and of the form with the jump's room
  alone, and the traces, ran on bench builds with prints in the rate
  adapter.
