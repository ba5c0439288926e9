Placement of the frozen RTL: setup repair before the tree
=========================================================

The trial netlist's bar asks placed timing at the slow corner within 5% of
the period (setup no worse than -50 ps), with estimated wires, ideal clocks,
scan flops, clock gates, 5% OCV and 30 ps of uncertainty. The placement of
the frozen RTL missed it by 54.8 ps (run ``place_frozen``)::

  Startpoint: u_ingress.u_reserve.pointer[4]$_DFF_P_
  Endpoint: u_ingress.u_reserve.hit_sw[0]$_DFF_P_
                              -104.8   slack (VIOLATED)

The path decodes the grant pointer, selects the calendar entry under it from
80 positions of both calendars and compares it with every client number.
The placement stage then repaired only slew and load, so the figure was
that of the raw netlist, while the tree stage's setup repair brought the
same netlist to +9.0 ps after routing.

We tried two RTL changes first, each placed with 4 threads and the stage as
it was:

.. list-table::
   :header-rows: 1

   * - Change
     - WNS
     - TNS
     - Worst path
   * - none (``place_frozen``, 8 threads)
     - -104.8 ps
     - -2,305 ps
     - grant pointer to ``hit_sw``
   * - entry selected by a one-hot copy of the pointer
     - -145.4 ps
     - -5,081 ps
     - calendar entry in the CSR to ``hit_sw``
   * - entries registered a cycle ahead
     - -50.2 ps
     - -59.2 ps
     - slot list builder, ``step`` to ``entry_q``
   * - same, and the list builder's entry selected by a one-hot step
     - -123.7 ps
     - -530.8 ps
     - slot bank 2, ``head`` to ``store_addr``

Each change left the bench's results exactly as they were, but the worst
path moved to another unit with every new placement, so the figure at this
stage followed the placement more than the logic. The RTL stays as frozen.

The placement stage now runs a setup repair after legalization, as the tree
and route stages do. With the frozen RTL it reaches +34.4 ps with 4 threads
(run ``place_setup_repair``); the flow's own figure at 8 threads is in the
run table.
