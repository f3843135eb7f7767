F11 and F12: a clean routed ECO, and the predictor's first-column write
=======================================================================

Run F11 takes the RTL of commit 3e19974 and the flow of commit 369be38
(the ECO with a full global route and antenna rounds of commit 8c11255,
and the south pins kept off the supply straps of commit b443239) through
`make signoff SIGNOFF_FLAGS=--record` in F10's build folder. The
floorplan changed, so every stage after synthesis ran again. Every stage
ran on 4 threads, the routers on 12. F12 is the next pass, with the RTL
and flow changes that F10 and F11 called for; it was stopped in its
detailed route.

F11: routing, antennas, DRC and LVS pass
----------------------------------------

The ECO's own route no longer crosses the macro columns, and the south
pins no longer sit under a strap. From the ECO log (``eco.log``)::

   eco: placed 341 new and 70 resized cells, 8 reverted (194 s)
   eco: found 855 changed nets (200 s)
   eco: antenna round 1: 165 nets before, 0 router violations after (1496 s)
   eco: antenna round 2: 25 nets before, 0 router violations after (1961 s)
   eco: antenna round 3: 3 nets before, 0 router violations after (2482 s)
   eco: 0 router violations, 0 antenna nets (2490 s)

Sign-off finds no routing, antenna, DRC or LVS error. Its verdict is
FAIL only because the pending rows of those four checks now match
nothing, and sign-off asks for each such row to be removed. They were
removed after the run, so the next run judges those checks without them.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - F10
     - F11
   * - routing
     - 232 shorts, 28 spacing, 4 pin shorts
     - pass
   * - antenna
     - 168 nets (worst 259)
     - pass
   * - drc
     - 13
     - 0
   * - lvs
     - 1 short
     - pass
   * - setup, slow (ns)
     - -0.732 (363 endpoints)
     - -0.962 (285 endpoints, TNS -58.4)
   * - hold, ``func`` (ns)
     - met
     - -0.013 at the slow corner (2 endpoints)
   * - hold, ``shift`` and ``capture`` (ns)
     - -0.061
     - -0.086
   * - slew / capacitance misses, slow
     - 16 / 89
     - 25 / 79
   * - clock slew, typical
     - 194.1 ps on 3 pins
     - 286.8 ps on 3 pins
   * - static IR drop, VDD / VSS
     - 0.934% / 1.301%
     - 0.917% (11.0 mV at 372, 571 um) / 1.060% (12.7 mV at the west edge, 1.2, 1,172 um)
   * - power, typical
     - 140.1 mW
     - 140.1 mW

The other stages of F11: the first global route and the repair stage end
without overflow; the repair stage's second route gives setup -0.212 ns
(TNS -17.0) and hold -0.008 ns at the fast corner (F10: -0.400 and
-0.129); the detailed route ends with no violation and 140 antenna nets in
38 minutes; the ECO starts from setup -1.140 ns and hold -0.138 ns on the
routed wires and ends at -0.962 and +0.022 ns (fast), -0.013 ns (slow).
The project's clock report on ``6_final.odb`` with the slow SPEF gives
2.692 ns of insertion delay at most (limit 3.0), port-register skew of
0.256 ns (coefficient link), 0.106 (sample link), 0.312 (fetch bus) and
0.011 (APB), and macro leads of 0.282 to 0.995 ns. The shift simulation
passes through all 25 chains of the final netlist; the floorplan check,
the four-state simulation, the fetch-stage check and the IR report pass.

What F11 leaves
---------------

Setup. Two families make 240 of the 285 misses. The worst path runs from
``u_pred.fetch_select_q[1]`` through five placement buffers
(``sg13g2_buf_1``, driving 82 to 308 fF) to the four-way select of the
above-row SRAMs' read data, 2.0 ns in a ``nand2_1`` driving 265 fF
alone. The ECO's sizing pass left these buffers at their smallest size;
why it did was not found. The second family is F10's:
225 endpoints from the predictor's row counter to ``u_pred.column_q``
(worst -0.522 ns), where lane 0 fans out to 336 register bits after the
left predictor's add.

