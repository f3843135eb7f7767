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

![Routed layout of run F10](runs/f10_route.png)

Routed layout of run F10, drawn from its GDS (Metal2 blue, Metal3 green,
Metal4 orange, Metal5 purple, TopMetal1 grey, the 18 um straps): the logic
band along the north edge, the two macro columns in the south with logic
in their 200 um channels, and the centre corridor. The placement picture is
`runs/f10_place.png`.

## Status

The RTL was frozen at commit cbbf3a1. Two changes came after the freeze,
each with the report that called for it: commit d6e51ba reads the
smoother's line buffers in two cycles (after global route, 258 of the 514
setup misses of run F8 and the worst path of every F9 report were that
read), and commit 3e19974 adds a 25th scan chain with its ports, because
the new read's 662 flops would put 1,023 flops on each of 23 chains. The
bench, coverage and mutant checks pass on the new RTL.

The latest full pass is run F10 (RTL and flow of commit 3e19974, sign-off
configuration of commit aefcab2; record F9,
F10 and G12 to G14). Both global routes end without overflow, the detailed
route ends with no violation after iteration 7 in 32 minutes, and
`make signoff` ran the routed ECO, fill, the GDS, the views, the full
`signoff run` in every mode (`func`, `shift`, `capture`) at the slow,
typical and fast corners and the project's own scripts. The verdict is
SIGNOFF OPEN: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and
electrical stay open, each with its figure in `signoff/pending`. The
design is not signed off. Most of what is left comes from the ECO's own
route: its incremental global route sent the nets it changed across the
macro columns, where they short the macros' supply (230 shorts, 13 DRC
markers, 1 LVS short). Commit 8c11255 routes those nets with a full global
route and repairs antennas after the ECO; a trial of it on F10's route (run
G14) ended with no router violation and one antenna net, but no sign-off
has run on it yet, so the figures below are F10's unless a row names
another run. Commit b443239 then keeps the south pins off the supply
straps, where four scan pins shorted to VSS in F10. The head of the
repository therefore differs from F10 in the ECO and the pin placement,
and `make signoff` has not yet run on it.

Closed (run F10 unless named):

