#!/usr/bin/env python3
"""Held nets of a metal ECO route"""

import argparse
import re
import sys


def say(text):
    print(f"held_nets: {text}", flush=True)


# DEF sections

def read_def(path):
    """Lines of a DEF, with its NETS entries split out by name"""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and entry is None:
            entry = [line]
        elif entry is not None:
            entry.append(line)
        else:
            sys.exit(f"held_nets: line outside a net in {path}: {line}")
        if entry is not None and line.rstrip().endswith(";"):
            name = net_name(entry[0].split()[1])
            nets[name] = entry
            order.append(name)
            entry = None
    if entry is not None:
        sys.exit(f"held_nets: the last net of {path} has no end")
    return lines, start, end, nets, order


def net_name(text):
    return text.replace("\\", "")


def layer_widths(lines):
    """Wire widths of the nondefault rules of a DEF"""
    rules = {}
    inside = False
    rule = None
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ["+", "LAYER"] and rule:
            rules[rule][words[2]] = int(words[4])
    return rules


def lef_widths(paths):
    """Default wire widths of the routing layers, and the layers of each via"""
    widths = {}
    vias = {}
    for path in paths:
        layer = None
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    via = words[1]
                    vias[via] = set()
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == via:
                    via = None
                elif via and words[:1] == ["LAYER"] and len(words) >= 2:
                    vias[via].add(words[1])
                elif words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif words[:1] == ["WIDTH"] and layer and layer not in widths:
                    widths[layer] = float(words[1])
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                    layer = None
    return widths, vias


def def_vias(lines):
    """Layers of each via that a DEF defines"""
    vias = {}
    start = next(i for i, line in enumerate(lines) if line.startswith("VIAS"))
    end = next(i for i, line in enumerate(lines) if line.startswith("END VIAS"))
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            vias[words[1]] = set(re.findall(r"\+ RECT (\S+)", line))
            for layers in re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", line):
                vias[words[1]] |= set(layers)
    return vias


def wire_layers(text, vias):
    """Layers that a net's wiring draws on"""
    layers = set(re.findall(r"(?:\+ ROUTED|NEW|\+ RECT)\s+(\w+)", text))
    for via in via_names(text):
        layers |= vias.get(via, {via})
    return layers


def via_names(text):
    """Vias that a net's wiring places"""
    return [word for word in re.findall(r"\)\s+([A-Za-z]\w*)", text) if word not in ("NEW", "RECT", "MASK", "VIRTUAL")]


# Regular wiring to special wiring
# A regular wire extends half its width past each end, which a special wire states as its extension. A patch (RECT)
# becomes a rectangle of the net, a via keeps its place.

TOKEN = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)"
                   r"|\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|\S+")


def special_entry(entry, dbu, widths, rules):
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    head, _, routing = text.partition(" + ROUTED ")
    name = net_name(head.split()[1])
    rule = None
    match = re.search(r"\s*\+ NONDEFAULTRULE (\S+)", head)
    if match:
        # Special nets take no rule; their wires carry their own widths
        rule = match.group(1)
        head = head.replace(match.group(0), "")
    if not routing:
        return [f"    {head} ;"]
    wires = []
    rects = []
    for part in re.split(r"\s+NEW\s+", routing):
        tokens = list(TOKEN.finditer(part))
        layer = tokens[0].group(0)
        index = 1
        taper = False
        if index < len(tokens) and tokens[index].group(0) == "TAPER":
            taper = True
            index += 1
        if rule and not taper and layer in rules.get(rule, {}):
            width = rules[rule][layer]
        else:
            width = int(round(widths[layer] * dbu))
        points = []
        via = None
        last = None
        for token in tokens[index:]:
            if token.group(1) is not None:
                values = [int(token.group(i)) for i in range(1, 5)]
                rects.append((layer, last[0] + values[0], last[1] + values[1], last[0] + values[2],
                              last[1] + values[3]))
            elif token.group(5) is not None:
                if via:
                    sys.exit(f"held_nets: a wire goes on past a via in net {name}")
                x = last[0] if token.group(5) == "*" else int(token.group(5))
                y = last[1] if token.group(6) == "*" else int(token.group(6))
                extension = int(token.group(7)) if token.group(7) is not None else width // 2
                points.append((x, y, extension))
                last = (x, y)
            elif token.group(0) in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                sys.exit(f"held_nets: {token.group(0)} in net {name} is not handled")
            else:
                via = token.group(0)
        if len(points) >= 2:
            path = " ".join(f"( {x} {y} {e} )" for x, y, e in points)
            wires.append(f"{layer} {width} {path}" + (f" {via}" if via else ""))
        elif len(points) == 1 and via:
            x, y, _ = points[0]
            wires.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif len(points) == 1 and not rects:
            sys.exit(f"held_nets: a wire of one point in net {name}")
    lines = [f"    {head}"]
    for index, item in enumerate(wires):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {item}")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {min(x1, x2)} {min(y1, y2)} ) ( {max(x1, x2)} {max(y1, y2)} )")
    lines[-1] += " ;"
    return lines


