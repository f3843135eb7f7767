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

![Placement of run F2](runs/f2_place.png)

Placement of run F2: the logic band along the north edge, the two macro
columns in the south with their 200 um channels, and the centre corridor.
Warmer colours are denser.

## Status

The RTL is frozen at commit cbbf3a1. The RTL, the reference model and the
testbench are complete, and the flow runs from synthesis through scan
stitching, the clock tree, global routing and a timing repair stage at global
route, with antenna repair, detailed routing, fill, the GDS and the hand-off
views written as stages (`make signoff`). The design is not signed off: run
F2 (RTL cbbf3a1, flow commits d5359dc and dca9c18, record F2: the first pass
to a routed database) did not finish detailed routing, so no routed
database, GDS or full `signoff` run exists yet, and DRC, LVS, routed timing
and static IR drop are open.

Closed:

* every bench run passes on the RTL with coverage under `signoff run --only
  lock,design,bench,coverage` (lines 99.4%, branches 98.1%), and the power
  virus gives `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic, three survivors analysed as equivalent);
* the synthesized netlist holds 89,605 logic cells, under the sign-off
  ceiling of 93,000 (size check);
* on the clock-tree netlist of run F2, sign-off's structure, equivalence,
  crossings and gate-level simulation checks pass (gatesim 24 of 24, the
  memory BIST runs with and without an injected SRAM fault included), run
  with a copy of the configuration pointed at `4_cts.odb`;
* the clock tree of run F2 gives 2.764 ns of insertion delay at most (limit
  3.0 ns) and at most 0.260 ns of skew at the port registers
  (`make clock-report`);
* the scan enable now reaches its 22,934 SCE pins through a buffer tree
  (R1 found them on the port), and the shift simulation passes through all
  24 chains of the stitched netlist (F2);
* the global route converges with no overflow (F2), and the new repair stage
  at global route repairs slew, setup and hold in the `func` mode and hold in
  `shift` and `capture`, then routes globally again;
* `signoff run --early` on the placed database passes in CI.

Open:

* the design is 2.9 times the planned 31,000 cells, so the core is 3,243 x
  1,621 um instead of the planned 2,460 x 1,230 um;
* detailed routing does not converge within a session: in F2 the router's
  first five iterations ended with 191,208, 148,286, 138,767, 65,024 and
  53,134 violations (80,206 shorts on Metal2 and 38,226 on Metal3 after the
  first), 17 to 50 minutes an iteration on 12 threads, although the global
  route reported 45% usage and no overflow; the run was stopped in its sixth
  iteration (iteration 5) when the session closed. The
  layer adjustments (0.3 on Metal2, 0.2 on Metal3) leave the global router
  more capacity than the detailed router finds, and with heavier ones (0.65,
  0.5, 0.15, 0.15) the same database overflows 16,074 times, about half of
  them in the logic band and the corridor, which hold 66% after placement
  (many bins above 80%) while the channels hold 12%. In an experiment with the channels and lanes open to
  global placement (same starting utilization of 54%), the band and corridor
  fall to 54 and 56%, and the placed database routes globally with no
  overflow under the heavier adjustments (F2's placement: 6,947), with setup
  at -1.98 ns against -5.44 ns before repair. But after the clock tree the
  same experiment overflows 16,664 times (mostly in the corridor): the tree
  and its repair raise the wire demand by 54%. The change also breaks the
  project's own channel and lane density bounds, and its clock-tree stage
  left one gate copy's clock pin unconnected, so it is not in the flow; the
  clock tree's wiring is the next thing to cut (record F2);
* setup at global route after the repair stage: -2.257 ns (TNS -69.9 ns).
  Each repair and full re-route takes about two thirds of the TNS, but a
  re-route puts long detours back on other nets; the worst path is the core
  reset's recovery at the channel port registers of the overlap memories,
  whose clock comes from the trunk's base, about 0.8 ns before the reset
  synchronizer's. Hold after repair: -0.107 ns at the fast corner, mostly at
  SCD pins that the `func` mode times too. Six clock-tree buffers drove 16
  pins against the fanout limit of 8 in R1 (not checked again in F2);
* antenna repair ran (jumpers and diodes, five rounds), but the detailed
  route, fill, the GDS, DRC, LVS, the hand-off views and the full `signoff`
  run have not been reached, so the pending list `signoff/pending` is still
  empty: no full run has produced the misses it must list;
* static IR drop: sign-off's power and IR checks need a routed database, so
  no sign-off figure exists; an early OpenROAD estimate on a placed database
  (flat activity, 440 mW) gave 138 mV, 11.5% of the supply, against 1.6%,
  because the five TopMetal1 pins per rail feed most straps sideways through
  Metal5. The grid needs rework before the power-virus figure can pass;
* 23 chains on `clk_core` hold 994 flops each against the limit of 1,000;
* the scan orders are the project's own rule-defined orders, not the tables
  of SMPTE 421M.

## Targets and results

Figures come from the runs and commits named in each row; the run records in
`runs/` give the tools' own lines.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, cbbf3a1 |
| Bench runs | all pass | 12 of 12 | bench, cbbf3a1 |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.1% of branches | `make test`, cbbf3a1 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | `make test` in a clean clone of 13a031d (RTL cbbf3a1) |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 89,605 logic cells in the ORFS netlist | size check, cbbf3a1 |
| Outline | 2:1, 54% at the floorplan | 3,243 x 1,621 um, 54.0% | F1, cbbf3a1 |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | +0.063 ns (TNS 0) | F2, cbbf3a1 (flow d5359dc) |
| Density after placement | band and corridor about 55 to 60% | band 66.2%, corridor 65.6% | F2, cbbf3a1 (flow d5359dc) |
| Clock insertion delay | at most 3.0 ns | 2.764 ns max, 2.412 ns mean | F2, cbbf3a1 (flow d5359dc) |
| Port-register skew | at most 0.5 ns | 0.260 ns | F2, cbbf3a1 (flow d5359dc) |
| Setup and hold after the tree | met | setup +0.009 ns, hold -0.008 ns (fast) | F2, cbbf3a1 (flow d5359dc) |
| Logic checks on the tree netlist | pass | structure, equiv, crossings, gatesim (24 of 24, BIST included) pass | F2's `4_cts.odb`, cbbf3a1 (flow d5359dc) |
| Global route overflow | none, timing kept | 0 overflows; setup -2.331 ns before the repair stage, -2.257 ns (TNS -69.9) and hold -0.107 ns after it | F2, cbbf3a1 (flow d5359dc) |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 24 chains, 994 flops at most, shift simulation passes | F2, cbbf3a1 (flow d5359dc) |
| Four-state simulation | no control output unknown after reset | passes | `make four-state`, cbbf3a1 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | `make fetch-stages`, 13a031d |
| Static IR drop | at most 1.6% at power-virus power | not run by sign-off; 11.5% in an early estimate | estimate on G4's placement |
| Detailed route | no violation | not finished: 191,208 violations after the first iteration, 53,134 after the fifth | F2, cbbf3a1 (flow d5359dc) |
| DRC, LVS, routed timing, full sign-off | clean, met | not reached | |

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
| `make scan scan-sim` | stitches the 24 scan chains by location and shifts patterns through each of them in simulation |
| `make cts clock-report` | builds the clock tree and measures insertion delay, port-register skew and the macros' lead (`clock-report-bad` shows it failing on a late register) |
| `make groute grepair droute fill final` | global route with the congestion by region, timing repair on the global route's parasitics and a second global route, antenna repair and detailed route, fill, then the final database, DEF, netlist and GDS |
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
