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

![Routed layout of run F11](runs/f11_route.png)

Routed layout of run F11, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The placement picture is
`runs/f11_place.png`.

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

The latest full pass is run F11 (RTL of commit 3e19974, flow and sign-off
configuration of commit 369be38; record F11 and F12). `make signoff` rebuilt
every stage after synthesis, the routed ECO, fill, the GDS and the views,
and ran the full `signoff run` in every mode (`func`, `shift`, `capture`)
at the slow, typical and fast corners and the project's own scripts.
Routing, antenna, DRC and LVS are clean: sign-off finds no error in any of
them. Its verdict is SIGNOFF FAIL, because the pending rows of those four
checks no longer matched anything (sign-off asks for such rows to be
removed, and they have been); slack, clocks and electrical stay open, each
with its figure in `signoff/pending`. The design is not signed off.

The head of the repository differs from F11 in commits fdd4c57 (the
predictor change above, and repair margins in the ECO), aff0d43 (a delay
cell at every scan chain head, for the test-mode hold miss) and 122e9ef
(the constraint check traces chain heads through those cells). None of
them has been through a full pass: run F12 on them was stopped in its
detailed route. Up to its repair stage it has no overflow, setup -0.648 ns
with TNS -1.9 ns (F11: -0.212 ns, TNS -17.0 ns) and test-mode hold met
(record F11 and F12). The figures below are F11's unless a row names
another run.

Closed (run F11 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.1%), in CI since the RTL freeze, and the power virus gives
  `bench_mb_cycles` of 192; the same holds on the head's RTL (commit
  fdd4c57, record F11 and F12);
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic, three survivors analysed as equivalent, record M1), on
  F11's RTL and on the head's;
* the synthesized netlist holds 89,137 logic cells and 23,596 registers,
  under the sign-off ceiling of 93,000 (size check);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim);
* routing: no short or spacing error, 0 router violations after the ECO;
  antenna: no net over the ratio; DRC: 0 markers; LVS: clean (F10: 232
  shorts, 168 antenna nets, 13 DRC markers, 1 LVS short);
* static IR drop on the power virus: 0.917% on VDD (11.0 mV) and 1.060% on
  VSS (12.7 mV) against 1.6%, with 18 um TopMetal1 straps at a 93.15 um
  pitch (F2: 2.13% with 5 um straps);
* hold in `func` at the typical and fast corners after the routed ECO, and
  every switching port meets a buffer;
* the global route has no overflow, before and after the repair stage, and
  the detailed route ends with no violation (F7: 83 overflows and 1,067
  router violations);
* the `func` SDC gives the scan ports the tester budget, and constrained
  and exceptions pass on their items;
* every clock buffer drives at most eight pins;
* the SRAMs of each back-to-back pair stand one row apart (design review
  L1);
* placement, grid, macros, parasitics, corners, power, SDC and goals pass;
  power on the power virus is 140.1 mW at the typical corner;
* the clock tree gives 2.692 ns of insertion delay at most (limit 3.0 ns)
  and 0.312 ns of skew at the port registers at most, and leads the macros
  by 0.282 to 0.995 ns (the project's clock report on `6_final.odb` with
  the routed slow-corner SPEF);
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation and the fetch-stage check
  pass;
* `signoff run --early` on the placed database passes in CI.

Open (run F11, in `signoff/pending`):

* slack: setup -0.962 ns at the slow corner (285 endpoints, TNS -58.4 ns).
  The worst path runs from `u_pred.fetch_select_q` through five placement
  buffers `sg13g2_buf_1` driving up to 308 fF, which the ECO's sizing left
  at their smallest size (cause not found); 225 endpoints end at
  `u_pred.column_q` (worst -0.522 ns), which commit fdd4c57 addresses.
  Hold -0.013 ns in `func` at the slow corner (2 endpoints, an SRAM's output
  register), and -0.086 ns in `shift` and `capture` at every corner at the
  chain head of `scan_in[1]`, which commit aff0d43 addresses;
* electrical: 25 slew and 79 capacitance misses at the slow corner (worst
  459.1 fF against 300 fF), on routed nets whose Steiner estimates the
  ECO's repair found within the limits; commit fdd4c57 gives that repair
  margins;
* clocks: 286.8 ps of clock slew against 150 ps at the typical corner on 3
  of 23,596 clock pins; in F10 such a register hung on a level net of the
  tree 650 um from its driver;
* the kit's extra DRC rules and density are left out, as a release of this
  size leaves them out, and the stricter antenna deck was not run;
