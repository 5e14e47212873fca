#!/usr/bin/env python3
# Busy-window power account

import argparse
import collections
import json
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_account import AccountError, added_kind, fail, read_netlist, split_cell

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
GROUP_LINE = re.compile(r"^GROUP (\w+) (\S+)$", re.M)
CLOCK_PINS = ("CLK",)
KIND_ORDER = ("clock tree and gates", "register clock pins", "registers, data", "hold buffers", "setup repair",
              "port buffers", "slew and load repair", "datapath", "other", "leakage at TT")
SUM_TOLERANCE = 1e-3


def read_instances(folder):
    path = os.path.join(folder, "instances.tsv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: not the power run's instance table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: unparsed: {line[:120]!r}")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path} line {number}: unparsed number: {line[:120]!r}")
    return rows


def read_groups(folder):
    path = os.path.join(folder, "clocks.log")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    groups = {}
    for group, name in GROUP_LINE.findall(text):
        groups[name] = group
    if not groups:
        fail(f"{path}: no GROUP line")
    return groups


def read_activity(path):
    """{instance: {pin: transitions per second}} from the sign-off's activity script."""
    activity = collections.defaultdict(dict)
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            # Stop at the loop that applies the table to the pins.
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"{path} line {number}: unparsed: {line[:120]!r}")
            name = match.group(1).replace("\\", "")
            if "." in name and not name.endswith("]"):
                instance, pin = name.rsplit(".", 1)
            else:
                instance, pin = "", name
            activity[instance][pin] = float(match.group(2))
        else:
            fail(f"{path}: no loop that applies the activity; the file is cut short")
    return activity


def unit_of(name, depth):
    if name.startswith("spare_"):
        return "spares"
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    return ".".join(re.sub(r"\[\d+\]$", "", part) for part in parts[:depth])


# Label added and unnamed cells by the units their nets serve
def assign_units(netlist, depth):
    drivers, loads = {}, collections.defaultdict(list)
    outputs = {}
    for name, (master, pins) in netlist.items():
        outputs[name] = []
        for pin, nets in pins.items():
            for net in nets if isinstance(nets, list) else [nets]:
                if not net or net.startswith(("1'b", "1'h")):
                    continue
                if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK") or pin.startswith("rd_out"):
                    drivers[net] = name
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
    units = {name: unit_of(name, depth) for name in netlist}
    pending = [name for name, unit in units.items() if unit is None]
    for direction in ("loads", "drivers", "loads", "drivers"):
        changed = True
        while changed and pending:
            changed = False
            still = []
            for name in pending:
                votes = collections.Counter()
                if direction == "loads":
                    for net in outputs[name]:
                        votes.update(units[load] for load in loads[net] if units.get(load))
                else:
                    for pin, nets in netlist[name][1].items():
                        for net in nets if isinstance(nets, list) else [nets]:
                            driver = drivers.get(net)
                            if driver and units.get(driver) and net not in outputs[name]:
                                votes[units[driver]] += 1
                if votes:
                    units[name] = votes.most_common(1)[0][0]
                    changed = True
                else:
                    still.append(name)
            pending = still
    for name in pending:
        units[name] = "(top level)"
    return units, drivers, loads, outputs


def register_clock_energy(rows, activity, registers):
    """Energy per clock transition of each register cell, from registers whose data stood still."""
    samples = collections.defaultdict(list)
    for name in registers:
        master, internal = rows[name][0], rows[name][1]
        pins = activity.get(name, {})
        clock = sum(pins.get(pin, 0.0) for pin in CLOCK_PINS)
        others = [rate for pin, rate in pins.items() if pin not in CLOCK_PINS]
        if clock > 0 and others and not any(others):
            samples[master].append(internal / clock)
    energy = {}
    for master in {rows[name][0] for name in registers}:
        if samples.get(master):
            energy[master] = statistics.median(samples[master])
            continue
        family, drive, _ = split_cell(master)
        near = [value for other, values in samples.items() for value in values if split_cell(other)[:2] == (family, drive)]
        near = near or [value for other, values in samples.items() for value in values if split_cell(other)[0] == family]
        if not near:
            fail(f"no register of cell {master} or its family stood still, so its clock pin energy is unknown")
        energy[master] = statistics.median(near)
    return energy, {master: len(values) for master, values in samples.items()}


def hold_endpoints(netlist, kinds, loads, outputs, groups, activity):
    """Endpoint class, count and power of each hold buffer chain's buffers."""
    classes = {}

    def endpoint(name, seen):
        for net in outputs[name]:
            for load in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                master, pins = netlist[load]
                if kinds.get(load) in ("hold buffers", "setup repair", "slew and load repair"):
                    found = endpoint(load, seen)
                    if found:
                        return found
                    continue
                if split_cell(master) is None:
                    return "macro inputs"
                pin = next(pin for pin, nets in pins.items() if nets == net or (isinstance(nets, list) and net in nets))
                if groups.get(load) == "sequential":
                    if pin == "SI":
                        return "scan paths"
                    if load.startswith("u_csr.") or "axi" in load:
                        return "CSR and AXI registers"
                    return "register data pins"
                return "logic"
        return "ports" if outputs[name] else "unconnected"

    for name, kind in kinds.items():
        if kind == "hold buffers":
            classes[name] = endpoint(name, {name})
    return classes


