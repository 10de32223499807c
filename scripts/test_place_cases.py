#!/usr/bin/env python3
import glob
import os
import re
import subprocess
import sys

out = os.environ["OUT"]
database = os.path.join(out, "global_place.odb")
if not os.path.exists(database):
    sys.exit(f"{database} is missing: make global_place first")


def run_check(case=None):
    environment = dict(os.environ, CHECK_DB=database, CHECK_REPORT=os.path.join(out, "check_place_case.txt"))
    if case:
        environment["CHECK_CASE"] = case
    command = ["openroad", "-threads", os.environ.get("THREADS", "4"), "-exit", "-no_init", "flow/check_place.tcl"]
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


code, log = run_check()
if code != 0 or "placement check clean" not in log:
    sys.exit("the clean database does not pass:\n" + log[-2000:])

cases = sorted(glob.glob("tests/cases/place_*.tcl"))
if not cases:
    sys.exit("no place_* cases in tests/cases")
passed = failed = 0
for case in cases:
    expected = re.search(r"^# expect: (.+)$", open(case).read(), re.MULTILINE)
    if not expected:
        print(f"FAIL {case}: no '# expect:' line")
        failed += 1
        continue
    code, log = run_check(case)
    if code != 0 and expected.group(1) in log:
        print(f"PASS {case}: fails with '{expected.group(1)}'")
        passed += 1
    else:
        print(f"FAIL {case}: exit {code}, '{expected.group(1)}' not reported")
        print(log[-1500:])
        failed += 1
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
