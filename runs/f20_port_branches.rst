F20 and F21: the port registers on branches of their own
========================================================

Run F19 left one sign-off item open: the port skew of ``clk_core`` at the
slow corner, 0.630 ns against 0.5 ns. Every register over the limit was an
output-formatter register behind the sample link, at the east end of the
band. Run F20 is a pass from the clock-tree stage on, with the port
registers of every ``clk_core`` link hung on branches of their own (commit
da0e971), in F18's build folder, which kept F18's synthesis, floorplan,
placement and scan chains. Run F21 is ``make signoff SIGNOFF_FLAGS=--record``
on F20's stages.

Cause
-----

The tree builder balances all 7,369 ungated sinks of the trunk's tap as one
set, on its own estimate of the wires. It reached the east end of the band
from a level-4 buffer in the corridor (``clkbuf_4_15_0``, sg13g2_buf_8 at
x 2,353, y 699 um) whose eight branches rise past the east macro column.
On F18's routed database that buffer's net was 2,167 um long and carried
0.597 pF, against 0.236 pF on the placement estimate and 0.270 pF on the
global route's, so its slew was 0.405 ns instead of 0.101 ns. The capture
clock of one sample-link register, slow corner, on F18's final database:

::

                            placement estimate     extracted
   clkbuf_4_15_0/X          0.236 pF  0.183 ns     0.597 pF  0.269 ns
   clkbuf_7_121_0/X                   0.396 ns               0.654 ns
   u_fmt.smp_data[20]/CLK   arrives   2.416 ns     arrives   2.789 ns

The builder's balance held on its estimate (the clock report on F18's
clock-tree database read the sample link 0.188 ns from the register mean),
and fell apart on the routed wires (0.629 ns). Sizing the buffer up on the
routed database gained 0.13 ns, and splitting its load broke hold (record
F18 and F19).

Fix
---

The clock-tree stage now finds every register on a path from or to a
``clk_core`` port with the timer (635 on F18's placement; sign-off counted
633), groups them by position, and gives each group a chain of
sg13g2_buf_16 from one feed cell beside the trunk, a cell every 450 um and
the group's root at its centre. The builder then builds each group's own
small tree. After the tree is built, delay cells go ahead of each chain until
the group's mean arrival, on the placement estimate, is within 0.1 ns of the
mean arrival of all ``clk_core`` registers. The chains are made of short
two-pin nets, which the estimate follows far better than the builder's long
branches.

::

   cts: 144 port registers at (43.2, 1260.6) on a branch of 5 trunk cells
   cts: 146 port registers at (1125.9, 1320.2) on a branch of 3 trunk cells
   cts: 5 port registers at (1556.0, 128.8) on a branch of 2 trunk cells
   cts: 146 port registers at (2215.1, 1320.2) on a branch of 3 trunk cells
   cts: 194 port registers at (3211.8, 1179.1) on a branch of 5 trunk cells
   cts: round 4, 144 registers on clock_port_0_4_net at 2.512 to 2.638 ns, mean 2.529 against 2.491
   cts: round 4, 146 registers on clock_port_1_2_net at 2.512 to 2.517 ns, mean 2.515 against 2.491
   cts: round 4, 5 registers on clock_port_2_1_net at 2.512 to 2.514 ns, mean 2.513 against 2.491
   cts: round 4, 146 registers on clock_port_3_2_net at 2.473 to 2.480 ns, mean 2.476 against 2.491
   cts: round 4, 194 registers on clock_port_4_4_net at 2.402 to 2.425 ns, mean 2.410 against 2.491

A first trial fed the chains straight from the trunk's last net but one.
The five chain heads loaded that net, which also feeds the clock gates, and
the gated registers' mean arrival rose by 0.1 ns (insertion delay 2.809 ns
on the estimate); the feed cell took that back (2.709 ns, F18 2.700 ns).
Both trials ran on F18's scan database outside the flow.

The run
-------

F20 ran as ``make views`` at commit da0e971 in F18's build folder, so
synthesis, floorplan, power grid, placement and scan kept F18's results and
every stage from the clock tree on ran again, in 3.5 hours to the views.
Other jobs shared the machine during the run (a local CI run, bench
simulations and, during the reroute and the detour, a trial of the ECO
described below), so its stage times are longer than F18's.

