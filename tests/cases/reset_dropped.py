#!/usr/bin/env python3
"""RTL file copy in which one register loses its reset assignment."""

import re
import sys

source, target, register = sys.argv[1:4]
text = open(source).read()

# a reset branch made of plain assignments only
branches = re.finditer(r"if \(!rst_n\) begin\n((?:[ \t]*[\w\[\]\.]+ <= [^;\n]*;\n)+)[ \t]*end", text)
line = re.compile(rf"^[ \t]*{re.escape(register)} <= [^;\n]*;\n", re.M)
found = [match for branch in branches for match in line.finditer(text, branch.start(1), branch.end(1))]
if len(found) != 1:
    sys.exit(f"{source}: {register} is reset in {len(found)} places, not one")

text = text[:found[0].start()] + text[found[0].end():]
open(target, "w").write(text)
print(f"{source}: reset of {register} removed")
