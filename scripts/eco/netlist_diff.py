#!/usr/bin/env python3
# ============================================================================
# netlist_diff.py : cells and connections that an ECO changed
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S | re.M)
PIN      = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
SKIP     = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg'}


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(');', text.index('module')) + 2:]
    cells = {}
    for match in INSTANCE.finditer(body):
        kind, name, pins = match.groups()
        if kind in SKIP:
            continue
        name = name.lstrip('\\')
        cells[name] = (kind, dict(PIN.findall(pins)))
    if not cells:
        sys.exit(f'FAIL netlist-diff: no cell read from {path}')
    return cells


def family(kind):
    return re.sub(r'x\w+?_ASAP7_75t_\w+$', '', kind)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--level', required=True)
    parser.add_argument('--cone', type=int, required=True, help='cells of the patch cone, as estimated')
    options = parser.parse_args()

    before = read_netlist(options.before)
    after  = read_netlist(options.after)

    added   = sorted(name for name in after if name not in before)
    removed = sorted(name for name in before if name not in after)
    resized = sorted(name for name in after if name in before and after[name][0] != before[name][0])
    swapped = [name for name in resized if family(after[name][0]) != family(before[name][0])]

    # Pins of kept cells whose net changed. Nets are renamed freely, so a pin
    # counts only where its net's driver or kept loads changed, and not for
    # a net that only gained the new cells as loads.
    def net_members(cells):
        members = {}
        for name, (_, pins) in cells.items():
            for pin, net in pins.items():
                members.setdefault(net, set()).add((name, pin))
        return members

    before_nets = net_members(before)
    after_nets  = net_members(after)
    rewired = []
    added_set = set(added)
    for name in sorted(set(before) & set(after)):
        for pin, net in after[name][1].items():
            old = before[name][1].get(pin)
            if old is None:
                rewired.append((name, pin))
                continue
            kept_members = {member for member in after_nets.get(net, set()) if member[0] not in added_set}
            if before_nets.get(old, set()) != kept_members:
                rewired.append((name, pin))

    lines = [f'netlist-diff {options.level}: {len(before)} cells before, {len(after)} after',
             f'  added    {len(added):5d}',
             f'  removed  {len(removed):5d}',
             f'  resized  {len(resized):5d}  ({len(swapped)} of another function)',
             f'  pins of kept cells moved to another net  {len(rewired)}',
             f'  changed cells {len(added) + len(removed) + len(resized)} against a patch cone of {options.cone} '
             f'(ceiling {2 * options.cone})']
    for name in added:
        lines.append(f'  + {name} {after[name][0]}')
    for name in removed:
        lines.append(f'  - {name} {before[name][0]}')
    for name in resized:
        lines.append(f'  ~ {name} {before[name][0]} -> {after[name][0]}')
    for name, pin in rewired:
        lines.append(f'  * {name}/{pin}')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
