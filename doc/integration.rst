Olbia-FXS integration notes
===========================

Olbia-FXS is delivered as one hardened block, placed four times on the
chip, once for each 400G line port. Its client bus faces the client
scheduler on the west, its PCS port faces the PCS on the east, and APB,
management, clocks, resets and scan enter from the south. The outline and
the pins are frozen at RTL freeze and are the same in the base and the ECO
revision. The ports and registers themselves are in the interface
specification, and the floorplan and clocking inside the block in the
design plan.

The block is built for one value of ``NUM_CLIENTS``, set at the first
synthesis (design plan, Size), which also sets the width of ``cl_ready``.
The top instantiates it without a parameter override.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - What the top provides
   * - ``core_clk``
     - 1.0 GHz from the top's clock tree (a BUFx4 is assumed as the
       driver), at the south centre. All ports but APB and scan are timed
       on it.
   * - ``apb_clk``
     - 100 MHz, asynchronous to ``core_clk``, with no phase relation
       assumed.
   * - ``core_rst_n``
     - Active low, asserted asynchronously, any width. Released into the
       core through a synchronizer.
   * - ``apb_rst_n``
     - Active low, asserted asynchronously, any width. Released into the
       APB side through a synchronizer.

No port is on a divided clock. The port budgets count from the mean
arrival of ``core_clk`` at the block's port registers. Each corner's
Liberty view carries the latency from the clock pin to those registers,
and the top balances its launching and capturing registers against
it.

Each reset acts on its domain alone, and the two need no order
between them. While the core is in reset, ``cl_ready`` and ``mgmt_ready``
are low, PCS requests are ignored and APB accesses end with PSLVERR, as
the interface specification gives under clocks and resets. The core
reset is stretched inside to 33 core cycles after release. That covers
three ``apb_clk`` periods only while ``apb_clk`` is at 100 MHz or faster,
so a slower APB clock would need a longer stretch.

The resets carry no clocked budget. Each reaches only its synchronizer,
and the constraints bound that path by a maximum delay of 1.0 ns with no
hold check. The top needs only to deliver a clean edge.

Port timing budgets
-------------------

The budgets below are the specification's. The outside delay is what the
top may use, and the inside is what remains of the period after the setup
uncertainty of 30 ps. Minimum delays are 0 on all ports, and the block
meets hold at its inputs without help from the top. Outputs are driven from
registers, and inputs are registered in the first stage.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, outside / inside
     - Output delay, outside / inside
     - Driver and load assumed
   * - client bus (``cl_``)
     - ``core_clk``
     - 400 / 570 ps
     - 400 / 570 ps
     - BUFx2, 5 fF
   * - PCS (``pcs_``)
     - ``core_clk``
     - 450 / 520 ps
     - 500 / 470 ps
     - BUFx2, 5 fF
   * - management (``mgmt_``)
     - ``core_clk``
     - 550 / 420 ps
     - 550 / 420 ps
     - BUFx2, 5 fF
   * - APB (``apb_``)
     - ``apb_clk``
     - 5.0 / 4.97 ns
     - 5.0 / 4.97 ns
     - BUFx2, 10 fF
   * - scan (``scan_``), shift mode
     - both, 10 ns
     - 3.0 / 6.97 ns
     - 3.0 / 6.97 ns
     - BUFx2, 5 fF

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - client bus
     - 539 + ``NUM_CLIENTS`` (563 to 587)
     - M4 and M6
   * - east
     - PCS
     - 536
     - M4 and M6
   * - south, west part
     - APB
     - 81
     - M5
   * - south, centre
     - clocks, resets, scan
     - 4 + 33
     - M5
   * - south, east part
     - management
     - 70
     - M5
   * - north
     - none
     -
     -

The west edge is about 139 um long. Even at 48 clients that is a pin every
0.24 um, one M4 track in five. The exact positions are in the pin
order table, described under Pin order.

M7 reservation
--------------

The block routes signals on M2 to M7 and leaves a third of the M7 tracks
free over its whole area for the top's routes between the line ports and
the fabric. M7 runs north to south. The M7 tracks are taken in periods of
192 (12.288 um), and the middle 64 tracks of each period are reserved. The
LEF shows these bands to the top's router as gaps in the M7 obstructions.
Our supply straps and signal wires use the rest. M8 and M9 are not used
by the block.

Power
-----

The supply pins are the block's M7 straps. One VDD and one VSS strap, each
0.544 um wide and 0.4 um apart, stand in the middle of each gap between two
reserved bands, every 12.288 um, and run the full height of the core. The
gaps over the four macro columns hold two more pairs, 2.304 um either side
of the middle one, so each macro column has three pairs. The top joins them
from its M8 power straps by vias wherever an M8 strap crosses an M7 strap of
the same net.

