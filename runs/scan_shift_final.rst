Scan shift on the delivered netlists
====================================

The scan shift simulation ran on the netlist written after the clock tree.
The global-route repair, the timing ECO and the final stage change the
netlist after that point, and neither equivalence (with ``scan_en`` held at
0) nor the floorplan check (flops counted from each ``scan_in``) sees a
chain's polarity or its tail. We moved the simulation to the hand-off
netlist of each revision (``build/views/olbia_fxs.v`` and
``build/eco/views/olbia_fxs.v``), written from the final database after the
fill.

Both runs below are on a build of commit ``680d36e`` made at 4 threads
(``make route gds``, then the revision's ``eco-gds``), with the scan shift
changes of this branch applied.

Fill cells
----------

The hand-off netlist keeps the fill, and the fill is placed in every
flavour::

  8180  DECAPx10_ASAP7_75t_L
  14376 FILLER_ASAP7_75t_L
  3422  FILLER_ASAP7_75t_SL

The kit gives empty models of the tap, fill and decap cells in RVT only, so
the simulation script now writes run-time copies of those under the LVT and
SLVT names, as it already did for the logic cells.

Bad input
---------

The bad case skips the hundredth flop of chain 3. On the final database its
search for the next scan input stopped at once::

  Error: scan_chain_broken.tcl, 45 no scan input found behind net43390

The repair had put a ``CKINVDCx20`` into chain 3 (``rebuffer25763``), and
the search followed only cells named ``BUF*`` and ``INV*``. It now follows
any cell with one signal input and an output ``Y``, which covers hold
buffers, buffers and inverters of every kind.

Results
-------

Before, the base's simulation passed all 16 chains of the tree's netlist
(run record Routed layout of the frozen RTL) and the revision's all 16 of
its final netlist without fill (run record Second revision: layout ECO on
the base's routed database). After the change:

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Result
   * - ``scan-shift``
     - base, delivered
     - PASS, 16 of 16 chains, 25,803 flops
   * - ``scan-shift-bad``
     - base, final database with chain 3 one flop short
     - fails as it must: chain 3, 103 of 202 bits wrong, the other 15 pass
   * - ``eco-scan-shift``
     - revision, delivered
     - PASS, 16 of 16 chains, 25,805 flops (chains 5 and 12 longer by one)
   * - ``eco-scan-shift-bad``
     - revision, delivered, with the base's chain list
     - fails as it must: chains 5 and 12 (109 of 201 and 103 of 202 bits
       wrong)

Both revisions' chain lists come from the stitching stage (the revision's
through the layout ECO), so the simulation judges the chains against the
lengths recorded there. The revision has no bad input of its own that
breaks a chain inside its delivered netlist.
