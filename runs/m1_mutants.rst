M1: mutants and their survivors
===============================

The mutant check (``signoff run --only mutants``) ran on commit 599976b with
the twelve bench runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - 30 over all modules
     - 28
     - 26
   * - 20 more in control logic
     - 19
     - 14

The first draw, on commit bd26728 before the bench had a failing memory,
left ``irec_bist.sv``'s clear of the fail flags at the start of a run
uncaught. The bench now runs the BIST with a model of the macro that sticks
one bit during a chosen run, checks the failing run's result bits, and checks
that the next run is clean; that mutant is caught.

Three survivors remain. Each was analysed by the bench's author, with a shadow
comparison over all runs, and none can be shown at the ports by a legal
stream:

::

   survivor 11 (all): rtl/irec.sv:328: xform_idle stuck at 1 in 'xform_idle & overlap_idle'
   survivor 31 (all): rtl/irec_pred.sv:1009: bit 3 of the value after 'if (!stall) begin' inverted, u_pred.m_info_q
   survivor 100 (control): rtl/irec_sram.sv:145: '~near_bist_write' stuck at 1, u_pred_ram_1.pin_bist_ren

* ``back_idle`` is used only where the predictor must also be idle, and the
  smoother opens a picture before the predictor goes idle and stays open until
  the end token has left the transform. Only a stream that breaks the framing
  shows a difference, and the specification leaves that case open.
* The inverted ``PIC_START`` bit of the predictor's info is restored by every
  stalled cycle, and the transform keeps only row 7's info; at 4 transform
  points row 7 always waits exactly one stalled cycle. It would show at 8
  points.
* A BIST write made write-through only passes the written word to ``A_DOUT``;
  the comparator looks only at read data, and every read overwrites it.

These stay listed here as weaknesses of the bench against this RTL; the RTL
was not changed to remove them.
