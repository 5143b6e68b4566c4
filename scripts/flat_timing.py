#!/usr/bin/env python3
# ==============================================================================
# flat_timing.py
# Flat timing sessions and their comparison table
# ==============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
KINDS = ("flat", "top", "part")
CHECKS = ("setup", "hold")


class Failure(Exception):
    pass


# ==============================================================================
# Sessions
# ==============================================================================

def session_name(kind, corner, mode):
    return f"{kind}_{corner}_{mode}"


def session_env(args, kind, corner, mode):
    env = dict(os.environ)
    env.pop("ALP_VIEWS", None)
    env.update({
        "FLAT_KIND": kind,
        "FLAT_CORNER": corner,
        "FLAT_MODE": mode,
        "FLAT_REPORT": os.path.join(args.out, session_name(kind, corner, mode) + ".rpt"),
        "FLAT_TOP_V": args.top_verilog,
        "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_TOP_SDC": args.top_sdc,
        "FLAT_PART_V": args.part_verilog,
        "FLAT_PART_SPEF": args.part_spef,
        "FLAT_PART_SDC": args.part_sdc,
        "FLAT_PART_LIB": os.path.join(args.part_views, f"alp_part_{corner}.lib"),
        "FLAT_COPIES": str(args.copies),
        "FLAT_UNANNOTATED": str(args.unannotated),
        "FLAT_PIN_SLEW": str(args.pin_slew),
    })
    return env


