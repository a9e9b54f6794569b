"""The block's outline from a DEF, for scripts/fill.py and scripts/layer_density.py"""
import sys

import klayout.db as db


def die_outline(def_file, caller):
    """The DIEAREA polygon of a DEF as a KLayout region in database units; exits with FAIL if there is none"""
    points = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(v) for v in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                points = [db.Point(numbers[i], numbers[i + 1]) for i in range(0, len(numbers), 2)]
                break
    if len(points) < 4:
        sys.exit(f"{caller}: FAIL, no DIEAREA polygon in {def_file}")
    return db.Region(db.Polygon(points)), len(points)
