#!/usr/bin/env python3
"""SPEF coupling scaler"""

import argparse
import re
import sys

HEADER_KEYWORDS = {
    "*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
    "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT",
}
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
NODE = re.compile(r"^\S+$")


class SpefError(Exception):
    pass


def number(text, number_line):
    if not NUMBER.match(text):
        raise SpefError(f"line {number_line}: {text} is not a number")
    return float(text)


def unescape(name):
    return name.replace("\\", "")


def rewrite(source, target, scale, table):
    name_map = {}
    section = "header"
    net = None
    nets = 0
    lines = []
    totals = {"ground": 0.0, "coupling": 0.0}

    def finish_net(line_number):
        if net is None:
            raise SpefError(f"line {line_number}: *END outside a net")
        name, total_index, total, ground, coupling = net
        # Check the declared total, which the extraction rounds to six digits like every capacitor
        if abs(ground + coupling - total) > max(1e-4 * total, 1e-9):
            raise SpefError(f"line {line_number}: net {name} declares {total:g} pF, its capacitors sum to "
                            f"{ground + coupling:g} pF")
        scaled = total + (scale - 1.0) * coupling
        words = lines[total_index].split()
        lines[total_index] = f"{words[0]} {words[1]} {scaled:.6g}\n"
        if table:
            share = coupling / total if total > 0 else 0.0
            table.write(f"{name}\t{total * 1000:.4f}\t{coupling * 1000:.4f}\t{share:.4f}\t{scaled * 1000:.4f}\n")
        totals["ground"] += ground
        totals["coupling"] += coupling

    for line_number, line in enumerate(source, 1):
        words = line.split()

        # Blank lines and comments
        if not words or words[0].startswith("//"):
            lines.append(line)
            continue
        keyword = words[0]

        # Header
        if section == "header" and keyword in HEADER_KEYWORDS:
            lines.append(line)
            continue

        # Section starts outside a net
        if keyword == "*NAME_MAP" and net is None and len(words) == 1:
            section = "name_map"
            lines.append(line)
            continue
        if keyword == "*PORTS" and net is None and len(words) == 1:
            section = "ports"
            lines.append(line)
            continue

        # Net start, with the total replaced when the net ends
        if keyword == "*D_NET":
            if net is not None or len(words) != 3:
                raise SpefError(f"line {line_number}: unexpected *D_NET")
            name = unescape(name_map.get(words[1], words[1]))
            net = [name, len(lines), number(words[2], line_number), 0.0, 0.0]
            section = "net"
            nets += 1
            lines.append(line)
            continue
        if net is not None:
            if keyword in ("*CONN", "*CAP", "*RES") and len(words) == 1:
                section = keyword[1:].lower()
                lines.append(line)
                continue
            if keyword == "*END" and len(words) == 1:
                finish_net(line_number)
                net = None
                section = "between"
                lines.append(line)
                if len(lines) > 10000:
                    target.writelines(lines)
                    lines.clear()
                continue

        # Entries of the current section
        if section == "name_map" and len(words) == 2 and re.match(r"^\*\d+$", keyword):
            name_map[keyword] = words[1]
            lines.append(line)
            continue
        if section == "ports" and len(words) >= 2 and words[1] in ("I", "O", "B"):
            lines.append(line)
            continue
        if section == "conn" and keyword in ("*I", "*P") and len(words) >= 3 and words[2] in ("I", "O", "B"):
            lines.append(line)
            continue
        if section == "cap" and keyword.isdigit() and len(words) == 3 and NODE.match(words[1]):
            net[3] += number(words[2], line_number)
            lines.append(line)
            continue
        if section == "cap" and keyword.isdigit() and len(words) == 4:
            value = number(words[3], line_number)
            net[4] += value
            lines.append(f"{words[0]} {words[1]} {words[2]} {value * scale:.6g}\n")
            continue
        if section == "res" and keyword.isdigit() and len(words) == 4:
            number(words[3], line_number)
            lines.append(line)
            continue
        raise SpefError(f"line {line_number}: cannot read '{line.rstrip()}' in the {section} section")

    if net is not None:
        raise SpefError(f"net {net[0]} has no *END")
    if nets == 0:
        raise SpefError("no *D_NET in the file")
    target.writelines(lines)
    return nets, totals


def main():
    parser = argparse.ArgumentParser(description="Scale every coupling capacitor of a SPEF file")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--table", help="net table to write: name, total fF, coupling fF, share, scaled total fF")
    parser.add_argument("--parasitics", help="SPEF file to scale in place of the source")
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()
    if arguments.scale < 0:
        sys.exit("xtalk_spef: the scale must not be negative")
    if arguments.parasitics:
        arguments.source = arguments.parasitics

    print(f"xtalk_spef: {arguments.source} with coupling x{arguments.scale:g}", flush=True)
    table = open(arguments.table, "w") if arguments.table else None
    if table:
        table.write("net\ttotal_ff\tcoupling_ff\tcoupling_share\tscaled_total_ff\n")
    try:
        with open(arguments.source) as source, open(arguments.target, "w") as target:
            nets, totals = rewrite(source, target, arguments.scale, table)
    except (OSError, SpefError) as error:
        print(f"xtalk_spef: {arguments.source}: {error}", flush=True)
        sys.exit(2)
    if table:
        table.close()

    ground = totals["ground"]
    coupling = totals["coupling"]
    share = coupling / (ground + coupling) if ground + coupling > 0 else 0.0
    print(f"xtalk_spef: {nets} nets, ground {ground:.3f} pF, coupling {coupling:.3f} pF ({100 * share:.1f}%), "
          f"written with coupling {coupling * arguments.scale:.3f} pF to {arguments.target}")


if __name__ == "__main__":
    main()
