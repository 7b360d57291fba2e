#!/usr/bin/env python3
"""Spare cells of a metal ECO"""

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import cones  # noqa: E402
import cone as metal_cone  # noqa: E402


def say(text):
    print(f"metal_spares: {text}", flush=True)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True, help="folder of the cone files")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--bits", type=int, default=65536)
    parser.add_argument("--most-leaves", type=int, default=24)
    parser.add_argument("--repeat-distance", type=float, default=150.0,
                        help="um from a read net's nearest pin to its readers beyond which a spare repeats it")
    parser.add_argument("--longest-hop", type=float, default=300.0,
                        help="um that one spare buffer may drive; a longer repeated net gets buffers in the clusters "
                             "on its way")
    parser.add_argument("--repeaters", nargs="*", default=["BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R"])
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--timing", required=True, help="arrival and required times of the start layout's pins")
    parser.add_argument("--strong", nargs="*", default=["INVx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"],
                        help="spare masters that may drive several loads of a patched net")
    args = parser.parse_args()
    started = time.time()
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}

    # Read the cone, the mapped gates and the layout
    with open(os.path.join(args.cone, "cone.json")) as handle:
        cone = json.load(handle)
    cells = cones.read_liberty(args.libs)
    layout = cones.Netlist(args.layout, args.top)
    layout.index(cells)
    new = cones.Netlist(args.new, args.top)
    new.index(cells)
    positions, masters = metal_cone.read_positions(args.def_file)
    _, requireds = metal_cone.read_timing(args.timing)

    # Read the mapped cones and name their nets in the layout
    # Inputs read the layout nets, outputs drive the patched nets, the far terms join the two cones, and the gates'
    # own nets are new.
    modules = [("cone", "metal_cone", "cone_mapped.v")]
    if cone["far_groups"]:
        modules.append(("far", "metal_far", "far_mapped.v"))
    gates = {}
    net_of = {}
    for label, module, file_name in modules:
        mapped = cones.Netlist(os.path.join(args.cone, file_name), module)
        mapped.index(cells)
        if any(entry[0] == "=" for entry in mapped.instances.values()):
            sys.exit(f"metal_spares: the mapped {module} joins ports by assignment, which no spare can carry")
        local = {}
        for port, entry in cone["inputs"].items():
            local[port] = entry["layout"]
        for port, entry in cone["far_inputs"].items():
            local[port] = entry["layout"]
        for port, entry in cone["outputs"].items():
            local[port] = entry["net"]
        for group in cone["far_groups"]:
            local[group] = f"metal_{group}"
        for name, (master, pins) in mapped.instances.items():
            connected = {}
            for pin, net in pins.items():
                if net in cones.CONSTANTS:
                    connected[pin] = net
                    continue
                if net not in local:
                    local[net] = f"metal_{label}_" + re.sub(r"\W", "", net).strip("_")
                connected[pin] = local[net]
            gates[f"{label}/{name}"] = (master, connected)
    for name, (master, pins) in gates.items():
        for net in pins.values():
            if net.startswith("metal_") and (net in layout.driver or net in layout.loads):
                sys.exit(f"metal_spares: net {net} exists in the layout")
    net_of = {net: net for _, pins in gates.values() for net in pins.values()}
    say(f"{len(gates)} mapped gates, {len(layout.instances)} layout instances")
    constants = sorted({net for _, pins in gates.values() for net in pins.values() if net in cones.CONSTANTS})
    if constants:
        sys.exit(f"metal_spares: the mapped cone reads constants ({' '.join(constants)})")

    # Find the free spares
    # A spare is free while its output is open and every data input is on a spare tie.
    spares = {}
    for name, master in masters.items():
        match = re.fullmatch(r"spare_([a-z]+)_(\d+)", name)
        if not match or name not in layout.instances:
            continue
        cell_pins = layout.instances[name][1]
        info = cells[master]["pins"]
        outputs = [p for p, i in info.items() if i["direction"] == "output"]
        inputs = [p for p, i in info.items() if i["direction"] == "input" and not i.get("clock")
                  and p not in ("SE", "SI")]
        free = all(p not in cell_pins for p in outputs) and \
            all(cell_pins.get(p, "").startswith("tie_spare_") for p in inputs)
        spares[name] = {"master": master, "cluster": match.group(1), "place": positions[name], "free": free,
                        "inputs": {p: cell_pins.get(p) for p in inputs}}
    clusters = defaultdict(list)
    for name, spare in spares.items():
        clusters[spare["cluster"]].append(name)
    centre = cone["centre"]

    def length(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    cluster_centre = {cluster: (sum(spares[n]["place"][0] for n in names) / len(names),
                                sum(spares[n]["place"][1] for n in names) / len(names))
                      for cluster, names in clusters.items()}
    ranked = sorted(clusters, key=lambda cluster: length(cluster_centre[cluster], centre))
    say(f"{len(spares)} spares in {len(clusters)} clusters, {sum(s['free'] for s in spares.values())} free; "
        f"nearest the changed registers: {ranked[0]}")
    # Rank the clusters for each gate: the changed registers' nearest first, or for a far term's gate the cluster
    # that the cone named for its term
    ranking = {name: ranked for name in gates if name.startswith("cone/")}
    feeds = defaultdict(set)
    for group in cone["far_groups"]:
        stack = [f"metal_{group}"]
        seen = set()
        while stack:
            net = stack.pop()
            for name, (master, pins) in gates.items():
                if name.startswith("far/") and name not in seen and any(
                        n == net and cones.output_pin(cells, master, p) for p, n in pins.items()):
                    seen.add(name)
                    feeds[name].add(group)
                    stack.extend(n for p, n in pins.items() if not cones.output_pin(cells, master, p))
    for name in gates:
        if name.startswith("far/"):
            if not feeds[name]:
                sys.exit(f"metal_spares: far gate {name} feeds no far term")
            cluster = cone["far_groups"][sorted(feeds[name])[0]]
            ranking[name] = [cluster] + [c for c in ranked if c != cluster]
            if len({cone["far_groups"][g] for g in feeds[name]}) > 1:
                say(f"far gate {name} feeds terms of several clusters; it goes to {cluster}")

    # List the layout pins of each patched net
    # A patched net keeps the loads of its layout net and takes the pins that move onto it.
    pin_moves = [list(move) for move in cone["pin_moves"]]
    patched_loads = {}
    for entry in cone["outputs"].values():
        loads = [tuple(load) for load in layout.loads.get(entry["net"], []) if load[0] != "port"]
        loads = [load for load in loads if not any(load == (name, pin) for name, pin, _, _ in pin_moves)]
        loads += [(name, pin) for name, pin, _, target in pin_moves if target == entry["net"]]
        patched_loads[entry["net"]] = loads

    def required_at(load):
        return requireds.get(f"{load[0]}/{load[1]}", float("inf"))

    # Place each gate where its layout nets are
    # A layout net counts by the pin of its cells nearest the changed registers' cluster, a patched net by its most
    # critical load, and a gate that sees only other gates by theirs, over a few passes.
    def net_place(net):
        if net in patched_loads:
            placed = [load for load in patched_loads[net] if load[0] in positions]
            if placed:
                return positions[min(placed, key=lambda load: (required_at(load), load))[0]]
        names = [n for n, _ in layout.loads.get(net, []) if n in positions]
        source = layout.driver.get(net)
        if source and source[0] in positions:
            names.append(source[0])
        if not names:
            return None
        return min((positions[n] for n in names), key=lambda place: length(place, cluster_centre[ranked[0]]))

    targets = {}
    for _ in range(5):
        for name, (master, pins) in gates.items():
            places = []
            for pin, net in pins.items():
                layout_net = net_of[net]
                if layout_net in layout.driver or layout_net in layout.loads or layout_net in patched_loads:
                    place = net_place(layout_net)
                    if place is not None:
                        places.append(place)
                for other, (_, other_pins) in gates.items():
                    if other != name and other in targets and net in other_pins.values():
                        places.append(targets[other])
            if places:
                targets[name] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    for name in gates:
        targets.setdefault(name, cluster_centre[ranking[name][0]])

    # Rank the clusters for each gate of the cone by its place
    # The gates that read the latest inputs or drive the patched nets sit beside those pins, which may be nearer
    # another cluster than the one nearest the changed registers.
    for name in gates:
        if name.startswith("cone/"):
            ranking[name] = sorted(clusters, key=lambda c: (length(cluster_centre[c], targets[name]), c))

    # Take for each gate the nearest free spare of its master
    # The nearest cluster is tried first, and the next ones only where it has no such spare left.
    assignment = {}
    borrowed = []
    for name in sorted(gates, key=lambda n: (gates[n][0], n)):
        master = gates[name][0]
        choice = None
        order = ranking[name]
        for cluster in order:
            free = [s for s in clusters[cluster] if spares[s]["free"] and spares[s]["master"] == master
                    and s not in assignment.values()]
            if free:
                choice = min(free, key=lambda s: (length(spares[s]["place"], targets[name]), s))
                if cluster != order[0]:
                    borrowed.append((name, master, choice, cluster))
                break
        if choice is None:
            sys.exit(f"metal_spares: no free spare {master} is left for gate {name}")
        assignment[name] = choice
    for name, master, choice, cluster in borrowed:
        say(f"gate {name} ({master}) takes {choice} from cluster {cluster}, since the nearest has none left")

    # List the edits
    spare_pins = []
    for name, (master, pins) in sorted(gates.items()):
        spare = assignment[name]
        for pin, net in sorted(pins.items()):
            spare_pins.append((spare, pin, net_of[net], spares[spare]["inputs"].get(pin)))
        unused = set(spares[spare]["inputs"]) - set(pins)
        if unused:
            sys.exit(f"metal_spares: gate {name} leaves inputs {' '.join(sorted(unused))} of {spare} on its tie")

    # Give each weak driver of a patched net one load
    # A spare gate of unit drive that drives a patched net keeps only the load with the least required time, such as
    # the root of a select tree. A spare buffer beside it drives the other loads, which have the slack for one more
    # stage.
    taken = set(assignment.values())
    splits = []

    def free_near(masters_wanted, place):
        free = [s for s in spares if spares[s]["free"] and spares[s]["master"] in masters_wanted and s not in taken]
        return min(free, key=lambda s: (length(spares[s]["place"], place), s)) if free else None

    for port, entry in sorted(cone["outputs"].items()):
        net = entry["net"]
        driver = [spare for spare, pin, pin_net, tie in spare_pins if pin_net == net and tie is None]
        if len(driver) != 1:
            sys.exit(f"metal_spares: patched net {net} has {len(driver)} spare drivers")
        driver = driver[0]
        readers = [(spare, pin) for spare, pin, pin_net, tie in spare_pins if pin_net == net and tie is not None]
        loads = patched_loads[net]
        if spares[driver]["master"] in args.strong or not loads or len(loads) + len(readers) <= 1:
            continue
        critical = min(loads, key=lambda load: (required_at(load), load))
        buffer = free_near(args.repeaters[:1], spares[driver]["place"])
        if buffer is None:
            sys.exit(f"metal_spares: no free {args.repeaters[0]} is left to take the loads of {net} from {driver}")
        taken.add(buffer)
        assignment[f"split_{buffer}"] = buffer
        split = f"metal_split_{len(splits)}"
        info = cells[spares[buffer]["master"]]["pins"]
        (input_pin,) = [p for p, i in info.items() if i["direction"] == "input"]
        (output_pin,) = [p for p, i in info.items() if i["direction"] == "output"]
        spare_pins.append((buffer, input_pin, net, spares[buffer]["inputs"][input_pin]))
        spare_pins.append((buffer, output_pin, split, None))
        others = [load for load in loads if load != critical]
        for move in pin_moves:
            if move[3] == net and (move[0], move[1]) != critical:
                move[3] = split
        for name, pin in others:
            if not any((move[0], move[1]) == (name, pin) for move in pin_moves):
                pin_moves.append([name, pin, net, split])
        for index, (spare, pin, pin_net, tie) in enumerate(spare_pins):
            if pin_net == net and tie is not None and spare != buffer:
                spare_pins[index] = (spare, pin, split, tie)
        patched_loads[split] = others
        patched_loads[net] = [critical]
        splits.append((net, driver, critical, buffer, split, len(others) + len(readers)))
        say(f"{net}: {driver} ({spares[driver]['master']}) keeps {critical[0]}/{critical[1]}, "
            f"{buffer} takes the other {len(others) + len(readers)} loads on {split}")

    # Repeat the layout nets that are read far from their nearest pin
    # Such a net would get a long branch on a driver sized for its own loads. A spare buffer beside that pin, from
    # the cluster nearest it, drives the long wire instead, or a pair of spare inverters where no buffer is left.
    readers = defaultdict(list)
    drivers = {}
    for index, (spare, pin, net, tie) in enumerate(spare_pins):
        if tie is not None:
            readers[net].append(index)
        else:
            drivers[net] = spare
    repeaters = []
    unrepeated = []
    hop_nets = []

    def free_spare(masters_wanted, place):
        for cluster in sorted(clusters, key=lambda c: length(cluster_centre[c], place)):
            for master in masters_wanted:
                free = [s for s in clusters[cluster] if spares[s]["free"] and spares[s]["master"] == master
                        and s not in taken]
                if free:
                    return min(free, key=lambda s: (length(spares[s]["place"], place), s))
        return None

    for net, indexes in sorted(readers.items()):
        places = [spares[spare_pins[i][0]]["place"] for i in indexes]
        centre_readers = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        if net in drivers:
            names = [drivers[net]]
        else:
            names = [n for n, _ in layout.loads.get(net, []) if n in positions]
            source = layout.driver.get(net)
            if source and source[0] in positions:
                names.append(source[0])
        pin_place = min((positions[n] for n in names), key=lambda place: length(place, centre_readers))
        if length(pin_place, centre_readers) <= args.repeat_distance * 1000:
            continue
        # A repeater no nearer the pin than half the way to the readers would only add a stage
        far = f"metal_repeat_{len(repeaters)}"
        chain = []
        buffer = free_spare(args.repeaters, pin_place)
        first = buffer or free_spare([args.inverter], pin_place)
        if first is None or 2 * length(spares[first]["place"], pin_place) >= length(pin_place, centre_readers):
            say(f"{net} is read {length(pin_place, centre_readers) / 1000:.0f} um from its nearest pin, "
                "with no spare near that pin to repeat it")
            unrepeated.append((net, length(pin_place, centre_readers) / 1000))
            continue
        taken.add(first)
        if buffer:
            # Add a buffer in a cluster on the way while the wire left is longer than one buffer drives
            stages = [buffer]
            place = spares[buffer]["place"]
            while length(place, centre_readers) > args.longest_hop * 1000:
                # A hop must take the wire at least 50 um nearer the readers, or it only adds a weaker stage
                ahead = [s for s in spares if spares[s]["free"] and spares[s]["master"] in args.repeaters
                         and s not in taken and length(spares[s]["place"], centre_readers)
                         < length(place, centre_readers) - 50000]
                within = [s for s in ahead if length(place, spares[s]["place"]) <= args.longest_hop * 1000]
                if not ahead:
                    say(f"{net}: no spare buffer on the way, "
                        f"{length(place, centre_readers) / 1000:.0f} um left on one buffer")
                    break
                if within:
                    # Take the cluster nearest the readers, and its strongest buffer
                    hop = min(within, key=lambda s: (length(spares[s]["place"], centre_readers) // 50000,
                                                     args.repeaters.index(spares[s]["master"]),
                                                     length(spares[s]["place"], centre_readers), s))
                else:
                    # Take the nearest cluster ahead, even beyond one hop, and its strongest buffer
                    hop = min(ahead, key=lambda s: (length(place, spares[s]["place"]) // 50000,
                                                    args.repeaters.index(spares[s]["master"]),
                                                    length(place, spares[s]["place"]), s))
                    say(f"{net}: no spare buffer within {args.longest_hop:.0f} um on the way, the next is "
                        f"{length(place, spares[hop]['place']) / 1000:.0f} um on")
                taken.add(hop)
                stages.append(hop)
                place = spares[hop]["place"]
            sources = [net] + [f"{far}_hop_{index}" for index in range(1, len(stages))]
            targets_of = sources[1:] + [far]
            chain += list(zip(stages, sources, targets_of))
            hop_nets += sources[1:]
        else:
            second = free_spare([args.inverter], centre_readers)
            if not second:
                sys.exit(f"metal_spares: no spare inverter is left to repeat {net}")
            taken.add(second)
            chain.append((first, net, far + "_inverted"))
            chain.append((second, far + "_inverted", far))
        for spare, source_net, target in chain:
            info = cells[spares[spare]["master"]]["pins"]
            (input_pin,) = [p for p, i in info.items() if i["direction"] == "input"]
            (output_pin,) = [p for p, i in info.items() if i["direction"] == "output"]
            spare_pins.append((spare, input_pin, source_net, spares[spare]["inputs"][input_pin]))
            spare_pins.append((spare, output_pin, target, None))
        for i in indexes:
            spare, pin, _, tie = spare_pins[i]
            spare_pins[i] = (spare, pin, far, tie)
        repeaters.append((net, far, [spare for spare, _, _ in chain], length(pin_place, centre_readers) / 1000))
        say(f"{net} is read {length(pin_place, centre_readers) / 1000:.0f} um from its nearest pin, "
            f"repeated by {' and '.join(spare for spare, _, _ in chain)}")
    for net, far, chain, distance in repeaters:
        for spare in chain:
            assignment[f"repeat_{spare}"] = spare

    driver_cuts = cone["driver_cuts"]
    new_nets = sorted({net for _, _, net, _ in spare_pins if net not in layout.driver and net not in layout.loads})

    # Check the patched layout against the new netlist
    # Every endpoint is compared in rounds of random values, and each changed one for every value of its leaves.
    edits = [(name, pin, None) for _, name, pin in driver_cuts]
    edits += [(name, pin, target) for name, pin, _, target in pin_moves]
    edits += [(spare, pin, net) for spare, pin, net, _ in spare_pins]
    patched = metal_cone.patched_copy(layout, cells, edits)
    changed = {tuple(text.rsplit("/", 1)) for text in cone["changed"]}
    refixed = {tuple(text.rsplit("/", 1)) for text in cone["refixed"]}
    differ, compared = metal_cone.check_change(new, layout, patched, cells, held, 8, args.bits, "spares", changed)
    wrong, wide, largest = metal_cone.check_exhaustive(new, patched, cells, changed, held, args.most_leaves)
    wrong_again, wide_again, largest_again = metal_cone.check_exhaustive(layout, patched, cells, refixed, held,
                                                                         args.most_leaves)
    wrong += wrong_again
    wide += wide_again
    largest = max(largest, largest_again)
    changed = sorted(changed | refixed)
    say(f"{len(changed) - len(wide)} changed or repatched endpoints checked for every value of their leaves "
        f"(up to {largest}), {len(wrong)} differ")
    failures = sorted(differ) + wrong + [point for point, _ in wide]
    for point in failures[:10]:
        say(f"patched layout differs or is unproved at {point[0]}/{point[1]}")

    # Nets whose pins change
    touched = {}
    for net, _, _ in driver_cuts:
        touched[net] = "new driver"
    for _, _, old, target in pin_moves:
        touched.setdefault(old, "pins moved off")
        touched.setdefault(target, "pins moved on")
    for spare, pin, net, tie in spare_pins:
        if tie:
            touched.setdefault(tie, "spare inputs taken off")
        if net in new_nets:
            touched.setdefault(net, "new")
        elif net not in touched:
            touched[net] = "read by a spare"

    # Write the patch and the report
    lines = [f"# Generated by flow/metal/spares.py from {args.cone}; the metal stage sources it"]
    lines.append("set metal_driver_cuts {")
    lines += [f"  {{{tcl_word(net)} {tcl_word(name)} {pin}}}" for net, name, pin in driver_cuts]
    lines.append("}")
    lines.append("set metal_pin_moves {")
    lines += [f"  {{{tcl_word(name)} {pin} {tcl_word(old)} {tcl_word(target)}}}" for name, pin, old, target in pin_moves]
    lines.append("}")
    lines.append("set metal_spare_pins {")
    lines += [f"  {{{tcl_word(spare)} {pin} {tcl_word(net)} {tcl_word(tie or '')}}}" for spare, pin, net, tie in spare_pins]
    lines.append("}")
    lines.append("set metal_new_nets {")
    lines += [f"  {tcl_word(net)}" for net in new_nets]
    lines.append("}")
    lines.append("set metal_long_nets {")
    lines += [f"  {tcl_word(far)}" for _, far, _, _ in repeaters]
    lines += [f"  {tcl_word(net)}" for net in hop_nets]
    lines += [f"  {tcl_word(net)}" for net, _ in unrepeated]
    lines.append("}")
    lines.append("set metal_touched_nets {")
    lines += [f"  {tcl_word(net)}" for net in sorted(touched)]
    lines.append("}")
    with open(args.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    used_spares = sorted(set(assignment.values()))
    with open(args.report, "w") as handle:
        handle.write(f"cone {args.cone}\nlayout {args.layout}\nnew {args.new}\n")
        handle.write(f"changed_endpoints {len(cone['changed'])}\nrepatched_endpoints {len(refixed)}\n")
        handle.write(f"spares_used {len(used_spares)}\n")
        handle.write(f"spares_borrowed {len(borrowed)}\nnearest_cluster {ranked[0]}\nrepeated_nets {len(repeaters)}\n")
        handle.write(f"unrepeated_nets {len(unrepeated)}\nsplit_nets {len(splits)}\n")
        handle.write(f"driver_cuts {len(driver_cuts)}\npin_moves {len(pin_moves)}\nnew_nets {len(new_nets)}\n")
        handle.write(f"nets_touched {len(touched)}\n")
        handle.write(f"checked_endpoints {compared}\nrandom_mismatches {len(differ)}\n")
        handle.write(f"proved_endpoints {len(changed) - len(wide) - len(wrong)}\n\n")
        handle.write("# spares: spare, master, cluster, x and y in um, mapped gate, distance from its target in um\n")
        for name in sorted(assignment, key=lambda n: assignment[n]):
            spare = assignment[name]
            place = spares[spare]["place"]
            distance = f"{length(place, targets[name]) / 1000:.1f}" if name in targets else "-"
            handle.write(f"spare {spare} {spares[spare]['master']} {spares[spare]['cluster']} "
                         f"{place[0] / 1000:.3f} {place[1] / 1000:.3f} {name} {distance}\n")
        handle.write("# repeated nets: layout net, new net, spares, um from the readers to its nearest pin\n")
        for net, far, chain, distance in repeaters:
            handle.write(f"repeated {net} {far} {' '.join(chain)} {distance:.0f}\n")
        handle.write("# nets read far from their nearest pin with no spare near it: layout net, um to the readers\n")
        for net, distance in unrepeated:
            handle.write(f"unrepeated {net} {distance:.0f}\n")
        handle.write("# patched nets split: net, driver, load that it keeps, buffer, net and count of the others\n")
        for net, driver, critical, buffer, split, count in splits:
            handle.write(f"split {net} {driver} {critical[0]}/{critical[1]} {buffer} {split} {count}\n")
        handle.write("# spares taken from another cluster: gate, master, spare, cluster\n")
        for name, master, choice, cluster in borrowed:
            handle.write(f"borrowed {name} {master} {choice} {cluster}\n")
        handle.write("# nets whose pins change, and why\n")
        for net, why in sorted(touched.items()):
            handle.write(f"touched {net} {why}\n")
        handle.write("# endpoints that differ from the new netlist or are not proved\n")
        for point in failures:
            handle.write(f"mismatch {point[0]} {point[1]}\n")
    say(f"{len(used_spares)} spares used ({len(borrowed)} from other clusters), {len(touched)} nets touched, "
        f"{len(new_nets)} of them new, in {time.time() - started:.0f} s")
    say(f"spares: {' '.join(used_spares)}")
    if failures:
        sys.exit(f"metal_spares: {len(failures)} endpoints of the patched layout differ or are not proved")


if __name__ == "__main__":
    main()
