#!/usr/bin/env python3
"""Crosstalk bound calibration against the flow's final timing"""

# Usage: xtalk_calibration.py XTALK_DIR BUILD FLAT_DIR LEVEL-MODE-CORNER ...
# At a coupling scale of 1 each run's timing summary must equal the flow's own, line for line.

import sys


def read_lines(path):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle if line.strip()]
    if not lines:
        raise ValueError(f"{path} is empty")
    return lines


def main():
    folder, build, flat_folder = sys.argv[1:4]
    runs = sys.argv[4:]
    if not runs:
        sys.exit("xtalk_calibration: no runs given")

    failed = 0
    for run in runs:
        level, mode, corner = run.rsplit("-", 2)
        if level == "flat":
            ours = f"{folder}/flat/{mode}-{corner}/summary.txt"
            reference = f"{flat_folder}/{mode}-{corner}/summary.txt"
        else:
            ours = f"{folder}/{level}/{mode}-{corner}/final_{mode}_{corner}_summary.txt"
            reference = f"{build}/{level}/reports/final_{mode}_{corner}_summary.txt"
        name = f"xtalk-calibration/{level}/{mode}/{corner}"
        try:
            our_lines = read_lines(ours)
            reference_lines = read_lines(reference)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue

        # Compare every line, and name the slack figures
        figures = {line.split()[0]: line.split()[1] for line in our_lines if line.split()[0].endswith("_ps")}
        shown = ", ".join(f"{key} {figures[key]}" for key in ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps")
                          if key in figures)
        differing = [f"'{a}' against '{b}'" for a, b in zip(our_lines, reference_lines) if a != b]
        if len(our_lines) != len(reference_lines):
            differing.append(f"{len(our_lines)} lines against {len(reference_lines)}")
        if differing or not shown:
            print(f"FAIL {name}: {len(differing)} lines differ from {reference}: {'; '.join(differing[:3])}")
            failed += 1
        else:
            print(f"PASS {name}: {len(our_lines)} lines equal to {reference} ({shown})")

    print(f"xtalk_calibration: {len(runs) - failed} of {len(runs)} runs equal the flow's final timing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
