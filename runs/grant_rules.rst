Grant rules: attempts at R21 and R22
====================================

The ``workload`` and ``200g`` runs fail on the frozen RTL (design review R21
and R22). We made four changes of the grant rules and of the write queues,
each from a measured cause, and ran each on the bench, then a fifth on top
of the first, and later two more on top of the fifth. None passes both
runs. An eighth, H, which adds to G a change of the Behind rule for beats
in flight, passes every sign-off run and was taken into the RTL at commit
``2e6ecef``, with the bench's source lead at a switch set by the
specification (R23). ``workload`` still fails in 4 of 36 seeds.
The patches are kept in ``runs/grant_rules/``. Those of attempts A to E
apply to commit ``2be339a``, and those of F and G as the section on them
says.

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

The bench's ``expect_no_underrun`` named only the first client with error
blocks, so a run's summary could hide others (client 5 in seed 1). It names
every one from commit ``fe575f7``.

Attempts F and G
----------------

F is E with the leak of the first chain above closed: an urgent small
client waits for a small pointer owner only when that owner is granted,
that is when it fits and no second chance takes the cycle
(``owner_wait.diff``, which applies to commit ``fa60343`` and holds E's
RTL as well). G adds to F one change of the grant order
(``relaxed_order.diff``, which applies on top of F). A hungry big client
goes ahead of a big pointer owner or second chance that writes five rounds
ahead of the reader or more. That owner keeps its turn as a second chance
and has two rounds of slack before it is urgent itself. Small owners keep
their turns. Neither has specification text yet, and neither was
synthesized except F, whose placed setup slack was +18.2 ps against +34.4
ps of the frozen RTL (flow through placement of a copy, not recorded in
``runs/runs.csv``).

Each was run for seeds 1 to 36. The figures are the seeds that fail.
``+lead=4`` is an exploration switch of the bench that moves the source's
lead at a calendar switch from six rounds to four (see the section on the
calendar switch below); it is not in the committed bench.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - RTL
     - ``workload``
     - ``200g``
     - ``200g`` with a lead of four
   * - F
     - 22 of 36, of 1 to 12: 1, 2, 5, 8, 10, 11
     - 10 of 36, of 1 to 12: 1, 5
     - 6 of 36, of 1 to 12: 1
   * - G
     - 11 of 36, of 1 to 12: 5, 7, 9, 10
     - 10 of 36, of 1 to 12: 1, 4, 5, 6
     - 5 of 36, of 1 to 12: 7

Every failing ``workload`` run of F left one or two error blocks, and the
other ten sign-off runs passed with F and with G. With G, ``workload``
seed 9 and ``200g`` seed 31 fail only on ``CNT_DROPPED`` (1 where the bench
expects 0), which was not traced.

Traces of F's misses
~~~~~~~~~~~~~~~~~~~~

Each error block of F in ``workload`` seeds 1, 2, 5, 8, 10 and 11 and in
``200g`` seeds 1 and 5 was traced to its cause:

- The big clients (seeds 2, 5, 8, 10 and 11, clients 0, 3, 4 and 5) each
  had grants just under their calendar rate for 300 to 500 cycles, a source
  backlog of 20 to 50 blocks and a fill that fell from 5 or 6 rounds to 3.
  Once urgent, each got too few grants in the 25 cycles before its fill
  reached 2. The hungry grant fitted in many of those cycles but went to
  big pointer owners that were not urgent, because E grants it only in a
  cycle in which no other client is granted. Bars of starving one-slot
  clients took further offers, and a full queue 3 refused client 3, whose
  calendar puts four blocks of a beat into that queue.
- In every one of those cases a beat of the client had been granted 2 to 4
  cycles before the round start that marked it behind, and was still on its
  way to the rate adapter. The Behind rule does not count a beat in flight.
- The kept grants of the big clients sat at their cap of two in nearly
  every traced cycle. The RTL offers them only when no pointer owner or
  second chance is askable, which is rare with every position assigned, so
  an offer that a bar takes is still lost in effect.
- Client 1 of seed 1 (16 slots) lost every pointer offer for 24 cycles to
  six starving small clients in a row, each of which bars it because it
  shares every bank.
- The one-slot clients (client 17 of ``workload`` seed 1, client 5 of
  ``200g`` seed 1) become urgent with a bank-mate's full beat just queued,
  wait behind other starving one-slot clients, and are granted one or two
  cycles after the round start that marks them behind.
