C1 and C2: first clock trees
============================

Runs C1 and C2 took the placed database of run P3 (commit 5535687) through
the clock-tree stage: the planned sg13g2_buf_16 trunk from the south-centre pin
north to the logic band (four buffers, 402 um apart), a macro branch from the
trunk's base with one leaf in each channel and delay cells to clock the macros
early, then ``clock_tree_synthesis`` for the leaves and the 402 gated
branches, the SDC read again with the built tree, and setup and hold repair.
The two runs differ only in the leaf buffer distance (100 um and 300 um).
Figures are from the project's clock report at the slow corner.

.. list-table::
   :header-rows: 1

   * - Item
     - C1 (100 um)
     - C2 (300 um)
   * - ``clk_core`` insertion delay, min / mean / max
     - 3.145 / 3.825 / 4.823 ns
     - 2.337 / 3.040 / 3.860 ns
   * - Cells in the tree, levels to the registers
     - 9,993, 20 to 29
     - 7,979, 14 to 17
   * - Worst port-register skew from the mean (coefficient, sample, fetch)
     - 0.11, 0.13, 0.12 ns
     - 0.30, 0.28, 0.34 ns (limit 0.5 ns)
   * - Macro lead over their port registers
     - 0.15 to 0.45 ns
     - 0.39 to 0.58 ns
   * - ``func`` WNS after repair: setup slow, hold fast
     - +0.005, +0.027 ns
     - +0.007, +0.026 ns
   * - Hold endpoints before repair, hold buffers
     - 1,499, 970
     - 1,533, 1,920

::

   clock        sinks   min_ns  mean_ns   max_ns
   clk_core     22869    2.337    3.040    3.860
   FAIL clk_core insertion delay 3.860 ns exceeds 3.000 ns

Both trees close functional timing after repair, and C2's macro lead covers
the SRAM data-input hold (0.41 ns at the fast corner), but both miss the
insertion-delay limit of 3.0 ns. The latency spreads by 1.5 ns: the leaf tree
is built with buf_4 and buf_8 over the whole 3,264 x 1,632 um core, and the 402
gated branches are built as separate trees that the tool does not balance
against each other. The larger core, set by the cell count, makes this worse
than the plan's estimate. Not run: shift and capture timing after the tree,
global routing (a first attempt was still clearing overflow after 20 minutes
and was stopped).
