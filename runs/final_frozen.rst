Routed layout of the frozen RTL
===============================

The frozen RTL (commit ``e83d5a4``) was taken through the whole flow with
the fixes that the first whole sign-off run called for (run record First
whole sign-off run): every row filled, slew repaired with ``scan_en`` free,
a buffer on every port. The netlist is larger than the first routed one,
mostly from the eight management FIFOs and the ingress's per-position share
class, so the outline grew with it at the same 47%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_first`` (netlist of ``bf83f6a``)
     - ``final_frozen`` (RTL of ``e83d5a4``)
   * - Synthesized cells
     - 107,762
     - 119,573
   * - Routed cells, fill and taps aside
     - 127,775
     - 144,883
   * - Die
     - 250.668 x 179.280 um
     - 260.766 x 185.760 um
   * - Worst setup slack, slow, extracted
     - +23.0 ps
     - +9.0 ps
   * - Worst hold slack, fast, extracted
     - +8.8 ps
     - +10.6 ps
   * - core_clk insertion and skew, slow
     - 403 and 105 ps
     - 351.8 and 116.9 ps
   * - Rule violations after fill
     - 0
     - 0

The first global route for the guides stopped on overflow::

  ROUTE: global route for the guides, 7 gcell edges over capacity by 7 tracks

Every edge was one track over, at the west edge of the CSR region beside
the buffered client ports (x 9.7 to 10.3 um, y 50 to 57 um), and one over
the north-west macro pair. Fresh global routes of the same database with
other layer shares moved the residue but did not remove it:

.. list-table::
   :header-rows: 1

   * - M2 share
     - M3 to M7 share
     - Gcell edges over
   * - 0.20
     - 0.10 (flow)
     - 7
   * - 0.15
     - 0.05
     - 4
   * - 0.20
     - 0.00
     - 6
   * - 0.10
     - 0.05
     - 6
   * - 0.15
     - 0.00
     - 9
   * - 0.25
     - 0.00
     - 12

The detailed router now starts on guides with up to ten tracks of such
overflow, and its own rule check after the route remains the gate. It
finished with no violation and no antenna fault, and the fill left no rule
violation. A structural cure (the CSR region's west edge against the port
buffers) was not tried.

The scan shift simulation passes through all 16 chains of the tree's
netlist. The own checks pass on the routed DEF: SLVT 6.78% of 145,468
cells, core_clk 351.8 ps mean insertion and 116.9 ps skew, macros within
34.8 ps of the mean, all pins on their edges, 1,365 of 4,074 M7 tracks
(33.51%) in 21 bands with no signal wire in them.

The first whole sign-off run on this database found fill cells inside the
partial blockages at the macros' pin edges (placement check, 3,111 cells),
which the final stage had put back after the fill. The final stage now
removes those blockages for good, and the floorplan check judges them on
the placed design only.
