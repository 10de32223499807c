#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

output = []
position = 0
removed = 0
for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        character = text[end]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    output.append(text[position:match.start()])
    position = end + 1
    removed += 1
output.append(text[position:])
stripped = "".join(output)

if removed == 0:
    sys.exit(f"{source}: no internal_power group found")
if "internal_power" in stripped:
    sys.exit(f"{source}: internal_power left after stripping")
if stripped.count("{") != stripped.count("}"):
    sys.exit(f"{source}: unbalanced braces after stripping")
with open(target, "w") as handle:
    handle.write(stripped)
print(f"{target}: {removed} internal_power groups removed")
