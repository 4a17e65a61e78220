#!/usr/bin/env python3
"""Compare an OpenSTA run of a slice with a sign-off record, endpoint by endpoint.

Exit 1 where the worst setup slack, or the slack of lane 0's sum, differs by more
than the tolerance, or where an input is missing or unreadable.
"""
import argparse
import re
import sys

LANE0_SUM = "u_butterfly.sum[31]$_DFF_PN0_/D"


def own_slacks(path):
    slacks = {}
    with open(path) as listing:
        for line in listing:
            slack, role, end, _ = line.rstrip("\n").split("\t")
            slacks[end] = (float(slack), role)
    return slacks


def signoff_slacks(path):
    slacks = {}
    worst = None
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"]:
                slacks[fields[5]] = (float(fields[4]), fields[2])
            elif fields[:2] == ["worst", "max"]:
                worst = float(fields[2])
    return slacks, worst


def report_slack(path):
    with open(path) as report:
        found = re.findall(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", report.read(), re.M)
    if len(found) != 1:
        sys.exit(f"FAIL cannot read one slack from {path}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="endpoints.tsv of time_slice.tcl")
    parser.add_argument("signoff", help="sta.tsv of the build's sign-off, func slow")
    parser.add_argument("--path", help="lane0_sum.rpt of time_slice.tcl")
    parser.add_argument("--recorded", help="recorded report of the same path to hold it against")
    parser.add_argument("--tolerance", type=float, default=0.001)
    args = parser.parse_args()

    own = own_slacks(args.endpoints)
    theirs, signoff_worst = signoff_slacks(args.signoff)
    if not own or not theirs or signoff_worst is None:
        sys.exit("FAIL an input holds no slacks")

    failed = []
    own_worst = min(slack for slack, _ in own.values())
    print(f"worst setup: run {own_worst:+.4f}, sign-off {signoff_worst:+.4f}")
    if abs(own_worst - signoff_worst) > args.tolerance:
        failed.append("worst setup")

    if LANE0_SUM not in own or LANE0_SUM not in theirs:
        failed.append("lane 0 sum missing")
    else:
        print(f"{LANE0_SUM}: run {own[LANE0_SUM][0]:+.4f}, sign-off {theirs[LANE0_SUM][0]:+.4f}")
        if abs(own[LANE0_SUM][0] - theirs[LANE0_SUM][0]) > args.tolerance:
            failed.append("lane 0 sum")

    shared = set(own) & set(theirs)
    apart = {end: own[end][0] - theirs[end][0] for end in shared if abs(own[end][0] - theirs[end][0]) > args.tolerance}
    by_role = {}
    for end in apart:
        by_role.setdefault(theirs[end][1], []).append(abs(apart[end]))
    print(f"endpoints: run {len(own)}, sign-off {len(theirs)}, shared {len(shared)}, apart by over {args.tolerance * 1000:.0f} ps {len(apart)}")
    for role, gaps in sorted(by_role.items()):
        print(f"  {role}: {len(gaps)}, up to {max(gaps) * 1000:.1f} ps")
    if "setup" in by_role:
        failed.append("setup endpoints apart")

    if args.recorded:
        if not args.path:
            sys.exit("FAIL --recorded needs --path")
        own_path = report_slack(args.path)
        recorded = report_slack(args.recorded)
        print(f"lane 0 sum from u_gather.word0[1]: run {own_path:+.4f}, recorded {recorded:+.4f}")
        if abs(own_path - recorded) > args.tolerance:
            failed.append("recorded path")

    if failed:
        print("FAIL " + ", ".join(failed))
        return 1
    print("PASS within %.0f ps" % (args.tolerance * 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
