#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prove.py : equivalence proofs of the surviving mutants
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
UNITS = "tests/mutants/units.sv"
BOXES = "tests/mutants/boxes.sv"
DEFAULT_WORK = "/var/cache/alder-build/mut/proofs"
PROOF_SECONDS = 900

SEQUENCER = ["rtl/alder_cce_sequencer.sv", "rtl/alder_cce_pair_table.sv"]
DIAG = ["rtl/alder_diag.sv", "rtl/alder_diag_mult.sv", "rtl/alder_sqrt.sv", "rtl/alder_recip.sv"]
LANE_CORE = DIAG + ["rtl/alder_lane_scheduler.sv", "rtl/alder_lane_control.sv"]
DIAG_CUT = [path for path in DIAG if path != "rtl/alder_diag_mult.sv"]
LANE_CORE_CUT = [path for path in LANE_CORE if path != "rtl/alder_diag_mult.sv"]

# The diagonal cell's sequencer: op_q and step_q, and the strobes decoded
# from them, for the proofs that state their own invariant.
OP = "G(u_diag.op_q)"
STEP = "G(u_diag.step_q)"


def at(op, *steps):
    return "(" + f"{OP} == 2'd{op} && (" + " || ".join(f"{STEP} == 5'd{step}" for step in steps) + "))"


DIAG_SEQUENCE = [
    f"G(u_diag.busy_q) == ({OP} != 2'd0)",
    f"G(u_diag.form_scale_n) == {at(3, 22)}",
    f"{OP} == 2'd0 ? {STEP} == 5'd0 : {STEP} >= 5'd1 && {STEP} <= ({OP} == 2'd1 ? 5'd11 : {OP} == 2'd2 ? 5'd6 : 5'd28)",
    f"G(u_diag.qr_scale) == {at(1, 7)}",
    f"G(u_diag.qr_finish) == {at(1, 11)}",
    f"G(u_diag.form_exponent) == {at(3, 1)}",
    f"G(u_diag.form_mantissa) == {at(3, 2)}",
    f"G(u_diag.form_load_h) == {at(3, 7)}",
    f"G(u_diag.form_scale_e) == {at(3, 10)}",
    f"G(u_diag.form_phase) == {at(3, 14)}",
    f"G(u_diag.form_sign) == {at(3, 15)}",
    f"G(u_diag.form_angle) == {at(3, 26)}",
    f"G(u_diag.form_product_u) == {at(3, 27)}",
    f"G(u_diag.form_finish) == {at(3, 28)}",
    f"G(u_diag.root_load) == ({at(1, 1)} || {at(3, 4, 9, 16)})",
    f"G(u_diag.divide_root) == ({at(1, 6)} || {at(3, 9, 21)})",
    f"G(u_diag.mult_inv) == ({at(1, 10)} || {at(3, 13, 25)})",
]

def D(name):
    return f"G(u_diag.{name})"


def DM(name):
    return f"M(u_diag.{name})"


def between(op, first, last):
    return f"({OP} == 2'd{op} && {STEP} >= 5'd{first} && {STEP} <= 5'd{last})"


# The reciprocal unit, for next_recip. Its digit count and every register
# but the quotient are equal from the cycle after its last load, and the
# quotient four more bits a cycle.
RECIPROCAL_REGISTERS = ["rem_q", "divisor_q", "triple_q", "shift_q", "pow2_q", "zero_q", "count_q", "active_q"]
QUOTIENT_BITS = (f"({OP} == 2'd1 ? ({STEP} >= 5'd10 ? 5'd16 : {STEP} >= 5'd7 ? 5'd4 * ({STEP} - 5'd6) : 5'd0)"
                 f" : {OP} == 2'd3 ? ({STEP} >= 5'd13 ? 5'd16 : {STEP} >= 5'd10 ? 5'd4 * ({STEP} - 5'd9) : 5'd0)"
                 f" : {OP} == 2'd2 ? ({STEP} >= 5'd6 ? 5'd16 : {STEP} >= 5'd2 ? 5'd4 * ({STEP} - 5'd2) : 5'd0)"
                 f" : 5'd0)")

RECIPROCAL = [
    # digit count after each load
    f"!{between(1, 7, 9)} || ({D('u_recip.active_q')} && {D('u_recip.count_q')} == 3'(5'd10 - {STEP}))",
    f"!{between(3, 10, 12)} || ({D('u_recip.active_q')} && {D('u_recip.count_q')} == 3'(5'd13 - {STEP}))",
    f"!{between(2, 2, 5)} || ({D('u_recip.active_q')} && {D('u_recip.count_q')} == 3'(5'd6 - {STEP}))",
    # strobes of the unit, at every start in gate
    f"{D('recip_prepare')} == {at(2, 1)}",
    f"{DM('recip_prepare')} == ({OP} != 2'd0 && {STEP} == 5'd1)",
    f"{D('recip_finish')} == {at(2, 6)}",
    f"{DM('recip_finish')} == ({OP} != 2'd0 && {STEP} == 5'd6)",
    # the unit after its last load
    f"!({between(1, 7, 11)} || {between(3, 10, 28)} || {between(2, 2, 6)}) || ("
    + " && ".join(f"{D('u_recip.' + name)} == {DM('u_recip.' + name)}" for name in RECIPROCAL_REGISTERS) + ")",
    f"(({D('u_recip.quotient_q')} ^ {DM('u_recip.quotient_q')}) & ~(16'hFFFF << {QUOTIENT_BITS})) == 16'd0",
    # a pending reciprocal and its result
    f"!G(u_watch.pending) || ({between(2, 1, 6)} && !{D('recip_valid')} && !{DM('recip_valid')})"
    f" || ({OP} == 2'd0 && {D('recip_valid')} && {DM('recip_valid')} && {D('recip_inv')} == {DM('recip_inv')}"
    f" && {D('recip_shift')} == {DM('recip_shift')} && {D('recip_zero')} == {DM('recip_zero')})",
]

# The factor registers, for form_scale_n. gate's extra load after a clear is
# replaced before a product of it is taken, so the multipliers of the two
# copies see different inputs only in the cycles where nothing takes their
# products.
FACTOR_LOAD = [
    f"{D('recip_prepare')} == {at(2, 1)}",
    f"{D('recip_finish')} == {at(2, 6)}",
    f"{DM('form_scale_n')} == {D('form_scale_n')} || {OP} == 2'd0",
    f"{D('factor_a_q')} == {DM('factor_a_q')} || {OP} == 2'd0 || {OP} == 2'd2 || {between(1, 1, 7)} || {between(3, 1, 2)}",
] + [
    f"box{j}_same || {OP} == 2'd0 || {between(2, 2, 6)} || {between(1, 2, 8)} || {between(3, 2, 3)}" for j in range(3)
] + [
    f"box{j}_same || (!{D('norm_en_a_q')} && !{D('norm_en_b_q')})" for j in range(3)
]

# The formatter's leading selection, for compare_valid: register x of gold is
# F(x) and of gate FM(x), and the rule registers are R(x).
def F(name):
    return f"G(u_formatter.{name})"


def FM(name):
    return f"M(u_formatter.{name})"


def R(name):
    return f"G(u_rules.{name})"


SCANNING = f"({F('selecting')} || {F('compare_valid')})"
NEXT_COMPARE = f"({F('compare_valid')} ? {F('compare_column')} : {F('scan_column')})"
BELOW_NEXT = f"((17'd1 << {NEXT_COMPARE}) - 17'd1)"
SELECTED_COUNT = " + ".join(f"5'({F('selected')}[{column}])" for column in range(16))

SELECTION = [
    # the extra compare: the first cycle after a selection reset, column 0
    f"{F('compare_valid')} == {FM('compare_valid')} || (!{F('compare_valid')} && {R('reset_before')}"
    f" && !{F('selecting')} && ({F('compare_column')} == 4'd0 || {R('short_risk')}) && {F('selected')} == 16'd0"
    f" && !{F('best_valid')} && !{FM('best_valid')} && !{F('leading_ready')})",
    # its result stands until the next selection clears it
    f"({F('best_valid')} == {FM('best_valid')} && (!{F('best_valid')} || ({F('best_norm')} == {FM('best_norm')}"
    f" && {F('best_column')} == {FM('best_column')})))"
    f" || (!{F('best_valid')} && {FM('best_valid')} && !{SCANNING} && !{R('selecting')})",
    # the scan, one compare behind the read
    f"!{F('selecting')} || {F('compare_valid')} || {F('scan_column')} == 4'd0",
    f"!{F('selecting')} || !{F('compare_valid')}"
    f" || ({F('scan_column')} == {F('compare_column')} + 4'd1 && {F('compare_column')} != 4'd15)",
    f"{F('selecting')} || {F('scan_column')} == 4'd0",
    f"{F('selecting')} || !{F('compare_valid')} || {F('compare_column')} == 4'd15",
    f"{R('selecting')} == ({SCANNING} || {F('leading_ready')})",
    f"!{F('leading_ready')} || !{SCANNING}",
    # one column is selected a selection, so one is still free while one runs
    f"{R('started')} <= 5'd16",
    f"!{R('selecting')} || ({R('started')} != 5'd0 && !{R('reset_before')})",
    f"{SELECTED_COUNT} + 5'({R('selecting')} && !{F('leading_ready')}) == {R('started')}",
    # a best column is one not yet selected
    f"!{F('best_valid')} || !{SCANNING} || !{F('selected')}[{F('best_column')}]",
    # with no best yet, every column before the next compare is selected
    f"{F('best_valid')} || !{SCANNING} || ({F('selected')} & {BELOW_NEXT}) == {BELOW_NEXT}",
]

