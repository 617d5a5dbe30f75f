#!/usr/bin/env python3
# Power of a signed-off fme layout by group, SRAM access and clock gate, from sign-off's own outputs

import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLAG_MW = 1.0
OPEN_LIMIT = 0.9


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def mw(watts):
    return watts * 1e3


# Tcl string, as sign-off writes keys with \[ and \]
def tcl_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# Sign-off power run

def read_power_run(directory):
    script = open(need(os.path.join(directory, "power", "power.tcl"))).read()
    libs = re.search(r"set ::so::libs \[list (.*)\]", script)
    annotate = re.search(r'set ::so::annotate "([^"]*)"', script)
    sdc = re.search(r"^source (\S+\.sdc)", script, re.M)
    if not libs or not annotate or not sdc:
        raise Failure("power.tcl: libraries, activity or SDC not found")
    corners = sorted({m.group(1) for m in re.finditer(r"_(TT|SS|FF)_", libs.group(1))})

    log = open(need(os.path.join(directory, "power", "power.log"))).read()
    if "SCRIPT FINISHED" not in log or re.search(r"^Error", log, re.M):
        raise Failure("power.log: the power run did not finish cleanly")
    return {
        "corner": "/".join(corners),
        "activity": os.path.basename(annotate.group(1)),
        "sdc": sdc.group(1),
    }


def read_instances(directory):
    path = need(os.path.join(directory, "power", "instances.tsv"))
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def count_components(directory):
    path = need(os.path.join(directory, "layout", "final.def"))
    with open(path) as layout:
        for line in layout:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    raise Failure(f"{path}: no COMPONENTS section")


def read_activity(directory):
    path = need(os.path.join(directory, "activity", "activity.tcl"))
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    footer = False
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if footer:
                continue
            match = entry.match(line)
            if match:
                try:
                    activity[tcl_unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line {line!r}")
            elif line.startswith("foreach {objects setter}") and "set_power_pin_activity" in line:
                footer = True
            else:
                raise Failure(f"{path}:{number}: unparsed line {line!r}")
    if not footer:
        raise Failure(f"{path}: the loop that applies the activity is missing")
    return activity


def read_run_log(directory):
    text = open(need(os.path.join(directory, "activity", "run.log"))).read()
    cycles = re.search(r"^simulated (\d+) clk cycles", text, re.M)
    if not cycles or "BENCH PASS" not in text:
        raise Failure("run.log: no passing workload with a cycle count")
    figures = {m.group(1): float(m.group(2)) for m in re.finditer(r"^FIGURE (\w+) (\S+)", text, re.M)}
    return int(cycles.group(1)), figures


def read_report(directory):
    path = need(os.path.join(directory, "report.json"))
    figures = json.load(open(path)).get("figures", {})
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "workload_ns"]
    if any(name not in figures for name in wanted):
        raise Failure(f"{path}: power figures missing")
    return {name: float(figures[name]) for name in wanted}


# Liberty, enough for units, pins and internal power

def liberty_groups(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "}":
                return node
            if token == ";":
                continue
            following = tokens[position] if position < len(tokens) else ""
            if following == ":":
                node["attrs"][token] = tokens[position + 1].strip('"')
                position += 2
            elif following == "(":
                close = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(token, values))
                else:
                    node["attrs"][token] = values
            else:
                raise Failure(f"{path}: cannot read Liberty near {token!r}")
        return node

    return group("file", [])


