# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of run exact_shares, commit ed23d16](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` on the build of `ed23d16`
and scaled to 1,000 pixels.

The block is **not signed off** at this commit. The `ppm` bench run has a
phase of a wide client whose beats crowd one write queue, and it still
fails: with every position assigned and every source at or above its
rate, the 20-slot client gets 96% to 99% of its calendar rate, its
source's backlog passes the plan's bound (904 blocks against 592 in seed
1), and the client blocks reach 409.17 Gb/s against 412.0, with no error
block, drop or behind mark (design review R21; run record Wide client at
its calendar rate). While this run fails, the coverage and mutants checks
cannot judge (both need every run to pass) and the gate-level runs of
`ppm` fail.

The RTL of `da027df` checks and reserves a beat's share in each write
queue exactly, where the class of one, two or the client's peak blocks a
queue took 21 entries for that client's 18; a chained beat gives its
client's next share from the cycle in which it is on the client bus; and
urgent clients at a fill of 2 or less whose last grant carried no beat,
between packets, come after the others (interface specification, Client
bus). It raised the phase from 402.70 Gb/s (seed 1 on `82c18e8`). The
phase in which the other clients stop while one stays inside a long
packet (`wide_stop`, also in `ppm`) passes, but it passes on the RTL
before as well, so it does not yet show the starvation that the empty
urgent grants caused.

The RTL of `da027df` was laid out at `ed23d16` (five sites of padding
beside the sequencer's and the CSR's cells; run record Exact shares:
layout). The flow reads +4.7 ps setup at SS and +8.3 ps hold at FF after
a 160-cell timing ECO, with 0 router violations, and the global route is
no longer at its limit (3 edges over by 2 tracks). The base's sixteenth whole sign-off run, on this layout (`make signoff SIGNOFF_RECORD=--record`, eight jobs, in a clean clone of `615bad0` beside the project's checkout, with its build folder), had not ended when this commit was made: after three hours two of its timing audits at SS were still running. Of its checks that had ended, 19 passed (lock, design, size, placement, structure, grid, macros, equivalence, crossings with 10 of 10, LVS, electrical with 13 of 13, parasitics, slack with 42 of 42 items, corners, RTL, DRC, power, IR and routing), 3 were N/A, and bench (15 of 16), coverage, mutants and gate-level runs (22 of 24) were OPEN, all on the `ppm` run's wide-client phase and its pending rows; the gate-level runs of `ppm` fail at the same cycle and figure as the RTL (run record Exact shares: layout). Clocks, goals and the checks after them had not ended, and its figures are not in `runs/signoff.csv`, which still holds those of `556efb9`. The second revision's whole run on this layout had not started.

The RTL has the Deletion bound (`51be446`), write queues of 10 entries
(`5f653e3`, design review R21), the chained class (`82c18e8`) and the
exact shares (`da027df`). The scan netlist and macros fill 54.16% of the
fixed core, within the floorplan check's 55% (design review R40). Netlist
freeze is not declared.

## Targets