We assume the following M8 grid over the block. The top must give the
block this grid or a finer one.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - Direction
     - East to west, across all of our M7 straps
   * - Strap width
     - 1.6 um
   * - Arrangement
     - VDD and VSS in pairs, VDD to the south, 1.0 um apart
   * - Pair pitch
     - 20 um, so each rail has a strap every 20 um
   * - Position
     - Nine pairs, centred on the block's height. The feed point table of
       the sign-off configuration gives each crossing.

The grid is set by the macro columns, which are the densest load. The
specification's limit is 2% of the supply per rail at SS, 12.6 mV at
0.63 V. Sign-off adds the specification's 3 mW to each macro's own Liberty
power, about 5.5 mW, so a macro draws about 8.5 mW, or 13.5 mA at 0.63 V.
The M7 over its column collects this along its 33.6 um, about 0.40 mA per
um. One strap has about 0.74 ohm per um (0.544 um at about 0.4 ohm per
square). Between two feed points a distance P apart its largest drop is
i r P\ :sup:`2` / 8, and beyond the last feed point of a macro row it is
i r d\ :sup:`2` / 2. With the M8 pairs centred on the block, d is about 13
um from the south edge of a south-row macro to the first VSS crossing. A
single pair would then drop about 26 mV there, twice the limit, of which
the M6 straps spread only part to the neighbouring pairs. Three pairs share
the current and have three times the feed points, which brings the figure
to about 9 mV. At P = 20 um the drop between two crossings over a macro is
about 5 mV for three pairs.

An estimate with the router's grid analysis (``make ir-estimate``) on the
routed block of run ``grid_macro_m7`` (commit ``ae7d096``) gives the
following. It takes the slow corner's Liberty at 0.63 V, the flow's
extraction, an activity of 0.2 on every net (139.7 mW in all, each macro
at its Liberty power plus 3 mW) and the platform's layer resistances. The
first row is the same flow before the added pairs.

.. list-table::
   :header-rows: 1

   * - M7 over a macro column
     - M8 pair pitch
     - Feed points per rail
     - VDD drop
     - VSS drop
   * - One pair
     - 20 um
     - 189
     - 2.66%
     - 2.66%
   * - Three pairs
     - 10 um
     - 522
     - 1.04%
     - 0.95%
   * - Three pairs
     - 20 um (assumed)
     - 261
     - 1.20%
     - 1.21%
   * - Three pairs
     - 40 um
     - 145
     - 1.81%
     - 1.73%

The worst pins are the north-east macro on VDD and the south-west macro on
VSS. On the delivered layout (run ``final_mends``, commit ``d5f8205``) the
20 um grid reads 1.42% on VDD, at a clock buffer in the north-west corner,
and 1.21% on VSS, at a south-row macro, with 139.3 mW. At a pair pitch of 40 um less than 0.3% of the limit would remain, so
we keep 20 um. At TT the same estimate on the grid of one pair read
154.7 mW, 2.16% on VDD and 2.16% on VSS, where sign-off's own check read
122.4 mW, 1.65% and 1.70% with the workload's activity (eighth whole run),
so the estimate errs on the safe side.

These are estimates. Sign-off's check at SS has not run on this grid,
since it takes its power from the workload run, which fails. Sign-off
feeds the grid only at the modeled crossings of this M8 grid with our M7
straps, never over whole straps, with the workload's activity and 3 mW
added to each macro. The feed points are generated from the final
database's M7 supply straps by the flow's feed point script. The top's drop
down to those crossings adds to the block's, so the chip's budget is shared
between the two levels, and the top's grid takes what remains of it.

Scan
----

The block has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Contents
   * - 0 to 14
     - ``core_clk``
     - all ``core_clk`` flops, balanced between the chains
   * - 15
     - ``apb_clk``
     - all ``apb_clk`` flops

Shift mode runs both clocks at 10 ns with ``scan_en`` high, and
``scan_en`` is low in functional mode. The kit's scan flop has only an
inverted output, and the chains invert. Only the reset synchronizers are
outside the chains. The clock gates take ``scan_en`` on their test enable,
so all flops shift. The chain order and length come with the netlist.

Hand-off views
--------------