Hold. The chain head of ``scan_in[1]`` misses by 0.086 ns in ``shift`` and
``capture`` at every corner. The scan inputs' budget is taken at the port
registers' clock, and the chain head sits on a gated branch clocked about
0.25 ns later; the repair stage's margin of 0.03 ns is gone after routing.

Electrical. The 79 capacitance and 25 slew misses are on routed nets that
the ECO's ``repair_design`` judged on Steiner estimates and found within
the limits (the worst, ``place52022/X``, 459.1 fF against 300).

Clock slew. In F10 one register of the three stands on a level net of the
tree (``clknet_8_164__leaf_clock_trunk_060822``) beside four leaf buffers,
650 um from its driver: the tree builder's clustering across the macro
columns. F11's three pins were not traced.

F12: the changes that follow
----------------------------

* Commit fdd4c57 writes the predictor's first-column registers from lane
  0's pipeline register, one cycle after prediction, and counts a block
  finished one cycle later, so that the rescaling of the next macroblock's
  left neighbours reads only landed values. An assertion in the RTL holds
  that no row reads an entry whose write is pending. It was seen to fail
  once: with the pipeline's select shifted by one entry
  (``p_left_select_q <= x_left_select_q << 1`` in a scratch copy), the
  ``narrow`` bench run stopped with
  ``Assertion failed in irec_tb.dut.u_pred`` at 583 ns. The first version
  of the assertion also fired while the row stage held the end-of-picture
  token, whose row fields are stale; it now ignores that token. On the new
  RTL the bench passes all 16 runs (``bench_mb_cycles`` 192), coverage is
  99.38% of lines and 98.14% of branches, and the mutant check catches 28
  of 30 and 19 of 20, with the same three survivors as record M1.
* The same commit gives the ECO's ``repair_design`` margins of 20% on slew
  and 30% on capacitance, for the misses above.
* Commit aff0d43 puts an ``sg13g2_dlygate4sd3_1`` between each chain's
  input buffer and its first flop, beside the flop. The repair stage's
  test-mode hold repair then sees it. On F11's placed database the scan
  stage stitched 25 chains through the new cells and the shift simulation
  of that ``3_scan.v`` passed all 25 chains.
* Commit 122e9ef lets the constraint check trace chain heads through those
  cells: without it the clock-tree stage of F12 stopped on the 25 head SCD
  pins as unconstrained endpoints, which the functional SDC cuts on
  purpose.

None of these has been through a full pass. F12 was restarted from the
floorplan at commit 122e9ef and was stopped in its detailed route. Its stages up to the repair stage, against F11's:

.. list-table::
   :header-rows: 1

   * - Stage
     - F11 (369be38)
     - F12 (122e9ef)
   * - placement, setup / hold fast (ns)
     - +0.074 / -0.298
     - -0.479 / -0.298
   * - clock tree, setup / hold fast (ns)
     - +0.008 / +0.026
     - +0.010 / +0.030
   * - first global route, setup (ns)
     - -0.936 (TNS -291.4)
     - -0.990 (TNS -112.3)
   * - repair stage, setup (ns)
     - -0.212 (TNS -17.0)
     - -0.648 (TNS -1.9)
   * - repair stage, hold fast / slow (ns)
     - -0.008 / +0.021
     - -0.018 / -0.024
   * - repair stage, test-mode hold fast (ns)
     - +0.030
     - +0.030
   * - overflow after the repair stage
     - 0
     - 0

The placed worst path of F12 runs from ``u_xform.transpose_full`` through
the predictor's stall to the enables of its pipeline registers
(``u_pred.ram_column_q[1]``, -0.479 ns); the new registers add 29 loads to
that stall, and the clock-tree stage's repair closed it (+0.010 ns). After
the repair stage, total negative slack fell from -17.0 to -1.9 ns, and the
``column_q`` family is gone from the worst paths, but the worst path is
worse: ``u_pred.load_low_q[2]`` to ``u_coef_in.coef_ready``, where an
``inv_1`` drives 263 fF (1.14 ns) and a ``nand4_1`` takes 1.70 ns. As with
F11's worst path, timing repair left a minimum-size cell on a long wire.

Not run
-------

The kit's extra DRC rules and density were not checked, as in F10. The
stricter antenna deck was not run. F12 has no routed figures and no
sign-off.
