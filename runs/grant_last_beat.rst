Grant choice by the last beat
=============================

The phase of ``workload`` with ten clients at exactly their calendar rate
in beats of eight fails on the RTL of ``d972dbb``: the 40-slot client
takes 15,320 blocks for 16,882 positions in 5,402 cycles and its source
backs up by 2,978 blocks against a bound of 1,554 (seed 1). We counted
where its tokens go with the grant ledger, tried a change of the grant
choice in eight steps, and kept the best of them as a patch. None passes
``workload``, so the RTL is unchanged.

Where the tokens go
-------------------

The ledger bench (``make grant-ledger``) reads the window of a run from
its ``FIGURE window_start_ns`` and ``window_end_ns`` lines, which only the
first window of ``workload`` prints. For the phase we replaced them in a
copy of the log by its cycles, 41,760 to 47,162, and ran
``tb/grant_ledger.py`` on the copy with ``--focus 12``. The client
numbers are drawn, and the 40-slot client is client 12 in seed 1.

.. list-table:: Bus cycles of the phase, seed 1, ``d972dbb``
   :header-rows: 1

   * - Use of the bus cycle
     - Cycles
     - Blocks a beat
     - Grants without a beat
   * - Owner of the visited position
     - 2,513
     - 6.30
     - 533
   * - Urgent, fill 3
     - 1,154
     - 5.23
     - 399
   * - Token holder
     - 905
     - 5.49
     - 284
   * - Urgent, heavy or fill 2 or less
     - 195
     - 8.00
     - 0
   * - No candidate fits
     - 511
     -
     -
   * - Hold, no grant
     - 124
     -
     -

The sources send only beats of eight, so a grant carries eight blocks or
none. The 29,966 positions of the window need 3,746 full beats, which
leaves 1,656 spare cycles. Grants without a beat took 1,216 cycles and
cycles without a grant 635, 1,851 in all, so the budget does not close.

The 40-slot client sent a full beat on every grant (1,578 as owner or
token holder, 337 urgent), 195 beats short of its need. It lost 1,123 of
its 2,701 tokens at its cap of 7. In the cycles in which it could have
used a grant, another owner went first in 1,142, an urgent client at a
fill of 3 in 866, another token holder in 698, and no candidate fitted in
511. The clients of 4 and 8 slots sit at a fill of 3 or 4 with their
source at exactly their rate, so they are urgent every fourth cycle, and
their sources rarely hold a whole beat then (clients 18 and 11: 197 of
355 and 173 of 326 urgent grants without a beat).

So the cause is the order of the grant choice. Owners, urgent clients at a
fill of 3 and token holders are granted whether or not their source has a
beat, ahead of a client whose every grant carries one, and that client's
tokens are lost at the cap.

The same ledger over the first window of ``workload`` (cycles 8,628 to
28,628) gives client 0 (16 slots) 1,041 tokens lost at its cap of 4, 9.1%
of the cycles without a fitting candidate and 5.7% held, with beats of
7.1 to 7.2 blocks on average.

The rule tried
--------------

Each step was added to the one before and run through the sign-off bench
check (lock, design, bench) with seed 1. The phase column gives the 40-slot
client's blocks for about 16,880 positions and its largest backlog
against its bound.