# Each mutant names the text it replaces, which must occur exactly once.
PROOFS = {
    "quiet_count": {
        "place": "rtl/alder_cce_sequencer.sv:267",
        "change": "bit 2 of 'quiet_count + 3'd1' stuck at 1",
        "file": "rtl/alder_cce_sequencer.sv",
        "before": "quiet_count <= quiet_count + 3'd1;",
        "after": "quiet_count <= (quiet_count + 3'd1) | 3'b100;",
        "top": "alder_cce_sequencer",
        "files": SEQUENCER,
    },
    "compare_valid": {
        "place": "rtl/alder_cce_formatter.sv:178",
        "change": "compare_valid takes 1 in its clear branch",
        "file": "rtl/alder_cce_formatter.sv",
        "before": "compare_valid <= 1'b0;",
        "after": "compare_valid <= 1'b1;",
        "top": "formatter_rules",
        "files": ["rtl/alder_cce_formatter.sv"],
        "cut": [],
        "depth": 2,
        "when": "G(legal)",
        "exempt": [r"u_formatter\.(compare_valid|best_valid|best_norm|best_column)"],
        "invariant": SELECTION,
    },
    "compare_valid_rules": {
        "place": "rtl/alder_cce_sequencer.sv",
        "change": "none: the sequencer keeps the rules that the compare_valid proof assumes",
        "top": "sequencer_rules",
        "files": SEQUENCER,
        "property": True,
    },
    "leading_rules": {
        "place": "rtl/alder_cce_regfile.sv",
        "change": "none: the register file keeps the run_leading rule that compare_valid_rules assumes",
        "top": "leading_rules",
        "files": ["rtl/alder_cce_regfile.sv"],
        "property": True,
    },
    "form_scale_n": {
        "place": "rtl/alder_diag.sv:139",
        "change": "form_scale_n ignores clear",
        "file": "rtl/alder_diag.sv",
        "before": "form_scale_n <= 1'b0;",
        "after": "form_scale_n <= next_form && (step_next == 5'd22);",
        "top": "diag_unit",
        "files": DIAG_CUT,
        "cut": ["alder_diag_mult"],
        "depth": 2,
        "when": "G(legal_before)",
        "exempt": [r"u_diag\.factor_a_q", r"u_diag\.form_scale_n", r"box[0-2]_same"],
        "invariant": DIAG_SEQUENCE + FACTOR_LOAD,
    },
    "next_recip": {
        "place": "rtl/alder_diag.sv:135",
        "change": "next_recip stuck at 1",
        "file": "rtl/alder_diag.sv",
        "before": "assign next_recip = (op_next == OP_RECIP);",
        "after": "assign next_recip = 1'b1;",
        "top": "diag_recip_unit",
        "files": DIAG_CUT,
        "cut": ["alder_diag_mult"],
        "depth": 2,
        "exempt": [r"u_diag\.recip_(prepare|finish|valid|inv|shift|zero)", r"u_diag\.u_recip\..*"],
        "invariant": DIAG_SEQUENCE + RECIPROCAL,
    },
    "recip_reads": {
        "place": "rtl/alder_lane_control.sv",
        "change": "none: the control reads the cell's reciprocal only while one is pending",
        "top": "lane_core",
        "files": LANE_CORE_CUT,
        "cut": ["alder_diag_mult"],
        "property": True,
    },
    "norm_idle": {
        "place": "rtl/alder_lane_control.sv",
        "parameters": {"RULE": 1},
        "change": "none: norm words reach the cell only while it is idle (the rule of form_scale_n)",
        "top": "lane_core",
        "files": LANE_CORE_CUT,
        "cut": ["alder_diag_mult"],
        "property": True,
    },
}

# Proofs still undecided, which --open runs; none at present. Each has to
# end in PROVED before its survivor counts as settled.
OPEN = {}

# Mutants that change the ports; each proof must end in a counterexample.
OBSERVABLE = {
    "quiet_count_bit1": {
        "place": "rtl/alder_cce_sequencer.sv:267",
        "change": "bit 1 of 'quiet_count + 3'd1' stuck at 1 (lands after 2 quiet cycles)",
        "file": "rtl/alder_cce_sequencer.sv",
        "before": "quiet_count <= quiet_count + 3'd1;",
        "after": "quiet_count <= (quiet_count + 3'd1) | 3'b010;",
        "top": "alder_cce_sequencer",
        "files": SEQUENCER,
    },
    "compare_valid_rules_free": {
        "place": "rtl/alder_cce_sequencer.sv",
        "change": "none, with reset_n free to pulse low for one cycle during a selection",
        "top": "sequencer_rules",
        "parameters": {"RESET_RULE": 0},
        "files": SEQUENCER,
        "property": True,
    },
}


# The cut proofs above, each on a change of the cell's busy output (a port
# of the cell and of the lane's scheduler and control).
BUSY_EARLY = {
    "place": "rtl/alder_diag.sv:163",
    "change": "busy_q clear during reciprocals",
    "file": "rtl/alder_diag.sv",
    "before": "busy_q <= (op_next != OP_IDLE);",
    "after": "busy_q <= (op_next != OP_IDLE) && (op_next != OP_RECIP);",
}
OBSERVABLE["next_recip_busy"] = dict(PROOFS["next_recip"], **BUSY_EARLY)
OBSERVABLE["form_scale_n_busy"] = dict(PROOFS["form_scale_n"], **BUSY_EARLY)
OBSERVABLE["recip_reads_unheld"] = dict(
    PROOFS["recip_reads"],
    place="rtl/alder_lane_scheduler.sv:122",
    change="the scheduler ignores hold (survivor 94's change)",
    file="rtl/alder_lane_scheduler.sv",
    before="assign start_ready = state == Idle && !hold && packet_valid && packet_first;",
    after="assign start_ready = state == Idle && packet_valid && packet_first;",
)

OBSERVABLE["norm_idle_unstreamed"] = dict(
    PROOFS["norm_idle"],
    place="rtl/alder_lane_control.sv:258",
    change="norm words leave the control outside its stream state",
    file="rtl/alder_lane_control.sv",
    before="assign norm_en_a = state == Stream && (pass1 || norm) && arrive_a;",
    after="assign norm_en_a = (pass1 || norm) && arrive_a;",
)
OBSERVABLE["compare_valid_count"] = dict(
    PROOFS["compare_valid"],
    place="rtl/alder_cce_formatter.sv:110",
    change="words_received counts two a word",
    before="words_received <= words_received + 5'd1;",
    after="words_received <= words_received + 5'd2;",
)
OBSERVABLE["leading_rules_uncapped"] = dict(
    PROOFS["leading_rules"],
    place="rtl/alder_cce_regfile.sv:188",
    change="run_leading takes LEADING without the cap at 16",
    file="rtl/alder_cce_regfile.sv",
    before="run_leading <= (leading > 5'd16) ? 5'd16 : leading;",
    after="run_leading <= leading;",
)


# Survivor 94. The scheduler is compared under the rule that no packet
# waits while hold is high, and the lane keeps that rule under the ring's
# rules at its ports (hold_watch in tests/mutants/hold.sv).
SCHEDULER_HOLD = ["rtl/alder_lane_scheduler.sv", "tests/mutants/hold.sv"]
LANE_HOLD = ["rtl/alder_lane_ring.sv", "rtl/alder_lane_fifo.sv", "rtl/alder_lane_decoder.sv",
             "rtl/alder_lane_scheduler.sv", "rtl/alder_lane_control.sv", "tests/mutants/hold.sv"]

