#!/usr/bin/env python3
# Fetch bus stage check

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description="Trace every fetch bus bit of an IREC netlist through its two "
                                             "ungated, unreset register stages.")
parser.add_argument("netlist", type=pathlib.Path, nargs="?", default=root / "build/flow/1_synth.v",
                    help="structural Verilog, or an OpenROAD database whose netlist is written out first")
parser.add_argument("--work", type=pathlib.Path, default=root / "build/checks/fetch_stages",
                    help="folder for written netlists and edited copies")
parser.add_argument("--bad", nargs="?", const="extra_flop", choices=["extra_flop", "reset"],
                    help="check a copy with a third flop on one bit, or with one stage reset by rst_core_n")
parser.add_argument("--bad-bit", default="fetch_w_data[37]", help="input bit that the bad copy breaks")
arguments = parser.parse_args()

work = arguments.work.resolve()
work.mkdir(parents=True, exist_ok=True)
started = time.time()

BUSES = [("fetch_w_valid", "fetch_e_valid", 1), ("fetch_w_tag", "fetch_e_tag", 16),
         ("fetch_w_data", "fetch_e_data", 128), ("fetch_e_credit", "fetch_w_credit", 1)]
STAGES = 2
CLOCK_PORT = "clk_core"
FLOP = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
NAME = r"\\\S+|[A-Za-z_][\w$]*"


def step(message):
    print(f"fetch_stages: {message}", flush=True)


def abort(message):
    print(f"fetch_stages: ERROR {message}", flush=True)
    sys.exit(2)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read pin directions and functions of the kit's cells
# A cell whose model is a single buf or not primitive counts as a buffer or
# an inverter, and one that buffers a constant is a tie cell.
kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
design = json.loads((root / "design.json").read_text())
model_files = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
model_files += [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in design.get("macros", [])]
outputs_of = {}
kind_of = {}
for model_file in model_files:
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", model_file.read_text(), re.S | re.M):
        cell, body = match.group(1), match.group(3).split("specify")[0]
        directions = collections.defaultdict(list)
        for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", body, re.M):
            directions[direction] += [name.strip() for name in names.split(",")]
        outputs_of[cell] = set(directions["output"])
        primitives = re.findall(r"^\s*(\w+)\s*(?:\w+\s*)?\(([^;]*)\);", body, re.M)
        if len(primitives) == 1 and len(directions["output"]) == 1:
            primitive, terminals = primitives[0]
            if primitive == "buf" and len(directions["input"]) == 1:
                kind_of[cell] = "buffer"
            if primitive == "not" and len(directions["input"]) == 1:
                kind_of[cell] = "inverter"
            if primitive == "buf" and not directions["input"]:
                kind_of[cell] = "one" if terminals.strip().endswith("1'b1") else "zero"
step(f"read {len(outputs_of)} cell models, {sum(kind == 'buffer' for kind in kind_of.values())} buffers, "
     f"{sum(kind == 'inverter' for kind in kind_of.values())} inverters")