def macro_clock_pins(path):
    top = liberty_groups(path)
    library = next((g for g in top["groups"] if g["kind"] == "library"), None)
    if library is None:
        raise Failure(f"{path}: no library group")
    voltage = re.match(r"([\d.]+)\s*(m?V)", library["attrs"].get("voltage_unit", ""))
    load = library["attrs"].get("capacitive_load_unit")
    if not voltage or not load:
        raise Failure(f"{path}: voltage or capacitance unit missing")
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    farads = float(load[0]) * {"pf": 1e-12, "ff": 1e-15}[load[1].lower()]
    joules = farads * volts * volts

    cells = {}
    for cell in (g for g in library["groups"] if g["kind"] == "cell"):
        pins = {}
        for pin in (g for g in cell["groups"] if g["kind"] == "pin"):
            if pin["attrs"].get("clock") != "true":
                continue
            tables = [g for g in pin["groups"] if g["kind"] == "internal_power"]
            if not tables:
                pins[pin["args"][0]] = None
                continue
            if any("when" in t["attrs"] for t in tables):
                raise Failure(f"{path}: {cell['args'][0]}/{pin['args'][0]} has state-dependent clock power")
            energy = {}
            for edge in ("rise_power", "fall_power"):
                values = [float(v) for t in tables for g in t["groups"] if g["kind"] == edge
                          for text in g["attrs"].get("values", []) for v in text.split(",")]
                if not values:
                    raise Failure(f"{path}: {cell['args'][0]}/{pin['args'][0]} has no {edge}")
                energy[edge] = (sum(values) / len(values) * joules, min(values) != max(values))
            pins[pin["args"][0]] = energy
        cells[cell["args"][0]] = pins
    return cells


# Netlist, one flat module

