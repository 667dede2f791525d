#!/usr/bin/env python3
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: netlist_transcript_inverted_output.py NETLIST OUT [BIT]")
source, target = sys.argv[1], sys.argv[2]
bit = sys.argv[3] if len(sys.argv) == 4 else "res_data[0]"

text = open(source).read()
start = re.search(r"^module\s+pim_top\b", text, re.M)
if not start:
    sys.exit(f"{source}: no module pim_top")
end = text.index("endmodule", start.end())
body = text[start.end():end]

# every reader of the port bit moves to the new net with its driver, so only the pin is wrong
name = "inverted_" + re.sub(r"\W+", "_", bit).strip("_")
token = re.compile(r"\\\S+|(?<!\w)" + re.escape(bit) + r"(?!\w)")
header, _, rest = body.partition(";")
count = 0


def move(found):
    global count
    if found.group(0).startswith("\\"):
        return found.group(0)
    count += 1
    return name


rest = token.sub(move, rest)
if count == 0:
    sys.exit(f"{source}: no connection of {bit} in pim_top")

cell = f" wire {name};\n INVx1_ASAP7_75t_R {name}_cell (.A({name}),\n    .Y({bit}));\n"
open(target, "w").write(text[:start.end()] + header + ";" + rest + cell + text[end:])
print(f"{target}: {bit} inverted, {count} connections moved")
