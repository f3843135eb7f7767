F9, F10 and G12 to G14: clock layers in the first route, a two-stage smoother read and a clean detailed route
=============================================================================================================

Run F9 takes the frozen RTL (commit cbbf3a1) through the flow of commit
74ac779: F8's synthesis, floorplan, power grid and placement (their inputs
did not change, so the stages were kept), then the scan stage with a buffer
at every chain port (commit 958664d), the clock tree, the global route with
the clock nets on Metal4 and Metal5, the repair stage and the detailed
route. Runs G12 and G13 are trials beside it. Every stage ran on 4 threads,
the detailed route on 12.

Clock detours in the first global route
---------------------------------------

The first global route of F9, with the clock nets allowed on every signal
layer as before, left the worst setup path of the run with its launch clock
1.55 ns later than its capture clock (``groute_func_setup_worst.rpt``)::

                            3.763    3.763   clock network delay (propagated)
                   0.057    0.000    3.763 ^ u_overlap.read_select[0][9]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   ...
                            2.209    9.727   clock network delay (propagated)
                                    -6.727   slack (VIOLATED)

This is the clock detour that record F8 found in the repair stage's second
route. The first route now keeps the clock nets on Metal4 and Metal5 as
well (commit 74ac779), and the clock of that register arrives at 2.04 ns:

.. list-table::
   :header-rows: 1

   * - F9 first global route
     - Clock nets on Metal2 to Metal5
     - Clock nets on Metal4 and Metal5
   * - overflow, all / in the regions
     - 101 / 77 (band 7, corridor 68)
     - 134 / 84 (band 6, corridor 74, channel 2 and its mouth 4)
   * - setup, slow (ns)
     - -6.727 (TNS -2,051.1)
     - -6.789 (TNS -973.8)
   * - hold, fast (ns)
     - -1.426 (TNS -526.0)
     - -0.209 (TNS -33.7)
   * - hold, slow (ns)
     - -1.804 (TNS -461.7)
     - -0.513 (TNS -56.1)

Setup's worst path is still the smoother's read, now through a gate
driving 0.409 pF of wire (4.5 ns). The path's gates sit in the east
column's two channels: an ``a221oi`` at (2,444, 609) um in the upper
channel drives a ``nand4`` at (2,438, 280) um in the lower one. No wire
crosses the two macros between them, and the corridor's edge beside them
is full, so the route's guides run from x 2,434 to 3,226 um, round the
column through the east lane. The placed database holds 1,050 and 1,172
smoother cells in the east column's lower and upper channels, besides 676
and 977 unnamed gates, so any read tree node that lands in one channel and
feeds one in the other takes this detour.

The repair stage
----------------

The repair stage (unchanged since commit 97f2b68) repaired on the first
route's parasitics and routed the whole design globally again:

.. code-block:: text

   grepair: func repair_design setup WNS -2.411 TNS -310.979 hold_fast WNS -0.209 TNS -33.720
   grepair: func repair_setup setup WNS 0.001 TNS 0.000 hold_fast WNS -0.209 TNS -33.720
   grepair: func repair_hold setup WNS 0.001 TNS 0.000 hold_fast WNS -0.093 TNS -0.243
   grepair: func repair added 1023 cells
   grepair: func setup_slow WNS -1.702 ns, TNS -134.386 ns
   grepair: func hold_fast WNS -0.239 ns, TNS -7.260 ns

.. list-table::
   :header-rows: 1

   * - After ``grepair``
     - F4
     - F8 (commit 97f2b68)
     - F9 (commit 74ac779)
   * - overflow, all / in the regions
     - 83 / not split
     - not kept / 119
     - 146 / 87 (corridor 75)
   * - setup, slow (ns)
     - -1.807
     - -2.795 (TNS -369.3)
     - -1.702 (TNS -134.4)
   * - hold, fast (ns)
     - -0.620
     - -1.223 (TNS -305.9)
     - -0.239 (TNS -7.3)
   * - hold, slow (ns)
     - not kept
     - -1.398 (TNS -170.7)
     - -0.345 (TNS -1.5)
   * - slew / capacitance misses after the second route
     - not kept
     - 299 / 117
     - 193 / 80

