#!/usr/bin/env python3
# Netlist change of the ECO by module: scripts/netlist_change.py [OLD.v NEW.v] [--lib LIBERTY ...]
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT_LIB = "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = "build/synth/macro/sky130_sram_2kbyte_1rw1r_32x512_8.lib"


def fail(message):
    sys.exit(f"netlist change: {message}")


def read_text(path):
    try:
        with open(os.path.expandvars(path)) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY
# Area and output pins of each cell, from the groups and attributes alone
def read_liberty(path):
    cells = {}
    stack = []
    token = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')
    for match in token.finditer(read_text(path)):
        group, argument, attribute, value = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cells[stack[-1][1]] = {"area": None, "outputs": set()}
        elif match.group(0) == "}":
            if not stack:
                fail(f"{path} closes a group that it never opened")
            stack.pop()
        elif stack:
            kinds = [kind for kind, _ in stack]
            if "cell" not in kinds:
                continue
            cell = cells[stack[kinds.index("cell")][1]]
            if attribute == "area" and stack[-1][0] == "cell":
                cell["area"] = float(value)
            elif attribute == "direction" and stack[-1][0] in ("pin", "bus") and value.strip().strip('"') == "output":
                cell["outputs"].add(stack[-1][1])
    if not cells:
        fail(f"{path} holds no cell")
    return cells


