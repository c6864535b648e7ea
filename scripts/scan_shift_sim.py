#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

HEADER = ["chain", "scan_in", "scan_out", "position", "kind", "instance", "cell", "clock", "edge", "bit"]
SCAN_CELL = re.compile(r"sky130_fd_sc_hd__s(e)?df\w*")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class CheckError(Exception):
    pass


def verdict(passed, text):
    print(f"scan-sim {'PASS' if passed else 'FAIL'}: {text}")
    return 0 if passed else 1


def read_chains(path, chain_count):
    if not os.path.isfile(path):
        raise CheckError(f"no chain description {path}")
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise CheckError(f"{path}: first line is not the chain header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise CheckError(f"{path}:{number}: unparsed line")
        chain, scan_in, scan_out, position, kind, instance, cell, clock, edge, bit = fields
        if not (chain.isdigit() and position.isdigit()) or kind not in ("flop", "lockup") \
                or edge not in ("rise", "fall") or scan_in != f"scan_in[{chain}]" \
                or scan_out != f"scan_out[{chain}]" or not (bit.isdigit() if kind == "flop" else bit == "-"):
            raise CheckError(f"{path}:{number}: unparsed line")
        elements = chains.setdefault(int(chain), [])
        if int(position) != len(elements):
            raise CheckError(f"{path}:{number}: position {position} out of order")
        flops = sum(1 for element in elements if element["kind"] == "flop")
        if kind == "flop" and int(bit) != flops:
            raise CheckError(f"{path}:{number}: bit {bit} out of order")
        elements.append({"kind": kind, "instance": instance, "cell": cell, "edge": edge})
    if sorted(chains) != list(range(chain_count)):
        raise CheckError(f"{path}: chains {sorted(chains)}, not 0 to {chain_count - 1}")
    return chains


# Shift cycles from scan_in to scan_out. A falling-edge flop behind a rising-edge stage, or
# behind the port, takes its bit in the same cycle and adds none.
def shift_length(elements):
    length = 0
    previous = "rise"
    for element in elements:
        if element["kind"] != "flop":
            continue
        if not (element["edge"] == "fall" and previous == "rise"):
            length += 1
        previous = element["edge"]
    return length


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def instance_text(netlist, name):
    start = netlist.find(" " + escaped(name))
    while start >= 0:
        line_start = netlist.rfind("\n", 0, start) + 1
        if INSTANCE.match(netlist, line_start):
            end = netlist.find(";", start)
            return line_start, end
        start = netlist.find(" " + escaped(name), start + 1)
    raise CheckError(f"instance {name} not in the netlist")


def pin_net(text, pin):
    match = re.search(r"\.%s\((\\\S+ |[^()\s]+)\s*\)" % pin, text)
    if not match:
        raise CheckError(f"no pin {pin} in {text.split('(')[0].strip()}")
    return match.group(1)


# One scan input is connected to another element's output, as the case file says.
def rewire(netlist, chains, case):
    with open(case) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    lines = [line for line in lines if line]
    if len(lines) != 1 or len(lines[0]) != 4 or lines[0][0] != "rewire" or not all(x.isdigit() for x in lines[0][1:]):
        raise CheckError(f"{case}: expected one line 'rewire CHAIN POSITION SOURCE_POSITION'")
    chain, position, source = (int(x) for x in lines[0][1:])
    if chain not in chains or max(position, source) >= len(chains[chain]) or chains[chain][position]["kind"] != "flop":
        raise CheckError(f"{case}: chain {chain} has no flop at position {position} or no element at {source}")
    target = chains[chain][position]["instance"]
    driver = chains[chain][source]["instance"]
    start, end = instance_text(netlist, driver)
    source_net = pin_net(netlist[start:end], "Q")
    start, end = instance_text(netlist, target)
    text = netlist[start:end]
    old_net = pin_net(text, "SCD")
    text = text.replace(f".SCD({old_net}", f".SCD({source_net}", 1)
    print(f"scan-sim case: {target} SCD from {old_net.strip().lstrip(chr(92))} to {source_net.strip().lstrip(chr(92))}")
    return netlist[:start] + text + netlist[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", default="")
    parser.add_argument("--chain-count", type=int, default=16)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--top", default="asmara_tdc")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains, args.chain_count)
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        with open(args.netlist) as handle:
            netlist = handle.read()

        # every scan flop of the netlist sits in exactly one chain
        listed = [element["instance"] for elements in chains.values()
                  for element in elements if element["kind"] == "flop"]
        placed = {name.rstrip().lstrip("\\") for cell, name in INSTANCE.findall(netlist) if SCAN_CELL.fullmatch(cell)}
        if len(set(listed)) != len(listed):
            raise CheckError("a flop is listed twice in the chains")
        # spare registers wait off the chains until a change splices them in
        spares = {name for name in placed if name.startswith(args.spare_prefix) and name not in listed}
        placed -= spares
        print(f"scan-sim: {len(spares)} spare registers off the chains")
        missing = placed - set(listed)
        unknown = set(listed) - placed
        if missing or unknown:
            raise CheckError(f"{len(missing)} scan flops of the netlist in no chain, {len(unknown)} listed flops not in it")

        match = re.search(r"^\s*input\s+\[(\d+):0\]\s+ip_stop_hit\s*;", netlist, re.M)
        if not match:
            raise CheckError("no ip_stop_hit port in the netlist")
        stop_count = int(match.group(1)) + 1

        os.makedirs(args.out, exist_ok=True)
        if args.case:
            netlist = rewire(netlist, chains, args.case)
        netlist_copy = os.path.join(args.out, "netlist.v")
        with open(netlist_copy, "w") as handle:
            handle.write(netlist)

        lengths = [shift_length(chains[chain]) for chain in range(args.chain_count)]
        cycles = max(lengths) + 256
        bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_sim.sv")
        log = os.path.join(args.out, "sim.log")
        run = [*args.simulator.split(), log, "scan_shift_tb", f"-DCHECK_TOP={args.top}", f"-GN_STOP={stop_count}",
               f"-GCHAINS={args.chain_count}", f"-GSHIFT_CYCLES={cycles}", bench, netlist_copy, *args.models,
               f"+seed={args.seed}"]
        run += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
        status = subprocess.run(run, timeout=3600).returncode
        with open(log) as handle:
            output = handle.read()
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        return verdict(False, str(error))

    reports = {}
    done = None
    for line in output.splitlines():
        match = re.fullmatch(r"SCAN chain (\d+) length (-?\d+) expected (\d+) mismatches (\d+)", line)
        if match:
            reports[int(match.group(1))] = [int(x) for x in match.groups()[1:]]
        elif line.startswith("SCAN DONE"):
            done = line
    if status != 0 or done is None or sorted(reports) != list(range(args.chain_count)):
        return verdict(False, f"the simulation did not finish, see {log}")

    bad = []
    for chain, (length, expected, mismatches) in sorted(reports.items()):
        if length != expected or mismatches:
            measured = "no length" if length < 0 else f"length {length}"
            bad.append(f"chain {chain} {measured} against {expected}, {mismatches} bits wrong")
        print(f"scan-sim chain {chain:2d}: {expected} stages, {length} measured, {mismatches} bits wrong")
    flops = sum(1 for elements in chains.values() for element in elements if element["kind"] == "flop")
    if bad:
        return verdict(False, "; ".join(bad))
    return verdict(True, f"{args.chain_count} chains, {flops} flops, {min(lengths)} to {max(lengths)} stages, "
                         f"{cycles} shift cycles, no bit wrong")


if __name__ == "__main__":
    sys.exit(main())
