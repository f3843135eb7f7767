F8 and G9 to G11: the rebuild on a new machine, clock detours and routability
=============================================================================

Run F8 rebuilds the frozen RTL (commit cbbf3a1) from an empty build folder
on a replaced machine, with the flow of run F7 up to the repair at global
route. Run G9 starts from the same synthesis with routability-driven global
placement. Both ran on 4 threads a stage.

The rebuild does not repeat F4
------------------------------

The stages up to ``grepair`` ran with the same scripts as F4 and F7 (no
flow file before the detailed route changed since commit 623faf9), but the
figures differ from F4's from placement on:

.. list-table::
   :header-rows: 1

   * - Figure
     - F4
     - F8
   * - placed setup, ideal clocks (ns)
     - -0.180
     - -0.257 (TNS -1.39)
   * - first global route, overflow in the regions
     - 57 (band 4, corridor 45, channel 2 and its mouth 8)
     - 71 (band 5, corridor 62, channel 2 and its mouth 4); 94 in all
   * - after ``grepair``, overflow in the regions
     - 83 in all
     - 143 (band 5, corridor 124, channel 2 and its mouth 14)
   * - after ``grepair``, setup / hold fast (ns)
     - -1.807 / -0.620
     - -3.643 / -3.111

So figures of earlier runs do not carry over to a rebuild on another
machine, even with the same scripts and thread counts. The cause was not
found; the tools report the same versions.

Clock nets detoured by the second global route
----------------------------------------------

``grepair`` repairs on the first global route's parasitics, legalizes and
routes the whole design globally again. On F8's rebuild that second route
left hold at -3.111 ns at the fast corner (TNS -2,275.8 ns). The worst path
ends at a held-row register of the smoother, whose clock arrives 4.4 ns
after the edge at the fast corner (about 1.0 ns elsewhere), from
``report_checks -format full_clock_expanded`` on ``5_grepair.odb``::

   Fanout   Cap    Slew   Delay    Time  Description
        2  0.667  0.049   0.085   0.568 ^ clkbuf_2_3_0_clock_gates_feed_net/X (sg13g2_buf_8)
                  2.799   1.478   2.046 ^ clkbuf_3_6_0_clock_gates_feed_net/A (sg13g2_buf_8)
        6  0.623  0.053   0.085   2.597 ^ clkbuf_6_50__f_clock_gates_feed_net/X (sg13g2_buf_8)
                  2.441   1.289   3.886 ^ clkbuf_leaf_274_clock_gates_feed_net/A (sg13g2_buf_8)
                                  4.401 ^ u_overlap.g_held[4].entry[28]$_DFF_P_/CLK
                                 -3.111   slack (VIOLATED)

Two clock-tree nets carry 0.62 and 0.67 pF after the second route, so each
adds 1.3 to 1.5 ns of wire delay. This is the detour that record F5 found
on F4 (0.87 ns of skew), here much larger, and the likely source of F7's
clock slew misses on ``u_overlap.g_held``. Metal2 and Metal3 run at 65 to
70% usage after the repair and Metal4 and Metal5 at 37 to 43%, so the
second route now keeps the clock nets on Metal4 and Metal5 (commit
97f2b68). The stage ran again from the same first route:

.. list-table::
   :header-rows: 1

   * - After ``grepair`` (F8)
     - Clock nets on Metal2 to Metal5
     - Clock nets on Metal4 and Metal5
   * - overflow in the regions
     - 143
     - 119 (band 4, corridor 105, channel 2 and its mouth 10)
   * - setup, slow (ns)
     - -3.643 (TNS -516.3)
     - -2.795 (TNS -369.3)
   * - hold, fast (ns)
     - -3.111 (TNS -2,275.8)
     - -1.223 (TNS -305.9)
   * - the two gate-feed nets (pF)
     - 0.67 and 0.62
     - 0.43 and 0.52

The same path is still the worst hold path, 1.2 ns late on its clock. The
two nets are not long by the tree's own estimate: in ``4_cts.odb`` the
path's clock arrives at 1.03 ns (fast corner, placement parasitics) and
meets hold by 0.21 ns. One of them, ``clkbuf_6_50__f_clock_gates_feed_net``,
joins clock-gate copies from x 2,589 to 2,664 um and y 669 to 1,152 um: from
the east column's upper channel, past ``u_ovl_ram_3`` and ``u_ovl_ram_4``,
to the band. The tree builder clusters sinks by distance and estimates the
wire straight over the macros, but no wire can cross a macro north to
south, so the route goes round the column. The clock-gate feed and the
register tree mix channel and band sinks in this way wherever placement
put logic in a channel.

