P2: placement after the first round of RTL timing fixes
========================================================

Run P2 placed the RTL of commit 586f612 with the flow of run P1: the SRAM
capture registers load every cycle, every SRAM wrapper has its extra stage,
and the predictor and smoother take their wide selects from registered
one-hot decodes.

.. list-table::
   :header-rows: 1

   * - Item
     - P1
     - P2
   * - ``func`` setup WNS
     - -2.539 ns
     - -0.544 ns
   * - ``func`` setup TNS
     - -294.9 ns
     - -45.8 ns
   * - Failing endpoints
     - 485
     - 189
   * - ``shift`` and ``capture`` setup WNS
     - +5.083 ns
     - +5.400 ns
   * - Standard-cell area after placement
     - 2,315,706 um2
     - 2,353,705 um2
   * - Utilization after placement
     - 62.6%
     - 62.1%
   * - Density: band, corridor
     - 60.6%, 60.1%
     - 59.9%, 58.5%
   * - Density: channels
     - 12 to 27%
     - 24 to 26%

All remaining misses sat in or next to the transform:

::

     92  -0.47  u_xform.g_output_bank  (column pass: add, round, saturate, bank decode)
     78  -0.54  u_xform.res_data       (start u_overlap.row_block: res_ready into the output load)
     13  -0.34  u_xform.res_info, res_block, res_index, res_end, out_row, output_full, out_bank
      2  -0.30  u_pred.e1_same_q       (rescale engine step comparison)

The transform loaded its output register with ``res_ready``, which the
smoother computes through about 5.5 ns of logic, and fanned that enable out
through a buf_8 tree. Commit 5535687 ends the transform in a two-entry queue
whose load is decided from registers, adds a third column-pass stage, and
compares the rescale steps from registered operands. The placement picture is committed beside this record.
