Grant derivation: the rule from the worst case, in the model and on the bench
=============================================================================

The plan derives the grant rule of the client bus from the worst case of
one write queue (Grant rule from the worst case, design review R21). We
checked it first in a cycle model of the permission logic, the write
queues and the reader, then in the RTL on the bench, and changed it for
the review (R26 to R37) and for two bench runs that the first form failed.

The grant model
---------------

The model (``model/grant_model.py``, Python 3, standard library only)
runs one cycle at a time. It holds the pointer, the tokens and candidates
of a rule, the queue bound computed from the real queues and the amounts
of the grants still in flight (full until the beat is seen, then capped at
its count, then exact at the lanes), the eight write queues, the reader
with overhead and pad blocks, the fills, insertion, deletion and the
Behind rule with its three-cycle allowance, and sources with packets of 6
to 60 data blocks. ``workload`` and ``200g`` follow the bench's calendars,
request patterns, phases and calendar switch. A source either starts at
its client's first grant (the default) or, as the bench of this branch
does, only at a grant in a cycle that reads one of its slots.

It leaves out the management port, the APB, and the exact stage at which
each registered signal of the RTL is seen. The candidates are chosen a
cycle ahead as in the RTL, but the model reads fills one to two cycles
earlier than the RTL does. The present rule (attempt H) is modelled in a
reduced form: pointer owners with two second chances, tokens of small
clients, kept grants of big clients, urgent small clients, the starving
client's bar and the hungry grant, without the timing of each of them.

Commands, run with at most three processes::

  python3 model/grant_model.py --run workload --rule plan --seeds 1-100 --detail
  python3 model/grant_model.py --run 200g --rule plan --seeds 1-100 --detail
  python3 model/grant_model.py --run workload --rule H --seeds 1-36 --start slot
  python3 model/grant_model.py --run pairs --rule plan --seeds 1-20
  python3 model/grant_model.py --run workload --backlog

The model fails on a bad rule
-----------------------------

.. list-table::
   :header-rows: 1

   * - Rule in the model
     - ``workload``
     - What fails
   * - Pointer owners only, 64-entry queues
     - seed 1: 128 error blocks
     - every one-slot client, whose fill leaves the band of 3 and 4
   * - Present rule H (reduced), sources starting at a slot read
     - seed 1: 23 error blocks
     - clients 0 and 1, source backlogs of 1,667 and 2,014 blocks
   * - Present rule H (reduced), sources starting at the first grant
     - seeds 1 and 2: 41 and 19 error blocks
     - clients 0, 1 and 4, and client 17

The reduced H shows the steady shortfall of the big clients that the run
record Grant rules: attempts at R21 and R22 found on the frozen RTL
(client 0's backlog grew to 684 blocks there). It is harsher than the RTL
of attempt H, which passes 32 of 36 seeds on this branch's bench, so the
model's H stands for the kind of failure, not for its seeds.

The derived rule in the model
-----------------------------

With sources that start at their client's first grant, the rule passes
``workload`` and ``200g`` in all of seeds 1 to 100: no error block, no
late write and no queue above 8 entries. Over all seeds, the bound averaged
3.2 to 3.4 entries a queue against 2.0 to 2.1 in the real queues in
``workload`` (2.5 against 1.0 in ``200g``), the first urgent candidate was
held in 16% to 19% of the cycles (6% to 7%), and a token candidate fitted
in 52% to 56% of its tries (49% to 54%).

The runs pass, but not with margin. The worst figures over the seeds, per
client of ``workload``:

.. list-table::
   :header-rows: 1

   * - Clients (slots)
     - Lowest fill at a round start
     - Largest source backlog
     - Tokens lost at the cap
   * - 0, 1 (16)
     - 3, 2
     - 340, 438
     - 1,858, 1,981
   * - 2 to 5 (8)
     - 3
     - 48 to 80
     - 452 to 779
   * - 6 to 9 (2)
     - 2 or 3
     - 19 to 21
     - 143 to 176
   * - 10 to 17 (1)
     - 2 or 3
     - 10 to 18
     - 37 to 61

A backlog of 438 blocks is 27 rounds of a 16-slot client. In those seeds
the big clients fall short of their calendar rate for a while, and the
rate adapter covers it with inserted Idle blocks, as the run record Grant
rules: attempts at R21 and R22 found for the frozen RTL. A check of the
source backlog would fail them. In ``200g`` the backlogs reach 251, 352
and 306 blocks for clients 0, 1 and 2.

Calendars of the plan's derivation and of the review, seeds 1 to 5,
sources starting at the first grant:

.. list-table::
   :header-rows: 1

   * - Calendar
     - Seeds failing
     - Figures
   * - ``fast1``, two one-slot clients with full sources (R26)
     - none
     - 34 and 36 Idle blocks deleted for them
   * - ``trickle``, a 5-slot client at its exact rate beside a full 75-slot
       client (R27)
     - none
     - the 5-slot client does not come to rest at a fill of 3 from reset
   * - ``onebank3``, ``onebank4``, one-slot clients of one queue, PCS at
       the peak (R35)
     - none
     - the clients do not fall into step from reset
   * - ``pairs``, two one-slot clients in every queue (R28)
     - 3 of 5
     - one error block of a one-slot client each
   * - ``burst400``, the worst calendar of the plan
     - 5 of 5
     - the 31-slot client: 30 error blocks, backlog 10,414
   * - ``burst200``, ``octets``, ``small``
     - none
     -

Other clients' behaviour was tried in ``workload`` and ``200g``, seeds 1
to 3, with the model's behaviour switch. With unused grants (clients 0, 3,
6, 9, 12 and 15 let 20% of their grants pass), every seed fails, and not
only for those clients: in ``workload`` seed 1 client 4, whose source
keeps up, has an error block beside clients 0, 6, 12 and 15 (10 in all;
the reduced present rule gives 83). With short beats (30% of all beats cut
at random) and with pauses inside packets, every ``workload`` seed fails
too, but there the clients fail by their own beats or pauses, which no
grant rule can make up, so those two switches do not judge the rule. So
the rule is not shown to hold whatever the other clients do.