- Client 0 of ``200g`` (16 slots in calendar A, 8 in B) underruns at the
  calendar switch in seeds 1 and 5 with a backlog of 0 or 1 block, so its
  grants were not the limit. See the next section.

Probes
~~~~~~

These were run to find where the margin lies. None is a candidate.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Probe
     - Result
   * - F with write queues of twelve (D)
     - ``workload`` fails 9 of seeds 1 to 12, ``200g`` with a lead of four
       fails 7 of 12. Worse than F.
   * - F with ``LOW_WM`` 4 or 5 for every client of ``workload``
     - 4 and 2 of seeds 1 to 16 fail. Both values exceed the ``HIGH_WM``
       that the bench allows a one-slot client (at most 4), so this is not a
       valid setting for those clients. One run with ``LOW_WM`` 4 locked
       client 17 out. A higher fill hides misses but does not remove them.
   * - F with the hungry grant given beside a big client's grant, two
       clients ready in a cycle
     - Every run stops on the assertion of the reservation's correction in
       ``fxs_reserve``, which assumes one granted client a cycle outside a
       switch.
   * - Big clients at a fill of 3 or less exempt from the bar
     - ``workload`` fails 4 of seeds 1 to 12, ``200g`` 4. The misses move to
       the one-slot clients.
   * - Kept grants of big clients spent whenever the owner and the second
       chance do not fit
     - ``workload`` fails 8 of 12, ``200g`` 3. More misses of big clients.
   * - Hungry client at a fill of 2 or less ahead of the pointer owner
     - ``workload`` fails 8 of 12, ``200g`` 3.

Calendar switch and the source's lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's source follows the calendar of the round six rounds ahead of
the reader (``source_lead``), so that its production follows a switch
before its client's writes reach round R. The specification says only that
the scheduler delivers each client at its source rate, and that a client
writes its rounds before R with the old calendar and R and later with the
new one. It does not say when a client's source rate changes. A source that
changes when its writes cross R keeps its fill, which is a lead equal to
the fill. A client that writes about four rounds ahead (the landing round
of an insertion) and loses half its slots at the switch then drops by two
rounds with a lead of six, to a fill of about two, and one grant's jitter
marks it behind. With a lead of four, ``200g`` seed 5 passes on F. No
single lead suits every client, because a lead above the fill starves a
client whose slots shrink and one below it starves a client whose slots
grow, and no register shows the fill to a scheduler. This is a gap of the
specification, listed as R23 in the design review. The specification now
states that a scheduler changes the rate as the writes reach R, ``LOW_WM +
1`` rounds before R for a client at the landing round, and what an earlier
or later change costs. The bench's lead is four rounds from commit
``5edb5d8``.

Attempt H: beats in flight at the behind mark
---------------------------------------------

Every traced miss of the big clients ended at a round start that found a
fill of 2 inside a packet and marked the client behind, while a beat of
that client granted 2 to 4 cycles before was still on its way to the rate
adapter. H lets such a beat be written: at a round start a client with a
fill of 2 and a grant in flight (granted in the last three cycles, beat
not yet in the rate adapter) is not marked behind, and a count of three
cycles starts. A beat that arrives while the count runs is written, and
the client is marked behind if the last such beat leaves its next write
still in the round after the reader's, or when the count ends with the
fill still short. The grant decision is not touched.

H was run for seeds 1 to 36 together with G, first with the bench's lead
of six rounds at a switch and then with the lead of ``LOW_WM + 1`` rounds
that the specification's switch rule now gives (R23). The figures are the
seeds that fail. ``CNT_LATE`` stayed at 0 in every run, also with
``+lenient`` in the failing ones.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Variant
     - ``workload``
     - ``200g``, lead of six
     - ``200g``, lead of four
   * - G alone
     - 11
     - 10
     - 5
   * - H: grants of the three cycles before the round start count
     - 4: 7, 9, 16, 27
     - 2: 5, 23
     - none
   * - H without the grant of the cycle just before
     - 4
     - 5
     - 1
   * - H with only the grant whose beat is due in the input register
     - 7
     - 5
     - 2
   * - H with only the beat at the round start itself
     - 8
     - 8
     - 3

