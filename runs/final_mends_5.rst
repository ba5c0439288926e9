Layout of the deeper write queues (trial)
=========================================

The write queues hold 10 entries instead of 8 and the slot bank's
earliest-read choice has two comparator levels (``5f653e3``, design
review R21, run record Grant rules, Deeper write queues), and synthesis
builds with the goal speed (``fc4aba2``). We ran the whole flow once on
that RTL, ``make -k all`` at eight threads in a clean clone of ``fc4aba2``
with an empty build folder. This is a trial. No whole sign-off run was
made on it, so the signed-off figures in the README remain those of
``final_mends_3`` (``5871dca``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_mends_4`` trial (``ed430fb``)
     - ``final_mends_5`` trial (``fc4aba2``)
   * - Synthesized cells, estimate
     - 134,603, +3.0 ps
     - 145,592, period 913 ps (goal speed)
   * - Utilization of the fixed core by the scan netlist and macros
     - 49.65%
     - 53.21% (the floorplan check's ceiling of 50% failed; design review
       R40)
   * - Setup and hold after placement repair
     - +22.0 ps
     - +19.1 ps, +11.6 ps
   * - Global route, gcell edges over capacity, first and repaired
     - 0, one edge one track over (also at the guides)
     - 0, 0
   * - Router violations
     - 0
     - 0
   * - Timing ECO
     - 174 cells, 0 moved
     - 135 cells, 0 moved
   * - Setup at SS, hold at FF (flow)
     - +5.7 ps, +13.8 ps
     - +16.2 ps, +8.5 ps
   * - Inputs of core_clk after the timing ECO (flow)
     - +7.4 ps setup, +14.8 ps hold
     - +25.0 ps setup, +17.6 ps hold
   * - Cells (fill and taps aside), utilization
     - 164,206, 56%
     - 168,045, 58%
   * - Second revision's ECO
     - 178 cells and 2 flops added, 105 removed, legalized within 9.4 um
     - 164 cells and 2 flops added, 119 removed, legalized within 97.7 um
       (six cells moved over 12 rows where no place was free nearer)
   * - Second revision's timing ECO, setup and hold (flow)
     - 11 cells, +4.8 ps, +13.9 ps
     - 201 cells (5 moved), +25.0 ps, +8.5 ps in the final database
   * - Second revision's equivalence jobs (synthesized, routed)
     - EQUIVALENT, EQUIVALENT
     - EQUIVALENT, EQUIVALENT

The worst setup path after the flow runs inside slot bank 2, from a queue
entry's round to ``take``, the earliest-read choice. The scan shift of the
final netlist passed on all 16 chains, and its bad-input check caught the
broken chain. The second revision's final database reports 9 slew and
capacitance violations with the scan enable left free, where the base
has none; they were not looked at.

Bench
-----

Sign-off's bench check on ``5f653e3`` passes every run with seed 1 (the
two pending rows of ``workload`` and ``200g`` fail the check until they
are removed), and so does the second revision's (``make
eco-signoff-ci``). ``workload`` gives 407.84 Gb/s of client blocks
against the goal's 412.0, and ``ppm``'s full-calendar phase 411.51 Gb/s.
``make coverage`` on ``38a3ca6`` reads 99.15% of lines and 98.41% of
branches. Seeds 1 to 100 are in the run record Grant rules, Deeper write
queues.

Not run
-------

Whole sign-off of either revision, the own checks (``peak_writes``,
``make sweep``, second build), the trial's drc and lvs, and traces of the
seed runs' misses.
