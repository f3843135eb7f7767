F13: repair under the kit's limits, and sizing on the extracted wires
=====================================================================

Run F13 takes the RTL of commit fdd4c57, unchanged since F12, and the
flow of commit 0e53d4e through `make signoff SIGNOFF_FLAGS=--record` in a
new build folder. Every stage ran on 4 threads, the routers on 12. It is
the first full pass of the head's RTL, the scan delay cells of commit
aff0d43 and the flow changes below.

Why F11's routed setup missed by 0.96 ns
----------------------------------------

The worst paths of F11 and F12 ran through ``sg13g2_buf_1`` and
``sg13g2_inv_1`` cells driving 240 to 310 fF at 1.5 to 2.5 ns of slew. The
kit allows 2.507 ns and 300 fF, so no repair saw a fault in them. On F11's
ECO'd route, 8,489 pins at the slow corner switched slower than 1 ns
(4,461 slower than 1.25 ns, 15,698 slower than 0.75 ns), counted with
``report_check_types`` under a tightened ``set_max_transition`` in a
session of its own.

The ECO's sizing did not fix them because ``repair_timing`` estimates every
net that it touches from a Steiner tree. For the nets that leave the macro
channels the tree misses the detour round the column. One select net of
the worst F11 path, ``net54443`` (``place54444/X``, seven loads 370 um
south of the driver), measured at the slow corner:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Wire capacitance (fF)
   * - placement (Steiner tree)
     - 82
   * - global route of the repair stage
     - 240
   * - extracted after the detailed route
     - 235

A probe on F11's routed database (``5_route.odb`` with its SPEF) ran the
ECO's steps to the end of its sizing pass, then read the SPEF again. The
sizing pass judged setup at -0.133 ns; the extracted wires put the same
netlist at -0.883 ns, and ``place54444`` was still ``sg13g2_buf_1``.
``replace_cell`` of OpenSTA keeps a net's extracted parasitics, which
``repair_timing`` of this OpenROAD build does not. It could not be made
to: in a session without the ECO's ``repair_design`` first, its sizing
stopped with signal 11 in the global router's callback, both with no
parasitics source and with the placement source; with the source
``detailed_routing``, ``repair_design`` stopped with signal 11 in the
same router; and after a fresh ``global_route`` with the source
``global_routing`` it stopped with RSZ-0074.

The fixes
---------

* Commit 49d7779: every ``repair_design`` before routing aims 60% under
  the kit's slew limit and 40% under its capacitance limit, about 1.0 ns
  and 180 fF. Every stage scales the platform's wire RC to the corners as
  sign-off times them (slow 1.12, fast 0.88 of nominal); until then only
  the ECO did. The repair on the global route aims at +0.2 ns and runs a
  second round on a fresh global route, because in F12 the route after
  the repair took setup from +0.001 to -0.648 ns.
