R1: timing repair on the global route of run F1
===============================================

Flow commit 0a3bdf3 (RTL cbbf3a1), database ``5_groute.odb`` of run F1. An
experiment by hand, not a flow stage: the script is ``r1_groute_repair.tcl``
beside this record. Eight threads. Timing at the slow corner (setup) and the
fast corner (hold), ``func`` mode, global-route parasitics.

Why
---

Run F1 ended global routing with setup at -2.286 ns (TNS -184.9 ns). Its worst
path (``groute_func_setup_worst.rpt``) is electrical, not logic depth::

     8  0.508  2.573  1.646  3.896 v u_overlap.read_select[1][12]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     4  0.417  3.059  3.352  7.248 ^ _180903_/Y (sg13g2_inv_1)
   ...
                                   -2.286   slack (VIOLATED)

A flop and an inv_1 drive 0.5 and 0.4 pF (limit 0.30 pF) with 2.6 and 3.1 ns
slews, on wires that the global route lengthened round the macro columns. The
flow ran ``repair_design`` and ``repair_timing`` only on placement parasitics
(place and clock-tree stages), never on the routed ones.

What the tools printed
----------------------

The script's own stamps (``grepair`` lines of the log)::

  grepair 14:33:32 loaded setup WNS -2.286 TNS -184.854 hold_fast WNS -0.126 TNS -4.667
  grepair 14:34:34 repair_design setup WNS -0.675 TNS -81.381 hold_fast WNS -0.126 TNS -4.667
  grepair 14:35:14 repair_setup setup WNS 0.002 TNS 0.000 hold_fast WNS -0.126 TNS -4.667
  [ERROR GRT-0183] Net net5663: heap underflow during 3D maze routing.
  Error: test2.tcl, 21 GRT-0183

``repair_design`` and ``repair_timing -setup`` on the global-route parasitics
take setup from -2.286 ns to +0.002 ns in under two minutes. The incremental
global route that must then route the changed nets
(``global_route -end_incremental``) stops with GRT-0183 on a net that the
repair made. A first try, which ran ``repair_timing -hold`` inside the same
incremental round, stopped with the same error on a signal net
(``u_overlap.g_buffer[0].g_slot[32].body[31]``). So no repaired, routed
database exists yet, and the hold figure (-0.126 ns) was not repaired.

A second finding, from ``report_check_types -violators`` on the loaded
database (25,081 violations listed, 25,020 of them slew):

- ``scan_en`` drives all 22,934 scan-enable pins (SCE) straight from its port,
  with a slew of about 900 ns at the far pins: 24,762 of the slew violations
  are SCE pins. The placement stage buffers the port (``scan_en_buffer``), but
  the scan stage connects the SCE pins to the port's own net, and
  ``repair_design`` leaves the net alone because the ``func`` constraints hold
  ``scan_en`` and ``test_mode`` by case analysis. The buffered ``test_mode``
  net (1,832 pins, 7.1 ns slew) is left alone for the same reason.
- Six clock-tree buffers (``clkbuf_0_clock_gated_1361`` and others, and
  ``clkbuf_0_pclk``) drive 16 pins against the fanout limit of 8.

Diagnosis and next run
----------------------

- Repair at global route is cheap here and removes the setup miss; the flow
  needs it as a stage between global and detailed routing.
- GRT-0183 is inside OpenROAD's incremental global router. A test printed
  that ``estimate_parasitics -global_routing`` works on the loaded database
  without an incremental round (setup read -2.286 ns, as in F1), so the next
  try repairs without ``-start_incremental``, legalises, and routes the whole
  design globally again (about 25 minutes), instead of routing the changed
  nets incrementally.
- The scan stage must connect the SCE pins to the buffered net, and the
  repair must lift the case analysis on ``scan_en`` and ``test_mode`` while it
  builds their buffer trees (about 3,300 buffers for 22,934 pins at a fanout
  of 8), then set it again.
- The clock tree's root buffers with 16 loads need a smaller cluster at the
  gate copies.

Not run
-------

Detailed route of the repaired database, fill, GDS, views and the full
``signoff run``: a detailed route of F1's unrepaired database was started
and stopped after 12 minutes (still in antenna repair) once this repair had
shown its gain.
