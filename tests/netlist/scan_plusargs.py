#!/usr/bin/env python3
# ============================================================================
# scan_plusargs.py            Segment length and reported chain lengths
# ============================================================================
"""Print the plusargs of the scan shift bench for one level.

The layout flow reports each chain as "scan chain N: L flops, F on a falling
edge, C shift cycles": falling-edge flops head their chain and each takes
its bit half a cycle before the next rising edge, so the chain delays the
stream by C = L - F cycles, which the bench must measure. Chain 4k + j
of the top is chain j of slice k, and chains 16 to 19 are the top's own.
Without a report the segment is the count of scan cells in the netlists,
which no chain can exceed.
"""

import argparse
import os
import re
import sys

CHAIN_LINE = re.compile(r"^scan chain (\d+): (\d+) flops, (\d+) on a falling edge, (\d+) shift cycles",
                        re.MULTILINE)
SCAN_CELL = re.compile(r"^\s*(sg13g2_sdfrbpq_1|sg13g2_dllrq_1)\s", re.MULTILINE)
SLICE_CHAINS = range(4)
TOP_CHAINS = range(16, 20)
SLICES = 4


def read(path, what):
    if not os.path.isfile(path):
        sys.exit("%s %s does not exist" % (what, path))
    with open(path) as source:
        return source.read()


def reported(path, chains):
    lengths = {}
    for match in CHAIN_LINE.finditer(read(path, "chain report")):
        flops, falling, cycles = int(match.group(2)), int(match.group(3)), int(match.group(4))
        if cycles != flops - falling:
            sys.exit("%s: chain %s reports %d shift cycles for %d flops, %d on a falling edge"
                     % (path, match.group(1), cycles, flops, falling))
        lengths[int(match.group(1))] = cycles
    missing = [chain for chain in chains if chain not in lengths]
    if missing:
        sys.exit("%s reports no length for chains %s" % (path, missing))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--slice-report", default="")
    parser.add_argument("--top-report", default="")
    arguments = parser.parse_args()

    netlists = [arguments.slice_netlist]
    if arguments.top_netlist:
        netlists.append(arguments.top_netlist)
    cells = max(len(SCAN_CELL.findall(read(path, "netlist"))) for path in netlists)
    if cells == 0:
        sys.exit("no scan cells in %s" % " ".join(netlists))

    lengths = {}
    if arguments.slice_report:
        slice_lengths = reported(arguments.slice_report, SLICE_CHAINS)
        if arguments.top_netlist:
            for slice_index in range(SLICES):
                for chain in SLICE_CHAINS:
                    lengths[4 * slice_index + chain] = slice_lengths[chain]
        else:
            lengths = {chain: slice_lengths[chain] for chain in SLICE_CHAINS}
    if arguments.top_netlist and arguments.top_report:
        top_lengths = reported(arguments.top_report, TOP_CHAINS)
        lengths.update({chain: top_lengths[chain] for chain in TOP_CHAINS})

    if lengths:
        longest = max(lengths.values())
        segment = longest + longest // 10 + 16
    else:
        segment = cells + 16

    words = ["+segment=%d" % segment]
    words += ["+chain%d=%d" % (chain, lengths[chain]) for chain in sorted(lengths)]
    print(" ".join(words))


if __name__ == "__main__":
    main()
