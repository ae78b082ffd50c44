#!/usr/bin/env python3
"""Placed-database check: constraints, macros and supplies."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"

LEVELS = {
    "node": {
        "db": "build/sic_node/3_place.odb",
        "sdc": ["constraints/sic_node.func.sdc", "constraints/sic_node.shift.sdc"],
        "memories": ["fakeram_256x128", "fakeregfile_64x64"],
        "views": [],
    },
    "top": {
        "db": "build/sic_top/3_place.odb",
        "sdc": ["constraints/sic_top.func.sdc", "constraints/sic_top.shift.sdc"],
        "memories": ["fakeram_256x64"],
        "views": [os.environ.get("NODE_DIR", "build/sic_node") + "/sic_node_SS.lib"],
    },
}

# A constraint whose object list matched nothing
NO_MATCH = re.compile(r"\[WARNING STA-\d+\] (.* not found\.|no valid objects specified for .*)")
UNCLOCKED = re.compile(r"Warning: There (is|are) (\d+) unclocked register/latch pins?")
SPARE_CLOCK = re.compile(r"spare_i\d+_sdff/CLK")

SESSION = r"""
suppress_message STA 1212
suppress_message STA 1111
foreach library {LIBRARIES} {
  read_liberty $library
}
read_db DATABASE
puts "check_place: constraints from SDC"
read_sdc SDC
tee -variable setup_report {check_setup -verbose}

# Count an endpoint that a set_max_delay bounds, such as a node's reset pin, as constrained
puts "check_place: endpoints"
set listing 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set listing 1
    continue
  }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} continue
    puts "check_place: FAIL unconstrained endpoint $name"
    continue
  }
  set listing 0
}

puts "check_place: macros"
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} {
    puts "check_place: FAIL macro [$inst getName] is $status, not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check_place: FAIL macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check_place: FAIL macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_place: [llength $macros] macros checked"
if {[catch {check_placement -verbose} message]} {
  puts "check_place: FAIL check_placement: $message"
}

puts "check_place: supplies"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {[incr open] <= 20} {
        puts "check_place: FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$open > 20} {
  puts "check_place: FAIL [expr {$open - 20}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "check_place: FAIL power grid $net: $message"
  }
}
puts "check_place: done"
"""


def libraries(level):
    names = []
    for vt in ("LVT", "RVT", "SLVT"):
        names += [f"{LIB_DIR}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
                  f"{LIB_DIR}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
                  f"{LIB_DIR}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
                  f"{LIB_DIR}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    names += [f"{LIB_DIR}/{memory}.lib" for memory in LEVELS[level]["memories"]]
    return names + LEVELS[level]["views"]


def run_session(level, database, sdc, libraries_list):
    script = (SESSION.replace("LIBRARIES", " ".join(libraries_list))
              .replace("DATABASE", database).replace("SDC", sdc))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    return result.returncode, result.stdout + result.stderr


def judge(output, returncode, endpoints=True):
    failures = []
    lines = output.splitlines()
    for index, line in enumerate(lines):
        if NO_MATCH.search(line):
            failures.append(f"constraint matches nothing: {line.strip()}")
        found = UNCLOCKED.search(line)
        if endpoints and found and int(found.group(2)) > 0:
            # A spare flip-flop's clock is tied low on purpose: only the others count
            count = int(found.group(2))
            pins = [entry.strip() for entry in lines[index + 1:index + 1 + count]]
            if len(pins) != count or not all(re.fullmatch(r"\S+/\w+", pin) for pin in pins):
                failures.append(f"{line.strip()} (cannot read the list of pins)")
            else:
                others = [pin for pin in pins if not SPARE_CLOCK.fullmatch(pin)]
                if others:
                    failures.append(f"{len(others)} unclocked register/latch pins besides the spare flip-flops, "
                                    f"first {others[0]}")
        if line.startswith("check_place: FAIL unconstrained endpoint") and not endpoints:
            continue
        if line.startswith("check_place: FAIL"):
            failures.append(line[len("check_place: FAIL "):])
    if "check_place: done" not in output:
        failures.append(f"the session stopped early (exit {returncode})")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), default="node")
    parser.add_argument("--db", help="placed database (default: the level's 3_place.odb)")
    parser.add_argument("--sdc", action="append", help="SDC to check, once per mode (default: both modes)")
    parser.add_argument("--log", help="folder for the sessions' output")
    args = parser.parse_args()

    database = args.db or LEVELS[args.level]["db"]
    if not os.path.exists(database):
        print(f"check_place: FAIL no database {database}")
        return 1
    failures = []
    for sdc in args.sdc or LEVELS[args.level]["sdc"]:
        print(f"check_place: {database} with {sdc}", flush=True)
        returncode, output = run_session(args.level, database, sdc, libraries(args.level))
        if args.log:
            os.makedirs(args.log, exist_ok=True)
            with open(os.path.join(args.log, os.path.basename(sdc) + ".log"), "w") as log:
                log.write(output)
        # OpenSTA passes no clock through a clock gate whose SE is held at 1, so in shift mode
        # the gated flops read as unclocked. Endpoints are judged in the functional mode, where
        # scan_en is held low at the top and left free in the node.
        found = judge(output, returncode, endpoints="shift" not in os.path.basename(sdc))
        for failure in found:
            print(f"  FAIL {failure}")
        print(f"check_place: {sdc}: {'passed' if not found else f'{len(found)} failures'}", flush=True)
        failures += found
    print(f"check_place: {'PASS' if not failures else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