PROOFS["start_ready"] = {
    "place": "rtl/alder_lane_scheduler.sv:122",
    "change": "!hold stuck at 1 in start_ready",
    "file": "rtl/alder_lane_scheduler.sv",
    "before": "assign start_ready = state == Idle && !hold && packet_valid && packet_first;",
    "after": "assign start_ready = state == Idle && packet_valid && packet_first;",
    "top": "scheduler_hold",
    "files": SCHEDULER_HOLD,
}
PROOFS["hold_packets"] = {
    "place": "rtl/alder_lane_ring.sv",
    "change": "none: no noise or calibration word waits at the scheduler while hold is high (the rule of start_ready)",
    "top": "lane_hold",
    "files": LANE_HOLD,
    "property": True,
    "depth": 2,
}

OBSERVABLE["start_ready_unruled"] = dict(
    PROOFS["start_ready"],
    parameters={"RULE": 0},
    change="survivor 94's change, with the rule of start_ready dropped",
)
OBSERVABLE["start_ready_scale"] = dict(
    PROOFS["start_ready"],
    place="rtl/alder_lane_scheduler.sv:124",
    change="a calibration packet starts while the rotator is not ready",
    before="assign start_calibration = start_ready && packet_calibration && rotator_ready;",
    after="assign start_calibration = start_ready && packet_calibration;",
)
OBSERVABLE["hold_packets_factor"] = dict(
    PROOFS["hold_packets"],
    place="rtl/alder_lane_ring.sv:94",
    change="factor words reach the scheduler as packets",
    file="rtl/alder_lane_ring.sv",
    before="assign packet_valid = head_present && head[8:7] == 2'b00;",
    after="assign packet_valid = head_present && head[8] == 1'b0;",
)


# Survivor 95: the lanes' reset tail (tests/mutants/tail.sv). The reset
# pipeline is compared outside the one cycle in which the two enables may
# differ, the lane is shown to reach a state that the missing edge leaves
# unchanged, and the top to keep the quiet window rule that the lane needs.
TAIL = "tests/mutants/tail.sv"
TAIL_BOXES = "tests/mutants/tail_boxes.sv"
TAIL_CELLS = ["sky130_fd_sc_hd__sdlclkp_4", "sky130_fd_sc_hd__conb_1", "sky130_sram_2kbyte_1rw1r_32x512_8", "alder_lane"]
TAIL_RESET = ["rtl/alder_cce_reset.sv", TAIL]
TAIL_LANE = ["rtl/alder_lane.sv", "rtl/alder_lane_ring.sv", "rtl/alder_lane_fifo.sv", "rtl/alder_lane_decoder.sv",
        "rtl/alder_lane_row_store.sv", "rtl/alder_clock_gate.sv", "rtl/alder_diag.sv", "rtl/alder_diag_mult.sv",
        "rtl/alder_sqrt.sv", "rtl/alder_recip.sv", "rtl/alder_lane_rotator.sv", "rtl/alder_lane_multiplier.sv",
        "rtl/alder_lane_gamma.sv", "rtl/alder_lane_ports.sv", "rtl/alder_lane_scheduler.sv",
        "rtl/alder_lane_control.sv"]
TAIL_TOP = ["rtl/alder_cce.sv", "rtl/alder_cce_reset.sv", "rtl/alder_cce_regfile.sv", "rtl/alder_cce_sequencer.sv",
       "rtl/alder_cce_pair_table.sv", "rtl/alder_cce_input.sv", "rtl/alder_cce_ring_stage.sv",
       "rtl/alder_cce_ring_buffer.sv", "rtl/alder_cce_wrap.sv", "rtl/alder_cce_formatter.sv",
       "rtl/alder_cce_crossbar.sv", "rtl/alder_bank.sv", "rtl/alder_tie.sv"]

# The lane registers that take an input at every edge, which the missing edge
# may leave different, and the idle state in which no other register reads
# them.
TAIL_CAPTURES = ["u_decoder.op_q", "u_decoder.arg_q", "cal_shift", "u_ring.in_word_q"]
TAIL_IDLE = [
    "Q(u_decoder.valid_q) == 1'b0",
    "Q(u_ring.in_valid_q) == 1'b0",
    "Q(command_pending) == 1'b0",
    "Q(u_control.state) == 4'd0",
    "Q(u_scheduler.state) == 3'd0",
    "Q(u_ring.u_input_fifo.count) == 5'd0",
]

RESET_HOLD = {
    "place": "rtl/alder_cce_reset.sv:40",
    "file": "rtl/alder_cce_reset.sv",
    "before": "assign reset_hold = ~(reset_stage1 & reset_stage2 & open_stage3 & open_stage4);",
    "after": "assign reset_hold = ~(reset_stage1 & reset_stage2 & open_stage3 & 1'b1);",
}

PROOFS["tail_enable"] = dict(
    RESET_HOLD,
    change="open_stage4 stuck at 1 in reset_hold, enables compared outside tail cycles",
    top="reset_tail",
    files=TAIL_RESET,
)
PROOFS["tail_window"] = {
    "place": "rtl/alder_cce_reset.sv",
    "change": "none: the lanes' clocks run in the six cycles before a tail cycle",
    "top": "reset_window",
    "files": TAIL_RESET,
    "property": True,
}
PROOFS["tail_settle"] = {
    "method": "settle",
    "place": "rtl/alder_lane.sv",
    "change": "none: after a flush and six idle edges, one more changes only the input captures",
    "top": "lane_settle",
    "parameters": {"FLUSH": 4},
    "files": TAIL_LANE + [TAIL],
    "cells": TAIL_CELLS[:1],
}
PROOFS["tail_step"] = {
    "method": "step",
    "place": "rtl/alder_lane.sv",
    "change": "none: in the idle state the input captures reach no other register",
    "top": "alder_lane",
    "files": TAIL_LANE,
    "cells": TAIL_CELLS[:1],
    "idle": TAIL_IDLE,
}
PROOFS["tail_quiet"] = {
    "method": "watch",
    "place": "rtl/alder_lane.sv",
    "change": "none: the lane sends no ring word or credit in the quiet window (the rule of tail_inputs)",
    "top": "lane_quiet",
    "files": ["rtl/alder_cce_reset.sv"] + TAIL_LANE + [TAIL],
    "cells": TAIL_CELLS[:1],
    "property": True,
}
PROOFS["tail_inputs"] = {
    "method": "boxes",
    "place": "rtl/alder_cce.sv",
    "change": "none: the top keeps the quiet window rule of tail_settle",
    "top": "top_tail",
    "files": TAIL_TOP + [TAIL],
    "cells": TAIL_CELLS[1:],
    "property": True,
}

# Both rules must hold in the mutant's top as well.
PROOFS["tail_quiet_mutant"] = dict(
    PROOFS["tail_quiet"],
    change="survivor 95's change: the mutant's lane keeps the rule of tail_inputs",
    file=RESET_HOLD["file"],
    before=RESET_HOLD["before"],
    after=RESET_HOLD["after"],
)
PROOFS["tail_inputs_mutant"] = dict(
    PROOFS["tail_inputs"],
    change="survivor 95's change: the mutant's top keeps the quiet window rule",
    file=RESET_HOLD["file"],
    before=RESET_HOLD["before"],
    after=RESET_HOLD["after"],
)

OBSERVABLE["tail_enable_short"] = dict(
    PROOFS["tail_enable"],
    place="rtl/alder_cce_reset.sv:17",
    change="a tail of three cycles, after every run as well",
    before="localparam int TAIL_CYCLES = 4;",
    after="localparam int TAIL_CYCLES = 3;",
)
OBSERVABLE["tail_window_short"] = dict(
    PROOFS["tail_window"],
    place="rtl/alder_cce_reset.sv:17",
    change="a tail of two cycles",
    file="rtl/alder_cce_reset.sv",
    before="localparam int TAIL_CYCLES = 4;",
    after="localparam int TAIL_CYCLES = 2;",
)
OBSERVABLE["tail_settle_free"] = dict(
    PROOFS["tail_settle"],
    parameters={"FLUSH": 4, "QUIET": 0},
    change="none, with commands, ring words, credits and clears free in the tail",
)
OBSERVABLE["tail_step_word"] = dict(
    PROOFS["tail_step"],
    idle=[term for term in TAIL_IDLE if "in_valid_q" not in term],
    change="none, with a ring word free to wait in the lane's input register",
)
OBSERVABLE["tail_quiet_free"] = dict(
    PROOFS["tail_quiet"],
    parameters={"QUIET": 0},
    change="none, with commands, ring words, credits and clears free in the quiet window",
)
OBSERVABLE["tail_inputs_late"] = dict(
    PROOFS["tail_inputs"],
    place="rtl/alder_cce_sequencer.sv:206",
    change="lanes_active rises a cycle after START",
    file="rtl/alder_cce_sequencer.sv",
    before="assign lanes_active = (state != S_IDLE) | start_run;",
    after="assign lanes_active = (state != S_IDLE);",
)



