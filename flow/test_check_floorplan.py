#!/usr/bin/env python3
# =============================================================================
# test_check_floorplan.py : faulty floorplans that the check must reject
# =============================================================================

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
WORK = os.path.join(ROOT, "build", "flow", "check_test")
THREADS = os.environ.get("THREADS", "8")

DATABASES = {
    "alder_lane": "build/alder_lane/place.odb",
    "alder_cce": "build/alder_cce/place.odb",
}

# Every scan input back on its own flop's output, as before stitching
NO_CHAIN = ("foreach inst [$block getInsts] {\n"
            "  set scd [$inst findITerm SCD]\n"
            "  if {$scd ne \"NULL\"} {\n"
            "    $scd disconnect\n"
            "    $scd connect [own_output $inst]\n"
            "  }\n"
            "}")

# Name, level, Tcl run on the loaded block with $chains naming the case's
# copy of the chain list, change to the func SDC, item that must fail
FAULTS = [
    ("bank_turned_r0", "alder_cce",
     "set bank [lindex [macros sky130_sram_2kbyte_1rw1r_32x512_8] 0]\n"
     "$bank setPlacementStatus PLACED\n"
     "$bank setOrient R0", None, "orientation"),
    ("banks_overlap", "alder_cce",
     "lassign [macros sky130_sram_2kbyte_1rw1r_32x512_8] first second\n"
     "$second setPlacementStatus PLACED\n"
     "$second setLocation {*}[$first getLocation]", None, "macros"),
    ("keepout_removed", "alder_cce",
     "foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }", None, "keepout"),
    ("lane_channel_wide", "alder_cce",
     "set lane [lindex [macros alder_lane] end]\n"
     "set status [$lane getPlacementStatus]\n"
     "$lane setPlacementStatus PLACED\n"
     "lassign [$lane getLocation] x y\n"
     "$lane setLocation $x [expr {$y - round(1.40 * [[ord::get_db_tech] getDbUnitsPerMicron])}]\n"
     "$lane setPlacementStatus $status", None, "spacing"),
    ("pin_moved_north", "alder_lane",
     "set die [$block getDieArea]\n"
     "place_pin -pin_name ring_in_valid -layer met2 -pin_size {0.14 1.0} -force_to_die_boundary \\\n"
     "  -location [list 10.35 [expr {[$die yMax] / 1000.0 - 0.5}]]", None, "pins"),
    ("supply_cut", "alder_lane",
     "set inst [lindex [$block getInsts] 0]\n"
     "[$inst findITerm VPWR] disconnect", None, "supply"),
    ("sdc_name_unmatched", "alder_lane", "",
     lambda text: text + "set_false_path -from [get_ports no_such_port]\n", "sdc"),
    ("output_delays_dropped", "alder_lane", "",
     lambda text: "".join(line for line in text.splitlines(True)
                          if not line.startswith("set_output_delay")), "constrained"),
    ("chain_broken", "alder_lane",
     "lassign [middle_flops] previous flop next\n"
     "set scd [$flop findITerm SCD]\n"
     "$scd disconnect\n"
     "$scd connect [[$flop findITerm D] getNet]", None, "scan"),
    ("scan_input_own_output", "alder_lane",
     "lassign [middle_flops] previous flop next\n"
     "set scd [$flop findITerm SCD]\n"
     "$scd disconnect\n"
     "$scd connect [own_output $flop]", None, "scan"),
    ("flop_bypassed", "alder_lane",
     "lassign [middle_flops] previous flop next\n"
     "set scd [$next findITerm SCD]\n"
     "$scd disconnect\n"
     "$scd connect [[$flop findITerm SCD] getNet]", None, "scan"),
    ("flop_left_out", "alder_lane",
     "lassign [middle_flops] previous flop next\n"
     "set scd [$next findITerm SCD]\n"
     "$scd disconnect\n"
     "$scd connect [[$flop findITerm SCD] getNet]\n"
     "write_chains [string map [list \"\\nflop [$flop getName]\\n\" \"\\n\"] [chain_text]]", None, "scan"),
    ("lane_no_chain", "alder_lane", NO_CHAIN, None, "scan"),
    ("top_no_chain", "alder_cce", NO_CHAIN, None, "scan"),
    ("chain_list_differs", "alder_lane",
     "lassign [middle_flops] previous flop next\n"
     "set pair \"flop [$flop getName]\\nflop [$next getName]\\n\"\n"
     "set swapped \"flop [$next getName]\\nflop [$flop getName]\\n\"\n"
     "write_chains [string map [list $pair $swapped] [chain_text]]", None, "scan"),
    ("chain_list_missing", "alder_lane", "file delete $chains", None, "scan"),
    ("chain_list_unparsed", "alder_lane", "write_chains \"[chain_text]chain\\n\"", None, "scan"),
    ("chain_list_empty", "alder_lane", "write_chains \"# no chain\\n\"", None, "scan"),
    ("scan_output_removed", "alder_lane", "odb::dbBTerm_destroy [$block findBTerm {scan_out[1]}]", None, "scan"),
    ("lane_scan_inputs_swapped", "alder_cce",
     "lassign [macros alder_lane] first second\n"
     "swap_nets [$first findITerm {scan_in[0]}] [$second findITerm {scan_in[0]}]", None, "scan"),
    ("lane_scan_output_open", "alder_cce",
     "[[lindex [macros alder_lane] 2] findITerm {scan_out[1]}] disconnect", None, "scan"),
    ("lane_scan_input_wrong_port", "alder_cce",
     "set pin [[lindex [macros alder_lane] end] findITerm {scan_in[1]}]\n"
     "$pin disconnect\n"
     "$pin connect [[$block findBTerm {scan_in[2]}] getNet]", None, "scan"),
    ("lane_scan_outputs_crossed", "alder_cce",
     "set lane [lindex [macros alder_lane] 1]\n"
     "swap_nets [$lane findITerm {scan_out[0]}] [$lane findITerm {scan_out[1]}]", None, "scan"),
    ("lane_scan_inputs_shorted", "alder_cce",
     "set lane [lindex [macros alder_lane] 2]\n"
     "set pin [$lane findITerm {scan_in[1]}]\n"
     "$pin disconnect\n"
     "$pin connect [[$lane findITerm {scan_in[0]}] getNet]", None, "scan"),
]