F9's repair stage gives the best timing of any pass so far, but the
second route still takes setup from +0.001 to -1.702 ns. The worst path
is again ``read_select`` to ``beat_data`` in the smoother, with the flop
driving 0.432 pF.

The tree after F9's clock stage, measured by the project's clock report on
``4_cts.odb`` (placement estimates): insertion delay 2.832 ns at most, 2.396
ns on average; skew at the port registers 0.239 ns (coefficient link),
0.160 ns (sample link), 0.306 ns (fetch bus) and 0.007 ns (APB); the macros
lead their interface registers by 0.284 to 0.493 ns. The shift simulation
of ``3_scan.v`` passes through all 24 chains, through the new port buffers.

G12: an incremental global route after the repair
-------------------------------------------------

Record F8 found that ``global_route -start_incremental`` on a database read
from disk stops with GRT-0183. G12 ran the first route, the repair and the
incremental route in one OpenROAD session, as ORFS does, on F8's
``4_cts.odb`` with the clock nets on Metal4 and Metal5:

* with the global route as the parasitics source, ``repair_design`` made no
  progress past its first iteration in 32 minutes (one core busy), and the
  run was stopped;
* with Steiner estimates for the changed nets (as in the ECO), the repair
  and ``global_route -end_incremental -congestion_iterations 5`` ran
  through without GRT-0183. The end of the incremental route took 6.5
  minutes:

.. code-block:: text

   exp: routed setup WNS -4.581 TNS -1104.539 hold_fast WNS -0.530 TNS -169.082
   exp: repair_hold setup WNS 0.000 TNS 0.000 hold_fast WNS 0.030 TNS 0.000
   exp: end_incremental setup WNS 0.000 TNS 0.000 hold_fast WNS 0.030 TNS 0.000
   exp: rerouted setup WNS -3.724 TNS -566.963 hold_fast WNS -0.115 TNS -0.319

The new nets, routed last into a full corridor, detour as much as the full
second route's do: setup -3.724 ns on the route's parasitics, against
-2.795 ns after F8's full second route from the same clock tree (record
F8) and -1.702 ns after F9's. The incremental route was not adopted. OpenROAD's other global
router (``global_route -use_cugr``) routed the same database in 20 seconds
with 38,894 overflows and stopped its incremental route with GRT-0228, so
it was not pursued either.

F9's detailed route
-------------------

F9's detailed route started from the repair stage's database on 12
threads: 97,748 violations after iteration 0 and 53,132 after iteration 1
(F8: 102,499 and 53,533). It was stopped in iteration 2, with no database
saved, once G13 had shown a better design to route (below).

G13: the smoother's read in two stages
--------------------------------------

In F8 and F9 most setup misses after the repair stage are reads of the
smoother's line buffers: ``read_select`` register, a one-hot AND-OR over
96 slots of 80 bits spread over about 1.5 by 1.6 mm, then ``beat_data`` or
an engine operand (258 of F8's 514 failing endpoints, and the worst path of
every F9 report above). Commit d6e51ba registers the AND-OR of each group
of 16 slots and of the held lines, and ORs the seven results in the next
cycle. The beat's flags, tag and slot selects move with it, and both stages
stall together while the formatter holds off a beat. The bench passes all
16 items with ``bench_mb_cycles`` still 192.00, coverage stays at 99.4% of
lines and 98.1% of branches, and the mutant bars pass (28 of 30, 19 of
20). The read adds 662 flops, so 23 chains on ``clk_core`` would hold 1,023
flops each: commit 3e19974 adds a 25th chain and its ports.

