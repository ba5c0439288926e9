# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of run final_mends_2, commit 2c87647](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off** at this commit. The second batch of mends
was laid out once, as a new run of the whole flow (`final_mends_2`), and
the second revision's layout ECO was applied to its final database. Both
revisions then went through one `make signoff SIGNOFF_RECORD=--record` in
a clean checkout of `2c87647` with an empty build folder (the eleventh
whole run of the base and the second of the revision). The base ended
SIGNOFF OPEN with 20 checks passing, every layout, logic and timing check
among them (+18.1 ps setup at SS, +10.1 ps hold at FF). Its lock check had
no copy of the locked limits beside that checkout and was not applicable;
it passes on the same files in the working tree. The second revision ended SIGNOFF OPEN with 22 checks passing, the lock and frozen checks among them, with the same slacks. In both
revisions the `workload` run fails, since clients at their calendar rate
still get too few grants (design review R21), and the `greedy` run fails
in its phase of a client enabled again that restarts with a jump, since
the eligibility judges that jump on the room from before it. Both are
listed misses, and with them the bench check, coverage, mutants, the
gate-level runs of `workload` and `greedy`, power, IR drop and the
throughput goal stay on the pending list. Netlist freeze is not declared.

## RTL freeze and changes after it

RTL freeze was declared at commit `e83d5a4`. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. Four changes have been made since:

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
  `PHY_MODE` write in `200g`). Two further defects at the ports are not
  mended, and their directed phases fail as listed misses: clients at
  their calendar rate (R21, `workload`) and a restart jump judged on the
  room from before it (`greedy`).

The outline is fixed since the first change: 263.142 x 187.920 um, which
the limits hold as the die area goal. The scan netlist and macros of the
second batch of mends fill it to 48.41%. Signal pins are fixed by the committed
pin order table (`doc/olbia_fxs_pins.txt`), so a new netlist keeps them.

No earlier ECO script or patch became unused with the new layout: the
second revision's patch is cut anew from each base (`eco/`), and the
timing ECO is a stage of the flow.

## Targets