Both revisions are delivered with the same set of views, in the same
outline and pins. ``make views`` writes the base's from its final database
into ``build/views``. ``make eco-views`` runs the same scripts on the ECO
revision's final database and on its copy of the constraints, and writes
into ``build/eco/views``. It takes that database from ``ECO_FINAL_DIR``
(``build/eco/final`` unless given on the command line). Every view is
written in a session of its own.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``views/``
     - Corner or mode
     - Generator
   * - GDS
     - ``olbia_fxs.gds``
     - none
     - the revision's final GDS, copied
   * - LEF
     - ``olbia_fxs.lef``
     - none
     - ``flow/view_lef.tcl``
   * - Liberty
     - ``olbia_fxs_slow.lib``
     - SS, ``func``
     - ``flow/view_liberty.tcl``
   * - Liberty
     - ``olbia_fxs_fast.lib``
     - FF, ``func``
     - ``flow/view_liberty.tcl``
   * - netlist
     - ``olbia_fxs.v``
     - none
     - ``flow/view_netlist.tcl``
   * - netlist with supplies
     - ``olbia_fxs_power.v``
     - none
     - ``flow/view_netlist.tcl``
   * - SPEF
     - ``olbia_fxs_slow.spef``, ``olbia_fxs_fast.spef``
     - SS, FF
     - ``flow/view_spef.tcl``
   * - SDC
     - ``olbia_fxs_func.sdc``
     - ``func``, SS parasitics
     - ``flow/view_sdc.tcl``
   * - SDC
     - ``olbia_fxs_shift.sdc``
     - ``shift``, SS parasitics
     - ``flow/view_sdc.tcl``
   * - pin order
     - ``olbia_fxs_pins.txt``
     - none
     - ``flow/pin_table.tcl``

Notes on the views:

* The kit's register-file macros have no layout, so they are empty
  references in the GDS that the chip's merge must resolve.
* The LEF holds the outline, the signal pins, the M7 supply pins and
  obstructions on M1 to M7. The reserved M7 bands are left open in the
  obstructions.
* Each Liberty view is written with only its corner loaded, so that it
  carries its own corner's clock-to-output, and from the functional
  constraints without their driving cells, so that the top's driver is not
  counted twice. Arcs through the macros rest on their typical-only models
  and are estimates.
* The netlists have the scan chains stitched.
* The kit's extraction rules hold one model, so both SPEF files carry the
  same values.
* The SDC files are the modes' constraints as the timer reads them on the
  routed block, with the port budgets fixed to the registers' mean clock
  arrival, so they need no script of ours.

Pin order
---------

The pin order for the top is one table for both revisions,
``doc/olbia_fxs_pins.txt``. It is generated by ``flow/pin_table.tcl`` from
the base's final DEF (``make pin-table``) and committed. It gives the die
and one row for each pin shape: port, direction, edge, layer and the
shape's corners in um from the die's lower left corner. Signal pins are
listed by edge (west, south, east, north), each edge from its south or
west end, and the M7 supply straps come last. The ``olbia_fxs_pins.txt``
view of each revision is written by the same script from that revision's
final DEF.

``make check-pins`` holds the final DEF of each revision to the table and
the two revisions to each other: the die, and every pin's direction, layer
and shapes. ``make check-pins-bad`` shows it failing on the base's DEF with
``cl_valid`` moved 1 um along the west edge.

Sequencer worst paths
---------------------

The sequencer loop is the block's known timing risk (design plan,
Sequencer loop). The worst sequencer paths at the slow corner, from the
slack check of sign-off on each revision, are below. The base figures come
from the ninth whole run (database of run ``final_batch``), the ECO
revision's from its checks run alone on its layout ECO of that database.

.. list-table::
   :header-rows: 1

   * - Revision
     - Slack at SS
     - Start and end point
     - Logic depth
   * - base
     - +28.6 ps
     - ``pad_taken[0]`` to ``pad_count_next[17]``
     - 29 cells, two of them hold buffers
   * - ECO
     - +28.7 ps
     - the same path, unchanged by the ECO
     - 29 cells
   * - ECO, new logic
     - +49.5 ps
     - ``start_near[5]`` to ``target_after[13]``
     - 16 cells, 14 of them from the ECO

Both paths stay inside the sequencer's own area, east of the die's centre
and close to the slot buffer's read side, within about 10 um. Wire delay is
small. The pad count path is the sum of the pad count, the step and the
interval taken by the segment's pad pair, 19 bits wide. Synthesis maps it
as a carry ripple through 13 full adders and 4 majority gates, which takes
about 700 ps of the period. Two hold buffers at the end of it add 72 ps. They were
placed by the timing ECO for a short path into the same register.

The ECO's new logic compares the round of the delayed switch point with
the present round and selects the target round one frame later. The patch
was mapped by synthesis without the placement's repair, so it is a chain
of three-input AND gates and one gate of fan-out 15, with slews up to
86 ps.

If a later change costs slack here, the next steps would be a
parallel-prefix adder for the pad count, or computing the step minus the
interval taken a cycle earlier, since both are registered. The hold
buffers can move onto the short path's own input. For the ECO logic,
sizing the fan-out gate and rebuffering would come first.
