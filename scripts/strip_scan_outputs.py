#!/usr/bin/env python3
"""Copies a routed netlist with its scan outputs made internal, for equivalence with the RTL."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", default="scan_out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(rf"module {re.escape(args.top)} \((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"strip scan outputs: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit(f"strip scan outputs: {args.top} has no port {args.port}")
    kept = ",\n    ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\n(\s*)output (\[\d+:\d+\] )?{re.escape(args.port)};", rf"\n\1wire \2{args.port};", text, count=1)
    if count != 1:
        sys.exit(f"strip scan outputs: no output declaration of {args.port}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