The review's cases for R27 and R35 start from chosen fills (a client
resting at 3, clients in step), which the model does not reach from reset.
Those cases were run in the review's own model only, and the grant model
does not show them.

Changes after the review and the bench
--------------------------------------

The rule as first committed failed two bench runs and five of the review's
cases. Each change below is given with its reason.

* ``greedy`` failed: a one-slot client granted only when urgent never
  deletes an Idle block (R26). It now takes a token grant with its tokens
  at the cap, which only a client faster than its slot reaches.
* ``pauses`` failed: client 15, behind after it is enabled, got one grant
  a sweep, always in the same phase against the cycle in which its slot is
  read, and the bench's source never started. A behind client's grant
  that carries no beat now gives its token back.
* A held client lost its turn to the second urgent candidate, and the hold
  covered only the queues where it did not fit (R29). The hold now covers
  every queue of its share, and the held client keeps the first place.
* The first form took a hold for every urgent client. Big clients resting
  at a fill of 3 then held queues in a quarter of the cycles. A hold is
  now taken only for a client at a fill of 2 or less or a heavy one, and
  heavy clients come before the others of a fill of 3. One-slot clients of
  ``workload`` had waited behind ten big urgent clients and been marked
  behind one cycle after their hold began (seed 1, client 11).
* One-slot status and the token cap follow the calendars that the
  client's next beats may write (R32).

Bench runs
----------

The bench of this branch was built with the Verilator flags of the
sign-off bench check (``bench.sh``), with three jobs, and run with the
compiled simulator. A scratch copy of the bench whose sources start at
their client's first ``cl_ready`` was run beside it, since the bench's
sources otherwise start only at a ready in a cycle that reads one of
their slots, and in ``workload`` some one-slot sources never start. The
scratch copy is not committed.

.. list-table::
   :header-rows: 1

   * - RTL
     - Twelve sign-off runs
     - ``workload``, seeds 1 to 100
     - ``200g``, seeds 1 to 100
   * - First form, with the fixes for ``greedy`` and ``pauses``
     - 10 pass (``workload`` seed 1, ``overhead``)
     - 48 pass
     - 100 pass
   * - With the heavy group and holds for fill 2 or heavy clients
       (the RTL of this branch)
     - 11 pass (``overhead``)
     - 83 pass
     - 98 pass
   * - The same, sources starting at the first ``cl_ready`` (scratch)
     - 10 pass (``sixteen``, ``overhead``)
     - 79 pass
     - 98 pass

Every failing ``workload`` seed of the RTL of this branch ends with one or
two error blocks of one client, mostly the 16-slot clients 0 and 1, or
with ``CNT_DROPPED`` above the bench's count (seeds 60 and 75). The
``200g`` misses are clients 1 and 2 (seeds 59 and 71). ``sixteen`` on the
scratch bench has one error block each for clients 6 and 15 in the final
drain.

The sign-off bench check on this branch (``signoff run ... --only
bench``) reports 15 of 16 items passed in 151 s, the twelve runs taking
40 s, with ``overhead`` failing as below and ``workload`` at 412.48 Gb/s.

``overhead`` fails on every form of the new rule with two error blocks at
slots 0 and 1 of round 793, about 100 cycles after ``PAD_INTERVAL`` is
written from 300 to 100. They are a pad pair one boundary earlier than the
bench's model expects, the case of design review R25. The run's timing
moved with the grant rule, and the write now falls where R25's probe found
the early pair. ``CNT_LATE`` stayed at 0 in every run.

The R25 pad fix then changed the RTL, and the bench's replay of the
PAD_INTERVAL phase was corrected at commit ``aa3dbd5``. With both,
``overhead`` passes in seeds 1 to 8 on the batch RTL (commit ``c421cc2``).

Not run or not checked
----------------------

* ``overhead`` was not passed by any form of the new rule before the R25
  fix (above).
* The bench runs with sources starting at the first ``cl_ready`` used a
  scratch copy of the bench, which is not committed. The bench that will
  hold each client's rate and backlog was not run on this RTL.
* Synthesis of the RTL of this branch (the flow's synthesis script with
  two threads instead of four) gives 121,385 cells and 25,610 registers,
  against 123,133 and 25,760 for the present RTL's synthesis in the routed
  database's build (the README gives 122,501 from the same RTL). The grant
  choice takes 6,949 cells against 9,560, and the rate adapter 23,377
  against 22,345. The layout estimate meets the clock by 3 ps (2 ps
  before). In synthesis's own path report, without that estimate, the
  slowest path from the grant choice ends at -235 ps against -201 ps
  before. Placement, routing and sign-off were not run.
