#!/usr/bin/env python3
# Floorplan check runner

import argparse
import os
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser(description="Hold a placed IREC database to the floorplan and scan plan.")
parser.add_argument("odb", type=pathlib.Path, help="placed database, beside its 2_floorplan.odb")
parser.add_argument("--fault", choices=["move_macro", "signal_layer"],
                    help="plant a fault and expect the check to fail")
arguments = parser.parse_args()

# Run the Tcl check in OpenROAD on the database's folder
odb = arguments.odb.resolve()
environment = dict(os.environ, FLOW_BUILD=str(odb.parent), FLOW_PLACED=odb.name)
if arguments.fault:
    environment["FLOW_CHECK_FAULT"] = arguments.fault
script = pathlib.Path(__file__).resolve().with_suffix(".tcl")
print(f"check_floorplan: {odb}" + (f" with fault {arguments.fault}" if arguments.fault else ""), flush=True)
process = subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "4", str(script)], env=environment,
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
failed_checks = []
for line in process.stdout:
    print(line, end="", flush=True)
    if line.startswith("check_floorplan: FAIL "):
        failed_checks.append(line.split()[2].rstrip(":"))
process.wait()

# Expect a planted fault to fail its own check
if arguments.fault:
    expected = {"move_macro": "macro_u_pred_ram_2", "signal_layer": "signal_layers"}[arguments.fault]
    if expected not in failed_checks:
        print(f"check_floorplan: the {arguments.fault} fault passed {expected} unnoticed")
        sys.exit(1)
    print(f"check_floorplan: the {arguments.fault} fault failed {expected}, as expected")
    sys.exit(0)
sys.exit(process.returncode)
