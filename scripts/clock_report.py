#!/usr/bin/env python3
# IREC clock report

import argparse
import os
import shutil
import statistics
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Port registers are found from these ports, by clock and interface
INTERFACES = {
    "coefficient link": ("clk_core", ["coef_valid", "coef_data*", "coef_slots*", "coef_block*", "coef_mb_start",
                                      "coef_header*", "coef_ready"]),
    "sample link": ("clk_core", ["smp_ready", "smp_valid", "smp_data*", "smp_tag*"]),
    "fetch bus": ("clk_core", ["fetch_w_*", "fetch_e_*"]),
    "APB": ("pclk", ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]),
}

# The late_sink fault delays the nearest register behind this port
LATE_SINK_PORT = "coef_valid"
LATE_SINK_INTERFACE = "coefficient link"

# Signoff's port skew limits with macros: a share of the period or a time
SKEW_SHARE = 0.03
SKEW_FLOOR_NS = 0.5

# Delay cells in front of one port register's clock pin, legalized
# Four sg13g2_dlygate4sd3_1 add about 2 ns at the slow corner, well past both
# the insertion limit and the port skew limit.
LATE_SINK = r"""
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]

# Find the nearest register behind the port
set nets [list [[$block findBTerm $::env(CLOCK_REPORT_PORT)] getNet]]
set register NULL
for {set level 0} {$level < 6 && $register eq "NULL"} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
        set register $inst
        break
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {$register ne "NULL"} break
  }
  set nets $next
}
if {$register eq "NULL"} {
  error "late_sink: no register behind $::env(CLOCK_REPORT_PORT)"
}

# Chain the delay cells between its clock net and its clock pin
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
lassign [$register getLocation] x y
for {set index 1} {$index <= 4} {incr index} {
  set cell [odb::dbInst_create $block $master late_sink_delay_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_sink_clock_$index]
  $net setSigType CLOCK
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$clock_pin disconnect
$clock_pin connect $net
global_connect
detailed_placement
check_placement -verbose
write_db $::env(CLOCK_REPORT_DB)
puts "late_sink: [$register getName] behind $::env(CLOCK_REPORT_PORT) clocked through 4 delay cells, legalized"
"""

MEASURE = r"""
source $::env(CLOCK_REPORT_ROOT)/flow/settings.tcl
define_corners slow
foreach lib [dict get $corner_libs slow] {
  read_liberty -corner slow $lib
}
read_db $::env(CLOCK_REPORT_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_ROOT)/constraints/irec_func.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef -corner slow $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# Tell registers and macros from the tree's cells
proc is_sink {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

# Count the tree's cells between each clock pin and its sinks
foreach clock {clk_core pclk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  set cells 0
  for {set depth 0} {[llength $nets]} {incr depth} {
    set next {}
    set sinks 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} continue
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_sink $inst]} {
          incr sinks
          continue
        }
        incr cells
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    puts "measure: level $clock $depth [llength $nets] $sinks"
    set nets [lsort -unique $next]
  }
  puts "measure: cells $clock $cells"
}

# Tell whether a sink's clock passes a clock gate
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return direct
    }
    if {[$driver findITerm GCLK] ne "NULL"} {
      return gated
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return direct
    }
    set net [$input getNet]
  }
  return direct
}

# Dump every sink's latency
dict for {clock pins} [::clock_arrival::latencies] {
  puts "measure: period $clock [sta::time_sta_ui [[sta::find_clock $clock] period]]"
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts "measure: sink $clock $kind [sta::time_sta_ui [dict get $corners slow]] [branch_of $iterm] [$inst getName]"
  }
}

# Walk from a net to the registers within a few cells
proc registers_near {net outward} {
  set found {}
  set nets [list $net]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $outward} continue
        set inst [$iterm getInst]
        if {[is_sink $inst]} {
          if {![[$inst getMaster] isBlock]} {
            lappend found [$inst getName]
          }
          continue
        }
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin isOutputSignal] == $outward} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return $found
}

# Dump the registers on each port and each macro pin
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set outward [expr {[$bterm getIoType] eq "INPUT"}]
  foreach name [lsort -unique [registers_near [$bterm getNet] $outward]] {
    puts "measure: port [$bterm getName] $name"
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend found {*}[registers_near [$iterm getNet] [$iterm isOutputSignal]]
  }
  foreach name [lsort -unique $found] {
    puts "measure: macro_port [$inst getName] $name"
  }
}
"""


