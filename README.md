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

![Routed layout of run F18](runs/f18_route.png)

Routed layout of run F18, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The darkest areas are
in the band's west and in the corridor. Run F19 differs from it only in
86 supply via stacks removed at the east macro column. The placement
picture is `runs/f13_place.png`.

## Status

The RTL was frozen at commit cbbf3a1. Four changes came after the freeze.
Commit d6e51ba reads the smoother's line buffers in two cycles, commit
3e19974 adds a 25th scan chain with its ports, and commit fdd4c57 writes the
predictor's first-column registers a cycle after prediction, each for a
timing report of the runs F8 to F11. Commit a4a5396 repairs six faults of
function and crossing: a DC-direction tie is now predicted from the left
and AC predictors are rescaled with the step 2 x MQUANT + HALFQP - 1, as in
SMPTE 421M (the specification and the reference model changed with it, and
every bench case was generated again); a block's DC differential comes
from its first beat that carries a slot; the register file hands the core
`WIDTH` and `MODE` through copy registers that `presetn` does not reset; the
link input numbers the blocks itself, so a stream that breaks the framing
cannot stop the link; and the BIST grant and the SRAM fail flags cross to
`pclk` through synchronizers. The bench has a run for each of these
(`dc_tie`, `ac_rescale`, `empty_beats`, `apb_copy_reset`, `broken_framing`,
`random_stream`), each seen to fail on the RTL before the repair. No ECO
script or metal patch was made for the earlier layout: the repaired RTL
went through a new layout.

The latest full pass is run F18 with its sign-off rerun F19 (RTL of commit
a4a5396, record F18 and F19). F18 is every stage from synthesis to the
views on a fresh clone with an empty build folder, in 2.8 hours. Its
sign-off found three things: the three unread `coef_block` inputs, which
were not listed as allowed; 13 DRC markers at narrow supply via stacks,
which the grown core put under a strap's edge at the east macro column;
and the port skew of the sample link. Commit ba3c295 lists the inputs and
removes the narrow stacks in the fill stage. F19 is `make signoff` at that
commit on F18's stages to the detour, and its verdict is SIGNOFF OPEN: 27
checks pass (routing, LVS and DRC clean, slack and electrical met in every
mode and corner), and the clocks check fails only on its port-skew item of
`clk_core` at the slow corner, 0.630 ns against 0.5 ns, which stands in
`signoff/pending`. The design is therefore not signed off.