# The ring's rules at the lanes' ports (tests/mutants/ring.sv): the top keeps
# them while each lane keeps its side, and each lane keeps its side while the
# rules hold, each proof assuming the other only in earlier cycles.
RING = "tests/mutants/ring.sv"
LANE_PORTS = ["rtl/alder_lane_ring.sv", "rtl/alder_lane_fifo.sv", "rtl/alder_lane_decoder.sv",
              "rtl/alder_lane_scheduler.sv", "rtl/alder_lane_control.sv", RING]

PROOFS["lane_ports"] = {
    "place": "rtl/alder_lane_ring.sv",
    "change": "none: the lane returns credits only for held words and sts_done only for its command",
    "top": "lane_ports",
    "files": LANE_PORTS,
    "property": True,
    "depth": 2,
}

# The lane's element path, with the diagonal cell's datapath cut so that its
# sequencer stays exact. The proof is one step of induction over the unit's
# invariant: from any start, a cycle in which every bit of ok holds is
# followed by one in which each holds (bmc3 over two frames, every register
# free in the first but the two that mark it, each bit its own output). ok
# holds in the first cycle from zeros, and lane_elements_start checks the
# first cycles after reset as well.
LANE_ELEMENTS = ["rtl/alder_lane_ring.sv", "rtl/alder_lane_fifo.sv", "rtl/alder_lane_decoder.sv",
                 "rtl/alder_lane_scheduler.sv", "rtl/alder_lane_control.sv", "rtl/alder_lane_rotator.sv",
                 "rtl/alder_lane_multiplier.sv", "rtl/alder_lane_ports.sv", "rtl/alder_diag.sv",
                 "tests/mutants/lane.sv"]
DIAG_DATAPATH = ["alder_diag_mult", "alder_sqrt", "alder_recip"]

PROOFS["lane_elements"] = {
    "place": "rtl/alder_lane_scheduler.sv",
    "change": "none: the lane keeps the second part of its side, and its packets out keep their shape",
    "top": "lane_elements",
    "files": LANE_ELEMENTS,
    "cut": DIAG_DATAPATH,
    "property": True,
    "parameters": {"STEP": 1},
    "free_start": True,
    "bounded": 2,
    "split": True,
    "seconds": 3600,
}
PROOFS["lane_elements_start"] = dict(
    PROOFS["lane_elements"],
    change="none: the first 12 cycles from reset",
    parameters={},
    free_start=False,
    bounded=12,
)

SEQUENCER_LANES = ["rtl/alder_cce_reset.sv"] + SEQUENCER + [RING]

PROOFS["ring_commands"] = {
    "place": "rtl/alder_cce_sequencer.sv",
    "change": "none: the sequencer sends each lane one legal command at a time, with its clock running",
    "top": "ring_commands",
    "files": SEQUENCER_LANES,
    "property": True,
}
PROOFS["ring_link"] = {
    "place": "rtl/alder_cce_ring_stage.sv",
    "change": "none: a ring stage holds at most 16 words in the next lane",
    "top": "ring_link",
    "files": SEQUENCER_LANES + ["rtl/alder_cce_ring_stage.sv", "rtl/alder_cce_ring_buffer.sv",
                                "rtl/alder_cce_wrap.sv"],
    "property": True,
}
PROOFS["ring_link_wrap"] = dict(
    PROOFS["ring_link"],
    place="rtl/alder_cce_wrap.sv",
    change="none: the wrap stage holds at most 16 words in lane 0",
    parameters={"WRAP": 1},
)

PROOFS["input_quiet"] = {
    "place": "rtl/alder_cce_input.sv",
    "change": "none: from FREEZE to calibration and from IDENT on, no vector is in the triangle or on its way in",
    "top": "input_quiet",
    "files": SEQUENCER_LANES + ["rtl/alder_cce_input.sv", "rtl/alder_cce_wrap.sv", "rtl/alder_cce_ring_buffer.sv"],
    "property": True,
}

PROOFS["ring_elements"] = {
    "place": "rtl/alder_cce_input.sv",
    "change": "none: no element word reaches a lane while a command is outstanding, a command finds none held, "
              "and every lane gets whole packets of its row's shape",
    "top": "ring_elements",
    "files": SEQUENCER_LANES + ["rtl/alder_cce_input.sv", "rtl/alder_cce_wrap.sv", "rtl/alder_cce_ring_stage.sv",
                                "rtl/alder_cce_ring_buffer.sv"],
    "property": True,
    "depth": 3,
}

OBSERVABLE["ring_commands_unkept"] = dict(
    PROOFS["ring_commands"],
    parameters={"LANE_RULES": 0},
    change="none, with the lanes' sts_done free",
)
OBSERVABLE["ring_link_credits"] = dict(
    PROOFS["ring_link"],
    place="rtl/alder_cce_ring_stage.sv:27",
    change="a ring stage starts with 17 credits",
    file="rtl/alder_cce_ring_stage.sv",
    before="localparam logic [4:0] FIFO_CREDITS = 5'd16;",
    after="localparam logic [4:0] FIFO_CREDITS = 5'd17;",
)
OBSERVABLE["ring_link_wrap_unkept"] = dict(
    PROOFS["ring_link_wrap"],
    parameters={"WRAP": 1, "LANE_RULES": 0},
    change="none, with lane 0's credits free",
)
OBSERVABLE["input_quiet_drain"] = dict(
    PROOFS["input_quiet"],
    place="rtl/alder_cce_sequencer.sv:405",
    change="the sequencer sends FREEZE without waiting for the triangle to drain",
    file="rtl/alder_cce_sequencer.sv",
    before="if (triangle_empty) begin",
    after="if (1'b1) begin",
)
# A counterexample starts after the 19 cycles of START's clear, deeper than
# the induction's bounded check, so this change goes to dprove.
OBSERVABLE["ring_elements_unkept"] = dict(
    PROOFS["ring_elements"],
    parameters={"LANE_RULES": 0},
    depth=0,
    change="none, with the lanes' ports free (dprove)",
)
OBSERVABLE["ring_elements_shapeless"] = dict(
    PROOFS["ring_elements"],
    parameters={"LANE_SHAPE": 0},
    depth=0,
    change="none, with the packet shape dropped from the lanes' side (dprove)",
)
OBSERVABLE["ring_elements_row"] = dict(
    PROOFS["ring_elements"],
    place="rtl/alder_cce_wrap.sv:159",
    depth=0,
    change="the wrap sends input packets to lane 0 as row 1 (dprove)",
    file="rtl/alder_cce_wrap.sv",
    before="out_row <= 4'd0;",
    after="out_row <= 4'd1;",
)
OBSERVABLE["lane_elements_stale"] = dict(
    PROOFS["lane_elements"],
    place="rtl/alder_lane_scheduler.sv:209",
    change="the first entry column is set only by an entry, as before the fix",
    file="rtl/alder_lane_scheduler.sv",
    before="end else if (state == QrWait || state == CalWait) begin\n      column <= row + 1'b1;\n    end",
    after="end",
)
OBSERVABLE["lane_elements_latency"] = dict(
    PROOFS["lane_elements"],
    place="rtl/alder_diag.sv:52",
    change="the diagonal cell's rotation ends after 4 steps, not 11",
    file="rtl/alder_diag.sv",
    before="localparam logic [4:0] QR_LAST    = 5'd11;",
    after="localparam logic [4:0] QR_LAST    = 5'd4;",
)
OBSERVABLE["lane_ports_credit"] = dict(
    PROOFS["lane_ports"],
    place="rtl/alder_lane_ring.sv:102",
    change="the ring interface also returns a credit for each word it takes in",
    file="rtl/alder_lane_ring.sv",
    before="ring_in_credit <= input_pop;",
    after="ring_in_credit <= input_pop || in_valid_q;",
)
OBSERVABLE["input_quiet_unruled"] = dict(
    PROOFS["input_quiet"],
    parameters={"RING_RULE": 0},
    change="none, with the ring free to retire a vector that is not in it",
)


# Survivor 3: select_clear never rises. The formatter's selection is already
# clear whenever select_clear comes, since START, ABORT and reset clear it
# and no selection starts before the dump. A register of gold is F(x), and
# the rule's start flag is W(x).
def W(name):
    return f"G(u_watch.{name})"


SELECTION_CLEAR = [
    f"{W('started')} || ({F('selecting')} == 1'b0 && {F('compare_valid')} == 1'b0 && {F('selected')} == 16'd0"
    f" && !{F('best_valid')} && !{F('leading_ready')} && {F('scan_column')} == 4'd0)",
]

SELECT_CLEAR = {
    "place": "rtl/alder_cce_formatter.sv:178",
    "file": "rtl/alder_cce_formatter.sv",
    "before": "if (!reset_n || clear || select_clear) begin",
    "after": "if (!reset_n || clear) begin",
}