def clock_gates(netlist, groups, loads, outputs, activity):
    """Each clock gate's enabled share in the window and the registers below it."""
    gates = [name for name, (master, _) in netlist.items() if master.startswith("ICG")]
    below = {}
    for gate in gates:
        queue, registers, seen = list(outputs[gate]), [], set()
        while queue:
            net = queue.pop()
            for load in loads[net]:
                if load in seen:
                    continue
                seen.add(load)
                master = netlist[load][0]
                if master.startswith(("BUF", "INV", "CKINV")):
                    queue.extend(outputs[load])
                elif groups.get(load) == "sequential" and not master.startswith("ICG"):
                    registers.append(load)
                elif split_cell(master) is None:
                    registers.append(load)
        pins = activity.get(gate, {})
        share = pins.get("GCLK", 0.0) / pins["CLK"] if pins.get("CLK") else float("nan")
        below[gate] = (share, registers)
    return below


def account(power_folder, activity_path, netlist_path, synth_path, depth):
    print(f"Reading {power_folder}", file=sys.stderr)
    rows = read_instances(power_folder)
    groups = read_groups(power_folder)
    print(f"Reading {activity_path}", file=sys.stderr)
    activity = read_activity(activity_path)
    print(f"Reading {netlist_path} and {synth_path}", file=sys.stderr)
    netlist, _ = read_netlist(netlist_path)
    synthesized, _ = read_netlist(synth_path)
    kit_cells = {name for name, row in rows.items() if split_cell(row[0]) and not row[0].startswith(("FILLER", "DECAP", "TAPCELL"))}
    missing = sorted(kit_cells - netlist.keys())
    if missing:
        fail(f"the netlist lacks {len(missing)} instances of the power table, such as {missing[0]}; give the layout's own netlist")

    registers = [name for name in kit_cells if groups.get(name) == "sequential" and not rows[name][0].startswith("ICG")]
    energy, samples = register_clock_energy(rows, activity, registers)
    units, drivers, loads, outputs = assign_units(netlist, depth)

    kinds = {}
    for name in kit_cells:
        if groups.get(name) == "clock" or rows[name][0].startswith("ICG"):
            kinds[name] = "clock tree and gates"
        elif groups.get(name) == "sequential":
            kinds[name] = "registers"
        elif name in synthesized:
            kinds[name] = "datapath"
        else:
            kinds[name] = added_kind(name, rows[name][0])

    table = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
    clock_pin = {}
    for name in kit_cells:
        master, internal, switching, leakage, total = rows[name]
        dynamic = internal + switching
        unit = units.get(name, "(top level)")
        parts = {}
        if kinds[name] == "registers":
            rate = sum(activity.get(name, {}).get(pin, 0.0) for pin in CLOCK_PINS)
            clock_pin[name] = min(energy[master] * rate, internal)
            parts["register clock pins"] = clock_pin[name]
            parts["registers, data"] = dynamic - clock_pin[name]
        else:
            parts[kinds[name]] = dynamic
        parts["leakage at TT"] = leakage
        for kind, watts in parts.items():
            table[kind] += watts
            by_unit[unit][kind] += watts
        vt = split_cell(master)[2]
        by_vt[vt][0] += 1
        by_vt[vt][1] += total
        by_vt[vt][2] += leakage

    total = sum(table.values())
    measured = sum(rows[name][4] for name in kit_cells)
    if abs(total - measured) > SUM_TOLERANCE * measured:
        fail(f"the account sums to {total * 1e3:.3f} mW against {measured * 1e3:.3f} mW in the table")

    holds = hold_endpoints(netlist, kinds, loads, outputs, groups, activity)
    hold_rows = collections.defaultdict(lambda: [0, 0.0])
    for name, where in holds.items():
        hold_rows[where][0] += 1
        hold_rows[where][1] += rows[name][4]

    gates = clock_gates(netlist, groups, loads, outputs, activity)
    gated = {register for _, members in gates.values() for register in members}

    # Group registers by their RTL name, without bit indices
    families = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for name in registers:
        family = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        pins = activity.get(name, {})
        entry = families[family]
        entry[0] += 1
        entry[1] += sum(pins.get(pin, 0.0) for pin in CLOCK_PINS)
        entry[2] += pins.get("QN", pins.get("Q", 0.0))
        entry[3] += clock_pin[name]
        entry[4] += name in gated
    clock_rate = max((activity.get(name, {}).get("CLK", 0.0) for name in registers), default=0.0)
    still = [name for name in registers if not activity.get(name, {}).get("QN", activity.get(name, {}).get("Q", 0.0))]

    return {
        "total_mw": total * 1e3,
        "kinds": {kind: table[kind] * 1e3 for kind in KIND_ORDER if kind in table},
        "units": {unit: {kind: watts * 1e3 for kind, watts in kinds_.items()} for unit, kinds_ in sorted(by_unit.items())},
        "vt": {vt: {"cells": values[0], "total_mw": values[1] * 1e3, "leakage_mw": values[2] * 1e3} for vt, values in sorted(by_vt.items())},
        "clock_energy_fj": {master: value * 1e15 for master, value in sorted(energy.items())},
        "clock_energy_samples": samples,
        "holds": {where: {"cells": values[0], "mw": values[1] * 1e3} for where, values in sorted(hold_rows.items(), key=lambda item: -item[1][1])},
        "gates": {gate: {"enabled": share, "registers": len(members), "clock_pin_mw": sum(clock_pin.get(member, 0.0) for member in members) * 1e3}
                  for gate, (share, members) in sorted(gates.items())},
        "registers": len(registers),
        "registers_gated": len(gated & set(registers)),
        "clock_rate": clock_rate,
        "registers_still": len(still),
        "registers_still_clock_pin_mw": sum(clock_pin[name] for name in still) * 1e3,
        "register_families": {family: {"registers": entry[0], "clock_share": entry[1] / entry[0] / clock_rate if clock_rate else 0.0,
                                       "data_share": entry[2] / entry[0] / clock_rate if clock_rate else 0.0,
                                       "clock_pin_mw": entry[3] * 1e3, "gated": entry[4]}
                              for family, entry in sorted(families.items(), key=lambda item: -item[1][3])},
    }


