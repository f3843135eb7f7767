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

![Routed layout of run F7](runs/f7_route.png)

Routed layout of run F7, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The placement picture is
`runs/f4_place.png` (F7 keeps F4's placement).

## Status

The RTL was frozen at commit cbbf3a1. Two changes came after the freeze,
each with the report that called for it: commit d6e51ba reads the
smoother's line buffers in two cycles (after global route, 258 of the 514
setup misses of run F8 and the worst path of every F9 report were that
read), and commit 3e19974 adds a 25th scan chain with its ports, because
the new read's 662 flops would put 1,023 flops on each of 23 chains. The
bench, coverage and mutant checks pass on the new RTL.

The latest full sign-off is still run F7's (RTL cbbf3a1, flow and sign-off
configuration of commit 102d44b; record F7: the routed ECO and the third
sign-off). `make signoff` ran the full `signoff run` in every mode (`func`,
`shift`, `capture`) at the slow, typical and fast corners and the project's
own scripts on its routed database. The verdict is SIGNOFF OPEN: 22 checks
pass; routing, antenna, drc, lvs, slack, clocks and electrical stay open,
each with its figure in `signoff/pending`. The design is not signed off.

Since F7 (records F8 and F9, G12, G13 and F10), the global route keeps the
clock nets on Metal4 and Metal5 in both of its passes (commits 97f2b68
and 74ac779), which took hold after the repair stage from -1.223 ns (F8)
to -0.239 ns (F9). Run G13, the new RTL on that flow, is the first pass
with a global route free of overflow since the channels were opened to
placement: 0 overflows at both global routes, 19% less wire than F9, and
setup -0.189 ns and hold -0.146 ns after the repair stage (F9: -1.702 and
-0.239 ns, 146 overflows). No pass of the new RTL has reached the detailed
route or sign-off yet, so the figures in the table below are F7's unless
a row names another run.

