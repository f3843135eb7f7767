P4: the default ABC script, to cut the cell count (rejected)
=============================================================

Run P3's synthesized netlist holds about 94,000 logic cells (buffers and ties
set aside), above the sign-off size ceiling of 1.5 times 62,000. Run P4 took
the same RTL (commit 5535687) and flow with ``ABC_AREA=0``, ORFS's default
mapping script, to see whether the count and the timing could both hold.

.. list-table::
   :header-rows: 1

   * - Item
     - P3 (``ABC_AREA=1``)
     - P4 (``ABC_AREA=0``)
   * - Cells at the floorplan, ties included
     - 117,173
     - 101,307
   * - Standard-cell area at the floorplan
     - 1,943,750 um2
     - 1,922,005 um2
   * - ``func`` setup WNS, slow
     - -0.120 ns
     - -2.233 ns
   * - ``func`` setup TNS, slow
     - -0.297 ns
     - -44.1 ns
   * - Density: band, corridor
     - 60.0%, 58.6%
     - 59.9%, 58.9%

::

   report_mode_timing: func setup_slow WNS -2.233 ns, TNS -44.084 ns
   u_pred.e4_sum_q[60]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.84    9.07   -2.23 (VIOLATED)

The default script maps the rescale engine's wide adder (``e4_sum_q``) into a
slow chain, as the kit notes warn, and loses 2.1 ns. The area barely moves,
because about a third of the cells are buffers that placement removes anyway.
``ABC_AREA=1`` stays. The size ceiling is left open; cutting it needs fewer
cells in the RTL (the smoother's second macroblock buffer is the largest
candidate), not another mapping script.