* Commit 22ccd51: the clock-tree stage moves every register that hangs on
  a branch net of the tree, more than a cluster diameter (60 um) from the
  net's driver, onto the nearest leaf of the same root with room. F13's
  tree moved 26. The enable and test-mode trees of that stage are built
  to the kit's limits: aiming under them, the first try of F13's
  clock-tree stage was still in the repair's first iteration after 15
  minutes (F12's whole clock-tree stage took six).
* Commit 6c68b95: the ECO first sizes up the slow drivers of the failing
  paths on the extracted wires. Each trial is a ``replace_cell`` to the
  next drive strength, kept when it raises the total negative slack at the
  slow corner without lowering the worst slack. Resized cells keep their
  size unless legalization moved them over 50 um (formerly 10 um).
* Commit aa1c421 lets the ECO take its input and output databases by name.
  Commit 37b6d54 added a second ECO round on the first one's extraction;
  commit 0e53d4e took it out of the chain again before it ran, because the
  first round's bounded router runs took 30 to 40 minutes each and a
  second round would not have finished in the session.

On F11's routed database the new sizing took setup from -1.140 to
-0.246 ns and TNS from -90.5 to -0.69 ns with 99 cells in 80 seconds,
and reading the SPEF again gave the same figures::

   eco: sizing pass 1 on the extracted wires: 78 of 279 trials kept, setup WNS -0.655 TNS -1.592, hold_fast WNS -0.138 (168 s)
   eco: sizing pass 10 on the extracted wires: 1 of 8 trials kept, setup WNS -0.246 TNS -0.694, hold_fast WNS -0.138 (195 s)
   PROBE SPEF again: -0.24641267501695033 TNS -0.6944738314319469

F13's stages
------------

Stage figures against F11 and F12 (setup at the slow corner, hold at the
fast corner unless named, ns). Before the ECO, F11's and F12's stages timed
the wires at nominal capacitance and F13's at the slow corner's 1.12
times nominal, so F13's early figures are the stricter ones.

.. list-table::
   :header-rows: 1

   * - Stage
     - F11
     - F12
     - F13
   * - placement: setup / hold
     - +0.074 / -0.298
     - -0.479 / -0.298
     - -0.121 (TNS -0.7) / -0.301
   * - utilization after placement
     - 62.0%
     - 62.1%
     - 62.3%
   * - clock tree: setup / hold
     - +0.008 / +0.026
     - +0.010 / +0.030
     - 0.000 / +0.030
   * - first global route: setup (TNS)
     - -0.936 (-291.4)
     - -0.990 (-112.3)
     - -1.159 (-65.2)
   * - repair stage: setup (TNS) / hold
     - -0.212 (-17.0) / -0.008
     - -0.648 (-1.9) / -0.018
     - -0.141 (-0.6) / +0.007
   * - overflow, both global routes
     - 0
     - 0
     - 0
   * - detailed route: violations, antenna nets, minutes
     - 0, 140, 38
     - 31, 133, not timed
     - 56, 146, 73
   * - routed, before the ECO: setup (TNS) / hold
     - -1.140 (-90.5) / -0.138
     - -1.398 (-49.4) / -0.118 (probe)
     - -0.314 (-0.3) / -0.110
   * - routed, slew / capacitance misses before the ECO
     - 99 / 97
     - 85 / 65 (probe)
     - 0 / 1

In F13's repair stage the first round ended at +0.199 ns on its own
estimates, the route after it at -0.064 ns, and the second round at
+0.201 ns, which the last route took to -0.141 ns::

   grepair: func repair_setup setup WNS 0.199 TNS 0.000 hold_fast WNS -0.195 TNS -19.515 hold_slow WNS -0.486 TNS -44.183
   grepair_route: func setup_slow WNS -0.064 ns, TNS -0.064 ns
   grepair: func repair_setup setup WNS 0.201 TNS 0.000 hold_fast WNS -0.034 TNS -0.070 hold_slow WNS 0.004 TNS 0.000
   grepair: func setup_slow WNS -0.141 ns, TNS -0.565 ns

On F13's route the ECO's sizing had one endpoint to fix::

   eco: before setup_slow WNS -0.314 ns TNS -0.314 ns
   eco: before max_slew 0 max_capacitance 1 max_fanout 51
   eco: sizing pass 1 on the extracted wires, stages over 0.25 ns: 1 of 6 trials kept, setup WNS 0.011 TNS 0.000, hold_fast WNS -0.110 (110 s)
   eco: placed 184 new and 5 resized cells, 0 reverted (206 s)
   eco: found 323 changed nets (212 s)

The ECO's router then ran for 36 minutes to its bound, and two antenna
rounds took 31 and 16 minutes more. Its summary, from the extraction of
``5_eco.odb`` scaled to each corner::

   eco: antenna round 1: 167 nets before, 44 router violations after (4263 s)
   eco: antenna round 2: 19 nets before, 45 router violations after (5218 s)
   eco: 45 router violations, 0 antenna nets (5233 s)
   eco: after setup_slow WNS 0.010 ns TNS 0.000 ns
   eco: after hold_fast WNS 0.029 ns TNS 0.000 ns
   eco: after hold_slow WNS 0.034 ns TNS 0.000 ns
   eco: after max_slew 0 max_capacitance 0 max_fanout 36

So the ECO closes setup and hold in ``func`` and leaves no slew or
capacitance miss on its own extraction, for the first time in these runs
(F11: -0.962 ns, hold -0.013 ns at the slow corner, 25 slew and 79
capacitance misses). The router did not converge: the detailed route left
56 violations after its 12 iterations, and the ECO's 45 (39 shorts and 6
spacing errors, ``eco_drc.rpt``) all lie on Metal2 in the band's west, 43
of them at x 450 to 550 um, y 1,300 to 1,400 um and 2 at x 600 to 650
um, y 1,450 to 1,500 um (the detailed route's 56: 55 at x 400 to 600 um,
y 1,300 to 1,400 um). The named nets among them belong to the inverse-scan
buffer (``u_pred.u_iscan.g_buffer``); the area is the darkest of the
routed picture ``f13_route.png``. The cells there were not spread and
the area was not routed again; that is the next work.

