#!/usr/bin/env python3
"""Copy a DEF with the metal fill of its GDS added as one grounded special net."""
import re
import sys

import klayout.db as kdb

FILL_DATATYPE = 22
METALS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: fill_def.py FILLED.gds IN.def OUT.def")
    gds, def_in, def_out = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    with open(def_in) as design:
        text = design.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    count = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    if not units or not count or "END SPECIALNETS" not in text:
        sys.exit(f"fill_def: {def_in} lacks its units or special nets")
    scale = layout.dbu * int(units.group(1))

    # Grounded fill bounds the coupling of the floating fill from above.
    rects = []
    for number, name in METALS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            sys.exit(f"fill_def: {gds} has no {name} fill")
        for shape in top.shapes(index).each():
            box = shape.bbox()
            rects.append("  + RECT %s ( %d %d ) ( %d %d )"
                         % (name, round(box.left * scale), round(box.bottom * scale),
                            round(box.right * scale), round(box.top * scale)))
    if not rects:
        sys.exit(f"fill_def: {gds} holds no metal fill")

    text = text[:count.start()] + "SPECIALNETS %d ;" % (int(count.group(1)) + 1) + text[count.end():]
    end = text.index("END SPECIALNETS")
    text = text[:end] + "- FILL_GROUND\n" + "\n".join(rects) + "\n  + USE GROUND ;\n" + text[end:]
    with open(def_out, "w") as out:
        out.write(text)
    print(f"fill_def: {len(rects)} fill shapes added to {def_out}")


if __name__ == "__main__":
    main()
