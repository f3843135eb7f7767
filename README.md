# IREC

IREC is the interlaced intra reconstruction unit of a VC-1 Advanced Profile
decoder for two-program 1080i broadcast. It takes run-level decoded
coefficients of interlaced frame pictures, two per cycle on a valid/ready
link, and gives motion compensation reconstructed intra pixels and inter
residuals, eight 10-bit samples and a line tag per cycle. Inside are an
inverse-scan buffer, an AC/DC predictor with quantizer rescaling, a
row-column inverse transform for 8x8, 8x4, 4x8 and 4x4 blocks, an overlap
smoother and an output formatter, with ten 256x64 SRAMs for the above-row
prediction data and the held bottom lines. An APB3 port on its own clock sets
the picture width and modes and runs the memory BIST. The memory controller's
128-bit reference-fetch bus crosses the block through two register stages.

The block is built in IHP SG13G2 at 133 MHz as one flat level, `irec`.

![Routed layout of run F15](runs/f15_route.png)

Routed layout of run F15, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The darkest area is in
the band's west. The placement picture is
`runs/f13_place.png`.

## Status

The RTL was frozen at commit cbbf3a1. Three changes came after the freeze,
each with the report that called for it: commit d6e51ba reads the
smoother's line buffers in two cycles (after global route, 258 of the 514
setup misses of run F8 and the worst path of every F9 report were that
read), commit 3e19974 adds a 25th scan chain with its ports, because the
new read's 662 flops would put 1,023 flops on each of 23 chains, and
commit fdd4c57 writes the predictor's first-column registers a cycle after
prediction (F10: 318 of 363 setup misses, F11: 225 of 285, end at
`u_pred.column_q`). The bench, coverage and mutant checks pass on each.

The latest full pass is run F15 (RTL of commit fdd4c57, flow of commit
d38bee1; record F15). Its verdict is SIGNOFF PASS: `make signoff` ran the
full `signoff run` in every mode (`func`, `shift`, `capture`) at the slow,
typical and fast corners and the project's own scripts, and all of them
pass, so the design is signed off with F15. Setup is met by +0.013 ns at the slow corner in `func` and hold by
+0.029 ns at the fast corner. F15 kept F13's stages up to the ECO (flow
of commit 0e53d4e, record F13) and F14's reroute of the ECO's last
router markers (flow of commit 2c5894c, record F14), whose inputs had
not changed, and added a second route of the 21 nets that the reroute
had made over twice as long. F14's one miss, a register output at
311 fF against the kit's 300 fF, is gone (worst pin 285.5 fF).
`signoff/pending` is empty. A full pass from an empty build has not run
since F13, so the stages from synthesis to the ECO rest on F13's run.

F13's changes answer F11's misses (setup -0.962 ns, 25 slew and 79
capacitance misses, 3 clock pins over the slew limit): every repair
before routing aims 60% under the kit's slew limit and 40% under its
capacitance limit, every stage times the wires at the corners'
capacitance, the repair stage repairs twice on fresh global routes, the
clock-tree stage moves registers off the tree's branch nets, and the ECO
sizes the failing paths' slow drivers on the extracted wires. The figures
below are F15's, which keeps F13's stages up to the ECO, unless a row
names another run.

