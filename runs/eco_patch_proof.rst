Second revision: a patch cut proved against the base's layout
==============================================================

On ``final_mends_3`` the layout ECO of the second revision gave
``u_csr.switch_delay`` a wrong next state. The delayed gate-level runs on
its final netlist read register 020 as 00000032 where 00000072 is
expected, and the flow's equivalence job of the routed netlist ended
INCONCLUSIVE after 15 minutes. It named 15 points that differ, among them
the data inputs of the read data registers ``apb_prdata[6]`` and
``apb_prdata[9]`` of the APB interface.

Cause
-----

We proved every match of the cut with a small miter of the two cones in
Yosys (``sat -prove``). All 71 matches (23 by structure, 48 by value) hold
between the synthesized netlists, so the simulated values were not the
fault. The patch is applied to the base's final database, however, and
there one matched driver computes another function. The cut took
``_3294_/Y`` of the base for the revision's net ``_3020_``, an input (B2)
of the AO332 that forms the D input of ``switch_delay``. In the
synthesized base ``_3294_`` inverts the NOR of ``u_core_reset.hold`` and
``scan_en``. The router's repair kept the instance but moved an inverter
across it: ``rebuffer12442`` now drives its input, and the former loads of
``_2796_`` were remapped to the new polarity. The miter of the synthesized
and final cones of ``_3294_/Y`` fails with ``scan_en`` and
``u_core_reset.hold`` at 0, so in the layout the patch read the complement.
The cut only checked that a driver's name was still in the final netlist.

Fix
---

``flow/eco_patch.py`` now reads the base's final netlist as a model as
well. A match by structure or by value is only a candidate (up to four of
each for one net). It is taken when a miter of the revision's cone and the
candidate driver's cone in the layout, both down to the ports and
registers that the netlists share by name, is proved by the SAT solver
within 60 s. A candidate without a proof is refused and listed in the
report, and when no candidate is proved the revision's own logic is used.
The closing check on the patterns reads the layout's values too.

::

  cone cut at base nets: 69 by cut point, 23 by structure, 48 by value
  matches refused without a proof in the layout: 1
    refused _2796_ (value) for _3020_ at _3294_ Y

B2 now takes ``_3304_/Y``, proved in the layout. The patch is otherwise
the same.

The revision's build now stops on a failed or undecided equivalence job.
The patch is cut only after the revision's synthesized netlist is proved,
the GDS is written only after its final netlist is proved, and a job passes
only on exit 0 with an EQUIVALENT report of that run. ``make
eco-equivalence-bad`` shows both failures: the final netlist with the data
inputs of ``apb_prdata[6]`` and ``apb_prdata[9]`` swapped, and a job whose
report is missing.

Results
-------

The ECO stages ran again on a copy of the base's build of ``5871dca``, at
four threads for this trial (the flow's default is eight).

.. list-table::
   :header-rows: 1

   * - Figure
     - Cut by name and simulation
     - Cut proved in the layout
   * - New cells and flops
     - 193 and 2
     - 193 and 2
   * - Base cells removed by the layout ECO
     - 119
     - 119
   * - Timing ECO, cells new, resized or moved
     - 1,058 (7 moved)
     - 1,094 (4 moved)
   * - Setup at SS and hold at FF in the flow
     - +2.1 ps, +10.5 ps
     - +2.0 ps, +10.5 ps
   * - Routed equivalence job with the patched RTL
     - INCONCLUSIVE after 15 minutes, points that differ
     - EQUIVALENT in 72 s
   * - Sign-off ``equiv`` and ``rtl``
     - fail on ``u_csr.switch_delay``
     - pass
   * - Gate-level runs on the final netlist
     - ``delayed``, ``delayed_200g``, ``delayed_resets`` fail
     - pass, from all four starts

Sign-off's ``equiv`` and ``rtl`` checks of the revision ran alone on this
build (``signoff run signoff/olbia_fxs_eco.toml --only equiv,rtl``, 25
minutes). Every item of both passed, and each failed only its pending row,
which no longer had a failure under it and was removed::

  FAIL  equiv        6 of 7 items passed, 109 s
          fail pending/*: nothing fails under the pending row olbia_fxs_eco:equiv: remove the row
  FAIL  rtl          7 of 8 items passed, 1452 s
          fail pending/*: nothing fails under the pending row olbia_fxs_eco:rtl: remove the row
          note: not a full proof: 23 of 79597 compare points rest on 20000 random cycles (u_egress.cnt_late[2], ...)

Sign-off's ``gatesim`` check of the revision ran alone too (14 minutes).
Its 24 runs pass, among them ``delayed``, ``delayed_200g`` and
``delayed_resets`` on the final netlist from all four starts, and the rows
of those three on the pending list were removed::

  FAIL  gatesim      24 of 27 items passed, 843 s
          fail pending/final/test=delayed: nothing fails under the pending row olbia_fxs_eco:gatesim:final/test=delayed: remove the row

``make eco-gds`` then ran the routed job again through the new gate
(``PASS equivalence eco_routed: EQUIVALENT``) before it wrote the GDS
(6 minutes in all). The base's checks of the frozen layout also pass on
the mended layout:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``eco-moves``
     - 84 moved and 119 removed of 170,623 base cells (limit 300), no
       macro, clock tree cell, pin, die or supply change, 2 clock sinks
       added
   * - ``eco-check-slvt``
     - 14.10% of 164,627 cells, limit 32%
   * - ``eco-check-floorplan``
     - passes, ECO room 36.9% (CSR) and 34.4% (sequencer) against 50%, 16 chains
       with every scan flop

Not run
-------

- The scan shift simulation of the mended layout's netlist.
- A whole sign-off run of the revision.
