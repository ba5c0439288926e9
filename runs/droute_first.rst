First detailed route: macro pins on the track grid
==================================================

With the global route clean (no overflow before or after its repair, WNS
+10.6 ps, hold +8.2 ps, 128,241 cells) detailed routing stopped at once on
840 pins, every signal pin of the four north macros::

  [ERROR DRT-0073] No access point for u_egress.g_bank\[3\].u_bank.u_sram.u_macro/wmask_in[62] (fakeregfile_128x64).

The macro's pins are 24 nm squares on M4 at its edge (``wdata_in[0]`` at
0.000 9.600 0.024 9.624). They lie on the M4 tracks (offset 0.012 um, pitch
0.048 um) only when the macro's origin is a multiple of 48 nm. The south row
stands at y 2.16 um (45 pitches), but the north row, flush with the core top,
stood at 143.25 um, 18 nm off track. The floorplan now sizes the core in steps
of eight rows (2.16 um, where rows and M4 tracks meet again). This gives 648
rows instead of 647, a die of 250.668 x 179.280 um and the north macros at
y 143.52 um, still flush with the core edge as the floorplan check requires.

The new placement then routed with one gcell edge over by one track, before
and after repair, among the queues under the north-west channel. Four global
routes of that database, one after the other in a session, left no overflow
with M3 to M7 at 0.10 (first), one edge at 0.05 (second), none with M2 at
0.20 (third) and two edges without critical nets (fourth). The residue is a
track of noise, and a route made after another in one session comes out
worse than a fresh one. The detailed route stage now makes its guides by a
global route of the repaired database in a session of its own and stops
there on overflow, while the global route stage only reports its overflow.

With fresh guides the router ran 7 rounds in 2 min 41 s and stopped with
1,579 violations left (22,430 after the first round), as the count no longer
fell. All are on M4 (892 metal spacing, 210 end-of-line spacing, 204
end-of-line keep-out, 156 shorts, 107 corner spacing), at the pin edges of
the east pair, against the macro's own VDD and VSS stripes on M4, which stop
48 nm inside its edge::

  violation type: Corner Spacing  srcs: net:u_egress._2689_ net:VDD
  bbox = (178.6280, 2.5200) - (178.6450, 2.5440) on Layer M4

The west pair has the same master and orientations and no faults. The pairs
differ in their phase against the M5 tracks (pitch 0.048 um, offset
0.012 um). The west macros at x 108.864 and 133.434 um are 0 and 0.042 um
past a multiple of 0.048 um, the east ones at 170.316 and 194.886 um 0.012
and 0.006 um, and there an M5 track puts its via to the pin too close to the
stripe. Every macro now stands at the west pair's phase of the grid where
sites and M5 tracks meet (0.432 um), the east pair at x 170.208 and
194.778 um. The guides' route then came out one track over again, and fresh
routes had none with M3 to M7 at 0.05, which the route stage now keeps as a
margin over the noise.

.. list-table::
   :header-rows: 1

   * - Stage of the run of record
     - Cells
     - WNS slow / hold (ps)
     - Overflow or violations
   * - placement
     - 118,697
     - -2.2 / +7.6
     - 57 edges (estimate)
   * - global route, after repair
     - 127,775
     - +12.0 / +9.4
     - 0, and 0 in the guides' route
   * - detailed route (40 s, 3.1 GB)
     - 127,775
     - 
     - 0, no antenna faults
   * - final, extracted
     - 127,775 and 178,405 fill
     - +23.0 / +8.8
     - 0 after fill

The flow ran from the floorplan in about nine minutes on 8 threads. The tree
stage ended with a TNS of 0.0 and hold at +10.0 ps, after 5,068 functional
hold cells and none from the shift repair. Cell area is
22,300 um\ :sup:`2`, 52% of the core. The worst paths after extraction::

  slow  setup core_clk  u_ingress.u_distributor.da_bank[4][2]/D   +23.0
  fast  setup core_clk  u_egress.u_oh_gen.g_mgmt[1].u_fifo.level[1]/D  +220.7
  fast  hold  apb_clk   u_csr.u_apb_if.req_write/D                +8.8
  fast  hold  core_clk  u_ingress.u_rate_adapt.place_data[321]/D  +9.9

After extraction core_clk reaches its registers at 403.1 ps on average with
104.9 ps of skew at the slow corner (237.8 and 49.7 ps at the fast one). The
macros lie -41.9 to +20.0 ps from that mean at the slow corner and -11.7 to
+11.9 ps at the fast one. The scan shift simulation passes after the tree and
on the final netlist, and fails on chain 3 when a fault is put in. The
floorplan check passes, and the router's check of the filled database finds
no violations. The GDS takes its cells from the platform and holds the
macros as empty cells. The early sign-off run on the tree's DEF passed the
five checks it makes.

Not checked: the full sign-off, IR drop of the changed floorplan,
equivalence of the routed netlist, and fast-corner hold on its own
parasitics, because both corners of the final stage share one extraction.
The 4,917 functional hold buffers of the tree were not looked into.