* The mutants, coverage and gate-level checks were not run on this RTL.
* The worst calendar (``burst400``) fails in the model, as the plan says
  it must without deferral over more than a sweep.
* The urgent grants and the holds are not paid from the bus budget (R27,
  R28), and the big clients' backlogs above show the cost.

Further attempts: paced tokens, credit at the calendar rate, spare cycles
-------------------------------------------------------------------------

With the bench's window checks (blocks taken against positions read, and
the source backlog against ``8 + (LOW_WM + 2) n``) the derived rule fails
``workload`` in every seed, the big clients short of their rate. We
counted where the bus cycles go, then tried three further rules in the
RTL. None passes the sign-off bench, so the RTL keeps the derived rule.
Each rule is kept in ``runs/grant_rules/`` as the output of ``git diff``,
not applied:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
     - Applies to
   * - ``paced_tokens.diff``
     - RTL, and the ledger's monitor for the new token signals
     - this branch (``git apply --check`` passes)
   * - ``credit_rate.diff``
     - RTL only (the commit also changed the specification, which is not
       kept)
     - this branch (``git apply --check`` passes)
   * - ``spare_group.diff``
     - RTL, and a grant trace and its script that this branch does not
       hold
     - not to this branch. Its RTL part applies on top of
       ``credit_rate.diff`` (``git apply --check --include='rtl/*'``
       passes), and the whole patch applies to the tree of
       ``credit_rate.diff`` with that trace

Bus cycles of the derived rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make grant-ledger`` builds a copy of the bench with a monitor bound into
the grant logic (``tb/fxs_grant_ledger.sv``, never part of the sign-off
bench) and accounts every cycle of the run's window, cycles 8,628 to
28,628 of ``workload`` seed 1, by what the bus did in it. The beat of a
grant is the one in the input register three cycles later.

.. list-table:: ``workload`` seed 1, the RTL of this branch (``make grant-ledger``)
   :header-rows: 1

   * - Use of the bus cycle
     - Cycles
     - Share
     - Blocks
     - Blocks a beat
   * - Token grant of the pointer's owner
     - 10,667
     - 53.3%
     - 76,844
     - 7.20
   * - Token grant of another token holder
     - 4,805
     - 24.0%
     - 34,512
     - 7.18
   * - Urgent grant, heavy client (one-slot clients)
     - 1,406
     - 7.0%
     - 10,075
     - 7.17
   * - Urgent grant, other
     - 103
     - 0.6%
     - 752
     - 7.30
   * - Hold, no grant
     - 1,132
     - 5.7%
     -
     -
   * - No grant, a candidate did not fit
     - 1,887
     - 9.4%
     -
     -

The run's own check fails as on the sign-off bench::

  BENCH FAIL test workload cycle 28628: cycle 28628: client 0 (16 slots) had 1.194 blocks a cycle accepted against its calendar rate of 1.250 (23880 blocks for 24999 positions, tolerance 274)
  client 0 (16 slots): 23880 blocks accepted for 24999 positions (tolerance 274), largest backlog 1322 (bound 257), 1744 Idle blocks inserted, ready in 2986 cycles

The window's 124,993 positions need 15,624 full beats, 78.1% of the
cycles, which leaves 21.9%. Short beats cost 1,708 grants (8.5%) and 3,019
cycles carried no grant (15.1%), 23.6% in all, so the budget does not
close. Client 0 (16 slots) sent full beats only and was short by grants
alone: 141 beats, 1,119 blocks. It lost 1,017 of its 4,000 tokens at the
cap of 4, and it was urgent in 11 cycles of 20,000 while 1,744 Idle
blocks were inserted for it. The bench draws ``LOW_WM`` up to 10 for 16
slots, so Insertion acts long before the fixed urgent fill of 3 (design
review R38). Client 12 is the same case.

The three rules
~~~~~~~~~~~~~~~

* Paced tokens. A client gets a token for every eight blocks the reader
  took from its slots in the round before, with a cap of ceil(n/2). The
  pointer gives no tokens, and its owner may take a spare grant after
  every token holder.
* Credit at the calendar rate. The egress passes the owners of the slot
  positions read, and each client earns one block of credit for each. A
  grant costs 8 blocks and the shortfall of its beat is paid back. The
  credit follows a client's writes across R and is capped at
  8 x (ceil(n/4) + 1). The candidates are one urgent client (fill of 2 or
  less, or heavy), two due clients by lowest fill and two short ones, the
  last four only where they fit one drain ahead. Holds are taken only at
  a fill of 2 or less or with credit.
