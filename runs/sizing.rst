Sizing of the first synthesis
=============================

The first synthesis of the full RTL (commit bd26728) was a plain Yosys run
(``read_slang``, ``synth -flatten``, ``abc`` on the slow library) at both
legal values of ``TRANSFORM_POINTS``. ORFS synthesis with the flow's own
settings follows in the placement records.

.. list-table::
   :header-rows: 1

   * - ``TRANSFORM_POINTS``
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
   * - 8
     - 79,313
     - 20,885
     - 369
     - 1,683,868
   * - 4
     - 75,075
     - 20,525
     - 369
     - 1,627,418

``TRANSFORM_POINTS`` is set to 4, the value nearest the planned 31,000 cells.
Both counts are well above the plan. The flip-flops alone take about 1.0 mm2:
the two macroblock buffers of the overlap smoother (7,680 flops), the
transform's transpose buffers (3,328 flops), the inverse-scan buffers (1,536
flops), the SRAM port registers (2,500 flops) and the fetch stages (292
flops). The planned size in the documents is corrected to 75,000 cells and
1.63 mm2 of cells. The synthesized count stays under the sign-off ceiling
(1.5 times 62,000 cells).
