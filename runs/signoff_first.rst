First whole sign-off runs
=========================

Eight whole runs of ``signoff run signoff/olbia_fxs.toml`` were made on
routed GDS of the full design. The first three and the seventh did not reach their
verdict. Each check's line is printed when it ends, and the lines below are
those that were printed.

First run: netlist of commit ``bf83f6a``
----------------------------------------

The first routed database (run ``final_first``) was judged with 6 cores.
The run was stopped at about 70 minutes, when the machine ran out of
memory with a second whole run beside it (the main process of a run holds
about 15 GB for this design). Whole runs are made one at a time since. Its DRC
windows and the timing audits of both modes at the slow corner had not
reported; the audits had run for over an hour each.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 173 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
   PASS  crossings    10 of 10 items passed, 572 s
   PASS  equiv        6 of 6 items passed, 854 s
   FAIL  lvs          6 of 7 items passed, 1232 s
           fail wells: 59 n-wells reach no tap (fill every row): 186.678,147.15 um, ...
   FAIL  electrical   10 of 13 items passed, 1766 s
           fail slew/func/SS: 40 pins over; worst rebuffer14088/A 0.362 ns (at most 0.32)
           fail port_buffers: 53 ports meet logic with no buffer or pad between: apb_paddr[10], ...
   PASS  slack        42 of 42 items passed, 1774 s
   PASS  corners      11 of 11 items passed, 1774 s
   PASS  routing      6 of 6 items passed, 3326 s
   FAIL  gatesim      6 of 22 items passed, 3349 s
           fail final/test=workload: ... BENCH FAIL test workload cycle 13: scan_out is not tied low

Each miss was traced and fixed before the second run:

* The two APB address bits below the word are ignored by the
  specification, so they are listed under ``[[allow]]`` with that reason.
* The n-wells were cut in the macro channels, where fill left the partial
  blockages at the macros' pin edges empty. The blockages are now removed
  before the fill.
* The slew misses were all on the ``scan_en`` buffer tree, which both
  constraint sets hold constant, so the flow's repair saw almost no slew
  there (64 ps) where sign-off read 362 ps. Repair of slew and load now
  runs with ``scan_en`` free and a 15% margin.
* Every port now gets one buffer beside its pin, and the nets from the
  pins to those buffers are kept from later repair.
* The bench checked that ``scan_out`` is low, which only the RTL does. The
  specification now says that ``scan_out`` has no meaning in functional
  mode, and the bench no longer checks it. The flow also gates each scan
  output with ``scan_en``.

Second run: frozen RTL
----------------------

The database of run ``final_frozen`` (RTL of ``e83d5a4``, flow of
``363fe25``) was judged with 10 cores, from a copy of the checkout so that
no later edit could reach it. The lines that it printed follow.

.. code-block:: text

   PASS  size         2 of 2 items passed, 112 s
   FAIL  placement    3 of 4 items passed, 148 s
           fail legal: check_placement: placed in rows (3111): FILLER_0_2129, FILLER_0_2151 and 3109 more
   PASS  design       14 of 14 items passed, 160 s
   PASS  structure    7 of 7 items passed, 167 s
   PASS  grid         7 of 7 items passed, 201 s
   OPEN  coverage     1 of 2 items passed, 225 s
   PASS  macros       7 of 7 items passed, 229 s
   OPEN  bench        14 of 16 items passed, 232 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   PASS  crossings    10 of 10 items passed, 519 s
   OPEN  mutants      0 of 1 items passed, 592 s
   ERROR power        0 of 1 items passed, 1624 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL test workload cycle 28628: 28 of 124993 slot positions ...
   ERROR ir           0 of 1 items passed, 1624 s
   PASS  lvs          7 of 7 items passed, 1667 s
   FAIL  equiv        5 of 6 items passed, 1813 s
           fail registers: 267 of 25548 registers' next states differ from the synthesised netlist: u_egress.u_oh_gen.g_mgmt[5].u_fifo.g_store[0].value[0], ...
   OPEN  gatesim      16 of 24 items passed, 1921 s
           fail final/test=pauses: fails from seed2, seed3, ones: BENCH FAIL test pauses cycle 4829: management block 5 (channel 1) of instance 1 is 3665af9d86756a513 with none waiting
   FAIL  slack        36 of 42 items passed, 2224 s
           fail hold/func/SS: -0.00669 ns (at least 0), mgmt_data[26] to u_egress.u_oh_gen.g_mgmt[2].u_fifo.g_store[0].value[26]$_DFF_P_/D; 1 of 52274 endpoints miss
           fail hold/func/FF: -0.008679 ns (at least 0), mgmt_data[26] to u_egress.u_oh_gen.g_mgmt[2].u_fifo.g_store[0].value[26]$_DFF_P_/D; 4 of 52274 endpoints miss, by 0.01218 ns in all
   PASS  corners      11 of 11 items passed, 2226 s
   FAIL  rtl          5 of 6 items passed, 2772 s
           fail registers: 795 of 25546 registers' next states differ from the RTL: u_egress.u_oh_gen.g_mgmt[5].u_fifo.g_store[0].value[0], ...
   PASS  drc          3 of 3 items passed, 3139 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
           note: 60261 markers lie in 14 rules that stock blocks break too, and are not judged

