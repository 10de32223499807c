#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

out = os.environ["OUT"]
database = os.path.join(out, "place.odb")
if not os.path.exists(database):
    sys.exit(f"{database} is missing: make place first")


def run_check(case=None):
    environment = dict(os.environ, CHECK_DB=database,
                       CHECK_REPORT=os.path.join(out, "check_case.txt"))
    if case:
        environment["CHECK_CASE"] = case
    command = ["openroad", "-threads", os.environ.get("THREADS", "4"), "-exit", "-no_init",
               "scripts/check_floorplan.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    verdicts = dict((name, state) for state, name in
                    re.findall(r"^(PASS|FAIL) (\w+):", result.stdout, re.MULTILINE))
    return result.returncode, verdicts, result.stdout + result.stderr


_, clean, log = run_check()
if not clean:
    sys.exit("the clean check printed no verdicts:\n" + log[-2000:])

cases = sorted(glob.glob("tests/cases/flow_*.tcl"))
if not cases:
    sys.exit("no cases in tests/cases")
passed = failed = skipped = 0
for case in cases:
    expected = re.search(r"^# expect: FAIL (\w+)", open(case).read(), re.MULTILINE)
    if not expected:
        print(f"FAIL {case}: no '# expect: FAIL item' line")
        failed += 1
        continue
    item = expected.group(1)
    level = re.search(r"^# level: (\w+)", open(case).read(), re.MULTILINE)
    if level and level.group(1) != os.environ["LEVEL"]:
        print(f"SKIP {case}: for {level.group(1)}")
        skipped += 1
        continue
    code, verdicts, log = run_check(case)
    if clean.get(item) != "PASS":
        print(f"FAIL {case}: {item} does not pass on the clean design ({clean.get(item)})")
        failed += 1
    elif code == 0 or verdicts.get(item) != "FAIL":
        print(f"FAIL {case}: {item} was {verdicts.get(item)}, exit {code}")
        print(log[-1500:])
        failed += 1
    else:
        print(f"PASS {case}: {item} fails as expected")
        passed += 1
print(f"{passed} passed, {failed} failed, {skipped} skipped")
sys.exit(1 if failed else 0)