# Write out the netlist of a database
netlist_path = arguments.netlist.resolve()
if netlist_path.suffix == ".odb":
    written = work / (netlist_path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {netlist_path}\nwrite_verilog {written}\n")
    step(f"writing the netlist of {netlist_path} with OpenROAD")
    with open(work / "write_netlist.log", "w") as log:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", str(script)],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not written.exists():
        abort(f"OpenROAD could not write the netlist, see {work / 'write_netlist.log'}")
    netlist_path = written


# Read the top module of a netlist as bit-level nets
# Submodules such as the SRAM wrappers stay opaque, with the directions of
# their own port declarations.
class Netlist:

    def __init__(self, text):
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        modules = {}
        for match in re.finditer(r"^\s*module\s+(" + NAME + r")\s*(?:#\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule",
                                 text, re.S | re.M):
            modules[plain(match.group(1)).strip()] = match.group(3)
        self.alias = {}
        bodies = {name: self.read_module(body) for name, body in modules.items()}
        instantiated = {cell for body in bodies.values() for cell, _, _ in body[0].values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            abort(f"expected one top module, found {tops}")
        self.top = tops[0]
        self.instances, self.widths, self.directions, assigns = bodies[self.top]
        self.submodule_outputs = {name: {port for port, direction in body[2].items() if direction == "output"}
                                  for name, body in bodies.items()}

        # Merge the nets joined by assign statements
        for left, right in assigns:
            for left_bit, right_bit in zip(self.expand(left), self.expand(right)):
                if self.find(left_bit) != self.find(right_bit):
                    self.alias[self.find(left_bit)] = self.find(right_bit)
        if self.alias:
            for instance, (cell, raw_name, pins) in self.instances.items():
                for pin, nets in pins.items():
                    pins[pin] = [self.find(net) for net in nets]

        # Index drivers and loads, then the port bits
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for instance, (cell, _, pins) in self.instances.items():
            outputs = outputs_of.get(cell) or self.submodule_outputs.get(cell, set())
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
        self.port_of = {}
        for port, direction in sorted(self.directions.items(), key=lambda item: item[1] == "output"):
            if port in self.widths:
                msb, lsb = self.widths[port]
                bits = [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
            else:
                bits = [port]
            for bit in bits:
                self.port_of[self.find(bit)] = (bit, direction)

    def read_module(self, body):
        widths, directions, assigns, instances = {}, {}, [], {}
        for keyword, range_text, names in re.findall(
                r"^\s*(input|output|inout|wire)\s+(?:signed\s+)?(\[\s*-?\d+\s*:\s*-?\d+\s*\])?\s*([^;]*);", body, re.M):
            for name in re.findall(NAME, names):
                name = plain(name).strip()
                if range_text:
                    msb, lsb = (int(value) for value in range_text.strip("[] ").split(":"))
                    widths[name] = (msb, lsb)
                if keyword != "wire":
                    directions[name] = keyword
        for left, right in re.findall(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            assigns.append((left, right))
        self.widths = widths
        for match in re.finditer(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\)\s*;", body, re.S | re.M):
            cell, raw_name, pin_text = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", pin_text):
                pins[pin] = self.expand(connection)
            instances[plain(raw_name).strip()] = (plain(cell).strip(), raw_name.strip(), pins)
        return instances, widths, directions, assigns

    def expand(self, expression):
        bits = []
        for name, select, constant in re.findall(
                r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*(?::\s*\d+\s*)?\])?|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)",
                expression):
            if constant:
                width, value = constant.lower().replace("s", "").split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
                digits = value[1:].replace("_", "")
                if "x" in digits or "z" in digits:
                    bits += ["<x>"] * int(width or 1)
                    continue
                binary = format(int(digits, base), "b").zfill(int(width or 1))
                bits += [f"<{digit}>" for digit in binary[-int(width or 1):]]
                continue
            name = plain(name).strip()
            if select:
                indices = [int(value) for value in select.strip("[] ").split(":")]
                first, last = indices[0], indices[-1]
                step_sign = 1 if last >= first else -1
                bits += [self.find(f"{name}[{index}]") for index in range(first, last + step_sign, step_sign)]
            elif name in self.widths:
                msb, lsb = self.widths[name]
                step_sign = 1 if lsb >= msb else -1
                bits += [self.find(f"{name}[{index}]") for index in range(msb, lsb + step_sign, step_sign)]
            else:
                bits.append(self.find(name))
        return bits

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


# Break one bit in a copy of the netlist
def break_copy(netlist, text, chain, kind):
    stage = chain[1] if kind == "extra_flop" else chain[0]
    cell, raw_name, pins = netlist.instances[stage]
    instance = re.search(r"^\s*" + re.escape(cell) + r"\s+" + re.escape(raw_name) + r"\s*\((.*?)\)\s*;", text,
                         re.S | re.M)
    if not instance:
        abort(f"found no text of instance {raw_name}")
    body = instance.group(1)

    # Give the second stage a third flop behind it
    if kind == "extra_flop":
        output = re.search(r"\.Q\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", body).group(1)
        clock = re.search(r"\.CLK\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", body).group(1)
        reset = re.search(r"\.RESET_B\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)", body).group(1)
        edited = re.sub(r"\.Q\s*\(\s*(?:\\\S+\s|[^()\\])*?\s*\)", ".Q(fetch_check_extra)", body, count=1)
        replacement = (f"\n  wire fetch_check_extra;\n  {cell} {raw_name} ({edited});\n"
                       f"  {cell} fetch_check_extra_stage (.CLK({clock}), .D(fetch_check_extra), .Q({output}), "
                       f".RESET_B({reset}));")
        description = f"a third flop after {stage}"

    # Reset the first stage from the core reset port
    else:
        edited = re.sub(r"\.RESET_B\s*\(\s*(?:\\\S+\s|[^()\\])*?\s*\)", ".RESET_B(rst_core_n)", body, count=1)
        replacement = f"\n  {cell} {raw_name} ({edited});"
        description = f"{stage} reset by rst_core_n"
    return text[:instance.start()] + replacement + text[instance.end():], description


# Follow a clock or reset pin back through buffers and inverters
def back_trace(netlist, net, expect):
    inverted = False
    for _ in range(200):
        if net in ("<0>", "<1>", "<x>"):
            if expect == "tie" and (net == "<1>") != inverted:
                return None
            return f"is tied to {net}" + (" inverted" if inverted else "")
        if net in netlist.port_of:
            port = netlist.port_of[net][0]
            if expect == "clock" and port == CLOCK_PORT and not inverted:
                return None
            return f"comes from port {port}" + (" inverted" if inverted else "")
        if net not in netlist.driver:
            return f"net {net} has no driver"
        instance, pin = netlist.driver[net]
        cell, _, pins = netlist.instances[instance]
        kind = kind_of.get(cell)
        if kind in ("one", "zero"):
            value = (kind == "one") != inverted
            if expect == "tie" and value:
                return None
            return f"is tied to {int(value)} by {cell} {instance}"
        if kind in ("buffer", "inverter"):
            inverted ^= kind == "inverter"
            net = next(nets[0] for name, nets in pins.items() if name != pin)
            continue
        if CLOCK_GATE.match(cell):
            return f"is gated by {cell} {instance}"
        return f"is driven by {cell} {instance} pin {pin}"
    return "has no source within 200 cells"


# Follow one bit from its input port to its output port
def trace(netlist, start, finish):
    roots = [(start, False)]
    chain = []
    problems = []
    while True:
        endpoints = []
        stack = list(roots)
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = netlist.port_of.get(net)
            if port and port[1] == "output":
                endpoints.append(("port", port[0], inverted))
            for instance, pin in netlist.loads.get(net, []):
                cell, _, pins = netlist.instances[instance]
                kind = kind_of.get(cell)
                if kind in ("buffer", "inverter"):
                    output = next(iter(outputs_of[cell]))
                    for next_net in pins.get(output, []):
                        stack.append((next_net, inverted ^ (kind == "inverter")))
                elif FLOP.match(cell) and pin == "D":
                    endpoints.append(("flop", instance, inverted))
                elif FLOP.match(cell) and pin == "SCD":
                    continue
                else:
                    endpoints.append(("other", f"{cell} {instance} pin {pin}", inverted))

        # Report side loads, then go on along the one flop or port
        path = [endpoint for endpoint in endpoints if endpoint[0] != "other"]
        for _, name, _ in (endpoint for endpoint in endpoints if endpoint[0] == "other"):
            problems.append(f"stage {len(chain) + 1} input also reaches {name}")
        if len(path) != 1:
            names = ", ".join(name for _, name, _ in path) or "no flop or port"
            problems.append(f"stage {len(chain) + 1} input reaches {names}")
            return chain, problems
        kind, name, inverted = path[0]
        if inverted:
            problems.append(f"odd number of inverters before {name}")
        if kind == "port":
            if name != finish:
                problems.append(f"ends at {name}")
            if len(chain) != STAGES:
                problems.append(f"{len(chain)} stages, not {STAGES}")
            return chain, problems
        chain.append(name)
        if len(chain) > STAGES + 2:
            problems.append(f"more than {STAGES + 2} stages")
            return chain, problems

        # Check the flop's clock and reset pins
        cell, _, pins = netlist.instances[name]
        problem = back_trace(netlist, (pins.get("CLK") or ["<x>"])[0], "clock")
        if problem:
            problems.append(f"clock of {name} {problem}")
        problem = back_trace(netlist, (pins.get("RESET_B") or ["<x>"])[0], "tie")
        if problem:
            problems.append(f"RESET_B of {name} {problem}")
        roots = [(net, False) for net in pins.get("Q", [])] + [(net, True) for net in pins.get("Q_N", [])]


# Parse the netlist
text = netlist_path.read_text()
step(f"parsing {netlist_path} ({len(text) // 1000000} MB)")
netlist = Netlist(text)
step(f"top module {netlist.top}: {len(netlist.instances)} instances, {len(netlist.driver)} driven nets "
     f"({time.time() - started:.1f} s)")

# Check the port widths
for west, east, width in BUSES:
    for port in (west, east):
        found = netlist.widths.get(port)
        found_width = abs(found[0] - found[1]) + 1 if found else 1
        if port not in netlist.directions or found_width != width:
            abort(f"port {port} is missing or not {width} bits wide")

# Break one bit in a copy and parse the copy instead
if arguments.bad:
    west, _, index = arguments.bad_bit.partition("[")
    east = next(east for bus_west, east, _ in BUSES if bus_west == west)
    finish = f"{east}[{index}" if index else east
    chain, _ = trace(netlist, netlist.find(arguments.bad_bit), finish)
    if len(chain) < STAGES:
        abort(f"{arguments.bad_bit} has no two stages to break")
    text, description = break_copy(netlist, text, chain, arguments.bad)
    copy = work / f"{netlist_path.stem}_{arguments.bad}.v"
    copy.write_text(text)
    step(f"bad input: {copy} with {description}")
    netlist = Netlist(text)
    step(f"parsed the copy, {len(netlist.instances)} instances ({time.time() - started:.1f} s)")

# Trace every bit
step("tracing every fetch bus bit")
stages_per_bit = collections.Counter()
flop_cells = collections.Counter()
failures = []
for west, east, width in BUSES:
    for index in range(width):
        start = f"{west}[{index}]" if width > 1 else west
        finish = f"{east}[{index}]" if width > 1 else east
        chain, problems = trace(netlist, netlist.find(start), finish)
        stages_per_bit[len(chain)] += 1
        flop_cells.update(netlist.instances[flop][0] for flop in chain)
        failures += [f"{start}: {problem}" for problem in problems]

# Print the summary
forward = sum(width for west, _, width in BUSES if west.startswith("fetch_w"))
credit = sum(width for west, _, width in BUSES if west.startswith("fetch_e"))
widths = ", ".join(f"{west.rpartition('_')[2]} {width}" for west, _, width in BUSES if west.startswith("fetch_w"))
step(f"{forward} forward bits ({widths}) and {credit} credit bit")
step("stages per bit: " + ", ".join(f"{stages} in {bits} bits" for stages, bits in sorted(stages_per_bit.items())))
step("flops: " + ", ".join(f"{count} {cell}" for cell, count in sorted(flop_cells.items())))
seconds = time.time() - started
if failures:
    for failure in failures[:30]:
        step(f"FAIL {failure}")
    if len(failures) > 30:
        step(f"and {len(failures) - 30} more")
    step(f"FAIL, {len(failures)} deviation{'s' if len(failures) > 1 else ''} ({seconds:.1f} s)")
    sys.exit(1)
step(f"PASS, every bit passes exactly {STAGES} flops on ungated {CLOCK_PORT} with tied resets ({seconds:.1f} s)")