The run was stopped after the DRC line to leave the machine to CI. The
wells of the first run now pass (lvs 7 of 7), DRC passes on the windows it
drew, and every setup item of both modes at the three corners passes. Of
the 795 registers that the final netlist has unequal to the RTL, 264 are
the entries of the management FIFO of the equivalence miss and 528 the
``pcs_data`` registers that its blocks reach; 169 more are undecided.

Port buffers and slew raise no miss in the lines printed.

The placement miss is fill inside the same partial blockages: the final
stage put them back after the fill. It now removes them for good (commit
``40f076c``); that database has not been judged by sign-off yet. Coverage,
bench and mutants are open on the two failing bench runs (``workload`` and
``200g``), as ``signoff/pending`` lists. The bench's twelve runs took 43 s
together against the 40 s that the function checks ask for, which makes
gate-level simulation and mutants slow.

The equivalence miss is real. All 267 registers are the four entries,
the level and ``mgmt_ready`` of one management FIFO (instance 1,
shim-to-shim), and the gate-level runs from random starts send a block from
that FIFO with none waiting. The placed netlist is proved equal to the RTL
in CI, and no rebuilt cells exist before the clock tree stage; its setup
repair and the one after global routing rebuilt 1,499 cones of logic. A
trial in which both setup repairs swapped no pins and rebuilt no logic
reached only -44.8 ps at global routing (against -3.9 ps with rebuilt
logic), and its guides overflowed by 11 tracks, so detailed routing did not
start. The flow was left as it is; the miss is open, and the stage that
first breaks the equivalence is still to be found by proving the tree's
netlist.

Power and IR drop take their activity from the workload run on the final
netlist, which fails there as on the RTL, so neither has a figure. Hold
misses by 6.7 to 8.7 ps on one input of the management port; the flow read
+10.6 ps with one extraction for both corners.

Not judged
----------

The clock checks, electrical rules and timing audits of the frozen
database had not reported when the run was stopped. The first run's
unfinished DRC windows had shown markers outside the stock block's list
(GCUT.AUX.1 at cell abutments and M4.W.5 among them); the second run's DRC
drew 103 of 513 windows and passed, so the rest of the die is not judged.

Third run: chain tail and timing ECO
------------------------------------

The database of run ``final_chain_tail`` (flow of ``e618993``, frozen
RTL) was judged with 8 jobs from a copy of the checkout. The run was
stopped after 65 minutes, while the timing audits of both modes at SS were
still running, to start the whole run of the later flow; every check below
had reported.

