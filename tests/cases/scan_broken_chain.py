#!/usr/bin/env python3
"""Netlist copy whose middle scan flop takes SI from its own D net."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

flops = list(re.finditer(r"\bSDFHx\d+_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S))
if not flops:
    sys.exit(f"{source}: no scan flop")
flop = flops[len(flops) // 2]
pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", flop.group(2)))
if pins.get("SI") in (None, pins.get("D")):
    sys.exit(f"{source}: {flop.group(1)} has no SI distinct from D")

connections = re.sub(r"\.SI\([^()]*\)", f".SI({pins['D']})", flop.group(2), count=1)
text = text[:flop.start(2)] + connections + text[flop.end(2):]
open(target, "w").write(text)
print(f"{flop.group(1).lstrip(chr(92))}: SI moved from {pins['SI']} to {pins['D']}")
