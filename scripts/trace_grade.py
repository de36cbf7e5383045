#!/usr/bin/env python3
"""Sorts the failing endpoints of timing reports by path class."""
import argparse
import re
import sys

CLASSES = [
    ("crossing", "the clk_core to clk_cfg crossings with the 0.1 ns phase window"),
    ("reset", "reset release into the registers' asynchronous resets (recovery and removal)"),
    ("port", "port paths at the new budgets"),
    ("clock-gate", "clock-gate enables"),
    ("macro-read", "a data or tag macro's read into its capture register"),
    ("macro-input", "address, enables and write data into a macro"),
    ("mbist", "the memory test's compare and control"),
    ("miss-table", "miss-table match"),
    ("forwarding", "store-to-load forwarding"),
    ("switch", "tag compare, ready-thread pick and restart-PC select"),
    ("response", "way select, byte align and the load response"),
    ("other", "other register paths"),
]
MACRO = re.compile(r"u_(data_w\d_b\d|tag_w\d)\.u_macro$")


def parse(path):
    text = open(path).read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"Startpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        end = re.search(r"Endpoint: (\S+)\s*\n?\s*\((.*?)\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((VIOLATED|MET)\)", block)
        if not (start and end and slack):
            raise SystemExit(f"{path}: a path that can't be read:\n{block[:400]}")
        halves = block.split("data arrival time", 1)
        arrival_lines = halves[0].splitlines()
        required_lines = halves[1].splitlines() if len(halves) > 1 else []
        yield {
            "start": start.group(1), "start_kind": start.group(2), "end": end.group(1), "end_kind": end.group(2),
            "slack": float(slack.group(1)), "violated": slack.group(2) == "VIOLATED",
            "arrival": arrival_lines, "required": required_lines,
        }


def row(line):
    # fanout, cap, slew, delay, time, edge and pin, or slew, delay, time for an input pin
    match = re.match(r"\s*(\d+)?\s+(?:(\d+\.\d+)\s+)?(\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)(?: \((\S+)\))?", line)
    if not match:
        return None
    fanout, cap, slew, delay, time, pin, cell = match.groups()
    return {"output": fanout is not None, "delay": float(delay), "time": float(time), "pin": pin, "cell": cell}


def clock_of(kind):
    match = re.search(r"clocked by (\S+)", kind)
    return match.group(1) if match else None


def summarize(path):
    start_clock = clock_of(path["start_kind"])
    end_clock = clock_of(path["end_kind"])
    rows = [r for r in map(row, path["arrival"]) if r]
    start_inst = path["start"]
    launch_clock_pin = None
    data = []
    for index, r in enumerate(rows):
        owner = r["pin"].rsplit("/", 1)[0]
        if owner == start_inst and not r["output"]:
            launch_clock_pin = r
            data = rows[index + 1:]
    if launch_clock_pin is None:
        # a port: the data starts at the port itself
        for index, r in enumerate(rows):
            if r["pin"] == start_inst:
                data = rows[index:]
                break
    cells = [r for r in data if r["output"]]
    cell_delay = sum(r["delay"] for r in cells)
    wire_delay = sum(r["delay"] for r in data if not r["output"])
    capture_pin = None
    edge = None
    for line in path["required"]:
        match = re.match(r"\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock (\S+) \((rise|fall) edge\)", line)
        if match and edge is None:
            edge = float(match.group(2))
        r = row(line)
        if r and r["pin"].rsplit("/", 1)[0] == path["end"] and not r["output"]:
            capture_pin = r
    return {
        "start_clock": start_clock, "end_clock": end_clock,
        "launch_arrival": launch_clock_pin["time"] if launch_clock_pin else None,
        "capture_arrival": capture_pin["time"] - edge if capture_pin and edge is not None else None,
        "cells": len(cells), "cell_delay": cell_delay, "wire_delay": wire_delay,
        "cell_list": [r["cell"] for r in cells],
    }


def classify(path, info):
    start, end = path["start"], path["end"]
    names = start + " " + end
    if info["start_clock"] and info["end_clock"] and info["start_clock"] != info["end_clock"]:
        return "crossing"
    if re.match(r"(recovery|removal) check", path["end_kind"]):
        return "reset"
    if "/" not in start and "." not in start and "clocked by" not in path["start_kind"] or "output port" in path["end_kind"] \
            or "input port" in path["start_kind"]:
        return "port"
    if "clock gating" in path["end_kind"]:
        return "clock-gate"
    if MACRO.search(start):
        return "macro-read"
    if MACRO.search(end):
        return "macro-input"
    if "u_mbist." in names:
        return "mbist"
    if "u_miss_table." in names:
        return "miss-table"
    if "u_store_buffer." in names or "forward" in names:
        return "forwarding"
    if "u_thread_switch." in names or "restart" in names or "flush" in names:
        return "switch"
    if re.search(r"u_pipe\.(s4_|s3_|g_data_capture|g_tag_capture|rsp)", names):
        return "response"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=REPORT, one a mode, corner and check")
    parser.add_argument("--worst", default=None, help="file for the worst path of each class")
    args = parser.parse_args()
    worst_out = open(args.worst, "w") if args.worst else None
    print("trace-grade: label\tclass\tfailing\treported\tworst_ns\tcells\tcell_ns\twire_ns\tlaunch_clock_ns\tcapture_clock_ns\tstart\tend")
    for item in args.reports:
        label, report = item.split("=", 1)
        groups = {}
        count = 0
        for path in parse(report):
            count += 1
            info = summarize(path)
            name = classify(path, info)
            group = groups.setdefault(name, {"count": 0, "failing": 0, "worst": None})
            group["count"] += 1
            group["failing"] += path["violated"]
            if group["worst"] is None or path["slack"] < group["worst"][0]["slack"]:
                group["worst"] = (path, info)
        if count == 0:
            print(f"trace-grade: {label}\tnone\t0\t0")
        for name, _ in CLASSES:
            if name not in groups:
                continue
            path, info = groups[name]["worst"]
            fmt = lambda value: "-" if value is None else f"{value:.3f}"
            print(f"trace-grade: {label}\t{name}\t{groups[name]['failing']}\t{groups[name]['count']}\t{path['slack']:.3f}\t{info['cells']}\t"
                  f"{info['cell_delay']:.3f}\t{info['wire_delay']:.3f}\t{fmt(info['launch_arrival'])}\t"
                  f"{fmt(info['capture_arrival'])}\t{path['start']}\t{path['end']}")
            if worst_out:
                worst_out.write(f"== {label} {name}\n" + "\n".join(path["arrival"] + ["data arrival time"] + path["required"]) + "\n")


if __name__ == "__main__":
    main()
