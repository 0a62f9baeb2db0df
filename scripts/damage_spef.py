#!/usr/bin/env python3
import sys

source, target = sys.argv[1], sys.argv[2]

# drop the first net that drives a cell input, keeping the rest of the file as it is
with open(source) as spef:
    lines = spef.readlines()

dropped = None
kept = []
block = None
names = {}
for line in lines:
    fields = line.split()
    if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
        names[fields[0]] = fields[1]
    if block is None and line.startswith("*D_NET"):
        block = [line]
        continue
    if block is not None:
        block.append(line)
        if line.startswith("*END"):
            loaded = any(entry.startswith("*I ") and entry.split()[2] == "I" for entry in block)
            if dropped is None and loaded:
                dropped = block[0].split()[1]
            else:
                kept.extend(block)
            block = None
        continue
    kept.append(line)

if dropped is None:
    sys.exit(f"{source}: no loaded net to drop")
with open(target, "w") as spef:
    spef.writelines(kept)
print(f"dropped net {names.get(dropped, dropped)} from {source}")
