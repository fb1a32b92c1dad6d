#!/usr/bin/env python3
"""Judge the core clock's insertion delay, skew, rise/fall difference (at the sinks and at
res_clk's pin), port-register arrivals and slews from the tables that flow/clock_latency.tcl
writes, one for each mode and corner: the clock pins' slew at the typical corner, and the
largest transition on the clock nets at the slow corner."""

import argparse
import statistics
import sys
from pathlib import Path


class Failed(Exception):
    pass


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"{path}: no such table")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise Failed(f"{path}: no header line")
    words = lines[0][2:].split()
    header = dict(zip(words[0::2], words[1::2]))
    for key in ("mode", "corner", "clock", "sinks", "sram_pins", "stages"):
        if key not in header:
            raise Failed(f"{path}: the header lacks {key}")
    sinks = []
    stages = []
    forwarded = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 10:
            raise Failed(f"{path}:{number}: expected 10 fields, found {len(fields)}")
        kind, group, pin, _, _, early, late, fall_early, fall_late, slew = fields
        if kind == "stage":
            # A tree cell's input: only its slew is judged. The root's inputs carry the
            # other mode's clock too, which has no edge of this one.
            stages.append({"kind": kind, "pin": pin, "slew": float(slew)})
            continue
        if "-" in (early, late, fall_early, fall_late):
            raise Failed(f"{path}:{number}: {pin} lacks an edge of {header['clock']}")
        entry = {"kind": kind, "group": group, "pin": pin, "early": float(early), "late": float(late),
                 "fall": float(fall_late), "slew": float(slew)}
        if kind == "forwarded":
            forwarded.append(entry)
        elif kind in ("register", "sram", "gate"):
            sinks.append(entry)
        else:
            raise Failed(f"{path}:{number}: unknown kind {kind}")
    if len(sinks) != int(header["sinks"]) or not sinks:
        raise Failed(f"{path}: {len(sinks)} sinks read, {header['sinks']} announced")
    if len(stages) != int(header["stages"]) or not stages:
        raise Failed(f"{path}: {len(stages)} stage inputs read, {header['stages']} announced")
    srams = sum(sink["kind"] == "sram" for sink in sinks)
    if srams != int(header["sram_pins"]):
        raise Failed(f"{path}: the core clock reaches {srams} of the {header['sram_pins']} SRAM clock pins")
    if len(forwarded) != 1:
        raise Failed(f"{path}: {len(forwarded)} rows for the forwarded clock, expected one")
    if header["corner"] not in ("slow", "typical", "fast"):
        raise Failed(f"{path}: unknown corner {header['corner']}")
    return header, sinks, stages, forwarded[0]


