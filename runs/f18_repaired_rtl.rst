F18 and F19: the repaired RTL from an empty build
=================================================

Run F18 is a full pass of the RTL of commit a4a5396, which repairs the DC
direction tie, the AC rescale step, the DC of a block opened by an empty
beat, the configuration copy under ``presetn``, the framing of a broken
stream and the crossing of the BIST grant and fail flags. It ran as ``make
views`` on a fresh clone with an empty build folder on a new machine, then
``make signoff SIGNOFF_FLAGS=--record`` in the same folder at commit
535095b. The clone was brought to commit 535095b before the detour stage
started, so the detour stage ran with the cell moves of commit 3a18038;
every stage before it has the same inputs at both commits. Run F19 is
``make signoff SIGNOFF_FLAGS=--record`` at commit ba3c295 in the same build
folder, which kept every stage up to the detour and ran the fill stage, the
final database, the views and the sign-off again.

The stages
----------

The repaired RTL synthesizes to 89,906 logic cells (F17: 90,005), and the
floorplan sizes the core from the synthesized area, so the core grew from
3,260.16 x 1,630.08 um to 3,267.84 x 1,633.92 um and the strap pitch from
93.15 to 93.37 um. Global placement starts from a new netlist, so the
layout is new.

.. list-table::
   :header-rows: 1

   * - Stage
     - F16
     - F18
   * - placed setup, slow corner (ns)
     - -0.155
     - -0.334 (TNS -2.98)
   * - after the clock tree, setup / hold fast (ns)
     - -0.012 / +0.030
     - -0.017 / +0.029
   * - after the repair stage, setup / hold fast (ns)
     - +0.023 / -0.003
     - -0.056 / -0.043
   * - global route overflow
     - 0
     - 0
   * - detailed route, markers after iteration 12
     - 1
     - 5 (a short and spacing between two signal nets on Metal2)
   * - ECO, markers left / setup / hold fast (ns)
     - 15 / +0.011 / +0.031
     - 1 / +0.015 / +0.019
   * - reroute, markers left
     - 1
     - 0 (9 nets cleared)
   * - detour, nets / markers left
     - 12 / 1
     - 0 / 0
   * - flow time, synthesis to views
     - 3.7 hours
     - 2.8 hours (detailed route 61 minutes, ECO 42 minutes)

The detailed route left no short to a supply, so the detour stage had no
marker and moved no cell (``moved_cells 0``).

F18's misses
------------

::

   FAIL  structure    6 of 7 items passed, 86 s
   FAIL  clocks       23 of 24 items passed, 995 s
   FAIL  drc          3 of 6 items passed, 1463 s
   SIGNOFF FAIL irec (not signed off): 21 passed; failed: structure, routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": coef_block[0], coef_block[1], coef_block[2]
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.63017 ns (at most 0.5), u_fmt.spare_data[2]$_DFFE_PP_/CLK at 2.936, mean 2.306; 120 of 633 port registers over
   fail rule/M5.b: 4 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (2352.23, 94.91) in irec, (2352.28, 502.38) in irec, (2352.27, 389.71) in irec and 1 more
   fail rule/TV1.a: 8 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (2352.32, 918.61) in irec, (2352.32, 978.85) in irec, (2352.32, 820.19) in irec and 5 more
   fail rule/TV1.b: 1 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (2352.32, 11.67) in irec

Routing, LVS, slack and electrical failed only on their pending rows of
F17, under which nothing failed on F18.

* The link input no longer reads ``coef_block``, so the three inputs are
  unread. They are now listed under ``[[allow]]`` with that reason.
* The grown core puts a VDD strap (x 2,351.42 to 2,369.42 um) over the
  last 1.5 um of the rails that stop at the east macro column, and pdngen
  put 86 stacks 1.5 um wide there. Where such a stack meets a Metal5 line
  of the macro grid, whose own TopVia1 array sits on the same strap, the
  cuts merge (TV1.a, TV1.b) and the Metal5 pieces leave a notch (M5.b).
  The fill stage now removes every Metal1 to TopMetal1 stack that is
  narrower than the full ones (commit ba3c295); each rail still meets the
  straps through its full stacks. A trial on F18's detour database removed
  86 stacks, 516 shapes, all of VDD.
