"""Find nets of a gate-level netlist by their function of named registers.

usage: eco_nets.py NETLIST LIBERTY TARGETS OUT.tcl

TARGETS holds lines 'NAME = EXPRESSION', where the expression is Python over q('register')
(the output of the register whose instance name starts with that text) and port('name').
Every target must be found as a net, in either polarity, among the cones of the registers
that the expression names. OUT.tcl sets eco_nets(NAME) to every match as {net polarity}, the
polarity 1 where the net computes the expression and 0 where it computes its complement.
"""
import re
import sys

FIXED_PORTS = {"scan_en": 0, "test_mode": 0}
MAX_SUPPORT = 22
MAX_DEPTH = 14


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[start:index]
        sequential = bool(re.search(r'\n\s*(ff|latch|statetable)\s*\(', body))
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
            function = re.search(r'function\s*:\s*"([^"]*)"', chunk.split("pin (")[0])
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
        cells[name] = (sequential, outputs)
    return cells


def compile_function(expression):
    code = expression.replace("!", "~")
    code = re.sub(r"\b1'b0\b|\b0\b", "ZERO", code)
    code = re.sub(r"\b1'b1\b|\b1\b", "ONE", code)
    return compile(code, expression, "eval")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    aliases = {}
    for cell, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        instances[name.strip()] = (cell, pins)
    for left, right in re.findall(r"\n\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        aliases[left] = right
    return instances, aliases


def main():
    netlist, liberty, targets_path, out_path = sys.argv[1:5]
    cells = read_liberty(liberty)
    instances, aliases = read_netlist(netlist)

    drivers = {}
    registers = {}
    for name, (cell, pins) in instances.items():
        sequential, outputs = cells.get(cell, (False, {}))
        for pin in outputs:
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (name, pin)
        if sequential:
            registers[name.lstrip("\\")] = name

    def resolve(net):
        seen = set()
        while net in aliases and net not in drivers and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def register_output(prefix, pin="Q"):
        matches = [name for plain, name in registers.items() if plain.startswith(prefix)]
        exact = [name for name in matches if re.match(re.escape(prefix) + r"(\$|\s|$)", name.lstrip("\\"))]
        if len(exact) != 1:
            sys.exit(f"eco_nets: register {prefix} matches {len(exact)} instances")
        cell, pins = instances[exact[0]]
        return pins[pin]

    # function of a net over the variables, by exhaustive patterns
    def evaluate(net, variables, memo, mask, fill=None, depth=0):
        net = resolve(net)
        if net in memo:
            return memo[net]
        if net in variables:
            return variables[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        stripped = net.split("[")[0]
        if net in FIXED_PORTS or stripped in FIXED_PORTS:
            return mask if FIXED_PORTS.get(net, FIXED_PORTS.get(stripped)) else 0
        if net not in drivers and fill is not None:
            return fill
        if net not in drivers or depth > 60:
            raise LookupError(net)
        name, pin = drivers[net]
        cell, pins = instances[name]
        sequential, outputs = cells[cell]
        function = outputs.get(pin)
        if sequential or function is None:
            raise LookupError(net)
        scope = {"ZERO": 0, "ONE": mask}
        for input_pin in set(re.findall(r"[A-Za-z_]\w*", function)):
            scope[input_pin] = evaluate(pins[input_pin], variables, memo, mask, fill, depth + 1)
        value = eval(compile_function(function), {}, scope) & mask
        memo[net] = value
        return value

    # candidates: nets in the combinational fan-in of the named registers' inputs
    def cone(seed_nets):
        found = set()
        frontier = [(resolve(net), 0) for net in seed_nets]
        while frontier:
            net, depth = frontier.pop()
            if net in found or depth > MAX_DEPTH:
                continue
            found.add(net)
            if net not in drivers:
                continue
            name, pin = drivers[net]
            cell, pins = instances[name]
            if cells[cell][0]:
                continue
            for input_pin, input_net in pins.items():
                if input_pin not in cells[cell][1] and input_net:
                    frontier.append((resolve(input_net), depth + 1))
        return found

    lines = [line.split("#")[0].strip() for line in open(targets_path)]
    lines = [line for line in lines if line]
    results = []
    for line in lines:
        name, expression = [part.strip() for part in line.split("=", 1)]
        used = []

        def q(prefix, pin="Q"):
            net = resolve(register_output(prefix, pin))
            if net not in used:
                used.append(net)
            return 0

        def port(net):
            if net not in used:
                used.append(net)
            return 0

        # the first pass collects the registers, the second computes the target over them
        tree = compile(expression, name, "eval")
        eval(tree, {"__builtins__": {}}, {"q": q, "port": port})
        if len(used) > MAX_SUPPORT:
            sys.exit(f"eco_nets: {name} depends on {len(used)} registers, more than {MAX_SUPPORT}")
        size = 1 << len(used)
        mask = (1 << size) - 1
        variables = {}
        for index, net in enumerate(used):
            block = 1 << index
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= ((1 << block) - 1) << (start + block)
            variables[net] = pattern & mask
        target = eval(tree, {"__builtins__": {}},
                      {"q": lambda prefix, pin="Q": variables[resolve(register_output(prefix, pin))],
                       "port": lambda net: variables[net]}) & mask

        # seeds: the loads' cones of the named registers
        loads = set()
        for inst_name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if resolve(net) in variables and pin not in cells.get(cell, (False, {}))[1]:
                    for out_pin in cells.get(cell, (False, {}))[1]:
                        if out_pin in pins:
                            loads.add(resolve(pins[out_pin]))
        forward = set(loads)
        for _ in range(MAX_DEPTH):
            step = set()
            for inst_name, (cell, pins) in instances.items():
                if cells.get(cell, (True, {}))[0]:
                    continue
                if any(resolve(net) in forward for pin, net in pins.items() if pin not in cells[cell][1]):
                    for out_pin in cells[cell][1]:
                        if out_pin in pins and resolve(pins[out_pin]) not in forward:
                            step.add(resolve(pins[out_pin]))
            if not step:
                break
            forward |= step
        # an input port outside the target, such as a reset that a bypass mux deselects, must
        # leave the net's value as it is at either level
        matches = []
        memo_low = {}
        memo_high = {}
        for net in sorted(forward):
            try:
                value = evaluate(net, variables, memo_low, mask, 0)
                if value != evaluate(net, variables, memo_high, mask, mask):
                    continue
            except LookupError:
                continue
            if value == target:
                matches.append((net, 1))
            elif value == target ^ mask:
                matches.append((net, 0))
        if not matches:
            sys.exit(f"eco_nets: no net computes {name}")
        # the true polarity first, then the net with the most loads
        load_count = {}
        for inst_name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                load_count[resolve(net)] = load_count.get(resolve(net), 0) + 1
        matches.sort(key=lambda item: (-item[1], -load_count.get(item[0], 0), item[0]))
        net, polarity = matches[0]
        print(f"eco_nets {name}: {net} polarity {polarity}, {len(matches)} nets match, over {len(used)} registers")
        results.append((name, matches))

    # every match, so that the change can take the copy nearest the gate that it feeds
    with open(out_path, "w") as out:
        for name, matches in results:
            entries = " ".join(f"{{{{{net[1:] if net.startswith(chr(92)) else net}}} {polarity}}}"
                               for net, polarity in matches)
            out.write(f"set eco_nets({name}) {{{entries}}}\n")


if __name__ == "__main__":
    main()
