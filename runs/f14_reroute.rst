F14: a reroute of the ECO's last markers
========================================

Run F14 is F13 with one stage more. The RTL (commit fdd4c57) and every
stage up to the ECO are F13's, kept by ``make signoff`` because their
inputs did not change. The new stage ``reroute`` (``flow/reroute.tcl``,
commit 2c5894c) runs on the ECO's database, and fill, the final database,
the GDS, the views and the full sign-off follow it.

The fault
---------

F13's ECO left 45 router markers (39 shorts and 6 spacing errors, nearly
all on Metal2) in ``eco_drc.rpt``, at x 487 to 517 um, y 1,317 to 1,373 um
and one pair at x 609 um, y 1,466 um. Sign-off found one short among them,
VDD to ``u_pred.u_iscan.g_buffer[0].g_entry[14].level_q[11]`` on Metal4.
The placement there is not dense (40 to 50% of each 20 um square is
cells). The markers sit at the TopMetal1 straps of x 483.56 to 501.56 um
(VDD) and 506.56 to 524.56 um (VSS), whose stacked vias take a 4.4 um
wide pad on Metal2 to Metal5 at every cell row. Pins beside those pads
are hard to reach, and the ECO's router, with all the neighbours' wires
held, did not find a way in six iterations.

What was tried
--------------

Each trial ran on a private copy of the flow and a copy of F13's
``5_eco.odb``, with the router on 12 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets cleared
     - Guides
     - Router markers
     - Setup, slow (ns)
     - Result
   * - 1
     - 710 (within 10 um)
     - fresh global route, usual adjustments
     - 0 after iteration 7
     - not reached
     - antenna repair marked the guides congested and the router stopped with DRT-0352
   * - 2
     - 710
     - the guides held in the database
     - 145 after iteration 6
     - not reached
     - stopped, too slow
   * - 3
     - 710
     - as 1, congestion flags cleared after antenna repair
     - 0, antenna nets 0
     - -0.617
     - register outputs of the inverse-scan buffer detoured, 0.05 to 0.09 pF became 0.25 to 0.34 pF, 19 capacitance misses
   * - 4
     - 710
     - fresh global route, no capacity held back
     - 1,805 after iteration 3
     - not reached
     - stopped, too slow
   * - 5
     - 135 (within 1 um)
     - as 3
     - 0, antenna nets 0
     - +0.015
     - 11 capacitance misses, the same detours
   * - 6
     - 135
     - fresh global route, no capacity held back
     - 0 after iteration 2, antenna nets 0
     - +0.013
     - 2 slew misses and 1 capacitance miss on ``_018640_``, a two-pin net of 34 um routed 600 um long

The global route in this stage routes only the nets without wires, over
the wires of all the others (a global route of ``5_eco.odb`` as it stands
reports "Routed nets: 0"). The usual layer adjustments then hold back
capacity that the kept wires already take, and the route overflows round
the inverse-scan buffer; that is why trials 3 and 5 detoured. ``_018640_``
of trial 6 runs from ``_241030_/Y`` to ``_241065_/A``, whose pin lies
beside the VDD via stack. Cleared again and given guides on Metal1 to
Metal5 over its pins' box and 10 um, it routed in 6 minutes with no marker
and within its pins' box. Taking every net that left its pins' box by 50 um
(47 nets) left the router at 324 markers after iteration 3, so the stage
takes only nets whose wire spans over five times their pins' half
perimeter, which on this route is ``_018640_`` alone (the next has 4.4).

The stage
---------

``flow/reroute.tcl`` reads the ECO's ``eco_drc.rpt``, clears the wires of
every signal net within 1 um of a marker (clock nets only when a marker
names them), routes them globally with no capacity held back and in
detail to iteration 10, routes the detoured nets again inside their
pins' box, and runs up to two rounds of antenna repair. Antenna repair
writes the overflow of the global route into the guides, which the router
refuses (DRT-0352), so the stage takes that flag off; the router's own
marker count is the check. It saves ``5_reroute.odb``, then extracts it and
reports the misses at each corner. With no marker it passes the database
on unchanged.

