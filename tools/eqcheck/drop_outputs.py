#!/usr/bin/env python3
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        raise SystemExit(f"drop_outputs: module {top} not found")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise SystemExit(f"drop_outputs: module {top} has no endmodule")
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            raise SystemExit(f"drop_outputs: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"drop_outputs: no output declaration of {port} in {top}")
    head = text[:header.start()] + "module " + top + "(" + ", ".join(names) + ");"
    return head + body + text[end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: drop_outputs.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, top, ports))


if __name__ == "__main__":
    main()