Layout figures come from the flow's own reports and the project's own
checks on the build of `ed23d16` (run `exact_shares` in `runs/runs.csv`,
eight threads, in the project's checkout). Sign-off figures of this layout come from the base's sixteenth whole run on `ed23d16` (not ended; the checks that had ended are named). Figures of the layout of `556efb9` are in `runs/signoff.csv`. Bench figures come from the bench of `b76a1ad` (the RTL of `da027df`) built at
-O0 by `tb/sweep.py` (seed 1), the runs that sign-off's bench check makes.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +4.7 ps at SS in the flow after the timing ECO (+4.4 ps after detailed routing); the sign-off slack check passes (42 of 42 items; its figures are written when the run ends) | `ed23d16` build; sixteenth whole run (not ended) |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +20.5 ps after the placement's setup repair (synthesis estimate a period of 842 ps) | `ed23d16` build |
| Hold | met at FF, 8 ps uncertainty | +8.3 ps in the flow; the sign-off slack check passes | `ed23d16` build; sixteenth whole run (not ended) |
| apb_clk | 100 MHz, asynchronous | timed in both modes in the flow; crossings pass at sign-off (10 of 10) | `ed23d16` build; sixteenth whole run (not ended) |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | inputs of `core_clk` +5.0 ps setup at SS and +14.0 ps hold at FF in the flow after the timing ECO; the sign-off slack check, which times the port budgets, passes | `ed23d16` build; sixteenth whole run (not ended) |
| Modes | functional and scan shift at 100 MHz | both timed in the flow; both in the sign-off slack check, which passes | `ed23d16` build; sixteenth whole run (not ended) |
| Full scan, clock gating | 16 chains, gates on scan_en | 28,347 scan flops in 16 chains (15 of 1,884 or 1,885, one of 84 on apb_clk) by the floorplan check on the final DEF; the shift simulation of the delivered netlist passes all 16 chains and catches a broken one | `ed23d16` build |
| Outline | rectangle 1.4:1, 47% starting utilization, die fixed at freeze (at most 49,450 um2) | 263.142 x 187.920 um (49,450 um2), 1.400:1; 54.16% by the scan netlist and macros, within the check's 55% (R40) | `ed23d16` build |
| Edges | client west, PCS east, APB and management south | all pins on their edges (floorplan check on the final DEF), on the committed pin order (pin check) | `ed23d16` build |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,112 M7 tracks (33.20%) in 21 bands, no signal wire in them | `ed23d16` build |
| Static IR drop | within 2% per rail at SS, 3 mW per macro, fed at the top's M8 crossings | sign-off's IR check passes (2 of 2) at SS on the `workload` activity; its figures are written when the run ends; on `556efb9` 1.09% VDD and 0.88% VSS at 118.3 mW at sign-off | sixteenth whole run (not ended) |
| SLVT share | at most 32% of cells | 11.43% of 174,370 cells | `ed23d16` build |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | own check at SS: core_clk 339.8 ps mean, 98.6 ps skew, macro clock pins within 21.8 ps of the mean; apb_clk 164.3 ps, 8.9 ps; the sign-off clock check had not ended | `ed23d16` build; sixteenth whole run (not ended) |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run | bench of `b76a1ad` |
| Throughput | at least 412.0 Gb/s of client blocks | not met (R21): 408.25 Gb/s in `workload` (seed 1); the `ppm` run's wide-client phase gives 409.17 Gb/s with no error block and fails; seeds 1 to 100: `workload` 91, `200g` 99 | bench of `da027df` (-O0) |
| Size | about 50,000 cells as placed | 144,653 synthesized (the limit is 150,000), 173,827 placed and routed (fill and taps aside) | `ed23d16` build |
| Bench time | twelve runs under 40 s in Verilator | not met: 75 s | sixteenth whole run (not ended) |
| Coverage | 90% of lines and branches | not judged while the `ppm` run fails; before its wide-client phase 99.15% of lines and 98.41% of branches on `556efb9` | thirteenth whole run |
| Mutants | 26 of 30, and 14 of 20 in control logic | not judged while the `ppm` run fails; before its wide-client phase 18 of 30 and 13 of 20 in control logic on `556efb9` | thirteenth whole run |
| Sign-off | SIGNOFF PASS | not signed off: no verdict; the base's sixteenth whole run had not ended (bench, coverage, mutants and gate-level runs OPEN on `ppm`'s wide-client phase), and the second revision's whole run on this layout had not started | sixteenth whole run (not ended) |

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
- On the build of `ed23d16`: 0 router violations, and the project's own
  checks of floorplan (on the final DEF), SLVT share, clock tree and pins
  pass (`make check-floorplan-final check-slvt check-clock-tree
  check-pins`); each of these checks was shown to fail on a bad input in
  `tests/cases/` on earlier builds. The global route after repair has 3
  edges over capacity by 2 tracks, the same at the guides.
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
  before and pass in seeds 1 to 16). Misses in a few seeds and a wide
  client's case remain (open, below).
- Write margin (R24): at 400G every write lands at least two cycles before
  its read at any request pattern within the specification's limit, and at
  200G at least one, by the first-position rule. `make peak-writes` passes all 16 seeds on the RTL of `50ec9d0` (closest write 8 cycles before its read at 400G, 2 at 200G), with the bench's handling of a behind client's dropped tail (`e1f13aa`) (plan, Write margin; run
  records Write margin at the request limit and Late writes at 200G under
  bursts at the request limit, `make peak-writes`).
- Static IR drop is judged at SS, the limits' corner. The grid has three
  M7 pairs over each macro column. Sign-off's check on the `workload`
  activity reads 1.09% VDD and 0.88% VSS on `556efb9`, and the own
  estimate 1.20% and 1.24% (record Static IR drop at the slow corner).
  The integration notes give the slow corner's grid budget.
- `make signoff` builds both revisions to GDS and views, makes the whole
  sign-off run of each and then runs every own check of both. The latency
  check reads the `workload` log of the base's run made there. On `ed23d16` it ran in a clean clone of `615bad0` beside the project's checkout, with the project's build folder (`make signoff SIGNOFF_RECORD=--record`, eight threads and eight jobs): the build, the revision's layout ECO and its two equivalence jobs (EQUIVALENT) ended, and the base's whole run was still in its timing audits at SS when this commit was made (Status above); the revision's whole run and the own checks had not started. On `556efb9` all own checks
  of both revisions passed except `make sweep`; each bad input was caught.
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