.. code-block:: text

   PASS  size         2 of 2 items passed, 105 s
   FAIL  placement    4 of 5 items passed, 165 s
           fail pending/legal: nothing fails under the pending row olbia_fxs:placement:legal: remove the row
   PASS  design       14 of 14 items passed, 152 s
   PASS  structure    7 of 7 items passed, 205 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  macros       7 of 7 items passed, 255 s
   OPEN  bench        14 of 16 items passed, 258 s
   OPEN  coverage     1 of 2 items passed, 258 s
   PASS  crossings    10 of 10 items passed, 508 s
   FAIL  equiv        6 of 7 items passed, 654 s
           fail pending/registers: nothing fails under the pending row olbia_fxs:equiv:registers: remove the row
   OPEN  mutants      0 of 1 items passed, 1637 s
   PASS  lvs          7 of 7 items passed, 1670 s
   OPEN  power        0 of 1 items passed, 1783 s
   OPEN  ir           0 of 1 items passed, 1783 s
   PASS  electrical   13 of 13 items passed, 2649 s
   PASS  parasitics   3 of 3 items passed, 2669 s
   FAIL  rtl          7 of 8 items passed, 2672 s
           fail pending/registers: nothing fails under the pending row olbia_fxs:rtl:registers: remove the row
   FAIL  slack        42 of 43 items passed, 2681 s
           fail pending/*: nothing fails under the pending row olbia_fxs:slack: remove the row
   PASS  corners      11 of 11 items passed, 2684 s
   OPEN  gatesim      20 of 24 items passed, 2898 s
   PASS  routing      6 of 6 items passed, 3564 s
   PASS  drc          3 of 3 items passed, 3912 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others

Each FAIL line is a pending row with nothing left under it: the fill in the
pin edge blockages, the equivalence and RTL misses of the management FIFO
(cause and fix in the record Equivalence miss: the chain tail after the
clock tree) and the hold misses of the management inputs (record Timing ECO
on the routed database: port hold) are all gone, and the rows were taken
off. The gate-level runs now fail only in ``workload`` and ``200g``, as the
RTL runs do. The worst paths in the timing reports of this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +48.9 ps
     - +224.2 ps
     - +27.5 ps
     - +9.6 ps
   * - shift
     - +791.1 ps
     - +899.2 ps
     - +27.5 ps
     - +9.6 ps

Coverage, mutants, power and IR drop still need a passing workload run.

Fourth run: the present flow, to the verdict
--------------------------------------------

The database of run ``final_place_repair`` (flow of ``c391da0``, frozen
RTL) was judged with 8 jobs and ``--record`` from a copy of the checkout at
``8812c36``. It is the first whole run that reached its verdict, after 101
minutes, and it wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  size         2 of 2 items passed, 96 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  design       14 of 14 items passed, 151 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  grid         7 of 7 items passed, 187 s
   PASS  macros       7 of 7 items passed, 217 s
   OPEN  bench        14 of 16 items passed, 217 s
   OPEN  coverage     1 of 2 items passed, 218 s
   PASS  crossings    10 of 10 items passed, 499 s
   PASS  equiv        6 of 6 items passed, 681 s
   PASS  lvs          7 of 7 items passed, 1383 s
   OPEN  power        0 of 1 items passed, 1510 s
   OPEN  ir           0 of 1 items passed, 1510 s
   PASS  electrical   13 of 13 items passed, 2208 s
   PASS  parasitics   3 of 3 items passed, 2228 s
   PASS  slack        42 of 42 items passed, 2237 s
   PASS  corners      11 of 11 items passed, 2238 s
   OPEN  mutants      0 of 1 items passed, 2324 s
   OPEN  gatesim      20 of 24 items passed, 2757 s
   PASS  rtl          7 of 7 items passed, 3026 s
   PASS  routing      6 of 6 items passed, 3320 s
   PASS  drc          3 of 3 items passed, 3689 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   ERROR sdc          0 of 1 items passed, 6071 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 6071 s
   ERROR constrained  0 of 1 items passed, 6071 s
   ERROR clocks       0 of 1 items passed, 6071 s
   OPEN  goals        0 of 1 items passed, 0 s
   figures: synth_cells=1.1956e+05 die_area_um2=48440 core_area_um2=46530 cell_area_um2=22184 wire_length_um=1.4344e+06 period_ns=1 setup_slack_ns=0.00011 hold_slack_ns=0.009648
   SIGNOFF FAIL olbia_fxs (not signed off): 17 passed; failed: clocks, sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim, power, ir, goals

Every layout, equivalence and timing check that reported passes. The worst
paths of its timing reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - +0.1 ps
     - +195.9 ps
     - +27.1 ps
     - +9.6 ps
   * - shift
     - +799.2 ps
     - +902.7 ps
     - +27.1 ps
     - +9.6 ps

The worst setup path runs from ``mgmt_data[32]`` into a management FIFO
entry, one of the port paths that the timing ECO padded for hold.

The four checks that read the timing audit failed on its time-out. The
audit traces the paths of every port before and after the constraints are
applied. In the functional mode at SS it had traced 159 of the 1,265 ports
with the constraints applied when it was stopped at 60 minutes, and 207 in
the shift mode. A session of its own on the run's database, parasitics
and constraints then took about 2.3 s for the path search from each input
port, after 70 s for the first, so each census of the 1,265 ports needs
about 48 minutes and the audit about 100. The configuration now sets
``patience = 3``, which triples the time-outs; no whole run has been made
with it yet. The four
checks stand in ``signoff/pending`` with that figure. Bench, coverage,
mutants, gate-level runs, power, IR drop and the throughput goal are open
on the two failing bench runs, as before.

Fifth run: the timing audit with tripled time-outs
--------------------------------------------------

The same database (run ``final_place_repair``) was judged again with 8 jobs
and ``--record`` from a copy of the checkout at ``2be339a``, which sets
``patience = 3``. The run took 155 minutes. The timing audit finished in
both modes, and the four checks that read it passed every item. They
failed only because their pending rows had nothing left to hold:

.. code-block:: text

   FAIL  exceptions   3 of 4 items passed, 9290 s
           fail pending/run: nothing fails under the pending row olbia_fxs:exceptions:run: remove the row
   FAIL  clocks       16 of 17 items passed, 9292 s
           fail pending/run: nothing fails under the pending row olbia_fxs:clocks:run: remove the row
   FAIL  constrained  19 of 20 items passed, 9292 s
           fail pending/run: nothing fails under the pending row olbia_fxs:constrained:run: remove the row
           note: timed by set_max_delay alone, with no port budget: apb_rst_n, core_rst_n
   FAIL  sdc          21 of 22 items passed, 9294 s
           fail pending/run: nothing fails under the pending row olbia_fxs:sdc:run: remove the row
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF FAIL olbia_fxs (not signed off): 17 passed; failed: clocks, sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim, power, ir, goals

The other checks gave the same results as in the fourth run. Lines from the
audit's items:

.. code-block:: text

   port_skew/func/SS/core_clk  0.022783 ns (at most 0.05); 0 of 3249 port registers over
   port_skew/func/SS/apb_clk   0.0019523 ns (at most 0.5); 0 of 81 port registers over
   endpoints/func              0 endpoints are unconstrained
   crossings/func              every path between clocks is timed or bounded
   reasons                     0 of 14 exceptions have no reason
   paths                       0 of 14 exceptions match no path in any mode

The four rows were removed from ``signoff/pending``, and the run's figures,
now with the audit's (105,771 timed endpoints, 14 exceptions over 358
endpoints), are in ``runs/signoff.csv``. With the rows gone, a run of this
database would end SIGNOFF OPEN, with the bench and the checks that need it
open; that run has not been made.

Sixth run: the changed RTL
--------------------------

The database of run ``final_grant_rules`` (RTL of ``2e6ecef``, outline of
``cb537c4``) was judged with 8 jobs and ``--record`` from a copy of the
checkout at ``1c0158a``, with ``patience = 3``. The run took 170
minutes. Its lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  placement    4 of 4 items passed, 133 s
   PASS  structure    7 of 7 items passed, 156 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  bench        16 of 16 items passed, 197 s
   PASS  macros       7 of 7 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  crossings    10 of 10 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  lvs          7 of 7 items passed, 1411 s
   PASS  gatesim      24 of 24 items passed, 2230 s
   PASS  electrical   13 of 13 items passed, 2711 s
   PASS  parasitics   3 of 3 items passed, 2723 s
   PASS  slack        42 of 42 items passed, 2733 s
   PASS  corners      11 of 11 items passed, 2735 s
   PASS  rtl          7 of 7 items passed, 2895 s
   PASS  power        4 of 4 items passed, 3145 s
   ERROR ir           0 of 2 items passed, 3147 s
   PASS  drc          3 of 3 items passed, 3760 s
   PASS  routing      6 of 6 items passed, 4335 s
   OPEN  mutants      1 of 2 items passed, 4832 s
   PASS  exceptions   3 of 3 items passed, 10205 s
   PASS  constrained  19 of 19 items passed, 10206 s
   PASS  clocks       16 of 16 items passed, 10206 s
   PASS  sdc          21 of 21 items passed, 10208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL olbia_fxs (not signed off): 26 passed; failed: ir; open: mutants; not applicable: frozen, antenna

All twelve bench runs pass, and with them the checks that had waited for
them: coverage (98.4% of lines, 97.3% of branches), the gate-level runs
on the synthesized and the final netlist from every start (24 of 24), power
(122.4 mW on the workload run, every pin annotated) and the throughput
goal (412.48 Gb/s).

The IR check stopped with an error: the feed points in
``signoff/olbia_fxs_sources.toml`` were those of the old outline and lay on
no supply wire of the new one. ``make ir-sources`` wrote them again from the
final database (commit ``d246b78``), and ``make`` now writes them with every
build. Sign-off's power and IR checks were then run alone on the same
database from a copy of that commit:

.. code-block:: text

   PASS  power        4 of 4 items passed, 2108 s
   PASS  ir           2 of 2 items passed, 2783 s
   ir drop/VDD  1.6531 % (at most 2), 11.6 mV at input19964 (2.403, 144.99)
   ir drop/VSS  1.6963 % (at most 2), 11.9 mV at u_egress.g_bank[4].u_bank.u_sram.u_macro (125.572, 18.72)

The mutants check caught 16 of 30 over all modules. Tests written for the
survivors at commit ``31e1e8f`` raise that to 22 of 30, and 17 of 20 in
control logic, in a run of the bench, coverage and mutants checks alone
from a copy of that change. Its figures, not this run's, are in the README.

The timing audit finished in both modes after 170 minutes and its four
checks passed every item, with 106,571 timed endpoints and 14 exceptions
over 358 endpoints. Setup slack is +17.3 ps at SS (a write round register
of the distributor) and hold slack +9.5 ps at FF. The run's figures are in
``runs/signoff.csv``. With the feed points written again and the power and
IR checks passing alone, a run of this database would end SIGNOFF OPEN,
with only the mutants check open; that run has not been made.

Seventh run: the sixth's database with the new feed points
----------------------------------------------------------

The same database (run ``final_grant_rules``) was judged again with 8 jobs
from a copy of commit ``ea09913``, which holds the feed points written
again and the bench of ``31e1e8f``. The run was stopped after 200 minutes,
with only the timing audit's four checks still running, to leave the
machine to the eighth run. Every check that reported passed, except the
open mutants check:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  crossings    10 of 10 items passed, 572 s
   PASS  lvs          7 of 7 items passed, 1599 s
   PASS  electrical   13 of 13 items passed, 2875 s
   PASS  gatesim      24 of 24 items passed, 2881 s
   PASS  slack        42 of 42 items passed, 2905 s
   PASS  rtl          7 of 7 items passed, 3086 s
   PASS  power        4 of 4 items passed, 3732 s
   PASS  drc          3 of 3 items passed, 4136 s
   PASS  ir           2 of 2 items passed, 4532 s
   OPEN  mutants      1 of 2 items passed, 4888 s
   PASS  routing      6 of 6 items passed, 5190 s

The IR check passed within the whole run with the feed points of
``d246b78``. The mutants check caught 22 of 30, as in the run of the
bench, coverage and mutants checks alone. Its survivors 3, 7, 25 and 28
were then traced on the mutated netlist. Each of them changes one client's
gate only (client 14 in the urgent round robin, client 15 at PCS lane 3,
client 6's term for write queue 1 in the urgent mask, and the landing
round bit 3 of client 5, not of client 18 as the pending row had it).

Eighth run: the bench with the mutant tests
-------------------------------------------

The same database (run ``final_grant_rules``) was judged with 8 jobs and
``--record`` from a copy of commit ``87cb605``, whose bench holds the tests
for those four survivors and whose pending list is empty. The run took 193
minutes, most of them in the timing audit, and ended SIGNOFF PASS:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 243 s
   PASS  coverage     3 of 3 items passed, 562 s
   PASS  crossings    10 of 10 items passed, 594 s
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  lvs          7 of 7 items passed, 1697 s
   PASS  rtl          7 of 7 items passed, 2962 s
   PASS  electrical   13 of 13 items passed, 2978 s
   PASS  slack        42 of 42 items passed, 3019 s
   PASS  gatesim      24 of 24 items passed, 3073 s
   PASS  power        4 of 4 items passed, 4063 s
   PASS  drc          3 of 3 items passed, 4386 s
   PASS  mutants      2 of 2 items passed, 4921 s
   PASS  ir           2 of 2 items passed, 4966 s
   PASS  routing      6 of 6 items passed, 5769 s
   PASS  exceptions   3 of 3 items passed, 11580 s
   PASS  constrained  19 of 19 items passed, 11582 s
   PASS  clocks       16 of 16 items passed, 11582 s
   PASS  sdc          21 of 21 items passed, 11584 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS olbia_fxs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of this run:

.. code-block:: text

   mutants all      86.667 % (at least 85), 26 of 30 caught
   mutants control  85 % (at least 70), 17 of 20 caught
   coverage lines   98.456 % (at least 90), 2232 of 2267 covered
   coverage branches 97.484 % (at least 90), 930 of 954 covered
   ir drop/VDD      1.6531 % (at most 2), 11.6 mV
   ir drop/VSS      1.6963 % (at most 2), 11.9 mV
   power total      122.4 mW on the run test=workload, mode func, corner TT
   setup/func/SS    +17.26 ps, to u_ingress.u_distributor.da_round[7][5]
   hold/func/FF     +9.51 ps, to u_ingress.u_distributor.da_data_n[499]
   bench_client_gbps 412.48 (at least 412)

The mutants still surviving are 11 (a clock gate's clock inverted), 21 (the
starving client's bar widened to write queue 6 for client 11), 23 (client 9
taken as having waited) and 24 (a slot bank's window row for a late write),
and 93, 94 and 98 in control logic. The bench check noted that the twelve
runs took 42 s under the load of the run; one after another, at a machine
load of about 3, they took 39.9 s. The figures written to
``runs/signoff.csv`` equal those of the sixth run.

Ninth run: the RTL batch after freeze
-------------------------------------

The database of run ``final_batch`` (RTL of ``c421cc2``: the R25 pad fix,
the R24 write order and the derived grant rule of R21) was built again
from a clean build folder at 8 threads and gave the flow's figures of that
run (145,546 cells, +14.3 ps setup, +10.0 ps hold). It was judged with 6
jobs from a copy of commit ``930d1a5``, beside other jobs on the machine,
in 158 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3193 s
   PASS  rtl          7 of 7 items passed, 5236 s
   PASS  routing      6 of 6 items passed, 5444 s
   OPEN  gatesim      22 of 24 items passed, 5586 s
   PASS  drc          3 of 3 items passed, 6715 s
   PASS  exceptions   3 of 3 items passed, 9476 s
   PASS  constrained  19 of 19 items passed, 9478 s
   PASS  clocks       16 of 16 items passed, 9479 s
   PASS  sdc          21 of 21 items passed, 9481 s
   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       12 of 14 items passed, 0 s
           fail measured: 5 recorded figures were not measured: bench_client_gbps, ...
           fail wire_length_um: 1.3408e+06, recorded as 1.464e+06 (within 2.93e+04)
   SIGNOFF FAIL olbia_fxs (not signed off): 21 passed; failed: record; open: bench,
     coverage, mutants, gatesim, power, ir, goals

Every layout, logic and timing check passed. Setup slack is +28.6 ps at
SS, on the sequencer's pad count (``pad_taken[0]`` to
``pad_count_next[17]``), and hold slack +9.7 ps at FF, on a scan input of
the CSR's calendar entries. The drc check drew the same 103 windows as
before and passed. The open checks all follow from ``workload``, in which
client 0 (16 slots) takes 1.194 blocks a cycle against its calendar rate
of 1.250, on the RTL as on the synthesized and the final netlist.

The record check failed for two reasons. The new database has 8% less
wire than the one recorded (1.341 against 1.464 million um), and the
bench and power figures recorded from the eighth run were not measured,
since ``workload`` fails. The size, placement and routing checks were then
run alone with ``--record`` on the same copy (``signoff run ... --only
size,placement,routing --record``, all three passing), which wrote the
synthesized cells (124,889), cell area (22,348 um2) and wire length
(1.341 million um) of this database. The setup and hold slack recorded
from the eighth run are within the record's 20 ps of this run's, and the
bench and power figures stay until a run measures them.

Tenth run: the batch of mends
-----------------------------

The database of run ``final_mends`` (commit ``d5f8205``: the batch of mends
of the port defects, three M7 pairs over each macro column, signal pins
from the committed pin order) was judged with 8 jobs and ``--record`` from
a copy of that commit in 70 minutes, with other jobs on the machine.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1062 s
   OPEN  power        0 of 1 items passed, 1297 s
   OPEN  ir           0 of 1 items passed, 1297 s
   OPEN  gatesim      22 of 24 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  routing      6 of 6 items passed, 2322 s
   PASS  sdc          21 of 21 items passed, 3733 s
   OPEN  goals        1 of 2 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/measured: nothing fails under the pending row
           olbia_fxs:record:measured: remove the row
   SIGNOFF FAIL olbia_fxs (not signed off): 21 passed; failed: record; open:
     bench, coverage, mutants, gatesim, power, ir, goals

Every layout, logic and timing check passed. Setup slack is +14.6 ps at SS
in the functional mode, from the ``mgmt_channel`` input to a level register
of a management FIFO, and hold slack +8.6 ps at FF, between two scan flops
of the CSR's calendar entries. The drc check drew 103 of the die's 513
windows and passed. The open checks all follow from ``workload``, in which
client 0 (16 slots) takes 1.181 blocks a cycle against its calendar rate of
1.250, on the RTL as on the synthesized and the final netlist, so power and
IR drop give no figure.

With ``--record`` the run wrote its twelve layout and timing figures to
``runs/signoff.csv`` in place of the older ones (wire length 1.427 million
um against 1.341, synthesized cells 127,495, setup and hold slack above)
and dropped the bench and power figures that it did not measure. The
record check then failed only on the pending row that had waited for
those figures, which is removed, so a run of this database would end
SIGNOFF OPEN on the checks that follow from ``workload``.

First whole run of the second revision
--------------------------------------

The second revision's layout ECO on the database of ``final_mends`` was
judged with ``signoff/olbia_fxs_eco.toml``, 8 jobs and ``--record`` from a
copy of commit ``b9bc665`` in 68 minutes, after the tenth run.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 534 s
   PASS  slack        42 of 42 items passed, 1272 s
   OPEN  gatesim      22 of 24 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 1735 s
   PASS  routing      6 of 6 items passed, 4066 s
   OPEN  goals        2 of 3 items passed, 0 s
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN olbia_fxs_eco (not signed off): 22 passed; open: bench,
     coverage, mutants, gatesim, power, ir, goals

The frozen check found no base cell moved (185 added, 104 removed, 6
resized, within the clock tree's two allowed changes). Setup slack is
+14.8 ps at SS, on the same ``mgmt_channel`` input as the base's, and hold
slack +8.6 ps at FF. The revision's three delayed bench runs pass on the
RTL and on both netlists, and every open check follows from ``workload``,
as in the base. Its twelve figures are the first rows of the revision in
``runs/signoff.csv``.

Eleventh run: the second batch of mends, in one make signoff
-------------------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` was run as one command in a clean
checkout of ``2c87647`` with an empty build folder. It built both
revisions to GDS and views (``final_mends_2``), made the base's whole run
with 8 jobs in 85 minutes, then the revision's, then every own check of
both. The base's run:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   OPEN  bench        14 of 16 items passed, 662 s
   OPEN  gatesim      20 of 24 items passed, 1663 s
   PASS  drc          3 of 3 items passed, 2124 s
   PASS  sdc          21 of 21 items passed, 5118 s
   SIGNOFF OPEN olbia_fxs (not signed off): 20 passed; open: bench,
     coverage, mutants, gatesim, power, ir, goals; not applicable: lock,
     frozen, antenna, rebuilt, levels, faults, record

Every layout, logic and timing check passed. Setup slack is +18.1 ps at
SS, from the reserve's queue bound (``bound_part``) to a token counter,
and hold slack +10.1 ps at FF, into a write queue register of the
distributor. The lock check had nothing to compare, since the checkout had
no copy of the locked limits beside it; ``--only lock`` on the same files
in the working tree passes. The open checks follow from ``workload`` (R21)
and from ``greedy``, whose phase of a client restarting with a jump fails
on the RTL and on both netlists (``CNT_LATE`` 2, one error block). The
bench's twelve runs took 48 s for 292,000 core cycles. With ``--record``
the run wrote its twelve figures to ``runs/signoff.csv`` (wire length
1.390 million um, 128,660 synthesized cells).

The revision's run in that ``make signoff`` was stopped by the machine's
out-of-memory killer after 8 minutes, while a CI dry run ran beside it. It
was made again alone with the same command line, ``--record`` and output
folder, in 82 minutes, while the own checks of the ``make signoff`` went
on:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 450 s
   OPEN  bench        14 of 16 items passed, 455 s
   PASS  routing      6 of 6 items passed, 4937 s
   SIGNOFF OPEN olbia_fxs_eco (not signed off): 22 passed; open: bench,
     coverage, mutants, gatesim, power, ir, goals

The frozen check found no change of ports, pins, pin order, outline or
clock tree. Setup and hold slack are those of the base (+18.1 ps, +10.1
ps), on the same paths. The revision's bench fails on ``workload`` and
``greedy`` as the base's does, and its three delayed runs pass on the RTL
and on both netlists. The own checks of both revisions passed except the
listed latency, ``peak_writes`` (200G seed 7) and sweep (79 of 200)
misses, so ``make signoff`` ended with a failure, after 2 h 41 min.

Twelfth run: the grant order and restart-jump mends
---------------------------------------------------

``make signoff SIGNOFF_RECORD=--record`` was started in a clean checkout
of ``5871dca`` with an empty build folder and a copy of the locked limits
beside it. It built both revisions to GDS and views (``final_mends_3``)
and made the base's whole run with 8 jobs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  coverage     3 of 3 items passed, 282 s
   PASS  gatesim      24 of 24 items passed, 1726 s
   PASS  power        4 of 4 items passed, 1765 s
   PASS  ir           2 of 2 items passed, 2233 s
   OPEN  mutants      0 of 2 items passed, 3282 s
   PASS  sdc          21 of 21 items passed, 7373 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN olbia_fxs (not signed off): 26 passed; open: mutants,
     goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every layout, logic and timing check passed, and with ``workload`` and
``greedy`` passing, the bench, coverage (99.1% of lines, 98.4% of
branches), the gate-level runs from all four starts on both netlists,
power (117.2 mW at SS on the ``workload`` activity) and static IR drop
(1.62% VDD, 1.23% VSS) were judged for the first time on a layout of the
full grant rule. Setup slack is +14.3 ps at SS, from the owner's hit
register of the grant choice to the rate adapter's ``view_peak``, and
hold slack +9.9 ps at FF. The mutants check caught 19 of 30 (13 of 20 in
control logic), and the throughput goal read 406.11 Gb/s against 412.0.
The bench's twelve runs took 47 s. With ``--record`` the run wrote its
figures to ``runs/signoff.csv`` (wire length 1.556 million um, 133,882
synthesized cells). Its rows of the revision are still those of the
second whole run of the revision, on ``final_mends_2``.

The timing audit's port traces took 123 minutes against 85 in the
eleventh run, on a netlist 7% larger, with the run's mutants check beside it and,
in its last half hour, the own checks. The revision's whole run would then have ended
after the time this stop had, so ``make signoff`` was stopped two minutes
into it. The revision was run with the same variables and every check
but the four of the timing audit (``clocks``, ``sdc``, ``constrained``,
``exceptions``), and every own check of both revisions ran by hand with
the targets that ``make signoff`` names, on the same build.

The revision's run without the timing audit, in the same build folder:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 596 s
   PASS  bench        16 of 16 items passed, 316 s
   FAIL  equiv        5 of 6 items passed, 1088 s
           fail registers: 1 of 25946 registers' next states differ from
           the synthesised netlist: u_csr.switch_delay
   FAIL  gatesim      21 of 24 items passed, 1460 s
           fail final/test=delayed: register 020 reads 00000032, want 00000072
   FAIL  rtl          5 of 6 items passed, 2889 s
   OPEN  mutants      0 of 2 items passed
   SIGNOFF FAIL olbia_fxs_eco

The frozen check found no change of ports, pins, pin order, outline or
clock tree, with 79 cells moved against the 300 allowed. Setup slack is
+9.2 ps at SS, into the grant choice's ``hit_k2``, and hold slack +9.9 ps
at FF. Power (117.3 mW) and IR drop (1.62% VDD) pass as in the base. The
mutants check caught 19 of 30 and 14 of 20 in control logic.

The layout ECO is wrong on this base. The patch is cut between the two
synthesized netlists, and each net of a changed sink is traced back to a
base net of the same structure or of the same simulated values. One of
those matches in the logic of ``switch_delay``, the register behind bit 6
of register 020, is not equal to the revision's net, so the final netlist
reads that bit as 0 where the RTL and the synthesized netlist give 1. The
flow's own equivalence job of the routed netlist against the patched RTL
found the differing points (``apb_prdata[6]`` among them) and ended
INCONCLUSIVE, and ``make eco-equivalence`` failed, but the ECO build does
not stop on it. The patch was not cut again (another pattern seed, or
matches by structure only, were not tried), so the revision is not
deliverable on ``final_mends_3``.

The own checks of both revisions, run by hand in 78 minutes, passed
except ``peak_writes`` (3 of 16 seeds, a dropped tail that the bench
reports as never sent), the sweep (127 of 200) and the routed
equivalence job of the revision above. ``make eco-compare`` found the PCS
output of both revisions' RTL equal in all twelve runs.
