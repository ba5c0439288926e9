# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of the trial run final_mends_5, commit fc4aba2](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off** at this commit. The signed-off figures
below are those of the twelfth whole run of the base, made by `make
signoff SIGNOFF_RECORD=--record` in a clean checkout of `5871dca`
(`final_mends_3`). It ended SIGNOFF OPEN with 26 checks passing (+14.3 ps
setup at SS, +9.9 ps hold at FF), the mutants check (19 of 30) and the
throughput goal (406.11 Gb/s against 412.0) open. The second revision was
then run without the four checks of the timing audit and failed on a
wrong layout ECO patch. The patch is now cut only at base nets proved
equal in the base's layout, and the build stops on any equivalence job
that does not end in a proof.

Since then the rate adapter deletes at most one round of a client's
blocks from a beat (`51be446`), which mends the data loss of one-slot
clients at exactly their calendar rate, and the write queues hold 10
entries instead of 8 (`5f653e3`, design review R21), which brings a
client with a share in every queue to its calendar rate with every
position assigned. Every bench run passes with seed 1 on that RTL.
That RTL was laid out once as a trial (`final_mends_5`, +16.2 ps setup
and +8.5 ps hold in the flow, no gcell edge over capacity, 0 router
violations; the second revision's ECO 164 cells and 2 flops, both
equivalence jobs EQUIVALENT), and no whole sign-off run was made on it.
The scan netlist and macros fill 53.21% of the fixed core, and the
floorplan check allows up to 55% from this commit (design review R40).
Netlist freeze is not declared.

## RTL freeze and changes after it

RTL freeze was declared at commit `e83d5a4`. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. These changes have been made since:

- `2e6ecef`: grant rules and a behind mark that waits for beats in flight,
  for the failing `workload` and `200g` runs (design review R21 and R22,
  run record Grant rules: attempts at R21 and R22).
- One batch, routed once (`final_batch`): a pad pair lowers the pad count
  by the `PAD_INTERVAL` that decided it (`364e0fe`, R25), each write queue
  writes the block that the reader takes first (`b71d8a0`, R24), and the
  grant rule derived from the worst case of one write queue (`6979c37`,
  R21 and R26 to R37, run record Grant derivation).
- The batch of mends, routed once (`final_mends`), each with a directed
  bench phase that failed before it: slot lists leave out positions 40 to
  79 at 200G and are derived again at a `PHY_MODE` change (`237486d`); a
  write to the calendar in use empties the written position (`52741b4`);
  only the management FIFOs of the instances in use hold `mgmt_ready`
  (`ea81d92`); at 200G a beat in flight at a round start is written only
  when its first position is read late enough (`eca92fd`, R24); the writer
  loop places a beat that crosses the switch round itself (`a210428`) and
  the own room is held to the client's window (`879af15`); a behind client
  that does not fit at its own position is held for until it is granted
  (`ce8adaa`). The run records are Configuration changes in traffic, Late
  writes at 200G under bursts at the request limit, and Writer position and
  own room at a calendar switch.
- The second batch of mends, routed once (`final_mends_2`), each with a
  directed bench phase that failed before it: a behind heavy owner that
  does not fit while another client is held for waits and is held for
  next (`14c6983`, `1333f2b`, phase of two behind clients held one after
  another in `pauses`), and a `PHY_MODE` change takes effect at a segment
  boundary, so that every overhead group has one size and a later switch
  follows a block 0 group (`587f937`, R39, phase of switches after a
  `PHY_MODE` write in `200g`).
- Three more changes of that batch, routed once (`final_mends_3`): the
  first room stage judges the beats granted after a restart jump by the
  room that the jump leaves (`2559e95`, phase of a client enabled again
  restarting with a jump in `greedy`, which failed before it), clients
  whose last beat was short or missing give way to clients with a full
  beat (`d7733f9`, R21, phase of clients at their calendar rate in
  `workload`, which failed before it), and the held client only steers a
  last choice between the first two candidates of the plain order, which
  closes the grant path in timing (`76737ef`, proved to choose the same).
  The run records are Room of a restart jump in the first room stage,
  Grant derivation and Layout of the grant order and restart-jump mends.
