Layout of the second batch of mends
===================================

The second batch changes two units at the ports. The grant choice keeps a
set of behind heavy owners that wait for the hold and holds them one after
another, and the sequencer takes a ``PHY_MODE`` change at a segment
boundary, so that every overhead group has the size of one mode. Both
change a laid-out design, so the block was laid out once more as a new run
of the whole flow at eight threads, and the second revision's layout ECO
was applied to its final database.

The run was made by ``make signoff SIGNOFF_RECORD=--record`` in a clean
checkout of ``2c87647`` with an empty build folder. The same sources built
in the working tree at the same thread count gave a byte-equal final DEF
(sha256 ``47d88c99...``) and the same synthesized netlist, so the pictures
in ``doc/images`` come from either.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_mends`` (``d5f8205``)
     - ``final_mends_2`` (``2c87647``)
   * - Synthesized cells, estimate
     - 127,503, 5 ps inside the clock
     - 128,672, 50 ps over the clock
   * - Setup after placement repair
     - +24.9 ps
     - +18.7 ps
   * - Global route overflow, guides, first and repaired
     - one edge one track over at the guides (limit 20), 0, 0
     - 0, 0, 0
   * - Router violations
     - 0
     - 0
   * - Timing ECO
     - 78 cells
     - 121 cells, 0 moved
   * - Setup at SS, hold at FF (flow)
     - +10.7 ps, +9.5 ps
     - +10.7 ps, +10.7 ps
   * - Inputs of core_clk after the timing ECO (flow)
     - +10.7 ps setup, +18.1 ps hold
     - +39.9 ps setup, +17.7 ps hold
   * - Cells (fill and taps aside), utilization
     - 150,059, 53%
     - 151,899, 53%
   * - Scan netlist and macros in the core
     - 48.25%
     - 48.41%
   * - Second revision's ECO
     - 175 cells and 2 flops added, 104 removed, 0 moved
     - 168 cells and 2 flops added, 128 removed, 0 moved

The synthesis estimate's latest path runs from the sequencer's
``sw_valid`` to the reserve's second token candidate (``hit_k2``), through
the waiting set of held owners. Placement's setup repair closed it with
18.7 ps to spare. At the final stage the worst setup endpoints at SS are
the reserve's token counters (+10.7 ps) and a room stage of the rate
adapter (+12.0 ps), and the worst hold endpoint at FF is a write queue
register of the distributor (+10.7 ps).

The second revision's ECO on this database gives +10.7 ps setup and
+10.7 ps hold in its flow.