.. list-table::
   :header-rows: 1
   :widths: 28 20 22 14 16

   * - Step
     - ``workload`` clients 0 and 12 (16 slots), blocks for 24,999
     - Phase, 40-slot client
     - Throughput (Gb/s)
     - Sign-off runs
   * - RTL of ``d972dbb``
     - 23,623 and 23,088
     - 15,320, backlog 2,978 (1,554)
     - 399.27
     - 11 of 12
   * - 1: a token holder at its cap goes before the owners
     - 22,784 and 22,440
     - 15,536, backlog 2,411 (1,135)
     - 394.50
     - 10 of 12 (``200g``)
   * - 2 (instead of 1): a client at a fill of 3 whose last grant carried
       no beat is not urgent again before its next grant
     - 23,623 and 23,088
     - 17,536, backlog 717 (943); a one-slot client behind at the end
     - 399.27
     - 11 of 12
   * - 3: owners and token holders whose last beat was short go after
       those whose last beat was full
     - 24,347 and 24,072
     - 17,464, backlog 715 (819)
     - 403.87
     - 11 of 12
   * - 4: the token candidates are taken from the clients whose last beat
       was full first
     - 24,856 and 24,376
     - 16,960, backlog 109 (343); 3 error blocks of a one-slot client
     - 403.91
     - 11 of 12
   * - 5: such a candidate at its cap goes before the owners
     - 24,624 and 23,880
     - 16,888, backlog 60 (380)
     - 402.41
     - 11 of 12
   * - 6: while a queue is held, the token candidates are taken from the
       clients without a share in it
     - 24,973 and 24,592
     - 16,952, backlog 125 (467); a one-slot client behind at the end
     - 405.47
     - 11 of 12
   * - 7: one-slot clients are left out of the cap's priority
     - 25,000 and 24,832, client 12's backlog 252 (209)
     - 16,904, backlog 76 (482)
     - 406.46
     - 11 of 12
   * - 8: a short last beat also ends the urgency at a fill of 3
     - 24,965 and 24,616
     - 16,872; a one-slot client underruns
     - 404.79
     - 10 of 12 (``200g``)

Step 7, which holds steps 2 to 7, is kept as
``runs/grant_rules/hungry_first.diff`` (``git apply --check`` passes on
``d972dbb``). It passes the phase with seed 1 with no behind mark and no
error block and brings client 0 to its rate, but ``workload`` still fails
on client 12, whose source's backlog reaches 252 blocks against a bound of
209. The twelve runs took 47 s against 42 s on
``d972dbb``.

Seeds 1 to 20 of ``workload`` and ``200g``, run from the bench binaries
of the sign-off checks (``tb/sweep.py --binary``):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``workload`` passing
     - ``200g`` passing
     - Runs with an error block
   * - ``d972dbb``
     - 0
     - 16
     - 2 (``workload`` 15, ``200g`` 10)
   * - Step 4
     - 0
     - 17
     - 4
   * - Step 5
     - 0
     - 18
     - 2
   * - Step 6
     - 0
     - 17
     - 4
   * - Step 7
     - 1
     - 17
     - 4 (``workload`` 7, ``200g`` 2, 18 and 20)

Over seeds 1 to 100 the same way, with each failing run counted by its
first failure:

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passing
     - ``workload``
     - ``200g``
     - Runs with an error block
     - Runs with sent blocks that never left
     - Runs short of a calendar rate
     - Runs over a backlog bound
   * - ``d972dbb``
     - 79 of 200
     - 0
     - 79
     - 3
     - 3
     - 74
     - 41
   * - Step 7
     - 97 of 200
     - 6
     - 91
     - 13
     - 7
     - 7
     - 75

Step 7 brings the big clients to their rate in nearly every seed, and
most of its ``workload`` misses are one-slot clients whose source's backlog
ends one to five blocks over its bound, and 16-slot clients over theirs.
It also loses client data in more runs than the RTL (error blocks, and a
behind client's tail that never left the PCS port). The error blocks of
``200g`` come in the drain at the end of the run, as the one of the RTL
with seed 10 does, and were not traced. Step 7 is therefore not taken.

Not run or not checked
----------------------

- No step was synthesized, and the in-hold filter of step 6 puts the room
  check of the grant cycle in front of the candidate choice, a longer path
  than the RTL has.
- The specification text of the rule is not written.
- ``make eco-src``, ``make eco-compare``, the mutants, coverage and
  gate-level runs were not run, since the RTL is unchanged.
- With a signoff-built binary, ``tb/sweep.py`` reports passing runs as
  ``no BENCH PASS line``, because that binary prints lines of its own after
  the verdict. The counts above are taken from the logs.
