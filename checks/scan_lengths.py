#!/usr/bin/env python3
"""Turn the stitch's chain list into plusargs for the scan shift bench."""

import re
import sys

CHAINS = 8
LINE = re.compile(r"(\d+) (core_clk|chan_clk) (\d+) (\S+) (\S+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_lengths.py scan_chains.txt")
    lengths = {}
    for number, line in enumerate(open(sys.argv[1]), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.fullmatch(text)
        if not match:
            sys.exit("%s:%d: cannot read '%s'" % (sys.argv[1], number, text))
        index, length = int(match.group(1)), int(match.group(3))
        if index in lengths or not 0 <= index < CHAINS or length < 1:
            sys.exit("%s:%d: chain %d is repeated or out of range" % (sys.argv[1], number, index))
        lengths[index] = length
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit("%s lists chains %s, %d expected" % (sys.argv[1], sorted(lengths), CHAINS))
    print(" ".join("+length%d=%d" % (index, lengths[index]) for index in range(CHAINS)))


if __name__ == "__main__":
    main()
