#!/usr/bin/env python3
"""Judge the tap report of a top whose H-tree faults are listed as a miss.

Release 1.3's top is frozen and keeps H-tree hops below M6, listed in
signoff/pending under htree_layers. make signoff still runs the tap report
on it (array-taps), and this script reads that run's output. It passes only
when, at every corner named, the report ran to its verdict and failed on
exactly the listed nets' layer faults and on nothing else. It fails when a
corner has no verdict, when the report passes (the pending row is then out of
date), when another net or another failure appears, or when a listed net is
no longer among the faults.

Usage: listed_miss.py LOG STATUS CORNERS NETS
  LOG      the output of make array-taps
  STATUS   its exit status
  CORNERS  the corners, space separated, in the order they run
  NETS     the listed H-tree nets, space separated
"""
import re
import sys

FAULTS = re.compile(r"^(\d+) H-tree faults off M6 and M7$")


def judge(text, status, corners, nets):
    """Return (passed, lines)."""
    lines = []
    blocks = {}
    corner = None
    for line in text.splitlines():
        start = re.match(r"^Tap arrivals, corner (\S+), database ", line)
        if start:
            corner = start.group(1)
            blocks[corner] = {"offenders": [], "unrouted": [], "verdict": None}
            continue
        if corner is None:
            continue
        offender = re.match(r"^H-tree off M6 and M7: (\S+) ", line)
        if offender:
            blocks[corner]["offenders"].append(offender.group(1))
        unrouted = re.match(r"^H-tree net without routed wire: (\S+)", line)
        if unrouted:
            blocks[corner]["unrouted"].append(unrouted.group(1))
        verdict = re.match(r"^(PASS|FAIL) tap arrivals at (\S+?)(?:: (.*))?$", line)
        if verdict:
            if verdict.group(2) != corner:
                lines.append(f"verdict for {verdict.group(2)} inside the report of {corner}")
                return False, lines
            blocks[corner]["verdict"] = (verdict.group(1), verdict.group(3) or "")
            corner = None
    passed = True
    for name in corners:
        block = blocks.get(name)
        if block is None or block["verdict"] is None:
            lines.append(f"{name}: the tap report gave no verdict")
            passed = False
            continue
        kind, reasons = block["verdict"]
        if kind == "PASS":
            lines.append(f"{name}: the tap report passes, so the listed miss is gone; "
                         "remove the htree_layers row of signoff/pending and list array-taps "
                         "among the release steps again")
            passed = False
            continue
        failures = [reason for reason in reasons.split(", ") if reason]
        counted = [FAULTS.match(reason) for reason in failures]
        others = [reason for reason, match in zip(failures, counted) if not match]
        if others:
            lines.append(f"{name}: failures beyond the listed miss: {'; '.join(others)}")
            passed = False
        if block["unrouted"]:
            lines.append(f"{name}: unrouted H-tree nets: {', '.join(block['unrouted'])}")
            passed = False
        found = sorted(block["offenders"])
        if found != sorted(nets):
            lines.append(f"{name}: faults off M6 and M7 on {', '.join(found) or 'no net'}, "
                         f"listed {', '.join(sorted(nets))}")
            passed = False
        for match in counted:
            if match and int(match.group(1)) != len(found):
                lines.append(f"{name}: verdict counts {match.group(1)} faults, "
                             f"the report lists {len(found)}")
                passed = False
        if passed:
            lines.append(f"{name}: fails on the listed nets only ({', '.join(found)})")
    if passed and status == 0:
        lines.append(f"make array-taps ended with status 0 although the report failed")
        passed = False
    return passed, lines


def main(argv):
    if len(argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    path, status, corners, nets = argv[1], int(argv[2]), argv[3].split(), argv[4].split()
    if not corners or not nets:
        print("FAIL listed_miss: no corner or no net given")
        return 1
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL listed_miss: {error}")
        return 1
    passed, lines = judge(text, status, corners, nets)
    for line in lines:
        print(f"  {line}")
    if passed:
        print("LISTED MISS array-taps: release 1.3's top fails the tap report on the H-tree hops "
              "listed in signoff/pending (htree_layers), and on nothing else")
        return 0
    print("FAIL listed_miss array-taps: the tap report differs from the listed miss")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
