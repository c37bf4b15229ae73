#!/usr/bin/env python3
"""Write a copy of a DEF with one port moved to a new height on its edge."""

import re
import sys

source, port, height_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = re.compile(r"(- %s \+ NET .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))" % re.escape(port), re.S)
moved, count = pattern.subn(lambda m: m.group(1) + str(int(height_um * units)) + m.group(3), text, count=1)
if count != 1:
    sys.exit("port %s not found in %s" % (port, source))
sys.stdout.write(moved)