- R21, wide client: the `ppm` run's wide-client phase still fails, on
  the 20-slot client's source backlog (904 blocks against its bound of
  592 in seed 1) and against 412.0 (409.17 Gb/s), with no error block. A
  grant while another of the client is in flight is checked and reserved
  at the client's share over its whole list (18 entries for that
  client); the exact share from the write position serves only once the
  beat before is on the client bus. Six seeds of `wide_client` give 407.2
  to 410.4 Gb/s; a share taken over the windows that the next beat can
  start at, run in simulation only, gives 409.6 to 411.5 (run record
  Wide client at its calendar rate). While this run fails, coverage and
  mutants are not judged and the gate-level runs of `ppm` fail.
- R21, stopped clients beside one inside a packet: the `wide_stop` phase
  passes on the RTL before the new order of empty urgent grants too, so
  no bench run shows that order's effect.
- R21, what is left: seeds 1 to 100 on the bench of `da027df` (-O0) pass
  `workload` in 91 and `200g` in 99, each miss a source backlog one to
  three blocks over its bound (98 and 98 on `82c18e8`); the same misses
  come without the new urgent order, and none was traced. The throughput
  goal is not met (408.25 Gb/s in `workload` against 412.0).
- `workload` seed 37 on the first version of the chained class ended with
  a one-slot client never granted while the sources drained: a behind
  heavy owner held for, whose grants came back empty, was granted in the
  cycle of that client's visit in every pass. Seed 37 passes on `da027df`,
  but the pattern is not excluded by the design; the one change tried
  against it starves a paused client in `pauses` (run record Wide client
  at its calendar rate, Not done).
- The mutants check is not judged on `da027df` (R21, wide client,
  above). Before the wide-client phase it caught 18 of 30, and 13 of 20
  in control logic, on `556efb9` in the thirteenth whole run (26 of 30 and 14 of 20 needed),
  and 18 of 30 and 14 of 20 in the second revision's run; each run's
  `mutants.csv` names the survivors. `one_client`'s phase of deletion
  across beats holds a client's fill above `HIGH_WM` and requires every
  Idle block between packets to be deleted; it catches a fault that sets
  the rate adapter's bypassed packet state from `packet_end ||
  s1_enable`, which every other run passes. No test was written for the
  survivors of the sign-off draws.
- Bench time is over the 40 s target (Targets, Bench time); the
  wide-client and stop phases make `ppm` about 69,000 cycles long instead
  of about 31,000.
- Netlist freeze waits for a whole run that passes.
- The second revision (delayed switch) exists as patches in `eco/`, with
  its own bench runs (`delayed`, `delayed_200g`, `delayed_resets`) and a
  cycle-by-cycle compare of the PCS output against the base on the base's
  twelve runs (`make eco-compare`). Its layout is an ECO on the base's
  final database (`make eco-gds`, run record Second revision: layout ECO
  on the base's routed database). Every match of the patch cut is proved
  in the base's layout (run record Second revision: a patch cut proved
  against the base's layout). The new cells are legalized with every base
  cell locked; each new flop then joins the clock leaf, scan enable net
  and chain of the nearest flop on an ungated `core_clk` leaf, measured
  from its legalized place, and the timing ECO repairs slew and load
  ahead of timing when the routed database has violations (run record
  Second revision: new flops hung after legalization, slew repair in the
  timing ECO). On the base of `ed23d16` it adds 167 cells and 2 flops and
  removes 106, legalized within 6.4 um of their first places; the timing
  ECO changes 30 cells, the flow reads +6.5 ps setup at SS and +8.2 ps hold
  at FF, and both equivalence jobs end EQUIVALENT. Its whole sign-off run on this layout had not started when this commit was made; its figures in `runs/signoff.csv` are those of `556efb9` (SIGNOFF OPEN, 26 checks pass).
  Release 1.0 waits for both revisions to
  pass.

Weaknesses found and not yet mended:

- The second revision's layout ECO computes `switch_delay`'s first place
  from its drivers and loads, outside its unit's region. On the base of
  `556efb9` legalization moved it about 80 um into the CSR region and its
  data nets crossed to the sequencer, and the timing ECO repaired their
  slew; on the base of `ed23d16` the new cells moved at most 6.4 um. The
  rule is unchanged. The flow's final
  stage reports slew and capacitance violations but does not stop on
  them.
- The whole runs of `556efb9` ran in a clone outside the project's usual
  folder, where no specification lock lies beside it, so their lock
  check had nothing to compare (N/A).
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
  record Grant rules, Deeper write queues). At medium effort the netlist
  of the chained class missed the clock in the grant loop of
  `fxs_reserve`, whose RTL had not changed, and synthesis now builds at
  high effort; the flow's setup margin at SS is +4.7 ps on `ed23d16` (run
  record Exact shares: layout).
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
  RTL before the batch, and 18 of 30 (13 of 20 in control logic) in the
  thirteenth whole run. Among the survivors of the sign-off draws are a
  stuck `holding` in the grant choice and a demand bit of the fit check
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
- Each whole run's DRC draws 103 of the die's 513 windows (so in the
  thirteenth run and the revision's run), and no draw has judged about
  half of the die.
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
