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

![Routed layout of run F20](runs/f20_route.png)

Routed layout of run F20, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The darkest areas are
in the band's west and in the corridor. F20 keeps F18's placement
(`runs/f18_route.png`). The placement picture is `runs/f13_place.png`.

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

The latest pass from an empty build is run F18 with its sign-off rerun F19
(RTL of commit a4a5396, record F18 and F19). F18 is every stage from synthesis to the
views on a fresh clone with an empty build folder, in 2.8 hours. Its
sign-off found three things: the three unread `coef_block` inputs, which
were not listed as allowed; 13 DRC markers at narrow supply via stacks,
which the grown core put under a strap's edge at the east macro column;
and the port skew of the sample link. Commit ba3c295 lists the inputs and
removes the narrow stacks in the fill stage. F19 is `make signoff` at that
commit on F18's stages to the detour, and its verdict is SIGNOFF OPEN: 27
checks pass (routing, LVS and DRC clean, slack and electrical met in every
mode and corner), and the clocks check fails only on its port-skew item of
`clk_core` at the slow corner, 0.630 ns against 0.5 ns.

The latest pass is run F20 with its sign-off F21 (RTL of commit a4a5396,
record F20 and F21).
Commit da0e971 hangs the registers on the paths of every `clk_core` port on
branches of their own, delayed to the clock's mean arrival, and F20 ran
every stage from the clock tree on in F18's build folder (synthesis to the
scan chains kept). F21 is `make signoff` at commit 187dc2f, and its verdict
is SIGNOFF OPEN: 27 checks pass, the port skew among them (0.176 ns at the
slow corner), and slack fails only on setup in `func` at the slow corner,
-0.286 ns on seven predictor endpoints, which stands in `signoff/pending`.
The ECO's slew and capacitance repair caused that miss (two sg13g2_buf_1
fanout buffers on a path that had +0.88 ns before it), and a second ECO
round is not yet part of the flow. F19's database has setup and hold met
with the port skew open, F21's the reverse, so the design is not signed off.

Closed (run F21 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.3%), and the power virus gives `bench_mb_cycles` of 192; the bench
  holds every window of macroblock starts in its rate runs to the bound of
  the interface document's Latency and rate section;
* the mutant check passes its bars (28 of 30 over all modules, 18 of 20 in
  control logic; four survivors, record M2);
* the synthesized netlist holds 89,906 logic cells, under the sign-off
  ceiling of 93,000 (size check);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim);
* hold in every mode (`func`, `shift`, `capture`) at the slow, typical and
  fast corners on the extracted wires (+0.016 ns at the slow corner, +0.025
  ns at the fast corner), setup in the test modes and at the typical and
  fast corners, recovery and removal (62 of 63 items); setup in `func` at
  the slow corner was met by F19 (+0.015 ns) and is open in F21;
* slew, capacitance and fanout: no miss at any corner, and every switching
  port meets a buffer;
* routing: no router marker, no short or open; LVS clean; DRC clean (F18:
  13 markers at the narrow via stacks); antenna: no net over the ratio;
* static IR drop on the power virus: 1.014% on VDD (12.2 mV at x 3.6,
  y 1,372 um) and 1.045% on VSS (12.5 mV at x 0.2, y 1,353 um) against
  1.6%, with 18 um TopMetal1 straps at a 93.37 um pitch (F2: 2.13% with 5 um
  straps);
* every global route has no overflow (F20; F7: 83 overflows);
* port skew at every corner and mode: `clk_core` 0.176, 0.098 and 0.047 ns
  at the slow, typical and fast corners against 0.5 ns (F19: 0.630 ns at
  the slow corner), and the project's clock report reads the coefficient
  link 0.112 ns, the sample link 0.176 ns and the fetch bus 0.045 ns from
  the register mean;
* clock slew 90 ps at most against 150 ps; clock insertion delay 2.814 ns
  at most (limit 3.0 ns), 2.359 ns mean, on the routed slow-corner SPEF
  (F19: 2.967 ns); the macros lead their registers by 0.232 to 0.953 ns;
* the `func` SDC gives the scan ports the tester budget, and constrained,
  exceptions and sdc pass on their items;
* placement, grid, macros, parasitics, corners, power and goals pass;
  power on the power virus is 143.1 mW at the typical corner;
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation, the fetch-stage check
  and the IR report pass;
* `signoff run --early` on the placed database passes in CI.

Open (each miss stands in `signoff/pending`):

