#!/usr/bin/env python3
# =============================================================================
# unit_cells.py : standard cells of each unit in a synthesized netlist
# =============================================================================
import re
import sys
from collections import defaultdict

MODULE = re.compile(r'^module\s+(\\\S+|\w+)\s*\(')
INSTANCE = re.compile(r'^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


def read_netlist(path):
    cells = defaultdict(int)
    children = defaultdict(list)
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1).lstrip('\\')
                continue
            if module is None or line.startswith('endmodule'):
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign', 'inout'):
                continue
            master, name = match.group(1).lstrip('\\'), match.group(2).lstrip('\\')
            if master.startswith('sky130_fd_sc_hd__'):
                cells[module] += 1
            else:
                children[module].append((name, master))
    return cells, children


def total(module, cells, children, missing):
    count = cells.get(module, 0)
    for name, master in children.get(module, []):
        if master not in cells and master not in children:
            missing.add(master)
            continue
        count += total(master, cells, children, missing)
    return count


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: unit_cells.py NETLIST TOP')
    cells, children = read_netlist(sys.argv[1])
    top = sys.argv[2]
    if top not in cells and top not in children:
        sys.exit(f'unit_cells: no module {top} in {sys.argv[1]}')
    missing = set()
    units = defaultdict(int)
    for name, master in children[top]:
        if master not in cells and master not in children:
            missing.add(master)
            continue
        units[name] += total(master, cells, children, missing)
    units['(own cells)'] = cells.get(top, 0)
    grand = sum(units.values())
    for name in sorted(units, key=lambda unit: -units[unit]):
        print(f'{name:40s} {units[name]:8d}')
    print(f'{"total":40s} {grand:8d}')
    for master in sorted(missing):
        print(f'not counted (no module in the netlist): {master}')


if __name__ == '__main__':
    main()
