#!/usr/bin/env python3
# Static IR drop report

import argparse
import csv
import pathlib
import shutil
import sys
import tomllib

root = pathlib.Path(__file__).resolve().parent.parent
parser = argparse.ArgumentParser(description="Read the static IR drop files of an IREC sign-off run and give the "
                                             "worst drop of each rail and where it lies.")
parser.add_argument("folder", type=pathlib.Path, nargs="?", default=root / "build/signoff/irec/ir",
                    help="the ir folder of a signoff run, holding NET.voltage.csv for each rail")
parser.add_argument("--power", nargs="+", default=["VDD"], help="power rails, whose drop counts down from the supply")
parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground rails, whose drop counts up from 0 V")
parser.add_argument("--supply", type=float, default=1.2, help="supply of the typical corner in volts")
parser.add_argument("--limits", type=pathlib.Path, default=root / "signoff/irec.limits.toml",
                    help="sign-off limits file that gives ir_drop_pct")
parser.add_argument("--work", type=pathlib.Path, default=root / "build/checks/ir_report",
                    help="folder for the damaged copy that --bad checks")
parser.add_argument("--bad", nargs="?", const="over", choices=["over", "unparsed", "missing_rail"],
                    help="check a damaged copy of the input, which must fail: one node over the limit, a broken line, "
                         "or no ground rail file")
arguments = parser.parse_args()

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def step(message):
    print(f"ir_report: {message}", flush=True)


def fail(message):
    print(f"ir_report: FAIL {message}", flush=True)
    sys.exit(1)


# Read the limit
if not arguments.limits.exists():
    fail(f"{arguments.limits} does not exist")
limit_pct = tomllib.loads(arguments.limits.read_text()).get("limits", {}).get("ir_drop_pct")
if limit_pct is None:
    fail(f"{arguments.limits} gives no [limits] ir_drop_pct")
limit_mv = arguments.supply * limit_pct * 10.0
step(f"limit {limit_pct:g}% of {arguments.supply:g} V, {limit_mv:.2f} mV, from {arguments.limits}")

rails = {name: arguments.supply for name in arguments.power} | {name: 0.0 for name in arguments.ground}
folder = arguments.folder.resolve()
if not folder.is_dir():
    fail(f"{folder} does not exist; run signoff with the ir check first")

# Damage a copy of the input
if arguments.bad:
    work = arguments.work.resolve() / arguments.bad
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for name in rails:
        source = folder / f"{name}.voltage.csv"
        if source.exists():
            shutil.copy(source, work / source.name)
    first = work / f"{next(iter(rails))}.voltage.csv"
    if arguments.bad == "over" and first.exists():
        lines = first.read_text().splitlines(keepends=True)
        if len(lines) > 1:
            fields = next(csv.reader([lines[1]]))
            target = rails[first.name.split(".")[0]]
            fields[5] = f"{abs(target - 1.5 * limit_mv / 1000.0):.6f}"
            lines[1] = ",".join(fields) + "\n"
            first.write_text("".join(lines))
            step(f"bad input: {first} puts {fields[0]} at {fields[5]} V, 1.5 times the limit")
    if arguments.bad == "unparsed" and first.exists():
        with open(first, "a") as stream:
            stream.write("u_truncated_row,VDD,Metal1,12.5\n")
        step(f"bad input: {first} ends with a row of four fields")
    if arguments.bad == "missing_rail":
        for name in arguments.ground:
            (work / f"{name}.voltage.csv").unlink(missing_ok=True)
        step(f"bad input: {work} has no voltage file for {', '.join(arguments.ground)}")
    folder = work

# Find the worst node of each rail
worst = {}
for name, target in rails.items():
    path = folder / f"{name}.voltage.csv"
    if not path.exists():
        fail(f"{name}: {path} does not exist")
    step(f"{name}: reading {path}")
    nodes = 0
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            fail(f"{path}:1: header {header} is not {','.join(HEADER)}")
        for row in reader:
            if not row:
                continue
            try:
                if len(row) != len(HEADER):
                    raise ValueError(f"{len(row)} fields")
                x, y, volts = (float(value) for value in row[3:6])
            except ValueError as error:
                fail(f"{path}:{reader.line_num}: cannot read {','.join(row)!r} ({error})")
            nodes += 1
            drop_mv = abs(target - volts) * 1000.0
            if name not in worst or drop_mv > worst[name][0]:
                worst[name] = (drop_mv, f"{row[0]}/{row[1]}".replace("\\", ""), row[2], x, y)
    if not nodes:
        fail(f"{name}: {path} has no node")
    step(f"{name}: {nodes} nodes read")

# Compare with the limit
print(f"{'rail':<6}{'drop_mv':>10}{'drop_pct':>10}{'x_um':>11}{'y_um':>11}  node")
for name, (drop_mv, node, layer, x, y) in worst.items():
    print(f"{name:<6}{drop_mv:>10.3f}{100.0 * drop_mv / 1000.0 / arguments.supply:>10.3f}{x:>11.2f}{y:>11.2f}  "
          f"{node} ({layer})")
over = [name for name, entry in worst.items() if entry[0] > limit_mv]
if over:
    fail(f"{', '.join(over)} over the limit of {limit_mv:.2f} mV")
step(f"PASS every rail within {limit_mv:.2f} mV")
