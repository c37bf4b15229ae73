#!/usr/bin/env python3
"""Record the peak resident memory of a process and everything it starts."""

import argparse
import os
import time


def tree_rss_kb(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as stream:
                pages = int(stream.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        total += rss.get(pid, 0)
        pending.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    args = parser.parse_args()

    start = time.time()
    peak = 0
    peak_at = 0.0
    while os.path.exists(f"/proc/{args.pid}"):
        current = tree_rss_kb(args.pid)
        if current > peak:
            peak = current
            peak_at = time.time() - start
        time.sleep(args.interval)
    with open(args.out, "w") as stream:
        stream.write(f"PEAK RSS {peak / 1048576:.2f} GB at {peak_at / 60:.1f} min of {(time.time() - start) / 60:.1f} min\n")


if __name__ == "__main__":
    main()