G13 ran the new RTL from an empty build with the flow of commit 74ac779,
but with chains of up to 1,030 flops so that the scan stage ran before the
25th chain existed; this affects only the chain order. The repair stage
ran by hand with the same scripts. Synthesis gives a core of 3,260.16 x
1,630.08 um at 54.0% (F9: 3,242.88 x 1,621.44 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - F9 (RTL cbbf3a1)
     - G13 (RTL d6e51ba)
   * - placed setup, ideal clocks (ns)
     - -0.257 (TNS -1.39)
     - -0.181 (TNS -1.75)
   * - placed HPWL, legalized (m)
     - 6.77
     - 6.35
   * - first global route: overflow / wire length (m)
     - 134 / 15.03
     - 0 / 12.21
   * - first global route: usage
     - 48.0%
     - 37.9%
   * - first global route: setup / hold fast (ns)
     - -6.789 / -0.209
     - -1.072 / -0.309
   * - repair stage: cells added (func, shift, capture)
     - 1,023, 4, 0
     - 475, 22, 0
   * - after ``grepair``: overflow
     - 146
     - 0
   * - after ``grepair``: setup, slow (ns)
     - -1.702 (TNS -134.4)
     - -0.189 (TNS -3.6)
   * - after ``grepair``: hold, fast / slow (ns)
     - -0.239 / -0.345
     - -0.146 / -0.196

The global route has no overflow for the first time since the channels were
opened to placement, and its wire is 19% shorter for 6% less placed
wire length: the routes detour far less (routed length 1.92 times the
placed HPWL against 2.22 in F9). The reason for the shorter placement was
not traced. The two-stage read was adopted, and the next pass (F10) runs
it with the 25 chains.

F10: the first clean detailed route
-----------------------------------

F10 rebuilds commit 3e19974 (the two-stage read and 25 chains; flow of
commit 74ac779) from synthesis in F9's build folder, on 4 threads a stage
and 12 for the detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - F10
     - Run time (s)
   * - placement
     - setup +0.180 ns (ideal clocks), 2.249 mm2 of cells, 58.0%
     - 480
   * - scan
     - 25 chains, 981 flops at most on ``clk_core``, 72 on ``pclk``
     - 20
   * - clock tree, repaired
     - setup +0.023 ns, hold +0.028 ns (fast)
     - 228
   * - first global route
     - 0 overflows, 12.18 m; setup -1.715 ns (TNS -93.2), hold -0.176 ns
     - 151
   * - ``grepair``
     - 657, 60 and 0 cells; 0 overflows; setup -0.400 ns (TNS -6.0), hold
       -0.129 ns fast and -0.308 ns slow; 8 slew and 3 capacitance misses
     - 448
   * - detailed route
     - 0 violations after iteration 7; 154 antenna nets
     - 1,906

The router's count by iteration::

   iteration   0       1       2     3    4   5   6   7
   violations  55,742  21,356  18,344  669  59  1   1   0

F9's route had 53,132 after iteration 1 and F8's 4,078 after iteration 9;
each F10 iteration took 8 minutes at most, against about 25 for F8's. The
antenna repair on the global route inserted 651 diodes and 489 jumpers over
six rounds, and 154 nets are still over the ratio on the detailed route.

F10's ECO and sign-off
----------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran the routed ECO of commit
3e19974 (before commit 8c11255), fill, the final database, the views, the
full ``signoff run`` and the project's own scripts:

.. code-block:: text

   eco: before setup_slow WNS -1.130 ns TNS -136.272 ns
   eco: before hold_fast WNS -0.179 ns TNS -1.372 ns
   eco: after setup_slow WNS -0.732 ns TNS -87.392 ns
   eco: after hold_fast WNS 0.009 ns TNS 0.000 ns
   eco: changed_nets 601 router_violations 218 antenna_nets 168
   SIGNOFF OPEN irec (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - F7
     - F10
   * - router violations, detailed route / after the ECO
     - 1,067 / 1,958
     - 0 / 218
   * - shorts and spacing markers (routing check)
     - 512 and 471
     - 236 and 28, and 4 pin shorts
   * - DRC markers
     - 266
     - 13 (M4.b 8, M4.e 3, M2.b 1, M5.b 1)
   * - LVS shorts
     - 89
     - 1
   * - antenna nets
     - 279
     - 168
   * - setup, slow (ns)
     - -3.443 (821 endpoints)
     - -0.732 (363 endpoints, TNS -87.4)
   * - hold, fast (ns)
     - ``func`` met; -0.188 in ``shift`` and ``capture``
     - ``func`` met; -0.061 in ``shift`` and ``capture``
   * - slew / capacitance misses, slow
     - 319 / 177
     - 16 / 89
   * - clock slew over 150 ps, typical
     - 23 pins, 405 ps
     - 3 pins, 194.1 ps
   * - static IR drop, VDD / VSS
     - 1.033% / 1.151%
     - 0.934% / 1.301%
   * - power on the power virus, typical (mW)
     - 148.1
     - 140.1

The gate-level simulation passes all 24 runs (the memory BIST with and
without injected faults included), equivalence, crossings, the RTL match,
mutants and coverage pass, and the project's scripts pass: IR report (VDD
11.2 mV, VSS 15.6 mV against 19.2 mV), the shift simulation of
``6_final.v`` through all 25 chains, the clock report on the routed slow
SPEF (insertion delay 2.738 ns at most, port-register skew 0.269 ns at
most, macros leading by 0.331 to 0.923 ns), the floorplan check, the
four-state simulation and the fetch-stage check.

Almost every routing marker is between a supply net and a net that the ECO
changed, over a macro column: ``net64789`` on Metal4 at (2,832, 824 to
978) um in the east column, ``pram_wdata[100]`` and ``[101]`` at x 479 to
511 um in the west one. The ECO's incremental global route had given these
nets guides straight across the macros, for example ``net64755`` on Metal4
from y 245 to 619 um and on Metal2 from y 749 to 1,051 um at x 2,772 to
2,786 um, and the router cannot leave a guide. The four pin shorts are
``scan_in[2]``, ``[3]``, ``[4]`` and ``[24]`` on the south edge at x 979
to 982 um, under the VSS strap at x 971.6 to 989.6 um, whose via stack
lands on the first rail there; the pin placement does not keep the pins
away from the straps, which the resized core moved (93.15 um pitch, F9:
108.1 um). Commit b443239 excludes every strap pair, with a micron each
side, from the south edge's pin slots; on a trial floorplan and power grid
of F10's synthesis no south pin lies under a strap. No full pass has run
with it yet.

G14: the ECO with a full global route and antenna repair
--------------------------------------------------------

Commit 8c11255 routes the design globally again from the start after the
ECO's repair (the nets that keep their wires are not routed again in
detail, so only the changed nets use their new guides), then repairs
antennas on the routed wires in up to three rounds, each followed by the
router with the ECO's bound. It ran as a trial on F10's ``5_route.odb``
with the committed scripts, in a build folder of its own:

.. code-block:: text

   eco: routed the design globally for 601 changed nets (227 s)
   eco: routed in detail (803 s)
   eco: antenna round 1: 177 nets before, 0 router violations after (1396 s)
   eco: antenna round 2: 28 nets before, 0 router violations after (1999 s)
   eco: antenna round 3: 2 nets before, 0 router violations after (2511 s)
   eco: 0 router violations, 1 antenna nets (2522 s)
   eco: after setup_slow WNS -0.870 ns TNS -23.894 ns
   eco: after hold_fast WNS 0.017 ns TNS 0.000 ns
   eco: after hold_slow WNS -0.002 ns TNS -0.002 ns
   eco: after max_slew 16 max_capacitance 95 max_fanout 48

The ECO's router went from 4,431 violations after iteration 0 to 0 after
iteration 4. The fanout count includes the antenna diodes, which
sign-off's fanout check leaves aside. The ECO now takes 44 minutes. No
sign-off has run on this database yet: the session ended first, so F10's
sign-off above, with the old ECO, is the latest.

A second trial repaired slew and capacitance with margins of 20% and 30%
(371 new and 119 resized cells, 1,077 changed nets, against 240, 47 and
601), to meet the limits on nets whose routes exceed their Steiner
estimates. It was stopped in its first antenna round for lack of time, so
its effect on the electrical misses is not known.