The twelve sign-off runs pass with H, both with the old lead and with the
new one. The four ``workload`` misses left are each one error block of an
8-slot client (client 3 in seeds 7, 9 and 27, client 4 in seed 16), 28 to
44 cycles after its last grant, with no beat in flight. Client 3's
calendar puts four blocks of each beat into queue 3, so its beats need that
queue at four entries or less. These stay open under R21.

The count spends one to three cycles of a write's margin against the
reader. A grant in cycle n reaches the rate adapter's loop in n + 4, the
write queue in n + 8, and the macro after a queue wait of up to seven
cycles. The first slot of the round after a round start is read 11 cycles
after it at the earliest at 400G and 6 at 200G when the PCS asks for eight
blocks every cycle. Without H a write is then in time after a queue wait of
up to six cycles at 400G and one at 200G, and with H these fall by one to
three cycles, where a full queue waits seven. So ``CNT_LATE`` is not shown
impossible at a sustained peak (design review R24). In the runs,
no write near the reader landed closer than 5 cycles before its read in
``200g`` and 10 in ``workload`` under H, and the closest of all writes was
2 cycles, in ``200g`` without H.

Outcome
-------

Attempts A to G do not pass both runs for every seed, and several move
the misses from one run to the other. H, which holds E, F and G, passes
every sign-off run and ``200g`` for seeds 1 to 36, and ``workload`` for 32
of them. It is the RTL from commit ``2e6ecef``, and the specification
states its rules. A to G were not synthesized.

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

Wide clients at their calendar rate (R21, cases A and C)
--------------------------------------------------------

A 19-slot client whose source always has a full beat gets about 90% of
its calendar rate and underruns (case A), and with sources 0 to 100 ppm
above their rate the same slot mix loses up to 26 Gb/s to that client
(case C). We counted the grant choice before changing it. The counts come
from a bench change that is not committed: case A as the specification's
R21 entry gives it (calendar A, every position assigned, every source
greedy with full beats and packets of up to 40 blocks, ``LOW_WM`` 3,
``HIGH_WM`` 8 or 4 for one slot, the PCS at 6.25 blocks a cycle), and
case C as the same positions shuffled with the bench seed (so the wide
client is client 4 with 19 slots, not the 20-slot client of the first
report), each source at its rate plus 0 to 100 ppm and sending only full
beats. The window opens 3,000 cycles after the first request. The grant
ledger and a monitor of each client's fill against its ``HIGH_WM`` in the
rate adapter were bound in for these runs only.

Case A over 20,000 cycles on commit ``e1f13aa``: client 4 is granted
3,335 beats against the 3,711 of its rate, 5 of its blocks go out as
error blocks, and 399.2 Gb/s leave the PCS port. The bus carries 15,275
grants against 15,625 full beats needed:

.. list-table::
   :header-rows: 1

   * - Use of the bus cycle
     - Cycles
   * - token holder granted
     - 5,537
   * - owner granted
     - 4,047
   * - urgent, heavy
     - 3,218
   * - hold in effect, no grant
     - 2,976
   * - no candidate fits
     - 1,749
   * - urgent, fill of 3
     - 1,705
   * - urgent, fill of 2 or less
     - 768

Each hypothesis was checked on those runs:

- Grants at or above ``HIGH_WM``. 1,825 grants were made to clients whose
  fill was at or above their ``HIGH_WM``, and 1,114 Idle blocks were
  deleted, so such grants exceed client 4's shortfall of 376 beats. But
  client 4 fitted and was not granted in 4,048 cycles, and only 323 of
  those went to a client at or above its ``HIGH_WM``. 2,627 went to
  clients below it (685 to client 8 and 495 to client 21, the two 11-slot
  clients, both short of their rate too), and in 1,097 a hold left the
  cycle unused.
- Holds. A hold was in effect in 5,719 cycles: 1,653 for client 8, whose
  beat puts five blocks or more into queue 0, 2,773 for the eleven
  one-slot clients together and 512 for client 19. Client 4 has a share
  in every queue, so every hold keeps it out. In 2,785 of the 2,976 held
  cycles without a grant some ready client had no share in the held
  queues, and in 1,591 of them such a client was among the candidates.