def bare_entry(entry):
    """A net's connections without its wiring"""
    text = " ".join(line.strip() for line in entry).rstrip(";").strip()
    head = text.partition(" + ROUTED ")[0]
    return [f"    {head} ;"]


def wiring(entry):
    return " ".join(line.strip() for line in entry).rstrip(";").strip().partition(" + ROUTED ")[2]


def connections(entry):
    head = " ".join(line.strip() for line in entry).rstrip(";").strip().partition(" + ROUTED ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def read_names(path):
    with open(path) as handle:
        return [net_name(word) for line in handle for word in line.split() if not line.startswith("#")]


def hold(args):
    lines, start, end, nets, order = read_def(args.patched)
    touched = set(read_names(args.touched))
    missing = sorted(touched - set(nets))
    if missing:
        sys.exit(f"held_nets: touched nets missing from {args.patched}: {' '.join(missing[:5])}")

    # Check the patched layout against the start layout
    # Every net that the patch does not touch must be exactly as it was, wires and pins.
    _, _, _, start_nets, _ = read_def(args.start)
    differ = [name for name in order if name not in touched and start_nets.get(name) != nets[name]]
    gone = [name for name in start_nets if name not in nets]
    if differ or gone:
        for name in (differ + gone)[:10]:
            say(f"net {name} differs from the start layout")
        sys.exit(f"held_nets: {len(differ) + len(gone)} untouched nets differ from the start layout")
    say(f"{len(order) - len(touched)} untouched nets are as in the start layout")

    # Move every other net to the special nets, its wires as special wires
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    widths, _ = lef_widths(args.lef)
    rules = layer_widths(lines)
    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    special_count = int(lines[special_start].split()[1])
    held = []
    kept = []
    for name in order:
        if name in touched:
            kept.extend(bare_entry(nets[name]))
        else:
            held.extend(special_entry(nets[name], dbu, widths, rules))
    held_count = len(order) - len(touched)
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count + held_count} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(held)
    out.append("END SPECIALNETS")
    out.extend(lines[special_end + 1:start])
    out.append(f"NETS {len(touched)} ;")
    out.extend(kept)
    out.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    say(f"{held_count} nets held as special wiring, {len(touched)} left to route, in {args.out}")


def rule_blocks(lines):
    """Text of each nondefault rule of a DEF, and where the section starts and ends"""
    blocks = {}
    start = next((i for i, line in enumerate(lines) if line.startswith("NONDEFAULTRULES")), None)
    if start is None:
        return blocks, None, None
    end = next(i for i, line in enumerate(lines) if line.startswith("END NONDEFAULTRULES"))
    rule = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = words[1]
            blocks[rule] = []
        if rule:
            blocks[rule].append(line)
    return blocks, start, end


