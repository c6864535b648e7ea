#!/usr/bin/env python3
"""Power of a signed-off layout on the workload, by unit and by kind.

Reads sign-off's per-instance power (power/instances.tsv), its pin activity (activity/activity.tcl)
and the layout's netlist, and prints reStructuredText tables: power by kind, power by unit and
kind, the clock gates with their enable duty, the SRAM ports with theirs, and the registers
that are clocked on every cycle.

usage: power_report.py SIGNOFF_DIR NETLIST [OUT]
"""

import collections
import re
import sys

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "SUM", "COUT", "HI", "LO", "dout0", "dout1"}
CLOCK_PORTS = ("tdc_clk", "pclk")
CLOCK_PINS = {"CLK", "GATE_N", "clk0", "clk1"}

# instance name prefix to unit, first match wins
UNITS = [
    ("g_capture[", "port capture"),
    ("g_encoder[", "encoder"),
    ("g_table[", "correction table"),
    ("lookup_", "correction table"),
    ("fine_", "correction table"),
    ("cd_", "correction table"),
    ("u_coarse.", "coarse counter"),
    ("u_start_join.", "flight calculator"),
    ("g_flight[", "flight calculator"),
    ("g_buffer[", "hit buffer"),
    ("u_crossbar.", "crossbar"),
    ("g_bank[", "histogram bank"),
    ("u_readout.", "readout"),
    ("u_sweep.", "sweep controller"),
    ("u_regfile.", "register file"),
    ("u_bridge_", "APB bridge"),
    ("u_apb_reset.", "APB bridge"),
    ("u_irq_sync.", "APB bridge"),
    ("u_core_reset.", "sweep controller"),
    ("spare_", "spare cells"),
    ("scan_lockup", "scan"),
]

KINDS = ["SRAM macros", "clock tree", "clock gates", "registers", "combinational", "physical"]


