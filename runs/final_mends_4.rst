Layout of the Deletion bound (trial)
====================================

The rate adapter now deletes at most one round of a client's blocks from a
beat, the first ``n`` Idle blocks between packets for a client of ``n``
slots (``51be446``, interface specification, Client bus, Deletion). A
one-slot client at exactly its rate is granted at a fill of 4, which is
its ``HIGH_WM``, and the old rule then deleted every Idle of the beat, up
to eight rounds of its blocks. The client lacked a full beat at its next
urgent grants and underran inside a packet. The limited keep masks are
made in the stage that feeds ``s1_keep_in`` and ``s1_keep_out``, so the
fill compare still only picks between registered masks.

We ran the whole flow once on the new RTL, ``make -k all`` at eight
threads in a clean clone of ``ed430fb`` with an empty build folder (the
RTL of ``5cd3457`` is the same). This is a trial. No whole sign-off run was
made on it, so the signed-off figures in the README remain those of
``final_mends_3`` (``5871dca``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_mends_3`` (``5871dca``)
     - ``final_mends_4`` trial (``ed430fb``)
   * - Synthesized cells, estimate
     - 133,890, 12 ps over the clock
     - 134,603, +3.0 ps
   * - Setup after placement repair
     - +17.1 ps
     - +22.0 ps
   * - Global route, gcell edges over capacity, first and repaired
     - 0, 0
     - 0, one edge one track over (also at the guides)
   * - Router violations
     - 0
     - 0
   * - Timing ECO
     - 263 cells, 0 moved
     - 174 cells, 0 moved
   * - Setup at SS, hold at FF (flow)
     - +7.8 ps, +10.5 ps
     - +5.7 ps, +13.8 ps
   * - Inputs of core_clk after the timing ECO (flow)
     - +21.3 ps setup, +8.7 ps hold
     - +7.4 ps setup, +14.8 ps hold
   * - Cells (fill and taps aside), utilization
     - 163,748, 56%
     - 164,206, 56%
   * - Second revision's ECO
     - 193 cells and 2 flops added, 119 removed
     - 178 cells and 2 flops added, 105 removed, legalized within 9.4 um
   * - Second revision's timing ECO, setup and hold (flow)
     - 1,094 cells (4 moved), +2.0 ps, +10.5 ps (patch cut proved)
     - 11 cells, +4.8 ps, +13.9 ps
   * - Second revision's equivalence jobs (synthesized, routed)
     - EQUIVALENT, EQUIVALENT (trial at four threads)
     - EQUIVALENT, EQUIVALENT

The worst setup path after the flow runs from the reserve's queue bound
(``newest``) into the rate adapter's ``view_peak``, as before. The scan
shift of the final netlist passed on all 16 chains, and its bad-input
check caught the broken chain. The second revision's patch cut proved
every match it took in this base's layout.

Bench
-----

Sign-off's bench check (``--only lock,design,bench``) on ``5cd3457``
ends PARTIAL with bench open. ``workload`` fails in its full-beat phase
(a 19-slot client at 944 grants and 7,552 blocks for 8,553 positions, 4
error blocks) and ``200g`` seed 1 sends one error block of a 4-slot
client that the grant choice starves. The one-slot phase of ``workload``
passes (12,005 cycles, no error block, 28 Idle blocks deleted) and
underran 1,601 cycles after the first request on the RTL before.
``ppm``'s full-calendar phase passes with seed 1 at 410.09 Gb/s. The
bench's runs took 55 s.

We ran seeds 1 to 100 of the bench that this check built, by hand with
eight processes:

.. list-table::
   :header-rows: 1

   * - Run
     - Passing
     - First failures
   * - ``workload``
     - 0
     - 44 in the full-beat phase, 56 on a source backlog over its bound in
       the main window, none on an error block before the full-beat phase
   * - ``200g``
     - 94
     - error blocks in seeds 1, 32, 73 and 91, an 8-slot backlog of 58
       blocks against 56 in seeds 23 and 25
   * - ``ppm``
     - 34
     - error blocks or drops in the full-calendar phase

On ``5871dca`` ten ``workload`` seeds stopped on an error block before
the phases that this batch added, seven of them in the calendar-rate
phase.

Not run
-------

Whole sign-off of either revision, the own checks (``peak_writes``,
``make sweep``, second build), the CI dry run of the final commit beyond
the one recorded in the README, and the trial's drc and lvs. The error
blocks of ``200g`` and ``ppm`` were not traced beyond seed 1 of ``200g``.
