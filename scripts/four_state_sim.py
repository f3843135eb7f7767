#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description="Run the IREC RTL from an all-X power-up through both resets in Icarus "
                                             "and fail if a control output is X or Z.")
parser.add_argument("--work", type=pathlib.Path, default=root / "build/checks/four_state",
                    help="folder for the build, logs and copies")
parser.add_argument("--bad", action="store_true",
                    help="simulate a copy of irec_fmt.sv whose smp_valid has no reset, which must fail")
parser.add_argument("--replace", type=pathlib.Path,
                    help="folder of edited RTL files that stand in for the design files of the same name")
arguments = parser.parse_args()

work = arguments.work.resolve()
if arguments.bad:
    work = work / "bad"
work.mkdir(parents=True, exist_ok=True)
started = time.time()


def step(message):
    print(f"four_state_sim: {message}", flush=True)


def abort(message):
    print(f"four_state_sim: ERROR {message}", flush=True)
    sys.exit(2)


# Collect the design files
design = json.loads((root / "design.json").read_text())
sources = [root / name for name in design["files"]]
if arguments.replace:
    for index, source in enumerate(sources):
        copy = arguments.replace.resolve() / source.name
        if copy.exists():
            sources[index] = copy
            step(f"using {copy} in place of {source.relative_to(root)}")

# Remove the smp_valid reset in a copy of the formatter
if arguments.bad:
    index = next(index for index, source in enumerate(sources) if source.name == "irec_fmt.sv")
    text = sources[index].read_text()
    edited = re.sub(r"(if \(!rst_n\) begin\n)\s*smp_valid <= 1'b0;\n", r"\1", text, count=1)
    if edited == text:
        abort("found no reset of smp_valid to remove in irec_fmt.sv")
    sources[index] = work / "irec_fmt.sv"
    sources[index].write_text(edited)
    step(f"bad input: {sources[index]} leaves smp_valid without reset")

# Compile the bench, the RTL and the kit's SRAM and clock gate models
# The standard-cell files are libraries, so only the clock gate is
# elaborated from them.
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
models = [kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
          kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
libraries = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
bench = root / "tb/four_state/irec_four_state_tb.sv"
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "irec_four_state_tb", "-o", str(work / "sim.vvp"),
           str(bench)] + [str(path) for path in sources + models]
for library in libraries:
    command += ["-l", str(library)]
step(f"compiling {len(sources)} RTL files with iverilog -g2012")
(work / "sim.vvp").unlink(missing_ok=True)
with open(work / "compile.log", "w") as log:
    compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if compiled.returncode:
    errors = [line for line in (work / "compile.log").read_text().splitlines() if " error: " in line or "syntax error" in line]
    print("\n".join(errors[:20]))
    abort(f"iverilog rejected the design, see {work / 'compile.log'}")

# Simulate and pass the bench's lines through
step("simulating from an all-X state")
verdict = None
with open(work / "sim.log", "w") as log:
    process = subprocess.Popen(["vvp", "-n", str(work / "sim.vvp")], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        log.write(line)
        if line.startswith("four_state: "):
            print(line, end="", flush=True)
        match = re.match(r"four_state: (PASSED|FAILED) with (\d+) failures", line)
        if match:
            verdict = match.group(1)
    process.wait()
if verdict is None:
    abort(f"the simulation ended without a verdict, see {work / 'sim.log'}")

# Report the result
seconds = time.time() - started
if verdict == "FAILED":
    step(f"FAIL, a control output was X or Z or a reset value was wrong ({seconds:.1f} s)")
    sys.exit(1)
step(f"PASS, every control output known from reset on ({seconds:.1f} s)")