PROOFS["select_clear"] = dict(
    SELECT_CLEAR,
    change="select_clear stuck at 0 at the formatter (survivor 3's change at the sequencer's output)",
    top="formatter_select",
    files=["rtl/alder_cce_formatter.sv"],
    cut=[],
    depth=2,
    when="G(legal)",
    exempt=[],
    invariant=SELECTION_CLEAR,
)
PROOFS["select_clear_rule"] = {
    "place": "rtl/alder_cce_sequencer.sv",
    "change": "none: the sequencer sends select_clear only while no selection has started since unit_clear or reset",
    "top": "sequencer_select",
    "files": SEQUENCER,
    "property": True,
}

OBSERVABLE["select_clear_unruled"] = dict(
    PROOFS["select_clear"],
    parameters={"RULE": 0},
    change="survivor 3's change, with the rule of select_clear dropped",
)
OBSERVABLE["select_clear_rule_leading"] = dict(
    PROOFS["select_clear_rule"],
    place="rtl/alder_cce_sequencer.sv:618",
    change="the sequencer sends select_clear with every select_leading",
    file="rtl/alder_cce_sequencer.sv",
    before="              select_leading <= 1'b1;",
    after="              select_leading <= 1'b1;\n              select_clear <= 1'b1;",
)


# Lane survivor 107: qr_scale high in every QR step. The factor registers
# then take the scaled operands from step 1, but the operands and the
# reciprocal's shift hold from step 7 to the end of the rotation, so from
# step 8 both copies hold the same factors, and no product of the steps
# before is used.
PROOFS["qr_scale"] = {
    "place": "rtl/alder_diag.sv:164",
    "change": "'step_next == 5'd7' stuck at 1 in qr_scale",
    "file": "rtl/alder_diag.sv",
    "before": "qr_scale <= next_qr && (step_next == 5'd7);",
    "after": "qr_scale <= next_qr;",
    "top": "diag_unit",
    "files": DIAG_CUT,
    "cut": ["alder_diag_mult"],
    "depth": 3,
    "when": "G(legal_before)",
    "exempt": [r"u_diag\.factor_a_q", r"u_diag\.qr_scale", r"box[0-2]_same"],
    "invariant": DIAG_SEQUENCE + [
        f"{D('recip_prepare')} == {at(2, 1)}",
        f"{D('recip_finish')} == {at(2, 6)}",
        f"{DM('qr_scale')} == ({OP} == 2'd1)",
        f"{D('factor_a_q')} == {DM('factor_a_q')} || {OP} == 2'd0 || {OP} == 2'd2 || {between(1, 1, 7)} || {between(3, 1, 2)}",
    ] + [
        f"box{j}_same || {OP} == 2'd0 || {between(2, 2, 6)} || {between(1, 2, 8)} || {between(3, 2, 3)}" for j in range(3)
    ] + [
        f"box{j}_same || (!{D('norm_en_a_q')} && !{D('norm_en_b_q')})" for j in range(3)
    ],
}
OBSERVABLE["qr_scale_busy"] = dict(
    PROOFS["qr_scale"],
    change="qr_scale high in every step of every operation",
    after="qr_scale <= (op_next != OP_IDLE);",
)


# Survivor 16: the root's power-of-two flag stays 0 after a load whose head
# digit is 1 or 2. The reciprocal of a power of two v then comes from the
# digits, and every digit is 3 because the remainder stays v, so the
# quotient reaches 0xFFFF and inv reads 0x1FFFF as the flag would give.
# A register of gold is S(x) or V(x), of gate SM(x) or VM(x), and the
# unit's read counter is U(x).
def S(name):
    return f"G(u_sqrt.{name})"


def SM(name):
    return f"M(u_sqrt.{name})"


def V(name):
    return f"G(u_recip.{name})"


def VM(name):
    return f"M(u_recip.{name})"


def U(name):
    return f"G({name})"


def power_of_two(value):
    return f"({value} != 17'd0 && ({value} & ({value} - 17'd1)) == 17'd0)"


ROOT_POW2 = [
    # the root's digit count
    f"!{S('active_q')} || ({S('count_q')} >= 3'd1 && {S('count_q')} <= 3'd4 && {S('last_q')} == ({S('count_q')} == 3'd1))",
    f"{S('active_q')} || !{S('last_q')}",
    # gold's flag on a power of two with its gap and multiples, small enough
    # for the digits still to come
    f"{SM('pow2_q')} == {S('pow2_q')} || (!{SM('pow2_q')} && {power_of_two(S('root_q'))}"
    f" && {S('gap_q')} == {S('root_q')} && {S('triple_q')} == 19'(3 * {S('root_q')}) && !{S('empty_q')}"
    f" && (!{S('active_q')} || {S('last_q')} || {S('triple_next_q')} == 18'(3 * {S('root_q')} + 1))"
    f" && (!{S('active_q')} || ({S('root_q')} >> (5'd2 + 5'd4 * (5'd4 - 5'({S('count_q')})))) == 17'd0))",
    # the reciprocal's digit count after a start from the root
    f"{U('since')} == 3'd0 || ({V('active_q')} == ({U('since')} != 3'd4)"
    f" && ({U('since')} == 3'd4 || {V('count_q')} == 3'd4 - {U('since')}))",
    f"!{U('value_seen')} || ({U('since')} == 3'd0 && {VM('pow2_q')} == {V('pow2_q')})",
    # gold's flag on a power of two, whose remainder stays the divisor while
    # every digit is 3
    f"{VM('pow2_q')} == {V('pow2_q')} || (!{VM('pow2_q')} && {power_of_two(V('divisor_q'))}"
    f" && {V('triple_q')} == 19'(3 * {V('divisor_q')}) && ({U('since')} == 3'd0 || ({V('rem_q')} == {V('divisor_q')}"
    f" && ({V('quotient_q')} | 16'(17'h0FFFF << (5'd4 * 5'({U('since')})))) == 16'hFFFF)))",
]

PROOFS["root_pow2"] = {
    "place": "rtl/alder_sqrt.sv:246",
    "change": "'(head_root == 2'd1) || (head_root == 2'd2)' stuck at 0 in pow2_q",
    "file": "rtl/alder_sqrt.sv",
    "before": "pow2_q <= (head_root == 2'd1) || (head_root == 2'd2);",
    "after": "pow2_q <= 1'b0;",
    "top": "root_recip",
    "files": ["rtl/alder_sqrt.sv", "rtl/alder_recip.sv"],
    "cut": [],
    "depth": 2,
    "exempt": [r"u_sqrt\.pow2_q", r"u_recip\.pow2_q"],
    "invariant": ROOT_POW2,
}
OBSERVABLE["root_pow2_early"] = dict(
    PROOFS["root_pow2"],
    parameters={"READ_AT": 2},
    change="survivor 16's change, with inv read two cycles after a start from the root",
)


# Survivor 32, drawn in lane 0: no own place is reserved for a VREAD read.
# Only lane 3 reads vectors, and a lane's decoder sets vread only from its
# own cmd_op, so lanes 0 to 2 never stream a VREAD. The same change in lane
# 3 fails the bench (test=two_runs).
PROOFS["vread_lanes"] = {
    "place": "rtl/alder_cce_sequencer.sv",
    "change": "none: the op of lanes 0 to 2 is never VREAD (survivor 32 in lane 0)",
    "top": "sequencer_vread",
    "files": SEQUENCER,
    "property": True,
}
OBSERVABLE["vread_lanes_lane0"] = dict(
    PROOFS["vread_lanes"],
    place="rtl/alder_cce_sequencer.sv:643",
    change="the sequencer sends VREAD's op to lane 0 as well",
    file="rtl/alder_cce_sequencer.sv",
    before="            cmd_op[3] <= OP_VREAD;",
    after="            cmd_op[3] <= OP_VREAD;\n            cmd_op[0] <= OP_VREAD;",
)


def fail_setup(message):
    print(f"prove: {message}", file=sys.stderr)
    sys.exit(2)


def make_sources(work, proof):
    gold = os.path.join(work, "gold")
    gate = os.path.join(work, "gate")
    for folder in (gold, gate):
        os.makedirs(folder)
    for path in proof["files"] + [UNITS]:
        source = os.path.join(ROOT, path)
        if not os.path.isfile(source):
            raise RuntimeError(f"missing {path}")
        shutil.copy(source, gold)
        shutil.copy(source, gate)
    if "before" not in proof:
        return

    # A property proof with a change takes it in its only copy, gold.
    with open(os.path.join(ROOT, proof["file"])) as handle:
        text = handle.read()
    count = text.count(proof["before"])
    if count != 1:
        raise RuntimeError(f"'{proof['before']}' occurs {count} times in {proof['file']}, not once")
    changed = gold if proof.get("property") else gate
    with open(os.path.join(changed, os.path.basename(proof["file"])), "w") as handle:
        handle.write(text.replace(proof["before"], proof["after"]))


