"""List the logic in which two synthesized netlists of the design differ.

usage: eco_diff.py BASE.v CHANGED.v LIBERTY REPORT

Registers are paired by name. Every register output, input port and macro output is a
variable with the same random value in both netlists. Half of the patterns are random; in the
other half the APB bridge is handling a transfer to a word of the register space, so that the
register decodes are exercised. A register whose next state, or an output port whose value,
differs on some pattern is listed, with the cells of the changed netlist that compute a value
that the base computes nowhere.
"""
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_nets import compile_function, read_liberty, read_netlist  # noqa: E402

PATTERNS = 4096
FIXED_PORTS = {"scan_en": 0, "test_mode": 0}
REGISTER_WORDS = list(range(0x00, 0x0E)) + list(range(0x10, 0x1A)) + list(range(0x20, 0x2A))
HANDLING = {
    "u_bridge_tdc.u_req_sync.data_out": 1,
    "u_bridge_tdc.ack": 0,
    "u_bridge_tdc.table_req": 0,
    "u_bridge_tdc.u_pclk_reset_sync.stages[1]": 1,
}
ADDRESS = "u_bridge_pclk.held_addr"


def register_name(instance):
    return instance.lstrip("\\").split("$")[0].strip()


class Design:
    def __init__(self, path, cells):
        self.instances, self.aliases = read_netlist(path)
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        for name, (cell, pins) in self.instances.items():
            sequential, outputs = cells.get(cell, (False, {}))
            for pin in outputs:
                if pins.get(pin):
                    self.drivers[pins[pin]] = (name, pin)
            if sequential:
                self.registers[register_name(name)] = name
        self.values = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in self.drivers and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def value(self, net, variable):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stripped = net.split("[")[0]
        if stripped in FIXED_PORTS:
            return MASK if FIXED_PORTS[stripped] else 0
        if net not in self.drivers:
            result = variable("port " + net)
        else:
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            sequential, outputs = self.cells.get(cell, (False, {}))
            if cell not in self.cells:
                result = variable(name.lstrip("\\") + "/" + pin)
            elif sequential:
                result = variable(register_name(name) + ("" if pin == "Q" else "/" + pin))
            elif outputs.get(pin) is None:
                result = variable(name.lstrip("\\") + "/" + pin)
            else:
                function = outputs[pin]
                scope = {"ZERO": 0, "ONE": MASK}
                for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
                    scope[input_pin] = self.value(pins[input_pin], variable)
                result = eval(compile_function(function), {}, scope) & MASK
        self.values[net] = result
        return result


MASK = (1 << PATTERNS) - 1


def main():
    base_path, changed_path, liberty, report_path = sys.argv[1:5]
    cells = read_liberty(liberty)
    base = Design(base_path, cells)
    changed = Design(changed_path, cells)

    generator = random.Random(1)
    half = PATTERNS // 2
    words = [generator.choice(REGISTER_WORDS) for _ in range(half)]
    cache = {}

    def variable(name):
        if name in cache:
            return cache[name]
        value = generator.getrandbits(PATTERNS)
        match = re.fullmatch(re.escape(ADDRESS) + r"\[(\d+)\]", name)
        handling = HANDLING.get(name)
        if match:
            bit = int(match.group(1))
            directed = sum(((word >> bit) & 1) << index for index, word in enumerate(words))
            value = (value & ~((1 << half) - 1)) | directed
        elif handling is not None:
            value = (value & ~((1 << half) - 1)) | (((1 << half) - 1) if handling else 0)
        cache[name] = value
        return value

    lines = []
    added = sorted(set(changed.registers) - set(base.registers))
    removed = sorted(set(base.registers) - set(changed.registers))
    differing = []
    roots = []
    for name in sorted(set(changed.registers) & set(base.registers)):
        base_cell, base_pins = base.instances[base.registers[name]]
        changed_cell, changed_pins = changed.instances[changed.registers[name]]
        for pin in ("D", "DE", "RESET_B", "SET_B"):
            if pin not in changed_pins and pin not in base_pins:
                continue
            old = base.value(base_pins[pin], variable) if pin in base_pins else None
            new = changed.value(changed_pins[pin], variable) if pin in changed_pins else None
            if old != new:
                differing.append(f"{name}/{pin}")
                if pin in changed_pins:
                    roots.append(changed_pins[pin])
    for name in added:
        cell, pins = changed.instances[changed.registers[name]]
        for pin in ("D", "DE"):
            if pin in pins:
                changed.value(pins[pin], variable)
                roots.append(pins[pin])

    # cells of the changed netlist whose value the base has on no net
    base_values = set(base.values.values())
    for net in list(base.drivers):
        try:
            base_values.add(base.value(net, variable))
        except KeyError:
            pass
    new_cells = {}
    stack = [changed.resolve(net) for net in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in changed.drivers:
            continue
        seen.add(net)
        name, pin = changed.drivers[net]
        cell, pins = changed.instances[name]
        if changed.cells.get(cell, (True, {}))[0]:
            continue
        value = changed.value(net, variable)
        if value in base_values or (value ^ MASK) in base_values:
            continue
        new_cells[name.lstrip("\\")] = cell
        for input_pin, input_net in pins.items():
            if input_pin not in changed.cells[cell][1] and input_net:
                stack.append(changed.resolve(input_net))

    lines.append(f"base {base_path}: {len(base.instances)} cells, {len(base.registers)} registers")
    lines.append(f"changed {changed_path}: {len(changed.instances)} cells, {len(changed.registers)} registers")
    lines.append(f"patterns {PATTERNS}, half of them transfers to {len(REGISTER_WORDS)} register words")
    for name in added:
        lines.append(f"register added {name}")
    for name in removed:
        lines.append(f"register removed {name}")
    for name in differing:
        lines.append(f"next state differs {name}")
    kinds = {}
    for cell in new_cells.values():
        kind = re.sub(r"^sky130_fd_sc_hd__", "", cell)
        kinds[kind] = kinds.get(kind, 0) + 1
    lines.append(f"cells without a counterpart in the base {len(new_cells)}: "
                 + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not (added or removed or differing):
        sys.exit("eco_diff: the netlists do not differ on any pattern")


if __name__ == "__main__":
    main()
