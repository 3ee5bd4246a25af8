#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_scan_tb.py : cell models, cones and chain tables for the shift bench
# -----------------------------------------------------------------------------

import argparse
import re
import sys

LANES = 4
LANE_CHAINS = 2
TOP_CHAINS = 2
CHAINS = TOP_CHAINS + LANES * LANE_CHAINS

# Maximal-length Galois LFSR, x^20 + x^17 + 1
LFSR_BITS = 20
LFSR_TAPS = 0x90000

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
LANE = "alder_lane"
TOP = "alder_cce"

CLOCK_GATE_TABLES = {
    "latch_posedge_precontrol": ("CLK GATE SCE", "M0",
                                 "L L L : - : L, L L H : - : H, L H L : - : H, "
                                 "L H H : - : H, H - - : - : N"),
    "latch_posedge": ("CLK GATE", "M0",
                      "L L : - : L, L H : - : H, H - : - : N"),
}


class Failure(Exception):
    pass


# =============================================================================
# Liberty
# =============================================================================
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token == "\\\n" or token.startswith("/*"):
            continue
        tokens.append(token)
    return tokens


def unquote(token):
    if token.startswith('"'):
        return token[1:-1].replace("\\\n", "").strip()
    return token


def parse_group(tokens, position):
    """tokens[position] is a group's name; returns (group, next position)."""
    kind = tokens[position]
    if tokens[position + 1] != "(":
        raise Failure("Liberty: no argument list after %s" % kind)
    position += 2
    arguments = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            arguments.append(unquote(tokens[position]))
        position += 1
    position += 1
    group = {"kind": kind, "arguments": arguments, "attributes": {}, "groups": []}
    if tokens[position] != "{":
        raise Failure("Liberty: no body for %s" % kind)
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            value = unquote(tokens[position + 2])
            group["attributes"][name] = value
            position += 3
            if tokens[position] == ";":
                position += 1
        elif tokens[position + 1] == "(":
            # complex attribute or nested group
            depth = 0
            scan = position + 1
            while True:
                if tokens[scan] == "(":
                    depth += 1
                elif tokens[scan] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                scan += 1
            if tokens[scan + 1] == "{":
                child, position = parse_group(tokens, position)
                group["groups"].append(child)
            else:
                position = scan + 1
                if tokens[position] == ";":
                    position += 1
        else:
            raise Failure("Liberty: cannot read %s %s" % (name, tokens[position + 1]))
    return group, position + 1


