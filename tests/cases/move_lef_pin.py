#!/usr/bin/env python3
"""Write a copy of a LEF abstract with the shapes of one pin shifted by dx, dy um."""

import re
import sys

source, pin, dx, dy = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
text = open(source).read()
block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(pin), re.escape(pin)), text, re.S | re.M)
if not block:
    sys.exit("pin %s not found in %s" % (pin, source))


def shift(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return "RECT  %.3f %.3f %.3f %.3f ;" % (x0 + dx, y0 + dy, x1 + dx, y1 + dy)


moved, count = re.subn(r"RECT\s+([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", shift, block.group(0))
if count == 0:
    sys.exit("pin %s has no RECT in %s" % (pin, source))
sys.stdout.write(text[:block.start()] + moved + text[block.end():])