- One change of the third batch, laid out as a trial (`final_mends_4`,
  no whole sign-off run): a deletion takes at most one round of the
  client's blocks, the first `n` Idle blocks between packets of a beat
  for a client of `n` slots (`51be446`, R21, phase of one-slot clients at
  their calendar rate in `workload`, which underran before it). The run
  record is Layout of the Deletion bound (trial).
- The fourth batch, laid out as a trial (`final_mends_5`): write queues of
  10 entries, so that a beat with eight blocks in one queue fits at a
  queue bound of 3 instead of an empty queue, and an earliest-read choice
  of two comparator levels (`5f653e3`, R21, the full-beat phase of
  `workload` and the full-calendar phase of `ppm`, which failed before
  it). Synthesis builds with the goal speed from `fc4aba2`. The run
  records are Grant rules, Deeper write queues, and Layout of the deeper
  write queues (trial).

The outline is fixed since the first change: 263.142 x 187.920 um, which
the limits hold as the die area goal. The scan netlist and macros of
`final_mends_3` fill it to 49.51%. Signal pins are fixed by the committed
pin order table (`doc/olbia_fxs_pins.txt`), so a new netlist keeps them.

No earlier ECO script or patch became unused with the new layout: the
second revision's patch is cut anew from each base (`eco/`), and the
timing ECO is a stage of the flow.

## Targets