def splice(args):
    lines, start, end, nets, _ = read_def(args.start)
    routed_lines, _, _, routed, routed_order = read_def(args.routed)
    _, _, _, patched, patched_order = read_def(args.patched)
    touched = read_names(args.touched)
    widths, vias = lef_widths(args.lef)
    vias.update(def_vias(lines))

    # Check the routed nets
    # Each keeps the pins of the patched layout, is routed unless it has a driver alone, and uses known vias.
    for name in touched:
        if name not in routed:
            sys.exit(f"held_nets: net {name} is missing from {args.routed}")
        if connections(routed[name]) != connections(patched[name]):
            sys.exit(f"held_nets: net {name} has other pins in {args.routed} than in {args.patched}")
        pins = connections(routed[name])
        if len(pins) > 1 and not wiring(routed[name]):
            sys.exit(f"held_nets: net {name} has {len(pins)} pins and no wiring")
        for via in via_names(wiring(routed[name])):
            if via not in vias:
                sys.exit(f"held_nets: net {name} uses via {via}, which neither the LEF nor the start DEF defines")
    extra = sorted(set(routed_order) - set(touched))
    if extra:
        sys.exit(f"held_nets: {args.routed} routes nets that the patch does not touch: {' '.join(extra[:5])}")

    # Define the routing rules of the routed nets that the start layout lacks
    # The touched nets were routed under a spacing rule, which the final layout keeps with them.
    start_rules, rules_start, rules_end = rule_blocks(lines)
    routed_rules, _, _ = rule_blocks(routed_lines)
    used = {match.group(1) for name in touched
            for match in [re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(routed[name]).partition(" + ROUTED ")[0])]
            if match}
    added_rules = sorted(used - set(start_rules))
    for rule in added_rules:
        if rule not in routed_rules:
            sys.exit(f"held_nets: rule {rule} of the routed nets is defined in neither layout")
    if added_rules:
        if rules_start is None:
            sys.exit("held_nets: the start layout has no NONDEFAULTRULES section to add the routed nets' rules to")
        definitions = [line for rule in added_rules for line in routed_rules[rule]]
        count = len(start_rules) + len(added_rules)
        lines = lines[:rules_start] + [f"NONDEFAULTRULES {count} ;"] + lines[rules_start + 1:rules_end] + \
            definitions + lines[rules_end:]
        shift = len(definitions)
        start += shift
        end += shift
        say(f"rules {' '.join(added_rules)} of the routed nets added to the start layout's")

    # Put the routed nets into the start layout, in the order of the patched layout
    out_nets = []
    for name in patched_order:
        if name in touched:
            out_nets.extend(routed[name])
        elif name in nets:
            out_nets.extend(nets[name])
        else:
            sys.exit(f"held_nets: net {name} of the patched layout is neither touched nor in the start layout")
    out = lines[:start]
    out.append(f"NETS {len(patched_order)} ;")
    out.extend(out_nets)
    out.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    added = [name for name in touched if name not in nets]
    say(f"{len(touched)} routed nets spliced into the start layout ({len(added)} new), "
        f"{len(patched_order) - len(touched)} nets as they were, in {args.out}")

    # Report the nets rerouted and the layers that their old and new wiring draws on
    rerouted = [name for name in touched if name not in nets or wiring(nets[name]) != wiring(routed[name])]
    changed = set()
    for name in touched:
        changed |= wire_layers(wiring(routed[name]), vias)
        if name in nets:
            changed |= wire_layers(wiring(nets[name]), vias)
    routing = [layer for layer in widths] + sorted({layer for layers in vias.values() for layer in layers} - set(widths))
    kept = [layer for layer in routing if layer not in changed]
    with open(args.report, "w") as handle:
        handle.write(f"nets_touched {len(touched)}\nnets_new {len(added)}\nnets_rerouted {len(rerouted)}\n")
        handle.write(f"layers_changed {' '.join(layer for layer in routing if layer in changed)}\n")
        handle.write(f"layers_kept {' '.join(kept)}\n")
        for name in sorted(touched):
            layers = wire_layers(wiring(routed[name]), vias) | (wire_layers(wiring(nets[name]), vias) if name in nets else set())
            handle.write(f"net {name} {'new' if name not in nets else 'rerouted'} "
                         f"{' '.join(layer for layer in routing if layer in layers)}\n")
    say(f"{len(rerouted)} nets rerouted; layers changed: {' '.join(layer for layer in routing if layer in changed)}; "
        f"kept: {' '.join(kept)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("hold", help="layout for routing the touched nets, every other net held")
    step.add_argument("--start", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("splice", help="start layout with the routed nets put in")
    step.add_argument("--start", required=True)
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "hold":
        hold(args)
    else:
        splice(args)


if __name__ == "__main__":
    main()
