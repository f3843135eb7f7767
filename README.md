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

![Routed layout of run F17](runs/f17_route.png)

Routed layout of run F17, drawn from its GDS (Metal2 blue, Metal3 green,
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

The latest full passes are runs F16 and F17 (RTL of commit fdd4c57,
record F16 and F17). F16 is `make signoff` on a fresh clone at commit
ff2cc15 with an empty build folder, so every stage ran again, from
synthesis to the views in 3.7 hours and the sign-off with the project's
scripts in 0.6 hours. Its verdict is SIGNOFF FAIL on routing and LVS (one
short to VSS) and on electrical (two pins at 3.33 ns of slew against
2.507 ns, one register output at 300.5 fF against 300 fF). F17 is `make
signoff` at commit e29f299 in the same build folder. That commit changes
only the detour stage, so the stages up to the reroute were kept from F16,
and the detour and every stage after it ran again. The slew miss is gone,
and F17's verdict is SIGNOFF FAIL on routing and LVS (the same short),
electrical (the same 300.5 fF pin) and slack (setup -0.004 ns at the slow
corner on 2 endpoints). The design is therefore not signed off, and each
miss stands in `signoff/pending` with its figure.

Run F15 gave SIGNOFF PASS with the flow of commit d38bee1 on F13's
placement (records F13 to F15). Global placement does not repeat at a
fixed thread count, so F16 placed and routed differently from F13, and the
same flow left the misses above on it.

F13's changes answer F11's misses (setup -0.962 ns, 25 slew and 79
capacitance misses, 3 clock pins over the slew limit): every repair
before routing aims 60% under the kit's slew limit and 40% under its
capacitance limit, every stage times the wires at the corners'
capacitance, the repair stage repairs twice on fresh global routes, the
clock-tree stage moves registers off the tree's branch nets, and the ECO
sizes the failing paths' slow drivers on the extracted wires. The figures
below are F17's unless a row names another run.

Closed (run F17 unless named):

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
* hold in every mode (`func`, `shift`, `capture`) at the slow, typical and
  fast corners on the extracted wires: +0.031 ns at the fast corner, setup
  in the test modes and at the typical and fast corners, and recovery and
  removal (62 of the slack check's 63 items pass);
* slew and fanout: no miss at any corner (F16: 2 pins at 3.33 ns against
  2.507 ns), and every switching port meets a buffer;
* clocks: clock slew 73.6 ps at most against 150 ps (F11: 286.8 ps on
  3 pins), and the port-skew items pass;
* antenna: no net over the ratio; DRC: no marker;
* static IR drop on the power virus: 0.921% on VDD (11.1 mV at x 1.2,
  y 1,236 um) and 0.991% on VSS (11.9 mV at x 915, y 559 um) against
  1.6%, with 18 um TopMetal1 straps at a 93.15 um pitch (F2: 2.13% with 5 um
  straps);
* every global route has no overflow (F16; F7: 83 overflows);
* the `func` SDC gives the scan ports the tester budget, and constrained
  and exceptions pass on their items;
* every clock buffer drives at most eight pins;
* the SRAMs of each back-to-back pair stand one row apart (design review
  L1);
* placement, grid, macros, parasitics, corners, power, SDC and goals pass;
  power on the power virus is 141.1 mW at the typical corner;
* the clock tree gives 2.646 ns of insertion delay at most (limit 3.0
  ns) and 0.244 ns of skew at the port registers of one interface at
  most (sign-off's port-skew item, over all 639 port registers of
  `clk_core`, reads 0.282 ns against 0.5 ns), and leads the macros by
  0.333 to 0.950 ns (the project's clock report on `6_final.odb` with the routed
  slow-corner SPEF);
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation, the fetch-stage check
  and the IR report pass;
* `signoff run --early` on the placed database passes in CI.

Open (each sign-off miss stands in `signoff/pending`):

* routing and LVS: one short between VSS and `_023857_`, a 9 um net
  between an AND2 input under a VSS rail and an AOI22 output above it.
  Both pins lie under the bar of stacked vias from that rail to a
  TopMetal1 strap (x 513.4 to 517.8 um), and every stage's router crossed
  the rail through the bar (F16 on Metal4, F17 on Metal2 after a second
  route in the pins' box and 20 um). The cause is placement, which puts
  pins under the via bars; F13's one short (to VDD, x 493 um) sat at such
  a bar too;
* electrical: one smoother register output
  (`u_overlap.g_partial[0].value[30]$_DFF_P_/Q`) at 300.5 fF against
  300 fF at the slow corner, in every mode (F16 and F17). The flow's own
  extraction reads it under the limit, and the ECO sizes drivers for
  setup only, not for electrical misses on the extracted wires;
* setup: -0.004 ns at the slow corner in `func` on 2 endpoints
  (`u_overlap.beat_valid` to a clock gate of the smoother, TNS
  -0.0075 ns), after F17's detour stage routed 14 nets again (F16:
  +0.011 ns);
* global placement does not repeat at a fixed thread count: F16's first
  iteration already differs from F13's on the same netlist, so a full
  pass from an empty build is a new implementation, and F15's SIGNOFF PASS
  on F13's placement was not repeated by F16 with the same flow;
* the reroute stage's global route counts none of the kept wires, and its
  congestion iterations take nets round a few crowded gcells beside the
  supply via stacks; on F14 21 nets and on F16 12 nets came out over twice
  their ECO length (F16: one register output 1,379 um against 298 um,
  setup -0.485 ns). The detour stage routes those nets again inside their
  ECO wire's box (records F15, F16 and F17), so it repairs the global
  route's result and not its cause;
* the reroute stage takes the congestion flag off the guides after
  antenna repair, since the router refuses flagged guides (DRT-0352); the
  router's own marker count and sign-off's routing check stand as the
  check of that route;
* the kit's extra DRC rules and density are left out, as a release of this
  size leaves them out. The stricter antenna deck, which ignores diodes
  joined only through higher metal, flags two nets at cumulative ratios
  of 200.2 to 200.9 against 200 on F13's and F14's GDS (record F14); they
  were left as they are, and F15's GDS gives the same two nets at the
  same ratios (record F15). The deck was not run on F16's or F17's GDS;
* the clock tree builder clusters sinks across the macro columns (record
  F8); a root for each channel's sinks (run G10) took insertion delay to
  3.046 ns and was not adopted;
* a full pass from an empty build takes about 4.3 hours (F16): 30
  minutes to the end of the repair stage, 34 minutes of detailed route,
  109 minutes of ECO with its antenna rounds, 15 minutes of reroute, 27
  minutes of detour, 6 minutes to the views and about 35 minutes of sign-off and
  the project's scripts (4 threads a stage and 12 for the routers; F13
  took about 5.3 hours with its reroute and detour);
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
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, F17 sign-off, fdd4c57 |
| Bench runs | all pass | 16 of 16 items (bench check) | F17 sign-off, fdd4c57 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | F17 sign-off, fdd4c57 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | F13 sign-off, fdd4c57 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 90,005 logic cells in the ORFS netlist | F17 size check, fdd4c57 |
| Outline | 2:1, 54% at the floorplan | 3,260.16 x 1,630.08 um, 54.0% | F13, 0e53d4e |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | -0.155 ns, TNS -0.7 ns, wires at the slow corner's capacitance (F13: -0.121 ns; F11: +0.074 ns at nominal) | F16, d38bee1 |
| Density after placement | band and corridor about 55 to 60% | band 58.3%, corridor 59.1%, channels 51.3 to 57.6%, utilization 62.3% | F16, d38bee1 |
| Clock insertion delay | at most 3.0 ns | 2.646 ns max, 2.284 ns mean, on the routed slow-corner SPEF (F15: 2.606 ns) | F17, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.244 ns (coefficient link), on the routed slow-corner SPEF | F17, clock report on `6_final.odb` |
| Setup and hold after the tree | met | setup -0.012 ns, hold +0.030 ns (fast) (F13: 0.000 ns, +0.030 ns) | F16, d38bee1 |
| Global route overflow | none, timing kept | 0 overflows at all three global routes; setup +0.023 ns and hold -0.003 ns (fast) after the repair stage (F13: -0.141 ns and +0.007 ns; F7: 83 overflows, setup -1.807 ns) | F16, d38bee1 |
| Detailed route | no violation | not met: F17: 2 router markers (1 short to VSS) after the detour stage, 0 antenna nets; F16: the detailed route left 1 marker, the ECO 15, the reroute and the detour 1 each, and that one is the same short throughout; F15: 0 markers (on F13's placement) | F17, e29f299; F16, d38bee1 |
| Routed timing, every mode and corner | slack not negative | not met: setup -0.004 ns (slow, `func`, 2 endpoints, TNS -0.0075 ns; F16 +0.011 ns; F15 +0.013 ns), hold +0.031 ns (fast), recovery met | F17 sign-off |
| Electrical and clock slew | Liberty and SDC limits | not met: one register output at 300.5 fF against 300 fF at the slow corner (F16 and F17); no slew or fanout miss (F16: 2 pins at 3.33 ns against 2.507 ns), every port buffered, clock slew 73.6 ps | F17 sign-off |
| DRC, LVS, antenna | clean | DRC 0 markers and no antenna net over the ratio; LVS not met: one short of `_023857_` to VSS (F16 and F17; F15 clean) | F17 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F17 sign-off |
| Power on the power virus | measured | 141.1 mW (typical corner) | F17 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 0.921% (11.1 mV at x 1.2, y 1,236 um), VSS 0.991% (11.9 mV at x 915, y 559 um) | F17 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 982 flops at most, shift simulation of the final netlist passes | F17, e29f299 |
| Four-state simulation | no control output unknown after reset | passes | F17 (`make signoff`), e29f299 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F17 (`make signoff`), e29f299 |
| Full sign-off | SIGNOFF PASS | not met: SIGNOFF FAIL on routing, lvs, electrical and slack (F16: routing, lvs and electrical; F15: SIGNOFF PASS on F13's placement) | F17, `make signoff` at commit e29f299 on F16's stages to the reroute; F16, `make signoff` at commit ff2cc15 from an empty build |

`runs/signoff.csv` holds the F17 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The commits after
e29f299 change only records, the README and `signoff/pending`.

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
| `make groute grepair droute eco reroute detour fill final` | global route with the congestion by region, two rounds of timing repair on the global route's parasitics, each followed by a full global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, sizing of the failing paths' slow drivers timed on the extracted wires, repair with the other cells locked and a resized cell that legalization moves more than 50 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), the reroute of every signal net within 1 um of a marker that the ECO's router left (`flow/reroute.tcl`: a global route of those nets over the wires kept, with no capacity held back, the router bounded to iteration 10, a second route of any such net whose wire spans over five times its pins' half perimeter, inside guides over its pins' box, up to two antenna rounds, then extraction and the misses at each corner), the second route of every net that the reroute made over twice its ECO length and 100 um longer, inside guides over its ECO wire's box, of every net with a slew or capacitance miss on the reroute's extracted wires whose wire is over twice its pins' half perimeter, inside its pins' box, and of the nets at the reroute's last markers (`flow/detour.tcl`), fill, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f17_route.png` is F17's) |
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
