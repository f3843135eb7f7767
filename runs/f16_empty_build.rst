F16 and F17: a full pass from an empty build
=============================================

Run F16 is ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit ff2cc15 with an empty build folder, so every stage from synthesis to
the views ran again (flow of commit d38bee1, RTL of commit fdd4c57). It
took 4 hours 19 minutes, with the routers on 12 threads and every other
stage on 4. Its verdict is SIGNOFF FAIL on routing, LVS and electrical.
Run F17 is a second ``make signoff`` in the same build folder at commit
e29f299, which changes only the detour stage, so the stages from synthesis
to the reroute were kept from F16 and the detour, fill, final database,
views and the full sign-off ran again.

F16 is not a copy of F13
------------------------

Synthesis and the floorplan gave the same netlist and the same databases
as F13 (``1_synth.v`` differs only in the source paths of its attributes).
Global placement did not repeat. Its first iteration already differs at the
same thread count::

   F13  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00046122 HPWL: 14635233465
   F16  [InitialPlace]  Iter: 1 conjugate gradient residual: 0.00043698 HPWL: 14635293945

Every later stage therefore worked on a different placement, and the
stages after it are F16's own results, not a rerun of F13's.

.. list-table::
   :header-rows: 1

   * - Stage
     - F13 (flow 0e53d4e)
     - F16 (flow d38bee1)
   * - placed setup, slow corner (ns)
     - -0.121
     - -0.155
   * - after the clock tree, setup / hold fast (ns)
     - 0.000 / +0.030
     - -0.012 / +0.030
   * - after the repair stage, setup / hold fast (ns)
     - -0.141 / +0.007
     - +0.023 / -0.003
   * - global route overflow
     - 0
     - 0
   * - detailed route, markers after iteration 12
     - 56
     - 1
   * - ECO, markers left
     - 45
     - 15
   * - reroute, markers left / setup (ns)
     - 0 / +0.013 (F14)
     - 1 / -0.485
   * - detour, nets / markers left / setup (ns)
     - 21 / 0 / +0.013 (F15)
     - 12 / 1 / +0.011

The reroute again took inverse-scan register outputs round crowded gcells
(one from 298 um after the ECO to 1,379 um), and the detour stage brought
its 12 lengthened nets back, from setup -0.485 ns to +0.011 ns.

F16's misses
------------

The full sign-off of F16::

   FAIL  electrical   22 of 28 items passed, 587 s
   FAIL  lvs          9 of 10 items passed, 1873 s
   FAIL  routing      4 of 6 items passed, 1943 s
   SIGNOFF FAIL irec (not signed off): 25 passed; failed: routing, lvs, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_overlap.g_partial[1].value[69]$_DFF_P_/D 3.329 ns (at most 2.507), _187756_/Y 3.323 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_overlap.g_partial[0].value[30]$_DFF_P_/Q 300.5 fF (at most 300)
   fail shorts: 1 shorts: VSS to _023857_ on Metal4 at 515.520 1270.080 um

The lock check had nothing to compare in the clone, which is outside the
project's usual folder, and was not applicable. Each miss has its own
cause.

* The slew miss is the output of a NAND3 (``_187756_``, net ``_118426_``)
  whose pins' box has a half perimeter of 297 um. The detailed route took
  it over 1,246 um, west by 460 um and back. The ECO already read it on
  the extracted wires (``eco: before max_slew 2``), but its repair judges
  nets on Steiner trees and passed it, and the kit has no stronger NAND3.
* The capacitance miss is a smoother register output at 300.5 fF against
  300 fF. The flow's own extraction put it under the limit after the
  detour (``detour: max_slew 2 max_capacitance 0``), so the two
  extractions differ by more than its margin.
* The short is ``_023857_``, a 9 um net between an AND2 input under a VSS
  rail and an AOI22 output above it (x 516.3 to 516.8 um). Both pins lie
  under the bar of stacked vias that joins that rail to a TopMetal1 strap
  (x 513.4 to 517.8 um on Metal2 to Metal4), so every crossing of the rail
  within the pins' span meets the bar. The short was there after the
  detailed route and stayed through the ECO, the reroute and the detour.

The fix in F17
--------------

The detour stage (commit e29f299) now writes the reroute's slew and
capacitance misses on its extracted wires in a session of its own, because
the extraction rewrites the wires in an order that the router refuses::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2927.125, 118.65) end=(2927.04, 119.7), layer Metal2 on net u_ovl_ram_0/net56418

