Layout of the batch of mends
============================

The batch mends eight defects at the ports (slot lists at 200G, the flush of
a written calendar position, the management ready at 200G, the 200G write
margin by each beat's first position, the writer position and own room at a
switch, and grants for a behind one-slot client) and thickens the grid over
the macro columns (record Static IR drop at the slow corner). It is laid out
once, as a new run of the whole flow at eight threads, and the second
revision's layout ECO is applied to its final database.

Pins
----

A first build of the batch RTL at eight threads placed the pins anew, and
1,263 of the 1,290 pins no longer matched the committed pin order table,
which is the order handed to the top. The pin placer spreads each interface
over its stretch of edge by the netlist's connections, so any netlist change
moves pins. The floorplan now gives every signal pin the shape that the
table holds and marks it FIRM, and fails on a port that the table does not
hold or a table line that names no port. Only the table's supply shapes
changed with the new grid (29 M7 straps a rail, was 21), and every signal
line is as before::

  FLOORPLAN: 1288 pins placed from the pin order
  PASS base pins: 1290 pins in 1346 shapes, as in the table
  PASS eco pins against base: 1290 pins in 1346 shapes, as in base

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_batch`` (RTL of ``c421cc2``)
     - ``final_mends`` (``d5f8205``)
   * - Synthesized cells, estimate
     - 124,897
     - 127,503, 5 ps inside the clock
   * - Setup after placement repair
     - +22.1 ps
     - +24.9 ps
   * - Global route overflow, first and repaired
     - 0
     - 0 (one edge one track over at the guides route, limit 20)
   * - Router violations
     - 0
     - 0
   * - Setup at SS, hold at FF (flow)
     - +14.3 ps, +10.0 ps
     - +10.7 ps, +9.5 ps
   * - Cells (fill and taps aside), utilization
     - 145,546, 47.60%
     - 150,059, 53%
   * - core_clk tree: mean, skew
     - 316.6 ps, 108.0 ps
     - 356.0 ps, 86.6 ps
   * - SLVT share
     - 6.54%
     - 9.34% of 150,618 cells
   * - IR estimate at SS, VDD and VSS
     - not made
     - 1.42% (a clock buffer at the north-west corner), 1.21% (a south-row macro), 139.3 mW

The utilization of the final stage counts the repair's buffers and the tree
against the core, so it is not comparable to the 47.60% of the scan netlist
and macros that the floorplan check judges (48.25% here).

The second revision's ECO on this database added 175 cells and 2 flops,
removed 104 and moved none; its flow gives +10.7 ps setup and +9.6 ps hold.
Its final netlist is equivalent to the patched RTL in all three jobs, and
its moved-cell, scan shift, SLVT (9.33%), floorplan and pin checks pass.

What was not run here
---------------------

* The flow's timing and the IR estimate are figures of the flow, not of
  sign-off. The whole sign-off runs of both revisions are recorded in
  ``runs/signoff.csv`` and First whole sign-off runs.
* No second build of this database was compared.
