#!/usr/bin/env python3
# ===========================================================================
# check_route.py - hold a routed level to its router and slack figures
# ===========================================================================

import re
import sys

# Each figure fails unless the open-items list names it under
# route_<figure>_<level>; a listed figure that passes fails too, so that the
# row comes out.
FIGURES = {
    "router violations":          ("drc", lambda value: value == 0),
    "wire faults":                ("open", lambda value: value == 0),
    "worst setup slack slow (ps)": ("setup", lambda value: value >= 0.0),
    "worst hold slack slow (ps)":  ("hold", lambda value: value >= 0.0),
    "worst setup slack fast (ps)": ("setup", lambda value: value >= 0.0),
    "worst hold slack fast (ps)":  ("hold", lambda value: value >= 0.0),
}


def read_report(path):
    values = {}
    with open(path) as report:
        for line in report:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^(.*?)\s{2,}(-?[0-9.]+)\s*$", line.rstrip())
            if not match:
                raise SystemExit(f"check_route: line not understood in {path}: {line.rstrip()}")
            values[match.group(1).strip()] = float(match.group(2))
    return values


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_route.py LEVEL REPORT PENDING")
    level, report_path, pending_path = sys.argv[1:]
    values = read_report(report_path)
    listed = read_pending(pending_path)

    failures = 0
    verdicts = {}
    for figure, (kind, passes) in FIGURES.items():
        if figure not in values:
            print(f"FAIL  {figure}: missing from {report_path}")
            failures += 1
            continue
        ok = passes(values[figure])
        verdicts.setdefault(kind, []).append((figure, values[figure], ok))

    for kind, items in verdicts.items():
        key = f"route_{kind}_{level}"
        bad = [item for item in items if not item[2]]
        text = ", ".join(f"{figure} {value:g}" for figure, value, _ in items)
        if bad and key in listed:
            print(f"MISS  {key}: {text}")
        elif bad:
            print(f"FAIL  {key}: {text}")
            failures += 1
        elif key in listed:
            print(f"FAIL  {key}: listed but nothing fails ({text})")
            failures += 1
        else:
            print(f"pass  {key}: {text}")

    print(f"route check {level}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