It then routes again, inside its pins' box, every net with such a miss
whose wire is over twice its pins' half perimeter and 100 um longer, and
every signal net of a marker that the reroute left, inside its pins' box
widened by 10 um. A trial of this stage on F16's reroute database, in a
private copy of the flow, gave::

   detour: read 3 pins over the slew or capacitance limit (53 s)
   detour: missing round a detour: _118426_, 1246.1 um of wire over pins 297.0 um apart (56 s)
   detour: left at a marker of the reroute: _023857_ (58 s)
   detour: cleared the wires of 14 nets (58 s)
   detour: 2 router violations, 0 antenna nets (1294 s)
   detour: setup_slow WNS -0.004 ns TNS -0.008 ns
   detour: max_slew 0 max_capacitance 0 max_fanout 41

So the slew miss goes, while the short only moves from Metal4 to Metal2
(two markers at x 516.4 to 516.6 um, the same bar). The capacitance pin's
net is not detoured (its wire is under twice its pins' half perimeter) and
was left alone.

F17's figures
-------------

``make signoff`` at commit e29f299 kept F16's stages up to the reroute and
repeated the trial's detour exactly (``detour.log``, 1,249 s of routing),
then ran fill, the final database, the views and the sign-off::

   FAIL  electrical   25 of 28 items passed, 517 s
   FAIL  slack        62 of 63 items passed, 527 s
   FAIL  lvs          9 of 10 items passed, 1478 s
   FAIL  routing      4 of 6 items passed, 1850 s
   SIGNOFF FAIL irec (not signed off): 24 passed; failed: routing, lvs, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_overlap.g_partial[0].value[30]$_DFF_P_/Q 300.5 fF (at most 300)
   fail setup/func/slow_1p08V_125C: -0.003964 ns (at least 0), u_overlap.beat_valid$_DFFE_PN0P_/Q to u_overlap.g_partial[2].u_gate.u_cell_region_493/GATE; 2 of 49803 endpoints miss, by 0.007512 ns in all
   fail shorts: 1 shorts: VSS to _023857_ on Metal2 at 516.505 1270.080 um

.. list-table::
   :header-rows: 1

   * - Figure
     - F16
     - F17
   * - verdict
     - SIGNOFF FAIL (routing, lvs, electrical)
     - SIGNOFF FAIL (routing, lvs, electrical, slack)
   * - router markers
     - 1 (short to VSS on Metal4)
     - 2 (the same short on Metal2)
   * - slew, slow, pins over
     - 2 (3.329 ns, limit 2.507)
     - 0
   * - capacitance, slow, worst pin
     - 300.5 fF (over)
     - 300.5 fF (over)
   * - setup, slow, ``func`` (ns)
     - +0.011
     - -0.004
   * - hold, fast (ns)
     - +0.031
     - +0.031
   * - wire length (um)
     - 9,719,534
     - 9,718,548
   * - IR drop VDD / VSS
     - 0.921% / 0.991%
     - 0.921% / 0.991%
   * - power, typical (mW)
     - 141.1
     - 141.1
   * - clock insertion, max / mean (ns)
     - 2.646 / 2.285
     - 2.646 / 2.284

The project's own scripts on F17's final database: the shift simulation passes through
all 25 chains, the clock report passes (insertion delay 2.646 ns at
most, port-register skew 0.244 ns on the coefficient link, 0.195 on the
sample link, 0.231 on the fetch bus, 0.004 on APB; macro leads 0.333 to
0.950 ns), and so do the floorplan check, the four-state simulation, the
fetch-stage check and the IR report (VDD 11.050 mV at x 1.20, y
1,236.06 um; VSS 11.889 mV at x 915.36, y 559.44 um, against 19.20 mV).
F16's scripts gave the same figures within 3 ps.

The stricter antenna deck of record F14 was not run on F16's or F17's
GDS.

Not done
--------

* The short of ``_023857_`` under the via bar is not cleared. The cause is
  placement: the flow places cells with pins under the bars of stacked
  vias at every rail under every TopMetal1 strap, and the router cannot
  always cross the rail beside them. Keeping pins out from under the bars
  (a placement blockage or cell padding there) changes every stage and
  needs a full pass, which did not fit in this run's time.
* Sign-off's extraction reads the worst register output 0.5 fF over the
  capacitance limit that the flow's own extraction passes. The ECO does not
  size drivers for electrical misses on the extracted wires.
* Global placement does not repeat at a fixed thread count, so a full pass
  from an empty build is not a rerun of an earlier one, and its routing
  misses differ from run to run.
* The stages after the reroute were changed on the evidence of this one
  run and one trial, and were not tried on F13's or F15's databases.
