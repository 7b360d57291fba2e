#!/usr/bin/env python3
"""Crosstalk bound table"""

# Usage: xtalk_table.py XTALK_DIR LEVEL-MODE-CORNER ...

import sys

KEYS = ("run", "check", "scale", "wns_ps", "tns_ps", "failing_endpoints", "endpoints", "faults", "verdict")


def read_summary(path):
    fields = {}
    worst = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "worst_path":
                worst.append(words[1:])
            elif len(words) == 2 and words[0] in KEYS:
                fields[words[0]] = words[1]
            else:
                raise ValueError(f"cannot read '{line.rstrip()}'")
    missing = [key for key in KEYS if key not in fields]
    if missing:
        raise ValueError(f"no {', '.join(missing)}")
    return fields, worst


def main():
    folder = sys.argv[1]
    runs = sys.argv[2:]
    if not runs:
        sys.exit("xtalk_table: no runs given")

    rows = []
    failed = 0
    for run in runs:
        level, mode, corner = run.rsplit("-", 2)
        path = f"{folder}/{level}/{mode}-{corner}/xtalk_summary.txt"
        try:
            fields, worst = read_summary(path)
        except (OSError, ValueError) as error:
            rows.append((level, mode, corner, "-", "-", "-", "-", "-", f"FAIL ({error})"))
            failed += 1
            continue
        if fields["verdict"] != "PASS":
            failed += 1
        rows.append((level, mode, corner, fields["check"], "x" + fields["scale"], fields["wns_ps"], fields["tns_ps"],
                     f"{fields['failing_endpoints']} of {fields['endpoints']}", fields["verdict"]))
        for slack, start, end, *net in worst[:3]:
            detail = ""
            if len(net) == 4:
                detail = f" (longest net {net[0]}: {net[1]} um, coupling share {net[2]}, slew {net[3]} ps)"
            print(f"xtalk: {level} {mode} {corner} path {slack} ps {start} -> {end}{detail}")

    header = ("level", "mode", "corner", "check", "coupling", "WNS ps", "TNS ps", "failing endpoints", "verdict")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print(f"xtalk: {len(runs) - failed} of {len(runs)} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
