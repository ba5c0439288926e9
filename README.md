# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of run final_mends, commit d5f8205](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off** at this commit. A batch of mends of eight
defects at the ports and of four sign-off steps was laid out once, as a new
run of the whole flow (`final_mends`, commit `d5f8205`), and the second
revision's layout ECO was applied to its final database. The tenth whole
sign-off run judged the base: every layout, logic and timing check passes,
and it ended SIGNOFF FAIL only on its record check, whose stale pending row
is now removed. The first whole sign-off run of the second revision ended
SIGNOFF OPEN, with 22 checks passing, the frozen check among them. In both,
the `workload` run fails, since clients at their calendar rate still get
too few grants (design review R21, listed as a miss), and with it the bench
check, coverage, mutants, the gate-level `workload` runs, power, IR drop
and the throughput goal stay on the pending list. Netlist freeze is not
declared.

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

Layout figures come from the routed run `final_mends` (commit `d5f8205`)
in `runs/runs.csv`, with the flow's own extraction, and from the project's
own checks on it (record Layout of the batch of mends). Sign-off figures
come from the tenth whole run, made with `--record` on a copy of
`d5f8205` (`runs/signoff.csv`, record First whole sign-off runs). Bench figures come from the twelve runs at commit `f112258`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +10.7 ps at SS in the flow; +14.6 ps at sign-off (func, from `mgmt_channel` to a management FIFO's level register) | `final_mends`, tenth whole run |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +24.9 ps after the placement's setup repair | `final_mends` |
| Hold | met at FF, 8 ps uncertainty | +9.5 ps in the flow; +8.6 ps at sign-off (between two scan flops of the CSR's calendar entries) | `final_mends`, tenth whole run |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | `final_mends`, tenth whole run |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | inputs of `core_clk` +10.7 ps setup at SS and +18.1 ps hold at FF in the flow, with the timing ECO padding each input only to the gap to sign-off's reference register (78 cells new or resized; run record Timing ECO: port margins) | `final_mends` |
| Modes | functional and scan shift at 100 MHz | both timed in the flow and at sign-off | `final_mends`, tenth whole run |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,827 scan flops in 16 chains (15 of 1,716 or 1,717 on core_clk, one of 84 on apb_clk); the shift simulation on the delivered netlist passes through every chain of both revisions and fails on a broken one | `final_mends` |
| Outline | rectangle 1.4:1, 47% starting utilization, die fixed at freeze (at most 49,450 um2) | 263.142 x 187.920 um (49,450 um2), 1.400:1; 48.25% by the scan netlist and macros | `final_mends` |
| Edges | client west, PCS east, APB and management south | all pins on their edges and on the committed pin order, both revisions (own checks on the routed DEF) | `final_mends` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,112 M7 tracks (33.20%) in 21 bands, no signal wire in them | `final_mends` |
| Static IR drop | within 2% per rail at SS, 3 mW per macro, fed at the top's M8 crossings | estimate at SS (`make ir-estimate`, activity 0.2, each macro at its Liberty power plus 3 mW): 1.42% VDD (a clock buffer at the north-west corner) and 1.21% VSS (a south-row macro) with 139.3 mW, with three M7 pairs over each macro column (2.66% on both rails with one pair); sign-off's check at SS gives no figure while `workload` fails | `final_mends`; `grid_macro_m7` |
| SLVT share | at most 32% of cells | 9.34% of 150,618 cells (second revision 9.33%) | `final_mends` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 356.0 ps mean, 86.6 ps skew, macros within 23.8 ps of the mean; apb_clk 130.9 ps, 12.3 ps | `final_mends` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run; the own latency check fails on the whole run's failing `workload` log | bench |
| Throughput | at least 412.0 Gb/s of client blocks | not met (R21): client 0 had 1.181 blocks a cycle accepted against 1.250 in `workload` (seed 1); the sweep passes 79 of 200 runs (`workload` 0 of 100, `200g` 79 of 100) | bench `workload`, `make sweep` |
| Size | about 50,000 cells as placed | 127,503 synthesized, 150,059 placed and routed (fill and taps aside) | `final_mends` |
| Bench time | twelve runs under 40 s in Verilator | not met: 47.3 s one after another at a machine load of about 9, for 274,000 core cycles (sign-off's bench check gave 46 s at `-j 4`). The directed phases of the batch add about 30,000 cycles (the calendar-rate phase of `workload` and the behind phase of `pauses`), and the runs simulate about 5,800 core cycles a second against 6,700 for the bench of `c421cc2` (32.2 s) | bench, commit `f112258` |
| Coverage | 90% of lines and branches | not run on the batch (the check needs every bench run to pass); 98.5% of lines and 97.5% of branches on `87cb605` | eighth whole run |
| Mutants | 26 of 30, and 14 of 20 in control logic | not run on the batch (as coverage); 26 of 30 and 17 of 20 on `87cb605`; 19 of 30 and 14 of 20 with the client numbers drawn from the seed, on the RTL before the first batch | eighth whole run; mutants check alone |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL, 21 checks pass; bench, coverage, mutants, gate-level, power, IR and goals open on `workload`; record failed only on the pending row that waited for measured figures, which is removed. Second revision: SIGNOFF OPEN, 22 checks pass, the same seven open | tenth whole run; first whole run of the revision |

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
- On `final_mends`: no global route overflow, 0 router violations, and the
  project's own checks of floorplan, scan shift, SLVT share, clock tree,
  pins and IR estimate pass, each shown to fail on a bad input in
  `tests/cases/`.
- The eight port defects of the batch are mended, each with a directed
  phase in a sign-off bench run that failed on the RTL before its mend:
  slot lists at 200G (`200g`), a position moved in the calendar in use
  (`lockout`), the management port at 200G (`two_200g`), writes at 200G
  under bursts at the request limit (`two_200g`), a short slot list that
  changes length at a switch and a client left with one slot (`switches`),
  and a behind one-slot client beside idle clients (`pauses`). Clients at
  their calendar rate (R21) are listed as a miss below.
- Write margin (R24): at 400G every write lands at least two cycles before
  its read at any request pattern within the specification's limit, and at
  200G at least one, by the first-position rule (plan, Write margin; run
  records Write margin at the request limit and Late writes at 200G under
  bursts at the request limit, `make peak-writes`).
- Static IR drop is judged at SS, the limits' corner. The grid has three
  M7 pairs over each macro column, and the own estimate reads 1.42% VDD
  and 1.21% VSS on `final_mends` (record Static IR drop at the slow
  corner). The integration notes give the slow corner's grid budget.
- `make signoff` builds both revisions to GDS and views, makes the whole
  sign-off run of each and then runs every own check of both. The latency
  check reads the `workload` log of the base's run made there. The scan
  shift simulation runs on each revision's delivered netlist and passes
  all 16 chains of both (run record Scan shift on the delivered netlists).
  The gate-level pending rows name only the `workload` items. The whole
  of `make signoff` has not been run as one command: both whole runs were
  made on copies of the committed sources with the build's layouts, and
  the own checks by their make targets.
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
  compare-builds`, run record Second build); not repeated for
  `final_mends`.

Open (`signoff/pending` lists each with its figure):

- R21, listed as a miss: `workload` fails, in its measurement and in its
  phase of clients at their calendar rate, and `make sweep` passes 79 of
  200 runs. Three of the failing `workload` seeds end with a behind
  client's dropped tail (see the weaknesses below).
- `peak_writes` ends with a client's blocks never leaving the PCS port in
  400G seed 5 and 200G seed 7, with no late write; this looks like the
  dropped tail of the sweep's three seeds but is not traced.
- The twelve bench runs take 47 s, over the 40 s target (Targets, Bench
  time).
- Coverage, mutants, the gate-level `workload` runs, power and IR drop
  need a passing `workload` run, and netlist freeze waits for a whole run
  that passes. Until then `make ir-estimate` judges IR drop at SS.
- The second revision (delayed switch) exists as patches in `eco/`, with
  its own bench runs (`delayed`, `delayed_200g`, `delayed_resets`) and a
  cycle-by-cycle compare of the PCS output against the base on the base's
  twelve runs (`make eco-compare`). Its layout is an ECO on the base's
  final database (`make eco-gds`, run record Second revision: layout ECO
  on the base's routed database). On `final_mends` it adds 175 cells and 2
  flops on existing clock leaves and chains, removes 104 base cells and
  moves none, has 0 router violations, +10.7 ps setup at SS and +9.6 ps
  hold at FF in the flow, and its final netlist is proved equal to the
  patched RTL. Its sign-off configuration is `signoff/olbia_fxs_eco.toml`,
  with the same limits, a `[frozen]` table on the base's routed database
  and its own bench runs. Both revisions' pins and die match the committed
  pin order table in every shape (`make check-pins`). Its first whole sign-off run (copy of `b9bc665`, `-j 8`, `--record`, 68
  minutes) ended SIGNOFF OPEN: 22 checks pass, frozen among them (0 base
  cells moved; 185 added, 104 removed, 6 resized), +14.8 ps setup at SS
  and +8.6 ps hold at FF, and bench, coverage, mutants, gate-level, power,
  IR and goals stay open on `workload` as in the base. Release 1.0 waits
  for both revisions to pass.

Weaknesses found and not yet mended:

- Clients at their calendar rate get too few grants (design review R21,
  listed as a miss). The grant choice of `fxs_reserve` (the owner of the
  visited position first, then two token holders in turn, tokens lost at
  the cap, and a grant only while the bound of each of the client's
  queues takes its share) does not turn a client's tokens into grants.
  With seed 1 at commit `f112258`, `workload` gives client 0 (16 slots)
  1.181 of 1.250 blocks a cycle in its measurement. In its phase of ten
  clients of 1 to 40 slots whose sources run at exactly their rate in
  beats of eight, the 40-slot client's source backs up by 2,978 blocks in
  5,402 cycles against a bound of 1,554; with a window of 10,204 cycles
  the same phase also gave 6 error blocks and a one-slot client marked
  behind. The review's cases R27 (urgent grants not paid from tokens) and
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
  record Grant choice by the last beat).
- The hold for a behind client that does not fit at its own position
  (`ce8adaa`) stops the owners and token holders that share its write
  queues until it is granted. It took client 0 of `workload` from 1.200 to
  1.181 blocks a cycle, and the bench does not measure how often it holds
  other clients.
- In 3 of 100 `workload` seeds of `make sweep` (10, 43 and 47) a one-slot
  client of the calendar-rate phase is still behind when its source stops,
  and the testbench reports the 37 to 52 blocks of its last packet, which
  the Behind rule drops and `CNT_DROPPED` counts, as never sent. None is
  written into the slot buffer. The grant choice before the hold fails 3
  other seeds the same way (run record A behind one-slot client's last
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
- The tenth whole run's DRC drew 103 of the die's 513 windows, and no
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
  passes the phase, but gives a one-slot client of the calendar-rate phase
  of `workload` 3 error blocks, so it is not taken.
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
| `make signoff` | both revisions built to GDS and views, the whole sign-off run of each (`build/signoff/olbia_fxs`, `build/signoff/olbia_fxs_eco`), then every own check of both; it goes on past a failure and fails at the end if any part failed |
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
