#!/usr/bin/env python3
# ============================================================================
# flop_delay.py               Cell models with a clock-to-output delay
# ============================================================================
"""Write a run-time copy of the kit's cell models whose flip-flops drive Q
and Q_N a fixed delay after the clock edge.

The netlist runs are zero-delay, and a netlist's clock tree is a string of
buffers: a flop whose clock passes more buffers than its neighbour's can
sample the neighbour's new Q in the same time step, so that a scan chain
reads one flop short. With every flop's output 50 ps late and all other
cells at zero delay, each flop samples the values from before the edge, as
it does in the layout where hold is met. Latches, clock gates among them,
stay at zero delay, so that gated and free clocks still rise together.

Usage: flop_delay.py KIT_MODELS OUTPUT [DELAY_NS]
The copy is written under the build folder and never committed.
"""

import re
import sys

FLOP_PRIMITIVE = re.compile(r"^\s*ihp_dff\w*\s*\(", re.MULTILINE)
OUTPUT_DRIVER = re.compile(r"^(\s*)(buf|not)(\s*)\((\s*(?:Q|Q_N)\s*,)", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule", re.MULTILINE | re.DOTALL)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.split("Usage: ")[1].splitlines()[0])
    source_path, output_path = sys.argv[1], sys.argv[2]
    delay = float(sys.argv[3]) if len(sys.argv) == 4 else 0.05
    with open(source_path) as source:
        text = source.read()

    changed = {}

    def delay_module(match):
        body = match.group(0)
        if not FLOP_PRIMITIVE.search(body):
            return body
        body, count = OUTPUT_DRIVER.subn(
            lambda m: "%s%s #(%g)%s(%s" % (m.group(1), m.group(2), delay, m.group(3), m.group(4)),
            body)
        changed[match.group(1)] = count
        return body

    text = MODULE.sub(delay_module, text)
    flops = [name for name in changed]
    undriven = [name for name, count in changed.items() if count == 0]
    if not flops:
        sys.exit("flop_delay: no flip-flop model found in %s" % source_path)
    if undriven:
        sys.exit("flop_delay: no output driver found in %s" % ", ".join(sorted(undriven)))
    if "sg13g2_sdfrbpq_1" not in changed:
        sys.exit("flop_delay: the scan flop sg13g2_sdfrbpq_1 was not delayed")
    with open(output_path, "w") as output:
        output.write("// Run-time copy of %s, written by tests/netlist/flop_delay.py:\n" % source_path)
        output.write("// flip-flop outputs delayed by %g ns, all else unchanged.\n" % delay)
        output.write(text)
    print("flop_delay: %d flip-flop models delayed by %g ns: %s"
          % (len(flops), delay, " ".join(sorted(flops))))


if __name__ == "__main__":
    main()