def matches(port, patterns):
    from fnmatch import fnmatchcase
    return any(fnmatchcase(port.split("[")[0], pattern.rstrip("*") + "*" if pattern.endswith("*") else pattern)
               for pattern in patterns)


def run_openroad(script_text, database, extra=None):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(script_text)
    environment = dict(os.environ, CLOCK_REPORT_ROOT=ROOT, CLOCK_REPORT_DB=os.path.abspath(database),
                       FLOW_HOME=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), **(extra or {}))
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", script.name],
                            capture_output=True, text=True, env=environment)
    os.unlink(script.name)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        print(f"clock_report: ERROR openroad failed on {database}", flush=True)
        sys.exit(2)
    return result.stdout.splitlines()


def measure(database, spef):
    source = f"the extracted wires of {spef}" if spef else "placement estimates"
    print(f"clock_report: measuring {database} at the slow corner on {source}", flush=True)
    extra = {"CLOCK_REPORT_SPEF": os.path.abspath(spef)} if spef else None
    return [line.split()[1:] for line in run_openroad(MEASURE, database, extra) if line.startswith("measure: ")]


def plant_late_sink(database, work, port):
    copy = os.path.join(work, "4_cts_late_sink.odb")
    if os.path.abspath(copy) == os.path.abspath(database):
        print(f"clock_report: ERROR the work folder {work} holds the input database", flush=True)
        sys.exit(2)
    os.makedirs(work, exist_ok=True)
    print(f"clock_report: copying {database} to {copy}", flush=True)
    shutil.copyfile(database, copy)
    print(f"clock_report: planting late_sink behind {port} in the copy", flush=True)
    register = None
    for line in run_openroad(LATE_SINK, copy, {"CLOCK_REPORT_PORT": port}):
        if line.startswith("late_sink: "):
            print(f"clock_report: {line}", flush=True)
            register = line.split()[1]
    return copy, register


