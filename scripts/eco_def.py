#!/usr/bin/env python3
"""DEF steps of a metal-only ECO: hold every unchanged net, splice the routed changes back."""

import argparse
import re
import sys


class Failed(Exception):
    pass


def split_def(text):
    """The DEF around its NETS section, and the NETS entries by name."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        raise Failed("no NETS section")
    entries = {}
    order = []
    for entry in re.findall(r"^ *- .*?;\n", match.group(2), re.S | re.M):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(match.group(1)):
        raise Failed(f"NETS declares {match.group(1)} nets, {len(order)} read")
    return text[:match.start()], text[match.end():], order, entries


def routing(entry):
    """The entry's routing statements after its first + ROUTED, or ''."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) (.*);\s*$", entry, re.S)
    return match.group(2) if match else ""


def header(entry):
    text = re.split(r"\+ (?:ROUTED|FIXED|COVER) ", entry)[0]
    return text.rstrip().rstrip(";").rstrip()


def layer_widths(lef_path):
    widths = {}
    layer = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"]:
            layer = None
    return widths


def rule_widths(text):
    """{rule: {layer: width in DEF units}} from the NONDEFAULTRULES section."""
    rules = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if match:
        for entry in re.findall(r"- (\S+)(.*?);", match.group(1), re.S):
            rules[entry[0]] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", entry[1])}
    return rules


def special_routing(text, widths, rule):
    """Regular routing statements as special wiring: paths keep their width and end
    extensions, vias stay, and patches become net-level rectangles."""
    paths = []
    rects = []
    for statement in re.split(r"\bNEW\b", text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        while tokens and tokens[0] in ("TAPER", "TAPERRULE"):
            if tokens.pop(0) == "TAPERRULE":
                tokens.pop(0)
            taper = True
        width = widths[layer] if taper or layer not in rule else rule[layer]
        points = []
        vias = []
        last = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if last is None and "*" in values:
                    raise Failed(f"relative point first in: {statement.strip()}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else width // 2
                last = (x, y)
                points.append((x, y, ext))
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                index = close + 1
                # The reader takes a special rectangle only with one even side, so a patch
                # with two odd sides is held one grid step (5 nm) wider. It is only an obstacle
                # here and is never written back.
                if (dx2 - dx1) % 2 and (dy2 - dy1) % 2:
                    dx2 += 5
                rects.append(f"+ RECT {layer} ( {last[0] + dx1} {last[1] + dy1} ) ( {last[0] + dx2} {last[1] + dy2} )")
            elif token == ";":
                index += 1
            else:
                vias.append((last, token))
                index += 1
        if len(points) > 1:
            path = " ".join(f"( {x} {y} {ext} )" for x, y, ext in points)
            paths.append(f"{layer} {width} {path}")
        for point, via in vias:
            paths.append(f"{layer} 0 ( {point[0]} {point[1]} ) {via}")
    lines = []
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines.extend("      NEW " + path for path in paths[1:])
    lines.extend("      " + rect for rect in rects)
    return lines


def hold(args):
    text = open(args.def_file).read()
    before, after, order, entries = split_def(text)
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    missing = [name for name in changed if name not in entries]
    if missing:
        raise Failed(f"changed nets not in the DEF: {' '.join(missing)}")
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = {layer: int(round(width * dbu)) for layer, width in layer_widths(args.lef).items()}
    rules = rule_widths(text)

    held = []
    for name in order:
        if name in changed:
            continue
        entry = entries[name]
        wiring = routing(entry)
        if not wiring:
            continue
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = rules[rule_name.group(1)] if rule_name else {}
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header(entry))
        held.append("\n".join([head] + special_routing(wiring, widths, rule)) + " ;\n")

    # A changed net keeps its wires where it only gained pins, and the router may rebuild it,
    # so none of them may have wires or vias above the layer that the ECO keeps to.
    layers = list(layer_widths(args.lef))
    above = layers[layers.index(args.top_layer) + 1:]
    for name in changed:
        for statement in re.split(r"\bNEW\b|\+ ROUTED", routing(entries[name])):
            words = statement.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            via = any(not re.fullmatch(r"-?\d+|\*|RECT|TAPER|TAPERRULE|;", word) for word in words[1:])
            if words[0] in above or (words[0] == args.top_layer and via):
                raise Failed(f"changed net {name} has wiring above {args.top_layer}: {statement.strip()}")
    nets = "".join(entries[name] for name in changed)
    body = before + f"NETS {len(changed)} ;\n" + nets + "END NETS\n" + after
    match = re.search(r"^SPECIALNETS (\d+) ;\n", body, re.M)
    if not match:
        raise Failed("no SPECIALNETS section")
    count = int(match.group(1)) + len(held)
    body = body[:match.start()] + f"SPECIALNETS {count} ;\n" + "".join(held) + body[match.end():]
    open(args.out, "w").write(body)
    print(f"eco def: {len(held)} nets held as special wiring, {len(changed)} left to route")


def splice(args):
    text = open(args.def_file).read()
    before, after, order, entries = split_def(text)
    routed = split_def(open(args.routed).read())[3]
    changed = [line.strip() for line in open(args.changed) if line.strip()]
    for name in changed:
        if name not in routed or not routing(routed[name]):
            raise Failed(f"{name} was not routed")
        entries[name] = routed[name]
    body = before + f"NETS {len(order)} ;\n" + "".join(entries[name] for name in order) + "END NETS\n" + after
    open(args.out, "w").write(body)
    print(f"eco def: {len(changed)} routed nets spliced into {args.out}")


def compare(args):
    base = split_def(open(args.base).read())[3]
    new = split_def(open(args.new).read())[3]
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    moved = [name for name in base if name not in changed and name in new and routing(base[name]) != routing(new[name])]
    lost = [name for name in base if name not in new]
    added = [name for name in new if name not in base]
    print(f"eco def: {len(changed)} changed nets ({len(added)} new), {len(moved)} other nets rerouted, {len(lost)} nets removed")
    for name in moved[:20]:
        print(f"  rerouted: {name}")
    stray = [name for name in added if name not in changed]
    if lost or stray:
        raise Failed(f"nets removed: {' '.join(lost) or 'none'}; nets added beyond the changed ones: {' '.join(stray) or 'none'}")
    if moved and not args.allow_moved:
        raise Failed(f"{len(moved)} unchanged nets have other wiring")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every unchanged net as special wiring, the changed ones unrouted")
    command.add_argument("def_file")
    command.add_argument("--changed", required=True)
    command.add_argument("--lef", required=True, help="technology LEF, for the layers' order and default widths")
    command.add_argument("--top-layer", required=True, help="highest layer that the changed nets may use")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="the changed nets' new wiring into the edited DEF")
    command.add_argument("def_file")
    command.add_argument("--routed", required=True)
    command.add_argument("--changed", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="count unchanged nets whose wiring differs")
    command.add_argument("base")
    command.add_argument("new")
    command.add_argument("--changed", required=True)
    command.add_argument("--allow-moved", action="store_true")
    args = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "compare": compare}[args.command](args)
    except (Failed, OSError, KeyError, ValueError, IndexError) as error:
        print(f"eco def: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
