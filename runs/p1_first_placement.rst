P1: first placement on the planned floorplan
=============================================

Run P1 took the RTL of commit 470c9fc (``TRANSFORM_POINTS`` = 4) through ORFS
synthesis and the project's floorplan, power-grid and placement stages, with
mux-D scan flops in and the chains not yet stitched. Timing is at the slow
corner with ideal clocks, OCV derates and uncertainty in, and placement
parasitics.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Core
     - 3,223.7 x 1,611.8 um, 54.0% at the floorplan
   * - Standard-cell area after placement
     - 2,315,706 um2, utilization 62.6%
   * - Density: band, corridor, channels, lanes
     - 60.6%, 60.1%, 12 to 27%, under 1%
   * - ``func`` setup
     - WNS -2.539 ns, TNS -294.9 ns, 485 failing endpoints
   * - ``shift`` and ``capture`` setup
     - WNS +5.083 ns
   * - Hold (ideal clocks)
     - WNS -0.715 ns, TNS -188.3 ns, at the SRAM data inputs

The failing endpoints fell into four groups:

::

     29  -2.54  u_ovl_ram_0 (capture registers)
     43  -2.48  u_pred_ram_0, u_pred_ram_1 (capture registers)
    110  -1.82  u_pred.above_row_q, u_pred.above_dc_q
    270  -0.89  u_overlap (g_operand, g_held, beat_data, store_data)

Diagnosis
---------

The capture registers beside the macro pins had a hold mux whose enable came
from one ``read_returned`` flop, which flat synthesis had merged across the
wrappers; that one flop drove every capture mux of the east column. The
predictor selected the returning SRAM word with a decoded counter and fanned it
out to its above-row registers in the same cycle, 400 to 900 um from the
macros. The smoother's read multiplexer and slot clock gates took their selects
from single registers that fanned out to thousands of loads through chains of
buf_1, and its horizontal-edge adder wrote the held registers directly.

Fixes
-----

* The capture register loads every cycle (commit 9ce098e); ``A_DOUT`` holds
  the last read, so no mux is needed.
* Every wrapper gets the extra register stage, and the predictor registers the
  returning word and uses registered one-hot selects (commit 124e130).
* The smoother uses registered one-hot selects and a pipelined horizontal-edge
  pass (commit 586f612).

The hold misses at the SRAM inputs are left to the clock tree, which clocks
the macros early (design review R14). The placement picture is committed beside this record.
