#!/usr/bin/env python3
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: flat_spef_variants.py PARTITION_SPEF FOLDER")
source, folder = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
os.makedirs(folder, exist_ok=True)

# the same parasitics in femtofarads and kilohms, which the join must convert to the top's units
converted = []
section = None
for line in lines:
    fields = line.split()
    if line == "*C_UNIT 1 PF":
        line = "*C_UNIT 1 FF"
    elif line == "*R_UNIT 1 OHM":
        line = "*R_UNIT 1 KOHM"
    elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
        section = fields[0]
    elif fields and fields[0] == "*D_NET":
        line = f"{fields[0]} {fields[1]} {float(fields[2]) * 1000:g}"
    elif fields and section == "*CAP":
        line = " ".join(fields[:-1] + [f"{float(fields[-1]) * 1000:g}"])
    elif fields and section == "*RES":
        line = " ".join(fields[:-1] + [f"{float(fields[-1]) / 1000:g}"])
    converted.append(line)
open(os.path.join(folder, "partition_kilohm.spef"), "w").write("\n".join(converted) + "\n")

# the port net's last resistor removed, so that its load pin floats
ports = [index for index, line in enumerate(lines) if line.startswith("*P ")]
if not ports:
    sys.exit(f"{source}: no port net")
end = lines.index("*END", ports[0])
resistors = lines.index("*RES", ports[0])
if resistors > end or resistors + 1 == end:
    sys.exit(f"{source}: the port net has no resistors")
opened = lines[:end - 1] + lines[end:]
open(os.path.join(folder, "partition_open.spef"), "w").write("\n".join(opened) + "\n")
print(f"{folder}: partition_kilohm.spef, partition_open.spef without '{lines[end - 1]}'")
