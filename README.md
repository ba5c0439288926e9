# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of commit c391da0](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off**. The RTL is frozen (below) and routed to a
GDS with hand-off views. The last whole sign-off run, on the routed
database of commit `c391da0` from a copy of commit `2be339a`, gave SIGNOFF
FAIL after 155 minutes. Every check that judged the design passes,
among them the timing audit's four checks, which had timed out before. They
failed only on their pending rows, which had nothing left to hold, and the
rows are gone. Ten of the twelve bench runs pass. The two that fail, and the checks that need them, stand in
`signoff/pending` with their figures, and the list below names them.

## RTL freeze

RTL freeze is declared at commit `e83d5a4`. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. No RTL change has been made since. The outline is fixed at
freeze in the flow's settings: 260.766 x 185.760 um, the core that the 47%
rule gave for the frozen netlist.

## Targets

Layout figures come from the routed run `final_place_repair` (commit
`c391da0`, RTL of `e83d5a4`) in `runs/runs.csv`, with the flow's own
extraction, sign-off figures from the whole run of that database
(`runs/signoff.csv`, record First whole sign-off runs, fifth run), and bench
figures from commit `53814b8`, unless another run is named.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | +0.1 ps at SS at sign-off, on the management inputs into the FIFO entries that the timing ECO padded for hold; TT +128.5 ps, FF +195.9 ps; +1.8 ps in the flow | `final_place_repair`, sign-off |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | +34.4 ps after the placement's setup repair (-104.8 ps before it) | `place_setup_repair` |
| Hold | met at FF, 8 ps uncertainty | +9.6 ps at FF at sign-off (register to register in the CSR), +27.1 ps at SS; +7.8 ps in the flow | `final_place_repair`, sign-off |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | sign-off |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | from the mean clock arrival in the SDC, sourced again after the tree; every slack item passes at sign-off | sign-off |
| Modes | functional and scan shift at 100 MHz | both timed in the flow and at sign-off | sign-off |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,537 scan flops in 16 chains (15 of 1,696 or 1,697 on core_clk, one of 84 on apb_clk); the shift simulation passes through every chain and fails on a broken one | `final_place_repair` |
| Outline | rectangle 1.4:1, 47% starting utilization | 260.766 x 185.760 um, 1.404:1, 47.14% | `final_place_repair` |
| Edges | client west, PCS east, APB and management south | all pins on their edges (own check on the routed DEF) | `final_place_repair` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,074 M7 tracks (33.51%) in 21 bands, no signal wire in them | `final_place_repair` |
| Static IR drop | within 2% per rail, 3 mW per macro, fed at the top's M8 crossings | not judged by sign-off: it needs the workload run to pass on the netlist. The router's estimate on the first routed block was 1.13% VDD and 1.18% VSS | `final_first` |
| SLVT share | at most 32% of cells | 5.03% of 147,140 cells | `final_place_repair` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 375.7 ps mean, 91.2 ps skew, macros within 23.4 ps of the mean; apb_clk 118.4 ps, 3.4 ps | `final_place_repair` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run; the own latency check also needs a passing workload run, so it fails for now | bench |
| Throughput | at least 412.0 Gb/s of client blocks | open: the workload run fails on 28 empty positions, so no figure is taken | bench `workload` |
| Size | about 50,000 cells as placed | 119,573 synthesized, 146,555 placed and routed (fill and taps aside) | `final_place_repair` |
| Bench time | twelve runs under 40 s in Verilator | 38.0 s of simulation at sign-off | bench |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 17 checks pass (among them equivalence, RTL comparison, slack, electrical, LVS, DRC on 103 of 513 windows, routing, crossings); clocks, sdc, constrained and exceptions pass every item and failed only on their stale pending rows, now removed; bench, coverage, mutants, gate-level runs, power, IR drop and the throughput goal are open on the two failing bench runs | sign-off, fifth run |

The block is one level, so flat timing across levels does not apply.

## Status

Closed:

- Specification (`doc/interface.rst`), plan, design review (R1 to R22,
  with the second review's six cases and two open cases from the grant
  counts) and integration notes; reference model and self-checking bench
  with twelve runs, the same logs in the compiled and the event-driven
  simulator.
- Full RTL at full size, frozen; layout through scan stitching, clock
  trees, global and detailed routing, a timing ECO on the routed database,
  fill and GDS, and the hand-off views (`make views`): GDS, LEF, Liberty
  and SPEF for the slow and fast corners, netlists, SDC for both modes, pin
  table.
