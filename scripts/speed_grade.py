#!/usr/bin/env python3
"""Sorts the setup and recovery paths that scripts/speed_grade.tcl wrote by unit and path class."""
import collections
import json
import re
import sys

CLASSES = [
    "reset recovery and removal",
    "crossing max delays",
    "clock-gate enables",
    "readout handshake from rd_ready",
    "SRAM read data from the falling edge",
    "bank read-modify-write and merge",
    "encoder",
    "correction add",
    "flight subtract and window",
    "crossbar arbitration",
    "hit-buffer pointers",
    "readout start and stream",
    "register file and APB bridge",
    "sweep controller",
    "coarse counter",
    "other",
]

UNITS = [
    ("g_capture", "port capture"),
    ("g_encoder", "encoder"),
    ("g_table", "correction table"),
    ("u_start_join", "start join"),
    ("u_coarse", "coarse counter"),
    ("g_flight", "flight calculator"),
    ("g_buffer", "hit buffer"),
    ("u_crossbar", "crossbar"),
    ("g_bank", "histogram bank"),
    ("u_readout", "readout"),
    ("rd_", "readout"),
    ("u_sweep", "sweep controller"),
    ("u_regfile", "register file"),
    ("u_bridge", "APB bridge"),
]


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "top"


def class_of(check):
    start = check["startpoint"]
    end = check["endpoint"]
    if check["path_group"] == "asynchronous":
        return "reset recovery and removal"
    if check["path_group"] == "path delay":
        return "crossing max delays"
    if end.endswith("/GATE"):
        return "clock-gate enables"
    if start == "rd_ready":
        return "readout handshake from rd_ready"
    if "u_macro/" in start:
        return "SRAM read data from the falling edge"
    unit = unit_of(end)
    if unit == "histogram bank":
        return "bank read-modify-write and merge"
    if unit == "encoder":
        return "encoder"
    if ".join_time" in end or unit == "start join":
        return "correction add"
    if unit == "flight calculator":
        return "flight subtract and window"
    if unit == "crossbar":
        return "crossbar arbitration"
    if unit == "hit buffer":
        return "hit-buffer pointers"
    if unit == "readout":
        return "readout start and stream"
    if unit in ("register file", "APB bridge", "correction table"):
        return "register file and APB bridge"
    if unit == "sweep controller":
        return "sweep controller"
    if unit == "coarse counter":
        return "coarse counter"
    return "other"


BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)")


def anatomy(check):
    """Logic depth, cell and wire delay in ns, and the span in um of a path's data part."""
    pins = check["source_path"]
    cells = 0
    logic = 0
    cell_ns = 0.0
    wire_ns = 0.0
    length = 0.0
    for previous, pin in zip(pins, pins[1:]):
        step = (pin["arrival"] - previous["arrival"]) * 1e9
        length += (abs(pin["x"] - previous["x"]) + abs(pin["y"] - previous["y"])) * 1e6
        if pin.get("instance") and pin.get("instance") == previous.get("instance"):
            cell_ns += step
            cells += 1
            if not BUFFER.search(pin.get("cell", "")):
                logic += 1
        else:
            wire_ns += step
    first, last = pins[0], pins[-1]
    distance = (abs(last["x"] - first["x"]) + abs(last["y"] - first["y"])) * 1e6
    return cells, logic, cell_ns, wire_ns, distance, length


def main():
    checks = json.load(open(sys.argv[1]))["checks"]
    failing = [check for check in checks if check["slack"] < 0]
    print(f"paths {len(checks)}")
    print(f"endpoints {len(failing)}")
    print(f"worst_ns {min(check['slack'] for check in failing) * 1e9:.3f}" if failing else "worst_ns none")
    print(f"total_ns {sum(check['slack'] for check in failing) * 1e9:.2f}")

    by_unit = collections.Counter(unit_of(check["endpoint"]) for check in failing)
    print("\nunit endpoints")
    for unit, count in by_unit.most_common():
        print(f"{unit}\t{count}")

    # every path in the file counts for the worst of its class, failing ones for the count and sum
    by_class = collections.defaultdict(list)
    for check in checks:
        by_class[class_of(check)].append(check)
    print("\nclass failing worst_ns total_ns cells logic cell_ns wire_ns distance_um length_um start end")
    for name in CLASSES:
        paths = by_class.get(name, [])
        if not paths:
            print(f"{name}\t0\tnone")
            continue
        worst = min(paths, key=lambda check: check["slack"])
        cells, logic, cell_ns, wire_ns, distance, length = anatomy(worst)
        failed = [check for check in paths if check["slack"] < 0]
        total = sum(check["slack"] for check in failed) * 1e9
        print(f"{name}\t{len(failed)}\t{worst['slack'] * 1e9:.3f}\t{total:.2f}\t{cells}\t{logic}\t"
              f"{cell_ns:.2f}\t{wire_ns:.2f}\t{distance:.0f}\t{length:.0f}\t{worst['startpoint']}\t{worst['endpoint']}")


if __name__ == "__main__":
    main()
