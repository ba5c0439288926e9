Sent blocks that never left the PCS port in peak_writes
=======================================================

On the RTL of ``5871dca`` three of the sixteen ``peak_writes`` runs end
with the bench's end-of-run check::

  400g.3: BENCH FAIL test peak_writes cycle 14229: client 15: 6 sent blocks never left the PCS port, first 03c000709453cf8bd
  400g.6: BENCH FAIL test peak_writes cycle 14289: client 16: 44 sent blocks never left the PCS port, first 040000702f8fa62d5
  200g.2: BENCH FAIL test peak_writes cycle 11828: client 11: 6 sent blocks never left the PCS port, first 0000000000000007a

``CNT_LATE`` is 0 in all three and the write margin check passes in every
bank. Each failing client is a one-slot client of bank 0 (positions 48, 56
and 16), whose write queue it shares with the other one-slot clients of the
run and with client 0.

Trace
-----

We ran the three seeds on a bench build with probes bound into the rate
adapter and every slot bank (not part of the repository). They print each
beat of the client as sampled, the writer loop's decision for it with the
fill, every block of the client that enters a macro and every read of one,
the changes of its behind mark, and each block of the client that the
bench takes from the PCS port. Every non-Idle block carries its client and
a sequence number, so a block can be followed by number.

.. list-table::
   :header-rows: 1

   * - run, client
     - last beat written
     - marked behind
     - error block
     - beats dropped (loop cycle, blocks)
   * - 400g.3, client 15
     - 13128, blocks 444 to 449, fill 3 to 9
     - 13224
     - 13247, round 491
     - 13308 (6)
   * - 400g.6, client 16
     - 13196, blocks 440 to 447, fill 2 to 10
     - 13305
     - 13329, round 498
     - 13309 (8), 13385 (8), 13411 (7), 13459 (4), 13539 (6), 13619 (6), 13702 (5)
   * - 200g.2, client 11
     - 11123, blocks 523 and 524, fill 2 to 4
     - 11158
     - 11183, round 567
     - 11179 (4), 11219 (2)

In each run the client is written normally until the drain after the
limit phase. Its fill then runs down to the Behind rule's bound with no
beat in flight, the client is marked behind, and the reader sends an error
block for the empty entry inside the packet. Every later beat of the
client is dropped in the writer loop with the fill at 0 or 1. These beats
are the rest of the client's last packet, ending with its terminate block
(456, 492 and 530). The drain stops every source at the end of its packet,
so no start block follows, and the client stays behind to the end of the
run. The dropped blocks are exactly the blocks that the bench reports (6,
44 and 6, the first of 200g.2 being an Idle block inside the packet). None
of them entered a macro. Over the whole run the client's 449, 447 and 497
macro writes were each read once, with the block written there, and none
went into an entry that had not yet been read.

No grant of the client was in flight at the round start that marked it
behind, so the exception of the Behind rule for beats granted before that
round start did not apply. The next grant came 80 cycles later in 400g.3,
17 in 200g.2, and one cycle after that round start in 400g.6, whose
dropped beat of blocks 448 to 455 is thus correctly not written. Each
client had been urgent for one to two rounds before the mark with no
grant.

The RTL of ``2c87647``, before the grant order changed, failed only 200G
seed 7 this way (client 13, 44 blocks), and the same probes show the same
steps there. Client 13 (position 32) was last written at cycle 10992 (fill
3 to 8), was marked behind at 11088 with no grant in flight, sent an error
block at 11112 (round 563), and had its next 16 beats dropped from 11123
to 11603, blocks 522 to 566 with the terminate block last. So under
both grant orders the failure is the same dropped tail, in other seeds.

