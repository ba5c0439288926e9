Static IR drop at the slow corner
=================================

The specification's targets hold at SS, 0.63 V and 100 C, static IR drop
among them, and the locked limits now set the power corner to SS. The only
sign-off figure we had was at TT (eighth whole run: 122.4 mW, 1.65% on VDD
at a west input buffer and 1.70% on VSS at the south-west macro). At
0.63 V a macro's fixed power draws 11% more current against a limit 10%
smaller, so the macro columns were expected to go over.

Sign-off's own check
--------------------

Sign-off's power and IR checks were run alone on the routed block of the
RTL of ``680d36e`` (run ``ir_1``, with ``-j 4``). The power check takes its
activity from the workload run on the final netlist, which fails there as
on the RTL, so neither check gave a figure:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 496 s
           error run: the workload test=workload fails on the final netlist:
           ... client 0 (16 slots) had 1.200 blocks a cycle accepted against
           its calendar rate of 1.250 ...
   OPEN  ir           0 of 1 items passed, 496 s

Estimate
--------

``make ir-estimate`` stands in. It reads the final database at the limits'
corner with the slow Liberty and the flow's extraction, sets an activity of
0.2 on every net, adds the specification's 3 mW to each macro's Liberty
power as sign-off adds it, feeds the grid at the sign-off feed point table
and reads the worst pin of each rail from the grid analysis' voltage file.
With 3 mW in place of the macros' Liberty power it read 1.23% on VDD and
0.90% on VSS at TT, well below sign-off, so the macros' own power was added
back. At TT it then reads 154.7 mW, 2.16% and 2.16% on the old grid, above
sign-off's figures, so it errs on the safe side.

On the old grid the estimate failed at SS:

.. code-block:: text

   INFO power at SS: 140.3 mW, each of 8 macros 8.5 mW
   FAIL VDD static IR drop at SS: 2.66% (16.79 mV of 0.63 V, limit 2.00%) at u_egress.g_bank\[3\]...u_macro (211.4860, 169.1040)
   FAIL VSS static IR drop at SS: 2.66% (16.76 mV of 0.63 V, limit 2.00%) at u_egress.g_bank\[4\]...u_macro (125.5720, 18.7200)

Dividing the resistance of one layer at a time by four on that database
showed where the drop lies. For the VSS pin of the south-west macro, M7
brought it from 16.8 to 8.1 mV, M5 to 12.6 mV and the M6 to M7 vias to
15.2 mV, while M6 and the lower vias moved it by less than 1 mV. A macro
column had a single M7 pair, fed only where the top's M8 pairs cross it,
every 20 um, and the south-row macros reach about 13 um beyond the first
VSS crossing.

Fix
---

The power grid script adds two more M7 pairs in the gap over each macro
column, 2.304 um (36 tracks) either side of the middle pair, found from the
macros' places and the reserved bands. They are core straps, so they are
supply pins with feed points of their own (29 straps and 261 feed points per
rail instead of 21 and 189). The outline, the macros and the reserved bands
are unchanged. The layout was made again at four threads (run ``grid_macro_m7``, commit
``ae7d096``).

.. list-table::
   :header-rows: 1

   * - Figure
     - One pair over a macro column
     - Three pairs (``grid_macro_m7``)
   * - Power at SS (estimate)
     - 140.3 mW
     - 139.7 mW
   * - VDD drop at SS
     - 2.66%
     - 1.20%
   * - VSS drop at SS
     - 2.66%
     - 1.21%
   * - VDD drop at TT
     - 2.16%
     - 1.14%
   * - VSS drop at TT
     - 2.16%
     - 0.98%
   * - Setup at SS, hold at FF (final stage)
     - +6.8 ps, +9.0 ps
     - +0.8 ps, +10.8 ps
   * - Global route, edges over capacity
     - 1 (one track, within the guide limit)
     - 0
   * - Router violations
     - 0
     - 0

The setup slack fell by 6 ps. Its worst path now runs inside the rate
adapter (``view_double[6][0]`` to ``view_double[2][4]``), away from the macro
columns, so we take it for the build's spread rather than for the M7 tracks
that the new pairs take. It still meets, with little margin.

Both worst pins at SS are still at macros (the north-east one on VDD and the
south-west one on VSS), 0.8 points under the limit. With every second M8
pair of the top left out (a 40 um pitch) the estimate reads 1.81% and
1.73%, and with a 10 um pitch 1.04% and 0.95%. ``make ir-estimate-bad``
removes the added pairs from a copy of the final database and fails
(2.17% on VDD and 2.19% on VSS).

Sign-off's grid and routing checks were run alone on the new layout (run
``ir_grid_2``):

.. code-block:: text

   PASS  grid         7 of 7 items passed, 261 s
   PASS  routing      6 of 6 items passed, 804 s
   figures: wire_length_um=1.4917e+06

Not checked
-----------

- Sign-off's power and IR checks at SS, which wait for a passing workload
  run. The estimate's activity is not the workload's.
- The second revision's layout on the new base, and any sign-off check
  other than grid, routing, power and IR on this layout (DRC and LVS of
  the added straps among them).
- Whether the 6 ps of setup lost come from the new pairs or from the
  build's spread; no second build of either grid was made.