* the clock tree builder clusters sinks across the macro columns (record
  F8); a root for each channel's sinks (run G10) took insertion delay to
  3.046 ns and was not adopted;
* a full pass from an empty build takes about 2.9 hours: about 25 minutes
  to the repair stage, 38 minutes of detailed route, 44 minutes of ECO with
  its antenna rounds, 5 minutes to the views and about 35 minutes of
  sign-off (F11, 4 threads a stage and 12 for the routers);
* OpenROAD's incremental global route stops with GRT-0183 (heap underflow)
  on a database read from disk (tool fault, record F8). In one session with
  the first route (G12) it runs, but the nets it adds detour as much as a
  full second route's do, so the repair stage routes the whole design
  again;
* logic of one unit in both channels of a macro column can only meet round
  the column: in F9 one smoother read net of 0.41 pF ran through the east
  lane; the placement does not see the macros as routing blockages;
* the stages before the ECO still estimate wires with nominal capacitance at
  both corners, about 0.8 ns optimistic on F4's worst path; a pass with
  scaled estimates in every stage (F6) made the global route far worse, so
  it was not adopted;
* the repair stage does not repair hold after its second global route
  (F11: -0.008 ns at the fast corner after it); the routed ECO does, in
  `func` only. Both global routes keep the clock nets on Metal4 and Metal5
  (commits 97f2b68 and 74ac779), since the routes had detoured them (F8:
  hold -3.111 ns, F9: a launch clock 1.55 ns late);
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
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`); 192 on the head's RTL too | bench `power_virus`, F11 sign-off, 3e19974; fdd4c57 |
| Bench runs | all pass | 16 of 16 items (bench check) | F11 sign-off, 3e19974; fdd4c57 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | F11 sign-off, 3e19974; fdd4c57 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | F11 sign-off, 3e19974; fdd4c57 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,137 logic cells in the ORFS netlist | size check, 3e19974 |
| Outline | 2:1, 54% at the floorplan | 3,260.16 x 1,630.08 um, 54.0% | F11, 369be38 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | +0.074 ns | F11, 369be38 |
| Density after placement | band and corridor about 55 to 60% | band 57.9%, corridor 58.8%, channels 50.3 to 56.6% | F11, 369be38 |
| Clock insertion delay | at most 3.0 ns | 2.692 ns max, 2.330 ns mean, on the routed slow-corner SPEF | F11, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.312 ns (fetch bus), on the routed slow-corner SPEF | F11, clock report on `6_final.odb` |
| Setup and hold after the tree | met | setup +0.008 ns, hold +0.026 ns (fast) | F11, 369be38 |
| Global route overflow | none, timing kept | 0 overflows at both global routes; setup -0.212 ns (TNS -17.0) and hold -0.008 ns (fast) after the repair stage (F7: 83 overflows, setup -1.807 ns) | F11, 369be38 |
| Detailed route | no violation | 0 router violations in the detailed route and after the ECO; sign-off's routing check passes | F11, 369be38 |
| Routed timing, every mode and corner | slack not negative | setup -0.962 ns (slow, `func`, TNS -58.4; -1.140 ns before the ECO), recovery met, hold -0.013 ns in `func` (slow), -0.086 ns in `shift` and `capture` | F11 sign-off |
| Electrical and clock slew | Liberty and SDC limits | 25 slew, 79 capacitance misses (slow), every port buffered; clock slew 286.8 ps on 3 pins | F11 sign-off |
| DRC, LVS, antenna | clean | 0 DRC markers, LVS clean, no antenna net over the ratio | F11 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F11 sign-off |
| Power on the power virus | measured | 140.1 mW (typical corner) | F11 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 0.917% (11.0 mV at x 372, y 571 um), VSS 1.060% (12.7 mV at the west edge, x 1, y 1,172 um) | F11 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 981 flops at most, shift simulation of the final netlist passes | F11, 369be38 |
| Four-state simulation | no control output unknown after reset | passes | F11 (`make signoff`), 369be38 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F11 (`make signoff`), 369be38 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, antenna, drc and lvs pass but kept pending rows that matched nothing (removed since); slack, clocks and electrical open | F11, `make signoff` at commit 369be38 (RTL of 3e19974) |

`runs/signoff.csv` holds the F11 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The commits after
369be38 have not been through sign-off.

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
| `make groute grepair droute eco fill final` | global route with the congestion by region, timing repair on the global route's parasitics and a second global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, repair with the other cells locked and a resized cell that legalization moves more than 10 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), fill, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f11_route.png` is F11's) |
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
