Equivalence miss: the chain tail after the clock tree
=====================================================

Sign-off found 267 registers of the frozen database unequal to the
synthesized netlist, all in the management FIFO of instance 1, channel 1
(``g_mgmt[5]``), and the gate-level runs from random starts sent a block
from that FIFO with none waiting. The earlier diagnosis blamed the setup repair's rebuilt logic. A
route whose setup repairs rebuilt no logic (run ``final_no_remap``:
sizing, buffering and pin swaps only) gave the same 267 registers at
sign-off, so that diagnosis was wrong.

Proving each stage's netlist against the RTL with the equivalence tool
(scan enable held low) found the stage:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - after scan stitching
     - equal
   * - after the clock tree (flow of ``cfbfa9d``)
     - not equal
   * - after the clock tree, tail fixed
     - equal

The cone of ``g_mgmt[5].u_fifo.level[1]`` after the tree read
``g_mgmt[7].u_fifo.g_store[3].value[9]`` in place of its own
``level[1]``. The clock tree stage orders each chain again along the tree
and moves the chain's tail to the new last flop. It found the tail by
climbing from ``scan_out`` through every buffer behind the scan output
gate, and rewired the input of the last buffer it met. Where the placement
repair had buffered the old last flop's output net, that buffer also fed
the flop's functional loads, which then followed the new last flop.

The walk now stops at the scan output gate and moves only the gate's flop
input. The netlist after the tree is proved equal to the RTL, and the scan
shift simulation passes through all 16 chains and fails on the broken one.
