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

![Placement of run P5](runs/p5_place.png)

Placement of run P5: the logic band along the north edge, the two macro
columns in the south with their channels, and the centre corridor. Warmer
colours are denser.

## Status

The RTL, the reference model and the testbench are complete, and the flow
runs through placement on the planned floorplan. Scan stitching and a first
clock tree run outside CI. The design is not signed off: routing, GDS and the
full `signoff` run are the next work, and RTL freeze has not been declared.

Closed:

* every bench run passes on the RTL under `signoff run --only
  lock,design,bench`, and the power virus gives `bench_mb_cycles` of 192;
* the mutant check passes its bars (28 of 30 over all modules, 19 of 20 in
  control logic);
* placed setup timing in `func` at the slow corner is met (+0.075 ns, run
  P5), inside the milestone's bound of -0.38 ns;
* `signoff run --early` on the placed database passes lock, sdc, constrained
  and exceptions.

Open:

* the design is 2.4 to 3 times the planned 31,000 cells (run record Sizing of
  the first synthesis), so the core is 3,264 x 1,632 um instead of the planned
  2,460 x 1,230 um, and the synthesized netlist holds about 94,000 logic cells
  against the sign-off ceiling of 93,000;
* hold at the SRAM data inputs missed by up to 0.30 ns at the fast corner with
  ideal clocks (run P3); the early macro clocks of the tree recover it (+0.029
  ns after repair, run C3d), but no routed hold figure exists yet;
* the scan chains are stitched and shift in simulation (run S1), but 23
  chains on `clk_core` leave 994 flops a chain against the limit of 1,000;
* the clock trees close functional setup and hold after repair, but the
  insertion delay is 3.09 ns against the limit of 3.0 ns (run C3d), and the
  first global route does not converge: 43,718 overflows, most in the macro
  channels and their mouths;
* the scan orders are the project's own rule-defined orders, not the tables of
  SMPTE 421M;
* routing, IR drop, DRC, LVS, gate-level simulation and the memory BIST on
  the final netlist have not been run, and the grid's five TopMetal1 pins per
  rail feed most straps sideways through thin Metal5, which puts the IR limit
  at risk.

## Targets and results

Figures come from the runs and commits named in each row; the run records in
`runs/` give the tools' own lines.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Throughput | one fully coded macroblock per 192 cycles | 192.00 cycles (`bench_mb_cycles`) | bench `power_virus`, c396c5d |
| Bench runs | all pass | 12 of 12 | bench, c396c5d |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; 3 survivors analysed as equivalent | M1, 599976b |
| Placed setup, `func`, slow corner | WNS no worse than -0.38 ns | +0.075 ns (TNS 0) | P5, 599976b |
| Placed setup, `shift` and `capture` | met | +5.111 ns | P5, 599976b |
| Outline | 2:1, 54% at the floorplan | 3,264 x 1,632 um, 54.0% | P3, 5535687 |
| Density after placement | band and corridor about 55 to 60% | band 60.0%, corridor 58.4% | P5, 599976b |
| Cells | about 31,000 planned; sign-off ceiling 93,000 | 75,075 (plain Yosys); 94,084 logic cells in the ORFS netlist, open | sizing, 5535687 |
| Clock insertion delay | at most 3.0 ns | 3.093 ns max, 2.738 ns mean (open) | C3d, 5535687 |
| Global route overflow | none | 43,718 after five iterations (open) | C3d, 5535687 |
| Scan chains | about 12 of at most 1,000 flops, no clock mixing | 24 chains, 994 flops at most, shift simulation passes | S1, 5535687 |
| Four-state simulation | no control output unknown after reset | passes | `make four-state`, 6cde184 |
| Fetch bus | exactly two stages each way | 145 bits and the credit, two stages each | `make fetch-stages`, 5535687 |
| Static IR drop | at most 1.6% at power-virus power | not run yet | |
| Hold, fast corner | met | -0.298 ns at SRAM inputs with ideal clocks (P3); +0.029 ns after the tree (C3d) | P3, C3d |

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` on lock, design and bench, then the mutants |
| `make model` | the reference model's own checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets (`check-floorplan-bad` shows it failing on a moved macro) |
| `make four-state` | Icarus simulation from unknown flip-flops: no control output unknown after reset (`four-state-bad` shows it failing) |
| `make fetch-stages` | traces every fetch bus bit through exactly two unreset, ungated stages (`fetch-stages-bad` shows it failing) |
| `make scan scan-sim` | stitches the 24 scan chains by location and shifts patterns through each of them in simulation (not yet in CI) |
| `.ci/run` | what CI runs |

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
