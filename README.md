# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of run final_batch, RTL of commit c421cc2](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off** at this commit. The eighth whole sign-off
run (database of `cb537c4`, copy of `87cb605`) gave SIGNOFF PASS, but the
bench then gained checks of each client's accepted rate and backlog, and
sources that start at their first slot, and with them `workload` failed on
that RTL. One batch of RTL changes followed (grant rule, write order, pad
interval) and is routed to GDS in the fixed outline (run `final_batch`).
On it `workload` has no error block, but a 16-slot client still falls
short of its calendar rate, so the bench check, and with it coverage,
mutants, gate-level runs, power and IR drop, are on the pending list. The
ninth whole sign-off run judged this database: every layout, logic and
timing check passes, the checks above stay open, and its record check
failed, since the new database has 8% less wire than the one recorded and
the failing `workload` run gives no bench or power figure. The layout
figures were then recorded from the same database (record First whole
sign-off runs, Ninth run). A second build gave an equal database. Netlist
freeze is not declared, since no whole run of this database passes.

## RTL freeze and changes after it

RTL freeze was declared at commit `e83d5a4`. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. Two changes have been made since:

- `2e6ecef`: grant rules and a behind mark that waits for beats in flight,
  for the failing `workload` and `200g` runs (design review R21 and R22,
  run record Grant rules: attempts at R21 and R22).
- One batch, routed once: a pad pair lowers the pad count by the
  `PAD_INTERVAL` that decided it (`364e0fe`, R25), each write queue writes
  the block that the reader takes first (`b71d8a0`, R24), and the grant
  rule derived from the worst case of one write queue (`6979c37`, R21 and
  R26 to R37, run record Grant derivation).

The outline is fixed since the first change: 263.142 x 187.920 um, which
the limits hold as the die area goal. The batch fits it at 47.60%.

## Targets