Closed (run F19 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.3%), and the power virus gives `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 18 of 20 in
  control logic; four survivors, record M2);
* the synthesized netlist holds 89,906 logic cells, under the sign-off
  ceiling of 93,000 (size check);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim);
* setup and hold in every mode (`func`, `shift`, `capture`) at the slow,
  typical and fast corners on the extracted wires: setup +0.015 ns at the
  slow corner in `func`, hold +0.019 ns at the fast corner, and recovery and
  removal (63 of 63 items);
* slew, capacitance and fanout: no miss at any corner, and every switching
  port meets a buffer;
* routing: no router marker, no short or open; LVS clean; DRC clean (F18:
  13 markers at the narrow via stacks); antenna: no net over the ratio;
* static IR drop on the power virus: 0.993% on VDD (11.9 mV at x 2.6,
  y 1,357 um) and 1.018% on VSS (12.2 mV at x 0.5, y 1,331 um) against
  1.6%, with 18 um TopMetal1 straps at a 93.37 um pitch (F2: 2.13% with 5 um
  straps);
* every global route has no overflow (F18; F7: 83 overflows);
* clock slew 111 ps at most against 150 ps; clock insertion delay 2.967 ns
  at most (limit 3.0 ns), 2.306 ns mean, on the routed slow-corner SPEF; the
  macros lead their registers by 0.306 to 1.285 ns; port skew passes at the
  typical and fast corners, in the test modes and on `pclk`;
* the `func` SDC gives the scan ports the tester budget, and constrained,
  exceptions and sdc pass on their items;
* placement, grid, macros, parasitics, corners, power and goals pass;
  power on the power virus is 141.3 mW at the typical corner;
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation, the fetch-stage check
  and the IR report pass;
* `signoff run --early` on the placed database passes in CI.

Open (each miss stands in `signoff/pending`):

* port skew of `clk_core` at the slow corner: 0.630 ns against 0.5 ns, and
  the project's clock report reads the sample link at +0.629 ns. All 120
  registers over the limit belong to the output formatter (`u_fmt`, clocked
  2.63 to 2.94 ns against a port-register mean of 2.31 ns), under one
  level-4 clock buffer in the east channel that drives 0.60 pF over
  branches up to 700 um long. Sizing that buffer up gains 0.13 ns on the
  extracted wires, not enough, and a second buffer for half its load breaks
  hold (record F18 and F19). The repair belongs in the clock-tree stage and
  needs a pass from that stage on. F17's tree read 0.282 ns;
* global placement does not repeat at a fixed thread count, so every full
  pass from an empty build is a new implementation: F15 passed on F13's
  placement, F16 and F17 left a short under a via bar, and F18 gave a clean
  route with the port-skew miss above;
* the reroute stage's global route counts none of the kept wires, and its
  congestion iterations can take nets round crowded gcells; on F14 and F16
  they lengthened 21 and 12 nets, which the detour stage routes again
  inside their ECO wire's box (records F15 to F17), so it repairs the global
  route's result and not its cause. F18 had no such net;
* the detour stage's move of cells out from under the supply via bars
  (commit 3a18038) has only run on a probe of F18's placed database, where
  the moves were legal; F18 had no marker, so its route of the moved cells'
  nets has not run;
* the reroute stage takes the congestion flag off the guides after
  antenna repair, since the router refuses flagged guides (DRT-0352); the
  router's own marker count and sign-off's routing check stand as the
  check of that route;
* the kit's extra DRC rules and density are left out, as a release of this
  size leaves them out. The stricter antenna deck, which ignores diodes
  joined only through higher metal, flags three nets on F18's GDS at
  cumulative ratios of 200.1, 200.9 and 203.8 against 200 (record F18 and
  F19; F13 to F15: two nets at 200.2 to 200.9). They were left as they are;
* the clock tree builder clusters sinks across the macro columns (record
  F8); a root for each channel's sinks (run G10) took insertion delay to
  3.046 ns and was not adopted;
* a full pass from an empty build takes about 3.4 hours (F18): 38 minutes
  to the end of the repair stage, 61 minutes of detailed route, 42 minutes
  of ECO with its antenna rounds, 17 minutes of reroute, 6 minutes of
  detour, 5 minutes to the views and about 35 minutes of sign-off and the
  project's scripts (4 threads a stage and 12 for the routers);
* OpenROAD's incremental global route stops with GRT-0183 (heap underflow)
  on a database read from disk (tool fault, record F8), so the repair stage
  routes the whole design again;
* logic of one unit in both channels of a macro column can only meet round
  the column: in F9 one smoother read net of 0.41 pF ran through the east
  lane; the placement does not see the macros as routing blockages;
* the repair stage does not repair hold after its last global route (F18:
  -0.043 ns at the fast corner after it); the routed ECO does, in `func`
  only. Every global route keeps the clock nets on Metal4 and Metal5;
* the ECO gives a resized cell its old size back when legalization moves
  it over 50 um (record F13);
* the design is 2.9 times the planned 31,000 cells (89,906 logic cells;
  3.2 times the planned 0.70 mm2 of cells at placement), so the core is
  3,267.84 x 1,633.92 um instead of the planned 2,460 x 1,230 um, and the
  logic also fills the macro channels (design review L2);
* the bench holds every window of macroblock starts to the bound of the
  interface document's Latency and rate section only in the runs that
  measure the rate (`dc_rate`, `narrow`, `power_virus`), whose pictures
  are DC-only or fully coded, so the bound's terms for inter blocks, empty
  beats ahead of a block's first slot and `ACPRED` are not exercised there;
* the scan orders are the project's own rule-defined orders, not the tables
  of SMPTE 421M.

## Targets and results

Figures come from the runs and commits named in each row; the run records in
`runs/` give the tools' own lines.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, F19 sign-off, a4a5396 |
| Bench runs | all pass | 16 of 16 items (bench check), 12 entries holding 18 tests | F19 sign-off, a4a5396 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | F19 sign-off, a4a5396 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; 4 survivors (record M2) | F19 sign-off, a4a5396 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,906 logic cells in the ORFS netlist | F19 size check, a4a5396 |
| Outline | 2:1, 54% at the floorplan | 3,267.84 x 1,633.92 um | F18, a4a5396 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | -0.334 ns, TNS -2.98 ns, wires at the slow corner's capacitance (F16: -0.155 ns) | F18 |
| Density after placement | band and corridor about 55 to 60% | band 58.3%, corridor 59.2%, channels 50.8 to 57.5%, utilization 62.3% | F18 |
| Clock insertion delay | at most 3.0 ns | 2.967 ns max, 2.306 ns mean, on the routed slow-corner SPEF (F17: 2.646 ns) | F19, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | not met: 0.630 ns in `func` at the slow corner, the sample link's registers (coefficient link 0.283 ns, fetch bus 0.285 ns, APB 0.010 ns; 0.484 and 0.390 ns at the typical and fast corners) | F19 sign-off and clock report |
| Setup and hold after the tree | met | setup -0.017 ns, hold +0.029 ns (fast) | F18 |
| Global route overflow | none, timing kept | 0 overflows at all three global routes; setup -0.056 ns and hold -0.043 ns (fast) after the repair stage (F7: 83 overflows) | F18 |
| Detailed route | no violation | 0 markers after the reroute (5 after the detailed route, 1 after the ECO) | F18 |
| Routed timing, every mode and corner | slack not negative | setup +0.015 ns (slow, `func`), hold +0.019 ns (fast), recovery and removal met | F19 sign-off |
| Electrical and clock slew | Liberty and SDC limits | no slew, capacitance or fanout miss, every port buffered, clock slew 111 ps | F19 sign-off |
| DRC, LVS, antenna | clean | DRC 0 markers (F18: 13 at the narrow via stacks), LVS clean, no antenna net over the ratio | F19 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F19 sign-off |
| Power on the power virus | measured | 141.3 mW (typical corner) | F19 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 0.993% (11.9 mV at x 2.6, y 1,357 um), VSS 1.018% (12.2 mV at x 0.5, y 1,331 um) | F19 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 982 flops at most, shift simulation of the final netlist passes | F19, ba3c295 |
| Four-state simulation | no control output unknown after reset | passes | F19 (`make signoff`), ba3c295 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F19 (`make signoff`), ba3c295 |
| Full sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN, 27 checks pass, clocks open on the port skew (F18: SIGNOFF FAIL on structure, DRC and clocks) | F19, `make signoff` at commit ba3c295 on F18's stages to the detour; F18, `make views` from an empty build at a4a5396 and `make signoff` at 535095b |

`runs/signoff.csv` holds the F19 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The commits after
ba3c295 change only records, documents and the README.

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
| `make groute grepair droute eco reroute detour fill final` | global route with the congestion by region, two rounds of timing repair on the global route's parasitics, each followed by a full global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, sizing of the failing paths' slow drivers timed on the extracted wires, repair with the other cells locked and a resized cell that legalization moves more than 50 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), the reroute of every signal net within 1 um of a marker that the ECO's router left (`flow/reroute.tcl`: a global route of those nets over the wires kept, with no capacity held back, the router bounded to iteration 10, a second route of any such net whose wire spans over five times its pins' half perimeter, inside guides over its pins' box, up to two antenna rounds, then extraction and the misses at each corner), the second route of every net that the reroute made over twice its ECO length and 100 um longer, inside guides over its ECO wire's box, of every net with a slew or capacitance miss on the reroute's extracted wires whose wire is over twice its pins' half perimeter, inside its pins' box, and of the nets at the reroute's last markers, whose cells under a supply via bar move along their row first (`flow/detour.tcl`), fill, which first removes the narrow supply via stacks where a rail ends under a strap's edge, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f18_route.png` is F18's) |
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