def read_netlist(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|[()\[\]{},;.:=#]")
    instances = {}
    ports = set()
    aliases = {}
    for statement in text.split(";"):
        words = [t[1:] if t.startswith("\\") else t for t in token.findall(statement)]
        if not words or words[0] in ("module", "endmodule", "wire", "reg", "supply0", "supply1"):
            continue
        if words[0] in ("input", "output", "inout"):
            if "]" in words:
                width = words[words.index("[") + 1:words.index("]")]
                high, low = int(width[0]), int(width[2])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{words[-1]}[{bit}]")
            else:
                ports.add(words[-1])
            continue
        if words[0] == "assign":
            equals = words.index("=")
            aliases["".join(words[1:equals])] = "".join(words[equals + 1:])
            continue
        if len(words) < 3 or words[2] != "(":
            raise Failure(f"{path}: unparsed statement {' '.join(words[:6])} ...")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                name = words[index + 1]
                depth = 0
                start = index + 2
                index = start
                while True:
                    depth += {"(": 1, ")": -1}.get(words[index], 0)
                    index += 1
                    if depth == 0:
                        break
                pins[name] = "".join(words[start + 1:index - 1])
            else:
                index += 1
        instances[words[1]] = (words[0], pins)
    return instances, ports, aliases


# Clock network, from the ports through buffers, inverters and gates

def trace_clocks(instances, ports, aliases):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in STD_OUTPUTS:
                loads[aliases.get(net, net)].append((name, pin))

    roots = set()
    tree = {}
    sinks = defaultdict(list)
    for port in ports:
        stack = [(port, None, [])]
        while stack:
            net, gate, above = stack.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if cell.startswith("ICG") and pin == "CLK":
                    tree[name] = (port, gate, above)
                    stack.append((pins["GCLK"], name, above + [name]))
                elif BUFFER.match(cell) and pin == "A":
                    tree[name] = (port, gate, above)
                    stack.append((pins["Y"], gate, above + [name]))
                elif pin in ("CLK", "CK") or not cell.endswith(("_R", "_L", "_SL")):
                    sinks[name].append((pin, port, gate, above))
                    roots.add(port)
    for name in list(tree):
        if tree[name][0] not in roots:
            del tree[name]
    return tree, sinks, sorted(roots)


def unit_of(name):
    if "/" in name:
        return name.split("/")[0]
    scope = re.match(r"^(gen_\w+\[\d+\])\.", name)
    return scope.group(1) if scope else "fme"


def gate_of(icg):
    return re.sub(r"/u_icg(_\d+)?$", "", icg) if "/u_icg" in icg else re.sub(r"_\d+$", "", icg)


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off fme layout by group")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the block")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--liberty", action="append", help="macro Liberty (default: power/macro*.lib)")
    options = parser.parse_args()
    directory = options.signoff

    run = read_power_run(directory)
    rows = read_instances(directory)
    activity = read_activity(directory)
    cycles, bench = read_run_log(directory)
    report = read_report(directory)
    liberty = options.liberty or sorted(glob.glob(os.path.join(directory, "power", "macro*.lib")))
    if not liberty:
        raise Failure(f"no macro Liberty in {directory}/power")
    macro_cells = {}
    for path in liberty:
        macro_cells.update(macro_clock_pins(path))
    instances, ports, aliases = read_netlist(options.netlist)

    def rate(pin):
        if pin not in activity:
            raise Failure(f"no activity for {pin}")
        return activity[pin]

    def dotted(instance, pin):
        return instance.replace("/", ".") + "." + pin

    # Match the layout and the netlist to the power table
    components = count_components(directory)
    if components != len(rows):
        raise Failure(f"instances.tsv has {len(rows)} instances, the layout {components}")
    for name, (cell, _) in instances.items():
        if name not in rows:
            raise Failure(f"instance {name} of the netlist is not in instances.tsv")
        if rows[name][0] != cell:
            raise Failure(f"instance {name} is {cell} in the netlist and {rows[name][0]} in instances.tsv")
    for name, row in rows.items():
        if name not in instances and not PHYSICAL.match(row[0]):
            raise Failure(f"instance {name} ({row[0]}) of instances.tsv is not in the netlist")

    tree, sinks, roots = trace_clocks(instances, ports, aliases)
    clock_hz = {root: rate(root)[0] / 2 for root in roots}
    main_clock = max(roots, key=lambda root: sum(1 for s in sinks.values() if s[0][1] == root))
    period_ns = 1e9 / clock_hz[main_clock]

    # Macros and their clock pins
    macros = sorted(name for name, row in rows.items() if row[0] in macro_cells or
                    not re.search(r"_ASAP7_75t_(R|L|SL)$", row[0]))
    clock_pin_power = {}
    for name in macros:
        cell = rows[name][0]
        if not macro_cells.get(cell) or None in macro_cells[cell].values():
            raise Failure(f"macro {name} ({cell}) lacks clock pin power in {', '.join(liberty)}")
        pins = {}
        for pin, energy in macro_cells[cell].items():
            toggles = rate(dotted(name, pin))[0]
            pins[pin] = (toggles, energy, toggles / 2 * (energy["rise_power"][0] + energy["fall_power"][0]))
        if sum(p[2] for p in pins.values()) > rows[name][1] * (1 + 1e-6):
            raise Failure(f"clock pins of {name} exceed its internal power: check the Liberty units")
        clock_pin_power[name] = pins

    allowance_total = report["macro_power_mw"] / 1e3 - sum(rows[name][4] for name in macros)
    allowance = allowance_total / len(macros) if macros else 0.0

    # Groups
    groups = defaultdict(float)
    units = defaultdict(float)
    for name, row in rows.items():
        cell, total = row[0], row[4]
        if PHYSICAL.match(cell):
            kind = "fill, decap and tap cells"
        elif name in clock_pin_power:
            clock = sum(p[2] for p in clock_pin_power[name].values())
            groups["SRAM clock pins"] += clock
            groups["SRAM, rest of Liberty power"] += total - clock
            groups["SRAM allowance (power.macro_mw)"] += allowance
            units[unit_of(name)] += total + allowance
            continue
        elif name in tree:
            kind = "clock tree"
        elif FLOP.match(cell) or LATCH.match(cell):
            kind = "registers"
        else:
            kind = "combinational logic"
        groups[kind] += total
        units["fill, decap and tap cells" if kind.startswith("fill") else unit_of(name)] += total

    total_w = report["power_mw"] / 1e3
    group_sum = sum(groups.values())
    residual = total_w - group_sum
    if abs(residual) > 1e-3 * total_w or abs(sum(units.values()) - group_sum) > 1e-3 * total_w:
        raise Failure(f"groups add to {mw(group_sum):.3f} mW, sign-off total {mw(total_w):.3f} mW")

    print(f"Total {mw(total_w):.2f} mW, corner {run['corner']}, activity {run['activity']}, "
          f"constraints {run['sdc']}, workload {cycles} cycles of {period_ns:.3f} ns")
    print()
    print("Groups (mW)")
    order = ["SRAM clock pins", "SRAM, rest of Liberty power", "SRAM allowance (power.macro_mw)", "clock tree",
             "registers", "combinational logic", "fill, decap and tap cells"]
    for kind in order:
        print(f"  {kind:34s} {mw(groups[kind]):8.3f}  {100 * groups[kind] / total_w:5.1f}%")
    print(f"  {'residual':34s} {mw(residual):8.3f}")
    print(f"  sign-off's own split: clock {report['clock_power_mw']:.3f}, sequential "
          f"{report['sequential_power_mw']:.3f}, combinational {report['combinational_power_mw']:.3f}, "
          f"macro {report['macro_power_mw']:.3f}")
    print()

    print("SRAM clock pins: toggles/s x (rise + fall energy) / 2, per bank (mW)")
    for name in macros:
        parts = []
        for pin, (toggles, energy, watts) in sorted(clock_pin_power[name].items(), reverse=True):
            spread = " (table varies, mean used)" if energy["rise_power"][1] or energy["fall_power"][1] else ""
            parts.append(f"{pin} {toggles:.6g} x ({energy['rise_power'][0] * 1e12:.3f} + "
                         f"{energy['fall_power'][0] * 1e12:.3f}) pJ / 2 = {mw(watts):.3f}{spread}")
        clock = sum(p[2] for p in clock_pin_power[name].values())
        print(f"  {name:14s} {'; '.join(parts)}")
        print(f"  {'':14s} clock pins {mw(clock):.3f} of {mw(rows[name][4]):.3f} Liberty "
              f"+ {mw(allowance):.3f} allowance")
    print()

    print("Units (mW)")
    for unit, watts in sorted(units.items(), key=lambda item: -item[1]):
        print(f"  {unit:34s} {mw(watts):8.3f}")
    print()

    # SRAM access shares
    frames = rate("res_first")[1] * cycles
    print(f"SRAM access: pin duty x {cycles} simulated cycles = cycles with the request asserted; "
          f"{frames:.1f} macroblocks from res_first, interval {bench.get('mb_cycles', 0):.0f} cycles")
    pulsed_total = 0.0
    for name in macros:
        shares = []
        pulsed = 0.0
        for pin, label, clock in (("ren_in", "read", "rclk"), ("wen_in", "write", "wclk")):
            toggles, duty = rate(dotted(name, pin))
            if clock in clock_pin_power[name]:
                energy = clock_pin_power[name][clock][1]
                pulsed += duty * clock_hz[main_clock] * (energy["rise_power"][0] + energy["fall_power"][0])
            count = duty * cycles
            bursts = toggles * report["workload_ns"] * 1e-9 / 2
            per_frame = count / frames if frames else 0.0
            shares.append(f"{label} {100 * duty:5.2f}% ({count:7.1f} cycles, {bursts:5.0f} bursts, "
                          f"{per_frame:5.1f} per macroblock)")
        print(f"  {name.split('/')[0]:6s} {'  '.join(shares)}")
        pulsed_total += pulsed
    print(f"  clock pins pulsed only in their access cycles: {mw(pulsed_total):.3f} mW for "
          f"{len(macros)} macros, against {mw(groups['SRAM clock pins']):.3f} mW as simulated")
    print()

    # Clock gating of the registers
    def power_of(name):
        return rows[name][4]

    flops = [name for name in instances if FLOP.match(instances[name][0])]
    gated = [name for name in flops if sinks.get(name) and sinks[name][0][2]]
    unreached = [name for name in flops if not sinks.get(name)]
    if unreached:
        raise Failure(f"{len(unreached)} flops have no traced clock, for example {unreached[0]}")
    print(f"Clock gating: {len(gated)} of {len(flops)} flops ({100 * len(gated) / len(flops):.1f}%) are behind an ICG, "
          f"scan_en duty {rate('scan_en')[1]:.3f}")

    ungated = defaultdict(list)
    for name in flops:
        if not sinks[name][0][2]:
            ungated[unit_of(name)].append(name)

    # Each tree cell's power is shared out evenly among the sinks below it.
    below = defaultdict(int)
    for name, entries in sinks.items():
        for _, _, _, above in entries:
            for cell in above:
                below[cell] += 1

    def tree_share(name):
        return sum(power_of(cell) / below[cell] for cell in sinks[name][0][3] if below[cell])

    # A flop whose output changes in x% of cycles needs its clock in at least x% of them.
    def changes(names):
        if not names:
            return 0.0, 0.0
        shares = [rate(dotted(n, "QN" if "QN" in instances[n][1] else "Q"))[0] / clock_hz[sinks[n][0][1]]
                  for n in names]
        return max(shares), sum(shares) / len(shares)

    flagged = []
    print("  ungated flops by unit: count, flop power + their share of the clock tree (mW)")
    for unit, names in sorted(ungated.items(), key=lambda item: -len(item[1])):
        cost = sum(power_of(n) + tree_share(n) for n in names)
        flag = " FLAG" if cost > FLAG_MW / 1e3 else ""
        if flag:
            flagged.append(f"ungated {unit} {mw(cost):.2f} mW")
        print(f"    {unit:32s} {len(names):5d} {mw(cost):8.3f}{flag}")

    gates = defaultdict(lambda: {"icgs": [], "flops": []})
    for name, (_, gate, _) in tree.items():
        if instances[name][0].startswith("ICG"):
            gates[gate_of(name)]["icgs"].append(name)
    for name in gated:
        gates[gate_of(sinks[name][0][2])]["flops"].append(name)

    print("  gates: ICG clones, flops, ENA duty, clock pulses per cycle, cost = flops + subtree (mW),")
    print("         needed duty at least (busiest flop's change share), mean flop change share, saving at most (mW)")
    for gate, members in sorted(gates.items()):
        icgs, names = members["icgs"], members["flops"]
        weights = [max(1, sum(1 for n in names if sinks[n][0][2] == icg)) for icg in icgs]
        enable = sum(w * rate(dotted(i, "ENA"))[1] for w, i in zip(weights, icgs)) / sum(weights)
        pulses = sum(w * rate(dotted(i, "GCLK"))[0] / 2 / clock_hz[tree[i][0]]
                     for w, i in zip(weights, icgs)) / sum(weights)
        subtree = [c for c, (_, g, _) in tree.items() if g in icgs and not instances[c][0].startswith("ICG")]
        clock_part = sum(power_of(c) for c in icgs + subtree) + sum(rows[n][1] for n in names)
        cost = sum(power_of(c) for c in icgs + subtree) + sum(power_of(n) for n in names)
        busiest, mean = changes(names)
        least = min(busiest, enable)
        saving = clock_part * (1 - least / enable) if enable > 0 else 0.0
        flag = " FLAG" if enable > OPEN_LIMIT and cost > FLAG_MW / 1e3 else ""
        if flag:
            flagged.append(f"gate {gate} open {100 * enable:.0f}%, {mw(cost):.2f} mW")
        print(f"    {gate:44s} {len(icgs):3d} {len(names):5d} {100 * enable:6.2f}% {pulses:6.3f} "
              f"{mw(cost):7.3f} {100 * least:6.2f}% {100 * mean:6.2f}% {mw(saving):7.3f}{flag}")

    print()
    print(f"Flagged (over {FLAG_MW:.0f} mW, ungated or open over {100 * OPEN_LIMIT:.0f}%): "
          + ("; ".join(flagged) if flagged else "none"))


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"POWER BREAKDOWN FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