Layout figures come from the routed run `final_mends_3` (commit
`5871dca`) in `runs/runs.csv`, with the flow's own extraction, and from
the project's own checks on the same build (record Layout of the grant
order and restart-jump mends). Sign-off figures come from the twelfth
whole run of the base, made in `make signoff` with `--record`
(`runs/signoff.csv`). Bench figures come from the twelve runs of that
sign-off run. The RTL at this commit adds the Deletion bound and write
queues of 10 entries. Its trial layout is recorded in Layout of the
deeper write queues (trial), and its bench figures come from sign-off's
bench check on `5f653e3` and from seeds 1 to 100 run by hand on the bench
that check built; those rows name it.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +7.8 ps at SS in the flow; +14.3 ps at sign-off (func, from the owner's hit register to the rate adapter's `view_peak`); +16.2 ps in the flow on the trial of the present RTL | `final_mends_3`, twelfth whole run; `final_mends_5` |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +17.1 ps after the placement's setup repair (synthesis estimate 12 ps over the clock); +19.1 ps on the trial of the present RTL (synthesis estimate a period of 913 ps) | `final_mends_3`; `final_mends_5` |
| Hold | met at FF, 8 ps uncertainty | +10.5 ps in the flow; +9.9 ps at sign-off; +8.5 ps in the flow on the trial of the present RTL | `final_mends_3`, twelfth whole run; `final_mends_5` |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | `final_mends_3`, twelfth whole run |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | inputs of `core_clk` +21.3 ps setup at SS and +8.7 ps hold at FF in the flow after the timing ECO (263 cells new or resized; run record Timing ECO: port margins) | `final_mends_3` |
| Modes | functional and scan shift at 100 MHz | both timed in the flow and at sign-off | `final_mends_3`, twelfth whole run |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,933 scan flops in 16 chains (15 of 1,723 or 1,724 on core_clk, one of 84 on apb_clk); the shift simulation on the delivered netlist passes through every chain of both revisions and fails on a broken one | `final_mends_3` |
| Outline | rectangle 1.4:1, 47% starting utilization, die fixed at freeze (at most 49,450 um2) | 263.142 x 187.920 um (49,450 um2), 1.400:1; 49.51% by the scan netlist and macros; 53.21% on the trial of the present RTL, within the check's 55% (R40) | `final_mends_3`; `final_mends_5` |
| Edges | client west, PCS east, APB and management south | all pins on their edges and on the committed pin order, both revisions (own checks on the routed DEF) | `final_mends_3` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,112 M7 tracks (33.20%) in 21 bands, no signal wire in them | `final_mends_3` |
| Static IR drop | within 2% per rail at SS, 3 mW per macro, fed at the top's M8 crossings | sign-off at SS on the `workload` activity (117.2 mW): 1.62% VDD and 1.23% VSS; own estimate at SS (`make ir-estimate`, activity 0.2, each macro at its Liberty power plus 3 mW, 144.0 mW): 1.29% VDD and 1.21% VSS, 2.19% VSS without the M7 pairs over the macro columns (the check's bad case) | twelfth whole run; `final_mends_3` |
| SLVT share | at most 32% of cells | 13.79% of 164,291 cells | `final_mends_3` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 389.1 ps mean, 79.8 ps skew, macros within 37.4 ps of the mean; apb_clk 122.1 ps, 6.7 ps | `final_mends_3` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run and by the own latency check on the whole run's `workload` log | bench, twelfth whole run |
| Throughput | at least 412.0 Gb/s of client blocks | not met (R21): 406.11 Gb/s in `workload` (seed 1) in the twelfth whole run; 407.84 Gb/s in sign-off's bench check of `5f653e3`, where every run passes with seed 1 and `ppm`'s full-calendar phase gives 411.51 Gb/s; seeds 1 to 100 by hand on that RTL: `workload` 93, `200g` 99, `ppm` 99 | twelfth whole run; bench check of `5f653e3` |
| Size | about 50,000 cells as placed | 133,890 synthesized, 163,748 placed and routed (fill and taps aside); on the trial of the present RTL 145,592 synthesized (the limit is 150,000) and 168,045 placed and routed | `final_mends_3`; `final_mends_5` |
| Bench time | twelve runs under 40 s in Verilator | not met: 47 s in the twelfth whole run; 55 s in sign-off's bench check of `5cd3457`; 104 s in the bench check of the CI dry run of `16b4b95` (three jobs, beside the other CI lanes) | twelfth whole run; bench check of `5cd3457`; CI dry run |
| Coverage | 90% of lines and branches | 99.1% of lines, 98.4% of branches | twelfth whole run |
| Mutants | 26 of 30, and 14 of 20 in control logic | not met: 19 of 30, and 13 of 20 in control logic; 18 of 30 and 13 of 20 on the present RTL (CI dry run of `38a3ca6`) | twelfth whole run; CI dry run |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 26 checks pass, mutants and goals open. Second revision: run without the timing audit (SIGNOFF PARTIAL): SIGNOFF FAIL, without the timing audit: frozen (79 cells moved), bench, layout and slack (+9.2 ps setup, +9.9 ps hold) pass; equivalence, RTL and the final netlist's three delayed runs fail on `switch_delay`, and pass with the mended patch (checks run alone); mutants 19 of 30 (14 of 20 in control logic) and goals open | twelfth whole run; revision's run without the timing audit |

The block is one level, so flat timing across levels does not apply.

## Status

Closed:

- Specification (`doc/interface.rst`), plan, design review (R1 to R39,
  E1 to E13) and integration notes; reference model and self-checking
  bench with twelve runs; a grant model (`model/grant_model.py`).
- Full RTL at full size with the changes above; layout through scan
  stitching, clock trees, global and detailed routing, a timing ECO on
  the routed database, fill and GDS, and the hand-off views (`make
  views`): GDS, LEF, Liberty and SPEF for the slow and fast corners,
  netlists, SDC for both modes, pin table.
- On `final_mends_3`: no global route overflow after repair, 0 router
  violations, and the project's own checks of floorplan, scan shift, SLVT
  share, clock tree, pins, latency and IR estimate pass, each shown to fail on a bad input
  in `tests/cases/`.
- The eight port defects of the batch are mended, each with a directed
  phase in a sign-off bench run that failed on the RTL before its mend:
  slot lists at 200G (`200g`), a position moved in the calendar in use
  (`lockout`), the management port at 200G (`two_200g`), writes at 200G
  under bursts at the request limit (`two_200g`), a short slot list that
  changes length at a switch and a client left with one slot (`switches`),
  and a behind one-slot client beside idle clients (`pauses`).
