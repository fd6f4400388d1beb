#!/usr/bin/env python3
"""Read each level's GDS back and hold its top cell to the LEF abstract's name and size.

usage: read_gds.py REVISION_DIR LEVEL...
"""
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_size(path, level):
    match = re.search(rf"MACRO\s+{level}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", path.read_text(), re.S)
    if not match:
        sys.exit(f"HANDOFF FAIL {path} gives no size for {level}")
    return float(match.group(1)), float(match.group(2))


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    revision = Path(argv[1])
    failed = False
    for level in argv[2:]:
        gds = revision / level / f"{level}.gds"
        layout = db.Layout()
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            sys.exit(f"HANDOFF FAIL {gds} does not read: {error}")
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
        width, height = lef_size(revision / level / f"{level}.lef", level)
        if tops != [level]:
            print(f"HANDOFF FAIL {gds.name}: top cells {tops}, expected {level}")
            failed = True
            continue
        print(f"read {gds.name}: top cell {level}, {layout.cells()} cells, {len(list(layout.layer_indexes()))} layers, "
              f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            print(f"HANDOFF FAIL {gds.name}: {box.width():.3f} x {box.height():.3f} um, the LEF gives {width} x {height}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
