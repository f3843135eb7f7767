F15: a second route of the nets that the reroute lengthened
============================================================

Run F15 is F14 with one stage more. The RTL (commit fdd4c57), F13's stages
up to the ECO and F14's reroute are kept by ``make signoff``, because their
inputs did not change. The new stage ``detour`` (``flow/detour.tcl``,
commit d38bee1) runs on the reroute's database, and fill, the final
database, the GDS, the views and the full sign-off follow it. Its verdict
is SIGNOFF PASS.

The fault
---------

F14 failed on one pin over the capacitance limit at the slow corner in
every mode::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pred.u_iscan.g_buffer[1].g_entry[14].level_q[7]$_DFF_P_/Q 311 fF (at most 300)

A comparison of every signal net's wire in ``5_eco.odb`` and
``5_reroute.odb`` showed 316 changed nets. This register output ran
295 um after the ECO and 1,249 um after the reroute, over a box of
270 um half perimeter, which is its pins' box. Twenty others had also
grown to over twice their ECO length, 14 of them register outputs of the
inverse-scan buffer, together from 5,501 um to 16,502 um. The reroute's
global route counts none of the kept wires::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          374352           527            0.14%             1 /  4 / 152
   Total          3017947          5846            0.19%             6 /  9 / 349

Its overflow lies in a few gcells beside the supply via stacks, and its
30 congestion iterations took nets round them by up to 900 um.

What was tried
--------------

Each trial ran on a private copy of the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Router markers
     - Result
   * - A
     - on F14's ``5_reroute.odb``: the 21 nets over twice their ECO length and 100 um longer cleared, guides on Metal1 to Metal5 over their ECO wire's box and 10 um, router on 7 threads
     - 405, 61, 54, 2, then 0 after iteration 4 (45 minutes)
     - 0 antenna nets, no capacitance miss, setup +0.013 ns, hold +0.029 ns (fast)
   * - B
     - as A with nets over 1.5 times their ECO length (28 nets)
     - 588 after iteration 0
     - stopped to free the cores for trial C
   * - C
     - the reroute stage with no congestion iterations in its global route
     - 2,268 after iteration 0, 43 after iteration 10
     - not adopted

Trial C kept the global route short but left the router with too little
room, so the stage keeps its global route and trial A became the stage.
A rule on the pins' box alone (F14's record) had taken 47 nets and stalled
at 324 markers; the ECO's wire shows where each net fitted before.

The stage
---------

``flow/detour.tcl`` writes every signal net's wire length and box on the
ECO's database (``eco_wire_lengths.rpt``), then loads the reroute's
database and picks every net whose wire is over twice its ECO length and
over 100 um longer. Each loses its wire and guides and gets guides on
Metal1 to Metal5 over its ECO wire's box and a margin of 10 um. The router
runs on seven threads, the count at which trial A reached no marker, to
iteration 10. The stage then counts markers and antenna nets, saves
``5_detour.odb``, extracts it and reports the misses at each corner. It
repeated trial A exactly (``detour.log``)::

   detour: lengthened: u_pred.u_iscan.g_buffer\[1\].g_entry\[14\].level_q\[7\], 295.4 um after the ECO, 1249.2 um after the reroute (40 s)
   detour: cleared the wires of 21 nets (43 s)
   [INFO DRT-0199]   Number of violations = 405.
   [INFO DRT-0199]   Number of violations = 61.
   [INFO DRT-0199]   Number of violations = 54.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   detour: 0 router violations, 0 antenna nets (2598 s)
   detour: setup_slow WNS 0.013 ns TNS 0.000 ns
   detour: hold_fast WNS 0.029 ns TNS 0.000 ns
   detour: max_slew 0 max_capacitance 0 max_fanout 36

The 21 nets came out at 5,584 um together (ECO 5,501 um, reroute
16,502 um), and ``level_q[7]`` of entry 14 at 287 um. The router also
moved 102 neighbouring nets; the longest of them against its ECO wire is
``_017918_``, at 1.6 times.

F15's figures
-------------

``make signoff`` at commit d38bee1 ran the stage in 46 minutes, fill,
final and views in 6, and `signoff run` in every mode at the slow,
typical and fast corners in about 30::

   PASS  electrical   28 of 28 items passed, 563 s
   PASS  slack        63 of 63 items passed, 581 s
   PASS  lvs          10 of 10 items passed, 1375 s
   PASS  routing      6 of 6 items passed, 1379 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  drc          3 of 3 items passed, 1784 s
   PASS  ir           2 of 2 items passed, 1792 s
   SIGNOFF PASS irec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   capacitance/func/slow_1p08V_125C | 0 pins over; worst _216180_/Y 285.5 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - F14
     - F15
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS
   * - capacitance, slow, worst pin
     - 311 fF (over)
     - 285.5 fF
   * - setup, slow, ``func`` (ns)
     - +0.013
     - +0.013
   * - hold, fast (ns)
     - +0.029
     - +0.029
   * - wire length (um)
     - 9,766,920
     - 9,755,422
   * - IR drop VDD / VSS
     - 0.930% / 1.024%
     - 0.929% / 1.023%
   * - power, typical (mW)
     - 141.1
     - 141.0
   * - clock insertion, max / mean (ns)
     - 2.606 / 2.269
     - 2.606 / 2.269

The project's own scripts pass on the final database: the shift
simulation through all 25 chains, the clock report (port-register skew
0.250 ns on the coefficient link, 0.149 on the sample link, 0.210 on the
fetch bus, 0.006 on APB; macro leads 0.242 to 0.876 ns), the floorplan
check, the four-state simulation, the fetch-stage check and the IR report
(VDD 11.151 mV at x 0.24, y 1,311.66 um; VSS 12.276 mV at x 2.16, y
1,315.44 um, against 19.20 mV).

The stricter antenna deck of record F14 was run with KLayout on F15's GDS
(32 minutes). It flags the same two nets at x 2,212.5 um, y 1,342.6 um and
x 1,419.9 um, y 614.7 um, at the same cumulative ratios of 200.19 to
200.85 against 200 (20 entries), and they were left as they are.

Not done
--------

* F15's stages before the detour were not run again; they are F13's and
  F14's. A full pass from an empty build has not been run since F13.
* The worst capacitance is 285.5 fF against 300 fF, a margin of 5%.
* The stage keeps the reroute's global route, whose congestion iterations
  cause the detours, and repairs its result afterwards.
