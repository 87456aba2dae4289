#!/usr/bin/env python3
"""Correlation of the flow's timing with sign-off's on one database."""

import json
import re
import sys

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ["func", "shift"]
LIMIT = 0.050

results, report_path = sys.argv[1], sys.argv[2]
with open(report_path) as handle:
    report = json.load(handle)
items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}

# Compare every mode and corner, and fail on a missing figure or a gap above the limit
rows = []
failed = False
for mode in MODES:
    for corner, name in CORNERS.items():
        with open(f"{results}/correlation/{mode}_{corner}.txt") as handle:
            fields = handle.read().split()
        flow = {"setup": float(fields[3]), "hold": float(fields[5])}
        # The flow's worst slack covers every check of its side, and sign-off reports recovery, removal and the
        # output budgets apart from setup and hold: the figure to compare is the worst of them
        for kind, extra in (("setup", ("recovery", "output_setup")), ("hold", ("removal", "output_hold"))):
            text = items.get(f"{kind}/{mode}/{name}")
            match = re.match(r"\s*(-?[0-9.]+) ns", text or "")
            if not match:
                print(f"correlation: no sign-off figure for {kind}/{mode}/{name}")
                failed = True
                continue
            signoff = float(match.group(1))
            for other in extra:
                text = items.get(f"{other}/{mode}/{name}")
                if text is None:
                    continue
                match = re.match(r"\s*(-?[0-9.]+) ns", text)
                if not match:
                    print(f"correlation: unreadable sign-off figure for {other}/{mode}/{name}: {text}")
                    failed = True
                    continue
                signoff = min(signoff, float(match.group(1)))
            gap = flow[kind] - signoff
            verdict = "ok" if abs(gap) <= LIMIT else "FAIL"
            failed |= verdict == "FAIL"
            rows.append((mode, corner, kind, flow[kind], signoff, gap, verdict))

print(f"{'mode':6} {'corner':6} {'check':6} {'flow':>9} {'sign-off':>9} {'gap':>8}")
for mode, corner, kind, flow, signoff, gap, verdict in rows:
    print(f"{mode:6} {corner:6} {kind:6} {flow:9.3f} {signoff:9.3f} {gap:8.3f} {verdict}")
print("correlation:", "FAIL" if failed else "pass", f"(limit {LIMIT * 1000:.0f} ps)")
sys.exit(1 if failed else 0)