def liberty_cells(path, wanted, physical):
    """Cells of the library by name; a physical-only cell (tap, fill) that the
    library lacks gets an empty group."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    cells = {}
    for name in sorted(wanted):
        start = text.find('cell ("%s")' % name)
        if start < 0:
            start = text.find("cell (%s)" % name)
        if start < 0 and name in physical:
            cells[name] = {"kind": "cell", "arguments": [name], "attributes": {}, "groups": []}
            continue
        if start < 0:
            raise Failure("cell %s is not in %s" % (name, path))
        depth = 0
        end = text.index("{", start)
        while True:
            character = text[end]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        cells[name], _ = parse_group(liberty_tokens(text[start:end + 1]), 0)
    return cells


# =============================================================================
# Cell models
# =============================================================================
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!&|^*+'])")


def expression(text, names, cell):
    """Liberty function to a Verilog expression over the given names."""
    out = []
    previous_operand = False
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure("%s: cannot read function %r" % (cell, text))
        token = match.group(1)
        position = match.end()
        if token == "'":
            raise Failure("%s: postfix negation in %r is not handled" % (cell, text))
        operand = token not in ("(", ")", "!", "&", "|", "^", "*", "+")
        opening = operand or token in "(!"
        if previous_operand and opening:
            out.append("&")
        if token in "01":
            out.append("1'b" + token)
        elif operand:
            if token not in names:
                raise Failure("%s: unknown name %s in %r" % (cell, token, text))
            out.append(token)
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous_operand = operand or token == ")"
    if not out:
        raise Failure("%s: empty function" % cell)
    joined = ""
    for token in out:
        if joined and joined[-1] not in "~(" and token != ")":
            joined += " "
        joined += token
    return joined


def clock_edge(text, names, cell):
    text = text.strip()
    if text in names:
        return "posedge " + text
    if text.startswith("!") and text[1:].strip() in names:
        return "negedge " + text[1:].strip()
    raise Failure("%s: clock %r is not a single pin" % (cell, text))


def cell_model(name, cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for pin in group["arguments"]:
                pins[pin] = group["attributes"]
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "output")
    internal = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "internal")
    for pin in outputs:
        if "three_state" in pins[pin]:
            raise Failure("%s: three-state output %s is not handled" % (name, pin))

    ports = ["input wire %s" % pin for pin in inputs] + ["output wire %s" % pin for pin in outputs]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    names = set(inputs) | set(internal)

    storage = [group for group in cell["groups"] if group["kind"] in ("ff", "latch", "statetable")]
    if len(storage) > 1:
        raise Failure("%s: more than one storage group" % name)
    for group in storage:
        attributes = group["attributes"]
        if group["kind"] == "statetable":
            kind = cell["attributes"].get("clock_gating_integrated_cell")
            if kind not in CLOCK_GATE_TABLES:
                raise Failure("%s: state table of kind %r is not handled" % (name, kind))
            heads, state, table = CLOCK_GATE_TABLES[kind]
            found = re.sub(r"\s", "", attributes.get("table", ""))
            if group["arguments"] != [heads, state] or found != re.sub(r"\s", "", table):
                raise Failure("%s: state table is not the expected %s" % (name, kind))
            enable = " | ".join(heads.split()[1:])
            lines.append("  reg %s;" % state)
            lines.append("  always @* if (!CLK) %s = %s;" % (state, enable))
            continue
        for unhandled in ("clear", "preset"):
            if unhandled in attributes:
                raise Failure("%s: %s on a %s is not handled" % (name, unhandled, group["kind"]))
        state, state_negated = group["arguments"]
        lines.append("  reg %s;" % state)
        if group["kind"] == "ff":
            lines.append("  always @(%s) %s <= %s;" % (
                clock_edge(attributes["clocked_on"], names, name), state,
                expression(attributes["next_state"], names | {state}, name)))
        else:
            lines.append("  always @* if (%s) %s = %s;" % (
                expression(attributes["enable"], names, name), state,
                expression(attributes["data_in"], names, name)))
        lines.append("  wire %s = ~%s;" % (state_negated, state))
        names |= {state, state_negated}

    for pin in outputs:
        function = pins[pin].get("function", pins[pin].get("state_function"))
        if function is None:
            raise Failure("%s: output %s has no function" % (name, pin))
        lines.append("  assign %s = %s;" % (pin, expression(function, names, name)))
    lines.append("endmodule")
    return "\n".join(lines)


def flop_kind(cell):
    """'scan' for a flop with SCD and SCE, 'latch', or None."""
    kinds = [group["kind"] for group in cell["groups"]]
    pins = set()
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins.update(group["arguments"])
    if "ff" in kinds and {"SCD", "SCE"} <= pins:
        return "scan"
    if "latch" in kinds:
        return "latch"
    return None


# =============================================================================
# Netlists
# =============================================================================
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|.", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


def bits(tokens, ranges):
    """Net names, one a bit, MSB first, of a connection's tokens."""
    names = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
        elif "'" in token:
            position += 1
        elif position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
            names.append("%s[%s]" % (token.lstrip("\\"), tokens[position + 2]))
            position += 4
        else:
            name = token.lstrip("\\")
            if name in ranges:
                msb, lsb = ranges[name]
                step = -1 if msb >= lsb else 1
                names.extend("%s[%d]" % (name, index) for index in range(msb, lsb + step, step))
            else:
                names.append(name)
            position += 1
    return names


