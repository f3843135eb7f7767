#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a stitched IREC netlist.")
parser.add_argument("netlist", type=pathlib.Path, help="stitched netlist from write_verilog")
parser.add_argument("chains", type=pathlib.Path, help="chain report of the scan stage")
parser.add_argument("--work", type=pathlib.Path, help="folder for the models, testbench and build")
parser.add_argument("--fault", choices=["swap_scd", "wrong_length"],
                    help="break one chain and expect its check to fail")
parser.add_argument("--fault-chain", type=int, default=5, help="chain that the fault breaks")
parser.add_argument("--seed", type=int, default=1, help="seed of the pseudo-random patterns")
arguments = parser.parse_args()

work = (arguments.work or arguments.netlist.parent / "scan_sim").resolve()
if arguments.fault:
    work = work / f"fault_{arguments.fault}"
work.mkdir(parents=True, exist_ok=True)
environment = dict(os.environ, TMPDIR="/tmp")
started = time.time()


def step(message):
    print(f"scan_shift_sim: {message}", flush=True)


def run(command, log_name):
    with open(work / log_name, "w") as log:
        result = subprocess.run(command, cwd=work, env=environment, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        print((work / log_name).read_text()[-3000:])
        sys.exit(f"scan_shift_sim: {command[0]} failed, see {work / log_name}")


# Read the chain report
chains = []
for line in arguments.chains.read_text().splitlines()[1:]:
    fields = line.split()
    chains.append({"port": int(fields[0]), "clock": fields[1], "length": int(fields[2]),
                   "first": fields[4], "last": fields[5]})
step(f"{len(chains)} chains from {arguments.chains}, {sum(chain['length'] for chain in chains)} flops")

# Copy the netlist, breaking one chain for the swap fault
# Swapping the SCD nets of a chain's first two flops leaves the first in a
# loop of its own, so the chain comes out one flop short.
netlist = arguments.netlist.read_text()
if arguments.fault == "swap_scd":
    chain = next(chain for chain in chains if chain["port"] == arguments.fault_chain)
    head = re.search(r"\\" + re.escape(chain["first"]) + r" \s*\(.*?\);", netlist, re.S)
    first_q = re.search(r"\.Q\((.*?)\)", head.group(0)).group(1)
    first_scd = re.search(r"\.SCD\((.*?)\)", head.group(0))
    second_scd = re.search(r"\.SCD\(" + re.escape(first_q) + r"\)", netlist)
    edits = [(head.start() + first_scd.start(), head.start() + first_scd.end(), f".SCD({first_q})"),
             (second_scd.start(), second_scd.end(), first_scd.group(0))]
    for start, end, text in sorted(edits, reverse=True):
        netlist = netlist[:start] + text + netlist[end:]
    step(f"fault: SCD of the first two flops of chain {arguments.fault_chain} swapped")
if arguments.fault == "wrong_length":
    chain = next(chain for chain in chains if chain["port"] == arguments.fault_chain)
    chain["length"] += 1
    step(f"fault: chain {arguments.fault_chain} expected one flop longer, {chain['length']}")
(work / "irec.v").write_text(netlist)

# Write cell models from the slow Liberty
# read_liberty leaves out the clock gate, whose statetable it cannot read, so
# its model is written here. The SRAM is a black box that reads 0, since
# shift never uses its data.
cell_lib = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
sram_lib = (pathlib.Path(os.environ["PDK_ROOT"])
            / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib")
step("writing cell models with yosys read_liberty")
run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; opt_clean; write_verilog -noattr cells.v"],
    "yosys_cells.log")
run(["yosys", "-q", "-p", f"read_liberty -lib {sram_lib}; write_verilog -noattr -blackboxes sram.v"],
    "yosys_sram.log")
sram = (work / "sram.v").read_text()
outputs = re.findall(r"^\s*output (?:\[[0-9:]+\] )?(\w+);", sram, re.M)
sram = sram.replace("endmodule", "".join(f"  assign {name} = '0;\n" for name in outputs) + "endmodule")
(work / "sram.v").write_text(sram)
(work / "clock_gate.v").write_text("""module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
""")

# Build the stimulus: 0011 repeated, then pseudo-random bits per chain
# Each half outlasts the longest chain, so every chain flushes both.
width = 1 + max(chain["port"] for chain in chains)
longest = max(chain["length"] for chain in chains)
half = longest + 32
cycles = 2 * half
generator = random.Random(arguments.seed)
streams = {}
for chain in chains:
    pattern = [(cycle // 2) % 2 for cycle in range(half)]
    streams[chain["port"]] = pattern + [generator.getrandbits(1) for cycle in range(half)]
with open(work / "stimulus.txt", "w") as stimulus:
    for cycle in range(cycles):
        stimulus.write("".join(str(streams[bit][cycle]) if bit in streams else "0"
                               for bit in reversed(range(width))) + "\n")

# Write the testbench around the netlist's ports
# Hold test mode, shift enable and both resets released, and tie every
# other input low. Both clocks run at 40 ns.
header = re.search(r"^module irec\b.*?;(.*?)^\s*wire ", netlist, re.S | re.M).group(1)
ports = re.findall(r"^\s*(input|output)\s+(?:\[[0-9:]+\]\s+)?(\w+);", header, re.M)
held = {"clk_core": "clk_core", "pclk": "pclk", "test_mode": "1'b1", "scan_en": "1'b1",
        "rst_core_n": "1'b1", "presetn": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
connections = []
for direction, name in ports:
    signal = held.get(name, "'0" if direction == "input" else "")
    connections.append(f"    .{name}({signal})")
connections = ",\n".join(connections)
(work / "scan_shift_tb.sv").write_text(f"""// Scan shift testbench

module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [{width - 1}:0] scan_in = '0;
  logic [{width - 1}:0] scan_out;
  logic [{width - 1}:0] stimulus [CYCLES];
  int response;

  always #20 clk_core = ~clk_core;
  always #20 pclk = ~pclk;

  irec dut (
{connections}
  );

  // Record scan_out, then drive the next bits at each falling edge
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      $fwrite(response, "%b\\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d of %0d", cycle, CYCLES);
    end
    $fclose(response);
    $finish;
  end

endmodule
""")

# Compile with Verilator
step(f"building with Verilator, {cycles} shift cycles")
build_start = time.time()
shutil.rmtree(work / "obj_dir", ignore_errors=True)
run(["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "--x-initial", "unique",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_shift_tb",
     "scan_shift_tb.sv", "irec.v", "cells.v", "clock_gate.v", "sram.v"], "verilator.log")
step(f"built in {time.time() - build_start:.0f} s")

# Shift from a random start state
run_start = time.time()
process = subprocess.Popen(["obj_dir/Vscan_shift_tb", "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}"],
                           cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
for line in process.stdout:
    if line.startswith("scan_shift_tb:"):
        print(line, end="", flush=True)
if process.wait():
    sys.exit("scan_shift_sim: the simulation stopped with an error")
step(f"shifted in {time.time() - run_start:.0f} s")

# Find each chain's delay from scan_in to scan_out
# Line t of the response holds scan_out before the edge that takes bit t, so
# a chain of n flops returns bit t - n there.
response = (work / "response.txt").read_text().split()
failures = 0
for chain in sorted(chains, key=lambda chain: chain["port"]):
    stream = streams[chain["port"]]
    seen = [int(line[width - 1 - chain["port"]]) for line in response]
    measured = next((delay for delay in range(1, half)
                     if all(seen[cycle] == stream[cycle - delay] for cycle in range(delay, cycles))), None)
    expected = chain["length"]
    errors = sum(seen[cycle] != stream[cycle - expected] for cycle in range(expected, cycles))
    verdict = "PASS" if measured == expected else "FAIL"
    failures += verdict == "FAIL"
    print(f"scan_shift_sim: {verdict} chain {chain['port']} on {chain['clock']}: expected {expected} flops, "
          f"measured {measured if measured else 'no delay'}, {errors} bit errors at the expected delay", flush=True)

step(f"{len(chains) - failures} of {len(chains)} chains passed in {time.time() - started:.0f} s")
sys.exit(1 if failures else 0)