* Spare cycles. The credit rule with one short candidate instead of two
  and a spare candidate after it: a client below its ``HIGH_WM`` that is
  neither due nor behind. A spare grant is paid back when it brings no
  beat and is free while the client's credit is below 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derived rule (RTL)
     - Paced tokens
     - Credit at the calendar rate
     - Spare cycles
   * - Sign-off bench runs
     - 11 of 12 (``workload``)
     - 9 of 12 (``workload``, ``greedy``, ``pauses``)
     - 10 of 12 (``workload``, ``ppm``), 14 of 16 items
     - not run. Seeds 1 to 3: ``ppm`` 3 pass, ``workload`` 0 pass,
       ``sixteen`` and ``greedy`` pass
   * - ``workload`` seed 1
     - client 0 at 1.194 blocks a cycle against 1.250
     - clients 0 and 12 at their rate, one-slot client 15 backlog 14
       against 13
     - 410.31 Gb/s, every client at its rate, one-slot client 21
       backlog 14 against 13
     - 16-slot clients at 1.219 to 1.242 blocks a cycle (seeds 1 to 3)
   * - ``ppm``, Idle blocks deleted (expected 246.3, margin 76)
     - passes
     - passes
     - 53
     - 243
   * - ``make sweep`` (``workload`` and ``200g``, 100 seeds each)
     - 84 of 200 (0 and 84)
     - 107 of 200 (21 and 86)
     - 165 of 200 (68 and 97)
     - not run
   * - Synthesized cells (the flow's synthesis, four threads)
     - 124,897
     - 129,506
     - 130,035 (layout estimate meets the clock by 10.8 ps)
     - not run
   * - Grant model, ``workload``
     - fails seeds 1 to 100
     - passes seeds 1 to 20
     - passes seeds 1 to 100, fails ``ppm`` in 20 of 20
     - fails 3 of 30, passes ``ppm`` 1 to 20 and ``200g`` 1 to 30

Why each fails:

* Paced tokens bring the 16-slot clients to their rate and make the beats
  full (7.68 blocks a beat against 7.20), but a one-slot client must be
  granted at a fill of exactly 3. That leaves about 8 cycles for its
  queue to drain and the grant to come, and a longer wait inserts Idle
  and leaves its source a block or two over its bound. ``greedy`` fails
  because no Idle is deleted, and ``pauses`` because a restart block is
  taken 53 cycles after it was made, beyond the bench's bound.
* Credit at the calendar rate holds every client to exactly its rate. The
  fast client of ``ppm`` (2% above) never reaches ``HIGH_WM``, so 53 Idle
  blocks are deleted against 246.3, and its surplus stays in its source.
  The ``workload`` misses of the sweep are mostly one-slot backlogs one to
  three blocks over 13. ``make peak-writes`` fails 4 of 8 runs on it,
  two of them at 400G, where the pending list names no miss of the
  derived rule.
* Spare cycles pass ``ppm`` but drain sources that run exactly at their
  rate. In the grant account of seed 1 the spare grants take 6.0% of the
  cycles, mostly 8-slot clients at 4.1 to 5.5 blocks a beat, whose later
  due beats fall to 6.40 to 7.23 blocks. Client 0 then gets 3,047 grants
  against 3,178 without the spare group. The block cannot tell a source at
  its rate from a fast one until its fill reaches ``HIGH_WM``.

Review of the credit rule
~~~~~~~~~~~~~~~~~~~~~~~~~

The credit rule had a review of its own from the requirements, the plan
and the specification of that attempt. Since the rule is not in the RTL,
its findings are kept here and not in the design review table. Nothing of
it was run on the bench as a directed test.

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Seen in the bench attempts
   * - F1. A source faster than its slots is not served, the specification
       still says that the scheduler sets the rate, and no supported
       offset is stated
     - serious
     - yes, ``ppm`` fails on the credit rule (53 Idle blocks deleted)
   * - F2. The limit of one-slot clients per queue leaves out the queue's
       bound at the round start, so two one-slot clients of a queue at
       200G, or three at 400G, fall behind at the PCS peak
     - serious
     - not shown. The one-slot backlog misses were not traced to it
   * - F3. The crossing share under-reserves for a list shorter than
       seven, so a queue can overflow at a calendar switch
     - serious
     - no, no run has such a switch
   * - F4. Due grants carry short beats outside the bus budget (small
       clients at a fill of 3, credit above the backlog after a late
       source start or a slow source)
     - serious
     - in part. The grant account shows a 2-slot client with 660 grants
       of 4.7 blocks. The late-start case was not run
   * - F5. A client with no slots in one calendar has no rule
     - serious for a switch
     - no
   * - F6. The round-start credit step can pass the cap or the floor, and
       the counter width and clamp order are open
     - minor
     - no
   * - F7. Grants to behind clients are not limited by credit and reserve
       a full share
     - minor
     - no
   * - F8. A one-slot client at its exact rate deletes and inserts Idle
     - minor
     - not measured
   * - F9. ``ENABLE`` and the first beat after a core reset are not timed
     - minor
     - no
   * - F10. Plan and specification differ on the due clause, and the
       credit's timing is not given
     - minor
     - no
   * - F11. A stale margin statement of the specification
     - editorial
     - no

The review also names a risk it could not show: at the 200G peak the
credit rule's budget has no spare cycle.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* The spare form was not run through the sign-off bench, the sweep,
  ``make sweep-bad`` or synthesis, and its ``200g`` figures were not kept.
* None of the three rules went through placement, mutants, coverage or
  gate-level runs. ``make peak-writes`` was run on the credit rule only.
* The model reproduces neither the one-slot clients' waits of the paced
  tokens nor the 16-slot shortfall of the spare form, so those rest on
  the bench alone.
* The review's directed cases (F1 to F9) were not built.
* R38 (urgency against each client's ``LOW_WM``) was tried in the model
  and in scratch RTL forms of the paced and spare rules, which left the
  16-slot clients short, and none of those forms is kept.

Commands of this section, with at most four processes::

  make grant-ledger LEDGER_FOCUS=0
  git apply runs/grant_rules/credit_rate.diff && make signoff-ci sweep SIGNOFF_JOBS=4 SWEEP_JOBS=4

Clients short of a beat
-----------------------

The phase of ``workload`` with ten clients at exactly their calendar rate
in beats of eight failed on the 40-slot client's source backlog (2,978
blocks against 1,554 in 5,402 cycles). We counted its window with the
grant ledger (seed 1, RTL of ``ab5a9b6``, window cycles 41,760 to 47,162).

.. list-table::
   :header-rows: 1

   * - Use of the bus cycle
     - Cycles
     - Blocks
     - Blocks a grant
   * - Token grant of the pointer's owner
     - 2,513
     - 15,840
     - 6.30
   * - Urgent grant, fill 3
     - 1,154
     - 6,040
     - 5.23
   * - Token grant of another token holder
     - 905
     - 4,968
     - 5.49
   * - No grant, a candidate did not fit
     - 511
     -
     -
   * - Urgent grant, heavy or fill 2 or less
     - 195
     - 1,560
     - 8.00
   * - Hold, no grant
     - 124
     -
     -

The 40-slot client sent full beats only and took 1,915 grants against the
2,110 it needed. It lost 1,123 of its 2,701 tokens at its cap of 7, so its
tokens were not the limit. About 1,216 grants (22.5% of the cycles)
carried no beat. They went to clients at their rate that had no full beat
yet, as owners (client 11, 4 slots, 266 token grants with 58 beats) and as
urgent clients at a fill of 3, granted every four cycles (client 18, 8
slots, 355 urgent grants, 197 of them empty). Tokens come at 1.28 times
the calendar rate, so about a fifth of a rate-locked source's grants find
no full beat. The beats needed take 69.3% of the cycles, and the cycles
left after the empty grants and the 635 unused ones held 3,551 beats
against 3,746.

In the main window of ``workload`` (sources that send what they hold)
the same count put 9.1% of the cycles into candidates that did not fit,
mostly the 16-slot clients as owner or token candidates, and 5.7% into
holds, beside the short beats.

Trial rule (form A). A grant whose beat is short or missing marks its client short until
one of its grants carries eight blocks. A short owner yields to a token
candidate that is not short, and a short urgent client at a fill of 3
that is not heavy comes after the others and yields to any owner or token
candidate that is not short. Token candidates are chosen first among the
holders that are not short and fit with one block fewer in every queue.
Its last form (C, below) is in the RTL from ``d7733f9``, and the patch
against the RTL of ``9c5b743`` is kept.

.. list-table:: ``workload`` seed 1, sign-off bench check
   :header-rows: 1

   * - Figure
     - Before (``ab5a9b6``)
     - After (form A)
   * - Client 0 (16 slots), blocks for 24,999 positions
     - 23,623
     - 25,047
   * - Client 12 (16 slots), blocks for 24,999 positions
     - 23,088
     - 24,944
   * - Client blocks of the measurement
     - 399.27 Gb/s
     - 406.03 Gb/s
   * - 40-slot client of the phase, blocks for its positions
     - 15,320 of 16,882
     - 17,160 of 16,881
   * - Its largest source backlog (bound)
     - 2,978 (1,554)
     - 386 (492)
   * - First failing check
     - client 0 at 1.181 blocks a cycle
     - client 23 (8 slots), source backlog 63 against 62
   * - Bench runs passing, time of the twelve
     - 11 of 12, 47 s
     - 11 of 12, 41 s

Forms that we tried on the way and dropped, each on seed 1: a short urgent
client of fill 3 kept in its place (the phase's 40-slot client backlog
1,661 against 1,035), clients at their token cap first among the token
holders (a one-slot client marked behind in the phase), a mark that ends
at the client's next visit (behind marks in the phase), and a short beat
taken as fewer than four blocks (``two_200g`` failed). A short owner that
yielded to any token candidate kept a client from being granted during
the final drain of ``200g`` (an error block), so it yields only to one
that is not short.

Not run or not checked: synthesis, mutants, coverage, gate-level runs,
``make eco-compare`` and the revision's bench. The grant model does not
hold the rule.

Urgent clients whose last grant carried no beat
-----------------------------------------------

Merged with the queue of waiting behind owners, the rule above passed 49
of 100 sweep runs (seeds 1 to 50 of ``workload`` and ``200g``), and 34 of
them sent an error block somewhere in the run, against 23 on the present
RTL. We traced the error blocks with the grant ledger and a second trace
of the short, held and behind marks.

* ``200g`` seed 9. Client 17 (4 slots, not heavy) became urgent at a fill
  of 3 at cycle 10,233. Its source sends what it holds, so its last beat
  was short. It yielded for nine cycles to owners, token holders and other
  urgent clients, was granted at a fill of 2 at cycle 10,242 with a short
  beat, was marked behind, and the next empty entry of its open packet left
  as an error block at cycle 10,256.
* ``workload`` seeds 16 and 17, and most error runs of every rule. A
  one-slot client of the calendar-rate phase, whose source sends only
  beats of eight at exactly its rate, is granted by a token at its cap at a
  fill of 4. The beat arrives at its ``HIGH_WM`` of 4, its Idle blocks are
  deleted, and its source next holds eight blocks only at a fill of 1. Its
  urgent grants at fills of 3 and 2 carry nothing and it is marked behind
  (seed 16, client 15: token grant at cycle 43,371, empty urgent grants
  from 43,430, behind at 43,457, error block at 43,476). Tokens come at
  1.28 times its rate, so the cap is reached at exactly its rate too.

The first cause is the short mark's. A source that sends what it holds has
a short beat at most urgent grants, so the mark delayed clients of 2 to 8
slots at their low watermark, their beats arrived at a fill of 2, inserted
Idle blocks and raised their backlog, and some were marked behind. The
calendar-rate phase needs the yield only for grants that carried no beat
at all. The second cause is the token cap of one-slot clients, which no
rule here changes.

Two changes to form A (forms B and C):

* A second mark is set by a grant that carried no beat and cleared by one
  that carried any. The yield of an urgent client at a fill of 3 that is
  not heavy takes this mark (form B). The owner yield and the order
  of the token candidates keep the short mark.
* Synthesis of that form missed the clock estimate by 302 ps, against 50
  ps on the present RTL, on two paths of the rule: the urgent order with
  the marked clients last, in front of both urgent choices, and the room
  check of the token candidates in front of both token choices. The
  urgent clients now go in turn within their group as on the present RTL,
  and the room check is registered and used a cycle later (form C).

We compared the forms on one build, with each part switched by a run
option. A run counts as losing data when an error block leaves anywhere
in it. Counted by first failure instead, as the records above do, the
present RTL loses data in 3 runs of seeds 1 to 50, because most of its
runs stop on the 16-slot clients' rate before the calendar-rate phase.

.. list-table:: Seeds 1 to 50 (``workload`` only where marked)
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Rule
     - ``workload`` passing
     - ``200g`` passing
     - Runs with an error block
     - 16-slot clients over their bound
     - Client blocks (Gb/s, mean)
   * - Present RTL (``9c5b743``)
     - 0
     - 42
     - 23
     - 50
     - 399.96
   * - Short marks of form A
     - 12
     - 37
     - 34
     - 6
     - 407.40
   * - Short urgent client yields to owners only
     - 11
     - 48
     - 24
     - 5
     - 407.46
   * - Urgent yield by the no-beat mark (form B)
     - 10
     - 46
     - 20
     - 10
     - 407.50
   * - The same, urgent clients in plain turn
     - 9
     - 46
     - 19
     - 8
     - 407.51
   * - The same, token room check registered, one drain (form C)
     - 15
     - 49
     - 12
     - 6
     - 407.60
   * - form C with the token holders that fit but are short taken
       among the rest
     - 4
     - 46
     - 24
     - 9
     - 407.29
   * - The same with two drains and the marked urgent order
     - 7
     - 48
     - 20
     - 23
     - 407.06
   * - The same with three drains (``workload`` only)
     - 1
     -
     - 23 of 50
     - 43
     -

Over seeds 1 to 100, run from the sign-off bench build of form C,
127 of 200 runs pass (``workload`` 31, ``200g`` 96) against 79 on the
present RTL (``workload`` 0). An error block leaves in 31 runs against 45,
and counted by first failure in 13 against 4. A one-slot client of the
calendar-rate phase sends one in 25 of them, the 40-slot client in 6 and
the final drain of ``200g`` in 3.

In the calendar-rate phase the present RTL sends an error block of the
starved 40-slot client in 20 runs of seeds 1 to 50 and of a one-slot
client in 8. With
form B the 40-slot client keeps its rate and errs in 5 runs, but a
one-slot client errs in 18, since the bus is then full and its urgent
grants wait longer for their queue.

Synthesis (``make synth``, 4 threads):

.. list-table::
   :header-rows: 1

   * - RTL
     - Clock estimate with layout
     - Worst ideal slack
     - Total negative slack
     - Cells
   * - Present RTL (``9c5b743``)
     - missed by 50 ps
     - -375.0 ps
     - -373,133 ps
     - 128,672
   * - form B
     - missed by 302 ps
     - -508.3 ps
     - -1,222,111 ps
     - 131,144
   * - form B with urgent clients in plain turn
     - missed by 187 ps
     - -459.9 ps
     - -950,107 ps
     - not read
   * - form C
     - missed by 98 ps
     - -345.9 ps
     - -448,977 ps
     - 134,432
   * - form C with the token holders that fit but are short taken
       among the rest
     - missed by 51 ps
     - -369.9 ps
     - -449,135 ps
     - not read

The worst path of form C runs from the hit register of the owner
through the grant and the held client into ``hit_k2``, as on the present
RTL, and is 48 ps longer in the estimate. Without the middle group of the
token order the estimate comes back to that of the present RTL, but
``workload`` seed 1 then fails on a 16-slot client's backlog (244 against
202) and the sweep loses data in 24 runs, so the branch keeps the three
groups. Whether placement and the timing repair close the 48 ps is not
known, since no layout was run.