def read_netlist(path):
    """One module's ports, declared ranges, instances with their connections,
    assignments, and each statement's span in the text."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    module = None
    statement = []
    begin = 0
    for match in VERILOG_TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule" and not statement:
            continue
        if not statement:
            begin = match.start()
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        span = (begin, match.end())
        if head == "module":
            if module is not None:
                raise Failure("%s holds more than one module" % path)
            module = {"name": statement[1], "text": text, "ports": {}, "ranges": {},
                      "instances": {}, "assigns": []}
        elif module is None:
            raise Failure("%s: statement outside a module: %s" % (path, " ".join(statement[:4])))
        elif head in DECLARATIONS:
            if statement[1] == "[":
                msb, lsb, names = int(statement[2]), int(statement[4]), statement[6:-1]
            else:
                msb, lsb, names = None, None, statement[1:-1]
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                if msb is not None:
                    module["ranges"][name] = (msb, lsb)
                if head != "wire":
                    module["ports"][name] = head
        elif head == "assign":
            equals = statement.index("=")
            module["assigns"].append((bits(statement[1:equals], module["ranges"]),
                                      bits(statement[equals + 1:-1], module["ranges"]), span))
        else:
            if len(statement) < 5 or statement[2] != "(":
                raise Failure("%s: cannot read statement %s" % (path, " ".join(statement[:6])))
            pins = {}
            position = 3
            while statement[position] == ".":
                pin = statement[position + 1]
                if statement[position + 2] != "(":
                    raise Failure("%s: cannot read pin %s of %s" % (path, pin, statement[1]))
                depth = 1
                scan = position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(statement[scan], 0)
                    scan += 1
                pins[pin] = bits(statement[position + 3:scan - 1], module["ranges"])
                position = scan
                if statement[position] == ",":
                    position += 1
            if statement[position:] != [")", ";"]:
                raise Failure("%s: cannot read the pins of %s" % (path, statement[1]))
            module["instances"][statement[1].lstrip("\\")] = {"cell": head, "pins": pins, "span": span}
        statement = []
    if statement:
        raise Failure("%s: unterminated statement at the end" % path)
    if module is None:
        raise Failure("%s holds no module" % path)
    return module


def pin_directions(cell, cells, lane):
    if cell == LANE:
        return lane["ports"]
    if cell == SRAM:
        directions = {pin: "input" for pin in ("clk0", "csb0", "web0", "wmask0", "addr0", "din0",
                                               "clk1", "csb1", "addr1")}
        directions.update(dout0="output", dout1="output")
        return directions
    directions = {}
    for group in cells[cell]["groups"]:
        if group["kind"] == "pin":
            for pin in group["arguments"]:
                directions[pin] = group["attributes"].get("direction")
    return directions


def cone(module, cells, kinds, lane):
    """Instances that can reach a scan flop's CLK, SCD or SCE, any input of
    another storage element, macro or lane, or an output port. Cells that
    feed only D and DE pins are left out: with SCE high a flop ignores them,
    and where SCE is not high the undriven D gives X and the check fails."""
    drivers = {}
    sinks = []
    kept = set()
    for name, instance in module["instances"].items():
        cell = instance["cell"]
        directions = pin_directions(cell, cells, lane)
        combinational = cell in cells and not kinds[cell] and not any(
            group["kind"] in ("ff", "latch", "statetable") for group in cells[cell]["groups"])
        for pin, nets in instance["pins"].items():
            direction = directions.get(pin)
            if direction is None:
                raise Failure("%s: %s has no pin %s" % (module["name"], cell, pin))
            if direction == "output":
                for net in nets:
                    drivers.setdefault(net, []).append(name)
            elif not combinational:
                if kinds.get(cell) != "scan" or pin in ("CLK", "SCD", "SCE"):
                    sinks.extend(nets)
        if not combinational and instance["pins"]:
            kept.add(name)
    for targets, sources, _ in module["assigns"]:
        for net in targets:
            drivers.setdefault(net, []).append(sources)
    for port, direction in module["ports"].items():
        if direction != "input":
            if port in module["ranges"]:
                sinks.extend(bits([port], module["ranges"]))
            else:
                sinks.append(port)

    seen = set()
    while sinks:
        net = sinks.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver in drivers.get(net, []):
            if isinstance(driver, list):
                sinks.extend(driver)
            elif driver not in kept:
                kept.add(driver)
                instance = module["instances"][driver]
                directions = pin_directions(instance["cell"], cells, lane)
                for pin, nets in instance["pins"].items():
                    if directions[pin] == "input":
                        sinks.extend(nets)
    return kept


def write_cone(module, kept, path):
    text = module["text"]
    dropped = sorted(instance["span"] for name, instance in module["instances"].items() if name not in kept)
    with open(path, "w") as out:
        position = 0
        for begin, end in dropped:
            out.write(text[position:begin])
            position = end
        out.write(text[position:])


def read_chains(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("chain", "flop", "lockup"):
            raise Failure("%s line %d: cannot read %r" % (path, number, line))
        kind, name = fields
        # the flow's names escape brackets with a backslash, the netlist's don't
        name = name.replace("\\", "")
        if kind == "chain":
            chains.append({"head": name, "flops": [], "lockups": []})
        elif not chains:
            raise Failure("%s line %d: %s before the first chain" % (path, number, kind))
        elif kind == "flop":
            chains[-1]["flops"].append(name)
        else:
            chains[-1]["lockups"].append(name)
    for chain in chains:
        if not chain["flops"]:
            raise Failure("%s: chain %s has no flops" % (path, chain["head"]))
        if chain["flops"][0] != chain["head"]:
            raise Failure("%s: chain %s begins at %s" % (path, chain["head"], chain["flops"][0]))
    if len(chains) != (TOP_CHAINS if level == TOP else LANE_CHAINS):
        raise Failure("%s: %d chains" % (path, len(chains)))
    return chains


def check_elements(chains, instances, kinds, level):
    for chain in chains:
        for role, names, kind in (("flop", chain["flops"], "scan"), ("lockup", chain["lockups"], "latch")):
            for name in names:
                if name not in instances:
                    raise Failure("%s: %s %s is not in the netlist" % (level, role, name))
                cell = instances[name]["cell"]
                if kinds.get(cell) != kind:
                    raise Failure("%s: %s %s is a %s" % (level, role, name, cell))
    chained = set()
    for chain in chains:
        for name in chain["flops"]:
            if name in chained:
                raise Failure("%s: flop %s appears twice in the chains" % (level, name))
            chained.add(name)
    loose = sorted(name for name, instance in instances.items()
                   if kinds.get(instance["cell"]) == "scan" and name not in chained)
    if loose:
        raise Failure("%s: %d scan flops are in no chain, among them %s" % (level, len(loose), loose[0]))


# =============================================================================
# Bench files
# =============================================================================
def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def stimulus(lengths, window):
    """Chain k takes its own stretch of one m-sequence, so that every window
    of LFSR_BITS bits, in any chain, is distinct."""
    edges = max(2 * length + window for length in lengths) + 1
    total = edges * len(lengths)
    if total > (1 << LFSR_BITS) - LFSR_BITS:
        raise Failure("chains too long for a %d-bit sequence" % LFSR_BITS)
    state = 1
    bits = []
    for _ in range(total):
        bits.append(state & 1)
        state = (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)
    windows = set()
    for start in range(total - LFSR_BITS + 1):
        windows.add(tuple(bits[start:start + LFSR_BITS]))
    if len(windows) != total - LFSR_BITS + 1:
        raise Failure("the sequence repeats a window")
    streams = [bits[k * edges:(k + 1) * edges] for k in range(len(lengths))]
    return edges, streams


def main():
    parser = argparse.ArgumentParser(description="Cell models, netlist cones and chain tables for the shift bench")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lane = read_netlist(arguments.lane_netlist)
    top = read_netlist(arguments.top_netlist)
    if lane["name"] != LANE:
        raise Failure("%s holds %s, not %s" % (arguments.lane_netlist, lane["name"], LANE))
    if top["name"] != TOP:
        raise Failure("%s holds %s, not %s" % (arguments.top_netlist, top["name"], TOP))

    lanes = sorted(name for name, instance in top["instances"].items() if instance["cell"] == LANE)
    if lanes != ["u_lane%d" % j for j in range(LANES)]:
        raise Failure("the top's lane instances are %s" % ", ".join(lanes))

    used = {instance["cell"] for level in (lane, top) for instance in level["instances"].values()}
    used -= {LANE, SRAM}
    unknown = sorted(cell for cell in used if not cell.startswith("sky130_fd_sc_hd__"))
    if unknown:
        raise Failure("cells outside the kit's library: %s" % ", ".join(unknown))
    physical = {instance["cell"] for level in (lane, top) for instance in level["instances"].values()
                if not instance["pins"]}
    physical -= {instance["cell"] for level in (lane, top) for instance in level["instances"].values()
                 if instance["pins"]}
    cells = liberty_cells(arguments.liberty, used, physical)
    kinds = {name: flop_kind(cell) for name, cell in cells.items()}

    lane_chains = read_chains(arguments.lane_chains, LANE)
    top_chains = read_chains(arguments.top_chains, TOP)
    check_elements(lane_chains, lane["instances"], kinds, LANE)
    check_elements(top_chains, top["instances"], kinds, TOP)

    # Chains 0 and 1 are the top's own, chain 2 + 2j + c is lane j's chain c
    chains = []
    for k, chain in enumerate(top_chains):
        chains.append((k, "dut.", chain))
    for j in range(LANES):
        for c, chain in enumerate(lane_chains):
            chains.append((TOP_CHAINS + LANE_CHAINS * j + c, "dut.u_lane%d." % j, chain))
    lengths = [len(chain["flops"]) for _, _, chain in chains]
    edges, streams = stimulus(lengths, LFSR_BITS)

    for level, module in ((LANE, lane), (TOP, top)):
        kept = cone(module, cells, kinds, lane)
        write_cone(module, kept, "%s/%s_cone.v" % (arguments.out, level))
        logic = [name for name, instance in module["instances"].items() if instance["pins"]]
        print("gen_scan_tb: %s keeps %d of %d cells" % (level, len(kept), len(logic)))

    with open(arguments.out + "/cells.v", "w") as out:
        out.write("// Generated by tests/scan/gen_scan_tb.py from %s\n" % arguments.liberty)
        out.write("`timescale 1ns/1ps\n\n")
        for name in sorted(cells):
            out.write(cell_model(name, cells[name]) + "\n\n")

    with open(arguments.out + "/stimulus.hex", "w") as out:
        for edge in range(edges):
            word = sum(streams[k][edge] << k for k in range(CHAINS))
            out.write("%03x\n" % word)

    with open(arguments.out + "/scan_chains.svh", "w") as out:
        out.write("// Generated by tests/scan/gen_scan_tb.py from %s and %s\n\n"
                  % (arguments.top_chains, arguments.lane_chains))
        out.write("localparam int EDGES = %d;\n" % edges)
        out.write("localparam int SNAPSHOTS = %d;\n\n" % LFSR_BITS)
        out.write("task automatic load_tables();\n")
        for k, _, chain in chains:
            out.write("  length[%d] = %d;\n" % (k, len(chain["flops"])))
            out.write("  lockups[%d] = %d;\n" % (k, len(chain["lockups"])))
        out.write("endtask\n\n")
        for k, path, chain in chains:
            out.write("task automatic check_chain_%d();\n" % k)
            for position, name in enumerate(chain["flops"]):
                out.write('  check_flop(%d, %d, %s%s.IQ, "%s%s");\n'
                          % (k, position, path, reference(name), path[4:], name))
            out.write("endtask\n\n")
        out.write("task automatic check_chain(input int chain);\n")
        out.write("  case (chain)\n")
        for k, _, _ in chains:
            out.write("    %d: check_chain_%d();\n" % (k, k))
        out.write("  endcase\n")
        out.write("endtask\n")

    print("gen_scan_tb: %d cell models, %d chains of %s flops, %d edges"
          % (len(cells), CHAINS, "/".join(str(length) for length in lengths), edges))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("gen_scan_tb: %s" % error, file=sys.stderr)
        sys.exit(1)