PRELUDE = """
set block [ord::get_db_block]
proc macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Chain list
proc chain_text {} {
  set handle [open $::chains]
  set text [read $handle]
  close $handle
  return $text
}

proc write_chains {text} {
  set handle [open $::chains w]
  puts -nonewline $handle $text
  close $handle
}

# Three flops in a row from the middle of chain 0
proc middle_flops {} {
  set elements {}
  set chain -1
  foreach line [split [chain_text] "\\n"] {
    if {[regexp {^chain } $line]} {
      incr chain
    } elseif {$chain == 0 && [regexp {^(flop|lockup) (\\S+)$} $line -> kind name]} {
      lappend elements [list $kind $name]
    }
  }
  for {set i [expr {[llength $elements] / 2}]} {$i < [llength $elements] - 1} {incr i} {
    set window [lrange $elements $i-1 $i+1]
    if {[lsort -unique [lmap element $window {lindex $element 0}]] eq "flop"} {
      return [lmap element $window {[ord::get_db_block] findInst [lindex $element 1]}]
    }
  }
  error "no three flops in a row in chain 0"
}

proc swap_nets {first second} {
  set first_net [$first getNet]
  set second_net [$second getNet]
  $first disconnect
  $second disconnect
  $first connect $second_net
  $second connect $first_net
}

proc own_output {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    set net [[$inst findITerm Q_N] getNet]
  }
  return $net
}
"""

def orfs(level, *settings):
    return ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
            f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
            f"WORK_HOME={ROOT}/build/{level}/orfs", f"NUM_CORES={THREADS}", "run", *settings]


def run_check(level, database, sdc=None, chains=None, log="check"):
    settings = [f"RUN_SCRIPT={ROOT}/flow/check_floorplan.tcl", f"RUN_LOG_NAME_STEM={log}",
                f"CHECK_DB={database}"]
    if sdc:
        settings.append(f"SDC_FILE={sdc}")
    if chains:
        settings.append(f"CHECK_CHAINS={chains}")
    result = subprocess.run(orfs(level, *settings), capture_output=True, text=True)
    failed = re.findall(r"^FAIL (\w+):", result.stdout, re.M)
    return result.returncode, failed, result.stdout + result.stderr


def main():
    os.makedirs(WORK, exist_ok=True)
    problems = []

    for level, database in DATABASES.items():
        code, failed, output = run_check(level, os.path.join(ROOT, database), log="test_clean")
        if code != 0:
            problems.append(f"clean {level}: check fails ({', '.join(failed) or 'no item'})")
            print(output)
        else:
            print(f"clean {level}: passes")

    for name, level, fault, change, item in FAULTS:
        source = os.path.join(ROOT, DATABASES[level])
        database = os.path.join(WORK, f"{name}.odb")
        chains = os.path.join(WORK, f"{name}_chains.txt")
        shutil.copyfile(os.path.join(ROOT, "build", level, "scan_chains.txt"), chains)
        sdc = None
        if fault:
            script = os.path.join(WORK, f"{name}.tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {source}\nset chains {chains}\n{PRELUDE}\n{fault}\n"
                             f"write_db {database}\n")
            made = subprocess.run(orfs(level, f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM=test_{name}"),
                                  capture_output=True, text=True)
            if made.returncode != 0 or not os.path.isfile(database):
                problems.append(f"{name}: the faulty copy could not be made")
                print(made.stdout + made.stderr)
                continue
        else:
            database = source
        if change:
            original = os.path.join(ROOT, "constraints", f"{level}_func.sdc")
            with open(original) as handle:
                text = handle.read().replace("[file dirname [info script]]", os.path.dirname(original))
            sdc = os.path.join(WORK, f"{name}.sdc")
            with open(sdc, "w") as handle:
                handle.write(change(text))

        code, failed, output = run_check(level, database, sdc, chains, log=f"test_{name}")
        if code != 0 and item in failed:
            print(f"{name}: rejected by item {item}")
        else:
            problems.append(f"{name}: expected item {item} to fail, exit {code}, failed {failed}")
            print(output)

    total = len(FAULTS) + len(DATABASES)
    print(f"{total - len(problems)} passed, {len(problems)} failed")
    for problem in problems:
        print(f"  {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