With form C the sign-off bench check passes ``workload`` with seed 1:
client 0 (16 slots) takes 24,961 blocks for 24,999 positions, client 12
24,974, and the client blocks give 406.11 Gb/s against the goal's 412.0.
In the calendar-rate phase the 40-slot client takes 16,872 blocks for
16,880 positions with a backlog of 81 against 330, with no error block
and no behind mark. The eleven other runs pass but ``greedy``, whose
restart phase is a listed miss of the present RTL.

The phase of two behind one-slot clients in ``pauses`` read
``CLIENT_CFG`` 8 rounds after the underrunning client's source stopped.
With form B that client's last beat landed further ahead, and the
read came between its Behind mark and its error block (``CLIENT_CFG``
``00014301``). A one-slot client can write twelve rounds ahead of the
reader, so with the trial rule the phase has to wait 15 rounds, as the
phase before it does. The bench waits 15 rounds from ``d7733f9``.

Most failing ``workload`` seeds have a one-slot client over its backlog
bound (22 of 35 with form C, 28 of 50 on the present RTL). Such a
client is urgent at a fill of 3, which is its lowest ``LOW_WM``, so a
beat granted at once still arrives at a fill of 2 when a round start
passes in the four cycles to its context, and the insertion that follows
raises the backlog by a block or two. The bench's bound counts that rise
as grants falling short, as the plan derives it, and we leave it as it
is.