- Case C, seed 4 (385.9 Gb/s, client 4 granted 8,735 beats against
  11,132, 103 error blocks, 2,323 blocks dropped, a source backlog of
  20,405 blocks). Client 4 is behind in only 3,141 of 59,999 cycles (114
  stretches) and urgent, at a fill of 3 or less, in 45,916. It fits at
  16,013 of its 40,832 candidacies. As the first urgent candidate it does
  not fit 3,588 times at a fill of 3, where no hold is taken, and 3,307
  times at a fill of 2. Of the 5,084 grants at or above ``HIGH_WM`` only
  537 fell in a cycle in which client 4 fitted. So the collapse is an
  urgent wide client that rarely fits, not a behind one.

Attempts
~~~~~~~~

Each patch applies to commit ``e1f13aa``. The figures are client 4's
beats against its need and the error blocks of all clients, case A over
20,000 cycles and case C over 60,000 cycles for seeds 1 to 4.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - RTL
     - Case A
     - Case C, seeds 1 to 4 (Gb/s, client 4 beats of 11,132, error blocks)
   * - ``e1f13aa``
     - 3,335 of 3,710, 6
     - 406.2, 10,614, 16; 405.9, 10,575, 18; 395.9, 9,594, 68;
       385.9, 8,735, 131
   * - 1: owners and token holders at or above ``HIGH_WM`` pass over
       (``high_fill_pass.diff``)
     - 3,350, 4
     - 407.1, 10,739, 19; 406.5, 10,608, 14; 398.8, 9,791, 35;
       387.3, 8,796, 112
   * - 2: hold for every first urgent candidate that does not fit
       (``hold_every_urgent.diff``)
     - 3,285, 5
     - 405.3, 10,554, 15; 405.4, 10,534, 25; 396.1, 9,586, 51;
       382.0, 8,526, 138
   * - 3: token holders with a share in a held queue chosen last
       (``hold_aware_tokens.diff``)
     - 3,458, 3
     - 406.4, 10,712, 34; 405.7, 10,599, 30; 400.0, 9,892, 32;
       389.0, 8,906, 104

- **1** brings a registered flag from the rate adapter, set while a
  client that is not behind has a fill at or above its ``HIGH_WM``, and
  passes over an owner or token holder candidate with the flag while a
  candidate without it fits. The bus still carries 15,266 grants in case
  A and loses 4,734 cycles to holds and to candidates that do not fit, as
  before. The grants move between clients, but client 4 gains only 15
  beats, so this rule is not taken.
- **2** takes the hold also for an urgent client at a fill of 3 that is
  not heavy. Client 4 then holds every queue while it waits, the held
  cycles rise from 5,719 to 6,140 in case A, and every figure is worse.
- **3** registers, beside the room check of the token holders, whether a
  client has a share in a queue held in this cycle, and chooses such
  token holders after the others in the next cycle, since a hold usually
  lasts into it. The room stays out of the candidate choice, which reads
  only the register. In case A the held cycles without a grant fall from
  2,976 to 2,366 and 404.1 Gb/s leave the port, and client 4 gains 123
  beats. In case C the throughput rises in all four seeds, but seeds 1
  and 2 lose more blocks than the committed RTL (34 and 30 error blocks
  against 16 and 18, over more clients), so it is not taken either. The
  sweep of seeds 1 to 25 confirms this: 32 of 50 runs pass (``workload``
  9, ``200g`` 23) against 34 on ``e1f13aa``, and five runs stop on an
  error block (``workload`` seeds 6, 9, 14 and 20, ``200g`` seed 19)
  against two (``workload`` seeds 14 and 22).

Outcome and what was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No attempt brings client 4 to its rate, and the committed RTL is
unchanged. The counts point at the bus rather than at any one grant: a
wide client fits only when no hold covers any queue and every queue has
room, and 23.7% of the cycles in case A carry no grant, where 21.9% is
the most that 6.25 blocks a cycle leaves. Attempt 3 is the only one that
recovers cycles, and its extra error blocks in case C were not traced.

On ``e1f13aa`` the sweep of seeds 1 to 25 passes ``workload`` 9 of 25 and
``200g`` 25 of 25. Not run: the sweep on attempts 1 and 2, the sign-off
bench on the attempts, synthesis and the attempts combined. The
directed phases of cases A and C in the project's bench were not yet
available, so none of the attempts was run on them.

Token holders clear of the hold
-------------------------------

In the full-beat phase of ``workload`` (case A of design review R21) many
cycles pass under a hold with no grant, while some client that is eligible,
holds a token and fits has no share in the held queues. Most such clients
are not among the six candidates, and the candidates that do share a held
queue cannot be granted until the hold ends. We tried choosing the token
candidates, a cycle ahead, among clients with no share in the queues held
in the cycle before (urgent hold and behind-owner hold together). The
registered hold keeps the room check off the path into the choice. Three
forms were run, each against ``60478fa``:

- ``held_free_tokens.diff``: both token candidates are chosen clear of the
  hold, with any token holder as the last choice.
- ``held_free_urgent.diff``: as above, and the second urgent candidate is
  also chosen clear of the hold.
- ``held_free_second_token.diff``: only the second token candidate is
  chosen clear of the hold.

Outside a hold the choice is that of the RTL. Every form passes the other
ten runs of the sign-off bench, and ``workload`` and ``ppm`` still fail.
The table gives seeds 1 to 4: the 19-slot client's grants in the full-beat
phase (1,069 are needed for its 8,553 positions) with that phase's error
blocks, and the client rate of the full-calendar phase of ``ppm`` with its
error blocks and dropped blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - RTL
     - ``workload``, full beat: grants (error blocks)
     - ``ppm``, full calendar: Gb/s (error, dropped)
   * - ``60478fa``
     - 951 (1), 921 (4), 976 (1), 985 (0)
     - 403.86 (2, 45), 403.77 (2, 104), 393.41 (2, 138), 386.79 (5, 386)
   * - tokens
     - 975 (0), 961 (1), 989 (0), 1,013 (0)
     - 404.96 (2, 88), 400.93 (5, 136), 392.63 (3, 242), 403.28 (1, 31)
   * - urgent
     - 999 (0), 960 (1), 979 (3), 1,002 (0)
     - 403.42 (1, 51), 408.53 (0, 71), 400.38 (0, 0), 396.23 (3, 159)
   * - second token
     - 983 (0), 949 (0), 1,005 (0), 999 (1)
     - 406.56 (0, 67), 407.82 (1, 58), 394.26 (2, 47), 388.85 (6, 166)

The wide client gains up to 5% of its grants in every form, which is a
small part of the 8% to 14% it lacks. The loss moves rather than ends:

- The calendar-rate phase of ``workload`` lost no block in seeds 1 to 4
  on ``60478fa``. It gives error blocks on a one-slot client in seed 2
  with the first form, in seeds 1, 2 and 4 with the second and in seeds 1
  and 4 with the third.
- One-slot and four-slot sources ran over their backlog bound at the end
  of the main window of ``workload`` in one of the four seeds on
  ``60478fa``, and in three or four with the second and third forms.
- The first form lowers the ``ppm`` rate in seeds 2 and 3. The third,
  run also for seeds 5 to 8, lowers seed 5 from 410.50 to 403.22 Gb/s,
  drops 80 blocks in seed 7, which passes on ``60478fa``, and stops
  ``workload`` seed 8 at cycle 29,611 on an error block.

The held cycles now carry other clients' beats, so the queues are fuller
when a hold ends, which is the likely reason why one-slot clients served
by their fill lose room. This was not traced. No form is taken.

Not run: synthesis of any form, seeds above 4 for the first two forms,
mutants, coverage and the sweep.

Wide urgent clients before heavy ones
-------------------------------------

In case A the 19-slot client is urgent at a fill of 3 about half the
time. It is then in the last urgent group, behind the heavy clients, and
it is not held for. We swapped the two groups at a fill of 3, so that
urgent clients that are not heavy go before the heavy ones, with the
clients at a fill of 2 or less still first. A heavy client at a fill of 3
has a round in hand before it reaches the first group, where the hold
serves it, and a wide client fits without emptying a queue. The hold
condition and the held client's place as first candidate do not depend on
the order, so the patch only swaps two arguments of ``first_of`` for both
urgent candidates (``urgent_rest_first.diff``, against ``5ba32b3``).

