F7: the routed ECO and the third sign-off
=========================================

Run F7 keeps every stage of run F4 up to the repair at global route (same
build folder and stage hashes, RTL cbbf3a1) and runs the rest with the flow
of commit 102d44b: the detailed route to iteration 12, the ECO stage on the
routed database, fill, the final database, the GDS, the views and
``make signoff``. The routed picture is ``f7_route.png``.

Detailed route
--------------

Iterations 0 to 12 repeated run F5's figures exactly on 12 threads, ending
with 1,067 violations and 244 antenna nets::

   droute: 1067 router violations after iteration 12 at most, 244 antenna nets

Iterations 11 and 12 took 28 and 38 minutes. The router's DRC report, read
for the first time at this depth, holds 782 shorts, 284 metal-spacing
markers and one cut short (Metal2 630, Metal3 203, Metal4 137, Metal5 96);
34 of them involve a supply net. They sit in a few spots, counted by 100 um
square:

.. list-table::
   :header-rows: 1

   * - Square (um, south-west corner)
     - Markers
     - Place
   * - 2300, 500
     - 322
     - west mouth of the east column's middle channel, beside ``u_ovl_ram_2``
   * - 2000, 500 and 1900, 500
     - 280
     - the corridor just west of that mouth
   * - 2300, 1000
     - 129
     - where the east column meets the band, above ``u_ovl_ram_4``
   * - the rest
     - 336
     - the corridor and the east band around the smoother

This is the channel mouth that design review R11 warned about, and the
corridor region with most of the global route's overflow (54 of 83 after
``grepair``).

ECO trial on F4's route
-----------------------

Before the stage ran in the chain, the whole ECO ran on a copy of F4's
routed database (3 threads, route bounded to iteration 2, so the router
only routed the nets without wires and repaired no marker). It found two
faults, both fixed in commit 102d44b before F7's ECO started:

.. list-table::
   :header-rows: 1

   * - Step on F4's route
     - Router violations
     - Antenna nets
   * - F4 as routed (iteration 3)
     - 13,081
     - 244 (sign-off)
   * - the 1,817 changed nets routed (iterations 0 to 2)
     - 16,864
     - 282
   * - one antenna round (570 diodes, their nets routed again)
     - 37,259
     - 35
   * - a second round (55 diodes)
     - 57,808
     - 6

- ``repair_antennas`` on the routed database stopped with
  ``[ERROR GRT-0232] Routing congestion too high`` until
  ``-allow_congestion`` was given, and with it each round multiplied the
  router's violations while it cleared the antennas. The ECO no longer
  repairs antennas. The detailed-route stage repairs them on the global
  route before routing, and what is left goes to sign-off.
- The route bound of 10 would have taken hours. In a routed database the
  router's iterations 0 to 2 route only the nets without wires, and from
  iteration 3 it repairs markers anywhere at the pace of F5's iterations.
  The ECO now stops after iteration 6.

Of the 316 resized cells of the trial, 167 moved in the legalization, one
of them by 82 um. No other cell moved.

The ECO in F7
-------------

From ``reports/eco_summary.rpt`` (extraction scaled to each corner, as
sign-off times it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - setup, slow (ns)
     - -2.752 (TNS -508.0)
     - -3.443 (TNS -508.5)
   * - hold, fast / slow (ns)
     - -0.310 / -0.295
     - +0.002 / +0.024
   * - slew / capacitance / fanout misses
     - 566 / 248 / 165
     - 319 / 177 / 0
   * - router violations
     - 1,067
     - 1,958
   * - antenna nets
     - 244
     - 279

The ECO added 553 cells (the 30 port buffers among them), resized 312 and
routed 1,825 changed nets: 6,672 violations after iteration 2, then 2,775,
2,242, 2,096 and 1,958 after iterations 3 to 6 (9, 8, 8 and 6 minutes).
The whole stage took 53 minutes.

Hold is repaired in ``func`` and fanout is clean, but setup got worse, and
most slew and capacitance misses stayed, although the trial recorded with F5
had estimated setup at +0.001 ns after the same repair. The new buffers
(for example ``fanout66938``, 1,159 fF after the route against the 600 fF
limit) were sized on Steiner-tree estimates that the detoured routes
exceed by far, and the repair's view of the unchanged nets was not checked
against the extraction. Until the ECO times its repair on the routed
parasitics, its estimates do not hold. This was found after the run and
is not yet fixed.

Sign-off
--------

``make signoff FLOW_BUILD=... JOBS=12 SIGNOFF_FLAGS=--record`` ran every
check in every mode at the slow, typical and fast corners::

   SIGNOFF OPEN irec (not signed off): 22 passed; open: routing, antenna,
   drc, lvs, slack, clocks, electrical

The project's own scripts passed: the shift simulation of the final netlist
(24 of 24 chains), the clock report (2.774 ns insertion delay at most, the
macros 0.279 to 0.505 ns early), the floorplan check, the four-state
simulation, the fetch-stage check and the IR report.

.. list-table::
   :header-rows: 1

   * - Check
     - F4
     - F7
   * - router violations at the end
     - 13,081
     - 1,958
   * - sign-off shorts (routing)
     - 4,368
     - 512
   * - sign-off metal-spacing markers (Metal2 to Metal5)
     - 3,345
     - 471
   * - DRC markers
     - 2,110 (M2.b 1,611)
     - 266 (M2.b 163, M4.b 48, M3.b 21, M5.b 13, M2.a 12, M4.e 7, M3.a 2)
   * - LVS shorts
     - 353
     - 89
   * - antenna nets
     - 244
     - 279
   * - setup, slow, ``func`` (ns)
     - -2.722 (833 endpoints)
     - -3.443 (821 endpoints, TNS -508.5)
   * - hold (ns)
     - -0.307 fast, -0.324 slow (``func``)
     - ``func`` met; -0.188 fast in ``shift`` and ``capture``
   * - slew / capacitance misses, slow
     - 557 / 249
     - 319 / 177
   * - ports without a buffer
     - 30
     - 0
   * - clock slew, typical (ps)
     - 372 on 20 pins
     - 405 on 23 pins
   * - static IR drop, VDD / VSS
     - 1.033% / 1.151%
     - 1.033% / 1.151%
   * - power on the power virus, typical (mW)
     - 147.8
     - 148.08

The remaining routing markers lie where the router left them (the east
corridor and the east column's channel mouths, most between VDD or VSS and
signals). Among them are shorts between VSS and the ``scan_in`` nets on
Metal2 at the pins on the south edge (y = 0.05 um); whether F4 had these
too was not checked, and their cause was not traced. Setup and hold list the worst paths named in
``signoff/pending``. The hold miss is in the test modes only: the ECO
repairs hold in ``func``, and the new buffer on ``scan_in[4]`` made that
input 0.188 ns too fast to the SCD pin of a ``u_ovl_ram_1`` port register.

What was not run
----------------

- No second ECO pass on F7's routed database.
- The resizer's parasitics during the ECO's repair were not compared with
  the extracted ones net by net.
