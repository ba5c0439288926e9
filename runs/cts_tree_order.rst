Clock tree: chains in tree order and a buffer for each macro
============================================================

The placement with the store stages held at their macros (117,963 cells)
was given its clock trees. Each chain keeps its stitched flops but is ordered
again once the tree stands, and each macro clock pin gets a BUFx12 of its own
at the pin edge.

The first order binned the leaves by their mean arrival at the fast corner
(10 ps bins) and ran each chain from the latest bin to the earliest,
serpentine within a bin. It did not help::

  CLOCK TREE: slow core_clk 23154 369.0 350.5 443.4 92.9 380
  CLOCK TREE: fast core_clk 23154 212.1 198.7 280.0 81.3 32
  CTS: functional hold repair added 12780 cells
  CTS: shift hold repair added 0 cells

The hold strings end on SI in 5,633 cases, on D in 1,147 and elsewhere in
540, so nearly all of them are still on chain hops. They come from the
functional repair, since the SI hold check of the SDFH flop is not
conditioned on SE. A sampled hop (chain 4, positions 258 to 259) has both
leaves at a mean of about 211 ps, yet the hold check takes the launch's early
arrival and the capture's late one::

  195.8  clock network delay (launch, early)
  225.7  clock network delay (capture, late)
  -6.7   clock reconvergence pessimism

The derates spread every register by about 28 ps between early and late
(197.3 to 225.7 ps at the fast corner), and reconvergence pessimism removes
that only on the common part of the two clock paths. Leaves of equal mean
arrival on distant branches still fail by about 20 ps.

The kept order ranks the leaves depth-first over the tree, taking the later
branch first at each node by its arrival at the fast corner. Each chain takes
its leaves in rank order and each leaf's flops in serpentine bands. The
shift strings fell from 5,633 to 259::

  CTS: functional hold repair added 5249 cells
  CLOCK TREE: slow core_clk 23154 367.8 349.1 433.4 84.3 369
  CLOCK TREE: fast core_clk 23154 211.3 197.8 252.7 54.8 27
  CLOCK TREE: slow apb_clk 86 140.8 139.9 141.8 1.9 0

.. list-table::
   :header-rows: 1

   * - Run
     - Strings to SI only / buffers
     - Functional strings / buffers
     - All hold buffers
     - Cells
   * - cts_first (earlier netlist)
     - \- / 12,788
     - \- / about 290
     - 13,079
     - 145,141
   * - arrival bins
     - 5,633 / about 11,000
     - 1,687 / \-
     - 12,872
     - 133,758
   * - tree order
     - 259 / 290
     - 1,850 / 5,019
     - 5,309
     - 126,223

In the first run each macro buffer was fed from the net above the nearest
ungated leaf, which for the north-west pair is 52 um away (the leaves near
the macros are behind the banks' clock gates). The kept run tries that feed
and each net above it, keeping the one nearest the bank's store registers at
the fast corner::

  CTS: u_egress.g_bank\[0\]... on clkbuf_macro_0 from clknet_leaf_99_core_clk, 200.0 ps at the fast corner against 202.9 ps of its store registers
  CTS: u_egress.g_bank\[2\]... on clkbuf_macro_2 from clknet_5_21_0_core_clk, 209.0 ps ... against 204.3 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Macros after the register mean, slow corner (ps)
     - WNS / hold (ps)
   * - arrival bins
     - bank 0 +54, bank 1 +74, bank 2 +51, banks 3 to 7 +25 to +32
     - +25.9 / +10.0
   * - tree order
     - -11.7 to +24.7, each within 6 ps of its store registers (fast)
     - +18.8 / +10.0

Figures are on estimated wires, and the macro arrivals are before hold
repair. The functional strings end on D pins of
register-to-register moves (the management FIFO stores of ``u_oh_gen``,
``u_client_in.in_data``), where 10 ps of margin and 8 ps of uncertainty
exceed clock-to-output plus a mux. Their 5,019 buffers were not looked into.
Only one failing hop was taken apart.