.. list-table::
   :header-rows: 1

   * - Stage
     - F18
     - F20
   * - after the clock tree, setup / hold fast (ns)
     - -0.017 / +0.029
     - -0.014 / +0.029
   * - global route, setup (ns), overflow
     - -0.955, 0
     - -1.081, 0
   * - after the repair stage, setup / hold fast / hold slow (ns)
     - -0.056 / -0.043 / +0.007
     - -0.260 / -0.130 / -0.271
   * - detailed route, markers / antenna nets
     - 5 / 147
     - 4 / 143
   * - routed, before the ECO, setup / hold fast (ns)
     - -0.435 / -0.181
     - -0.264 / -0.129
   * - ECO, markers / antenna nets / setup / hold fast (ns)
     - 1 / 0 / +0.015 / +0.019
     - 3 / 1 / -0.286 / +0.025
   * - reroute, markers
     - 0
     - 0
   * - detour, nets
     - 0
     - 1 (a capacitance miss round a detour)
   * - port skew on the routed slow SPEF, own clock report (ns)
     - 0.629 (sample link)
     - 0.176 (sample link), 0.112, 0.045
   * - clock insertion delay, max / mean (ns)
     - 2.967 / 2.306
     - 2.814 / 2.359

The setup miss
--------------

The new tree leaves the predictor's neighbor-select registers with
negative skew against their launch registers (``u_pred.read_tag_q`` at
2.326 ns, ``u_pred.above_select_q[1]`` at 2.025 ns), and that path had
+0.878 ns on the routed wires before the ECO. The ECO's slew and
capacitance repair then split one of its nets with two sg13g2_buf_1 fanout
buffers, which it judged on Steiner estimates:

::

   eco: estimate after hold repair setup WNS 0.023 hold_fast WNS 0.030 (206 s)
   eco: after setup_slow WNS -0.286 ns TNS -1.438 ns

   0.212    4.548 ^ place50813/X (sg13g2_buf_4)
   1.073    5.621 ^ fanout67490/X (sg13g2_buf_1)
   0.544    6.165 ^ fanout67488/X (sg13g2_buf_1)
   0.267    6.432 ^ place50801/X (sg13g2_buf_1)
           -0.286   slack (VIOLATED)

The ECO runs once: it reports its result on the routed wires but does not
repair it.
A trial outside the flow ran the ECO's second-round mode
(``FLOW_ECO_INPUT=5_eco``) on F20's routed database: its sizing on the
extracted wires took setup to +0.012 ns with two cells sized, and its
estimate after hold repair read +0.012 ns. The trial was stopped during
its antenna rounds, so its routed result is not known. A second ECO round in
the flow is the next step; it is not in the flow yet.

F21: sign-off
-------------

F21 is ``make signoff SIGNOFF_FLAGS=--record`` at commit 187dc2f on F20's
stages; every stage was kept, and ``signoff/pending`` held only the setup
miss.

::

   PASS  clocks       24 of 24 items passed, 1885 s
   OPEN  slack        62 of 63 items passed, 773 s
   SIGNOFF OPEN irec (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

   pass port_skew/func/slow_1p08V_125C/clk_core: 0.17626 ns (at most 0.5), u_fmt.spare_data[26]$_DFFE_PP_/CLK at 2.183, mean 2.359; 0 of 633 port registers over
   fail setup/func/slow_1p08V_125C: -0.28628 ns (at least 0), u_pred.read_tag_q$_DFFE_PN0P_/Q to u_pred.above_select_q[1]$_DFF_PN0_/D; 7 of 49869 endpoints miss, by 1.438 ns in all

.. list-table::
   :header-rows: 1

   * - Item
     - F19
     - F21
   * - port skew of ``clk_core``, slow / typical / fast (ns)
     - 0.630 / 0.484 / 0.390
     - 0.176 / 0.098 / 0.047
   * - worst port register against the mean
     - ``u_fmt.spare_data[2]``, 0.630 ns late
     - ``u_fmt.spare_data[26]``, 0.176 ns early
   * - setup, ``func``, slow corner (ns)
     - +0.015
     - -0.286 (7 endpoints, TNS -1.438)
   * - hold, ``func``, fast / slow (ns)
     - +0.019 / +0.030
     - +0.025 / +0.016
   * - clock slew at the typical corner (ps)
     - 111
     - 90
   * - static IR drop, VDD / VSS (%)
     - 0.993 / 1.018
     - 1.014 / 1.045
   * - power on the power virus (mW)
     - 141.3
     - 143.1
   * - routing, LVS, DRC, antenna, electrical
     - clean
     - clean

The port skew is closed at every corner, and the clock insertion delay
dropped to 2.814 ns. The setup miss is the ECO's, described above. F19's
database keeps setup and hold met with the port skew open, and F21's keeps
the port skew met with setup open, so neither is signed off.

Not run or not checked: the trial of a second ECO round was stopped before
its route. The stricter antenna deck was not run on F20's GDS.
