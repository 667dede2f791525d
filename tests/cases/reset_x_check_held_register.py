#!/usr/bin/env python3
import re
import sys

if len(sys.argv) not in (3, 4):
    sys.exit("usage: reset_x_check_held_register.py NETLIST OUT [INSTANCE_PATTERN]")
source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(sys.argv[3] if len(sys.argv) == 4 else r"req_valid\$_SDFF")

text = open(source).read()
instance = None
for found in re.finditer(r"^\s*((?:DFF|SDF)\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
    if pattern.search(found.group(2)):
        instance = found
        break
if instance is None:
    sys.exit(f"{source}: no flop matches {pattern.pattern}")
close = text.index(");", instance.end())
cell = text[instance.start():close]
data = re.search(r"\.D\(\s*([^()]*?)\s*\)", cell)
stored = re.search(r"\.QN\(\s*([^()]*?)\s*\)", cell)
if not data or not stored:
    sys.exit(f"{instance.group(2)}: no D or QN connection")

# the register is fed its own value, so it keeps the unknown state it powers up in
net = "held_register_d"
cell = cell[:data.start()] + f".D({net})" + cell[data.end():]
end = text.index("endmodule", close)
inverter = f" INVx1_ASAP7_75t_R held_register_cell (.A({stored.group(1)} ),\n    .Y({net}));\n"
text = text[:instance.start()] + f" wire {net};\n" + cell + text[close:end] + inverter + text[end:]
open(target, "w").write(text)
print(f"{target}: {instance.group(2)} no longer reset")