def fail(message):
    sys.stderr.write("power_report: " + message + "\n")
    sys.exit(1)


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def kind_of(cell):
    base = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "SRAM macros"
    if re.match(r"(sd|d)lclkp_", base):
        return "clock gates"
    if re.match(r"(s?e?df|sdfr|dfr|dfx|dlx|dlr|edf)", base):
        return "registers"
    if re.match(r"(decap|tapvpwrvgnd|fill|diode)", base):
        return "physical"
    return "combinational"


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail("unexpected header in " + path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail("unparsed line in %s: %s" % (path, line.strip()))
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    if not power:
        fail("no instances in " + path)
    return power


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail("unparsed line in %s: %s" % (path, line.strip()))
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail("no pin activity in " + path)
    return activity


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    cells = {}
    pins = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", re.S)
    for match in instance.finditer(body):
        cell, name, ports = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        cells[name] = cell
        for pin, expr in connection.findall(ports + ")"):
            nets = [n.strip().lstrip("\\") for n in expr.strip().strip("{}").split(",") if n.strip()]
            pins[name, pin] = nets
    if not cells:
        fail("no cells in " + path)
    return cells, pins


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: power_report.py SIGNOFF_DIR NETLIST [OUT]")
    signoff, netlist = sys.argv[1], sys.argv[2]
    out = open(sys.argv[3], "w") if len(sys.argv) == 4 else sys.stdout
    power = read_power(signoff + "/power/instances.tsv")
    activity = read_activity(signoff + "/activity/activity.tcl")
    cells, pins = read_netlist(netlist)

    missing = [name for name in power if name not in cells and kind_of(power[name][0]) != "physical"]
    if missing:
        fail("%d instances of the power file are not in the netlist, first %s" % (len(missing), missing[0]))

    drivers = {}
    loads = collections.defaultdict(list)
    for (name, pin), nets in pins.items():
        for net in nets:
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    clock_rate = activity.get("tdc_clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail("no activity on tdc_clk")

    # clock network from the clock ports through buffers, inverters and gates
    tree = set()
    gate_of = {}
    frontier = [(net, None) for net in CLOCK_PORTS]
    seen = set()
    while frontier:
        net, gate = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            kind = kind_of(cells[name])
            if kind == "clock gates" and pin == "CLK":
                gate_of[name] = gate
                frontier.extend((n, name) for n in pins.get((name, "GCLK"), []))
            elif kind == "combinational" and pin == "A":
                tree.add(name)
                gate_of[name] = gate
                for out_pin in ("X", "Y"):
                    frontier.extend((n, gate) for n in pins.get((name, out_pin), []))
            elif pin in CLOCK_PINS:
                gate_of[name] = gate

    # each combinational cell joins the unit of the first register or macro that it feeds
    unit = {}
    for name, cell in cells.items():
        if kind_of(cell) in ("registers", "clock gates", "SRAM macros"):
            unit[name] = unit_of(name) or "other"
    for name in tree:
        unit[name] = "clock tree"
    for name, cell in cells.items():
        if name in unit or kind_of(cell) != "combinational":
            continue
        queue = collections.deque([name])
        visited = {name}
        found = None
        while queue and found is None:
            current = queue.popleft()
            for out_pin in ("X", "Y", "SUM", "COUT", "HI", "LO"):
                for net in pins.get((current, out_pin), []):
                    for load, _ in loads.get(net, []):
                        if load in unit and load not in tree:
                            found = unit[load]
                            break
                        if load not in visited and kind_of(cells[load]) == "combinational":
                            visited.add(load)
                            queue.append(load)
                    if found:
                        break
                if found:
                    break
        unit[name] = found or "ports"

    def kind_in_tree(name, cell):
        return "clock tree" if name in tree else kind_of(cell)

    # power by kind and by unit
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in power.items():
        kind = kind_in_tree(name, cell)
        entry = by_kind[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leak
        leakage += leak
        if kind != "physical":
            by_unit[unit.get(name, "other")][kind] += total

    def table(header, rows):
        widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
        rule = "  ".join("=" * w for w in widths)
        lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
        for row in rows:
            lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
        lines.append(rule)
        return "\n".join(lines) + "\n\n"

    mw = lambda watts: "%.2f" % (watts * 1e3)
    total = sum(v[4] for v in power.values())
    out.write("Total %s mW over %d instances, leakage %s mW.\n\n" % (mw(total), len(power), mw(leakage)))
    rows = []
    for kind in KINDS:
        count, internal, switching, leak = by_kind.get(kind, [0, 0.0, 0.0, 0.0])
        rows.append([kind, count, mw(internal), mw(switching), mw(leak), mw(internal + switching + leak)])
    out.write(table(["kind", "instances", "internal mW", "switching mW", "leakage mW", "total mW"], rows))

    units = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    rows = []
    for name in units:
        row = [name]
        for kind in KINDS[:5]:
            row.append(mw(by_unit[name].get(kind, 0.0)))
        row.append(mw(sum(by_unit[name].values())))
        rows.append(row)
    out.write(table(["unit", "SRAM", "clock tree", "clock gates", "registers", "combinational", "total mW"], rows))

    # clock gates: enable duty and what they clock
    behind = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, gate in gate_of.items():
        if gate is None or name not in power:
            continue
        kind = kind_in_tree(name, cells[name])
        if kind == "clock tree":
            behind[gate][1] += 1
            behind[gate][2] += power[name][4]
        elif kind == "registers":
            behind[gate][0] += 1
            behind[gate][2] += power[name][4]
    groups = collections.defaultdict(list)
    for name in gate_of:
        if kind_of(cells[name]) == "clock gates":
            groups[re.sub(r"\[\d+\]", "[]", name)].append(name)
    rows = []
    for group in sorted(groups):
        members = groups[group]
        duties = sorted(activity.get(m + ".GATE", (0.0, float("nan")))[1] for m in members)
        clocked = [activity.get(m + ".GCLK", (0.0, 0.0))[0] / clock_rate for m in members]
        sinks = sum(behind[m][0] for m in members)
        buffers = sum(behind[m][1] for m in members)
        load_power = sum(behind[m][2] for m in members) + sum(power[m][4] for m in members if m in power)
        rows.append([group.replace(".u_cell", ""), len(members), "%.3f" % duties[0], "%.3f" % duties[len(duties) // 2],
                     "%.3f" % duties[-1], "%.3f" % (sum(clocked) / len(clocked)), sinks, buffers, mw(load_power)])
    out.write(table(["clock gate", "gates", "enable min", "median", "max", "clocked", "registers", "tree cells",
                     "gates, tree and registers mW"], rows))

    # SRAM ports
    rows = []
    for name in sorted(n for n in cells if cells[n].startswith("sky130_sram")):
        for port in ("0", "1"):
            select = activity.get(name + ".csb" + port)
            clock = activity.get(name + ".clk" + port)
            if select is None or clock is None:
                fail("no activity on %s.csb%s or clk%s" % (name, port, port))
            rows.append([name.replace(".u_sram.u_macro", ""), port, "%.3f" % (1.0 - select[1]),
                         "%.3f" % (clock[0] / clock_rate)])
    out.write(table(["SRAM", "port", "enabled", "clocked"], rows))

    # registers clocked on every cycle, and how many of them hold their value
    every = collections.defaultdict(lambda: [0, 0, 0.0, 0])
    for name, cell in cells.items():
        if kind_of(cell) != "registers" or name not in power:
            continue
        clock = activity.get(name + ".CLK", activity.get(name + ".GATE_N"))
        if clock is None:
            fail("no clock activity for register " + name)
        output = activity.get(name + ".Q", activity.get(name + ".Q_N", (0.0, 0.0)))
        group = unit.get(name, "other")
        entry = every[group]
        entry[3] += 1
        if clock[0] >= 0.99 * clock_rate:
            entry[0] += 1
            entry[2] += power[name][4]
            if output[0] < 0.01 * clock_rate:
                entry[1] += 1
    rows = []
    for group in sorted(every, key=lambda g: -every[g][2]):
        count, idle, watts, registers = every[group]
        rows.append([group, registers, count, idle, mw(watts)])
    out.write(table(["unit", "registers", "clocked every cycle", "of which Q toggles under 1%", "their mW"], rows))


if __name__ == "__main__":
    main()