The counters account for the dropped blocks. With ``+lenient`` the four
runs go on to the rest of the end-of-run checks, and the only failure
left is the one above. The block sum (sent less deleted and dropped,
plus inserted, equals delivered) holds, ``CNT_DROPPED`` is at least the drops that the bench
found, and ``CNT_UNDERRUN`` equals the error blocks seen::

  400g.3: counters: deleted 300 inserted 5468 underrun 6 dropped 108 protocol 0 late 0
  400g.6: counters: deleted 366 inserted 5962 underrun 5 dropped 178 protocol 0 late 0
  200g.2: counters: deleted 29 inserted 1729 underrun 3 dropped 154 protocol 0 late 0
  200g.7 of 2c87647: counters: deleted 18 inserted 3041 underrun 11 dropped 351 protocol 0 late 0

Cause
-----

The blocks were dropped by the Behind rule and counted, as the interface
specification asks (section Client bus). No block was written and
overwritten, none was written into a round that the reader had passed,
and none was lost unwritten. The failure is in the bench's accounting.
The scoreboard takes a behind client's missing blocks as dropped only
while it searches for a start block that it receives later. The
specification drops a behind client's blocks up to its next start block,
so a source that stops before sending one leaves the whole tail dropped,
and the end-of-run check took that tail as never sent.

The run allows behind marks. Bank 0's write queue serves client 0 and
nine one-slot clients at 400G (four at 200G), more than the three (two at
200G) whose urgent turns the specification says can fall into step, and
the PCS is held beyond its 64-cycle average in the limit phase. These
marks, though, came in the drain at the average request rate (see Not
checked).

Bench change
------------

A change of the bench takes, at the end of a run, the blocks of a
client still behind that never left the PCS port as dropped, up to its
next start block, before it looks for blocks that never left. It is kept
as ``runs/peak_write_loss/drop_tail.diff`` (against the bench of
``d82366e``). The whole sign-off run of ``5871dca`` was made without it,
and the bench takes it from the batch that follows. Those drops then count
in the bench's own drop total, which ``CNT_DROPPED`` must reach, and the
block sum against the counters is unchanged. A start block that never
left, or any block after it, still fails the run.

.. list-table::
   :header-rows: 1

   * - ``make peak-writes``, seeds 1 to 8
     - bench of ``5871dca``
     - bench with the change
   * - 400G
     - 6 of 8 pass (seeds 3 and 6 fail)
     - 8 of 8 pass
   * - 200G
     - 7 of 8 pass (seed 2 fails)
     - 8 of 8 pass
   * - closest write before its read
     - 5 cycles at 400G, 1 at 200G
     - the same

To see that the check still catches a loss, we added blocks to the sent
stream of 400g.3 at the end of the run in a bench build of our own (not
committed):

.. list-table::
   :header-rows: 1

   * - blocks added
     - result
   * - three data blocks after the dropped tail of client 15 (behind)
     - fails, blocks do not add up (sent 38189 - deleted 300 - dropped 108 + inserted 5468 != delivered 43246)
   * - a start block and two data blocks, client 15 (behind)
     - fails, client 15: 3 sent blocks never left the PCS port
   * - a start block and two data blocks, client 1 (not behind)
     - fails, client 1: 3 sent blocks never left the PCS port
   * - three data blocks, client 1 (not behind)
     - fails, client 1: 3 sent blocks never left the PCS port

Not checked
-----------

- The RTL was not changed, so no synthesis was run.
- The twelve runs of the bench item pass with the change and without it
  (12 of 12 each, about 45 s, run one by one on the ``peak_writes`` build
  with the write margin check bound in). The sign-off bench check, the
  sweep and ``make signoff`` were not run with the change, so the six
  ``workload`` seeds of the sweep that end the same way were not seen to
  pass.
- The behind marks come in the drain, 1,700 to 1,800 cycles after the
  limit phase, at the average request rate. Why each client got no grant
  while it was urgent, and whether the grant order's bound for an urgent client
  with a fill of 2 or less was kept there, was not traced. Only the
  failing client was probed, so the other clients of bank 0 that were
  urgent at the same time are not known. This belongs to the grant choice
  (design review R21).
