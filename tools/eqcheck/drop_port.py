#!/usr/bin/env python3
"""Copy a flat netlist with output ports turned into internal wires."""
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"no port {' '.join(missing)} in {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    # the declaration stays, as a wire, so the chain logic still has a load
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if not count:
            sys.exit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py NETLIST OUT TOP PORT..")
    source, target, top = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as copy:
        copy.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
