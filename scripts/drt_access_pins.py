#!/usr/bin/env python3
"""Instances named by the detailed router's DRT-1231 stops.

usage: drt_access_pins.py LOG LIST

An incremental detailed route can stop with DRT-1231 on a pin that has no
access point. The ECO route then removes the wires of every signal net of
that pin's instance and tries again (flow/route_eco_drt.tcl reads LIST).
This reads the router's log, takes the instance of each instance/pin name on
a DRT-1231 line, and appends those not yet in LIST, one per line.

Exit 0 when at least one new instance was added, so that another try can
help; exit 1 when the log holds no DRT-1231 line, when such a line names no
pin, or when every instance named is already in LIST (a try with them routed
again stopped on them again), so that the stage stops with the log's error.
"""
import re
import sys

PIN = re.compile(r"[^\s'\"`(),]+/[A-Za-z_][A-Za-z0-9_]*")


def instances(lines):
    found, bad = [], []
    for line in lines:
        if "DRT-1231]" not in line:
            continue
        pins = PIN.findall(line)
        if not pins:
            bad.append(line.rstrip())
        for pin in pins:
            name = pin.rsplit("/", 1)[0]
            if name not in found:
                found.append(name)
    return found, bad


def main(argv):
    if len(argv) != 2:
        print("usage: drt_access_pins.py LOG LIST", file=sys.stderr)
        return 2
    log, listed = argv
    with open(log, errors="replace") as handle:
        found, bad = instances(handle)
    for line in bad:
        print(f"drt_access_pins: FAIL, a DRT-1231 line names no pin: {line}")
    if bad:
        return 1
    if not found:
        print(f"drt_access_pins: FAIL, no DRT-1231 in {log}: the route stopped for another reason")
        return 1
    try:
        with open(listed) as handle:
            known = handle.read().split()
    except FileNotFoundError:
        known = []
    new = [name for name in found if name not in known]
    if not new:
        print("drt_access_pins: FAIL, DRT-1231 again on instances already routed again: " + " ".join(found))
        return 1
    with open(listed, "a") as handle:
        for name in new:
            handle.write(name + "\n")
    print(f"drt_access_pins: {len(new)} instances to route again: " + " ".join(new))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