An incremental global route instead of the second route was tried first,
on a copy of ``5_groute.odb``. With the global route as the parasitics
source, ``repair_design`` stopped at once::

   [ERROR GRT-0183] Net _153940_: heap underflow during 3D maze routing.

With the routes' parasitics read back as SPEF and Steiner estimates for
the changed nets (as in the ECO), the repair ran (setup +0.001 ns, hold
+0.030 ns on the estimates, 1,339 cells), and the closing
``global_route -end_incremental`` stopped with the same error on another
net. OpenROAD's incremental global route cannot serve this stage in the
installed version.

What the repair stage leaves
----------------------------

After F8's second global route (clock nets on Metal4 and Metal5), 514
endpoints miss setup at the slow corner on the global route's parasitics.
By register family:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Registers
   * - 207
     - ``u_overlap.g_operand[*].value``, the horizontal-edge operands read from the macroblock buffers
   * - 51
     - ``u_overlap.beat_data``, the output beat read from the buffers
   * - 57, 50, 32
     - ``u_pred.above_row_q``, ``u_pred.column_q``, ``u_pred.p_lane_q``
   * - 40
     - ``u_overlap.occupied``
   * - 77
     - others

The worst paths start at registers that drive long nets with no buffer
left in front of them: ``u_overlap.read_select[0][13]`` drives 0.76 pF
(slew 4.7 ns, 3.1 ns of delay) and the inverter after it another 3.7 ns;
in the predictor, ``u_pred.u_iscan.rd_coef[14]`` drives 0.33 pF with a
slew of 2.1 ns. The stage repairs slew and capacitance on the first route (616
slew and 207 capacitance misses before the repair; the count right after
it is not reported), and the second route lengthens nets again and leaves
299 slew and 117 capacitance misses, about two thirds of them within 1.3 times the limit.
Nothing repairs them before the detailed route; the ECO does so after it.
The smoother's operand and beat reads gather from the 7,680 buffer
registers, which placement spreads over about 1.5 by 1.6 mm of the east
half of the die (band, corridor and the east column's channels), so their
selects and data cross that area in one cycle.

G9: routability-driven global placement
---------------------------------------

G9 runs global placement in its routability-driven mode on the global
router's congestion (``-routability_driven -routability_use_grt``), with
the closing notes' layer adjustments (Metal2 0.65, Metal3 0.5, Metal4 and
Metal5 0.15) set for the placer. With the default timing-driven reweights
the placer stopped in a reweight after the routability phase, with a
floating-point exception in the legalizer called by the resizer
(``dpl::Opendp::pointOffMacro``); reweighting only at overflows of 64% and
35%, before the routability phase, avoided it.

.. list-table::
   :header-rows: 1

   * - Figure
     - F8 (timing-driven only)
     - G9 (routability-driven as well)
   * - placement time (s)
     - 495
     - 757
   * - placed setup, ideal clocks (ns)
     - -0.257
     - -1.884 (TNS -265.7)
   * - first global route: overflow, wire (m)
     - 94, 15.06
     - 6, 15.83
   * - first global route: setup / hold fast (ns)
     - -4.831 / -0.549
     - -6.959 / -0.843
   * - ``grepair`` repair: cells, setup / hold on the first route (ns)
     - 1,339, +0.003 / -0.276
     - 1,530, -1.532 / -0.812
   * - after the second global route: overflow
     - 143 in the regions
     - 2,300 in all (channel 2 522, corridor 54, 1,640 outside the regions)
   * - after the second global route: setup / hold fast (ns)
     - -3.643 / -3.111
     - -13.778 / -1.234

The placer took the first route's overflow from 94 to 6, but the repair's
1,530 cells, legalized into the channels that the placer had filled to the
router's capacity, took the second route to 2,300 overflows, most of them
in the lower channel of the west column and over the macros. Timing was
worse at every step. G9 is not adopted.

G10: a clock root at each channel's mouth
-----------------------------------------

G10 starts from an empty build with the flow of commit 97f2b68 and one
change in the clock-tree stage: the sinks that a macro channel holds besides
the macros' port registers (206 to 639 registers a channel, and 30 to 148
clock-gate copies in the east column's channels) move from the register
tree and the gate feed to a net of their own, driven by a buffer at the
channel's corridor mouth, so that the tree builder clusters them apart from
the band. Judged at the tree and the first global route:

