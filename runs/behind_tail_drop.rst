A behind one-slot client's last packet in the calendar-rate phase
=================================================================

Since the hold for a behind heavy client (``ce8adaa``) the sweep fails
3 of 100 ``workload`` seeds at the end of the phase of clients at their
calendar rate in whole beats::

  seed 10: BENCH FAIL test workload cycle 48293: client 0: 52 sent blocks never left the PCS port, first 000003a06f4134979
  seed 43: BENCH FAIL test workload cycle 49723: client 7: 37 sent blocks never left the PCS port, first 01c0039da62df8c85
  seed 47: BENCH FAIL test workload cycle 48653: client 21: 50 sent blocks never left the PCS port, first 054003aabe0e358d9

Each is a one-slot client (``LOW_WM`` 3, ``HIGH_WM`` 4) that was marked
behind in the phase, and ``CNT_LATE`` stays 0.

Trace
-----

We traced seed 10 on a bench build with probes bound into the rate
adapter, the grant choice and every slot bank (the probes are not part of
the repository). They print each grant of the client with its kind, each
beat of the client in the writer loop with its fill and action, the
changes of its behind mark, every write into the client's slot and every
write into a full entry of any slot.

Client 0 of seed 10, cycles from the start of the run:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 46215
     - grant by token (tokens at the cap of 2)
   * - 46219
     - beat at fill 4, the ``HIGH_WM``: 4 Idle blocks deleted, fill 8
   * - 46276 to 46301
     - five urgent grants, no beat (the source has fewer than eight blocks)
   * - 46302, 46323
     - marked behind at fill 1, underrun inside a packet (error block)
   * - 46341 to 46536
     - three beats of the rest of that packet dropped
   * - 46645
     - beat with its start block in lane 7: restart at the jump round
       (fill 4), one block kept, seven dropped, fill 5
   * - 46674 to 46695
     - four urgent grants, no beat
   * - 46696, 46719
     - marked behind at fill 1, underrun inside the new packet
   * - 46758 to 47361
     - eight beats, 52 blocks, all dropped with the client behind
       (``CNT_DROPPED``); no start block among them

The 52 blocks of the failure are exactly these eight beats. They were
granted, taken and dropped by the writer loop under the Behind rule, so
none of them was ever written into the slot buffer. The source stops at
the end of that packet in the drain after the phase, so no start block
follows. No write into a full entry occurred in any bank, and no write
was late. Seeds 43 and 47 show the same: a beat taken at fill 4 loses its
Idle blocks (three in each, at cycles 47143 and 46935), the fill runs out inside a
packet before the next whole beat, and after one or two restarts that keep
only one block the client is behind for the rest of its last packet (37
and 50 blocks dropped).

Cause
-----

The blocks are dropped as the interface specification's Behind rule
asks, and counted. The failure comes from two things together:

- A one-slot client whose source sends whole beats at exactly its
  calendar rate gets a beat only every eight rounds. A token grant at its
  cap takes a beat at fill 4, and the Deletion rule removes its Idle
  blocks. The fill then falls to the behind mark before the next whole
  beat, inside a packet. A restart lands at ``LOW_WM + 1`` rounds and keeps
  only the blocks from its start block on, so a start block late in a beat
  (lane 5 to 7) leaves too little for the next eight rounds, and the client
  underruns again. This is the open miss of the calendar-rate phase (design
  review R21), which already fails these seeds on their behind marks.
- The testbench finds a behind client's drops only by searching up to a
  start block that it receives later. A client that is still behind when
  its source stops has its dropped tail reported as never sent, although
  the Behind rule drops it and ``CNT_DROPPED`` counts it.

The hold of ``ce8adaa`` is not the cause. In seed 10 none of the client's
grants after 46200 was a held one. With the grant choice before the hold
(``rtl/fxs_reserve.sv`` of ``ce8adaa~1``, all else at ``d3fe61b``) the
earlier phases take other turns, the clients of the phase get other roles
(client 0 of seed 10 has 2 slots there), and the same failure shows in
other seeds:

.. list-table::
   :header-rows: 1

   * - ``workload`` seeds 1 to 100
     - grant choice before the hold
     - with the hold (``d3fe61b``)
   * - runs passing
     - 0
     - 0
   * - a behind client's blocks never left
     - 3 (seeds 24, 50, 83)
     - 3 (seeds 10, 43, 47)
   * - runs with behind marks in the calendar-rate phase
     - 50
     - 51
   * - writes into a full slot buffer entry
     - 0
     - not checked beyond seeds 10, 43, 47 (0)

Seed 50 of the earlier grant choice follows the same steps: a restart
with its start block in lane 5 keeps three blocks at fill 7, urgent grants
carry no beat, the client is behind at fill 1, underruns, and its last 29
blocks are dropped with no start block after them.

To check that nothing else is missing, we ran the three seeds once more
on a probe build whose end-of-run check first takes a behind client's
unsent blocks up to its next start block as dropped (not committed)::

  seed 10: PROBE client 0: 52 blocks of its tail taken as dropped
  seed 43: PROBE client 7: 37 blocks of its tail taken as dropped
  seed 47: PROBE client 21: 50 blocks of its tail taken as dropped

The block sum against the counters (sent less deleted and dropped, plus
inserted, equals delivered) and the ``CNT_DROPPED`` bound then pass, and
each run ends on a failure kind it had already: client 9 (16 slots) at
1.184 blocks a cycle in seed 10, client 8 (1 slot) with a backlog of 18
over its bound of 16 in seed 43, client 19 (16 slots) at 1.179 in seed 47.

No change was made to the RTL, since nothing in it loses a block here.
Mending the behind marks is the work on the calendar-rate phase. The
end-of-run change of the probe would make the bench match the Behind
rule, but it changes a check and is left to be decided.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check, RTL of ``d3fe61b``
     - result
   * - bench check (lock, design, bench), 4 jobs
     - 15 of 16 bench items pass, ``workload`` open on R21 (client 0, 16
       slots, 1.181 of 1.250 blocks a cycle)
   * - sweep, ``workload`` and ``200g``, seeds 1 to 30
     - 25 of 60 pass

First failure of each failing sweep run:

.. list-table::
   :header-rows: 1

   * - kind
     - ``workload``
     - ``200g``
   * - big client short of its calendar rate (R21)
     - 19
     - 0
   * - source backlog over its bound
     - 9
     - 3
   * - error block
     - 1
     - 2
   * - a behind client's blocks never left
     - 1 (seed 10)
     - 0

Not checked
-----------

- The ``peak_writes`` failure at 400G seed 2 (a one-slot client
  underruns in its last packet in the drain, 21 blocks never left) looks
  the same but was not traced.
- With no RTL change, no synthesis was run and the sweep was not repeated.
