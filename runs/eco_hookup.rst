Second revision: new flops hung after legalization, slew repair in the timing ECO
==================================================================================

The second revision's layout on the base of ``fc4aba2`` (write queues of
ten entries) failed three checks of ``make signoff``: electrical (nine
scan enable pins over their 0.32 ns limit at SS, worst 0.3877 ns on
``u_csr.switch_delay``), clocks (61.766 ps at TT on the clock pin of
``u_csr.switch_delay``, limit 60) and record (the revision's figures of
``runs/signoff.csv`` came from the layout before the deeper write queues).
This record gives the cause, the mend in ``flow/eco.tcl`` and
``flow/timing_eco.tcl`` (``556efb9``), and the revision's whole sign-off
run on that commit.

Cause
-----

The electrical failure was read again on a build of ``56d836e`` in a
clean clone (``signoff run signoff/olbia_fxs_eco.toml --only electrical``:
the same nine pins, the same worst slews); the clocks check was not run
there. The layout ECO's log and the final
database, read in the router's Tcl, showed:

- ``switch_delay`` was hung on ``clknet_leaf_929_core_clk``, its scan
  enable net and chain 4, after ``u_egress.g_bank[5].u_bank.store_valid``,
  17.8 um from its first place beside bank 5.
- Legalization then took it into the CSR's region, to (58.4, 24.7) um,
  while the leaf's buffer stands at (137.5, 52.0) um. The leaf and the
  enable net (driven by an ``INVx1`` at (138.1, 47.9) um) each grew a
  branch of about 80 um.
- The new cells were legalized at most 97.7 um from their first places;
  ``switch_delay`` alone moved about 80 um.

The hookup chose the leaf from the first place, before legalization.

Mend
----

``flow/eco.tcl`` now legalizes the new cells first and then hangs each new
flop on the clock leaf, scan enable net and chain of the nearest flop on
an ungated ``core_clk`` leaf, measured from the legalized place::

  ECO: new cells legalized at most 97.7 um from their first places
  ECO: u_csr.cfg_delay$_DFFE_PP_ on clknet_leaf_348_core_clk and chain 10 after u_csr.cfg_rpf$_DFFE_PP_, 1.0 um away
  ECO: u_csr.switch_delay$_DFFE_PP_ on clknet_leaf_492_core_clk and chain 13 after u_egress.g_bank\[5\].u_bank.stale\[9\]$_DFF_P_, 14.4 um away

Leaf 492 has 15 sinks and its buffer stands 16.8 um from the flop.

From the CSR's region, ``switch_delay``'s own output net runs to its
loads in the sequencer. The final stage's report of slew and capacitance
with the scan enable free then read 6 violations on that net (up to
502 ps at SS, on ``switch_delay/QN`` and five of its loads), where the
base reads none. The timing ECO (``flow/timing_eco.tcl``) had no repair
of slew or load. It now counts those violations on the routed, extracted
database with the scan enable free, as the final stage does, and runs the
flow's ``repair_design`` with the enable free ahead of the timing repair
when there are any::

  TIMING ECO: 13 slew and capacitance violations with the scan enable free
  TIMING ECO: 0 slew and capacitance violations after their repair, on the wires before it
  TIMING ECO: 25 cells new, resized or moved (0 moved), 44 nets to route again
  FINAL: 0 slew and capacitance violations with the scan enable free

The base's timing ECO reads 0 violations, runs the same commands as
before, and its final DEF has the same sha256 as before the change
(``f7929215...``).

Flow figures of the revision (clean clone of ``556efb9``, eight threads):
setup +16.2 ps at SS and hold +8.5 ps at FF in the final stage, 168,103
cells (fill and taps aside), both equivalence jobs (synthesized and
routed netlist against the patched RTL) EQUIVALENT.

Not mended: the first place of ``switch_delay`` is still computed
outside its unit's region, so legalization moves it about 80 um and its
data nets are long; the timing ECO repairs them.

Sign-off run
------------

The revision's part of ``make signoff SIGNOFF_RECORD=--record`` ran in a
clean clone of ``556efb9`` with an empty build folder: both revisions were
built with ``make route gds views eco-gds eco-views eco-design-file`` at
eight threads, and then ``signoff run signoff/olbia_fxs_eco.toml`` with the
make file's variables, ``--record`` and four jobs (``-j 4``), alone on the
machine. A first attempt at eight jobs beside a second sign-off process
was stopped by the kernel for lack of memory, and was not counted. The run
took 1 h 43 min and its memory peaked at 27.5 GB.

It ended SIGNOFF OPEN: 26 checks passed, mutants and goals are open (both
on the pending list), and lock, antenna, rebuilt, levels, faults and record
had nothing to judge (no specification lock beside the clone, so nothing
was compared; no antenna rules in the kit; no rebuilt view, hardened block
or listed fault; record wrote 17 figures instead of comparing them).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - Result
   * - electrical
     - PASS, 13 of 13 items (no slew, capacitance or fanout over its limit
       in either mode)
   * - clocks
     - PASS, 16 of 16 items; clock-pin slew at most 32.1 ps at TT; skew
       85.2 ps, latency 333.8 ps at SS
   * - slack
     - PASS, 42 of 42 items; setup +27.0 ps at SS, hold +7.6 ps at FF
       (func and shift)
   * - frozen
     - PASS, 6 of 6 items; 184 cells added, 119 removed, 6 resized, 0
       moved; the clock tree changed only by the two flops that the
       exception names
   * - equiv, rtl, gatesim
     - PASS (6, 7 and 24 items)
   * - bench, coverage
     - PASS; 99.5% of lines and 98.8% of branches
   * - power, ir
     - PASS; 118.3 mW on the ``workload`` activity; 1.09% static drop
   * - drc, lvs, routing
     - PASS; 0 violations in 103 of 513 windows
   * - mutants
     - OPEN: 18 of 30 caught (60%, 85% needed), 14 of 20 in control logic
       (70%, passes)
   * - goals
     - OPEN: 407.84 Gb/s of client blocks against 412.0
   * - record
     - 17 figures written to ``runs/signoff.csv``: 143,873 synthesized
       cells, 25,066 um2 of cells, 112,471 timed endpoints, 1.521 m of wire

The revision's own checks of ``make signoff`` then ran with the same make
targets on the same build, beside the base's whole run, and all passed:
moved cells (0 moved, 119 removed, limit 300; macros, 4,372 clock tree
cells, 1,290 pins, die and grid unchanged) and its bad input, both
equivalence jobs EQUIVALENT and the bad netlist caught, scan shift 16 of
16 chains on the delivered netlist and the base's chain lengths refused,
SLVT 11.34% of 168,653 cells, floorplan check (53.21%), the PCS output of
both revisions equal in all twelve base runs and both bad traces caught,
and the pin check with its moved pin caught.

Base's whole run
----------------

The base's part ran next on the same build, alone, with ``--record`` and
four jobs (1 h 44 min). It ended SIGNOFF OPEN: 25 checks passed (setup
+27.4 ps at SS, hold +7.6 ps at FF, clock-pin slew at most 31.3 ps at TT,
electrical and clocks included; 118.3 mW; static drop 1.09% VDD and 0.88%
VSS; coverage 99.15% of lines and 98.41% of branches), mutants (18 of 30,
13 of 20 in control logic) and the throughput goal (407.84 Gb/s) are open,
and lock, frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The base's own checks of ``make signoff`` then passed with
their bad inputs caught, except ``make sweep``: ``workload`` passes 93 of
100 seeds and ``200g`` 99 (the same seeds fail as by hand on
``5f653e3``).
