#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py    Turn top output ports of a netlist into wires
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    header = re.compile(r"(\bmodule\s+\\?" + re.escape(args.top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"remove_ports: module {args.top} not found in {args.netlist}")

    names = [name.strip() for name in found.group(2).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"remove_ports: {', '.join(missing)} not among the ports of {args.top}")
    kept = [name for name in names if name not in args.port]
    text = text[:found.start(2)] + ",\n    ".join(kept) + text[found.end(2):]

    # Declarations are looked for only inside the top module.
    body_start = found.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2).replace("wire", "", 1) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port} in {args.top}")
    text = text[:body_start] + body + text[body_end:]

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
