#!/usr/bin/env python3
# ============================================================================
# remove_plates.py            Top DEF copy without its VDD landing plates
# ============================================================================
"""Writes a copy of a DEF whose VDD special net has lost its TopMetal1
landing plates (the widest TopMetal1 shapes), as a bad input for the
combined IR solve."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
start = text.index("\nSPECIALNETS")
vdd = text.index("\n    - VDD", start)
end = text.index("\n    - VSS", vdd) if "\n    - VSS" in text[vdd:] else text.index("END SPECIALNETS", vdd)
block = text[vdd:end]

widths = [int(width) for width in re.findall(r"(?:NEW|ROUTED) TopMetal1 (\d+) ", block)]
if not widths:
    sys.exit("remove_plates: no TopMetal1 in VDD")
plate = max(widths)
pattern = re.compile(r"\n\s+NEW TopMetal1 %d \+ SHAPE STRIPE [^\n]*?\)( ;)?(?=\n)" % plate)
removed = len(pattern.findall(block))
block = pattern.sub(lambda match: " ;" if match.group(1) else "", block)
if removed == 0:
    sys.exit("remove_plates: no plate removed")
open(target, "w").write(text[:vdd] + block + text[end:])
print(f"remove_plates: {removed} VDD TopMetal1 shapes of width {plate} removed")