* every bench run passes on the RTL with coverage (lines 99.4%, branches
  98.1%), in CI since the RTL freeze, and the power virus gives
  `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic, three survivors analysed as equivalent);
* the synthesized netlist holds 89,137 logic cells and 23,596 registers,
  under the sign-off ceiling of 93,000 (size check);
* on the final netlist: structure, equivalence, crossings and the RTL match
  pass, and gate-level simulation passes all 24 runs, the memory BIST with
  and without injected SRAM faults included (gatesim); these checks read
  the netlist, not the layout, which holds shorts (see Open);
* static IR drop on the power virus: 0.934% on VDD (11.2 mV) and 1.301% on
  VSS (15.6 mV) against 1.6%, with 18 um TopMetal1 straps at a 93.15 um
  pitch (F2: 2.13% with 5 um straps);
* hold in `func` at every corner after the routed ECO, and every switching
  port meets a buffer;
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
* the clock tree gives 2.738 ns of insertion delay at most (limit 3.0 ns)
  and 0.276 ns of skew at the port registers at most, and leads the macros
  by 0.331 to 0.923 ns (the project's clock report on `6_final.odb` with
  the routed slow-corner SPEF);
* the shift simulation of the final netlist passes through all 25 chains;
  the floorplan check, the four-state simulation and the fetch-stage check
  pass;
* `signoff run --early` on the placed database passes in CI.

Open (run F10, in `signoff/pending`):

* routing: 230 Metal4 and 2 Metal5 shorts and 28 spacing markers, nearly
  all between VDD or VSS and nets that the ECO changed, which its
  incremental global route sent across the macro columns; the ECO's router
  stopped after iteration 6 with 218 violations. Commit 8c11255 (run G14)
  routes these nets after a full global route, with no violation, but has
  not been through sign-off;
* four pin shorts: `scan_in[2]`, `[3]`, `[4]` and `[24]` lie on the south
  edge under a VSS strap (x 971.6 to 989.6 um), whose via stack lands on
  the first rail; the pin placement does not keep pins off the straps,
  which moved with the resized core. Commit b443239 keeps the south pins
  off every strap pair (a trial floorplan put none under a strap), but no
  full pass has run with it;
* drc: 13 markers (M4.b 8, M4.e 3, M2.b 1, M5.b 1) at those shorts; lvs: 1
  short through a filler; antenna: 168 nets (worst ratio 259 against 200),
  which the ECO of F10 did not repair (G14: 1 net left). The kit's extra
  DRC rules are left out, as a release of this size leaves them out, and
  density is not checked;
* slack: setup -0.732 ns at the slow corner (363 endpoints, TNS -87.4 ns;
  the predictor's `x_left_select_q` to `column_q`), from -1.130 ns before
  the ECO (G14: -0.870 ns, TNS -23.9 ns); hold -0.061 ns at the fast corner
  in `shift` and `capture` (`scan_in[1]` to a smoother slot register's SCD
  pin), which no stage after the repair stage repairs;
* electrical: 16 slew and 89 capacitance misses at the slow corner (worst
  390.9 fF against 300 fF on `u_ovl_ram_0/rdata[25]`), on routed nets whose
  Steiner estimates the ECO's repair found within the limits; a trial with
  repair margins was stopped before its end (record F9, F10 and G12 to G14);
* clocks: 194.1 ps of clock slew against 150 ps at the typical corner on 3
  of 23,596 clock pins;
* the clock tree builder clusters sinks across the macro columns (record
  F8); a root for each channel's sinks (run G10) took insertion delay to
  3.046 ns and was not adopted;
* a full pass from an empty build now takes about 2.7 hours: 24 minutes to
  the repair stage, 32 minutes of detailed route, 44 minutes of ECO with
  the antenna rounds of commit 8c11255 (15 without them), 5 minutes to the
  views and 35 minutes of sign-off (F10's stage times, 4 threads a stage
  and 12 for the routers);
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
  (F10: -0.129 ns at the fast corner after it); the routed ECO does, in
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
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, F10 sign-off, 3e19974 |
| Bench runs | all pass | 16 of 16 items (bench check) | F10 sign-off, 3e19974 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | F10 sign-off, 3e19974 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | F10 sign-off, 3e19974 |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,137 logic cells in the ORFS netlist | size check, 3e19974 |
| Outline | 2:1, 54% at the floorplan | 3,260.16 x 1,630.08 um, 54.0% | F10, 3e19974 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | +0.180 ns | F10, 3e19974 |
| Density after placement | band and corridor about 55 to 60% | band 57.9%, corridor 58.8%, channels 50.2 to 56.9% | F10, 3e19974 |
| Clock insertion delay | at most 3.0 ns | 2.738 ns max, 2.328 ns mean, on the routed slow-corner SPEF | F10, clock report on `6_final.odb` |
| Port-register skew | at most 0.5 ns | 0.276 ns, on the routed slow-corner SPEF | F10, clock report on `6_final.odb` |
| Setup and hold after the tree | met | setup +0.023 ns, hold +0.028 ns (fast) | F10, 3e19974 |
| Global route overflow | none, timing kept | 0 overflows at both global routes; setup -0.400 ns (TNS -6.0) and hold -0.129 ns (fast) after the repair stage (F7: 83 overflows, setup -1.807 ns) | F10, 3e19974 |
| Detailed route | no violation | 0 router violations after iteration 7; 218 after the ECO's route (G14 with commit 8c11255: 0); sign-off: 232 shorts, 28 spacing markers, 4 pin shorts | F10, 3e19974 |
| Routed timing, every mode and corner | slack not negative | setup -0.732 ns (slow, `func`; -1.130 ns before the ECO; G14: -0.870 ns), recovery met, hold met in `func`, -0.061 ns (fast, `shift` and `capture`) | F10 sign-off |
| Electrical and clock slew | Liberty and SDC limits | 16 slew, 89 capacitance misses (slow), every port buffered; clock slew 194.1 ps on 3 pins | F10 sign-off |
| DRC, LVS, antenna | clean | 13 DRC markers; 1 LVS short; 168 antenna nets (G14: 1) | F10 sign-off |
| Logic checks on the final netlist | pass | structure, equiv, rtl, crossings, gatesim (24 of 24, BIST included) pass | F10 sign-off |
| Power on the power virus | measured | 140.1 mW (typical corner) | F10 sign-off |
| Static IR drop | at most 1.6% at power-virus power | VDD 0.934% (11.2 mV), VSS 1.301% (15.6 mV), both at the west edge (x 2 um, y 1,236 to 1,240 um) | F10 sign-off and `scripts/ir_report.py` |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 25 chains, 981 flops at most, shift simulation of the final netlist passes | F10, 3e19974 |
| Four-state simulation | no control output unknown after reset | passes | F10 (`make signoff`), 3e19974 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | F10 (`make signoff`), 3e19974 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass; routing, antenna, drc, lvs, slack, clocks and electrical open | F10, `make signoff` at commit aefcab2 (RTL and flow of 3e19974) |

`runs/signoff.csv` holds the F10 sign-off figures, written by `signoff run
--record` through `make signoff SIGNOFF_FLAGS=--record`. The ECO of commit
8c11255 has not been through sign-off (G14 is a trial of the ECO stage
only).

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
| `make groute grepair droute eco fill final` | global route with the congestion by region, timing repair on the global route's parasitics and a second global route with the clock nets on Metal4 and Metal5, antenna repair and a detailed route bounded to search-and-repair iterations 0 to 12, the timing ECO on the routed database (`flow/eco.tcl`: extraction scaled to each corner, port buffers, repair with the other cells locked and a resized cell that legalization moves more than 10 um put back, a full global route for the changed nets, the router bounded to iteration 6, then up to three rounds of antenna repair, each followed by the router), fill, then the final database, DEF, netlist and GDS, and the routed picture `build/flow/reports/route.png` (`flow/route_picture.py`; `runs/f10_route.png` is F10's) |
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