Sign-off
--------

`signoff run` in every mode at the slow, typical and fast corners
(``make signoff`` log)::

   FAIL  electrical   28 of 29 items passed, 553 s
   FAIL  slack        63 of 64 items passed, 560 s
   FAIL  clocks       24 of 25 items passed, 1001 s
   FAIL  lvs          9 of 10 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1612 s
   FAIL  routing      4 of 6 items passed, 1896 s
   SIGNOFF FAIL irec (not signed off): 24 passed; failed: routing, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The failing items of slack, clocks and electrical are their pending rows
alone ("nothing fails under the pending row irec:slack: remove the row"),
so those three checks are met; the rows were removed after the run.
Routing and LVS fail on one short::

   fail shorts: 1 shorts: VDD to u_pred.u_iscan.g_buffer[0].g_entry[14].level_q[11] on Metal4 at 493.440 1334.340 um
   fail shorts: 1 shorts: VDD [FILLER_163_2179/VDD (1047.84, 618.03)] with u_pred.u_iscan.g_buffer[0].g_entry[14].level_q[11] [_239883_/A2 (487.20, 1362.69)]

It lies in the area where the router's markers stayed. Those two rows
now stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - F11
     - F13
   * - setup, slow, ``func`` (ns)
     - -0.962 (285 endpoints)
     - +0.010
   * - hold, every mode (ns)
     - -0.013 (``func``, slow), -0.086 (``shift``, ``capture``)
     - +0.029 (fast)
   * - slew / capacitance misses, slow
     - 25 / 79
     - 0 / 0
   * - clock slew, typical (ps)
     - 286.8 on 3 pins
     - 87.7
   * - routing, LVS
     - pass, pass
     - 1 short, 1 short
   * - antenna, DRC
     - pass, 0
     - pass, 0
   * - IR drop VDD / VSS
     - 0.917% / 1.060%
     - 0.928% / 1.018%
   * - power, typical (mW)
     - 140.1
     - 141.0

The project's own scripts pass on the final database: the shift
simulation through all 25 chains, the clock report (2.606 ns of insertion
delay at most, 2.268 ns mean; port-register skew 0.249 ns on the
coefficient link, 0.148 on the sample link, 0.210 on the fetch bus, 0.006
on APB; macro leads 0.242 to 0.876 ns), the floorplan check, the
four-state simulation, the fetch-stage check and the IR report (VDD
11.142 mV at x 0.24, y 1,311.66 um; VSS 12.213 mV at x 2.16, y 1,315.44
um, against 19.20 mV).

Next: clear the area at x 400 to 700 um, y 1,300 to 1,500 um, by
spreading the inverse-scan buffer's cells there or routing it again in an
ECO step, then run sign-off again.

What went wrong on the way
--------------------------

* The first try of the clock-tree stage stopped on a Tcl error: the new
  register move reused the name of the macro leaf list. The variable was
  renamed and the stage ran again.
* A probe of the new ECO on F12's routed database stopped at 312 s with
  ``invalid command name "ng_layers"``, because ``eco.tcl`` was edited
  while it ran: OpenROAD reads its script as it runs it. A second probe
  from a private copy of the flow reached its detailed route, which had
  not finished after about 100 minutes on 4 threads, and it was stopped to
  free the cores for F13's ECO. Its sizing took setup on the extracted
  wires from -1.398 to -0.123 ns with 77 cells. After legalization the
  estimate was -1.398 ns again, on the same path as before the sizing,
  whose driver ``_216689_`` was again ``sg13g2_o21ai_1`` driving 314 fF:
  one resized cell had moved over 50 um and was given back its old size,
  which suggests that it was that driver (the probe did not print its
  name). The revert rule can therefore undo the fix that matters most; it
  stays a listed weakness of the ECO, which F13 did not meet (it reverted
  no cell). The probe's routed figures were not measured.
* F12's own detailed route ended with 31 router violations and 133
  antenna nets; its ECO was not run, so F12 has no sign-off.