def read_script(side, proof):
    names = " ".join(f"{side}/{os.path.basename(path)}" for path in proof["files"] + [UNITS])
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    return (f"read_slang --top {proof['top']} {parameters} --ignore-assertions --ignore-timing --compat vcs {names}\n"
            f"proc\n"
            f"rename {proof['top']} {side}\n"
            f"design -stash {side}\n")


# Both copies start from zeros. Inputs are free in every cycle, and each
# output bit of the two copies is compared in every cycle. A property proof
# takes one copy, whose single output must stay 0. A cut proof brings its
# own design from cut_build.
def yosys_script(proof, design=None):
    if design is None and proof.get("property"):
        design = ("plugin -i slang\n"
                  + read_script("gold", proof)
                  + f"design -copy-from gold -as {proof['top']} gold\n"
                  f"hierarchy -top {proof['top']}\n")
    elif design is None:
        design = ("plugin -i slang\n"
                  + read_script("gold", proof)
                  + read_script("gate", proof)
                  + "design -copy-from gold -as gold gold\n"
                  "design -copy-from gate -as gate gate\n"
                  "miter -equiv -flatten gold gate miter\n"
                  "hierarchy -top miter\n")
    # A proof from a free start keeps the registers without a start value
    # free, which write_aiger -zinit gives as extra inputs.
    start = "" if proof.get("free_start") else "zinit -all\n"
    return (design
            + "flatten\n"
            "memory_map\n"
            "opt_clean\n"
            + start
            + "setundef -undriven -anyseq\n"
            "techmap\n"
            "opt -fast\n"
            "simplemap\n"
            "dffunmap\n"
            "aigmap\n"
            "opt_clean\n"
            "setundef -zero\n"
            "tee -o miter.stat stat\n"
            "write_aiger -zinit miter.aig\n")


# Stage 1 of a cut proof: one copy, flattened, with every instance of a cut
# module turned into ports named <instance>__<port>, and the named internal
# wires brought out as outputs.
def cut_script(side, proof):
    names = " ".join(f"{side}/{os.path.basename(path)}" for path in proof["files"] + [UNITS])
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    script = (f"plugin -i slang\n"
              f"read_verilog -sv -lib {side}/{os.path.basename(BOXES)}\n"
              f"read_slang --top {proof['top']} {parameters} --ignore-assertions --ignore-timing --compat vcs {names}\n"
              f"proc\n"
              f"hierarchy -top {proof['top']}\n"
              f"flatten\n"
              f"opt_clean\n")
    for module in proof.get("cut", []):
        script += f"expose -evert -sep __ t:{module}\n"
    script += "delete =A:blackbox\n"
    if "invariant" in proof:
        script += "memory_map\nopt_clean\nexpose -dff\n"
    return script + f"rename {proof['top']} {side}\nwrite_json {side}.json\n"


def json_ports(path, side):
    with open(path) as handle:
        module = json.load(handle)["modules"][side]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# Stage 2: the two copies share every input. A cut instance of gold takes
# free outputs, and the same instance of gate takes the same values when its
# inputs equalled gold's in the cycle before, else values of its own, which
# holds for any function with a one-cycle register. A property proof takes
# gold alone, with its cut outputs free, and its output bad.
def pair_source(proof, ports):
    def name_of(side, name):
        return f"\\{side}_{name} "

    instances = sorted({name.rsplit("__", 1)[0] for name in ports if "__" in name})
    box_of = {instance: f"box{index}" for index, instance in enumerate(instances)}
    sides = ["gold"] if proof.get("property") else ["gold", "gate"]
    head = ["module pair (", "  input wire clk,"]
    body = []
    for name, (direction, width) in ports.items():
        if direction == "input" and name != "clk":
            if "__" not in name:
                head.append(f"  input wire [{width - 1}:0] {name_of('in', name)},")
            else:
                for side in sides:
                    head.append(f"  input wire [{width - 1}:0] {name_of('free_' + side, name)},")
    trigger_width = ports["bad"][1] if proof.get("property") and proof.get("split") else 1
    head.append(f"  output wire [{trigger_width - 1}:0] trigger" if trigger_width > 1 else "  output wire trigger")
    head.append(");")
    for side in sides:
        for name, (direction, width) in ports.items():
            if direction == "output":
                body.append(f"  wire [{width - 1}:0] {name_of(side, name)};")
    for instance in instances:
        box = box_of[instance]
        inputs = [name for name, (direction, width) in ports.items()
                  if direction == "output" and name.rsplit("__", 1)[0] == instance and not name.endswith("__clk")]
        same = " && ".join(f"({name_of('gold', name)} == {name_of('gate', name)})" for name in inputs) if len(sides) == 2 else "1'b1"
        body.append(f"  reg {box}_same = 1'b1;")
        body.append(f"  always @(posedge clk) {box}_same <= {same};")
    for side in sides:
        connections = ["    .clk(clk)"]
        for name, (direction, width) in ports.items():
            if name == "clk":
                continue
            if direction == "output":
                value = name_of(side, name)
            elif "__" not in name:
                value = name_of("in", name)
            elif side == "gold":
                value = name_of("free_gold", name)
            else:
                box = box_of[name.rsplit("__", 1)[0]]
                value = f"({box}_same ? {name_of('free_gold', name)} : {name_of('free_gate', name)})"
            connections.append(f"    .\\{name} ({value})")
        body.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    if proof.get("property"):
        body.append(f"  assign trigger = {'' if trigger_width > 1 else '|'}{name_of('gold', 'bad')};")
        return "\n".join(head + body + ["endmodule", ""])
    outputs = [name for name, (direction, width) in ports.items()
               if direction == "output" and "__" not in name and "." not in name]
    differ = " | ".join(f"|({name_of('gold', n)} ^ {name_of('gate', n)})" for n in outputs)
    if "invariant" not in proof:
        body.append(f"  assign trigger = {differ};")
        return "\n".join(head + body + ["endmodule", ""])

    # Every register of the two copies is equal but those the proof names,
    # for which its own terms hold instead, and every cut instance sees
    # equal inputs. G(x) and M(x) name register x of gold and of gate.
    def expand(term):
        return re.sub(r"([GM])\(([^()]+)\)", lambda m: name_of("gold" if m.group(1) == "G" else "gate", m.group(2)), term)

    registers = [name for name, (direction, width) in ports.items()
                 if direction == "output" and "." in name and "__" not in name]
    terms = [f"({name_of('gold', n)} == {name_of('gate', n)})" for n in registers
             if not any(re.fullmatch(pattern, n) for pattern in proof["exempt"])]
    terms += [f"{box}_same" for box in sorted(box_of.values())
              if not any(re.fullmatch(pattern, box + "_same") for pattern in proof["exempt"])]
    terms += [f"({expand(term)})" for term in proof["invariant"]]
    body.append("  wire holds = " + " &&\n    ".join(terms) + ";")
    body.append(f"  assign trigger = {differ} | ({expand(proof.get('when', '1'))} && !holds);")
    return "\n".join(head + body + ["endmodule", ""])