def main():
    parser = argparse.ArgumentParser(description="Measure the clock tree of an IREC database")
    parser.add_argument("database")
    parser.add_argument("--limit", type=float, default=3.0, help="insertion delay limit in ns")
    parser.add_argument("--report", help="report file, by default reports/clock_report.rpt beside the measured one")
    parser.add_argument("--fault", choices=["late_sink"],
                        help="delay one port register's clock in a copy of the database and expect the check to fail")
    parser.add_argument("--spef", help="slow-corner SPEF of a routed database; without it the wires are placement estimates")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "clock_report"),
                        help="folder for the faulted copy and its report")
    arguments = parser.parse_args()

    # Plant the fault in a copy, never in the input
    database = arguments.database
    if arguments.fault:
        database, register = plant_late_sink(database, os.path.abspath(arguments.work), LATE_SINK_PORT)
    report_path = arguments.report or os.path.join(os.path.dirname(os.path.abspath(database)),
                                                   "reports", "clock_report.rpt")

    # Collect the measurement
    latency = {}
    kinds = {}
    branches = {}
    periods = {}
    levels = {}
    cells = {}
    port_registers = {}
    macro_registers = {}
    if arguments.spef and not os.path.isfile(arguments.spef):
        print(f"clock_report: ERROR no SPEF file {arguments.spef}", flush=True)
        sys.exit(2)
    for fields in measure(database, arguments.spef):
        if fields[0] == "sink":
            clock, kind, time, branch, name = fields[1], fields[2], float(fields[3]), fields[4], " ".join(fields[5:])
            latency.setdefault(clock, {})[name] = time
            kinds[name] = kind
            branches[name] = branch
        elif fields[0] == "period":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "level":
            levels.setdefault(fields[1], []).append((int(fields[2]), int(fields[3]), int(fields[4])))
        elif fields[0] == "cells":
            cells[fields[1]] = int(fields[2])
        elif fields[0] == "port":
            port_registers.setdefault(fields[1], set()).add(" ".join(fields[2:]))
        elif fields[0] == "macro_port":
            macro_registers.setdefault(fields[1], set()).add(" ".join(fields[2:]))

    lines = [f"parasitics: {os.path.basename(arguments.spef) if arguments.spef else 'placement estimates'}", ""]
    failed = []

    # Check that a tree was built
    for clock in ("clk_core", "pclk"):
        depth = max((level for level, nets, sinks in levels.get(clock, []) if sinks), default=0)
        lines.append(f"tree {clock}: {cells.get(clock, 0)} cells, sinks at depths "
                     + ", ".join(f"{level} ({sinks})" for level, nets, sinks in levels.get(clock, []) if sinks))
        if depth == 0:
            failed.append((f"{clock} tree", "has no clock tree"))

    # Insertion delay per clock
    lines.append("")
    lines.append(f"{'clock':<10}{'sinks':>8}{'min_ns':>9}{'mean_ns':>9}{'max_ns':>9}")
    for clock, times in sorted(latency.items()):
        values = list(times.values())
        lines.append(f"{clock:<10}{len(values):>8}{min(values):>9.3f}{statistics.mean(values):>9.3f}{max(values):>9.3f}")
        if max(values) > arguments.limit:
            latest = max(times, key=times.get)
            failed.append((f"{clock} insertion delay",
                           f"{times[latest]:.3f} ns at {latest} exceeds {arguments.limit:.3f} ns"))

    # Insertion delay by branch, direct or behind a clock gate
    lines.append("")
    lines.append(f"{'clock':<10}{'branch':<8}{'sinks':>8}{'min_ns':>9}{'mean_ns':>9}{'max_ns':>9}")
    for clock, times in sorted(latency.items()):
        for branch in ("direct", "gated"):
            values = [time for name, time in times.items() if branches[name] == branch]
            if values:
                lines.append(f"{clock:<10}{branch:<8}{len(values):>8}{min(values):>9.3f}"
                             f"{statistics.mean(values):>9.3f}{max(values):>9.3f}")

    # Skew of the port registers against each clock's register mean
    lines.append("")
    lines.append(f"{'interface':<20}{'clock':<10}{'registers':>10}{'worst_ns':>10}{'limit_ns':>10}")
    for interface, (clock, patterns) in INTERFACES.items():
        registers = set()
        for port, names in port_registers.items():
            if matches(port, patterns):
                registers |= names
        times = latency.get(clock, {})
        mean = statistics.mean(time for name, time in times.items() if kinds[name] == "register") if times else 0.0
        offsets = {name: abs(times[name] - mean) for name in registers if name in times}
        worst = max(offsets.values(), default=0.0)
        limit = max(SKEW_SHARE * periods.get(clock, 0.0), SKEW_FLOOR_NS)
        lines.append(f"{interface:<20}{clock:<10}{len(offsets):>10}{worst:>10.3f}{limit:>10.3f}")
        if worst > limit:
            skewed = max(offsets, key=offsets.get)
            failed.append((f"{interface} port skew",
                           f"{times[skewed] - mean:+.3f} ns at {skewed} from the {clock} register mean "
                           f"exceeds {limit:.3f} ns"))

    # Macro lead over its port registers
    lines.append("")
    lines.append(f"{'macro':<24}{'clock_ns':>10}{'registers_ns':>14}{'lead_ns':>10}")
    times = latency.get("clk_core", {})
    for macro, names in sorted(macro_registers.items()):
        register_times = [times[name] for name in names if name in times]
        if macro not in times or not register_times:
            lines.append(f"{macro:<24} not clocked")
            continue
        register_mean = statistics.mean(register_times)
        lines.append(f"{macro:<24}{times[macro]:>10.3f}{register_mean:>14.3f}{register_mean - times[macro]:>10.3f}")

    lines.append("")
    lines.extend(f"FAIL {item}: {detail}" for item, detail in failed)
    lines.append("result " + ("FAIL" if failed else "PASS"))
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_report: wrote {report_path}")

    # Expect the late register to fail both the insertion delay and its link's skew
    # A fault run exits 1 only when both items failed at that register, so an
    # input that already fails cannot pass for a caught fault.
    if arguments.fault:
        expected = ["clk_core insertion delay", f"{LATE_SINK_INTERFACE} port skew"]
        caught = [item for item, detail in failed if item in expected and f" at {register} " in detail]
        if sorted(caught) != sorted(expected):
            missed = ", ".join(item for item in expected if item not in caught)
            print(f"clock_report: the late_sink fault at {register} passed {missed} unnoticed")
            return 0
        print(f"clock_report: the late_sink fault at {register} failed {' and '.join(expected)}, as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
