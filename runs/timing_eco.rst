Timing ECO on the routed database: port hold
============================================

Sign-off of the frozen database found hold misses that the flow did not
see, all from the management inputs into FIFO entries behind their clock
gates. On the trial route ``final_no_remap`` it read, for one of them::

  Startpoint: mgmt_data[34] (input port clocked by core_clk)
  Endpoint: u_egress.u_oh_gen.g_mgmt[6].u_fifo.g_store[2].value[34]$_DFF_P_
    SS  -4.7 ps    TT  -1.8 ps    FF  -1.6 ps

where the router, on the same layout and extraction, read +42.1 ps at the
slow corner and +17.6 ps at the fast one. The launch of the path is the
input delay against the reference register that the constraints take from
the mean clock arrival. Sign-off starts it at that register's early arrival
(326.5 ps at SS), the router at its late one (373.4 ps). The capture
register is clocked 54 ps after the mean, behind its clock gate and the
gate's own two buffer levels, so the path needs about 65 ps of data delay
and had 60.

The flow now has a timing ECO stage between detailed routing and fill. It
reads the routed database, extracts, and for its own hold repair moves every
input's minimum delay 50 ps back against the same reference register, more
than the 47 ps seen at the slow corner. It then repairs setup with 5 ps and
hold with 5 ps of margin, legalizes only the new and resized cells, destroys
the wires of every net whose pins they touch and routes those nets again.

A first trial with a flat hold margin of 20 ps on every endpoint padded
15,350 endpoints with 15,873 buffers and left 704 violations in the route
(run ``timing_eco_margin20``), so the margin stays small and the port paths
get their own.

.. list-table::
   :header-rows: 1

   * - Step (run ``final_chain_tail``)
     - Setup
     - Hold
   * - after detailed routing, inputs timed 50 ps early
     - +25.0 ps
     - -49.9 ps
   * - after the ECO, inputs timed 50 ps early
     - +0.4 ps
     - -3.5 ps
   * - after fill, committed constraints
     - +0.3 ps
     - +10.6 ps

The ECO added 2,520 hold buffers for 2,659 endpoints and routed 5,417 nets
again with no violation and no antenna fault.