``make eco-compare`` on the RTL of form C finds the PCS output of
the base and the second revision equal in all twelve runs, with
``greedy`` failing on both builds as on the present RTL.

Not run or not checked: the grant ledger's counts for the fix, the
24-client full calendar and the ``NUM_CLIENTS`` 48 throughput cases,
mutants, coverage, gate-level runs, placement timing and the revision's
own sign-off bench. The rule is kept as ``runs/grant_rules/short_beats.diff`` (``git
diff`` of ``rtl/`` against ``9c5b743``).

Held client as a last choice
----------------------------

Form C went into the RTL (``d7733f9``) with the mend of the restart-jump
room. A trial layout of both (eight threads) missed the clock on one path
family, from the queue bound (``bound_part``) through the room check, the
grant and the held client into ``hit_k2``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesis estimate
     - Placement
     - Clock tree
     - After the flow's repair
   * - form C and the jump room
     - missed by 117 ps
     - -53.2 ps
     - -86.7 ps
     - -107.5 ps
   * - the same, held client as a last choice (``76737ef``)
     - missed by 1.2%
     - +17.1 ps
     - +1.6 ps
     - +7.8 ps

The held client (``held_next``, ``held_token_next``) is decided by this
cycle's grant, and it was both the first candidate of its kind and the
client left out of the choice of the second. The second choice therefore
ran through the turn logic after the grant. Now the first and second
candidates of the plain order are worked out from the pools alone, and
the held client only selects among them in a last multiplexer. With a
held client, the first pick is the held one and the second is the first
plain candidate, or the second plain candidate where the first is the
held one. Removing a client from the pools moves the first plain
candidate only when it is that client, so both forms choose the same.

