Layout of the grant order and restart-jump mends
================================================

Three RTL changes went into one new run of the whole flow at eight
threads. The rate adapter judges the beats granted after a restart jump
by the room that the jump leaves (``2559e95``), the grant choice lets
clients whose last beat was short or missing give way to clients with a
full beat (``d7733f9``, design review R21), and the held client only
steers a last choice between the first two plain candidates (``76737ef``).
The second revision's layout ECO was applied to the new final database.

The run was made by ``make signoff SIGNOFF_RECORD=--record`` in a clean
checkout of ``5871dca`` with an empty build folder. A trial build of the
same RTL in another folder at the same thread count gave a byte-equal
final DEF (sha256 ``f9f17ea9...``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``final_mends_2`` (``2c87647``)
     - ``final_mends_3`` (``5871dca``)
   * - Synthesized cells, estimate
     - 128,672, 50 ps over the clock
     - 133,890, 12 ps over the clock
   * - Setup after placement repair
     - +18.7 ps
     - +17.1 ps
   * - Global route overflow, guides, first and repaired
     - 0, 0, 0
     - 0, one edge one track over, 0
   * - Router violations
     - 0
     - 0
   * - Timing ECO
     - 121 cells, 0 moved
     - 263 cells, 0 moved
   * - Setup at SS, hold at FF (flow)
     - +10.7 ps, +10.7 ps
     - +7.8 ps, +10.5 ps
   * - Inputs of core_clk after the timing ECO (flow)
     - +39.9 ps setup, +17.7 ps hold
     - +21.3 ps setup, +8.7 ps hold
   * - Cells (fill and taps aside), utilization
     - 151,899, 53%
     - 163,748, 56%
   * - Second revision's ECO
     - 168 cells and 2 flops added, 128 removed, 0 moved
     - 193 cells and 2 flops added, 119 removed, 0 moved
   * - Second revision's timing ECO, setup and hold (flow)
     - 30 cells, +10.7 ps, +10.7 ps
     - 1,058 cells (7 moved), +2.1 ps, +10.5 ps

The new grant order adds a registered fit check of every client against
the queue room after one more drain, and its marks. With it, the path from
the queue bound through the grant and the held client into the second
token candidate missed the clock by 107.5 ps after the flow in a trial,
and the choice of the held client as a last multiplexer brought it to
+7.8 ps (run record Grant derivation, Held client as a last choice). At
the final stage the worst setup endpoints at SS run from the owner's hit
register to the rate adapter's ``view_peak`` (+7.8 ps), and the worst
hold endpoint at FF is a place register of the rate adapter (+10.5 ps).

The second revision's patch is larger on this base (the cut follows
simulated values, see the README's weaknesses), and with the core at
56% its new cells were legalized up to 182.8 um from their first places,
against 8.7 um before. Before its timing ECO the sequencer's
``target_after`` missed by 1,059 ps at 127 endpoints, and the repair
inserted 244 buffers, resized 135 cells and moved 7, within the 300 that
the revision's limits allow. Its final setup margin in the flow is 2.1 ps.

That patch is also wrong. The revision's sign-off run without the timing
audit and the flow's own equivalence job of its routed netlist found the
next state of ``switch_delay`` different from the revision's RTL (run
record First whole sign-off runs, Twelfth run), so the second revision is
not deliverable on this base.
