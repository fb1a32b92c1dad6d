#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
ROUTING_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SIGNAL_TOP = "met4"
SCAN_FLOP = "sky130_fd_sc_hd__sdf*"
LOCKUP_LATCH = "sky130_fd_sc_hd__dlxtn_*"
REGISTER = "sky130_fd_sc_hd__*df*"
# A spare cluster must stand this near (um) the register centre of each anchor pattern
ANCHOR_REACH = 100.0
# Buffers and inverters, input A
BUFFER_MASTER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")

# Tcl prints every setting as JSON, so that the checks see exactly what the flow sees.
DUMP_SETTINGS = r"""
source [lindex $argv 0]
proc quote {text} {
    return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}
set pairs {}
foreach name [lsort [info vars {[A-Z]*}]] {
    if {[array exists $name]} continue
    lappend pairs "[quote $name]: [quote [set $name]]"
}
puts "{[join $pairs {, }]}"
"""


class Failed(Exception):
    pass


def load_settings(path):
    run = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=DUMP_SETTINGS, capture_output=True, text=True, timeout=60)
    if run.returncode != 0:
        raise Failed(f"cannot read {path}: {run.stderr.strip()}")
    return json.loads(run.stdout)


def tcl_list(text):
    """Split a Tcl list of plain words and braced groups."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, width, height in re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def lef_pins(paths):
    """Class, input pins and output pins of every LEF macro."""
    classes, inputs, outputs = {}, {}, {}
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                inputs[macro], outputs[macro] = set(), set()
            elif words[0] == "CLASS" and macro and pin is None:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "INPUT":
                inputs[macro].add(pin)
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and words[1] == macro:
                macro = pin = None
    return classes, inputs, outputs


def statements(section):
    """The ';'-ended statements of a DEF section, as token lists."""
    tokens = section.replace("(", " ( ").replace(")", " ) ").split()
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def points(tokens):
    """Coordinates of the '( x y )' groups in order, with '*' taken from the point before."""
    result, last = [], (0, 0)
    for at, token in enumerate(tokens):
        if token == "(" and at + 2 < len(tokens):
            x = last[0] if tokens[at + 1] == "*" else int(tokens[at + 1])
            y = last[1] if tokens[at + 2] == "*" else int(tokens[at + 2])
            last = (x, y)
            result.append(last)
    return result


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def placement(statement, sizes, dbu):
    """Box and orientation of a placed component, or None if it is not placed."""
    placed = [at for at, token in enumerate(statement) if token in ("PLACED", "FIXED", "FIRM")]
    if not placed:
        return None
    at = placed[0]
    x, y = int(statement[at + 2]), int(statement[at + 3])
    orient = statement[at + 5]
    width, height = sizes[statement[2]]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu)), orient


def placed_boxes(text, sizes, dbu):
    boxes = {}
    for statement in statements(section(text, "COMPONENTS")):
        if statement[0] == "-" and statement[2] in sizes:
            placed = placement(statement, sizes, dbu)
            if placed:
                boxes[statement[1]] = placed[0]
    return boxes


def core_box(text, sizes, dbu):
    """Bounding box of the rows."""
    row_boxes = []
    for site, x, y, count, step in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        height = round(sizes[site][1] * dbu)
        row_boxes.append((int(x), int(y), int(x) + int(count) * int(step), int(y) + height))
    if not row_boxes:
        raise Failed("the DEF has no rows")
    return (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))


def keepout_boxes(settings, dbu):
    """The keep-out, and the fence that nothing may enter: the keep-out grown by its halo."""
    keepout = tuple(round(float(value) * dbu) for value in tcl_list(settings["KEEPOUT"]))
    halo = round(float(settings["KEEPOUT_HALO"]) * dbu)
    return keepout, (keepout[0], keepout[1], keepout[2] + halo, keepout[3] + halo)


def wire_boxes(tokens):
    """(layer, box) of every wire, rectangle and via point in a NETS or SPECIALNETS statement."""
    boxes = []
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and at + 1 < len(tokens) and tokens[at + 1] in LAYER_ORDER:
            layer = tokens[at + 1]
            width = 0
            if at + 2 < len(tokens) and tokens[at + 2].isdigit():
                width = int(tokens[at + 2])
            end = at + 2
            while end < len(tokens) and tokens[end] not in ("NEW", "+"):
                end += 1
            corners = points(tokens[at:end])
            for first, second in zip(corners, corners[1:] or corners):
                half = width // 2
                boxes.append((layer, (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                      max(first[0], second[0]) + half, max(first[1], second[1]) + half)))
            at = end
        elif token == "RECT" and at + 1 < len(tokens) and tokens[at + 1] in LAYER_ORDER:
            corners = points(tokens[at:at + 10])
            boxes.append((tokens[at + 1], (corners[0][0], corners[0][1], corners[1][0], corners[1][1])))
            at += 2
        else:
            at += 1
    return boxes


def connections(text):
    """Instance masters, the members of each net, and the net on each instance pin."""
    masters = {}
    for statement in statements(section(text, "COMPONENTS")):
        if statement[0] == "-":
            masters[statement[1]] = statement[2]
    members = {}
    net_of = {}
    for statement in statements(section(text, "NETS")):
        if statement[0] != "-":
            continue
        name = statement[1]
        pins = []
        at = 2
        while at < len(statement) and statement[at] == "(":
            if at + 3 >= len(statement) or statement[at + 3] != ")":
                raise Failed(f"cannot read the connections of net {name}")
            pins.append((statement[at + 1], statement[at + 2]))
            net_of[statement[at + 1], statement[at + 2]] = name
            at += 4
        members[name] = pins
    if not masters or not members:
        raise Failed("the DEF has no components or no nets")
    return masters, members, net_of


def check_chains(text, settings, netlist, outputs, spare_flops):
    """Trace every scan chain from its scan_in port to its scan_out port."""
    problems = []
    masters, members, net_of = netlist
    drivers = {}
    for net, pins in members.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs[masters[inst]]:
                drivers[net] = (inst, pin)
    roots = {tuple(tcl_list(settings["CLOCK_ROOT"])): "core", tuple(tcl_list(settings["REGISTER_CLOCK_ROOT"])): "register"}
    gate_pattern = settings["CLOCK_GATE_PATTERN"]

    def clock_tree(inst, pin):
        """core or register, by walking back through buffers, inverters and clock gates"""
        net = net_of.get((inst, pin))
        for _ in range(32):
            if net not in drivers:
                return None
            inst, pin = drivers[net]
            if (inst.replace("\\", ""), pin) in roots:
                return roots[inst.replace("\\", ""), pin]
            if BUFFER_MASTER.match(masters[inst]):
                net = net_of.get((inst, "A"))
            elif fnmatch.fnmatchcase(masters[inst], gate_pattern):
                net = net_of.get((inst, "CLK"))
            else:
                return None
        return None

    def chain_loads(net):
        """Scan inputs, lockup latches and scan_out ports fed by a net, through buffers and inverters"""
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in members[net]:
                if inst == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(pin)
                    continue
                master = masters[inst]
                if pin == "SCD" and fnmatch.fnmatchcase(master, SCAN_FLOP):
                    found.append(inst)
                elif pin == "D" and fnmatch.fnmatchcase(master, LOCKUP_LATCH):
                    found.append(inst)
                elif pin == "A" and BUFFER_MASTER.match(master):
                    pending.extend(net_of.get((inst, output)) for output in outputs[master])
        return found

    # Ports give the chain count
    ports = set(re.findall(r"^\s*- (scan_(?:in|out)\[\d+\])", section(text, "PINS"), re.M))
    count = len([port for port in ports if port.startswith("scan_in[")])
    expected = int(settings["SCAN_CHAINS"])
    if ports != {f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(count)}:
        problems.append(f"scan ports do not pair up as scan_in[c] and scan_out[c]: {' '.join(sorted(ports))}")
    if count != expected:
        problems.append(f"{count} scan chains, {expected} required")

    # Trace
    owner = {}
    chains = []
    for chain in range(count):
        elements = []
        last = f"scan_in[{chain}]"
        loads = chain_loads(last if last in members else None)
        while True:
            if len(loads) != 1:
                listed = f" ({' '.join(loads[:3])})" if loads else ""
                problems.append(f"chain {chain} cannot be traced past {last}, which feeds {len(loads)} chain loads{listed}")
                break
            load = loads[0]
            if load.startswith("scan_out["):
                if load != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {load}")
                break
            if load in owner:
                problems.append(f"{load} is reached twice, from chain {owner[load]} and chain {chain}")
                break
            owner[load] = chain
            elements.append(load)
            last = load
            loads = chain_loads(net_of.get((load, "Q")))
        chains.append(elements)

    # Clock trees and lockup latches
    lengths = []
    for chain, elements in enumerate(chains):
        flops = [inst for inst in elements if fnmatch.fnmatchcase(masters[inst], SCAN_FLOP)]
        latches = len(elements) - len(flops)
        lengths.append(len(flops))
        print(f"scan chain {chain}: {len(flops)} flops, {latches} lockup latch{'' if latches == 1 else 'es'}")
        trees = {}
        for inst in elements:
            trees[inst] = clock_tree(inst, "CLK" if inst in flops else "GATE_N")
            if trees[inst] is None:
                problems.append(f"the clock of {inst} on chain {chain} leads to neither clock root")
        if not flops or None in trees.values():
            continue
        for end in (flops[0], flops[-1]):
            if trees[end] != "core":
                problems.append(f"chain {chain} starts or ends on {end}, on the {trees[end]} tree")
        previous = latch = None
        for inst in elements:
            if inst not in flops:
                if previous is None or latch is not None:
                    problems.append(f"lockup latch {inst} on chain {chain} does not follow a flop")
                elif trees[inst] != trees[previous]:
                    problems.append(f"lockup latch {inst} is on the {trees[inst]} tree, its feeding flop {previous} on the {trees[previous]} tree")
                latch = inst
                continue
            if previous is not None and trees[inst] != trees[previous] and latch is None:
                problems.append(f"chain {chain} passes from the {trees[previous]} tree to the {trees[inst]} tree with no lockup latch, between {previous} and {inst}")
            if previous is not None and trees[inst] == trees[previous] and latch is not None:
                problems.append(f"lockup latch {latch} on chain {chain} stands between two flops of the {trees[inst]} tree")
            previous, latch = inst, None
        if latch is not None:
            problems.append(f"chain {chain} ends on lockup latch {latch}")

    # Coverage and balance. Spare flops stay off the chains until an ECO takes them.
    missing = [inst for inst, master in masters.items()
               if fnmatch.fnmatchcase(master, SCAN_FLOP) and inst not in owner and inst not in spare_flops]
    if missing:
        problems.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths {' '.join(map(str, lengths))} differ by more than one flop")
    return problems


def spare_plan(settings):
    """Planned master and count of each spare kind."""
    mix = tcl_list(settings["SPARE_MIX"])
    return {kind: (master, int(count)) for kind, master, count in zip(mix[0::3], mix[1::3], mix[2::3])}


def spare_clusters(settings, masters):
    """Members of each spare cluster by tag, each with its kind, 'tie', or None when unplanned."""
    plan = spare_plan(settings)
    member = re.compile(rf"({re.escape(settings['SPARE_PREFIX'])}_\d{{2,}})_(.+)$")
    clusters = {}
    for name in masters:
        found = member.match(name)
        if not found:
            continue
        numbered = re.fullmatch(r"(.+)_([1-9]\d*)", found.group(2))
        if found.group(2) == "tie":
            role = "tie"
        elif numbered and numbered.group(1) in plan and int(numbered.group(2)) <= plan[numbered.group(1)][1]:
            role = numbered.group(1)
        else:
            role = None
        clusters.setdefault(found.group(1), {})[name] = role
    return clusters


def cluster_centres(clusters, boxes):
    """Mean of the cell centres of each cluster."""
    centres = {}
    for tag, cells in clusters.items():
        placed = [centre(boxes[name]) for name in cells if name in boxes]
        if placed:
            centres[tag] = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))
    return centres


def register_centres(masters, boxes, clusters):
    """Centre of every placed register that is no spare."""
    spares = {name for cells in clusters.values() for name in cells}
    return {name: centre(boxes[name]) for name, master in masters.items()
            if fnmatch.fnmatchcase(master, REGISTER) and name in boxes and name not in spares}


def farthest_register(places, centres):
    """Distance, name and nearest cluster of the register farthest from every cluster."""
    worst = (0.0, None, None)
    for name, place in places.items():
        distance, tag = min((manhattan(place, spot), tag) for tag, spot in centres.items())
        worst = max(worst, (distance, name, tag), key=lambda item: item[0])
    return worst


def check_spares(settings, netlist, boxes, classes, inputs, outputs, dbu):
    """Hold the spare clusters to the plan, and return the problems and the spare flops."""
    problems = []
    masters, members, net_of = netlist
    plan = spare_plan(settings)
    prefix = settings["SPARE_PREFIX"]
    tie_master = settings["SPARE_TIE"]
    clusters = spare_clusters(settings, masters)
    tags = sorted(clusters, key=lambda tag: int(tag.rsplit("_", 1)[1]))
    if tags != [f"{prefix}_{index:02d}" for index in range(len(tags))]:
        problems.append(f"spare cluster tags do not run from {prefix}_00 without a gap: {' '.join(tags[:8])}")

    # Contents and tie nets
    by_kind = dict.fromkeys(plan, 0)
    ties = 0
    spares = set()
    unwired, stray, driven = [], [], []
    for tag in tags:
        cells = clusters[tag]
        counts = dict.fromkeys(plan, 0)
        for name, role in sorted(cells.items()):
            if role is None:
                problems.append(f"{name} ({masters[name]}) is not a planned cell of spare cluster {tag}")
            elif role == "tie":
                ties += 1
                if masters[name] != tie_master:
                    problems.append(f"spare tie {name} is a {masters[name]}, planned {tie_master}")
            else:
                counts[role] += 1
                spares.add(name)
                if masters[name] != plan[role][0]:
                    problems.append(f"spare {name} is a {masters[name]}, planned {plan[role][0]}")
                driven.extend((name, pin, net_of[name, pin]) for pin in sorted(outputs.get(masters[name], ())) if (name, pin) in net_of)
        for kind, (master, count) in plan.items():
            by_kind[kind] += counts[kind]
            if counts[kind] != count:
                problems.append(f"spare cluster {tag} holds {counts[kind]} {kind}, planned {count}")
        tie = f"{tag}_tie"
        if tie not in cells:
            problems.append(f"spare cluster {tag} has no tie cell {tie}")
        net = f"{tag}_low"
        if net not in members:
            problems.append(f"spare cluster {tag} has no tie net {net}")
            continue
        wanted = {(tie, "LO")}
        wanted.update((name, pin) for name in cells if name in spares for pin in inputs.get(masters[name], ()))
        on_net = set(members[net])
        unwired.extend(sorted(wanted - on_net))
        stray.extend((inst, pin, net) for inst, pin in sorted(on_net - wanted))
    if unwired:
        inst, pin = unwired[0]
        where = f" (on {net_of[inst, pin]})" if (inst, pin) in net_of else ""
        problems.append(f"{len(unwired)} pins are missing from their cluster's tie net, such as {inst} {pin}{where}")
    if stray:
        problems.append(f"{len(stray)} pins that are no spare input are on tie nets, such as {stray[0][0]} {stray[0][1]} on {stray[0][2]}")
    if driven:
        problems.append(f"{len(driven)} spare outputs are connected, such as {driven[0][0]} {driven[0][1]} on {driven[0][2]}")

    # Share of the other placed CORE cells, taps and fill left out as in flow/spares.tcl
    clustered = {name for cells in clusters.values() for name in cells}
    others = sum(1 for name, master in masters.items()
                 if classes.get(master) == "CORE" and name in boxes and name not in clustered)
    share = (len(spares) + ties) / others if others else 0.0
    if share < float(settings["SPARE_SHARE"]):
        problems.append(f"spare cells and ties are {100 * share:.2f}% of {others:,} cells, "
                        f"planned at least {100 * float(settings['SPARE_SHARE']):g}%")

    # Reach from the registers
    centres = cluster_centres(clusters, boxes)
    places = register_centres(masters, boxes, clusters)
    limit = float(settings["SPARE_MAX_DISTANCE"])
    worst = farthest_register(places, centres) if centres else (0.0, None, None)
    if centres:
        beyond = [name for name, place in places.items() if min(manhattan(place, spot) for spot in centres.values()) > limit * dbu]
        if beyond:
            problems.append(f"{len(beyond)} registers lie over {limit:g} um from every spare cluster, the farthest "
                            f"{worst[1]} at {worst[0] / dbu:.0f} um from {worst[2]}")
    else:
        problems.append("no spare cluster is placed")

    # Anchored clusters
    for pattern in tcl_list(settings["SPARE_ANCHORS"]):
        # Tcl escapes a bracket with a backslash and fnmatch with a one-character set
        glob = re.sub(r"\\(.)", r"[\1]", pattern)
        matched = [place for name, place in places.items() if fnmatch.fnmatchcase(name.replace("\\", ""), glob)]
        if not matched:
            problems.append(f"no register matches spare anchor {pattern}")
            continue
        middle = (sum(x for x, _ in matched) / len(matched), sum(y for _, y in matched) / len(matched))
        distance, tag = min((manhattan(middle, spot), tag) for tag, spot in centres.items()) if centres else (float("inf"), None)
        if distance > ANCHOR_REACH * dbu:
            problems.append(f"no spare cluster within {ANCHOR_REACH:g} um of the {len(matched)} registers of {pattern}, "
                            f"the nearest {tag} at {distance / dbu:.0f} um")

    kinds = ", ".join(f"{kind} {count}" for kind, count in by_kind.items())
    reach = f"farthest register {worst[0] / dbu:.0f} um from a cluster ({worst[1]})" if worst[1] else "no register reached"
    print(f"spares: {len(tags)} clusters, {len(spares)} spare cells and {ties} ties ({100 * share:.2f}% of {others:,} cells); "
          f"by kind: {kinds}; {reach}")
    flops = {name for name in spares if fnmatch.fnmatchcase(masters[name], SCAN_FLOP)}
    return problems, flops


def check(def_path, settings_path, channels):
    settings = load_settings(settings_path)
    problems = []
    text = Path(def_path).read_text(errors="replace")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = points(re.search(r"DIEAREA(.*?);", text).group(1).replace("(", " ( ").replace(")", " ) ").split())
    die = (die[0][0], die[0][1], die[1][0], die[1][1])
    keepout, fence = keepout_boxes(settings, dbu)

    lefs = [settings["TECH_LEF"], settings["SC_LEF"], *tcl_list(settings["ADDITIONAL_LEFS"])]
    sizes = lef_sizes(lefs)
    core = core_box(text, sizes, dbu)

    # Cells
    srams = tcl_list(settings["SRAM_MASTERS"])
    plan = [tcl_list(entry) for entry in tcl_list(settings["MACRO_PLAN"])]
    cell_area = macro_area = 0.0
    macros = {}
    boxes = {}
    plain_flops = []
    unplaced = []
    exclude = settings["SCAN_EXCLUDE_PATTERN"]
    for statement in statements(section(text, "COMPONENTS")):
        if statement[0] != "-":
            continue
        name, master = statement[1], statement[2]
        if master not in sizes:
            problems.append(f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master in srams:
            macro_area += width * height
        else:
            cell_area += width * height
        placed = placement(statement, sizes, dbu)
        if not placed:
            unplaced.append(name)
            continue
        box, orient = placed
        boxes[name] = box
        if master in srams:
            macros[name] = orient
        if overlaps(box, fence):
            problems.append(f"{name} ({master}) lies in the keep-out or its halo")
        if re.match(r"sky130_fd_sc_hd__df", master) and not fnmatch.fnmatchcase(name.replace("\\", ""), exclude):
            plain_flops.append(name)

    if unplaced:
        problems.append(f"{len(unplaced)} cells are not placed, such as {unplaced[0]}")

    # Utilization over the core less the keep-out
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    clipped = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    keep_area = max(0, clipped[2] - clipped[0]) * max(0, clipped[3] - clipped[1]) / dbu ** 2
    utilization = 100.0 * (cell_area + macro_area) / (core_area - keep_area)
    low, high = (float(value) for value in tcl_list(settings["UTILIZATION_RANGE"]))
    print(f"utilization {utilization:.1f}% of {core_area - keep_area:.0f} um2 (core less keep-out), "
          f"{100.0 * (cell_area + macro_area) / core_area:.1f}% of the whole core")
    if not low <= utilization <= high:
        problems.append(f"utilization {utilization:.1f}% outside {low:g} to {high:g}%")

    # Outline: the core size once it is frozen
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    frozen = [float(value) for value in tcl_list(settings["CORE_SIZE"])]
    if frozen:
        print(f"core {core_width:.2f} x {core_height:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
        if abs(core_width - frozen[0]) > 0.005 or abs(core_height - frozen[1]) > 0.005:
            problems.append(f"core {core_width:.2f} x {core_height:.2f} um, frozen at {frozen[0]:.2f} x {frozen[1]:.2f} um")
    else:
        print(f"core {core_width:.2f} x {core_height:.2f} um, outline not frozen")

    # Macros: each in its slot, and each slot filled once
    filled = [[] for _ in plan]
    for name, orient in sorted(macros.items()):
        plain = name.replace("\\", "")
        slots = [index for index, entry in enumerate(plan) if re.search(entry[0], plain)]
        if not slots:
            problems.append(f"{name} has no planned slot")
            continue
        filled[slots[0]].append(name)
        if orient != plan[slots[0]][3]:
            problems.append(f"{name} is {orient}, planned {plan[slots[0]][3]}")
    for entry, names in zip(plan, filled):
        if len(names) != 1:
            problems.append(f"the slot in {entry[1]} row {entry[2]} ({entry[0]}) holds {len(names)} SRAMs")
    # Six filter-bank SRAMs and one dechirp buffer per channel, unless the settings give the
    # dechirp buffers' count
    dechirp = int(settings.get("DECHIRP_SRAM_COUNT", channels))
    expected = 6 + dechirp
    if len(macros) != expected:
        problems.append(f"{len(macros)} SRAMs placed, {expected} planned at {channels} channels")

    # Keep-out: blockages in place, no wire or grid shape inside
    blockages = list(statements(section(text, "BLOCKAGES")))
    hard = [points(item) for item in blockages if "PLACEMENT" in item and "SOFT" not in item and "+" not in item[item.index("PLACEMENT") + 1:item.index("PLACEMENT") + 2]]
    if not any(covers((box[0][0], box[0][1], box[1][0], box[1][1]), fence) for box in hard if len(box) == 2):
        problems.append("no hard placement blockage covers the keep-out and its halo")
    for layer in ROUTING_LAYERS:
        shapes = [points(item) for item in blockages if "LAYER" in item and item[item.index("LAYER") + 1] == layer]
        if not any(covers((box[0][0], box[0][1], box[1][0], box[1][1]), fence) for box in shapes if len(box) == 2):
            problems.append(f"no routing blockage on {layer} covers the keep-out and its halo")
    for kind in ("SPECIALNETS", "NETS"):
        for statement in statements(section(text, kind)):
            if statement[0] != "-":
                continue
            for layer, box in wire_boxes(statement):
                if overlaps(box, fence):
                    problems.append(f"{kind.lower()} {statement[1]} has a {layer} shape in the keep-out or its halo")
                    break
                if kind == "NETS" and LAYER_ORDER.index(layer) > LAYER_ORDER.index(SIGNAL_TOP):
                    problems.append(f"net {statement[1]} is routed on {layer}, above {SIGNAL_TOP}")
                    break

    # Pins by edge
    edges = dict(zip(*[iter(tcl_list(settings["PIN_EDGES"]))] * 2))
    edges = {edge: tcl_list(patterns) for edge, patterns in edges.items()}
    supply_edges = tcl_list(settings["SUPPLY_PIN_EDGES"])
    for statement in statements(section(text, "PINS")):
        if statement[0] != "-":
            continue
        name = statement[1]
        use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
        places = [at for at, token in enumerate(statement) if token in ("PLACED", "FIXED", "COVER")]
        rects = [at for at, token in enumerate(statement) if token == "LAYER"]
        if not places:
            problems.append(f"pin {name} is not placed")
            continue
        for at in places:
            x, y = int(statement[at + 2]), int(statement[at + 3])
            side = {x <= die[0]: "west", x >= die[2]: "east", y <= die[1]: "south", y >= die[3]: "north"}.get(True)
            if side is None and rects:
                offsets = points(statement[rects[0]:rects[0] + 12])
                reach = max(abs(value) for point in offsets for value in point)
                side = ("west" if x - reach <= die[0] else "east" if x + reach >= die[2]
                        else "south" if y - reach <= die[1] else "north" if y + reach >= die[3] else None)
            if use in ("POWER", "GROUND"):
                if side not in supply_edges:
                    problems.append(f"supply pin {name} is on the {side} edge")
                continue
            planned = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
            if not planned:
                problems.append(f"pin {name} has no planned edge")
            elif side != planned[0]:
                problems.append(f"pin {name} is on the {side} edge, planned {planned[0]}")
            if overlaps((x - 1, y - 1, x + 1, y + 1), fence):
                problems.append(f"pin {name} lies in the keep-out or its halo")

    # Routing layers in the settings
    for key in ("MAX_ROUTING_LAYER", "MAX_CLK_ROUTING_LAYER"):
        if LAYER_ORDER.index(settings[key]) > LAYER_ORDER.index(SIGNAL_TOP):
            problems.append(f"{key} is {settings[key]}, above {SIGNAL_TOP}")

    # Spares
    classes, inputs, outputs = lef_pins(lefs)
    netlist = connections(text)
    spare_problems, spare_flops = check_spares(settings, netlist, boxes, classes, inputs, outputs, dbu)
    problems.extend(spare_problems)

    # Scan: every flop but the clock-mux synchronizers is a scan flop
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops are not scan flops, such as {plain_flops[0]}")
    problems.extend(check_chains(text, settings, netlist, outputs, spare_flops))

    return problems


def edit(text, kind, name, change):
    """Apply change to the statement of one net or component, within its own section."""
    span = re.search(rf"^{kind} \d+ ;\n.*?^END {kind}$", text, re.S | re.M)
    found = re.compile(rf"^ *- {re.escape(name)} .*?;\n", re.S | re.M).search(text, span.start(), span.end())
    if not found:
        raise Failed(f"cannot find {name} in {kind}")
    return text[:found.start()] + change(found.group(0)) + text[found.end():]


def recount(text, kind, change):
    return re.sub(rf"^{kind} (\d+) ;", lambda match: f"{kind} {int(match.group(1)) + change} ;", text, count=1, flags=re.M)


def plant_keepout_cell(def_path, out_path, settings_path):
    """Copy the DEF with one standard cell moved into the keep-out."""
    settings = load_settings(settings_path)
    text = Path(def_path).read_text(errors="replace")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    keepout = [round(float(value) * dbu) for value in tcl_list(settings["KEEPOUT"])]
    target = f"( {(keepout[0] + keepout[2]) // 2} {(keepout[1] + keepout[3]) // 2} )"
    pattern = re.compile(r"^(\s*- \S+ sky130_fd_sc_hd__(?!tap)\S+ .*?\+ PLACED )\( -?\d+ -?\d+ \)", re.M)
    moved, count = pattern.subn(lambda found: found.group(1) + target, text, count=1)
    if not count:
        raise Failed("no placed standard cell to move")
    Path(out_path).write_text(moved)


def plant_lockup_bypass(def_path, out_path):
    """Copy the DEF with the first lockup latch taken out and its D net joined to its Q net's loads."""
    text = Path(def_path).read_text(errors="replace")
    masters, members, net_of = connections(text)
    latches = [inst for inst, master in masters.items() if fnmatch.fnmatchcase(master, LOCKUP_LATCH)
               and (inst, "D") in net_of and (inst, "Q") in net_of]
    if not latches:
        raise Failed("no lockup latch to bypass")
    latch = latches[0]
    loads = [f"( {inst} {pin} )" for inst, pin in members[net_of[latch, "Q"]] if inst != latch]

    def drop(pin):
        def change(statement):
            if f" ( {latch} {pin} )" not in statement:
                raise Failed(f"cannot find {latch} {pin} on its net")
            return statement.replace(f" ( {latch} {pin} )", "", 1)
        return change

    data = net_of[latch, "D"]
    text = edit(text, "NETS", data, lambda statement: drop("D")(statement).replace(f"- {data} ", f"- {data} {' '.join(loads)} ", 1))
    text = edit(text, "NETS", net_of[latch, "Q"], lambda statement: "")
    if (latch, "GATE_N") in net_of:
        text = edit(text, "NETS", net_of[latch, "GATE_N"], drop("GATE_N"))
    text = edit(text, "COMPONENTS", latch, lambda statement: "")
    for kind in ("COMPONENTS", "NETS"):
        text = recount(text, kind, -1)
    Path(out_path).write_text(text)
    print(f"bypassed {latch}: {data} now feeds {' '.join(loads)}")