``runs/grant_rules/pick_proof/check.sh`` proves this with a SAT miter of
both forms for 32 clients, the held client one-hot or absent as its
registers hold it (``pick_turn_pkg.sv`` holds a copy of the two turn
functions of ``fxs_reserve``). It proves the pair equal in 40 s and
finds a counterexample for a bad form that drops the swap. An induction of the
whole ``fxs_reserve`` in Yosys (``equiv_induct``) left the 64 bits of
``pick_u2`` and ``pick_k2`` unproven after 29 minutes, since in
unreached states the held registers need not be one-hot. We did not
strengthen it. The twelve bench runs of the sign-off bench check give
the same logs with and without the change, apart from paths and run
times.

One-slot clients granted at their token cap
-------------------------------------------

With form C, 12 runs of seeds 1 to 50 lose data. In the 11 of them from
``workload`` (seeds 14, 16, 19, 20, 21, 22, 26, 38, 39, 46 and 48) a
one-slot client of the calendar-rate phase sends an error block, in two
of them beside the 40-slot client. The twelfth is the final drain of
``200g`` seed 31. In seed 16 client 15 (one slot) took 66 inserted
Idle blocks, was read behind twice, dropped 58 blocks and sent 2 error
blocks, while the phase deleted 447 Idle blocks of sources that all run
at exactly their rate.

We worked the case out from the specification's figures at 400G:

* A round is 80 positions at 6.25 blocks a cycle, 12.8 cycles. A one-slot
  client writes one block a round, so a beat of eight lasts 102.4 cycles.
* The client gets one token a visit, once in 80 cycles, and keeps 2.
  Fill-driven grants come at the reader's pace, one per 102.4 cycles
  whatever the source does, so the tokens gain 0.28 a beat and stay at
  the cap at exactly the rate. After an urgent grant at a fill of 3 the
  beat lifts the fill to 11, and it is back at 4 after 89.6 cycles, by
  which time the next visit has refilled the cap.
