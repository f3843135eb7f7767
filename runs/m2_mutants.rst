M2: mutants on the repaired RTL
===============================

The mutant check (``signoff run --only mutants``) ran on commit c661a0b, the
RTL of commit a4a5396 (DC tie to the left, AC rescale step, DC from the first
slot, copy registers, framing repaired at the link input, synchronized BIST
grant and fail flags) with the bench that tests those repairs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - M1
   * - 30 over all modules
     - 28
     - 26
     - 28
   * - 20 more in control logic
     - 18 (1 set aside by the tool's rule)
     - 14
     - 19

Four survivors remain:

::

   survivor 11 (all): rtl/irec.sv:328: xform_idle stuck at 1 in 'xform_idle & overlap_idle', u_coef_in.back_idle
   survivor 30 (all): rtl/irec_pred.sv:1023: bit 3 of the value after 'if (!stall) begin' inverted, u_pred.m_info_q
   survivor 93 (control): rtl/irec_coef_in.sv:269: 'state_q == CONFIG && ack_sync' inverted, u_coef_in.overlap_en
   survivor 101 (control): rtl/irec_sram.sv:145: '~near_bist_write' stuck at 1, u_pred_ram_1.pin_bist_ren

Survivors 11, 30 and 101 are M1's survivors 11, 31 and 100 at their new
line numbers, with the same analysis. The framing repair does not change
survivor 11's case, because the later units no longer see a broken stream
at all, and the bench's broken-framing and random-stream runs do not catch
it either.

Survivor 93 makes ``overlap_en`` follow the register file's copy register of
``MODE.OVERLAP_EN`` in every cycle but the copy. That register changes only
as the register file raises its acknowledge, which needs the core's request,
and the core raises its request only in its configuration state, after four
cycles in which every unit behind the link input was idle. The mutant
therefore differs from the RTL only while nothing is in flight and before the
picture's first beat is processed, and the next cycle gives both the same
value. After a core reset it differs too, from the reset value 1, but a core
reset discards every beat until a picture start, which copies again. This was
found by reading the RTL, not by a proof or a shadow simulation, so it is
listed as a weakness of the bench and not as an equivalent mutant. The RTL
was not changed to remove any survivor.
