Exact shares: layout
====================

The RTL of ``da027df`` (exact shares a write queue, the crossing pass over
both lists, the chained share from the client bus and the order of empty
urgent grants; run record Wide client at its calendar rate) was laid out
with ``make all`` at eight threads in the project's checkout, on an empty
build folder. ``runs/runs.csv`` has one row for each run below.

Synthesis (high effort, goal speed): 144,653 cells, 28,358 registers,
23,623 um2, an estimated period of 842 ps with the sequencer's round start
to a behind flag of the rate adapter as the latest path (146,359 cells and
862 ps on ``82c18e8``). The scan netlist and macros fill 54.16% of the
fixed core (54.30% on ``743985a``).

.. list-table::
   :header-rows: 1

   * - Run
     - ECO padding, ECO room of the sequencer
     - Placement after repair
     - Global route after repair
     - Final (flow, SS setup, FF hold)
   * - ``exact_pad4``: ``da027df``
     - 4 sites; 53.9% of 5 bins, over the check's 50%
     - +17.8 ps
     - not run
     - \-
   * - ``exact_pad6``: six sites (a trial copy)
     - 6 sites; 29.6% of 13 bins
     - +19.9 ps
     - -8.8 ps setup, -0.1 ps hold; 4 edges over by 4 tracks
     - \-
   * - ``exact_shares``: ``ed23d16``
     - 5 sites; 37.0% of 12 bins (40.6% of 11 on the final DEF)
     - +20.5 ps
     - +2.9 ps setup, +6.2 ps hold; 3 edges over by 2 tracks, the same
       at the guides
     - +4.7 ps, +8.3 ps; TNS 0

The five-site and six-site trials ran side by side from the same netlist,
each through global route, and five sites was taken for its timing and
overflow. The row of gcells along the CSR region's north edge that was at
the guides' limit on ``743985a`` (16 edges, 20 tracks) is no longer over
capacity; the three edges left are not in one place.

``exact_shares`` in detail: clock trees -76.9 ps before the repair of the
global route; the router left 0 violations at +4.4 ps; the timing ECO
changed 160 cells (inputs of ``core_clk`` +5.0 ps setup at SS and +14.0 ps
hold at FF after it); the final stage reads +4.7 ps and +8.3 ps, 0 rule
violations after fill, 0 slew and capacitance violations, 173,827
standard cells and 28,613 um2. The project's own checks on it pass: the
floorplan on the final DEF, SLVT 11.43% of 174,370 cells, the clock tree
(``core_clk`` 339.8 ps mean, 98.6 ps skew, macro clock pins within
21.8 ps; ``apb_clk`` 164.3 ps, 8.9 ps), the pins, and the scan shift of all
16 chains with the broken chain caught.

The second revision's layout ECO on it adds 167 cells and 2 flops and
removes 106, legalized within 6.4 um of their first places; the timing
ECO changes 30 cells, and the flow reads +6.5 ps setup at SS and +8.2 ps
hold at FF with 0 router violations. Both equivalence jobs of the
revision (synthesized and routed netlists) end EQUIVALENT.

Sign-off
--------

The base's sixteenth whole run (``make signoff SIGNOFF_RECORD=--record``
in a clean clone of ``615bad0`` beside the checkout, with its build
folder, eight jobs) started at the build of ``ed23d16`` and had not ended
after three hours, with two timing audits at SS running. The lines of
its log for the checks that had ended, in the order they ended (lines
cut at [...]):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 75 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  macros       7 of 7 items passed, 284 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  crossings    10 of 10 items passed, 488 s
   OPEN  coverage     1 of 2 items passed, 931 s
   OPEN  bench        15 of 16 items passed, 1655 s
           fail run/test=ppm: BENCH FAIL test ppm cycle 69241: cycle 53075: client 21 (20 slots): its source's backlog reached 904 blocks, bound 592 [...]
           note: the runs took 75 s in all; over 40 s makes gatesim and mutants slow
   OPEN  mutants      0 of 1 items passed, 1933 s
   PASS  lvs          7 of 7 items passed, 2124 s
   PASS  electrical   13 of 13 items passed, 2708 s
   PASS  parasitics   3 of 3 items passed, 2715 s
   PASS  slack        42 of 42 items passed, 2722 s
   PASS  corners      11 of 11 items passed, 2722 s
   OPEN  gatesim      22 of 24 items passed, 2864 s
           fail synth/test=ppm: fails from seed1, seed2, seed3, ones: BENCH FAIL test ppm cycle 69241: cycle 53075: client 21 (20 slots): its source's backlog reached 904 blocks, bound 592 [...]
           fail final/test=ppm: fails from seed1, seed2, seed3, ones: BENCH FAIL test ppm cycle 69241: cycle 53075: client 21 (20 slots): its source's backlog reached 904 blocks, bound 592 [...]
   PASS  rtl          7 of 7 items passed, 3029 s
   PASS  drc          3 of 3 items passed, 3063 s
   PASS  power        4 of 4 items passed, 3266 s
   PASS  ir           2 of 2 items passed, 3693 s
   PASS  routing      6 of 6 items passed, 4233 s

The OPEN checks are those of the pending rows of the ``ppm`` run
(design review R21). The second revision's whole run on this layout had
not started.