* The client's room takes a beat only at a fill of 4 or less, and its
  ``HIGH_WM`` can only be 4 (above ``LOW_WM``, at most 12 - 8). So every
  grant that is not urgent is made at a fill of 4, and unless a round
  start passes before the beat reaches its context (4 of 12.8 cycles),
  the beat arrives at ``HIGH_WM`` and every Idle between its packets is
  deleted.
* Take T as the client's fill plus its source backlog, in blocks (rounds
  for one slot). At exactly the rate T only changes by deletion (down)
  and insertion (up). An urgent grant at 3 has a full beat when T is 11
  or more, a grant at 4 when T is 12 or more. A beat with d Idle blocks
  deleted leaves T at 12 - d, so for d of 2 the urgent grant at 3 carries
  nothing and for d of 3 the source next holds eight blocks at a fill of
  1, which is what seed 16 showed.

Neither the tokens nor the fill tell a source that is faster than its
slot. Both see grants at the reader's pace, and a +100 ppm one-slot source
gains one round of T in 10,000 blocks, 128,000 cycles. The only sign is a
full beat at a grant at 4, which a source at its rate also has once an
insertion or its start has put T at 12. The deletion itself is what
overshoots: a surplus of one or two rounds is taken back as all the Idle
blocks of a beat, up to eight rounds for a one-slot client. We leave the
Deletion rule as the specification gives it.

First attempt (``runs/grant_rules/one_slot_cap.diff``): a one-slot client that
is not behind is never ready as owner or token holder, only as an urgent
client. The calendar-rate phase then loses no data in any of the 50
runs, but every ``workload`` run fails on a one-slot client's source
backlog in the main window (seed 1, client 3: 26 blocks against 18, with
10 Idle blocks inserted, against 15 with form C). Without grants at 4,
insertions raise T and nothing lowers it again, so the backlog climbs by
a block or two at each insertion. For the same reason a fast one-slot
source would back up without bound. The ``ppm`` run does not show this,
because its fast client has 20 slots.

.. list-table:: Seeds 1 to 50, sweep build
   :header-rows: 1

   * - Rule
     - ``workload`` passing
     - ``200g`` passing
     - Runs with an error block
     - One-slot error runs
     - Runs with a one-slot client over its bound
     - 16-slot clients over their bound
     - Client blocks (Gb/s, mean)
   * - form C
     - 15
     - 49
     - 12
     - 11
     - 22
     - 6
     - 407.60
   * - one-slot clients by fill only
     - 0
     - 47
     - 3
     - 1
     - 50
     - 12
     - 407.90
   * - granted by a token once after each insertion
     - 0
     - 47
     - 2
     - 0
     - 50
     - 13
     - 407.84

With the first attempt the three error runs are the final drains of ``200g``
seeds 1 and 26 (clients of 4 and 5 slots) and of ``workload`` seed 21
(client 15, one slot), none in the calendar-rate phase. The calendar-rate
window still deletes 124 Idle blocks a run on average (163 with form C),
from the clients of more than one slot.

The sign-off bench check of the first attempt fails three runs. ``workload``
stops on the one-slot backlog above, ``200g`` sends an error block of
client 10 in its final drain, and ``greedy`` finds no Idle deleted for its
greedy one-slot client above its high watermark. That client is the
fast source of the bench, and it needs the grants at 4 that the attempt
takes away.

Second attempt (``runs/grant_rules/one_slot_insertion.diff``): the rate
adapter reports each beat that the Insertion rule moved on, and a one-slot
client that is not behind is granted by a token, with its tokens at the
cap, only once after such a beat. A grant at 4 should then take back only
what an insertion put in. No ``workload`` run loses data, and the two
error runs are the final drains of ``200g`` seeds 1 and 26 as with the
first attempt, but every ``workload`` run still fails on a one-slot
backlog. Seed 1 gives the same figures as the first attempt (client 3,
26 blocks against 18 after 10 inserted Idle blocks), so the grant after
an insertion seldom comes in the main window, and the source's start
lead and a fast source's surplus are never taken back either. Its
sign-off bench check fails the same three runs as the first attempt's,
``greedy`` included.

The RTL keeps form C. Neither attempt is a mend, since both trade the
data loss of the calendar-rate phase for one-slot source backlogs over
their bound that nothing lowers again.

A bench phase of one-slot clients at their rate with blocks in hand, for
``one_client``, shows the cause directly. Three one-slot clients send
short packets in beats of eight at exactly their rate from sources that
start with 20 blocks. With form C the window of 2,000 cycles deletes 9
Idle blocks, with either attempt none. The phase adds about 11,400 cycles to
``one_client`` (21,672 against about 10,240), most of them the calendar
writes, their settling time and the drain. It checks that no Idle block
of those clients is deleted, which the Deletion rule as specified does
not promise, so it is not in the sign-off bench. It is kept as
``runs/grant_rules/one_slot_phase.diff``, and the two attempts as diffs
of ``rtl/`` against the RTL of ``d7733f9``. The data loss that it
precedes shows in the sweep (``make sweep``).

Not run or not checked: synthesis of either attempt, ``make eco-compare``,
the grant ledger of the cases above, seeds 51 to 100, the 24-client full
calendar and the ``NUM_CLIENTS`` 48 throughput cases, mutants, coverage
and gate-level runs. No bench phase has a one-slot source faster than its
slot by a FlexE offset, so the fast case was judged by ``greedy`` alone.