def judge(header, sinks, stages, forwarded, args):
    """Lines of the report and the number of limits missed."""
    registers = [sink for sink in sinks if sink["kind"] == "register"]
    timed = [sink for sink in sinks if sink["kind"] in ("register", "sram")]
    latest = max(sinks, key=lambda sink: sink["late"])
    earliest = min(timed, key=lambda sink: sink["late"])
    mean = statistics.mean(sink["late"] for sink in registers)
    skew = max(sink["late"] for sink in timed) - earliest["late"]
    label = f"{header['mode']} {header['corner']}"
    lines = [f"{label}: {len(registers)} registers, {sum(s['kind'] == 'sram' for s in sinks)} SRAM pins, "
             f"{sum(s['kind'] == 'gate' for s in sinks)} clock gates, from {header['clock']}"]
    missed = 0
    if header["corner"] == "slow":
        verdict = "ok" if latest["late"] <= args.budget else "OVER"
        missed += verdict != "ok"
        lines.append(f"  insertion delay {latest['late']:.3f} ns at {latest['pin']} ({verdict}, budget {args.budget:.3f})")
    verdict = "ok" if skew <= args.skew else "OVER"
    missed += verdict != "ok"
    lines.append(f"  skew {skew:.3f} ns, {earliest['late']:.3f} at {earliest['pin']} ({verdict}, limit {args.skew:.3f})")
    # The falling edge must track the rising one, or the pulses at the sinks shrink.
    worst = max(timed, key=lambda sink: abs(sink["fall"] - sink["late"]))
    difference = worst["fall"] - worst["late"]
    verdict = "ok" if abs(difference) <= args.rise_fall else "OVER"
    missed += verdict != "ok"
    lines.append(f"  fall less rise {difference:+.3f} ns at {worst['pin']}, {latest['fall'] - latest['late']:+.3f} "
                 f"at the latest sink ({verdict}, limit {args.rise_fall:.3f})")
    if header["corner"] == "typical":
        # Sign-off's sharp-edge limit on the clock pins of registers, latches and SRAMs, read at
        # the typical corner. A clock gate's input is a stage of the tree, held to the
        # transition limit with the other stages.
        clock_pins = [sink for sink in sinks if sink["kind"] in ("register", "sram")]
        worst = max(clock_pins, key=lambda sink: sink["slew"])
        if args.pin_slew is None:
            lines.append(f"  clock-pin slew {worst['slew'] * 1000:.1f} ps at {worst['pin']} (not judged here)")
        else:
            over = sum(sink["slew"] > args.pin_slew for sink in clock_pins)
            verdict = "ok" if not over else "OVER"
            missed += verdict != "ok"
            lines.append(f"  clock-pin slew {worst['slew'] * 1000:.1f} ps at {worst['pin']}, {over} of {len(clock_pins)} "
                         f"pins over ({verdict}, limit {args.pin_slew * 1000:.1f})")
    if header["corner"] == "slow":
        # The SDC's transition limit, on every pin of the clock nets
        pins = sinks + stages
        worst = max(pins, key=lambda pin: pin["slew"])
        worst_stage = max(stages, key=lambda pin: pin["slew"])
        stage_text = f"at a tree cell's input {worst_stage['slew']:.3f} ns at {worst_stage['pin']}"
        if args.transition is None:
            lines.append(f"  largest transition {worst['slew']:.3f} ns at {worst['pin']}, {stage_text} (not judged here)")
        else:
            over = sum(pin["slew"] > args.transition for pin in pins)
            verdict = "ok" if not over else "OVER"
            missed += verdict != "ok"
            lines.append(f"  largest transition {worst['slew']:.3f} ns at {worst['pin']}, {over} of {len(pins)} pins "
                         f"over ({verdict}, limit {args.transition:.3f}); {stage_text}")
    lines.append(f"  mean register arrival {mean:.3f} ns")
    for kind in ("sram", "gate"):
        arrivals = [sink["late"] for sink in sinks if sink["kind"] == kind]
        if arrivals:
            lines.append(f"  {kind} pins {min(arrivals):.3f} to {max(arrivals):.3f} ns")
    lines.append(f"  res_clk at its pin {forwarded['early']:.3f} to {forwarded['late']:.3f} ns, "
                 f"{forwarded['late'] - mean:+.3f} ns from the mean register arrival")
    # res_clk's pulses at its pin reach the chip top's result stream registers.
    difference = forwarded["fall"] - forwarded["late"]
    verdict = "ok" if abs(difference) <= args.rise_fall else "OVER"
    missed += verdict != "ok"
    lines.append(f"  res_clk fall less rise {difference:+.3f} ns at its pin ({verdict}, limit {args.rise_fall:.3f})")
    for group in ("adc", "stream"):
        members = [sink for sink in registers if sink["group"] == group]
        if not members:
            raise Failed(f"{label}: no {group} port register among the sinks")
        far = max(members, key=lambda sink: abs(sink["late"] - mean))
        offset = far["late"] - mean
        verdict = "ok" if abs(offset) <= args.port_offset else "OVER"
        missed += verdict != "ok"
        lines.append(f"  {group} registers {min(s['late'] for s in members) - mean:+.3f} to "
                     f"{max(s['late'] for s in members) - mean:+.3f} ns from the mean, "
                     f"{len(members)} registers ({verdict}, limit {args.port_offset:.3f})")
    return lines, missed


def limit(text):
    """A limit in ns, or None for 'none'."""
    return None if text == "none" else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="tables of flow/clock_latency.tcl")
    parser.add_argument("--budget", type=float, required=True, help="insertion delay budget at the slow corner, ns")
    parser.add_argument("--skew", type=float, default=0.6, help="skew limit, ns")
    parser.add_argument("--port-offset", type=float, default=0.5, help="port registers' limit from the mean, ns")
    parser.add_argument("--rise-fall", type=float, default=0.1, help="limit on fall less rise latency at a sink and at res_clk's pin, ns")
    parser.add_argument("--pin-slew", type=limit, default=0.150,
                        help="limit on the slew at any clock pin at the typical corner, ns, or 'none' to report it only")
    parser.add_argument("--transition", type=limit, default=0.5,
                        help="limit on the transition at any pin of the clock nets at the slow corner, ns, "
                             "or 'none' to report it only")
    parser.add_argument("--report", help="file for the report")
    args = parser.parse_args()
    try:
        report = []
        missed = 0
        for path in args.tables:
            lines, count = judge(*read_table(path), args)
            report += lines
            missed += count
        corners = {read_table(path)[0]["corner"] for path in args.tables}
        if "slow" not in corners:
            raise Failed("no table of the slow corner, where the insertion delay and transitions are judged")
        if "typical" not in corners:
            raise Failed("no table of the typical corner, where the clock pins' slew is judged")
    except (Failed, ValueError, OSError) as error:
        print(f"clock latency: cannot judge: {error}", file=sys.stderr)
        return 2
    report.append(f"{'PASS' if not missed else 'FAIL'}: {missed} limits missed")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
