#!/usr/bin/env python3
"""Slack of a stage against zero, with open items taken from signoff/pending."""
import argparse
import os
import re
import sys


def read_pending(path):
    rows = {}
    if os.path.exists(path):
        for line in open(path):
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary.rpt of the stage")
    parser.add_argument("--stage", default="placed", help="the stage's name in the summary and in pending keys")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    text = open(args.summary).read()
    failures = 0
    for kind in ("setup", "hold"):
        key = f"{args.stage}_{kind}"
        match = re.search(rf"{args.stage}: {kind} WNS (-?[0-9.]+) ps, TNS (-?[0-9.]+) ps", text)
        if not match:
            print(f"FAIL no {kind} slack in {args.summary}")
            failures += 1
            continue
        wns, tns = float(match[1]), float(match[2])
        message = f"{kind} WNS {wns:.1f} ps, TNS {tns / 1000:.1f} ns"
        if wns >= 0:
            print("PASS " + message)
            if key in pending:
                print(f"FAIL pending row {key} lists nothing that fails; remove it")
                failures += 1
        elif key in pending:
            print("OPEN " + message + f" (listed as {key})")
        else:
            print("FAIL " + message)
            failures += 1
    print(f"check_placed: {args.stage}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
