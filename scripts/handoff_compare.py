#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_compare.py    Hand-off timing against the sign-off reports
# ----------------------------------------------------------------------

import argparse
import glob
import json
import os
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLASSES = ("setup", "output_setup", "hold", "output_hold")


def signoff_slacks(path):
    with open(path) as handle:
        report = json.load(handle)
    slacks = {}
    for item in report["checks"]["slack"]["items"]:
        words = item["text"].split()
        if len(words) > 1 and words[1] == "ns":
            slacks[item["name"]] = float(words[0]) * 1000.0
    return report["name"], report["verdict"], slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--part", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0)
    parser.add_argument("--shift-ps", type=float, default=0.0)
    args = parser.parse_args()

    reports = {}
    for level, path in (("lgt_part", args.part), ("lgt_tile", args.tile)):
        if not os.path.isfile(path):
            print(f"FAIL: no sign-off report {path}")
            return 1
        name, verdict, slacks = signoff_slacks(path)
        reports[level] = slacks
        print(f"{level}: sign-off report {path} ({name}, {verdict})")

    rows = []
    counts = []
    failed = []
    files = sorted(glob.glob(os.path.join(args.folder, "*.tsv")))
    if not files:
        print(f"FAIL: no read-back results in {args.folder}")
        return 1
    for path in files:
        found = {}
        untimed = None
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    failed.append(f"{os.path.basename(path)}: line not understood: {line.strip()}")
                    continue
                level, mode, corner, check, slack = fields[:5]
                if check == "untimed_registers":
                    untimed = int(slack)
                else:
                    found[(level, mode, corner, check)] = float(slack) + args.shift_ps
        level, mode, corner = os.path.basename(path)[:-4].rsplit("_", 2)
        if untimed is None:
            failed.append(f"{level} {mode}/{CORNERS[corner]}: no count of registers without a clock")
        else:
            counts.append((level, mode, CORNERS[corner], untimed))
            if untimed:
                failed.append(f"{level} {mode}/{CORNERS[corner]}: {untimed} registers without a clock")
        for check in CLASSES:
            key = f"{check}/{mode}/{CORNERS[corner]}"
            signed = reports[level].get(key)
            read = found.get((level, mode, corner, check))
            if signed is None or read is None:
                failed.append(f"{level} {key}: missing in the {'sign-off report' if signed is None else 'read-back'}")
                continue
            difference = read - signed
            state = "agrees" if abs(difference) <= args.tolerance else "DIFFERS"
            if state != "agrees":
                failed.append(f"{level} {key}: {difference:+.1f} ps")
            rows.append((level, key, signed, read, difference, state))

    print()
    print(f"{'level':9} {'check':24} {'sign-off':>9} {'read-back':>10} {'diff':>7}  state")
    for level, key, signed, read, difference, state in rows:
        print(f"{level:9} {key:24} {signed:9.1f} {read:10.1f} {difference:+7.1f}  {state}")
    print()
    print("registers without a clock: " + ", ".join(f"{level} {mode}/{corner} {count}"
                                                    for level, mode, corner, count in counts))
    print(f"slacks in ps; tolerance {args.tolerance:g} ps in both modes")
    if failed:
        print("FAIL: " + "; ".join(failed))
        return 1
    print(f"PASS: {len(rows)} slacks agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