def print_account(result, out, families=25):
    out.write(f"Standard-cell power, busy window: {result['total_mw']:.2f} mW\n\n")
    out.write(f"{'kind':<26} {'mW':>8} {'share':>7}\n")
    for kind, mw in result["kinds"].items():
        out.write(f"{kind:<26} {mw:>8.3f} {100 * mw / result['total_mw']:>6.1f}%\n")
    columns = [kind for kind in result["kinds"]]
    short = {"clock tree and gates": "tree", "register clock pins": "reg clk", "registers, data": "reg data",
             "hold buffers": "hold", "setup repair": "setup", "port buffers": "ports", "slew and load repair": "slew",
             "datapath": "datapath", "other": "other", "leakage at TT": "leakage"}
    out.write("\nBy unit, mW\n")
    out.write(f"{'unit':<22}" + "".join(f"{short[kind]:>9}" for kind in columns) + f"{'total':>9}\n")
    for unit, kinds in sorted(result["units"].items(), key=lambda item: -sum(item[1].values())):
        out.write(f"{unit:<22}" + "".join(f"{kinds.get(kind, 0.0):>9.3f}" for kind in columns) + f"{sum(kinds.values()):>9.3f}\n")
    out.write("\nBy threshold\n")
    for vt, values in result["vt"].items():
        out.write(f"  {vt:<6} {values['cells']:>7} cells {values['total_mw']:>8.3f} mW, leakage {values['leakage_mw']:>7.3f} mW\n")
    out.write("\nHold buffers by the endpoint they serve\n")
    for where, values in result["holds"].items():
        out.write(f"  {where:<24} {values['cells']:>7} cells {values['mw']:>8.3f} mW\n")
    out.write(f"\nRegister clock pin energy per transition, fJ (registers whose data stood still)\n")
    for master, value in result["clock_energy_fj"].items():
        out.write(f"  {master:<24} {value:>6.3f} ({result['clock_energy_samples'].get(master, 0)} samples)\n")
    out.write(f"\nClock gates: {result['registers_gated']} of {result['registers']} registers below a gate\n")
    for gate, values in result["gates"].items():
        out.write(f"  {gate:<36} enabled {100 * values['enabled']:>5.1f}%  {values['registers']:>6} registers  "
                  f"{values['clock_pin_mw']:>7.3f} mW at their clock pins\n")
    out.write(f"\nRegisters whose output stood still in the window: {result['registers_still']}, "
              f"{result['registers_still_clock_pin_mw']:.3f} mW at their clock pins\n")
    out.write(f"\nRegister groups by clock pin power (clock and data as shares of the clock's rate)\n")
    out.write(f"  {'group':<52} {'regs':>6} {'gated':>6} {'clock':>6} {'data':>6} {'mW':>7}\n")
    for family, values in list(result["register_families"].items())[:families]:
        out.write(f"  {family:<52} {values['registers']:>6} {values['gated']:>6} {values['clock_share']:>6.3f} "
                  f"{values['data_share']:>6.3f} {values['clock_pin_mw']:>7.3f}\n")


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power run's standard-cell power by kind and by unit.")
    parser.add_argument("--power", required=True, help="sign-off power folder (instances.tsv, clocks.log)")
    parser.add_argument("--activity", required=True, help="sign-off activity script")
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--json", help="write the account here too")
    arguments = parser.parse_args()
    try:
        result = account(arguments.power, arguments.activity, arguments.netlist, arguments.synth, arguments.depth)
    except AccountError as error:
        print(f"Error: {error}", file=sys.stderr)
        return 1
    print_account(result, sys.stdout)
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
