#!/usr/bin/env python3
import json
import sys

key, path = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)
value = design[key]
if not value:
    sys.exit(f"{path}: {key} is empty")
print(" ".join(value) if isinstance(value, list) else value)
