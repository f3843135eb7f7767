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

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

RESULTS_TABLE

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run` on lock, design and bench, then the mutants |
| `make model` | the reference model's own checks |
| `make cases` | regenerates the bench vectors in `tests/cases/` from the model |
| `make place` | synthesis, floorplan, power grid and placement into `build/flow/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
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
