#!/usr/bin/env python3
"""Write a copy of a routed DEF with the wiring of one regular net removed."""

import re
import sys

source, net = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = re.search(r"^NETS \d+ ;\n", text, re.M)
if not nets:
    sys.exit("%s has no NETS section" % source)
escaped = re.escape(net).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
pattern = re.compile(r"(^    - %s \(.*?)\n\s+\+ ROUTED .*?;" % escaped, re.S | re.M)
dropped, count = pattern.subn(r"\1 ;", text[nets.end():], count=1)
if count != 1:
    sys.exit("net %s has no routing in %s" % (net, source))
sys.stdout.write(text[:nets.end()] + dropped)