.. list-table::
   :header-rows: 1

   * - Figure
     - F8
     - G10
   * - clock tree: sinks' depth, insertion delay max (ns, placement estimates)
     - up to 15 cells, 2.849
     - up to 17 cells, 3.046 (over the limit of 3.0)
   * - after the tree's repair: setup / hold fast (ns)
     - -0.008 / +0.026
     - -0.028 / +0.035
   * - first global route: overflow in the regions
     - 71
     - 25 (corridor)
   * - first global route: setup / hold fast (ns)
     - -4.831 / -0.549
     - -3.679 / -1.370
   * - ``grepair`` repair: cells, setup / hold fast on the first route (ns)
     - 1,339, +0.003 / -0.276
     - 1,403, -0.355 / -1.033
   * - after the second global route: overflow in the regions
     - 119
     - 114
   * - after the second global route: setup / hold fast (ns)
     - -2.795 (TNS -369.3) / -1.223 (TNS -305.9)
     - -3.410 (TNS -410.7) / -1.219 (TNS -26.0)

The first route's overflow and setup improved and hold's total after the
repair stage fell by a factor of twelve, but the extra buffer level
takes the slowest gated registers past the insertion limit, and hold got
worse: the worst path runs from a port register of ``u_ovl_ram_3`` on the
trunk's base to the next register of its read path, whose clock passes a
register-tree net of 0.754 pF (level 7, eight loads) and arrives 1.6 ns
later. So the long clock nets are not only the leaf clusters that join a
channel to the band; upper levels of the register tree span the die as
well. G10 is not adopted; its change to the clock-tree stage is kept as
``g10_channel_roots.diff``.

G11: slew and capacitance margins in the repair stage
-----------------------------------------------------

G11 repeats F8's repair stage from the same first route (3 threads, the
stage script of commit 97f2b68 run from a scratch folder) with
``repair_design -slew_margin 30 -cap_margin 30``, so that nets lengthened by
up to 30% in the second route stay within the limits:

.. list-table::
   :header-rows: 1

   * - After the second global route
     - F8
     - G11
   * - repair cells
     - 1,339
     - 1,550
   * - slew / capacitance misses
     - 299 / 117
     - 222 / 61
   * - overflow in the regions
     - 119
     - 163
   * - setup, slow (ns)
     - -2.795 (TNS -369.3)
     - -2.937 (TNS -273.7)
   * - hold, fast (ns)
     - -1.223 (TNS -305.9)
     - -1.182 (TNS -404.0)

The margins removed a quarter of the slew and half of the capacitance
misses but added overflow, and neither setup nor hold improved at its
worst. G11 is not adopted.

F8's detailed route
-------------------

The detailed route of F8 started from the ``grepair`` database with the
clock nets on Metal4 and Metal5 (flow 97f2b68), bounded to iteration 12 on
12 threads as in F7; G10 ran beside it on 4 threads for its first hour.
The router's counts against F5's on F4's placement::

   iteration   F5 violations   F8 violations
           0         103,839         102,499
           1          55,870          53,533
           2          52,004          50,686
           3          13,081          13,340
           4           8,871           9,283
           5           6,888           7,238
           6           5,714           6,506
           7           4,894           5,762
           8           4,003           4,993
           9           3,184           4,078

Iteration 10 was still running at the end of the session, so the stage
wrote no database and no DRC report. F8's route follows F5's course about
one iteration behind (iterations 8 and 9 took about 25 minutes each, with
G10 and G11 sharing the machine for part of the time). The clock layers of
the second route did not make it converge faster.

Other changes of this session
-----------------------------

- The scan stage puts a buffer at the pin of every chain's ``scan_in`` and
  ``scan_out`` (commit 958664d), so the test modes' hold repair at global
  route sees the ports; on a copy of F8's placement every chain traced
  through its buffers and the shift simulation passed all 24 chains. No
  pass has run with it yet.
- The ECO puts a resized cell that legalization moved more than 10 um back
  to its old size and place (commit cf651af). The code was run on a copy of
  ``5_groute.odb`` with 300 cells upsized by hand (53 of them put back at a
  bound of 2 um), not yet in an ECO.
- The clock report measured insertion delay on placement estimates even on
  the final database, so F7's 2.774 ns is not a routed figure. It now reads
  the views' slow-corner SPEF in ``make signoff`` (commit 1e4a8e7).

What was not run
----------------

- F8's ECO, fill, GDS, views and sign-off: the detailed route alone takes
  about 3.3 hours, and the session ended first.
- No stage after the global route ran on G9, G10 or G11.