Closed (run F7 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.1%), in CI since the RTL freeze, and the power virus gives
  `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic, three survivors analysed as equivalent);
* the synthesized netlist holds 89,137 logic cells and 23,596 registers,
  under the sign-off ceiling of 93,000 (size check on the synthesis of
  commit 3e19974; F7: 89,605);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim); these checks read
  the netlist, not the layout, which holds shorts (see Open);
* static IR drop on the power virus: 1.033% on VDD and 1.151% on VSS
  against 1.6%, with 18 um TopMetal1 straps (F2: 2.13% with 5 um straps);
* hold in `func` at both corners, repaired by the routed ECO (F4: -0.307
  ns fast), and every switching port now meets a buffer (F4: 30 ports);
* the `func` SDC gives the scan ports the tester budget, and constrained
  and exceptions pass on their items;
* every clock buffer drives at most eight pins (F2: six at 16);
* the SRAMs of each back-to-back pair stand one row apart, and no DRC
  marker lies between them (design review L1);
* placement, grid, macros, parasitics, corners, SDC and goals pass;
  power on the power virus is 148.1 mW at the typical corner;
* the clock tree gives 2.774 ns of insertion delay at most (limit 3.0 ns)
  and 0.277 ns of skew at the port registers, and leads the macros by 0.279
  to 0.505 ns (the project's clock report on `6_final.odb`, with placement
  estimates of the wires, not the routed ones: the report read no SPEF
  until commit 1e4a8e7, and F8 found routed clock detours, see Open);
* the shift simulation of the final netlist passes through all 24 chains;
  the floorplan check, the four-state simulation and the fetch-stage check
  pass;
* `signoff run --early` on the placed database passes in CI.

Open (run F7, in `signoff/pending`):

* routing: the detailed route ends after iteration 12 with 1,067 router
  violations and the ECO's route after its iteration 6 with 1,958 (F4:
  13,081); sign-off finds 512 shorts and 471 metal-spacing markers (F4:
  4,368 and 3,345), most between the supply and signals in the east
  corridor and at the west mouth of the east column's middle channel. More
  router iterations barely help (F5: 881 after iteration 14). The global
  route ends with 83 overflows after the repair stage, so "no overflow" is
  missed too;
* drc: 266 markers in 7 rules (M2.b 163), lvs: 89 shorts, antenna: 279 nets
  (worst ratio 239 against 200), from the unconverged route. The ECO does
  not repair antennas, since repair after the route multiplied the router's
  violations in a trial (record F7). The kit's extra DRC rules are left
  out, as a release of this size leaves them out, and density is not
  checked;
* slack: setup -3.443 ns at the slow corner (821 endpoints, TNS -508.5 ns,
  the smoother's `neighbor_select` fan-out), worse than before the ECO
  (-2.752 ns), because the ECO's buffers and sizes were chosen on Steiner
  estimates that the detoured routes exceed; hold -0.188 ns at the fast
  corner in `shift` and `capture` (`scan_in[4]` through its new port buffer);
* electrical: 319 slew and 177 capacitance misses at the slow corner (worst
  1,159 fF on an ECO buffer);
* clocks: 405 ps of clock slew against 150 ps on 23 of 22,934 clock pins;
* the clock tree builder clusters sinks across the macro columns: in F8,
  gate-feed nets that join the east column's upper channel to the band
  (0.43 and 0.52 pF at global route) clock a smoother register 1.2 ns late,
  and hold misses by 1.223 ns after the repair stage. A root for each
  channel's sinks at its mouth (run G10) cut hold's total after the repair
  stage from -305.9 to -26.0 ns but not its worst path, and took the tree's
  insertion delay to 3.046 ns, so it was not adopted;
* a rebuild on another machine does not repeat earlier figures (F8 against
  F4), and a full pass from an empty build takes longer than one working
  session: about 1.3 hours to the repair stage, 3.3 hours of detailed
  route to iteration 12, an hour of ECO and 40 minutes of sign-off;
* after the repair stage's second global route, setup still misses by
  0.189 ns (TNS -3.6 ns) and hold by 0.146 ns at the fast corner in G13,
  and the route's slew and capacitance misses are repaired by nothing
  before the detailed route (F8: 299 and 117, F9: 193 and 80; F8's 514
  setup misses, mostly the smoother's buffer reads, led to the two-stage
  read, record F9, G12, G13 and F10);
* OpenROAD's incremental global route stops with GRT-0183 (heap underflow)
  on a database read from disk (tool fault, record F8). In one session with
  the first route (G12) it runs, but the nets it adds detour as much as a
  full second route's do, so the repair stage still routes the whole design
  again;
* the repair of a smoother read tree that spans both channels of a macro
  column: the two channels' logic can only meet round the column, and in
  F9 one such net of 0.41 pF ran through the east lane (record F9, G12,
  G13 and F10); the placement does not see the macros as routing blockages;
* the stages before the ECO still estimate wires with nominal capacitance at
  both corners, about 0.8 ns optimistic on F4's worst path; a pass with
  scaled estimates in every stage (F6) made the global route far worse, so
  it was not adopted;
* the second global route of the repair stage detoured clock nets (F4:
  capture latency +0.7 ns on `u_ovl_ram_1`'s channel registers; F8: hold
  -3.111 ns); since commit 97f2b68 it keeps them on Metal4 and Metal5, but
  the stage still does not repair hold after that route, which the ECO
  does (no pass with the change has reached the ECO yet);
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
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, cbbf3a1 |
| Bench runs | all pass | 16 of 16 items (bench check) | F7 sign-off, RTL cbbf3a1 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | `make test`, cbbf3a1 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | `make test` in a clean clone of 13a031d (RTL cbbf3a1) |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,137 logic cells in the ORFS netlist | size check, 3e19974 |
| Outline | 2:1, 54% at the floorplan | 3,243 x 1,621 um, 54.0% | F1, cbbf3a1 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | -0.180 ns (TNS -0.358) | F4, flow 623faf9 |
| Density after placement | band and corridor about 55 to 60% | band 58.1%, corridor 58.3%, channels 50.7 to 57.4% | F4, flow 623faf9 |
| Clock insertion delay | at most 3.0 ns | 2.774 ns max, 2.387 ns mean, on placement estimates of the final database (routed wires not read) | F7, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.277 ns, on placement estimates | F7, clock report on `6_final.odb` |
| Setup and hold after the tree | met | setup -0.006 ns, hold +0.028 ns (fast) | F4, flow 623faf9 |
| Global route overflow | none, timing kept | 0 overflows at both global routes; setup -0.189 ns (TNS -3.6) and hold -0.146 ns (fast) after the repair stage (F7's route: 83 overflows, setup -1.807 ns, hold -0.620 ns) | G13, RTL d6e51ba, flow 74ac779 |
| Detailed route | no violation | 1,067 router violations after iteration 12; 1,958 after the ECO's route; sign-off: 512 shorts, 471 metal-spacing markers | F7, flow 102d44b |
| Detailed route, longer | no violation | 881 router violations after iteration 14; not saved | F5, flow 5e1deed |
| Routed timing, every mode and corner | slack not negative | setup -3.443 ns (slow, `func`; -2.752 ns before the ECO), recovery met, hold met in `func`, -0.188 ns (fast, `shift` and `capture`) | F7 sign-off, flow 102d44b |
| Electrical and clock slew | Liberty and SDC limits | 319 slew, 177 capacitance, 0 fanout misses, every port buffered; clock slew 405 ps on 23 pins | F7 sign-off |
| DRC, LVS, antenna | clean | 266 DRC markers; 89 LVS shorts; 279 antenna nets | F7 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F7 sign-off |
| Power on the power virus | measured | 148.1 mW (typical corner) | F7 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 1.033% (12.4 mV), VSS 1.151% (13.8 mV), both at the west edge | F7 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 24 chains, 994 flops at most, shift simulation of the final netlist passes | F7 |
| Four-state simulation | no control output unknown after reset | passes | `make four-state`, cbbf3a1 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F7 (`make signoff`) |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical open | F7, `make signoff` at flow 102d44b |

`runs/signoff.csv` holds the F7 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`.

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
| `make scan scan-sim` | stitches the 25 scan chains by location, with a buffer at each chain port, and shifts patterns through each of them in simulation |
| `make cts clock-report` | builds the clock tree and measures insertion delay, port-register skew and the macros' lead on placement estimates (`clock-report-bad` shows it failing on a late register); `make signoff` measures the final database on its slow-corner SPEF |
| `make groute grepair droute eco fill final` | global route with the congestion by region, timing repair on the global route's parasitics and a second global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, repair with the other cells locked and a resized cell that legalization moves more than 10 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), fill, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f7_route.png` is F7's) |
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
