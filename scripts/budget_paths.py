#!/usr/bin/env python3
"""Budget of the grade: failing and thin setup endpoints by class (runs/budget_150.rst)

Run as: budget_paths.py REPORT [FILLED_REPORT]
REPORT and FILLED_REPORT are scripts/budget_paths.tcl's reports of one revision without and with the trial fill.
Each path is split into cell delay (output pins, clock-to-output included), wire delay (input pins), the clock's
shared part (up to the last pin common to the launch and capture clock paths) and its unshared part (launch
latency after that pin, less the capture latency after it, plus the reconvergence credit). Endpoints are put in
classes by name; every endpoint must fall in one, and a report that cannot be read fails.
"""
import re
import sys
from collections import OrderedDict

LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def fail(message):
    print(f"budget_paths: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^budget_paths: endpoints (\d+) below", text, re.M)
    if not match:
        fail(f"{path} has no endpoint count")
    blocks = text.split("Startpoint: ")[1:]
    if len(blocks) != int(match.group(1)):
        fail(f"{path} names {match.group(1)} endpoints and holds {len(blocks)} paths")
    return [parse(block, path) for block in blocks]


def parse(block, path):
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not end or not slack:
        fail(f"a path in {path} has no endpoint or slack")
    lines = block.splitlines()
    # Sections: launch clock up to the startpoint's clock pin, data, capture clock up to the endpoint's clock pin
    launch, data, capture = [], [], []
    section = None
    crpr = 0.0
    setup = None
    for line in lines:
        if re.search(r"clock clk \(rise edge\)|clock ring_clk \(rise edge\)", line):
            section = launch if section is None else capture
            continue
        if "clock reconvergence pessimism" in line:
            crpr = float(line.split()[0])
        if "library setup time" in line:
            setup = float(line.split()[0])
        m = LINE.match(line)
        if m and section is not None:
            delay, time, _, pin, cell = m.groups()
            section.append((float(delay), float(time), pin, cell))
        # The startpoint's clock pin, or an input port, ends the launch clock path
        if section is launch and m and (m.group(4) == start or m.group(4).startswith(start + "/")):
            if m.group(4) == start:
                launch.pop()
                data.append((float(m.group(1)), float(m.group(2)), m.group(4), m.group(5)))
            section = data
        if section is capture and "data required time" in line:
            section = None
    if setup is None:
        fail(f"the path to {end.group(1)} in {path} has no setup time")
    head = block.split("Path Group")[0]
    port = "input port" in head or "output port" in head
    return {"start": start, "end": end.group(1), "port": port, "slack": float(slack.group(1)), "launch": launch, "data": data,
            "capture": capture, "crpr": crpr, "setup": setup}


def split(p):
    """Cell, wire, unshared-clock delay of a path"""
    outputs = [(d, pin) for d, _, pin, _ in p["data"] if not is_input(pin, p)]
    buffer = sum(d for d, pin in outputs if REPEATER.match(pin))
    cell = sum(d for d, pin in outputs if not REPEATER.match(pin))
    wire = sum(d for d, _, pin, _ in p["data"] if is_input(pin, p))
    launch_pins = [pin for _, _, pin, _ in p["launch"]]
    capture_pins = [pin for _, _, pin, _ in p["capture"]]
    common = 0
    for a, b in zip(launch_pins, capture_pins):
        if a != b:
            break
        common += 1
    if p["launch"]:
        at_common = p["launch"][common - 1][1] if common else 0.0
        launch_unshared = p["launch"][-1][1] - at_common
    else:
        launch_unshared = 0.0
    if p["capture"]:
        at_common = p["capture"][common - 1][1] if common else p["capture"][0][1] - p["capture"][0][0]
        capture_unshared = p["capture"][-1][1] - at_common
    else:
        capture_unshared = 0.0
    return cell, buffer, wire, launch_unshared, capture_unshared


# Buffers that the flow put on long wires or for fanout: their delay is the wire's, not the logic's
REPEATER = re.compile(r"^(wire|place|rebuffer|split|max_length|fanout|repair|hold)\d*")


def is_input(pin, p):
    # An input pin's line carries the wire's delay; the data path's first line is the startpoint's clock pin
    name = pin.split("/")[-1]
    return name in {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "C1", "D_N", "A_N", "B_N", "S", "S0", "S1",
                    "A0", "SCD", "SCE", "RESET_B", "SET_B", "GATE", "GATE_N", "TE", "EN"} or \
        re.match(r"^(A|B)_(ADDR|DIN|WEN|MEN|REN|BM|DLY|REN)", name) is not None


def classify(p):
    start, end = p["start"], p["end"]
    slot = re.search(r"gen_slot\[(\d)\]", end)
    if slot and re.search(r"u_bit_timing|u_frame_decoder", end):
        return f"stage 6, slot {slot.group(1)}"
    # A register that synthesis left without its name is put in the class of its startpoint's loop
    slot = re.search(r"gen_slot\[(\d)\]", start)
    if "." not in end and slot and re.search(r"u_bit_timing|u_frame_decoder|u_slot\.sjw", start):
        return f"stage 6, slot {slot.group(1)} (unnamed endpoint)"
    if end.startswith("u_trigger_combine"):
        return "slot hits into the trigger combine"
    # The grant's round trip starts at a writer's pending flag and crosses the drain
    if re.search(r"u_record_drain|u_record_writer\.pending", start) and re.search(r"u_record_writer|u_record_drain", end):
        return "drain into the record writers"
    if p["port"]:
        return "ports"
    if re.search(r"u_sram|RM_IHPSG13", start + end):
        return "SRAM paths"
    return "others"


def main():
    if len(sys.argv) not in (2, 3):
        fail("give the report and, if there is one, the filled report")
    paths = read(sys.argv[1])
    filled = {p["end"]: p for p in read(sys.argv[2])} if len(sys.argv) == 3 else {}
    classes = OrderedDict()
    for p in paths:
        classes.setdefault(classify(p), []).append(p)
    print(f"budget_paths: {len(paths)} endpoints in {sys.argv[1]}")
    for name in sorted(classes):
        group = classes[name]
        worst = min(group, key=lambda p: p["slack"])
        failing = sum(1 for p in group if p["slack"] < 0)
        cell, buffer, wire, lu, cu = split(worst)
        fill = filled.get(worst["end"])
        cost = f"{worst['slack'] - fill['slack']:+.3f}" if fill else "n/a (not below the filled report's bound)"
        print(f"class '{name}': {len(group)} endpoints, {failing} failing, worst {worst['slack']:+.3f} ns, "
              f"fill cost {cost}")
        print(f"  worst {worst['start']} -> {worst['end']}")
        print(f"  logic cells {cell:.3f} ns, repeaters {buffer:.3f} ns, nets {wire:.3f} ns; clock after the common "
              f"pin: launch {lu:.3f} ns, capture {cu:.3f} ns, reconvergence credit {worst['crpr']:.3f} ns, so the "
              f"unshared clock costs {lu - cu - worst['crpr']:+.3f} ns; setup time {-worst['setup']:.3f} ns")
        fill_slacks = [filled[p["end"]]["slack"] for p in group if p["end"] in filled]
        if fill_slacks:
            print(f"  with fill: worst {min(fill_slacks):+.3f} ns, {sum(1 for s in fill_slacks if s < 0)} failing")


if __name__ == "__main__":
    main()