- The final netlist is proved equal to the synthesized one and to the RTL
  at sign-off. The earlier miss in one management FIFO came from the clock
  tree stage's chain re-stitching (record Equivalence miss: the chain tail
  after the clock tree).
- Every setup and hold item of both modes at SS, TT and FF passes at
  sign-off; the management inputs' hold misses are padded by the timing ECO
  (record Timing ECO on the routed database: port hold).
- Placed timing meets the trial netlist's -50 ps bar (record Placement of
  the frozen RTL: setup repair before the tree).
- The timing audit completes in both modes with the tripled time-outs and
  its checks pass every item: no unconstrained endpoint or input, all 14
  exceptions with a reason and a path, and a core_clk port skew of
  22.8 ps at SS against 50 ps.
- The project's own checks of the targets that sign-off does not measure
  (floorplan and scan on the placed and routed design, SLVT share, clock
  tree, latency, scan shift), each shown to fail on a bad input in
  `tests/cases/`.

Open (see `signoff/pending`):

- Two bench runs fail (design review R21 and R22). `workload` leaves 28 of
  124,993 slot positions of its window without a client block (12 and 3
  with seeds 2 and 3), all underruns of the 16- and 8-slot clients, because
  the small clients' starvation bar costs the big clients about 18% of
  their grant offers. `200g` gives one error block for a one-slot client.
  Seven changes of the grant rules and the write queues were measured, and
  none passes both runs for every seed. The best leaves `workload` failing
  11 of 36 seeds with one or two error blocks each (run record Grant rules:
  attempts at R21 and R22). A trace showed no lost or late write: each
  empty position is a beat that the behind rule dropped after the client
  lost grants. The RTL stays frozen, and both cases stay open with the
  frozen RTL's figures.
- Sign-off takes no throughput figure, and coverage, mutants, power and IR
  drop give none while a bench run fails. An own count over the data of an
  earlier bench reached about 98% of lines and branches.
- The own latency check needs a passing workload run.

Weaknesses found and not yet mended:

- The workload run counts inserted Idle blocks as client blocks, so a small
  client whose source never starts is not noticed; with seed 2 five of the
  eight one-slot clients sent nothing in the window. It also hides a steady
  shortfall: with seed 1, client 0 had 1.18 blocks a cycle accepted against
  the 1.25 of its calendar rate, and its source's backlog grew to 684
  blocks (run record Grant rules: attempts at R21 and R22). The bench
  bounds neither the backlog nor the Idle blocks inserted.
- A bench source starts only when its client's `cl_ready` is high in the
  cycle its slot is read, so a one-slot client can wait long for its start;
  the `pauses` run passes with its phases as they are, and failed when its
  first phase was shortened.
- The `ppm` run allows about 10 deleted and 10 inserted Idle blocks with
  tolerances of 36 and 56, so it catches only gross errors of the rate
  adaptation.
- The bench's calendar switch source moves to the new rate six rounds
  before the switch, while a rate-locked client writes about four rounds
  ahead. A client whose slots halve at the switch then drops to a fill of
  about two rounds. The specification does not say when a source changes
  its rate at a switch (design review R23).
- The bench expects no client to be behind between packets outside the
  pause runs, and books an Idle block that a behind client sends just
  before its start block as delivered. The RTL drops and counts it, as the
  specification's Behind rule says. In `workload` with seed 1, run with the
  bench's `+lenient` switch so that it reaches its end, `CNT_DROPPED` then
  reads 584 where the bench expects 583 (client 1, after a lost grant).
- The router times an input's hold from its reference register's late
  clock arrival, where sign-off takes the early one; the timing ECO covers
  it with a fixed 50 ps (`tools/README.rst`). That pads the management
  inputs more than the slow corner needs: their setup is the worst of the
  block at sign-off, +0.1 ps at SS.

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
| `make ci` | the CI steps: lock, design and bench checks, coverage, mutants, four-state check, flow through placement, floorplan checks, equivalence, early sign-off |
| `make` | every result from committed files, through routing, GDS and the hand-off views |
| `make signoff` | the whole sign-off run of the routed block, then the project's own checks |

Stages are reused when the contents of their inputs are unchanged. Make
`build/` a link to a folder outside the checkout to keep results between
checkouts.