def plant_spare_missing(def_path, out_path, settings_path):
    """Copy the DEF with the first spare mux2 taken out of its cluster and its tie net."""
    settings = load_settings(settings_path)
    text = Path(def_path).read_text(errors="replace")
    masters, members, net_of = connections(text)
    clusters = spare_clusters(settings, masters)
    muxes = sorted(name for cells in clusters.values() for name, role in cells.items() if role == "mux2")
    if not muxes:
        raise Failed("no spare mux2 to take out")
    cell = muxes[0]
    for net in sorted({net for (inst, _), net in net_of.items() if inst == cell}):
        text = edit(text, "NETS", net, lambda statement: re.sub(rf"\s*\( {re.escape(cell)} \S+ \)", "", statement))
    text = edit(text, "COMPONENTS", cell, lambda statement: "")
    Path(out_path).write_text(recount(text, "COMPONENTS", -1))
    print(f"took out {cell}")


def plant_spare_far(def_path, out_path, settings_path):
    """Copy the DEF with one spare cluster moved about 1,000 um, so that a register is out of its reach."""
    settings = load_settings(settings_path)
    text = Path(def_path).read_text(errors="replace")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lefs = [settings["TECH_LEF"], settings["SC_LEF"], *tcl_list(settings["ADDITIONAL_LEFS"])]
    sizes = lef_sizes(lefs)
    core = core_box(text, sizes, dbu)
    _, fence = keepout_boxes(settings, dbu)
    boxes = placed_boxes(text, sizes, dbu)
    masters, _, _ = connections(text)
    srams = tcl_list(settings["SRAM_MASTERS"])
    blocked = [fence] + [box for name, box in boxes.items() if masters[name] in srams]
    clusters = spare_clusters(settings, masters)
    centres = cluster_centres(clusters, boxes)
    places = register_centres(masters, boxes, clusters)
    limit = float(settings["SPARE_MAX_DISTANCE"]) * dbu
    if not centres or not places:
        raise Failed("no placed spare cluster or register")

    # Whole sites and rows, so that the moved cells stay on the row grid
    site, step = re.search(r"^ROW\s+\S+\s+(\S+)\s.*?STEP\s+(\d+)", text, re.M).groups()
    row = round(sizes[site][1] * dbu)
    across = round(1000 * dbu / int(step)) * int(step)
    up = round(1000 * dbu / row) * row
    moves = [(across, 0), (-across, 0), (0, up), (0, -up), (across, up), (-across, up), (across, -up), (-across, -up)]

    # The cluster nearest the farthest register first, then the others from the nearest. A
    # move must leave the cluster in the core, clear of the keep-out and the SRAMs, and some
    # register out of reach of every cluster.
    _, far, _ = farthest_register(places, centres)
    order = sorted(centres, key=lambda tag: manhattan(places[far], centres[tag]))
    for tag, (dx, dy) in itertools.product(order, moves):
        moved = {name: (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
                 for name, box in boxes.items() if name in clusters[tag]}
        if not all(covers(core, box) and not any(overlaps(box, other) for other in blocked) for box in moved.values()):
            continue
        if farthest_register(places, {**centres, **cluster_centres({tag: moved}, moved)})[0] > limit:
            break
    else:
        raise Failed("no spare cluster can be moved out of reach of a register")

    for name, box in moved.items():
        text = edit(text, "COMPONENTS", name, lambda statement: re.sub(
            r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", lambda found: f"+ {found.group(1)} ( {box[0]} {box[1]} )", statement, count=1))
    Path(out_path).write_text(text)
    print(f"moved {tag} by ( {dx / dbu:.2f} {dy / dbu:.2f} ) um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--channels", type=int, required=True, help="NUM_CHANNELS of the netlist")
    parser.add_argument("--plant-keepout-cell", metavar="OUT_DEF", help="write a copy with one cell in the keep-out, and stop")
    parser.add_argument("--plant-lockup-bypass", metavar="OUT_DEF", help="write a copy with one lockup latch bypassed, and stop")
    parser.add_argument("--plant-spare-missing", metavar="OUT_DEF", help="write a copy with one spare mux2 taken out, and stop")
    parser.add_argument("--plant-spare-far", metavar="OUT_DEF", help="write a copy with one spare cluster moved out of reach, and stop")
    args = parser.parse_args()
    try:
        if args.plant_keepout_cell:
            plant_keepout_cell(args.def_file, args.plant_keepout_cell, args.settings)
            return 0
        if args.plant_lockup_bypass:
            plant_lockup_bypass(args.def_file, args.plant_lockup_bypass)
            return 0
        if args.plant_spare_missing:
            plant_spare_missing(args.def_file, args.plant_spare_missing, args.settings)
            return 0
        if args.plant_spare_far:
            plant_spare_far(args.def_file, args.plant_spare_far, args.settings)
            return 0
        problems = check(args.def_file, args.settings, args.channels)
    except (Failed, OSError, ValueError, IndexError, AttributeError, subprocess.TimeoutExpired) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    except KeyError as error:
        print(f"check_floorplan: cannot check: {error.args[0]} not found", file=sys.stderr)
        return 2
    for problem in problems[:40]:
        print(f"FAIL {problem}")
    if len(problems) > 40:
        print(f"FAIL ... and {len(problems) - 40} more")
    print("floorplan check " + ("failed" if problems else "passed"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