Closed (run F15 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.1%), in CI since the RTL freeze, and the power virus gives
  `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic, three survivors analysed as equivalent, record M1);
* the synthesized netlist holds 90,005 logic cells, under the sign-off
  ceiling of 93,000 (size check);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim);
* setup and hold in every mode (`func`, `shift`, `capture`) at the slow,
  typical and fast corners on the extracted wires: setup +0.013 ns (slow,
  `func`; F13 +0.010 ns), hold +0.029 ns (fast), recovery and removal met (F11: setup
  -0.962 ns, hold -0.013 ns in `func` and -0.086 ns in the test modes);
* full sign-off: SIGNOFF PASS, 29 checks passed (F14: electrical failed
  on one pin at 311 fF);
* electrical: no slew, capacitance or fanout miss at any corner, worst
  capacitance 285.5 fF against 300 fF, and every switching port meets a
  buffer (F14: 1 capacitance miss; F11: 25 slew and 79 capacitance
  misses);
* clocks: clock slew 87.7 ps at most against 150 ps (F11: 286.8 ps on 3
  pins), and the port-skew items pass;
* routing and LVS: no short or open (F13: one short to VDD, removed by
  F14's reroute stage); antenna: no net over the ratio; DRC: no marker;
* static IR drop on the power virus: 0.929% on VDD (11.2 mV) and 1.023% on
  VSS (12.3 mV) against 1.6%, with 18 um TopMetal1 straps at a 93.15 um
  pitch (F2: 2.13% with 5 um straps);
* every global route has no overflow (F7: 83 overflows);
* the `func` SDC gives the scan ports the tester budget, and constrained
  and exceptions pass on their items;
* every clock buffer drives at most eight pins;
* the SRAMs of each back-to-back pair stand one row apart (design review
  L1);
* placement, grid, macros, parasitics, corners, power, SDC and goals pass;
  power on the power virus is 141.0 mW at the typical corner;
* the clock tree gives 2.606 ns of insertion delay at most (limit 3.0 ns)
  and 0.250 ns of skew at the port registers of one interface at most
  (sign-off's port-skew item, over all 639 port registers of `clk_core`,
  reads 0.262 ns against 0.5 ns), and leads the macros
  by 0.242 to 0.876 ns (the project's clock report on `6_final.odb` with
  the routed slow-corner SPEF);
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation, the fetch-stage check
  and the IR report pass;
* `signoff run --early` on the placed database passes in CI.

Open (nothing stands in `signoff/pending`; these are listed weaknesses):

* the reroute stage's global route counts none of the kept wires, and its
  congestion iterations take nets round a few crowded gcells beside the
  supply via stacks; on F14 21 nets came out over twice their ECO length
  (one register output 1,249 um against 295 um, over the capacitance
  limit). The detour stage routes those nets again inside their ECO
  wire's box (record F15), so it repairs the global route's result and
  not its cause. The worst capacitance is 285.5 fF against 300 fF;
* F15's SIGNOFF PASS rests on stages that `make signoff` kept because
  their inputs' content had not changed: synthesis to the ECO from F13 and
  the reroute from F14. No run from an empty build has given it;
* the reroute stage takes the congestion flag off the guides after
  antenna repair, since the router refuses flagged guides (DRT-0352); the
  router's own marker count and sign-off's routing check stand as the
  check of that route;
* the kit's extra DRC rules and density are left out, as a release of this
  size leaves them out. The stricter antenna deck, which ignores diodes
  joined only through higher metal, flags two nets at cumulative ratios
  of 200.2 to 200.9 against 200 on F13's and F14's GDS (record F14); they
  were left as they are, and F15's GDS gives the same two nets at the
  same ratios (record F15);
* the clock tree builder clusters sinks across the macro columns (record
  F8); a root for each channel's sinks (run G10) took insertion delay to
  3.046 ns and was not adopted;
* a full pass from an empty build takes about 5.3 hours: 40 minutes to
  the end of the repair stage, 73 minutes of detailed route, 91 minutes of
  ECO with its antenna rounds (F13), 39 minutes of reroute (F14), 46
  minutes of detour and 6 minutes to the views (F15), and about 35
  minutes of sign-off and the project's scripts (4 threads a stage and 12 for the routers; F11 took 2.9 hours,
  with a router that converged);
* OpenROAD's incremental global route stops with GRT-0183 (heap underflow)
  on a database read from disk (tool fault, record F8). In one session with
  the first route (G12) it runs, but the nets it adds detour as much as a
  full second route's do, so the repair stage routes the whole design
  again;
* logic of one unit in both channels of a macro column can only meet round
  the column: in F9 one smoother read net of 0.41 pF ran through the east
  lane; the placement does not see the macros as routing blockages;
* every stage now estimates wires at the corners' capacitance (commit
  49d7779); F6 had tried this alone and its global route was far worse,
  while F13, with the tighter repair targets, kept both global routes free
  of overflow;
* the repair stage does not repair hold after its last global route (F13:
  +0.007 ns at the fast corner after it, F11: -0.008 ns); the routed ECO
  does, in `func` only. Every global route keeps the clock nets on Metal4
  and Metal5 (commits 97f2b68 and 74ac779), since the routes had detoured
  them (F8: hold -3.111 ns, F9: a launch clock 1.55 ns late);
* the ECO gives a resized cell its old size back when legalization moves
  it over 50 um; on F12's route this undid the fix of what was probably
  the worst path's driver (record F13);
* a second ECO round on the first one's extraction was written (commit
  37b6d54) and taken out again before it ran (commit 0e53d4e), because
  each of F13's bounded ECO router runs took 16 to 36 minutes;
* the design is 2.9 times the planned 31,000 cells (3.2 times the planned
  0.70 mm2 of cells at placement, 2.25 mm2 in F10), so the core is 3,260 x
  1,630 um instead of the planned 2,460 x 1,230 um, and the logic also
  fills the macro channels (design review L2);
* the scan orders are the project's own rule-defined orders, not the tables
  of SMPTE 421M.

## Targets and results

Figures come from the runs and commits named in each row; the run records in
`runs/` give the tools' own lines.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, F15 sign-off, fdd4c57 |
| Bench runs | all pass | 16 of 16 items (bench check) | F15 sign-off, fdd4c57 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | F13 sign-off, fdd4c57 (F15's coverage check passes) |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | F13 sign-off, fdd4c57 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 90,005 logic cells in the ORFS netlist | F13 size check, fdd4c57 |
| Outline | 2:1, 54% at the floorplan | 3,260.16 x 1,630.08 um, 54.0% | F13, 0e53d4e |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | -0.121 ns, TNS -0.7 ns, wires at the slow corner's capacitance (F11: +0.074 ns at nominal) | F13, 0e53d4e |
| Density after placement | band and corridor about 55 to 60% | band 58.4%, corridor 59.0%, channels 51.5 to 57.6%, utilization 62.3% | F13, 0e53d4e |
| Clock insertion delay | at most 3.0 ns | 2.606 ns max, 2.269 ns mean, on the routed slow-corner SPEF | F15, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.250 ns (coefficient link), on the routed slow-corner SPEF | F15, clock report on `6_final.odb` |
| Setup and hold after the tree | met | setup 0.000 ns, hold +0.030 ns (fast) | F13, 0e53d4e |
| Global route overflow | none, timing kept | 0 overflows at all three global routes; setup -0.141 ns (TNS -0.6) and hold +0.007 ns (fast) after the repair stage (F11: -0.212 ns, TNS -17.0; F7: 83 overflows, setup -1.807 ns) | F13, 0e53d4e |
| Detailed route | no violation | F15: 0 router violations and 0 antenna nets after the detour stage, and sign-off's routing check passes; F14: the same after the reroute stage; F13: 56 router violations after the detailed route, 45 after the ECO (39 shorts and 6 spacing errors on Metal2, at x 487 to 517 um, y 1,317 to 1,373 um and x 609 um, y 1,466 um), of which sign-off's routing check finds 1 short | F15, d38bee1; F14, 2c5894c; F13, 0e53d4e |
| Routed timing, every mode and corner | slack not negative | met: setup +0.013 ns (slow, `func`; F13 +0.010 ns, -0.314 ns before F13's ECO), recovery met, hold +0.029 ns (fast) in every mode (F11: setup -0.962 ns) | F15 sign-off |
| Electrical and clock slew | Liberty and SDC limits | met: no slew, capacitance or fanout miss, worst capacitance 285.5 fF against 300 fF at the slow corner, every port buffered, clock slew within its limit (F14: 1 pin at 311 fF, a register output detoured by the reroute; F11: 25 slew and 79 capacitance misses) | F15 sign-off |
| DRC, LVS, antenna | clean | met: 0 DRC markers, no antenna net over the ratio, LVS clean (F13: 1 short) | F15 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F15 sign-off |
| Power on the power virus | measured | 141.0 mW (typical corner) | F15 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 0.929% (11.2 mV at x 0.2, y 1,312 um), VSS 1.023% (12.3 mV at x 2.2, y 1,315 um) | F15 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 982 flops at most, shift simulation of the final netlist passes | F15, d38bee1 |
| Four-state simulation | no control output unknown after reset | passes | F13 (`make signoff`), 0e53d4e |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F13 (`make signoff`), 0e53d4e |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass, none fails (F14: electrical failed on one pin at 311 fF; F13: routing and lvs failed on one short) | F15, `make signoff` at commit d38bee1 (RTL of fdd4c57), stages to the reroute kept from F13 and F14 |

`runs/signoff.csv` holds the F15 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The commits after
d38bee1 change only records, the README and `signoff/pending`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` on lock, design, bench and coverage, then the mutants |
| `make model` | the reference model's own checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`check-floorplan-bad` shows it failing on a moved macro, a pin on the wrong edge and an overfull channel) |
| `make four-state` | Icarus simulation from unknown flip-flops: no control output unknown after reset (`four-state-bad` shows it failing) |
| `make fetch-stages` | traces every fetch bus bit through exactly two unreset, ungated stages (`fetch-stages-bad` shows it failing) |
| `make scan scan-sim` | stitches the 25 scan chains by location, with a buffer at each chain port and a delay cell at each chain head, and shifts patterns through each of them in simulation |
| `make cts clock-report` | builds the clock tree and measures insertion delay, port-register skew and the macros' lead on placement estimates (`clock-report-bad` shows it failing on a late register); `make signoff` measures the final database on its slow-corner SPEF |
| `make groute grepair droute eco reroute detour fill final` | global route with the congestion by region, two rounds of timing repair on the global route's parasitics, each followed by a full global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, sizing of the failing paths' slow drivers timed on the extracted wires, repair with the other cells locked and a resized cell that legalization moves more than 50 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), the reroute of every signal net within 1 um of a marker that the ECO's router left (`flow/reroute.tcl`: a global route of those nets over the wires kept, with no capacity held back, the router bounded to iteration 10, a second route of any such net whose wire spans over five times its pins' half perimeter, inside guides over its pins' box, up to two antenna rounds, then extraction and the misses at each corner), the second route of every net that the reroute made over twice its ECO length and 100 um longer, inside guides over its ECO wire's box (`flow/detour.tcl`), fill, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f15_route.png` is F15's) |
| `make views` | the hand-off views: abstract LEF, Liberty and SPEF for each corner, netlist and SDCs in `build/flow/views/` |
| `make signoff` | every stage from a clean checkout, then the full `signoff run` and the project's own scripts; it takes hours and stays outside CI (`SIGNOFF_FLAGS=--record` keeps the run's figures in `runs/signoff.csv`) |
| `make ir-report-bad` | shows the IR report failing on damaged drop files |
| `.ci/run` | what CI runs: `make test`, then `make ci-flow` (the flow through placement and its checks) |

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design: units, reconstruction arithmetic, memories, clocks, floorplan, power grid, budgets |
| `doc/interface.rst` | ports, header, tags, output order, registers, resets, BIST and the outcome wherever requests meet |
| `doc/integration.rst` | notes for chip integration |
| `doc/design_review.rst` | findings of the plan reviews and the runs that cover them |
| `runs/` | the table of runs and a record of each run that decided something |
