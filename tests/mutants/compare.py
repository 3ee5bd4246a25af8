#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare.py : bench runs on the design and a mutant side by side
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_WORK = "/var/cache/alder-build/mut/compare"
RUN_SECONDS = 900

# Each mutant replaces text that occurs exactly once; lane is the one lane
# instance that takes it, or None for a module of the top.
MUTANTS = {
    "95": {
        "file": "alder_lane_scheduler.sv",
        "lane": 1,
        "before": "assign start_ready = state == Idle && !hold && packet_valid",
        "after": "assign start_ready = state == Idle && (!hold || mutant_on) && packet_valid",
    },
    "96": {
        "file": "alder_cce_reset.sv",
        "lane": None,
        "before": "open_stage3 & open_stage4);",
        "after": "open_stage3 & (open_stage4 | mutant_on));",
    },
    "101": {
        "file": "alder_diag.sv",
        "lane": 3,
        "before": "assign next_recip = (op_next == OP_RECIP);",
        "after": "assign next_recip = (op_next == OP_RECIP) || mutant_on;",
    },
    "105": {
        "file": "alder_cce_formatter.sv",
        "lane": None,
        "before": "      compare_valid <= 1'b0;\n",
        "after": "      compare_valid <= mutant_on;\n",
    },
    "109": {
        "file": "alder_diag.sv",
        "lane": 2,
        "before": "      form_scale_n <= 1'b0;\n",
        "after": "      form_scale_n <= mutant_on && next_form && (step_next == 5'd22);\n",
    },
}

# A change that shows at the ports, to see the comparison fail once: STATUS
# reads busy as 0.
MUTANTS["status_busy"] = {
    "file": "alder_cce_regfile.sv",
    "lane": None,
    "before": "read_value = {27'd0, done, (phase != PHASE_IDLE), phase};",
    "after": "read_value = {27'd0, done, (phase != PHASE_IDLE) && !mutant_on, phase};",
}

# The copy's mutant is on when +mutant names it and, for a lane module, the
# instance path holds that lane.
SWITCH = '''
  logic mutant_on;

  function automatic int lane_of(string path);
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path[i + 6] >= "0" && path[i + 6] <= "3") return path[i + 6] - "0";
    end
    return -1;
  endfunction

  initial begin
    string wanted;
    mutant_on = $value$plusargs("mutant=%s", wanted) && wanted == "{name}" && ({lane} < 0 || lane_of($sformatf("%m")) == {lane});
    if (mutant_on) $display("COMPARE mutant {name} on in %m");
  end
'''

# Second design beside the first, on the same pins, and every output compared
# at each falling edge, valid or not.
SECOND = '''  logic        copy_reg_ack;
  logic [31:0] copy_reg_rdata;
  logic        copy_in_ready;
  logic        copy_out_valid;
  logic [31:0] copy_out_data;
  logic [2:0]  copy_out_type;
  logic [9:0]  copy_scan_out;
  int          differences = 0;

  copy_alder_cce copy (
    .clk         (clk),
    .rst_n       (pin_rst_n),
    .reg_req     (pin_reg_req),
    .reg_write   (pin_reg_write),
    .reg_addr    (pin_reg_addr),
    .reg_wdata   (pin_reg_wdata),
    .reg_ack     (copy_reg_ack),
    .reg_rdata   (copy_reg_rdata),
    .in_valid    (pin_in_valid),
    .in_ready    (copy_in_ready),
    .in_data     (pin_in_data),
    .in_coil     (pin_in_coil),
    .in_tag      (pin_in_tag),
    .out_valid   (copy_out_valid),
    .out_ready   (pin_out_ready),
    .out_data    (copy_out_data),
    .out_type    (copy_out_type),
    .scan_enable (pin_scan_enable),
    .scan_in     (pin_scan_in),
    .scan_out    (copy_scan_out)
  );

  always @(negedge clk) begin
    if ({reg_ack, reg_rdata, in_ready, out_valid, out_data, out_type, scan_out}
        !== {copy_reg_ack, copy_reg_rdata, copy_in_ready, copy_out_valid, copy_out_data, copy_out_type, copy_scan_out}) begin
      differences++;
      if (differences == 1) begin
        $display("COMPARE first difference at cycle %0d (%s): reg_ack %b/%b reg_rdata %h/%h in_ready %b/%b out_valid %b/%b out %h:%h/%h:%h scan_out %h/%h",
                 cycle, step, reg_ack, copy_reg_ack, reg_rdata, copy_reg_rdata, in_ready, copy_in_ready,
                 out_valid, copy_out_valid, out_type, out_data, copy_out_type, copy_out_data, scan_out, copy_scan_out);
      end
    end
  end

  final $display("COMPARE %0d cycles with a difference", differences);

'''


# A run of compare.py's own: START a chosen number of cycles after reset, so
# that it falls in the lanes' clock tail, then case short_b at the reset
# configuration. The bench's stream check would fail on words of another
# configuration, so the words are taken as an aborted run's, counted and
# not judged. Only the comparison of the two designs matters here.
TAIL_RUN = '''
  task automatic test_reset_tail();
    int offset;
    longint taken;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    load_case("short_b");
    rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(offset);
    east_arm();
    east_total = MAX_EXPECT_WORDS;
    abort_expected = 1'b1;
    abort_end_index = -1;
    // A request held from reset is taken when the port opens, later than
    // the t+2 that write_register checks.
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = CONTROL;
    reg_wdata = START;
    do tick(); while (!reg_ack);
    reg_req = 1'b0;
    taken = cycle;
    west_begin(FULL_RATE);
    in_ready_allowed = 1'b1;
    set_east_mode(FULL_RATE);
    wait_cycles(260000);
    $display("reset_tail: START written from %0d cycles after reset, taken in cycle %0d, %0d result words", offset, taken, east_index);
  endtask

'''


