#!/usr/bin/env python3
# ==============================================================================
# chain_plusargs.py    Scan chain lengths and shift latencies as plusargs
# ==============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"chains (\d+) flops (\d+) lockup_latches (\d+)$")
CHAIN  = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) falling (\d+)$")
FLOP   = re.compile(r"  (\S+) (rise|fall) (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Each chain's flops in shift order, as a list of edges."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")

    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}:1: not a chain report header: {lines[0]!r}")
    chain_count, flop_count = int(header[1]), int(header[2])

    chains = {}
    declared = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        if match := CHAIN.match(line):
            current = int(match[1])
            if current in chains or match[2] != match[1] or match[3] != match[1]:
                raise ReportError(f"{path}:{number}: chain {current} repeated or on other ports")
            chains[current] = []
            declared[current] = (int(match[4]), int(match[5]))
        elif (match := FLOP.match(line)) and current is not None:
            chains[current].append(match[2])
        else:
            raise ReportError(f"{path}:{number}: unparsed line {line!r}")

    # Counts
    if sorted(chains) != list(range(chain_count)):
        raise ReportError(f"{path}: chains {sorted(chains)}, header says {chain_count}")
    if sum(len(edges) for edges in chains.values()) != flop_count:
        raise ReportError(f"{path}: flops listed differ from the header's {flop_count}")
    for chain, edges in chains.items():
        length, falling = declared[chain]
        if len(edges) != length or edges.count("fall") != falling:
            raise ReportError(f"{path}: chain {chain} lists {len(edges)} flops ({edges.count('fall')} falling), "
                              f"declared {length} ({falling})")
    return [chains[chain] for chain in range(chain_count)]


def latency(edges):
    """Shift cycles from a bit at scan_in to the same bit at scan_out.

    scan_in is driven and scan_out sampled while the test clock is low, just
    before its rising edge, so a falling-edge flop takes its bit in the same
    cycle as a rising-edge flop would.
    """
    cycle, edge = 0, "before"
    for flop in edges:
        if flop == "rise":
            cycle, edge = (cycle, "rise") if edge == "before" else (cycle + 1, "rise")
        else:
            cycle, edge = (cycle + 1, "fall") if edge == "fall" else (cycle, "fall")
    return cycle + 1 if edges else 0


def main():
    parser = argparse.ArgumentParser(description="Write scan chain plusargs from the flow's chain reports.")
    parser.add_argument("--top", help="chain report of the top")
    parser.add_argument("--part", required=True, help="chain report of the partition")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        part = read_report(arguments.part)
        if arguments.top:
            chains = read_report(arguments.top)
            for _ in range(arguments.partitions):
                chains += part
        else:
            chains = part
    except ReportError as error:
        sys.exit(f"chain_plusargs: {error}")

    with open(arguments.output, "w") as stream:
        stream.write(f"+chains={len(chains)}\n")
        for index, edges in enumerate(chains):
            stream.write(f"+length_{index}={len(edges)} +latency_{index}={latency(edges)}\n")


if __name__ == "__main__":
    main()
