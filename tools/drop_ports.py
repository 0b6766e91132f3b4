#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py IN.v OUT.v PORT...  (copies a flat netlist, the ports made wires)")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"{source}: no port {port}")
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ", ".join(kept) + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
