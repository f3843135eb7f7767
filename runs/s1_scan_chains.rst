S1: scan chains stitched by location
====================================

Run S1 stitched the scan chains of run P3's placed database (commit 5535687)
with the project's own stage and shifted patterns through them in simulation.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Scan flops
     - 22,931
   * - Chains on ``clk_core``
     - 23: 20 of 994 flops and 3 of 993
   * - Chain on ``pclk``
     - 1 of 72 flops, on ``scan_in[15]`` and ``scan_out[15]``
   * - Flop-to-flop wire
     - 13.4 to 22.1 mm a chain, about 390 mm in all
   * - Shift simulation
     - 24 of 24 chains pass, 2,052 cycles at 40 ns
   * - Planted faults
     - swapped scan inputs and a wrong length each fail chain 5

Flops are grouped by clock, with the branches behind the clock gates counted
as ``clk_core``, and ordered in a serpentine of 20 um columns, which gave the
shortest wire of the widths tried (10 to 60 um). A chain that would end on a
synchronizer's first stage takes the nearest other flop as its last. The
simulation uses cell models read from the Liberty, because the kit's Verilog
models leave Q at 0 in Verilator and are refused by Icarus; it is zero-delay,
two-state, and leaves out capture and the SRAM contents. With 994 flops a
chain, the plan's limit of 1,000 leaves little room for growth.
