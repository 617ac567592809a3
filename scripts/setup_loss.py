#!/usr/bin/env python3
"""Setup slack lost from the repair's estimate to the global routes and the sign-off."""
import argparse
import csv
import os
import statistics
import sys


def read_stage(path):
    with open(path) as stream:
        return {row["endpoint"]: (float(row["slack_ns"]), row["startpoint"])
                for row in csv.DictReader(stream, delimiter="\t")}


def read_signoff(path):
    slack = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"] and fields[2] in ("setup", "output setup"):
                value = float(fields[4])
                slack[fields[5]] = min(value, slack.get(fields[5], value))
    return slack


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--estimate", required=True, help="stage slack table behind the clock tree")
parser.add_argument("--global-route", required=True, help="stage slack table on the global routes")
parser.add_argument("--signoff", required=True, help="sign-off timing table, func mode, slow corner")
parser.add_argument("--below", type=float, default=0.30, help="ends whose sign-off slack is under this")
parser.add_argument("--list", type=int, default=25, help="ends listed, worst sign-off slack first")
args = parser.parse_args()

if not os.path.isfile(args.signoff):
    sys.exit(f"setup_loss: FAIL: no sign-off timing table '{args.signoff}'")
estimate = read_stage(args.estimate)
routed = read_stage(args.global_route)
signoff = read_signoff(args.signoff)
if not estimate or not routed or not signoff:
    sys.exit("setup_loss: FAIL: an input table is empty")

rows = []
for end, final in signoff.items():
    if final >= args.below:
        continue
    if end not in estimate or end not in routed:
        print(f"setup_loss: {end} ({final:+.3f} ns) is missing from a stage table")
        continue
    rows.append((final, end, estimate[end][0], routed[end][0], estimate[end][1]))
rows.sort()

print(f"{'end':58} {'estimate':>9} {'global':>8} {'sign-off':>9} {'loss':>7}")
for final, end, first, second, start in rows[:args.list]:
    print(f"{end[:58]:58} {first:+9.3f} {second:+8.3f} {final:+9.3f} {first - final:+7.3f}")

for label, pick in (("estimate to global route", lambda r: r[2] - r[3]),
                    ("global route to sign-off", lambda r: r[3] - r[0]),
                    ("estimate to sign-off", lambda r: r[2] - r[0])):
    losses = sorted(pick(row) for row in rows)
    print(f"{label}: {len(losses)} ends under {args.below:.2f} ns, mean {statistics.mean(losses):+.3f},"
          f" median {statistics.median(losses):+.3f}, 90th percentile {losses[int(0.9 * (len(losses) - 1))]:+.3f},"
          f" largest {losses[-1]:+.3f} ns")
