# Olbia-FXS

Olbia-FXS is the FlexE shim transmit block of one 400G line port of an OTN
line-card chip. It maps up to `NUM_CLIENTS` clients of 66b blocks onto one
400GBASE-R PHY (four interleaved 100G FlexE instances, 80 calendar slots of
5G) or one 200GBASE-R PHY (two instances, 40 slots). It adapts each client
to its calendar rate, spreads its blocks over a slot buffer of eight
two-port macros, and hands the PCS slot, overhead and pad blocks with
calendars A and B and a hitless switch. It is one flat level, `olbia_fxs`,
in ASAP7 at 1.0 GHz.

![Routed layout of commit 363fe25](doc/images/layout_routed.png)

The picture is drawn by `make pictures-routed` and scaled to 1,000 pixels.

The block is **not signed off**. The RTL is frozen (below) and routed to a
GDS with hand-off views. Two whole sign-off runs were started on routed
GDS; neither reached its verdict (run record First whole sign-off runs).
Ten of the twelve bench runs pass. The open items stand in
`signoff/pending` with their figures, and the list below names them.

## RTL freeze

RTL freeze is declared at commit `e83d5a4`. From then on an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message. The outline is fixed at freeze in the flow's settings:
260.766 x 185.760 um, the core that the 47% rule gave for the frozen
netlist.

## Targets

Layout figures come from the routed run `final_frozen` (commit `363fe25`,
RTL of `e83d5a4`) in `runs/runs.csv`, with the flow's own extraction, and
bench figures from commit `b16db14`, unless another run is named. The
lines that the sign-off runs printed are in the record First whole sign-off
runs; no run has reached its verdict, so there is no `runs/signoff.csv`
yet.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core_clk | 1.0 GHz at SS, 0.63 V, 100 C with OCV | worst slack +9.0 ps at SS with the flow's extraction; every setup item of both modes at SS, TT and FF passes at sign-off | `final_frozen`, sign-off |
| core_clk at placement | within 5% of the period (-50 ps) with estimated wires | -104.8 ps in the ingress grant logic (pointer to hit_sw): missed, open | `place_frozen` |
| Hold | met at FF, 8 ps uncertainty | +10.6 ps in the flow, but sign-off finds 4 endpoints from one management port input missing by up to 8.7 ps at FF (6.7 ps at SS): open | `final_frozen`, sign-off |
| apb_clk | 100 MHz, asynchronous | timed in both modes; crossings pass at sign-off (10 of 10) | `final_frozen`, sign-off |
| Port budgets | client 400/400 ps, PCS 450/500 ps, management 550/550 ps, APB 5.0/5.0 ns | from the mean clock arrival in the SDC, sourced again after the tree; every setup item passes at sign-off, and one management input misses hold (row above) | `final_frozen`, sign-off |
| Modes | functional and scan shift at 100 MHz | both timed in the flow and at sign-off | `final_frozen`, sign-off |
| Full scan, clock gating | 16 chains, gates on scan_en | 25,537 scan flops in 16 chains (15 of 1,696 or 1,697 on core_clk, one of 84 on apb_clk); the shift simulation passes through every chain and fails on a broken one | `final_frozen` |
| Outline | rectangle 1.4:1, 47% starting utilization | 260.766 x 185.760 um, 1.404:1, 47.14% | `final_frozen` |
| Edges | client west, PCS east, APB and management south | all pins on their edges (own check on the routed DEF) | `final_frozen` |
| Layers | M1 to M7, a third of M7 for the top | wires on M2 to M7; 1,365 of 4,074 M7 tracks (33.51%) in 21 bands, no signal wire in them | `final_frozen` |
| Static IR drop | within 2% per rail, 3 mW per macro, fed at the top's M8 crossings | not yet judged by sign-off (it needs the workload run to pass on the netlist); the router's estimate on the first routed block was 1.13% VDD and 1.18% VSS | `final_first` |
| SLVT share | at most 32% of cells | 6.78% of 145,468 cells | `final_frozen` |
| Clock tree | insertion at most 450 ps, skew at most 150 ps at SS (plan) | core_clk 351.8 ps mean, 116.9 ps skew, macros within 34.8 ps of the mean; apb_clk 118.9 ps, 4.2 ps | `final_frozen` |
| Latency | fixed, at most 6 cycles | L = 5, checked in every cycle of every bench run; the own latency check also needs a passing workload run, so it fails for now | bench |
| Throughput | at least 412.0 Gb/s of client blocks | open: the workload run fails on 28 empty positions, so no figure is taken | bench `workload` |
| Size | about 50,000 cells as placed | 119,573 synthesized, 144,883 placed and routed (fill and taps aside) | `final_frozen` |
| Sign-off | SIGNOFF PASS | not reached: no whole run has ended; DRC (103 of 513 windows), LVS, crossings and every setup item pass on the frozen database, and the printed misses are fixed or listed | sign-off |

The block is one level, so flat timing across levels does not apply.

## Status

Closed:

- Specification (`doc/interface.rst`), plan, design review (R1 to R20,
  with the second review's six cases) and integration notes; reference
  model and self-checking bench with twelve runs, the same logs in the
  compiled and the event-driven simulator.
- Full RTL at full size, frozen; layout through scan stitching, clock
  trees, global and detailed routing, fill and GDS, and the hand-off views
  (`make views`): GDS, LEF, Liberty and SPEF for the slow and fast corners,
  netlists, SDC for both modes, pin table.
- The project's own checks of the targets that sign-off does not measure
  (floorplan and scan on the placed and routed design, SLVT share, clock
  tree, latency, scan shift), each shown to fail on a bad input in
  `tests/cases/`.

Open (see `signoff/pending`):

- Two bench runs fail. `workload` leaves 28 of 124,993 slot positions of
  its window without a client block, so sign-off takes no throughput figure.
  `200g` gives one error block for client 4 in its random-request phase.
- Coverage and mutants are in CI but give no figure while a bench run
  fails. An own count over the data of an earlier bench reached about 98%
  of lines and branches.
- Placed timing of the frozen RTL misses the trial netlist's bar: -104.8 ps
  at placement in the ingress grant logic, although the routed block meets
  setup after the tree's repair. An RTL change for it would cite run
  `place_frozen`.
- The frozen database's final netlist is **not equal** to the synthesized
  one in one management FIFO (267 registers): the setup repair after the
  tree rebuilt its logic cones wrongly. A trial whose setup repair swapped
  no pins and rebuilt no logic reached only -44.8 ps at global routing and
  left 11 tracks of overflow in the guides, so the flow was left as it is
  and the miss is open. The hand-off views of the frozen database must not
  be used.
- No whole sign-off run has reached its verdict. DRC, power, IR drop, the
  timing audits and gate-level runs of the frozen database are not judged
  yet, and the fix of the fill inside the pin edge blockages (commit
  `40f076c`) has not been judged by sign-off.
- The bench's twelve runs take 43 s together at sign-off, above the 40 s
  that makes gate-level runs and mutants practical.
- The workload's throughput depends on the seed (28, 12 and 3 empty
  positions for seeds 1 to 3), and the 200G runs underrun when the
  requests exceed the PHY's average over 64 cycles; both are listed.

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