Layout figures come from the routed run `final_batch` (RTL of `c421cc2`)
in `runs/runs.csv`, with the flow's own extraction, and from the project's
own checks on it. The power grid has since gained two M7 pairs over each
macro column (run `grid_macro_m7`, record Static IR drop at the slow
corner), and only the IR drop row is of that layout. Sign-off figures of
that database come from the ninth whole run, made on a copy of commit `930d1a5`; the others come from the eighth whole run on the database of
`cb537c4` (`runs/signoff.csv`, record First whole sign-off runs), where the
row says so. Bench figures come from the twelve runs on the compiled
simulator at commit `c421cc2`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +14.3 ps at SS in the flow; +28.6 ps at sign-off (func, to the sequencer's `pad_count_next[17]`) | `final_batch`, ninth whole run |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +22.1 ps after the placement's setup repair | `final_batch` |
| Hold | met at FF, 8 ps uncertainty | +10.0 ps in the flow; +9.7 ps at sign-off (a scan input of the CSR's calendar entries) | `final_batch`, ninth whole run |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | `final_batch`, ninth whole run |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | inputs of `core_clk` +27.1 ps setup at SS and +16.3 ps hold at FF in the flow, with the timing ECO padding each input only to the gap to sign-off's reference register (366 hold buffers, against 2,959 with the former fixed 50 ps; run record Timing ECO: port margins) | `final_batch` |
| Modes | functional and scan shift at 100 MHz | both timed in the flow | `final_batch` |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,688 scan flops in 16 chains (14 of 1,707, one of 1,706 on core_clk, one of 84 on apb_clk); the shift simulation passes through every chain and fails on a broken one | `final_batch` |
| Outline | rectangle 1.4:1, 47% starting utilization, die fixed at freeze (at most 49,450 um2) | 263.142 x 187.920 um (49,450 um2), 1.400:1; the batch fills it to 47.60% | `final_batch` |
| Edges | client west, PCS east, APB and management south | all pins on their edges (own check on the routed DEF) | `final_batch` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,112 M7 tracks (33.20%) in 21 bands, no signal wire in them | `final_batch` |
| Static IR drop | within 2% per rail at SS, 3 mW per macro, fed at the top's M8 crossings | estimate at SS (`make ir-estimate`, activity 0.2, each macro at its Liberty power plus 3 mW): 1.20% VDD and 1.21% VSS with 139.7 mW, both at macros, with three M7 pairs over each macro column (2.66% on both with one pair); sign-off's check at SS gives no figure while `workload` fails. At TT the estimate read 2.16% on both rails of the old grid, where sign-off read 1.65% VDD and 1.70% VSS with 122.4 mW | `grid_macro_m7`; sign-off run `ir_1`; eighth whole run |
| SLVT share | at most 32% of cells | 6.54% of 146,105 cells | `final_batch` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 316.6 ps mean, 108.0 ps skew, macros within 35.3 ps of the mean; apb_clk 168.9 ps, 6.5 ps | `final_batch` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run | bench |
| Throughput | at least 412.0 Gb/s of client blocks | 400.41 Gb/s of client blocks that came over the bus and left at the PCS port (seed 1); client 0 had 1.194 blocks a cycle accepted against 1.250; the sweep passes 84 of 200 runs (`workload` 0 of 100, `200g` 84 of 100) | bench `workload`, `make sweep` |
| Size | about 50,000 cells as placed | 124,897 synthesized, 145,546 placed and routed (fill and taps aside) | `final_batch` |
| Bench time | twelve runs under 40 s in Verilator | 49 s in all in sign-off's bench check, over the target, since `workload` gained its phase of clients at their calendar rate (about 43,000 core cycles, the run 10 to 12 s alone); 32.2 s before it | bench check of `ce8adaa`; bench, commit `c421cc2` |
| Coverage | 90% of lines and branches | not run on the batch (the check needs every bench run to pass); 98.5% of lines and 97.5% of branches on `87cb605` | eighth whole run |
| Mutants | 26 of 30, and 14 of 20 in control logic | not run on the batch (as coverage); 26 of 30 and 17 of 20 on `87cb605`; 19 of 30 and 14 of 20 with the client numbers drawn from the seed, on the RTL before the batch | eighth whole run; mutants check alone |
| Sign-off | SIGNOFF PASS | not signed off on `final_batch`: SIGNOFF FAIL, 21 checks pass, bench, coverage, mutants, gate-level, power, IR and goals open on `workload`, record failed on the new wire length and the unmeasured bench and power figures, and the layout figures were then recorded alone. The eighth whole run gave SIGNOFF PASS on the database of `cb537c4` | ninth whole run (copy of `930d1a5`); eighth whole run |

The block is one level, so flat timing across levels does not apply.

## Status

Closed:

- Specification (`doc/interface.rst`), plan, design review (R1 to R37,
  E1 to E13) and integration notes; reference model and self-checking
  bench with twelve runs; a grant model (`model/grant_model.py`).
- Full RTL at full size with the changes above; layout through scan
  stitching, clock trees, global and detailed routing, a timing ECO on
  the routed database, fill and GDS, and the hand-off views (`make
  views`): GDS, LEF, Liberty and SPEF for the slow and fast corners,
  netlists, SDC for both modes, pin table.
- On `final_batch`: no global route overflow, 0 router violations, and the
  project's own checks of floorplan, scan, SLVT share and clock tree pass,
  each shown to fail on a bad input in `tests/cases/`.
- `make signoff` builds both revisions to GDS and views, makes the whole
  sign-off run of each and then runs every own check of both. The latency
  check reads the `workload` log of the base's run made there. The scan
  shift simulation runs on each revision's delivered netlist and passes
  all 16 chains of both (run record Scan shift on the delivered netlists).
  The whole of `make signoff` has not been run yet.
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
- Write margin (R24): at 400G every write lands at least two cycles before
  its read at any request pattern within the specification's limit (run
  record Write margin at the request limit, `make peak-writes`).
- DRC reach: four draws judged 276 of the die's 513 windows of the
  database of `cb537c4`, and four draws 278 of the batch database, every
  marker in a stock rule (run record DRC reach).
- Repeatable builds: a second build of the committed sources at 8 threads
  gave a final DEF equal to the first in every cell, place, pin, route and
  supply wire (`make rebuild compare-builds`, run record Second build).

Open (`signoff/pending` lists each with its figure):

- R21: `workload` fails, in its measurement and in its phase of clients
  at their calendar rate, and the sweep passed 84 of 200 runs when it was
  last run (see the weaknesses below).
- R24 at 200G: late writes in 5 of seeds 1 to 8 of `peak_writes`, since the
  Behind rule still writes beats granted up to the round start.
- Coverage, mutants, gate-level runs, power and IR drop need a passing
  `workload` run, and netlist freeze waits for a whole run that passes.
  Until then `make ir-estimate` judges IR drop at SS (1.20% VDD, 1.21% VSS
  on `grid_macro_m7`) and fails the grid without the added M7 pairs.
- The second revision (delayed switch) exists as patches in `eco/`, with
  its own bench runs (`delayed`, `delayed_200g`, `delayed_resets`) and a
  cycle-by-cycle compare of the PCS output against the base on the base's
  twelve runs (`make eco-compare`). Its layout is an ECO on the base's
  final database (`make eco-gds`, run record Second revision: layout ECO
  on the base's routed database): 190 new cells and 2 new flops on
  existing clock leaves and chains, 111 base cells removed and none moved,
  0 router violations, +14.3 ps setup at SS and +10.0 ps hold at FF in the
  flow, and its final netlist is proved equal to the patched RTL. Its
  sign-off configuration is `signoff/olbia_fxs_eco.toml`, with the same
  limits, a `[frozen]` table on the base's routed database and its own
  bench runs, and its views come from the same scripts as the base's
  (`make eco-views`). Both revisions' pins and die agree in every shape,
  but on a build of `680d36e` 1,263 of the 1,290 pins differ from the
  committed pin order table (`make check-pins`, on the pending list).
  Sign-off's checks run alone on its layout pass for size, structure, placement, grid, crossings, frozen, LVS,
  equivalence, macros, electrical rules, parasitics, slack (+28.7 ps setup
  at SS, +9.4 ps hold at FF), corners, routing and the default DRC draw,
  with 0 base cells moved. No whole sign-off run of it has been made, and
  release 1.0 waits for both revisions to pass one.

Weaknesses found and not yet mended:

- Clients at their calendar rate get too few grants (design review R21,
  listed as a miss). The grant choice of `fxs_reserve` (the owner of the
  visited position first, then two token holders in turn, tokens lost at
  the cap, and a grant only while the bound of each of the client's
  queues takes its share) does not turn a client's tokens into grants.
  With seed 1 on the RTL of `ce8adaa`, `workload` gives client 0 (16
  slots) 1.181 of 1.250 blocks a cycle in its measurement. In its phase
  of ten clients of 1 to 40
  slots whose sources run at exactly their rate in beats of eight, the
  40-slot client is granted 2.952 of 3.125 blocks a cycle and its source
  backs up by 6,627 blocks over 30,000 cycles, and the one-slot clients
  underrun and are marked behind (18 error blocks). The review's cases R27
  (urgent grants not paid from tokens) and R28 (the bus cycles that holds
  cost) belong to the same cause. Eight changes of the grant rules and the
  write queues were tried, of which the eighth was taken into the RTL (run
  record Grant rules: attempts at R21 and R22), then the rule derived from
  the worst case of one write queue, which the RTL keeps, and three
  further rules (run record Grant derivation, Further attempts), the best
  of which passes 165 of 200 sweep runs but fails `ppm`. No further
  redesign is made.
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
- A `PHY_MODE` write during traffic can put the overhead block number off
  the sequencer's count until a core reset (design review R39).
- The eighth whole run's DRC, and the three extra draws, judged only part
  of the die; about half of it has not been judged by any draw.
- The IR drop at SS is an estimate with an activity of 0.2 on every net,
  not the workload's. It reads above sign-off at TT on the grid of one
  pair (2.16% against 1.70%), and its 0.8 points of margin at SS rest on
  that.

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