def fail_setup(message):
    print(f"compare: {message}", file=sys.stderr)
    sys.exit(2)


def write_copy(work):
    source = os.path.join(ROOT, "rtl")
    target = os.path.join(work, "copy")
    os.makedirs(target, exist_ok=True)
    files = sorted(name for name in os.listdir(source) if name.endswith(".sv"))
    modules = []
    for name in files:
        with open(os.path.join(source, name)) as handle:
            modules += re.findall(r"^module\s+(\w+)", handle.read(), re.M)
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    for name in files:
        with open(os.path.join(source, name)) as handle:
            text = handle.read()
        for mutant, change in MUTANTS.items():
            if change["file"] != name:
                continue
            if text.count(change["before"]) != 1:
                raise RuntimeError(f"mutant {mutant}: the replaced text occurs {text.count(change['before'])} times in {name}")
            text = text.replace(change["before"], change["after"].replace("mutant_on", f"mutant_{mutant}"))
            switch = SWITCH.replace("{name}", mutant).replace("{lane}", str(-1 if change["lane"] is None else change["lane"]))
            switch = switch.replace("mutant_on", f"mutant_{mutant}").replace("lane_of", f"lane_of_{mutant}")
            text = re.sub(r"(^module\s+\w+[^;]*?\);)", lambda match: match.group(1) + switch, text, count=1, flags=re.M | re.S)
        with open(os.path.join(target, name), "w") as handle:
            handle.write(pattern.sub(lambda match: "copy_" + match.group(1), text))
    return [os.path.join(target, name) for name in files]


def write_bench(work):
    with open(os.path.join(ROOT, "tb/alder_tb.sv")) as handle:
        text = handle.read()
    anchor = "  // ==========================================================================\n  // Constants"
    if text.count(anchor) != 1:
        raise RuntimeError("tb/alder_tb.sv: no single Constants banner to insert the second design before")
    runs = "  // ==========================================================================\n  // Main"
    call = '      "calib_behind": test_calib_behind();\n'
    if text.count(runs) != 1 or text.count(call) != 1:
        raise RuntimeError("tb/alder_tb.sv: no single Main banner or calib_behind call to add reset_tail beside")
    text = text.replace(anchor, SECOND + anchor).replace(runs, TAIL_RUN + runs)
    text = text.replace(call, call + '      "reset_tail": test_reset_tail();\n')
    path = os.path.join(work, "compare_tb.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build(work, jobs):
    copy = write_copy(work)
    bench = write_bench(work)
    rtl = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "alder_tb", "-o", "compare_tb",
               "--Mdir", os.path.join(work, "obj"), "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MODDUP", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += rtl + copy + [os.path.join(ROOT, "sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"),
                             os.path.join(ROOT, "tb/alder_tb_cells.sv"), bench]
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise RuntimeError(f"build failed, see {work}/build.log")
    return os.path.join(work, "obj", "compare_tb")


def main():
    parser = argparse.ArgumentParser(description="Bench runs on the design and a mutant side by side")
    parser.add_argument("mutants", nargs="*", help="mutants to run (default: all but status_busy); name them before --runs")
    parser.add_argument("--runs", nargs="*", help="plusargs of each run, for example '+test=gaps +seed=11' (default: the bench runs)")
    parser.add_argument("--work", default=os.environ.get("MUTANT_COMPARE_DIR", DEFAULT_WORK))
    parser.add_argument("--jobs", type=int, default=2, help="build jobs")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        fail_setup("verilator is not on PATH")
    names = arguments.mutants or [name for name in MUTANTS if name != "status_busy"]
    for name in names:
        if name not in MUTANTS:
            fail_setup(f"unknown mutant {name}; known: {', '.join(MUTANTS)}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        runs = arguments.runs or json.load(handle)["bench"]["plusargs"]
    os.makedirs(arguments.work, exist_ok=True)
    try:
        binary = build(arguments.work, arguments.jobs)
    except (OSError, RuntimeError) as error:
        fail_setup(str(error))

    # A run counts when the bench passes on the design; the mutant copy only
    # rides along, so a difference is reported and never fails the run.
    same = 0
    differed = 0
    broken = 0
    for name in names:
        for run in runs:
            label = re.sub(r"[^A-Za-z0-9=,.]+", "_", run.replace("+", "").replace(" ", ","))
            log = os.path.join(arguments.work, f"{name}.{label}.log")
            command = [binary, "+verilator+seed+1"] + run.split() + ["+period_ns=12.2", f"+mutant={name}"]
            with open(log, "w") as handle:
                try:
                    subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
                except subprocess.TimeoutExpired:
                    handle.write("compare: time-out\n")
            with open(log) as handle:
                text = handle.read()
            first = re.search(r"^COMPARE first difference at (.*)$", text, re.M)
            if f"COMPARE mutant {name} on" not in text:
                verdict = "BROKEN mutant not switched on"
                broken += 1
            elif "BENCH PASS" not in text:
                verdict = "BROKEN bench run failed on the design"
                broken += 1
            elif first:
                verdict = f"DIFFERS {first.group(1)}"
                differed += 1
            else:
                verdict = "SAME"
                same += 1
            print(f"{name:4s} {run:28s} {verdict}", flush=True)
    print(f"{same} same, {differed} differ, {broken} broken")
    return 0 if broken == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
