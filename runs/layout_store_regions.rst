North-west overflow: store stages held at their macros
======================================================

The RTL of commit bf83f6a synthesized to 107,762 cells and 23,232
registers and placed at 117,855 cells. The route estimate at placement
already showed the overflow of First global route: overflow over the west
macro pair. It was 773 gcell edges over by 783 tracks, all horizontal, over
the north-west pair and its channel (x 100 to 150 um, y 130 to 177 um), where
only M6 runs east to west, 6 tracks a gcell.

The 1,650 nets on those edges belong to the slot banks, all eight of them.
The placer draws every bank (queues, store registers and the wrapper gates
that drive the macro's write pins) into the west of the centre band, next to
the distributor. The east banks' write data, mask and address, about 135
nets a bank, then run east at the height of their macro pins (y 143 to
177 um), straight over the north-west pair::

  (2, 'sram')  x 158 [66..184] y 159    bank 2 macro at x 170, north
  (2, 'store') x 108 [63..172] y 142
  u_egress.g_bank[2].u_bank.u_sram._139_/Y at (98, 143) -> macro 2 pin at x 170

The M6 straps of the macro grid leave 2 or 3 tracks at a strap, but there is
hardly any vertical overflow, and the demand follows the write stage.

Holding each whole bank in an inclusive region (its quarter of the middle
region, its macro's half of the core height) missed the clock by 475 ps. The
write queues close timing only next to the distributor and the reservation
logic, as the plan has it::

  Startpoint: u_ingress.u_distributor.wq_valid[40]$_DFF_P_
  Endpoint: u_ingress.u_reserve.both_cut[5][3]$_DFF_P_   -475.1 slack

The floorplan now holds only each bank's store stage (``store_*``,
``u_store_gate*``, ``u_sram.*``, 162 cells a bank) in a region of its own,
``store_north0`` to ``store_south3``: the bank's quarter of the middle
region, from the core edge to 12 um beyond the macro's inner edge. The hot
spot over the north-west pair is gone, and the worst path is in the
reservation logic (``u_ingress.u_reserve.bound_part``). Routability-driven
global placement changed nothing, to the last digit, and was left out.

The first global route on the new tree (126,223 cells) still had 409 gcell
edges over by 427 tracks, all horizontal. About 300 tracks lay in the centre
band (x 100 to 150 um, y 90 to 125 um), where the queues of all banks and the
crossbar stand at 63 to 70% utilization. About 90 lay at the east edge of the
CSR region (x 60 to 70 um, y 0 to 50 um), at 42%, where some 2,000
configuration flops send their outputs east through a 47 um edge. Every
slot bank cell got one site of padding each side, and the CSR region went
from {0.03 0.03 0.27 0.30} to {0.03 0.03 0.22 0.40} of the core, which
lengthens its east edge to 70 um at about the same area.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells placed
     - WNS / TNS (ps)
     - Overflow, estimate / global route (tracks)
   * - banks free
     - 117,855
     - -15.2 / -15.2
     - 783 / not run
   * - whole banks in regions
     - 121,998
     - -475.1 / -74,892
     - not read / not run
   * - store stages in regions
     - 117,963
     - -29.1 / -124.9
     - 182 / 427
   * - and one site of bank padding, taller CSR region
     - 118,619
     - -33.4 / -236.5
     - 32 / 236
   * - and two sites of bank padding
     - 120,132
     - -140.5 / -714.0
     - 154 / 430

Two sites were worse on every count, as the banks spread into their
neighbours' room and the tree's mean arrival at the slow corner grew from
368.6 to 399.2 ps. With one site the tree met setup and hold by 10.0 ps, and
the overflow, spread over the centre band under both pairs and the CSR
region's east edge (about 20 vertical tracks), was marginal against the
adjusted capacity.

Global routes alone of the tree's database left 244 tracks with the flat 0.25
of the flow, after 300 congestion iterations as after 100, and 25 with a flat
0.20. With M2 kept at 0.25, an adjustment of 0.20 on M3 to M7 left 13 edges
over, 0.15 left one and 0.10 none. The route stage now keeps a quarter of M2
(the cells' pins and the rails) and a tenth of M3 to M7, which carry no pins,
while placement and the tree keep 0.25 for their estimates. This setting rests
on the residue measured after the structural fixes, and was later lowered to
0.05 on M3 to M7 (First detailed route: macro pins on the track grid).

Figures at placement are at the slow corner with estimated wires and ideal
clocks. The adjustments were measured on one database, and timing on these
global routes was not recorded.