F14's figures
-------------

The stage took 39 minutes (``reroute.log``)::

   reroute: cleared the wires of 135 nets, kept 0 clock nets (82 s)
   reroute: routed in detail, 0 router violations (737 s)
   reroute: detour: _018640_, pins within 34.5 x 5.5 um, wire within 327.8 x 155.4 um (737 s)
   reroute: routed 1 detoured nets again, 0 router violations (1045 s)
   reroute: antenna round 1: 3 nets before, 0 router violations after (1787 s)
   reroute: antenna round 2: 1 nets before, 0 router violations after (2239 s)
   reroute: 0 router violations, 0 antenna nets (2245 s)
   reroute: setup_slow WNS 0.013 ns TNS 0.000 ns
   reroute: hold_fast WNS 0.029 ns TNS 0.000 ns
   reroute: max_slew 0 max_capacitance 1 max_fanout 36

(The fanout count is the antenna diodes, which sign-off counts as
capacitance and not as fanout; F13's ECO ended at 36 too.)

`signoff run` in every mode at the slow, typical and fast corners::

   FAIL  electrical   25 of 28 items passed, 545 s
   PASS  slack        63 of 63 items passed, 554 s
   PASS  clocks       24 of 24 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1450 s
   PASS  routing      6 of 6 items passed, 1531 s
   PASS  lvs          10 of 10 items passed, 1595 s
   SIGNOFF FAIL irec (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pred.u_iscan.g_buffer[1].g_entry[14].level_q[7]$_DFF_P_/Q 311 fF (at most 300)

The same pin fails in ``shift`` and ``capture``. It drives one of the
register outputs that the reroute's global route took round the
inverse-scan buffer: its wire spans 2.4 times its pins' half perimeter,
under the ratio of five that sends a net to a second route. That miss
stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - F13
     - F14
   * - router markers after the last routing stage
     - 45
     - 0
   * - routing, LVS
     - 1 short, 1 short
     - pass, pass
   * - setup, slow, ``func`` (ns)
     - +0.010
     - +0.013
   * - hold, fast (ns)
     - +0.029
     - +0.029
   * - capacitance misses, slow
     - 0
     - 1 (311 fF against 300)
   * - IR drop VDD / VSS
     - 0.928% / 1.018%
     - 0.930% / 1.024%
   * - power, typical (mW)
     - 141.0
     - 141.1
   * - clock insertion, max / mean (ns)
     - 2.606 / 2.268
     - 2.606 / 2.269

The project's own scripts pass on the final database: the shift
simulation through all 25 chains, the clock report (port-register skew
0.250 ns on the coefficient link, 0.149 on the sample link, 0.209 on the
fetch bus, 0.006 on APB; macro leads 0.242 to 0.877 ns), the floorplan
check, the four-state simulation, the fetch-stage check and the IR report
(VDD 11.158 mV at x 5.52, y 1,341.90 um; VSS 12.288 mV at x 2.16, y
1,315.44 um, against 19.20 mV).

The stricter antenna deck
-------------------------

Sign-off's antenna check reads the kit's deck. The stricter copy of it,
which does not count a diode that only a higher metal joins, was run with
KLayout on F13's GDS (33 minutes) and on F14's (31 minutes). Both flag
the same two nets, at x 2,212.5 um, y 1,342.6 um and x 1,419.9 um, y
614.7 um, with cumulative Metal1-to-Metal3 ratios of 200.2 to 200.9
against 200, each reported again on every layer above (20 entries). A
ratio this close to the limit is taken as standing; no diode was added
for them.

Not done
--------

* The capacitance miss is not repaired. A reroute that keeps register
  outputs near their pins' box, or a sizing of the driver after the
  reroute, is the next work.
* F14's stages before the reroute were not run again; they are F13's.