Layout figures come from the routed run `final_mends_2` (commit
`2c87647`) in `runs/runs.csv`, with the flow's own extraction, and from
the project's own checks on it in the same `make signoff` (record Layout
of the second batch of mends). Sign-off figures come from the eleventh
whole run of the base, made in that `make signoff` with `--record`
(`runs/signoff.csv`). Bench figures come from the twelve runs of that
sign-off run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +10.7 ps at SS in the flow; +18.1 ps at sign-off (func, from the reserve's queue bound to a token counter) | `final_mends_2`, eleventh whole run |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +18.7 ps after the placement's setup repair (synthesis estimate 50 ps over the clock) | `final_mends_2` |
| Hold | met at FF, 8 ps uncertainty | +10.7 ps in the flow; +10.1 ps at sign-off (from the distributor's data register to a write queue register) | `final_mends_2`, eleventh whole run |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | `final_mends_2`, eleventh whole run |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | inputs of `core_clk` +39.9 ps setup at SS and +17.7 ps hold at FF in the flow, with the timing ECO padding each input only to the gap to sign-off's reference register (121 cells new or resized; run record Timing ECO: port margins) | `final_mends_2` |
| Modes | functional and scan shift at 100 MHz | both timed in the flow and at sign-off | `final_mends_2`, eleventh whole run |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,837 scan flops in 16 chains (15 of 1,716 or 1,717 on core_clk, one of 84 on apb_clk); the shift simulation on the delivered netlist passes through every chain of both revisions and fails on a broken one | `final_mends_2` |
| Outline | rectangle 1.4:1, 47% starting utilization, die fixed at freeze (at most 49,450 um2) | 263.142 x 187.920 um (49,450 um2), 1.400:1; 48.41% by the scan netlist and macros | `final_mends_2` |
| Edges | client west, PCS east, APB and management south | all pins on their edges and on the committed pin order, both revisions (own checks on the routed DEF) | `final_mends_2` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,112 M7 tracks (33.20%) in 21 bands, no signal wire in them | `final_mends_2` |
| Static IR drop | within 2% per rail at SS, 3 mW per macro, fed at the top's M8 crossings | estimate at SS (`make ir-estimate`, activity 0.2, each macro at its Liberty power plus 3 mW): 1.46% VDD (a clock buffer at the north-west corner) and 1.29% VSS (a clock buffer on the south edge) with 139.0 mW, with three M7 pairs over each macro column (2.19% VSS without them, the check's bad case); sign-off's check at SS gives no figure while `workload` fails | `final_mends_2`; `grid_macro_m7` |
| SLVT share | at most 32% of cells | 10.66% of 152,443 cells | `final_mends_2` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 374.4 ps mean, 107.4 ps skew, macros within 33.5 ps of the mean; apb_clk 172.7 ps, 4.5 ps | `final_mends_2` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run; the own latency check fails on the whole run's failing `workload` log | bench, eleventh whole run |
| Throughput | at least 412.0 Gb/s of client blocks | not met (R21): client 0 had 1.181 blocks a cycle accepted against 1.250 in `workload` (seed 1); the sweep passes 79 of 200 runs (`workload` 0 of 100, `200g` 79 of 100), with an error block in 4 (workload seeds 20 and 53, 200g seeds 10 and 26) | eleventh whole run, `make sweep` in the same `make signoff` |
| Size | about 50,000 cells as placed | 128,672 synthesized, 151,899 placed and routed (fill and taps aside) | `final_mends_2` |
| Bench time | twelve runs under 40 s in Verilator | not met: 48 s in sign-off's bench check at `-j 8` with the machine busy (load about 12), for 292,000 core cycles. The directed phases of the second batch add about 19,200 cycles (`200g` 6,106, `pauses` 6,353, `greedy` 6,773) | eleventh whole run |
| Coverage | 90% of lines and branches | not run on either batch (the check needs every bench run to pass); 98.5% of lines and 97.5% of branches on `87cb605` | eighth whole run |
| Mutants | 26 of 30, and 14 of 20 in control logic | not run on either batch (as coverage); 26 of 30 and 17 of 20 on `87cb605`; 19 of 30 and 14 of 20 with the client numbers drawn from the seed, on the RTL before the first batch | eighth whole run; mutants check alone |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF OPEN, 20 checks pass; bench, coverage, mutants, gate-level, power, IR and goals open on `workload` and `greedy`; lock not applicable in the clean checkout (passes in the working tree). Second revision: SIGNOFF OPEN, 22 checks pass (lock and frozen among them), +18.1 ps setup, +10.1 ps hold, the same seven open | eleventh whole run; second whole run of the revision |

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
- On `final_mends_2`: no global route overflow, 0 router violations, and
  the project's own checks of floorplan, scan shift, SLVT share, clock
  tree, pins and IR estimate pass, each shown to fail on a bad input
  in `tests/cases/`.
- The eight port defects of the batch are mended, each with a directed
  phase in a sign-off bench run that failed on the RTL before its mend:
  slot lists at 200G (`200g`), a position moved in the calendar in use
  (`lockout`), the management port at 200G (`two_200g`), writes at 200G
  under bursts at the request limit (`two_200g`), a short slot list that
  changes length at a switch and a client left with one slot (`switches`),
  and a behind one-slot client beside idle clients (`pauses`). Clients at
  their calendar rate (R21) are listed as a miss below.
- Two port defects of the second batch are mended, each with a directed
  phase that failed on the RTL before its mend: behind heavy owners that
  do not fit while another client is held for are held one after another
  (`pauses`, two behind clients held one after another, with the wait
  bound of the specification's Client bus), and switches after a
  `PHY_MODE` write in traffic follow a block 0 group (`200g`, R39). A
  restart jump judged on the room from before it (`greedy`) and R21 are
  listed as misses below.
- Write margin (R24): at 400G every write lands at least two cycles before
  its read at any request pattern within the specification's limit, and at
  200G at least one, by the first-position rule (plan, Write margin; run
  records Write margin at the request limit and Late writes at 200G under
  bursts at the request limit, `make peak-writes`).
- Static IR drop is judged at SS, the limits' corner. The grid has three
  M7 pairs over each macro column, and the own estimate reads 1.46% VDD and 1.29% VSS on
  `final_mends_2` (record Static IR drop at the slow corner). The integration notes give the slow corner's grid budget.
- `make signoff` builds both revisions to GDS and views, makes the whole
  sign-off run of each and then runs every own check of both. The latency
  check reads the `workload` log of the base's run made there. The scan
  shift simulation runs on each revision's delivered netlist and passes
  all 16 chains of both (run record Scan shift on the delivered netlists).
  The gate-level pending rows name only the `workload` and `greedy` items.
  `make signoff SIGNOFF_RECORD=--record` was run once as one command
  in a clean checkout of `2c87647` with an empty build folder (2 h 41 min).
  The second revision's whole run in it was stopped by the machine's
  out-of-memory killer after 8 minutes, with a CI dry run started beside
  it, so that run was made again alone with the same command line and
  output folder while the own checks went on (record First whole sign-off
  runs, Eleventh run). The own checks of both revisions pass except the
  listed latency, `peak_writes` and sweep misses, and the command ended
  with a failure for those and for the stopped run.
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
  compare-builds`, run record Second build). For `final_mends_2` the
  clean checkout's build and the working tree's build at 8 threads gave
  byte-equal final DEFs (sha256 compared by hand, not by `make
  compare-builds`).

Open (`signoff/pending` lists each with its figure):

- R21, listed as a miss: `workload` fails, in its measurement and in its
  phase of clients at their calendar rate, and `make sweep` passes 79 of 200 runs, 4 of them failing on an error block. Six failing `workload` seeds end with a client's sent blocks never leaving the PCS port (see the weaknesses below).
- The restart of a client enabled again with a jump is granted on its
  room from before the jump, listed as a miss: `greedy` fails in its
  phase of that case (see the weaknesses below).
- `peak_writes` ends with a client's blocks never leaving the PCS port in
  200G seed 7, with no late write; this looks like the dropped tail of
  the sweep's seeds but is not traced.
- The twelve bench runs take 48 s, over the 40 s target (Targets, Bench
  time).
- Coverage, mutants, the gate-level `workload` and `greedy` runs, power
  and IR drop need passing `workload` and `greedy` runs, and netlist
  freeze waits for a whole run that passes. Until then `make ir-estimate` judges IR drop at SS.
- The second revision (delayed switch) exists as patches in `eco/`, with
  its own bench runs (`delayed`, `delayed_200g`, `delayed_resets`) and a
  cycle-by-cycle compare of the PCS output against the base on the base's
  twelve runs (`make eco-compare`). Its layout is an ECO on the base's
  final database (`make eco-gds`, run record Second revision: layout ECO
  on the base's routed database). On `final_mends_2` it adds 168 cells and
  2 flops on existing clock leaves and chains, removes 128 base cells and
  moves none, has 0 router violations and +10.7 ps setup at SS and +10.7
  ps hold at FF in the flow. Its final netlist is proved equal to the patched RTL (three jobs, EQUIVALENT), its scan shift passes all 16 chains and its SLVT share is 10.65%. Its sign-off configuration is
  `signoff/olbia_fxs_eco.toml`, with the same limits, a `[frozen]` table
  on the base's routed database and its own bench runs. Both revisions' pins and die match the committed pin order table in every shape (`make check-pins`). Its
  second whole sign-off run, in the same `make signoff`, ended SIGNOFF OPEN (82 minutes, made again
  alone after the out-of-memory stop): 22 checks pass, lock and frozen
  among them (no port, pin, outline or clock tree change), +18.1 ps setup
  at SS and +10.1 ps hold at FF, and bench, coverage, mutants, gate-level,
  power, IR and goals stay open on `workload` and `greedy` as in the base. Release
  1.0 waits
  for both revisions to pass.

Weaknesses found and not yet mended:

- Clients at their calendar rate get too few grants (design review R21,
  listed as a miss). The grant choice of `fxs_reserve` (the owner of the
  visited position first, then two token holders in turn, tokens lost at
  the cap, and a grant only while the bound of each of the client's
  queues takes its share) does not turn a client's tokens into grants.
  With seed 1 in the eleventh whole run, `workload` gives client 0 (16
  slots) 1.181 of 1.250 blocks a cycle in its measurement. In its phase
  of ten clients of 1 to 40 slots whose sources run at exactly their rate
  in beats of eight, the 40-slot client takes 2.826 of 3.125 blocks a
  cycle and its source backs up by 2,315 blocks in 5,402 cycles against a
  bound of 826. The review's cases R27 (urgent grants not paid from tokens) and
  R28 (the bus cycles that holds cost) belong to the same cause. Eight
  changes of the grant rules and the write queues were tried, of which the
  eighth was taken into the RTL (run record Grant rules: attempts at R21
  and R22), then the rule derived from the worst case of one write queue,
  which the RTL keeps, and three further rules (run record Grant
  derivation, Further attempts), the best of which passes 165 of 200 sweep
  runs but fails `ppm`. The grant ledger of the phase finds 1,216 of its
  5,402 cycles spent on grants that carry no beat, mostly to owners and
  to clients urgent at a fill of 3, while the 40-slot client loses 1,123
  tokens at its cap. A choice that serves first the clients whose last
  beat was full passes the phase and brings client 0 to its rate with
  seed 1, but leaves the other 16-slot client over its backlog bound and
  error blocks in more sweep seeds, so it is kept as a patch only (run
  record Grant choice by the last beat). A further trial rule (a client whose last grant carried
  no beat or a short beat yields, and token holders that fitted a cycle
  before come first; kept as `runs/grant_rules/short_beats.diff`) passes
  `workload` with seed 1 (client 0 at 24,961 blocks for 24,999 positions,
  406.11 Gb/s of client blocks) and 127 of 200 sweep runs, but an error
  block still leaves in 31 of them (45 on the RTL, counted anywhere in a
  run), mostly from one-slot clients of the calendar-rate phase whose
  tokens, which come at 1.28 times their rate, reach the cap at exactly
  their rate. Its synthesis estimate misses the clock by 98 ps against 50,
  and it is not taken (run record Grant derivation, Clients short of a
  beat and Urgent clients whose last grant carried no beat).
- The hold for a behind client that does not fit at its own position
  (`ce8adaa`) stops the owners and token holders that share its write
  queues until it is granted. It took client 0 of `workload` from 1.200 to
  1.181 blocks a cycle, and the bench does not measure how often it holds
  other clients. The hold is taken for the owner in the calendar in use
  only, so near a switch a behind heavy client that owns the visited
  position only in the new calendar is not held for until round R; no
  bench run tries that. When the waiting client chosen next is granted in
  the cycle in which it is chosen, the one after it is held a cycle later
  than the specification's wording gives, within its stated bound.
- At `f112258`, in 3 of 100 `workload` seeds of `make sweep` (10, 43 and
  47), a one-slot client of the calendar-rate phase was still behind when
  its source stopped, and the testbench reported the 37 to 52 blocks of its
  last packet, which the Behind rule drops and `CNT_DROPPED` counts, as
  never sent. None was written into the slot buffer. In the sweep of the
  eleventh whole run's `make signoff` six `workload` seeds (24, 28, 46, 66,
  86 and 93) end with 11 to 42 sent blocks of a client never leaving the
  PCS port; those were not traced. The grant choice before the hold failed
  3 other seeds the same way (run record A behind one-slot client's last
  packet in the calendar-rate phase). The bench's end-of-run check matches
  a behind client's drops only against a later start block, so it cannot
  tell such a tail from a lost block. With whole-beat sources, a one-slot
  client at a `HIGH_WM` of 4 loses its margin when a token grant comes at
  a fill of 4, and a restart whose start block is late in its beat keeps
  too few blocks to last until the next beat.
- The second revision's patch is cut at base nets that match by simulated
  values as well as by structure, so its size depends on the patterns
  drawn (193 or 190 new cells with two sets), and only the equivalence of
  its final netlist with the patched RTL proves it. The proof that with
  `DELAY` clear it acts as the base ties its two new registers to 0; with
  only the written bit held at 0 the equivalence checker gave no answer.
- The bench draws the client number of every role and each `LOW_WM` from
  the seed, so the sign-off runs, with their fixed seeds, test one draw. A
  fault in one client's context is caught only where that draw puts the
  client in a run that exercises the fault. The tests written for earlier
  survivors probe the contexts of their own roles only, so with the
  sign-off seeds the mutants check caught 19 of 30 instead of 26 on the
  RTL before the batch.
- The grant rule's bound holds only within a stated condition: at most
  three one-slot clients whose slots share a write queue (two at 200G),
  and other clients that use their grants. The grant model fails its
  worst calendar (`burst400`) in 5 of 5 seeds and a calendar of one-slot
  pairs in 3 of 5.
- The phase of two behind clients held one after another in `pauses`
  reads `CLIENT_CFG` 8 rounds after the underrunning client's source
  stops, while a one-slot client can write twelve rounds ahead. Under the
  trial grant rule above the read fell between the client's Behind mark
  and its error block, so the check depends on the grant order.
- A one-slot client whose source runs at exactly its rate in whole beats
  reaches its token cap too, since tokens come at 1.28 times its rate; the
  plan says that only a faster source does.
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
- The eleventh whole run's DRC drew 103 of the die's 513 windows, and no
  draw has judged about half of the die.
- The IR drop at SS is an estimate with an activity of 0.2 on every net,
  not the workload's. It reads above sign-off at TT on the grid of one
  pair (2.16% against 1.70%), and its 0.58 points of margin on VDD at SS
  rest on that.
- While a client's restart jump is in the first room stage, its
  eligibility still reads the room counter, which holds the room from
  before the jump. A two-slot client enabled again at 200G (positions 9
  and 28, `CAL_REPEAT` 23, `PAD_INTERVAL` 2427, `LOW_WM` 3, `HIGH_WM` 8) that
  is granted once at its restart and twice more five cycles later has both
  later beats granted on its old room of 24 blocks where the jump left 9.
  `CNT_LATE` then reads 3 and an error block goes out inside its packet.
  The `greedy` phase of a client enabled again shows it (`CNT_LATE` 2, one
  error block). Judging the jump in that stage by the room that it leaves
  alone passes the phase, but releases clients restarting from behind a
  cycle earlier and so moves `workload` onto the R21 path (5 error blocks
  in its calendar-rate phase). Checking that room beside the counter's
  passes the phase with every other run's log unchanged and the sweep of
  seeds 1 to 50 as before; it is kept as a patch for the next layout
  (run record Room of a restart jump in the first room stage), since its
  synthesis estimate (250 ps over the clock on an unchanged path of the
  grant choice) needs a layout to judge.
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
| `make eco-gds` | the second revision's synthesis, patch, layout ECO on the base's final database, timing ECO, final stage and GDS in `build/eco` |
| `make eco-all` | `eco-gds`, then the revision's own checks (moved cells, scan shift, SLVT share, floorplan) and its equivalence jobs |
| `make eco-views` | the second revision's hand-off views in `build/eco/views`, from the database in `ECO_FINAL_DIR` |
| `make eco-signoff` | the second revision's whole sign-off run (`signoff/olbia_fxs_eco.toml`) alone, then its own checks, the PCS compare and the pin check among them |
| `make check-pins` | both revisions' pins and die against the committed pin order table and each other |
| `make ir-estimate` | static IR drop of the routed block at the limits' corner, with the sign-off feed points; stands in for sign-off's IR check while `workload` fails |

Stages are reused when the contents of their inputs are unchanged. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts.