* Every one of the 120 port registers over the skew limit is an output
  formatter register behind the sample link (``u_fmt``, 194 registers
  clocked 2.63 to 2.94 ns at the slow corner). All of them hang under the
  level-4 clock buffer ``clkbuf_4_15_0`` (sg13g2_buf_8 at x 2,353, y
  699 um, in the east channel), which drives 0.60 pF over eight branches up
  to 700 um long with a slew of 0.41 ns, and its wire to ``clkbuf_7_121_0``
  alone adds 0.65 ns. The tree builder balances all sinks and not the port
  registers. F17's tree read 0.282 ns.

Trials on the port skew, not adopted
------------------------------------

Each trial changed F18's final database in a private session and timed it
again, without routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Parasitics
     - Clock at ``u_fmt.spare_data[2]``
     - Setup / hold (ns)
   * - none
     - extracted
     - reference
     - +0.015 / +0.019
   * - ``clkbuf_4_15_0`` to sg13g2_buf_16
     - extracted
     - 0.130 ns earlier
     - +0.122 / +0.013
   * - the same and its eight children to sg13g2_buf_16
     - extracted
     - 0.099 ns earlier
     - +0.116 / +0.013
   * - ``clkbuf_4_15_0`` to sg13g2_buf_16
     - placement estimate
     - 0.041 ns earlier
     - +0.194 / +0.022
   * - a second buffer beside it for its five far children
     - placement estimate
     - 0.067 ns earlier
     - +0.213 / -0.081

The best, 0.130 ns, also pulls the port-register mean about 0.04 ns earlier,
so it leaves the formatter about 0.54 ns from the mean, still over 0.5 ns,
and splitting the load breaks hold. None was taken into the flow. The
repair belongs in the clock-tree stage, which needs a pass from that stage
on.

F19
---

``make signoff`` at commit ba3c295 kept every stage up to the detour. The
fill stage removed the narrow stacks::

   fill: removed 86 narrow via stacks of VDD, 516 shapes
   fill: removed 0 narrow via stacks of VSS, 0 shapes

and the sign-off gave::

   PASS  structure    7 of 7 items passed, 77 s
   PASS  slack        63 of 63 items passed, 782 s
   PASS  electrical   28 of 28 items passed, 747 s
   PASS  lvs          10 of 10 items passed, 1630 s
   PASS  gatesim      24 of 24 items passed, 1912 s
   PASS  routing      6 of 6 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 2079 s
   SIGNOFF OPEN irec (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

   fail port_skew/func/slow_1p08V_125C/clk_core: 0.63017 ns (at most 0.5), u_fmt.spare_data[2]$_DFFE_PP_/CLK at 2.936, mean 2.306; 120 of 633 port registers over [open: ...]

The lock check was not applicable in the clone, which sits outside the
project's usual folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - F17
     - F19
   * - verdict
     - SIGNOFF FAIL (routing, lvs, electrical, slack)
     - SIGNOFF OPEN (clocks: port skew)
   * - router markers, shorts
     - 2, 1 short to VSS
     - 0, none
   * - setup, slow, ``func`` (ns)
     - -0.004
     - +0.015
   * - hold, fast (ns)
     - +0.031
     - +0.019
   * - port skew, ``clk_core``, slow (ns)
     - 0.282
     - 0.630
   * - clock insertion, max / mean (ns)
     - 2.646 / 2.284
     - 2.967 / 2.306
   * - clock slew (ps)
     - 73.6
     - 111.1
   * - wire length (um)
     - 9,718,548
     - 9,714,807
   * - IR drop VDD / VSS
     - 0.921% / 0.991%
     - 0.993% / 1.018%
   * - power, typical (mW)
     - 141.1
     - 141.3

The project's own scripts on F19's final database: the shift simulation
passes through all 25 chains, and the floorplan check, the four-state
simulation, the fetch-stage check and the IR report pass (VDD 11.922 mV at
x 2.64, y 1,357.02 um; VSS 12.218 mV at x 0.48, y 1,330.56 um, against
19.20 mV). The clock report fails on the same registers as sign-off::

   interface           clock      registers  worst_ns  limit_ns
   coefficient link    clk_core         142     0.283     0.500
   sample link         clk_core          98     0.629     0.500
   fetch bus           clk_core         292     0.285     0.500
   APB                 pclk              59     0.010     0.600

The stricter antenna deck of record F14 ran on F18's GDS, whose signal
wires F19 keeps. It flags three nets, each on every layer from Metal3 up,
at cumulative ratios of 200.1, 200.9 and 203.8 against 200 (at x 2,186,
291 and 2,472 um). They were left as they are.

Not done
--------

* The port skew of the sample link is not repaired (see the trials above).
* The detour stage's cell moves did not run, because F18's reroute left no
  marker, so their route has only the probe of commit 3a18038 behind it.
