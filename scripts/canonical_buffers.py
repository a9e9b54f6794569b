#!/usr/bin/env python3
"""Put the buffers that synthesis adds after the tie cells in one fixed order.

Run as: scripts/canonical_buffers.py NETLIST   (rewrites NETLIST in place)

Yosys's hilomap and insbuf passes end the top module with one tie-high and one tie-low cell and then one
sg13g2_buf_1 for each kept wire that is a constant or the copy of another wire. Which buffer gets which
instance name, and the order they are written in, depends on the host's memory layout: the same RTL gave
different orders with another environment, while the set of (input net, output net) pairs is always the same
(runs/trials_150.rst). This script keeps the set and the instance names, sorts the pairs by output net and then
input net, and gives them the names in rising number, so that any such netlist comes out the same.

It fails, and leaves the file alone, when the top module has no tie cell, no buffer follows the last tie cell,
or a line of that run is not a plain two-pin buffer.
"""
import re
import sys


def fail(message):
    print(f"canonical_buffers: FAIL, {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("give the netlist")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # The last tie cell of the file
    tie_pattern = re.compile(r"^  sg13g2_tie(hi|lo) _\d+_ \($")
    ties = [index for index, line in enumerate(lines) if tie_pattern.match(line)]
    if not ties:
        fail(f"no tie cell in {path}")
    index = ties[-1]
    while index < len(lines) and lines[index] != "  );":
        index += 1
    start = index + 1

    # The run of buffers after it: four lines each
    head = re.compile(r"^  sg13g2_buf_1 _(\d+)_ \($")
    pin_a = re.compile(r"^    \.A\((.+)\),$")
    pin_x = re.compile(r"^    \.X\((.+)\)$")
    buffers = []
    index = start
    while index < len(lines) and head.match(lines[index]):
        number = int(head.match(lines[index]).group(1))
        if index + 3 >= len(lines):
            fail(f"buffer _{number}_ ends the file")
        a = pin_a.match(lines[index + 1])
        x = pin_x.match(lines[index + 2])
        if not a or not x or lines[index + 3] != "  );":
            fail(f"buffer _{number}_ at line {index + 1} is not a plain two-pin buffer")
        buffers.append((number, a.group(1), x.group(1)))
        index += 4
    end = index
    if not buffers:
        fail(f"no buffer follows the last tie cell (line {start})")

    numbers = sorted(number for number, _, _ in buffers)
    pairs = sorted((x, a) for _, a, x in buffers)
    if len(set(numbers)) != len(numbers):
        fail("two buffers share a name")
    block = []
    for number, (x, a) in zip(numbers, pairs):
        block += [f"  sg13g2_buf_1 _{number}_ (", f"    .A({a}),", f"    .X({x})", "  );"]
    changed = block != lines[start:end]
    lines[start:end] = block
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"canonical_buffers: {len(buffers)} buffers after the tie cells, lines {start + 1} to {end}, "
          f"{'reordered' if changed else 'already in order'}")


if __name__ == "__main__":
    main()