* setup in `func` at the slow corner: -0.286 ns (TNS -1.438 ns, seven
  endpoints, the predictor's neighbor selects). The new tree gives that
  path 0.3 ns of negative skew, and the ECO's slew and capacitance repair
  split one of its nets with two sg13g2_buf_1 fanout buffers (1.07 and
  0.54 ns), judged on Steiner estimates that read +0.023 ns. A trial of a
  second ECO round on F20's extracted wires sized two cells to +0.012 ns,
  but it was stopped before its route (record F20 and F21). The ECO runs
  once in the flow, so nothing repairs what its own route costs;
* global placement does not repeat at a fixed thread count, so every full
  pass from an empty build is a new implementation: F15 passed on F13's
  placement, F16 and F17 left a short under a via bar, and F18 gave a clean
  route with the port-skew miss above;
* the reroute stage's global route counts none of the kept wires, and its
  congestion iterations can take nets round crowded gcells; on F14 and F16
  they lengthened 21 and 12 nets, which the detour stage routes again
  inside their ECO wire's box (records F15 to F17), so it repairs the global
  route's result and not its cause. F18 and F20 had no such net;
* the detour stage's move of cells out from under the supply via bars
  (commit 3a18038) has only run on a probe of F18's placed database, where
  the moves were legal; F18 and F20 had no marker, so its route of the moved
  cells' nets has not run;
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
* a full pass from an empty build takes about 3.4 hours (F18; F20 took 3.5
  hours from the clock tree on, sharing the machine): 38 minutes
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
* the repair stage does not repair hold after its last global route (F20:
  -0.130 ns at the fast corner after it); the routed ECO does, in `func`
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
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, F21 sign-off, a4a5396 |
| Bench runs | all pass | 16 of 16 items (bench check), 12 entries holding 18 tests, the rate runs' window check included | F21 sign-off, bench of commit 187dc2f, RTL a4a5396 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.3% of branches | F21 sign-off, a4a5396 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20; 4 survivors (record M2) | F21 sign-off, a4a5396 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,906 logic cells in the ORFS netlist | F21 size check, a4a5396 |
| Outline | 2:1, 54% at the floorplan | 3,267.84 x 1,633.92 um | F18 (kept by F20), a4a5396 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | -0.334 ns, TNS -2.98 ns, wires at the slow corner's capacitance (F16: -0.155 ns) | F18 (kept by F20) |
| Density after placement | band and corridor about 55 to 60% | band 58.3%, corridor 59.2%, channels 50.8 to 57.5%, utilization 62.3% | F18 (kept by F20) |
| Clock insertion delay | at most 3.0 ns | 2.814 ns max, 2.359 ns mean, on the routed slow-corner SPEF (F19: 2.967 ns) | F21, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.176 ns in `func` at the slow corner, 0.098 and 0.047 ns at the typical and fast corners; clock report: coefficient link 0.112 ns, sample link 0.176 ns, fetch bus 0.045 ns, APB 0.010 ns (F19: 0.630 ns) | F21 sign-off and clock report, clock tree of commit da0e971 |
| Setup and hold after the tree | met | setup -0.014 ns, hold +0.029 ns (fast) | F20 |
| Global route overflow | none, timing kept | 0 overflows at all three global routes; setup -0.260 ns and hold -0.130 ns (fast) after the repair stage (F18: -0.056 and -0.043 ns; F7: 83 overflows) | F20 |
| Detailed route | no violation | 0 markers after the reroute (4 after the detailed route, 3 after the ECO) | F20 |
| Routed timing, every mode and corner | slack not negative | not met: setup -0.286 ns (slow, `func`, 7 endpoints), hold +0.016 ns (slow) and +0.025 ns (fast), recovery and removal met (F19: setup +0.015 ns, hold +0.019 ns) | F21 sign-off |
| Electrical and clock slew | Liberty and SDC limits | no slew, capacitance or fanout miss, every port buffered, clock slew 90 ps | F21 sign-off |
| DRC, LVS, antenna | clean | DRC 0 markers (F18: 13 at the narrow via stacks), LVS clean, no antenna net over the ratio | F21 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F21 sign-off |
| Power on the power virus | measured | 143.1 mW (typical corner) | F21 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 1.014% (12.2 mV at x 3.6, y 1,372 um), VSS 1.045% (12.5 mV at x 0.2, y 1,353 um) | F21 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 982 flops at most, shift simulation of the final netlist passes | F21, 187dc2f |
| Four-state simulation | no control output unknown after reset | passes | F21 (`make signoff`), 187dc2f |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F21 (`make signoff`), 187dc2f |
| Full sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN, 27 checks pass, slack open on setup (F19: SIGNOFF OPEN, clocks open on the port skew) | F21, `make signoff` at commit 187dc2f on F20's stages; F20, `make views` at da0e971 from the clock tree on, in F18's build folder; F19, `make signoff` at ba3c295 on F18's stages |

`runs/signoff.csv` holds the F21 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The commits after
187dc2f change only records, documents and the README.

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
| `make groute grepair droute eco reroute detour fill final` | global route with the congestion by region, two rounds of timing repair on the global route's parasitics, each followed by a full global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, sizing of the failing paths' slow drivers timed on the extracted wires, repair with the other cells locked and a resized cell that legalization moves more than 50 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), the reroute of every signal net within 1 um of a marker that the ECO's router left (`flow/reroute.tcl`: a global route of those nets over the wires kept, with no capacity held back, the router bounded to iteration 10, a second route of any such net whose wire spans over five times its pins' half perimeter, inside guides over its pins' box, up to two antenna rounds, then extraction and the misses at each corner), the second route of every net that the reroute made over twice its ECO length and 100 um longer, inside guides over its ECO wire's box, of every net with a slew or capacitance miss on the reroute's extracted wires whose wire is over twice its pins' half perimeter, inside its pins' box, and of the nets at the reroute's last markers, whose cells under a supply via bar move along their row first (`flow/detour.tcl`), fill, which first removes the narrow supply via stacks where a rail ends under a strap's edge, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f20_route.png` is F20's) |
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
