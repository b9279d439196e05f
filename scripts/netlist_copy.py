#!/usr/bin/env python3
# Netlist copies for simulation and equivalence

import argparse
import re
import sys


def drop_port(text, port):
    """Take a port out of the module header and keep it as a wire."""
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ValueError("no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"no port {port} in the header")
    ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def rename_clashes(text):
    """Give instances that share a net's name a name of their own, which Verilator needs."""
    wires = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;", text, re.M))
    count = 0

    def rename(match):
        nonlocal count
        if match.group(2) in wires:
            count += 1
            return f"{match.group(1)}{match.group(2)}_cell ("
        return match.group(0)

    text = re.sub(r"^(\s*\w+\s+)(\S+)\s+\(", rename, text, flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--rename-clashes", action="store_true")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        for port in args.drop_port:
            text = drop_port(text, port)
            print(f"netlist_copy: dropped port {port}")
        if args.rename_clashes:
            text, count = rename_clashes(text)
            print(f"netlist_copy: renamed {count} instances that share a net's name")
        with open(args.copy, "w") as handle:
            handle.write(text)
    except (OSError, ValueError) as error:
        print(f"netlist_copy: FAIL, {args.netlist}: {error}")
        return 1
    print(f"netlist_copy: wrote {args.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