def cut_build(work, proof):
    sides = ["gold"] if proof.get("property") else ["gold", "gate"]
    for side in sides:
        shutil.copy(os.path.join(ROOT, BOXES), os.path.join(work, side))
        with open(os.path.join(work, f"{side}.ys"), "w") as handle:
            handle.write(cut_script(side, proof))
        with open(os.path.join(work, f"{side}.log"), "w") as log:
            built = subprocess.run(["yosys", "-q", f"{side}.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            raise RuntimeError(f"stage 1 failed, see {work}/{side}.log")
    gold_ports = json_ports(os.path.join(work, "gold.json"), "gold")
    if len(sides) == 2 and json_ports(os.path.join(work, "gate.json"), "gate") != gold_ports:
        raise RuntimeError("the two copies have different ports")
    with open(os.path.join(work, "pair.v"), "w") as handle:
        handle.write(pair_source(proof, gold_ports))
    reads = "".join(f"read_json {side}.json\n" for side in sides)
    return (reads + "read_verilog -sv pair.v\n"
            "hierarchy -top pair\n"
            "proc\n"
            "flatten\n")


def run_proof(name, proof, work_root, seconds):
    seconds = proof.get("seconds", seconds)
    work = os.path.join(work_root, name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    start = time.time()
    try:
        make_sources(work, proof)
    except (OSError, RuntimeError) as error:
        return "ERROR", str(error), 0.0
    try:
        script = yosys_script(proof, cut_build(work, proof) if "cut" in proof else None)
    except (OSError, RuntimeError) as error:
        return "ERROR", str(error), time.time() - start
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(script)
    with open(os.path.join(work, "yosys.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "miter.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.isfile(os.path.join(work, "miter.aig")):
        return "ERROR", f"miter build failed, see {work}/yosys.log", time.time() - start

    # dprove: bounded check, then induction over matched signals, then PDR.
    # A proof that states its own invariant is k-induction: a bounded check
    # of the first k + 2 cycles and the inductive step over k cycles.
    depth = proof.get("depth", 0)
    frames = proof.get("bounded", 0)
    if frames:
        engine = f"bmc3 -F {frames} -T {seconds}"
    elif depth:
        engine = f"bmc3 -F {depth + 2} -T {seconds}; ind -F {depth} -T {seconds} -v"
    else:
        engine = f"dprove -v -T {seconds}"
    command = ["prlimit", f"--cpu={seconds + 300}", "yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {engine}"]
    with open(os.path.join(work, "dprove.cmd"), "w") as handle:
        handle.write(f"cd {work} && " + " ".join(f"'{part}'" if " " in part else part for part in command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds + 400)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nprove: time-out\n"
    with open(os.path.join(work, "dprove.log"), "w") as handle:
        handle.write(output)
    elapsed = time.time() - start

    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", output)
    size = f"{stats.group(3)} latches, {stats.group(4)} AND nodes" if stats else "size unread"
    bounded = re.search(r"No output asserted in (\d+) frames", output)
    failed = re.search(r"Output \d+ of miter \S+ was asserted in frame (\d+)", output)

    # A bounded proof passes only when bmc3 covered every frame in time.
    if frames:
        if failed:
            return "DIFFERS", f"counterexample in frame {failed.group(1)} ({size})", elapsed
        if bounded and int(bounded.group(1)) >= frames and not re.search(r"timeout", output, re.I):
            return "PROVED", f"holds in {frames} frames ({size})", elapsed
        return "UNDECIDED", f"no verdict, see {work}/dprove.log ({size})", elapsed
    base_case = not depth or (bounded and int(bounded.group(1)) >= depth + 2)
    if base_case and re.search(r"^Networks are equivalent", output, re.M):
        return "PROVED", f"{'property holds' if proof.get('property') else 'equivalent'} ({size})", elapsed
    if (re.search(r"Networks are not equivalent", output, re.I) or depth) and failed:
        return "DIFFERS", f"counterexample in frame {failed.group(1)} ({size})", elapsed
    return "UNDECIDED", f"no verdict, see {work}/dprove.log ({size})", elapsed


# Stage 1 of a tail proof: one copy, flattened, with the named blackbox
# cells turned into ports named <instance>__<port>. With registers, every
# flip-flop becomes an input <name>.q, an output <name>.d and its clock
# output <name>.c, and the logic is mapped to gates once, before stage 2
# copies it.
def tail_script(side, proof, registers):
    names = " ".join(f"{side}/{os.path.basename(path)}" for path in proof["files"])
    parameters = " ".join(f"-G {key}={value}" for key, value in proof.get("parameters", {}).items())
    script = (f"plugin -i slang\n"
              f"read_verilog -sv -lib {side}/{os.path.basename(TAIL_BOXES)}\n")
    for cell in TAIL_CELLS:
        if cell not in proof["cells"]:
            script += f"delete ={cell}\n"
    script += (f"read_slang --top {proof['top']} {parameters} --ignore-assertions --ignore-timing --compat vcs {names}\n"
               f"proc\n"
               f"hierarchy -top {proof['top']}\n"
               f"flatten\n"
               f"opt_clean\n"
               f"memory_map\n"
               f"opt_clean\n")
    for cell in proof["cells"]:
        script += f"expose -evert -sep __ t:{cell}\n"
    script += "delete =A:blackbox\n"
    if not registers:
        return script + "delete -port w:*__*\n"
    return (script + "opt_clean -purge\n"
            f"write_json {side}_registers.json\n"
            "expose -evert-dff t:$dff\n"
            "opt_clean\n"
            "techmap\n"
            "opt -fast\n"
            "simplemap\n"
            "aigmap\n"
            "opt_clean\n"
            f"rename {proof['top']} {side}\n"
            f"write_json {side}.json\n")


def tail_stage1(work, side, proof, registers):
    shutil.copy(os.path.join(ROOT, TAIL_BOXES), os.path.join(work, side))
    with open(os.path.join(work, f"{side}.ys"), "w") as handle:
        handle.write(tail_script(side, proof, registers))
    with open(os.path.join(work, f"{side}.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", f"{side}.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        raise RuntimeError(f"stage 1 failed, see {work}/{side}.log")


# The flip-flops of a stage 1 copy: width, clock gate (None for clk) and
# start value (None if free).
def tail_registers(work, side, top):
    with open(os.path.join(work, f"{side}.json")) as handle:
        module = json.load(handle)["modules"][side]
    with open(os.path.join(work, f"{side}_registers.json")) as handle:
        wires = json.load(handle)["modules"][top]["netnames"]
    ports = {name: (port["direction"], port["bits"]) for name, port in module["ports"].items()}
    driver = {bits[0]: name for name, (direction, bits) in ports.items() if direction == "input"}

    def gate_of(bit):
        name = driver.get(bit)
        if name == "clk":
            return None
        if name is None or not name.endswith("__GCLK"):
            raise RuntimeError(f"clock bit {bit} comes from neither clk nor a clock gate")
        return name[:-len("__GCLK")]

    registers = {}
    for name in sorted(port[:-2] for port in ports if port.endswith(".q")):
        start = wires.get(name, {}).get("attributes", {}).get("init")
        if isinstance(start, int):
            start = format(start, "b")
        if start is not None and set(start) - {"0", "1"}:
            start = None
        registers[name] = (len(ports[name + ".q"][1]), gate_of(ports[name + ".c"][1][0]), start)
    gates = {name[:-len("__GCLK")]: gate_of(ports[name[:-len("__GCLK")] + "__CLK"][1][0])
             for name in ports if name.endswith("__GCLK")}
    return ports, registers, gates


def escaped(name):
    return f"\\{name} "


# Stage 2 of a tail proof, around copies of the stage 1 module. Each copy's
# registers are rebuilt here, and a register behind a clock gate takes its
# input only in a cycle in which the gate's GATE or SCE is high, and that of
# every gate before it: the gate's latch is open while clk is low, and GATE
# and SCE come from registers and ports, which hold through the cycle.
def tail_instance(side, module, ports, state_of):
    lines = []
    connections = ["    .clk(1'b0)"]
    for name, (direction, bits) in ports.items():
        if name == "clk" or name.endswith(".c"):
            continue
        if direction == "output":
            lines.append(f"  wire [{len(bits) - 1}:0] {escaped(side + '_' + name)};")
            connections.append(f"    .{escaped(name)}({escaped(side + '_' + name)})")
        elif name.endswith(".q"):
            connections.append(f"    .{escaped(name)}({state_of(name[:-2])})")
        elif name.endswith("__GCLK"):
            connections.append(f"    .{escaped(name)}(1'b0)")
        else:
            connections.append(f"    .{escaped(name)}({escaped('in_' + name)})")
    lines.append(f"  {module} u_{side} (\n" + ",\n".join(connections) + "\n  );")
    return lines


def tail_enables(side, gates):
    lines = []
    for gate in sorted(gates, key=lambda name: name.count(".")):
        own = f"({escaped(side + '_' + gate + '__GATE')} | {escaped(side + '_' + gate + '__SCE')})"
        parent = gates[gate]
        lines.append(f"  wire {escaped(side + '_enable_' + gate)} = "
                     + (own if parent is None else f"{escaped(side + '_enable_' + parent)} & {own}") + ";")
    return lines


def tail_ports(ports, extra=()):
    head = ["module pair (", "  input wire clk,"]
    for name, (direction, bits) in ports.items():
        if direction == "input" and name != "clk" and not name.endswith(".q") and not name.endswith("__GCLK"):
            head.append(f"  input wire [{len(bits) - 1}:0] {escaped('in_' + name)},")
    return head + list(extra) + ["  output wire trigger", ");"]


def tail_capture(name):
    return any(re.fullmatch(r"(u_lane\.)?" + re.escape(pattern), name) for pattern in TAIL_CAPTURES)


# settle: one lane from a free state, its registers kept one cycle longer in
# past_<name>. In the cycle check, every register behind a clock gate but
# the input captures must equal its value of the cycle missing, where the
# lane must be in the idle state, and its ring outputs must be 0 while
# watch is high.
def settle_source(proof, ports, registers, gates):
    lines = tail_ports(ports)
    for name, (width, gate, start) in registers.items():
        lines.append(f"  reg [{width - 1}:0] {escaped('q_' + name)}" + (f" = {width}'b{start}" if start else "") + ";")
    lines += tail_instance("gold", "gold", ports, lambda name: escaped("q_" + name))
    lines += tail_enables("gold", gates)
    compared = []
    for name, (width, gate, start) in registers.items():
        enable = "1'b1" if gate is None else escaped("gold_enable_" + gate)
        lines.append(f"  always @(posedge clk) if ({enable}) {escaped('q_' + name)} <= {escaped('gold_' + name + '.d')};")
        if gate is not None and not tail_capture(name):
            compared.append(name)
            lines.append(f"  reg [{width - 1}:0] {escaped('past_' + name)};")
            lines.append(f"  always @(posedge clk) {escaped('past_' + name)} <= {escaped('q_' + name)};")
    idle = " && ".join(re.sub(r"Q\(([^()]+)\)", lambda m: escaped("q_u_lane." + m.group(1)), term) for term in TAIL_IDLE)
    changed = " | ".join(f"|({escaped('q_' + name)} ^ {escaped('past_' + name)})" for name in compared)
    lines.append(f"  assign trigger = ({escaped('gold_check')} && ({changed}))")
    lines.append(f"    | ({escaped('gold_missing')} && !({idle}))")
    lines.append(f"    | ({escaped('gold_watch')} && {escaped('gold_ring_busy')});")
    return "\n".join(lines + ["endmodule", ""])


# watch: one copy, every register free at the start, and the unit's bad.
def watch_source(proof, ports, registers, gates):
    lines = tail_ports(ports)
    for name, (width, gate, start) in registers.items():
        lines.append(f"  reg [{width - 1}:0] {escaped('q_' + name)}" + (f" = {width}'b{start}" if start else "") + ";")
    lines += tail_instance("gold", "gold", ports, lambda name: escaped("q_" + name))
    lines += tail_enables("gold", gates)
    for name, (width, gate, start) in registers.items():
        enable = "1'b1" if gate is None else escaped("gold_enable_" + gate)
        lines.append(f"  always @(posedge clk) if ({enable}) {escaped('q_' + name)} <= {escaped('gold_' + name + '.d')};")
    lines.append(f"  assign trigger = {escaped('gold_bad')};")
    return "\n".join(lines + ["endmodule", ""])


# step: two copies of the lane that share every register but the input
# captures, whose two values are free, in a state where the idle terms hold.
# Each register's next value and every output must agree.
def step_source(proof, ports, registers, gates):
    extra = [f"  input wire [{width - 1}:0] {escaped(side + '_q_' + name)},"
             for name, (width, gate, start) in registers.items() if tail_capture(name) for side in ("gold", "gate")]
    extra += [f"  input wire [{width - 1}:0] {escaped('q_' + name)},"
              for name, (width, gate, start) in registers.items() if not tail_capture(name)]
    lines = tail_ports(ports, extra)
    for side in ("gold", "gate"):
        lines += tail_instance(side, "gold", ports,
                               lambda name: escaped((side + "_q_" if tail_capture(name) else "q_") + name))
    outputs = [name for name, (direction, bits) in ports.items() if direction == "output" and not name.endswith(".c")]
    differ = " | ".join(f"|({escaped('gold_' + name)} ^ {escaped('gate_' + name)})" for name in outputs)
    idle = " && ".join(re.sub(r"Q\(([^()]+)\)", lambda m: escaped("q_" + m.group(1)), term) for term in proof["idle"])
    lines.append(f"  assign trigger = ({idle}) && ({differ});")
    return "\n".join(lines + ["endmodule", ""])


def run_tail_proof(name, proof, work_root, seconds):
    work = os.path.join(work_root, name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)
    start = time.time()
    method = proof["method"]
    try:
        make_sources(work, proof)
        if method == "boxes":
            shutil.copy(os.path.join(ROOT, TAIL_BOXES), os.path.join(work, "gold"))
            script = yosys_script(proof, tail_script("gold", proof, False) + f"hierarchy -top {proof['top']}\n")
        else:
            tail_stage1(work, "gold", proof, True)
            ports, registers, gates = tail_registers(work, "gold", proof["top"])
            source = {"settle": settle_source, "step": step_source, "watch": watch_source}[method]
            with open(os.path.join(work, "pair.v"), "w") as handle:
                handle.write(source(proof, ports, registers, gates))
            script = ("read_json gold.json\n"
                      "read_verilog -sv pair.v\n"
                      "hierarchy -top pair\n"
                      "proc\n"
                      "flatten\n"
                      "opt_clean\n"
                      "setundef -undriven -anyseq\n"
                      "techmap\n"
                      "opt -fast\n"
                      "simplemap\n"
                      "dffunmap\n"
                      "aigmap\n"
                      "opt_clean\n"
                      "setundef -zero\n"
                      "tee -o miter.stat stat\n"
                      "write_aiger -zinit miter.aig\n")
    except (OSError, RuntimeError) as error:
        return "ERROR", str(error), time.time() - start
    with open(os.path.join(work, "miter.ys"), "w") as handle:
        handle.write(script)
    with open(os.path.join(work, "yosys.log"), "w") as log:
        built = subprocess.run(["yosys", "-q", "miter.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.isfile(os.path.join(work, "miter.aig")):
        return "ERROR", f"miter build failed, see {work}/yosys.log", time.time() - start

    # settle is a bounded check: its trigger can rise only up to cycle
    # FLUSH + 8, so a bounded run of FLUSH + 10 frames covers every case.
    # step is combinational.
    frames = proof.get("parameters", {}).get("FLUSH", 0) + 10
    engine = {"settle": f"bmc3 -F {frames} -T {seconds} -v", "step": "iprove -v",
              "boxes": f"dprove -v -T {seconds}", "watch": f"dprove -v -T {seconds}"}[method]
    command = ["prlimit", f"--cpu={seconds + 300}", "yosys-abc", "-c", f"read_aiger miter.aig; print_stats; {engine}"]
    with open(os.path.join(work, "dprove.cmd"), "w") as handle:
        handle.write(f"cd {work} && " + " ".join(f"'{part}'" if " " in part else part for part in command) + "\n")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=seconds + 400)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += "\nprove: time-out\n"
    with open(os.path.join(work, "dprove.log"), "w") as handle:
        handle.write(output)
    elapsed = time.time() - start

    stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", output)
    size = f"{stats.group(3)} latches, {stats.group(4)} AND nodes" if stats else "size unread"
    failed = re.search(r"Output \d+ of miter \S+ was asserted in frame (\d+)", output)
    bounded = re.search(r"No output asserted in (\d+) frames", output)
    if method == "settle" and bounded and int(bounded.group(1)) >= frames and not failed:
        return "PROVED", f"holds in all {bounded.group(1)} frames ({size})", elapsed
    if method == "step" and re.search(r"^UNSATISFIABLE", output, re.M):
        return "PROVED", f"equivalent ({size})", elapsed
    if method == "step" and re.search(r"^SATISFIABLE", output, re.M):
        return "DIFFERS", f"counterexample ({size})", elapsed
    if method in ("boxes", "watch") and re.search(r"^Networks are equivalent", output, re.M):
        return "PROVED", f"property holds ({size})", elapsed
    if failed:
        return "DIFFERS", f"counterexample in frame {failed.group(1)} ({size})", elapsed
    return "UNDECIDED", f"no verdict, see {work}/dprove.log ({size})", elapsed


def main():
    parser = argparse.ArgumentParser(description="Equivalence proofs of the surviving mutants")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--observable", action="store_true",
                        help="run the mutants that change the ports; each must end in a counterexample")
    parser.add_argument("--open", action="store_true", help="run the proofs that ended undecided so far")
    parser.add_argument("--list", action="store_true", help="list the proofs")
    parser.add_argument("--work", default=os.environ.get("MUTANT_PROOF_DIR", DEFAULT_WORK))
    parser.add_argument("--seconds", type=int, default=PROOF_SECONDS, help="time limit of the reachability step of one proof, or of each step of its k-induction")
    arguments = parser.parse_args()

    table = OBSERVABLE if arguments.observable else OPEN if arguments.open else PROOFS
    if arguments.list:
        for name, proof in table.items():
            print(f"{name:20s} {proof['place']:34s} {proof['change']}")
        return 0
    for tool in ("yosys", "yosys-abc", "prlimit"):
        if shutil.which(tool) is None:
            fail_setup(f"{tool} is not on PATH")
    names = arguments.names or list(table)
    for name in names:
        if name not in table:
            fail_setup(f"unknown proof {name}; --list names them")
    os.makedirs(arguments.work, exist_ok=True)

    passed = 0
    failed = 0
    for name in names:
        proof = table[name]
        runner = run_tail_proof if "method" in proof else run_proof
        verdict, detail, elapsed = runner(name, proof, arguments.work, arguments.seconds)
        good = verdict == ("DIFFERS" if arguments.observable else "PROVED")
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'} {name:20s} {verdict:9s} {elapsed:7.1f} s  {proof['place']}: {detail}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