Every run below used the sign-off bench's compiled simulator with
``+seed`` set. The full-beat figure is the 19-slot client's grants in
that phase of ``workload`` (1,069 are needed for its 8,553 positions, and
about 1,040 pass the check's margin), with the phase's error blocks.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Result
     - ``5ba32b3``
     - Swapped order
   * - Bench, 12 runs
     - 10 pass (``workload``, ``200g`` fail)
     - 11 pass (``workload`` fails)
   * - ``workload`` full beat, seeds 1 to 8
     - 944 (4), 950 (0), 992 (0), 993 (0), 958 (1), 943 (4), 997 (0),
       991 (0)
     - 979 (1), 978 (0), 1,010 (0), 1,009 (2), 1,008 (0), 1,008 (3),
       980 (0), 985 (2)
   * - ``workload`` full beat, seeds 1 to 40, grants
     - 902 to 1,021, mean 971
     - 978 to 1,029, mean 999 (38 seeds reach the phase)
   * - ``ppm`` full calendar, seeds 1 to 20
     - 6 pass, 400.50 Gb/s mean, 389.15 lowest, 29 error blocks, 1,676
       dropped
     - 3 pass, 405.88 Gb/s mean, 395.82 lowest, 25 error blocks, 1,397
       dropped
   * - ``workload``, seeds 1 to 40
     - 0 pass, 18 fail before the full-beat phase
     - 0 pass, 32 fail before the full-beat phase
   * - ``200g``, seeds 1 to 40
     - 36 pass
     - 40 pass

First failures in ``workload``, seeds 1 to 40:

.. list-table::
   :header-rows: 1

   * - First failure
     - ``5ba32b3``
     - Swapped order
   * - main window, source backlog over its bound
     - 13
     - 24
   * - main window, error block
     - 0
     - 2 (seeds 39, 40)
   * - calendar rate in whole beats, backlog
     - 5
     - 5
   * - one-slot clients at their rate, error block
     - 0
     - 1 (seed 10)
   * - full beat, error block
     - 11
     - 4
   * - full beat, drops or marks
     - 4
     - 2
   * - full beat, a client below its rate
     - 7
     - 2

Error blocks showed anywhere in 22 of the 40 ``workload`` runs on
``5ba32b3`` and in 27 with the swap. ``200g`` fails on ``5ba32b3`` with an
error block in seeds 1 and 32 and a backlog in seeds 23 and 25, and
passes every seed with the swap.

The swap gives the wide client about 3% more grants, which is not
enough, so no seed passes case A. An 11-slot client falls below its rate
in that phase in 30 of 38 seeds, against 8 of 40 on ``5ba32b3``. The
client rate of ``ppm`` rises by 5 Gb/s on average, but fewer seeds pass.
In ``workload`` one-slot sources back up over their bound in the main
window nearly twice as often, and three runs lose blocks before the
full-beat phase, where none did on ``5ba32b3``. The one-slot clients wait
longer at a fill of 3 behind the wide clients, which is the likely cause,
and it was not traced. The order is not taken, and the specification is
unchanged.

Not run: synthesis, mutants, coverage, seeds above 40, and ``ppm`` above
20.

Deeper write queues
-------------------

The counts of case A above put the loss in the bus cycles that carry no
grant: 23.7% of them, where full beats at 6.25 blocks a cycle leave
21.9%. Most were held cycles, and the holds were for clients whose beat
puts five blocks or more into one queue: the eleven one-slot clients and
the 11-slot client with six of its positions in queue 0. A reservation
admits a beat while max(V - 1, 0) + s is at most the queue depth for its
share s in every queue, so at a depth of 8 a one-slot beat needs V of 1 or
less, an empty queue. Since the queue writes the block that the reader
takes first, its depth does not enter the write margin (plan, Write
margin), only the area. We therefore ran the depths of 9 to 12 entries,
with the room checks of the reservation following ``QUEUE_DEPTH``.

Every run below used the sign-off bench, built by sign-off's bench check
(``--only lock,design,bench``) on each RTL, and seeds run by hand. Depth 8
is ``d6cac94``. Depths 9, 11 and 12 kept the binary tree of the
earliest-read choice, and depth 10 was run both with it and with the
committed two-level choice (``5f653e3``), with the same figures where
both ran. The full-beat figure is the 19-slot client's grants in that
phase (1,069 full beats are its rate, about 1,040 pass the phase's
margin).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13

   * - Seeds
     - 8
     - 9
     - 10
     - 11
     - 12
   * - Full-beat phase, seeds 1 to 16: passing, mean grants
     - 0, 975
     - 16, 1,172
     - 16, 1,178
     - 16, 1,178
     - 16, 1,178
   * - Full-calendar phase, seeds 1 to 16: passing, mean and lowest Gb/s
     - 8, 403.55, 384.73
     - 16, 410.82, 404.45
     - 16, 411.45, 410.48
     - 16, 411.71, 411.05
     - 16, 411.27, 410.48
   * - One-slot phase, seeds 1 to 8
     - 8
     - 8
     - 8
     - 8
     - 8
   * - The twelve runs with seed 1
     - 10 (``workload``, ``200g`` fail)
     - 12
     - 12
     - 12
     - 12
   * - ``workload``, ``200g``, ``ppm``, seeds 1 to 16
     - 0, 15, 5
     - 14, 16, 16
     - 15, 16, 16
     - 16, 16, 16
     - 16, 16, 16
   * - ``workload``, ``200g``, ``ppm``, seeds 1 to 100
     - 0, 94, 34 (``5f95782``, run record above)
     - not run
     - 93, 99, 99
     - 97, 92, 99
     - not run

At depth 10 the seeds 1 to 100 that fail are:

- ``workload``: seeds 14, 53, 60 and 67 on a 4-slot source backlog 1 to 4
  blocks over its bound in the calendar-rate phase, seed 54 on a one-slot
  source backlog one block over its bound at the end of the main window,
  and seeds 39 and 85 on a one-slot client in the calendar-rate phase
  whose blocks were dropped (32 and 43 blocks, one underrun in seed 39);
- ``200g``: seed 24, one error block of a 4-slot client;
- ``ppm``: seed 24, ten blocks dropped in the full-calendar phase.

At depth 11 three ``workload`` seeds stop on a 2- or 4-slot source
backlog one block over its bound, and eight ``200g`` seeds and one
``ppm`` seed each end on one error block. None of the misses of either
depth was traced.

Synthesis (the project's script, balanced goal, whole design) judged the
clock out of reach at every depth above 8 and relaxed it for the whole
design:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Estimate
   * - depth 8 (``d6cac94``)
     - 134,611
     - +3 ps
   * - depth 9, two-level choice
     - 137,337
     - 80 ps over
   * - depth 10, tree; two-level choice
     - 141,048; 141,160
     - 200 ps over; 304 ps over
   * - depth 11, tree; two-level choice
     - 146,256; 146,055
     - 148 ps over; 218 ps over
   * - depth 12, tree
     - 150,127
     - 159 ps over
   * - depth 11, two-level choice, goal speed
     - 149,771
     - period 987 ps
   * - depth 10, two-level choice, goal speed (``fc4aba2``)
     - 145,592
     - period 913 ps

The latest paths of the relaxed builds lay in the rate adapter and the
grant choice, which the depth does not touch, and all of them near the
relaxed period, so they do not show which path the fast build found out
of reach. The bank alone, synthesized with its inputs at 100 ps, met the
clock at depth 8 with the tree (6,464 cells) and at depth 11 with the
two-level choice (8,044 cells). High effort gave the same netlist as
medium at depth 11, three other seeds 227 to 321 ps over, and a trade-off
of 1 a period of 1,082 ps. Placement of the relaxed netlists of depths 10
and 11 (tree, four threads) ended at -67.9 and -83.5 ps. The goal speed
builds for the clock, and the synthesis script uses it from ``fc4aba2``.
The second revision's synthesis with it at depth 10 gives 143,881 cells
and a period of 935 ps. At depth 11 the base would have come within 229
cells of the size limit of 150,000.

The tree of the earliest-read choice would take a fourth level of
comparators above 8 entries. The committed choice compares every pair in
groups of three entries and then the groups' earliest entries, with ties
to the lower entry, which is two comparator levels at any depth. With
``QUEUE_DEPTH`` 8 it was proved equal to the tree over the whole bank
(Yosys ``equiv_simple`` and ``equiv_induct``, 12,424 cells proven), and a
copy that ignores the group choice fails with 17 unproven cells. With
``QUEUE_DEPTH`` 10 the same check against the tree proved every register
and output of the bank and left only the ten bits of the combinational
choice ``first_next`` unproven. By reading the code, those can differ
only where no entry waits, since the tree's leaves then tie and it breaks
ties by its heap order, and there the next ``take`` is the lowest free
entry and ``first_next`` is not used.

Depth 10 is taken: at seeds 1 to 100 it loses data in fewer runs than
depth 11 (four runs against nine), it keeps 3% of the size limit free, and its
estimate leaves 87 ps of the period.

Not run: mutants and coverage on the depths, ``make sweep`` (the seeds
were run by hand on the bench of sign-off's bench check), traces of the
misses listed above, and the ``NUM_CLIENTS`` 48 throughput case.
