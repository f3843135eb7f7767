P3: placement within the target
================================

Run P3 placed the RTL of commit 5535687, which ends the transform in a
two-entry queue loaded from registers, adds a third column-pass stage and
compares the rescale steps from registered operands. Flow and settings are
those of P2.

.. list-table::
   :header-rows: 1

   * - Item
     - P2
     - P3
   * - ``func`` setup WNS, slow
     - -0.544 ns
     - -0.120 ns
   * - ``func`` setup TNS, slow
     - -45.8 ns
     - -0.297 ns
   * - ``shift`` and ``capture`` setup WNS, slow
     - +5.400 ns
     - +5.159 ns
   * - Hold WNS, fast (ideal clocks)
     - not reported
     - -0.298 ns
   * - Standard-cell area after placement
     - 2,353,705 um2
     - 2,371,575 um2
   * - Utilization after placement
     - 62.1%
     - 62.1%
   * - Density: band, corridor, channels
     - 59.9%, 58.5%, 24 to 26%
     - 60.0%, 58.6%, 24 to 26%

::

   report_mode_timing: func setup_slow WNS -0.120 ns, TNS -0.297 ns
   report_mode_timing: func hold_fast WNS -0.298 ns, TNS -218.325 ns
   report_mode_timing: shift setup_slow WNS 5.159 ns, TNS 0.000 ns

The target of this milestone, placed ``func`` setup at the slow corner no worse
than -0.38 ns (5% of the period) with scan flops, clock gates, OCV and
uncertainty in, is met. The hold misses all sit at the SRAM data inputs
(``A_DIN``), whose library hold of 0.37 ns at the fast corner meets a register
launched by the same ideal clock; the clock tree clocks the macros early to
recover it (design review R14). The floorplan check passes on this database
with the scan plan of 24 chains (994 flops a chain on ``clk_core``).

Not checked here: clock tree, routing, IR drop, DRC and LVS. The placement picture is committed beside this record.