- Two port defects of the second batch are mended, each with a directed
  phase that failed on the RTL before its mend: behind heavy owners that
  do not fit while another client is held for are held one after another
  (`pauses`, two behind clients held one after another, with the wait
  bound of the specification's Client bus), switches after a
  `PHY_MODE` write in traffic follow a block 0 group (`200g`, R39), and
  the beats granted after a restart jump are judged on the room that the
  jump leaves (`greedy`, a client enabled again restarting with a jump).
  Clients at their calendar rate (R21) are mended for the review's
  cases: the calendar-rate phase of `workload` failed before the new
  grant order and passes, one-slot clients keep their data since the
  Deletion bound (`workload`'s one-slot phase underran before it), and
  with write queues of 10 entries a 19-slot client whose source always
  has a full beat reaches its rate with every position assigned
  (`workload`'s full-beat phase and `ppm`'s full-calendar phase failed
  before and pass in seeds 1 to 16). Misses in a few seeds remain (open,
  below).
- Write margin (R24): at 400G every write lands at least two cycles before
  its read at any request pattern within the specification's limit, and at
  200G at least one, by the first-position rule. `make peak-writes` passes all 16 seeds on the RTL of `50ec9d0` (closest write 8 cycles before its read at 400G, 2 at 200G), with the bench's handling of a behind client's dropped tail (`e1f13aa`) (plan, Write margin; run
  records Write margin at the request limit and Late writes at 200G under
  bursts at the request limit, `make peak-writes`).
- Static IR drop is judged at SS, the limits' corner. The grid has three
  M7 pairs over each macro column. Sign-off's check on the `workload`
  activity reads 1.62% VDD and 1.23% VSS on `final_mends_3`, and the own
  estimate 1.29% and 1.21% (record Static IR drop at the slow corner).
  The integration notes give the slow corner's grid budget.
- `make signoff` builds both revisions to GDS and views, makes the whole
  sign-off run of each and then runs every own check of both. The latency
  check reads the `workload` log of the base's run made there. The scan
  shift simulation runs on each revision's delivered netlist and passes
  all 16 chains of both (run record Scan shift on the delivered netlists).
  `make signoff SIGNOFF_RECORD=--record` ran in a clean checkout of
  `5871dca` with an empty build folder. It built both revisions (about 20
  minutes) and made the base's whole run (about two hours, the timing
  audit's port traces taking 2 h 3 min). The command was then stopped two
  minutes into the revision's whole run, which would have ended after the
  time this stop had. The revision was run with every check except the
  timing audit, and the own checks of both revisions with the same make
  targets on the same build (record First whole sign-off runs, Twelfth
  run). The own checks passed there except `peak_writes`, whose
  bench accounting is mended since, the sweep and the second revision's routed equivalence job, which passes
  with the proved patch cut on the same base and on the trial
  `final_mends_4`.
- The bench counts only client blocks in its throughput figure, checks
  every configured client's accepted rate and source backlog in
  `workload` and `200g`, fails a client whose source sends nothing, and
  draws client numbers and `LOW_WM` values from the seed, so the runs
  together use all 24 client contexts. `make sweep` runs `workload` and
  `200g` for seeds 1 to 100 (run record Bench: client throughput and the
  seed sweep).
- Pad interval (R25): the specification states from which boundary a
  `PAD_INTERVAL` written during traffic acts; the sequencer's early pad
  pair is fixed and the `overhead` run writes the register near boundaries.
- DRC reach: four draws judged 276 of the die's 513 windows of the
  database of `cb537c4`, and four draws 278 of the `final_batch` database,
  every marker in a stock rule (run record DRC reach).
- Repeatable builds: a second build of the committed sources at 8 threads
  gave a final DEF equal to the first for `final_batch` (`make rebuild
  compare-builds`, run record Second build). For `final_mends_3` the
  clean checkout's build and a trial build of the same RTL at 8 threads
  gave byte-equal final DEFs (sha256 compared by hand, not by `make
  compare-builds`).

Open (`signoff/pending` lists each with its figure):

- R21, what is left: over seeds 1 to 100 on the RTL of `5f653e3`
  (run by hand), `workload` fails 7 (five on a source backlog 1 to 4
  blocks over its bound, two with a one-slot client's blocks dropped in
  the calendar-rate phase), `200g` 1 (one error block) and `ppm` 1 (ten
  blocks dropped); none was traced. The throughput goal is not met
  (407.84 Gb/s against 412.0). Run record Grant rules, Deeper write
  queues.
- The mutants check catches 18 of 30 mutants (26 needed) and 13 of 20 in
  control logic (14 needed) on the present RTL (19 of 30 in the twelfth
  whole run). No test was added for the survivors in this
  batch; `mutants.csv` of the twelfth whole run lists them.
- The twelve bench runs take 55 s or more, over the 40 s target (Targets,
  Bench time).
- Netlist freeze waits for a whole run that passes.
- The second revision (delayed switch) exists as patches in `eco/`, with
  its own bench runs (`delayed`, `delayed_200g`, `delayed_resets`) and a
  cycle-by-cycle compare of the PCS output against the base on the base's
  twelve runs (`make eco-compare`). Its layout is an ECO on the base's
  final database (`make eco-gds`, run record Second revision: layout ECO
  on the base's routed database). On `final_mends_3` it adds 193 cells and
  2 flops on existing clock leaves and chains and removes 119 base cells.
  With the core at 56% its new cells were legalized up to 182.8 um from
  their first places, and its timing ECO repaired a 1,059 ps miss with
  1,058 cells new, resized or moved (7 moved), leaving +2.1 ps setup at SS
  and +10.5 ps hold at FF in the flow. That patch was wrong: one matched
  base gate (`_3294_`) computes the complement in the layout, since the
  router's repair moved an inverter across it, so `u_csr.switch_delay`
  took a wrong next state and register 020 read 00000032 for 00000072 in
  the delayed runs on the final netlist. Every match of the cut is now
  proved in the base's layout by a SAT check of both cones. On the same
  base the mended patch refuses that match and keeps 193 cells and 2
  flops, its timing ECO has 1,094 cells (4 moved, +2.0 ps setup at SS,
  +10.5 ps hold at FF in the flow, at four threads), and its final netlist
  is proved equal to the patched RTL by the flow's job and by sign-off's
  equivalence and RTL checks, and its delayed gate-level runs pass (run record Second revision: a patch cut
  proved against the base's layout). Its scan shift passes all 16 chains, its
  SLVT share is 14.10%, its moved cells (7 by the flow's count, 79 by sign-off's) are within
  the limit of 300, and
  `make eco-compare` finds the PCS output of both revisions' RTL equal in
  all twelve runs. Its sign-off
  configuration is `signoff/olbia_fxs_eco.toml`, with the same limits, a
  `[frozen]` table on the base's routed database and its own bench runs.
  Its run on `final_mends_3` left out the four checks of the timing audit
  and ended SIGNOFF FAIL, with lock, frozen (no port, pin, outline or
  clock tree change, 79 cells moved against 300 allowed), bench, coverage,
  layout, power (117.3 mW), IR and slack checks passing (+9.2 ps setup at
  SS into the grant choice's `hit_k2`, +9.9 ps hold at FF), equivalence,
  RTL and the three delayed gate-level runs on the final netlist failing,
  and mutants (19 of 30, 14 of 20 in control logic) and goals open. On the trial `final_mends_4` the proved cut adds 178
  cells and 2 flops and removes 105, its new cells are legalized within
  9.4 um, its timing ECO has 11 cells (+4.8 ps setup at SS, +13.9 ps hold
  at FF in the flow), and both of the flow's equivalence jobs end
  EQUIVALENT; no sign-off run was made on it. Release 1.0 waits for both
  revisions to pass.

Weaknesses found and not yet mended:

- The write queues hold 10 entries (R21), so a beat with eight blocks in
  one queue fits at a queue bound of 3. The remaining misses of the seed
  runs (Open, R21) were not traced, and the `NUM_CLIENTS` 48 throughput
  case of the review was not run. One-slot clients at exactly their rate
  reach their token cap and are granted at a fill of 4, their only
  possible `HIGH_WM`; since `51be446` that grant deletes at most one Idle
  block, which leaves the next urgent grant a full beat. Synthesis
  relaxes the clock for the whole design at this depth unless it builds
  with the goal speed, and the bank alone met the clock with no time to
  spare; which path the fast build found out of reach is not known (run
  record Grant rules, Deeper write queues).
- The hold for a behind client that does not fit at its own position
  (`ce8adaa`) stops the owners and token holders that share its write
  queues until it is granted. Before the grant order of `d7733f9` it took
  client 0 of `workload` from 1.200 to 1.181 blocks a cycle, and the bench
  does not measure how often it holds other clients. The hold is taken for the owner in the calendar in use
  only, so near a switch a behind heavy client that owns the visited
  position only in the new calendar is not held for until round R; no
  bench run tries that.
- The bench's end-of-run check matches a behind client's drops only
  against a later start block, so a client still behind when its source
  stops has its dropped tail reported as never sent. A trace of the three
  failing `peak_writes` seeds, and of 200G seed 7 on `2c87647`, found
  every such block dropped by the Behind rule and counted in
  `CNT_DROPPED`, and every macro write of those clients read once (run
  record Sent blocks that never left the PCS port in peak_writes). The
  same message ends `workload` seeds 74, 85 and 99 of the sweep, which
  were not traced. The bench's end-of-run handling of those tails
  (`e1f13aa`) relies on `CNT_DROPPED` and the block sum, so a tail that the design lost but
  counted as dropped would pass it. With whole-beat sources, a one-slot
  client at a `HIGH_WM` of 4 loses its margin when a token grant comes at
  a fill of 4, and a restart whose start block is late in its beat keeps
  too few blocks to last until the next beat.
- The second revision's patch looks for base nets by simulated values as
  well as by structure, so its size depends on the patterns drawn (193 or
  190 new cells with two sets). Each match is proved in the base's layout
  against registers and ports paired by name, which rests on the whole
  netlist's equivalence job for the pairing. A match that the solver
  cannot prove in 60 s is refused, so a harder base can give a larger
  patch. The bad input of `make eco-equivalence-bad` ends INCONCLUSIVE on
  its budget (9 minutes) rather than with a difference found. The proof that with
  `DELAY` clear it acts as the base ties its two new registers to 0; with
  only the written bit held at 0 the equivalence checker gave no answer.
- The bench draws the client number of every role and each `LOW_WM` from
  the seed, so the sign-off runs, with their fixed seeds, test one draw. A
  fault in one client's context is caught only where that draw puts the
  client in a run that exercises the fault. The tests written for earlier
  survivors probe the contexts of their own roles only, so with the
  sign-off seeds the mutants check caught 19 of 30 instead of 26 on the
  RTL before the batch, and 19 of 30 (13 of 20 in control logic) in the
  twelfth whole run. Among the survivors of that run are a stuck
  `holding` in the grant choice and a demand bit of the new fit check
  (`fit_ahead`), so the hold and the order of the token candidates are
  not fully pinned down by the bench.
- The grant rule's bound holds only within a stated condition: at most
  three one-slot clients whose slots share a write queue (two at 200G),
  and other clients that use their grants. The grant model fails its
  worst calendar (`burst400`) in 5 of 5 seeds and a calendar of one-slot
  pairs in 3 of 5.
- The restarts of the behind client in `pauses` must be taken within one
  pointer sweep (42 cycles at 200G). Over seeds 1 to 8 on the RTL of
  `87cb605` the slowest took 40 cycles, so the check has little margin.
- The `ppm` run offsets its clients by 2%, not by the 100 ppm of a FlexE
  client, because a run of bench length cannot resolve 100 ppm against
  the fill's granularity of one round. Its tolerances, derived from the
  rate adaptation rules, are about a third of the counts.
- The bench's source follows a calendar switch `LOW_WM + 1` rounds before
  R, as the specification's switch rule says a scheduler does. A scheduler
  that changes a shrinking client's rate earlier can underrun it inside a
  long packet, and the bench does not try that (design review R23).
- The bench asks for 6.25 blocks a cycle on average at 200G too, twice
  that PHY's average, so the `200g` runs have half the write margin that
  the plan's reasoning assumes.
- The bench books an Idle block that a behind client sends just before its
  start block as delivered. The RTL drops and counts it, as the
  specification's Behind rule says; in `workload` with seed 1 on the RTL of
  `2e6ecef`, `CNT_DROPPED` read 584 where the bench expected 583.
- The twelfth whole run's DRC drew 103 of the die's 513 windows, and no
  draw has judged about half of the die.
- The IR drop at SS is an estimate with an activity of 0.2 on every net,
  not the workload's. It reads above sign-off at TT on the grid of one
  pair (2.16% against 1.70%), and its 0.58 points of margin on VDD at SS
  rest on that.
- A `HIGH_WM` above 12 acts as 12, which the register table does not say.
  Blocks that the flush of a written calendar position drops are counted
  in no counter, and a write of the same value to a position of the
  calendar in use still empties it. A `PHY_MODE` change while a calendar
  switch is pending derives the slot lists again, and no bench run tries
  it.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | self-checking bench, reference model, four-state check, macro and clock-gate models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, scan, power grid, placement, stitching, clock tree, routing, fill, GDS, views, pictures and the own checks |
| `tools/` | everything that names a flow tool: make includes, synthesis script, checks, versions (`tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's locked limits, IR feed points, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table, sign-off figures and records of the runs that decided something |
| `tests/cases/` | bad inputs written for the project's own checks |
| `eco/` | the second revision's patches to the base's RTL, bench and `design.json`, its make targets and the PCS trace compare |

## Tools and commands

The flow needs the machine's synthesis, place-and-route, simulation and
equivalence tools (named, with versions and the step each runs, in
`tools/README.rst`), OpenROAD for pictures and the own checks, KLayout's
Python module for the GDS merge, Verilator, Python 3 and the `signoff`
command, which is the project's sign-off. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: each CI step, then a pass and fail count |
| `make ci` | the CI steps side by side (`make -j 6 ci`): lock, design and bench checks, coverage, mutants, four-state check, flow through placement, floorplan checks, equivalence, early sign-off |
| `make` | every result from committed files, through routing, GDS and the hand-off views of both revisions |
| `make signoff` | both revisions built to GDS and views, the whole sign-off run of each (`build/signoff/olbia_fxs`, `build/signoff/olbia_fxs_eco`), then every own check of both; it goes on past a failure and fails at the end if any part failed. `SIGNOFF_RECORD=--record` writes both runs' main figures to `runs/signoff.csv` after a layout change |
| `make sweep` | `workload` and `200g` for seeds 1 to 100 on the compiled simulator, side by side (`SWEEP_JOBS`) |
| `make peak-writes` | the bench at the PCS's request limit with a check of every slot buffer write's margin against its read |
| `make eco-src` | the base's sources copied to `build/eco/src` with the second revision's patches applied |
| `make eco-compare` | the base's twelve bench runs on both revisions, with the PCS output compared in every cycle |
| `make eco-gds` | the second revision's synthesis, patch, layout ECO on the base's final database, timing ECO, final stage and GDS in `build/eco`; the patch waits for the proof of the synthesized netlist and the GDS for the proof of the final netlist, so a failed or undecided equivalence job stops it |
| `make eco-all` | `eco-gds`, then the revision's own checks (moved cells, scan shift, SLVT share, floorplan), its equivalence jobs and their bad-input check |
| `make eco-views` | the second revision's hand-off views in `build/eco/views`, from the database in `ECO_FINAL_DIR` |
| `make eco-signoff` | the second revision's whole sign-off run (`signoff/olbia_fxs_eco.toml`) alone, then its own checks, the PCS compare and the pin check among them |
| `make check-pins` | both revisions' pins and die against the committed pin order table and each other |
| `make ir-estimate` | static IR drop of the routed block at the limits' corner, with the sign-off feed points and a fixed activity, as a check of the grid beside sign-off's IR check |

Stages are reused when the contents of their inputs are unchanged. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts.
