#!/usr/bin/env python3
import argparse
import json
import sys

TOLERANCE_PS = 5.0
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = {"setup": "max", "hold": "min"}

parser = argparse.ArgumentParser(description="The metal change's own timing against sign-off's, figure by figure.")
parser.add_argument("--flow", default="build/l1d_metal/reports/timing_final.txt",
                    help="worst slack of each session in ps, as make -f tools/hold.mk final writes it")
parser.add_argument("--signoff", default="build/signoff/l1d_metal.full/report.json")
arguments = parser.parse_args()

# the flow's figures: MODE CORNER worst max|min SLACK ENDPOINT
flow = {}
try:
    with open(arguments.flow) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 5 and words[2] == "worst":
                flow[(words[0], words[1], words[3])] = (float(words[4]), words[5] if len(words) > 5 else "")
except (OSError, ValueError) as error:
    print(f"METAL TIMING FAIL: cannot read {arguments.flow}: {error}")
    sys.exit(1)

try:
    with open(arguments.signoff) as stream:
        figures = json.load(stream).get("figures", {})
except (OSError, ValueError) as error:
    print(f"METAL TIMING FAIL: cannot read {arguments.signoff}: {error}")
    sys.exit(1)

failures = 0
for mode in MODES:
    for corner in CORNERS:
        for check, kind in CHECKS.items():
            item = f"{check} {mode} {corner}"
            name = f"{check}_slack_{mode}_{corner}_ns"
            own = flow.get((mode, corner, kind))
            theirs = figures.get(name)
            if own is None or not isinstance(theirs, (int, float)):
                missing = [what for what, value in (("the flow's", own), (f"sign-off's {name}", theirs)) if value is None]
                print(f"METAL TIMING FAIL {item}: no figure ({' and '.join(missing)} missing)")
                failures += 1
                continue
            gap = own[0] - theirs * 1000
            verdict = "PASS" if abs(gap) <= TOLERANCE_PS else "FAIL"
            failures += verdict == "FAIL"
            print(f"METAL TIMING {verdict} {item}: flow {own[0]:.1f} ps, sign-off {theirs * 1000:.1f} ps, "
                  f"{gap:+.1f} ps apart (at most {TOLERANCE_PS:g}), at {own[1]}")

if failures:
    print(f"METAL TIMING FAIL: {failures} of {len(MODES) * len(CORNERS) * len(CHECKS)} figures")
    sys.exit(1)
print(f"METAL TIMING PASS: all {len(MODES) * len(CORNERS) * len(CHECKS)} figures within {TOLERANCE_PS:g} ps of sign-off's")
