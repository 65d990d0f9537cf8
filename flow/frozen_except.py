#!/usr/bin/env python3
"""Prints the [frozen] except list of an ECO: the gates that its patch swept and the flops that it added.

usage: frozen_except.py ECO_CONE.CHANGES ECO_PATCH.RPT
"""

import re
import sys

changes, report = sys.argv[1:3]
names = []
swept = False
for line in open(changes):
    if line.startswith("swept:"):
        swept = True
        continue
    if re.match(r"^\S", line):
        swept = False
    if swept and line.strip():
        names.append(line.split()[0])
for line in open(report):
    match = re.match(r"^\s+(\S+_flop_\d+) for ", line)
    if match:
        names.append(match.group(1))
if not names:
    raise SystemExit("frozen_except: no swept gate and no added flop in %s and %s" % (changes, report))
quoted = ['"%s"' % name for name in sorted(set(names))]
lines = []
line = "   "
for item in quoted:
    if len(line) + len(item) + 2 > 116:
        lines.append(line.rstrip())
        line = "   "
    line += " " + item + ","
lines.append(line.rstrip().rstrip(","))
print("except = [\n" + "\n".join(lines) + "\n]")
print("# %d names" % len(set(names)), file=sys.stderr)