# NETLIST
# Instances of the flat netlist: name, cell and the nets on each pin
def read_netlist(path, cells):
    text = read_text(path)
    if not re.search(r"^\s*module\s+router\b", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        fail(f"{path} holds no whole module router")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if cell not in cells:
            fail(f"{path}: {name} is a {cell}, which no Liberty file given has")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = [net.strip() for net in nets.strip("{} \n").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# MODULES
# A register or other named instance belongs to the module of the last u_
# level in its name. A gate that synthesis named by number belongs to the
# module of the named instances that its outputs reach through other such
# gates. Where they lie in several modules, it belongs to the level that
# holds them all (g_port[*].* for modules of the input units), or to
# "(several)" at the top, and to "(ports)" where it drives outputs alone. Generate indices are folded, so the nine
# input units make one row.
def module_of(name):
    levels = re.sub(r"\$.*", "", name).split(".")[:-1]
    lasts = [index for index, level in enumerate(levels) if level.startswith("u_")]
    if not lasts:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(levels[:lasts[-1] + 1]))


def shared_level(modules):
    common = os.path.commonprefix([module.split(".") for module in modules])
    return ".".join(common + ["*"]) if common else "(several)"


def is_numbered(name):
    return re.fullmatch(r"_\d+_", name) is not None


def modules(instances, cells):
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in cells[cell]["outputs"]:
                    drivers.setdefault(name, []).append(net)
                else:
                    loads[net].append(name)
    found = {}

    def reach(name, path):
        if name in found:
            return found[name]
        if not is_numbered(name):
            return {module_of(name)}
        if name in path:
            return set()
        path.add(name)
        reached = set()
        for net in drivers.get(name, []):
            for load in loads.get(net, []):
                reached |= reach(load, path)
        path.discard(name)
        found[name] = reached
        return reached

    sys.setrecursionlimit(100000)
    owner = {}
    for name in instances:
        if not is_numbered(name):
            owner[name] = module_of(name)
            continue
        reached = reach(name, set())
        owner[name] = reached.pop() if len(reached) == 1 else shared_level(reached) if reached else "(ports)"
    return owner


def main():
    parser = argparse.ArgumentParser(description="cells added, removed and changed between two netlists, by module")
    parser.add_argument("old", nargs="?", default="build/synth/router.v")
    parser.add_argument("new", nargs="?", default="build/eco/synth/router.v")
    parser.add_argument("--lib", action="append", help=f"Liberty files (default {KIT_LIB} and {SRAM_LIB})")
    args = parser.parse_args()
    cells = {}
    for path in args.lib or [KIT_LIB, SRAM_LIB]:
        cells |= read_liberty(path)
    missing = sorted(name for name, cell in cells.items() if cell["area"] is None)
    if missing:
        fail(f"no area for {', '.join(missing[:3])}")

    old = read_netlist(args.old, cells)
    new = read_netlist(args.new, cells)
    old_owner = modules(old, cells)
    new_owner = modules(new, cells)

    # CHANGES
    # Named instances pair by name without the register suffix that
    # synthesis appends ($_DFF_P_ and the like), and one whose cell or
    # suffix differs is changed. Numbered gates cannot pair by name, so each
    # module's cells of one kind are compared by count: the surplus on
    # either side is added or removed.
    rows = defaultdict(Counter)

    def key(name):
        return re.sub(r"\$.*", "", name)

    old_named = {key(name): name for name in old if not is_numbered(name)}
    new_named = {key(name): name for name in new if not is_numbered(name)}
    for side, instances, owner in (("old", old, old_owner), ("new", new, new_owner)):
        for name, (cell, _) in instances.items():
            rows[owner[name]][f"{side}_cells"] += 1
            rows[owner[name]][f"{side}_area"] += cells[cell]["area"]
    for rtl_name in old_named.keys() | new_named.keys():
        before, after = old_named.get(rtl_name), new_named.get(rtl_name)
        if before is None:
            rows[new_owner[after]]["added"] += 1
            rows[new_owner[after]]["added_area"] += cells[new[after][0]]["area"]
        elif after is None:
            rows[old_owner[before]]["removed"] += 1
            rows[old_owner[before]]["removed_area"] += cells[old[before][0]]["area"]
        elif before != after or old[before][0] != new[after][0]:
            rows[new_owner[after]]["changed"] += 1
    gates = defaultdict(lambda: [Counter(), Counter()])
    for side, instances, owner in ((0, old, old_owner), (1, new, new_owner)):
        for name, (cell, _) in instances.items():
            if is_numbered(name):
                gates[owner[name]][side][cell] += 1
    for module, (before, after) in gates.items():
        for cell, count in (after - before).items():
            rows[module]["added"] += count
            rows[module]["added_area"] += count * cells[cell]["area"]
        for cell, count in (before - after).items():
            rows[module]["removed"] += count
            rows[module]["removed_area"] += count * cells[cell]["area"]

    # TABLE
    width = max(len(module) for module in rows) + 2
    header = f"{'module':<{width}} {'cells 1.0':>9} {'ECO':>7} {'added':>7} {'removed':>7} {'changed':>7} " \
             f"{'area added':>11} {'removed':>9} {'net um2':>9}"
    print(f"{args.old} -> {args.new}")
    print(header)
    total = Counter()
    for module in sorted(rows, key=lambda name: (-rows[name]["added"] - rows[name]["removed"] - rows[name]["changed"], name)):
        row = rows[module]
        if row["added"] + row["removed"] + row["changed"] == 0:
            continue
        total.update(row)
        print(f"{module:<{width}} {row['old_cells']:>9} {row['new_cells']:>7} {row['added']:>7} {row['removed']:>7} "
              f"{row['changed']:>7} {row['added_area']:>11.1f} {row['removed_area']:>9.1f} "
              f"{row['new_area'] - row['old_area']:>+9.1f}")
    unchanged = [module for module, row in rows.items() if row["added"] + row["removed"] + row["changed"] == 0]
    all_rows = Counter()
    for row in rows.values():
        all_rows.update(row)
    print(f"{'all modules':<{width}} {all_rows['old_cells']:>9} {all_rows['new_cells']:>7} {total['added']:>7} "
          f"{total['removed']:>7} {total['changed']:>7} {total['added_area']:>11.1f} {total['removed_area']:>9.1f} "
          f"{all_rows['new_area'] - all_rows['old_area']:>+9.1f}")
    print(f"{len(unchanged)} modules without a change; numbered gates are counted by cell kind in each module")


main()