def run_session(args, kind, corner, mode):
    name = session_name(kind, corner, mode)
    log = os.path.join(args.out, name + ".log")
    report = os.path.join(args.out, name + ".rpt")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(
                ["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT],
                env=session_env(args, kind, corner, mode), stdout=stream,
                stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return name, code, time.time() - start


def last_error(log):
    if not os.path.exists(log):
        return "no log"
    errors = [line.strip() for line in open(log, errors="replace") if line.startswith("Error")]
    return errors[-1] if errors else "no error line in the log"


def run_sessions(args, sessions):
    failures = []
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = [pool.submit(run_session, args, *session) for session in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, code, elapsed = future.result()
            seconds[name] = elapsed
            print(f"{name}: exit {code}, {elapsed:.0f} s", flush=True)
            if code == "timeout":
                failures.append(f"{name}: timed out after {args.timeout} s")
            elif code != 0:
                cause = f"signal {-code}" if code < 0 else f"exit {code}"
                if code in (134, 136, 139):
                    cause += " (crash)"
                detail = last_error(os.path.join(args.out, name + ".log"))
                failures.append(f"{name}: sta {cause}: {detail}")
    return failures, seconds


# ==============================================================================
# Session reports
# ==============================================================================

LINES = [
    ("session", re.compile(r"^session (flat|top|part) (slow|fast) (func|shift)$")),
    ("design", re.compile(r"^design (\S+) cells (\d+) copies (\d+)((?: \S+)*)$")),
    ("annotation", re.compile(r"^annotation missing (\d+) partial (\d+) unloaded (\d+) limit (\d+)$")),
    ("unannotated", re.compile(r"^unannotated (\S+)$")),
    ("partial", re.compile(r"^partial (\S+)$")),
    ("check", re.compile(r"^(setup|hold)$")),
    ("group_none", re.compile(r"^group (\S+) none$")),
    ("group", re.compile(r"^group (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\d+) (\S+) (\S+)$")),
    ("untimed", re.compile(r"^untimed (\d+) of (\d+) register data pins$")),
    ("untimed_pin", re.compile(r"^untimed pin (\S+)$")),
    ("budgets", re.compile(r"^budgets (\d+)$")),
    ("reference", re.compile(r"^reference (\S+) (\S+) (\S+) early (-?\d+\.\d+) mean (-?\d+\.\d+) registers (\d+)$")),
    ("budget", re.compile(r"^budget (\S+) (-?\d+\.\d+) (\S+) pins (\d+) unloaded (\d+) untimed (\d+) "
                          r"arrival (?:none|(-?\d+\.\d+) (\S+) (\S+) margin (-?\d+\.\d+))$")),
    ("pin_slews", re.compile(r"^pin_slews limit (-?\d+\.\d+) copies (\d+)$")),
    ("pin_slew", re.compile(r"^pin_slew (\S+) pins (\d+) over (\d+) worst (-?\d+\.\d+) (\S+)$")),
    ("endpoints", re.compile(r"^endpoints (\d+) (\S+)$")),
    ("seconds", re.compile(r"^seconds read (\d+) constraints (\d+) groups (\d+) coverage (\d+) budgets (\d+) "
                           r"endpoints (\d+) total (\d+)$")),
    ("failed", re.compile(r"^failed (.*)$")),
    ("end", re.compile(r"^end$")),
]
ENDPOINT = re.compile(r"^(\S+) (-?\d+\.\d+|none) (-?\d+\.\d+|none)$")


def slack_value(text):
    return None if text == "none" else float(text)


def parse_endpoints(path, count):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    endpoints = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        match = ENDPOINT.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        endpoints[match.group(1)] = {"setup": slack_value(match.group(2)), "hold": slack_value(match.group(3))}
    if len(endpoints) != count:
        raise Failure(f"{path}: {len(endpoints)} endpoints, the report says {count}")
    return endpoints


def parse_report(path, kind, corner, mode):
    if not os.path.exists(path):
        raise Failure(f"{path}: missing")
    data = {"groups": {"setup": {}, "hold": {}}, "unannotated": [], "partial": [], "end": False}
    section = None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        for key, pattern in LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line}")
        values = match.groups()
        if key == "session":
            if values != (kind, corner, mode):
                raise Failure(f"{path}: holds session {' '.join(values)}, not {kind} {corner} {mode}")
            data["session"] = values
        elif key == "design":
            data["design"] = {"name": values[0], "cells": int(values[1]), "copies": values[3].split()}
            if len(data["design"]["copies"]) != int(values[2]):
                raise Failure(f"{path}:{number}: copy count does not match the names")
        elif key == "annotation":
            data["annotation"] = dict(zip(("missing", "partial", "unloaded", "limit"), map(int, values)))
        elif key in ("unannotated", "partial"):
            data[key].append(values[0])
        elif key == "check":
            section = values[0]
        elif key in ("group", "group_none"):
            if section is None:
                raise Failure(f"{path}:{number}: group outside a setup or hold section")
            entry = None
            if key == "group":
                entry = {"wns": float(values[1]), "tns": float(values[2]), "failing": int(values[3]),
                         "endpoint": values[4], "startpoint": values[5]}
            data["groups"][section][values[0]] = entry
        elif key == "untimed":
            data["untimed"] = {"count": int(values[0]), "registers": int(values[1]), "pins": []}
        elif key == "untimed_pin":
            if "untimed" not in data:
                raise Failure(f"{path}:{number}: untimed pin ahead of its count")
            data["untimed"]["pins"].append(values[0])
        elif key == "budgets":
            data["budgets"] = {"count": int(values[0]), "references": {}, "copies": {}}
        elif key in ("reference", "budget"):
            if "budgets" not in data:
                raise Failure(f"{path}:{number}: {key} line outside a budgets section")
            if key == "reference":
                data["budgets"]["references"][values[0]] = {"clock": values[1], "pin": values[2],
                                                            "early": float(values[3]), "mean": float(values[4]),
                                                            "registers": int(values[5])}
            else:
                entry = {"pins": int(values[3]), "unloaded": int(values[4]), "untimed": int(values[5]),
                         "arrival": None}
                if values[6] is not None:
                    entry.update({"arrival": float(values[6]), "pin": values[7], "load": values[8],
                                  "margin": float(values[9])})
                copies = data["budgets"]["copies"].setdefault((values[0], float(values[1])), {})
                copies[values[2]] = entry
        elif key == "pin_slews":
            data["pin_slews"] = {"limit": float(values[0]), "count": int(values[1]), "copies": {}}
        elif key == "pin_slew":
            if "pin_slews" not in data:
                raise Failure(f"{path}:{number}: pin_slew line ahead of its limit")
            data["pin_slews"]["copies"][values[0]] = {"pins": int(values[1]), "over": int(values[2]),
                                                      "worst": float(values[3]), "pin": values[4]}
        elif key == "endpoints":
            data["endpoints"] = parse_endpoints(os.path.join(os.path.dirname(path), values[1]), int(values[0]))
        elif key == "seconds":
            data["seconds"] = int(values[6])
        elif key == "failed":
            raise Failure(f"{path}: {values[0]}")
        elif key == "end":
            data["end"] = True
    if "untimed" in data and len(data["untimed"]["pins"]) != min(data["untimed"]["count"], 10):
        raise Failure(f"{path}: {len(data['untimed']['pins'])} untimed pins listed for a count of "
                      f"{data['untimed']['count']}")
    for field in ("session", "design", "annotation", "untimed", "seconds"):
        if field not in data:
            raise Failure(f"{path}: no {field} line")
    for check in CHECKS:
        if not data["groups"][check]:
            raise Failure(f"{path}: no {check} section")
    if kind == "flat":
        check_budgets(path, data)
    if kind == "top":
        if "pin_slews" not in data:
            raise Failure(f"{path}: no pin_slews section")
        if sorted(data["pin_slews"]["copies"]) != sorted(data["design"]["copies"]) or \
                len(data["pin_slews"]["copies"]) != data["pin_slews"]["count"]:
            raise Failure(f"{path}: pin_slew lines do not match the copies")
    if kind != "top" and "endpoints" not in data:
        raise Failure(f"{path}: no endpoints line")
    if not data["end"]:
        raise Failure(f"{path}: no end line, so the session stopped early")
    return data


def check_budgets(path, data):
    if "budgets" not in data:
        raise Failure(f"{path}: no budgets section")
    budgets = data["budgets"]
    copies = set(data["design"]["copies"])
    if len(budgets["copies"]) != budgets["count"]:
        raise Failure(f"{path}: {len(budgets['copies'])} minimum input budgets, the report says {budgets['count']}")
    if budgets["count"] and set(budgets["references"]) != copies:
        raise Failure(f"{path}: no reference register for every copy")
    for (ports, value), entries in budgets["copies"].items():
        if set(entries) != copies:
            raise Failure(f"{path}: budget {ports} {value:.1f} is not reported for every copy")


# Each copy's endpoints against the same endpoints of the partition alone
def inside_copies(flat, part):
    copies = {copy: {} for copy in flat["design"]["copies"]}
    for name, slacks in flat["endpoints"].items():
        copy, _, inner = name.partition("/")
        if copy not in copies:
            raise Failure(f"flat endpoint {name} is in no copy")
        copies[copy][inner] = slacks
    alone = part["endpoints"]
    rows = {}
    for copy, endpoints in copies.items():
        unmatched = len(set(endpoints) ^ set(alone))
        for check in CHECKS:
            pairs = [(name, endpoints[name][check], alone[name][check]) for name in endpoints
                     if name in alone and endpoints[name][check] is not None and alone[name][check] is not None]
            if not pairs:
                rows[(check, copy)] = None
                continue
            worst = min(pairs, key=lambda pair: pair[1])
            change = min(pairs, key=lambda pair: pair[1] - pair[2])
            worse = sum(1 for pair in pairs if pair[1] - pair[2] <= -1.0)
            rows[(check, copy)] = {"worst": worst, "change": change, "worse": worse, "count": len(pairs),
                                   "unmatched": unmatched}
    return rows


# ==============================================================================
# Table
# ==============================================================================

def slack(value):
    return "none" if value is None else f"{value:.1f}"


def delta(flat, other):
    if flat is None or other is None:
        return "-"
    return f"{flat - other:+.1f}"


def worst_group(data, check):
    entries = [entry for entry in data["groups"][check].values() if entry]
    return min(entries, key=lambda entry: entry["wns"]) if entries else None


# The copy with the shortest arrival for each budget, or one without any
def worst_budgets(flat):
    rows = []
    for (ports, value), entries in flat["budgets"]["copies"].items():
        untimed = [copy for copy, entry in entries.items() if entry["arrival"] is None]
        timed = [(copy, entry) for copy, entry in entries.items() if entry["arrival"] is not None]
        worst = min(timed, key=lambda pair: pair[1]["arrival"]) if timed else None
        totals = {field: sum(entry[field] for entry in entries.values())
                  for field in ("pins", "unloaded", "untimed")}
        rows.append({"ports": ports, "budget": value, "worst": worst, "without": untimed, **totals})
    return rows


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def write_table(args, results, seconds):
    lines = ["Flat timing of pessac_alp", "=" * 25, ""]
    lines.append("Inputs")
    for label, path in (("top netlist", args.top_verilog), ("top SPEF", args.top_spef),
                        ("top SDC", args.top_sdc), ("partition netlist", args.part_verilog),
                        ("partition SPEF", args.part_spef), ("partition SDC", args.part_sdc),
                        ("partition views", args.part_views)):
        lines.append(f"  {label:<18} {os.path.abspath(path)}")
    lines.append("")
    lines.append("Sessions: flat (both netlists, a SPEF a copy), top (partition by its views), "
                 "part (partition alone, its own SDC). Slack, arrivals and margins in ps.")
    lines.append("")

    verdicts = []
    rows = []
    for corner, mode in results:
        flat, top = results[(corner, mode)]["flat"], results[(corner, mode)]["top"]
        missed = []
        figures = []
        for check in CHECKS:
            worst = worst_group(flat, check)
            if worst and worst["wns"] < 0:
                missed.append(f"{check} {worst['wns']:.1f} at {worst['endpoint']}")
            reference = worst_group(top, check)
            figures += [slack(worst and worst["wns"]), slack(reference and reference["wns"])]
        verdict = "met" if not missed else "missed"
        verdicts.append((corner, mode, verdict, ", ".join(missed)))
        margins = [row["worst"][1]["margin"] for row in worst_budgets(flat) if row["worst"]]
        untimed = " / ".join(str(results[(corner, mode)][kind]["untimed"]["count"]) for kind in KINDS)
        rows.append((corner, mode, *figures, verdict, slack(min(margins)) if margins else "none", untimed))
    lines.append("Worst slack of each corner and mode, flat and on the partition views, the verdict "
                 "of flat timing, the smallest margin over the partition's minimum input budgets and the "
                 "register data pins without a timed check (flat / top / part)")
    lines += table(("corner", "mode", "setup flat", "setup top", "hold flat", "hold top", "flat",
                    "budget margin", "untimed"), rows)
    lines.append("")

    for corner, mode in results:
        sessions = results[(corner, mode)]
        flat, top, part = (sessions[kind] for kind in KINDS)
        title = f"{corner} corner, {mode} mode"
        lines += [title, "-" * len(title), ""]
        annotation = flat["annotation"]
        lines.append(f"Flat design: {flat['design']['cells']} cells, copies {' '.join(flat['design']['copies'])}")
        lines.append(f"Flat annotation: {annotation['missing']} loaded drivers without parasitics and "
                     f"{annotation['partial']} partly annotated (limit {annotation['limit']} together), "
                     f"{annotation['unloaded']} unconnected outputs without parasitics (not counted)")
        for name in flat["unannotated"] + flat["partial"]:
            lines.append(f"  no parasitics: {name}")
        times = ", ".join(f"{kind} {seconds.get(session_name(kind, corner, mode), sessions[kind]['seconds']):.0f} s"
                          for kind in KINDS)
        lines.append(f"Session time: {times}")
        for kind in KINDS:
            untimed = sessions[kind]["untimed"]
            lines.append(f"Register data pins without a timed check, {kind}: {untimed['count']} of "
                         f"{untimed['registers']}")
            for name in untimed["pins"]:
                lines.append(f"  untimed: {name}")
        lines.append("")

        rows = []
        for check in CHECKS:
            groups = sorted(set(flat["groups"][check]) | set(top["groups"][check]))
            for group in groups:
                here = flat["groups"][check].get(group)
                there = top["groups"][check].get(group)
                if here is None and there is None:
                    continue
                rows.append((check, group,
                             slack(here and here["wns"]), slack(here and here["tns"]),
                             here["failing"] if here else 0,
                             slack(there and there["wns"]), slack(there and there["tns"]),
                             there["failing"] if there else 0,
                             delta(here and here["wns"], there and there["wns"]),
                             here["endpoint"] if here else "-"))
        lines.append("Path groups, flat against the top on the partition views")
        lines += table(("check", "group", "flat WNS", "flat TNS", "fails", "top WNS", "top TNS",
                        "fails", "change", "flat worst endpoint"), rows)
        lines.append("")

        inside = inside_copies(flat, part)
        rows = []
        for check in CHECKS:
            for copy in flat["design"]["copies"]:
                entry = inside[(check, copy)]
                if entry is None:
                    rows.append((check, copy, "none", "-", "-", "-", "-", "-", "-", "-", "-"))
                    continue
                name, here, there = entry["worst"]
                changed, changed_here, changed_there = entry["change"]
                rows.append((check, copy, slack(here), slack(there), delta(here, there), name,
                             delta(changed_here, changed_there), slack(changed_here), changed,
                             f"{entry['worse']} of {entry['count']}", entry["unmatched"]))
        lines.append("Inside each copy, endpoint by endpoint against the partition alone "
                     "(unmatched: endpoints timed in only one of the two)")
        lines += table(("check", "copy", "flat worst", "alone", "change", "worst endpoint",
                        "largest loss", "flat", "at endpoint", "1 ps worse", "unmatched"), rows)
        lines.append("")

        slews = top["pin_slews"]
        rows = [(copy, entry["pins"], entry["over"], slack(entry["worst"]), entry["pin"])
                for copy, entry in sorted(slews["copies"].items())]
        lines.append(f"Transition at the partitions' input pins, top on the views, against "
                     f"{slews['limit']:.0f} ps")
        lines += table(("copy", "pins", "over", "worst", "worst pin"), rows)
        lines.append("")

        budgets = flat["budgets"]
        references = ", ".join(f"{copy} {entry['pin']} (early {entry['early']:.1f}, mean {entry['mean']:.1f} "
                               f"of {entry['registers']})" for copy, entry in budgets["references"].items())
        lines.append(f"Reference registers: {references or 'none, as no budget is set'}")
        rows = []
        for row in worst_budgets(flat):
            if row["worst"]:
                copy, entry = row["worst"]
                figures = (slack(entry["arrival"]), copy, entry["pin"], entry["load"], slack(entry["margin"]))
            else:
                figures = ("none", "-", "-", "-", "-")
            rows.append((row["ports"], slack(row["budget"]), *figures, row["pins"], row["unloaded"],
                         row["untimed"], " ".join(row["without"]) or "-"))
        lines.append("Minimum input budgets of the partition against the shortest flat arrival over the "
                     "copies, both edges, counted from each copy's reference register (budgets of 0 left out)")
        lines += table(("ports", "budget", "arrival", "copy", "pin", "read at", "margin", "pins", "unloaded",
                        "untimed", "no arrival"), rows)
        lines.append("")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return verdicts


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="flat timing across the hierarchy")
    parser.add_argument("--out", required=True, help="folder for the sessions")
    parser.add_argument("--report", help="table, by default OUT/flat_timing.rpt")
    parser.add_argument("--top-verilog", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--part-verilog", required=True)
    parser.add_argument("--part-spef", required=True)
    parser.add_argument("--part-sdc", required=True)
    parser.add_argument("--part-views", required=True, help="folder with alp_part_CORNER.lib")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--unannotated", type=int, default=8)
    parser.add_argument("--pin-slew", type=float, default=320.0,
                        help="transition limit at partition input pins in ps, the cells' max_transition")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session")
    parser.add_argument("--reuse", action="store_true", help="read the sessions in OUT and run none")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if the run fails with TEXT in its message")
    args = parser.parse_args()
    args.report = args.report or os.path.join(args.out, "flat_timing.rpt")

    try:
        verdicts = flat_timing(args)
        missed = [f"{corner} {mode}: {miss}" for corner, mode, verdict, miss in verdicts if verdict != "met"]
        if missed:
            raise Failure(f"negative slack flat ({'; '.join(missed)}), table in {args.report}")
    except Failure as failure:
        message = str(failure)
        print(f"flat timing failed: {message}", file=sys.stderr)
        if args.expect_fail is not None:
            if args.expect_fail in message:
                print(f"failed as expected ({args.expect_fail})")
                return 0
            print(f"expected a failure with '{args.expect_fail}'", file=sys.stderr)
        return 1
    if args.expect_fail is not None:
        print(f"passed, but a failure with '{args.expect_fail}' was expected", file=sys.stderr)
        return 1
    for corner, mode, verdict, miss in verdicts:
        print(f"{corner} {mode}: {verdict} {miss}".rstrip())
    print(f"table in {args.report}")
    return 0


def flat_timing(args):
    if shutil.which("sta") is None:
        raise Failure("sta is not on PATH")
    inputs = [args.top_verilog, args.top_spef, args.top_sdc, args.part_verilog, args.part_spef,
              args.part_sdc] + [os.path.join(args.part_views, f"alp_part_{corner}.lib")
                                for corner in args.corners]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        raise Failure("missing input, build part-final, part-views and top-final first: "
                      + ", ".join(missing))
    for corner in args.corners:
        if corner not in ("slow", "fast"):
            raise Failure(f"unknown corner {corner}")
    for mode in args.modes:
        if mode not in ("func", "shift"):
            raise Failure(f"unknown mode {mode}")

    os.makedirs(args.out, exist_ok=True)
    sessions = [(kind, corner, mode) for corner in args.corners for mode in args.modes for kind in KINDS]
    seconds = {}
    if not args.reuse:
        failures, seconds = run_sessions(args, sessions)
        if failures:
            raise Failure("; ".join(sorted(failures)))

    results = {}
    for kind, corner, mode in sessions:
        path = os.path.join(args.out, session_name(kind, corner, mode) + ".rpt")
        results.setdefault((corner, mode), {})[kind] = parse_report(path, kind, corner, mode)
    for (corner, mode), sessions_here in results.items():
        copies = sessions_here["flat"]["design"]["copies"]
        if copies != sessions_here["top"]["design"]["copies"]:
            raise Failure(f"{corner} {mode}: the flat and top sessions name different copies")
    verdicts = write_table(args, results, seconds)
    faults = coverage_faults(results) + budget_faults(results) + pin_slew_faults(results)
    if faults:
        raise Failure("; ".join(faults) + f" (table in {args.report})")
    return verdicts


# A register data pin that no check times hides its slack, so any one fails
# the run.
def coverage_faults(results):
    faults = []
    for (corner, mode), sessions in results.items():
        for kind in KINDS:
            untimed = sessions[kind]["untimed"]
            if untimed["count"]:
                faults.append(f"register data pins without a timed check: {corner} {mode} {kind} "
                              f"{untimed['count']} of {untimed['registers']}, first {untimed['pins'][0]}")
    return faults


# The partition's sign-off hold rests on every budget, so one that the top
# does not honour at the fast corner fails the run. The slow corner is shown
# only.
def budget_faults(results):
    faults = []
    for (corner, mode), sessions in results.items():
        for row in worst_budgets(sessions["flat"]):
            label = f"{corner} {mode} {row['ports']} {row['budget']:.1f} ps"
            if row["without"]:
                faults.append(f"minimum input budget not checked, no timed arrival: {label} in "
                              + " ".join(row["without"]))
            elif corner == "fast" and row["worst"][1]["margin"] < 0:
                entry = row["worst"][1]
                faults.append(f"minimum input budget not honoured: {label}, arrival {entry['arrival']:.1f} ps "
                              f"at {entry['pin']}, margin {entry['margin']:.1f} ps")
    return faults


# A partition pin whose transition is over the cells' limit fails the run,
# at either corner: the views and the top's sign-off do not count it.
def pin_slew_faults(results):
    faults = []
    for (corner, mode), sessions in results.items():
        slews = sessions["top"]["pin_slews"]
        for copy, entry in sorted(slews["copies"].items()):
            if entry["over"]:
                faults.append(f"partition input transition over {slews['limit']:.0f} ps: {corner} {mode} {copy} "
                              f"{entry['over']} of {entry['pins']} pins, worst {entry['worst']:.1f} ps at "
                              f"{entry['pin']}")
    return faults


if __name__ == "__main__":
    sys.exit(main())
