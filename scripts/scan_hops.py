#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys


def read_hops(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        sys.exit(f"FAIL scan hops: {path} holds no hops")
    hops = {}
    for row in rows:
        try:
            hops[row["capture"]] = (row["kind"], row["same_leaf"], int(row["buffers"]), float(row["slack_ps"]), row["launch"])
        except (KeyError, ValueError) as error:
            sys.exit(f"FAIL scan hops: {path}: unreadable row {row} ({error})")
    return hops


def group_of(kind, same_leaf):
    if kind == "port":
        return "from scan_in"
    if kind != "cell":
        return f"from {kind}"
    return "same leaf" if same_leaf == "1" else "different leaves"


def check(routed, minimum, prefix, corner):
    """Holds every scan hop of the routed database to the hold bound, and names the
    hops into and out of the spare flops, which sign-off's timer leaves untimed in
    shift mode. Returns the exit status."""
    groups = {"into spare flops": [], "out of spare flops": [], "all": []}
    for capture, (kind, _, _, slack, launch) in routed.items():
        if slack != slack:
            sys.exit(f"FAIL scan hops: {capture} has no hold slack")
        groups["all"].append((slack, capture, launch))
        if capture.startswith(prefix):
            groups["into spare flops"].append((slack, capture, launch))
        if kind == "cell" and launch.startswith(prefix):
            groups["out of spare flops"].append((slack, capture, launch))
    status = 0
    for name, hops in groups.items():
        if not hops:
            print(f"FAIL scan hops {name}: none found")
            status = 1
            continue
        slack, capture, launch = min(hops)
        verdict = "PASS" if slack >= minimum else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} scan hops {name}: {len(hops)} hops, worst hold at {corner} in shift {slack:+.1f} ps "
              f"(at least {minimum:+.1f} ps), {launch} to {capture}/SI")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="hops of the database before hold repair")
    parser.add_argument("--routed", required=True, help="hops of the routed database")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--check-min-ps", type=float,
                        help="check mode: every hop of the routed database must keep this hold slack")
    parser.add_argument("--spare-prefix", default="spare_")
    args = parser.parse_args()

    routed = read_hops(args.routed)
    if args.check_min_ps is not None:
        sys.exit(check(routed, args.check_min_ps, args.spare_prefix, args.corner))
    if not args.before:
        sys.exit("FAIL scan hops: --before is needed without --check-min-ps")
    before = read_hops(args.before)
    if set(before) != set(routed):
        sys.exit("FAIL scan hops: the two databases have different scan flops")

    groups = {}
    for capture, (kind, same_leaf, _, slack, _) in before.items():
        routed_kind, routed_same, buffers, _, _ = routed[capture]
        if (routed_kind, routed_same) != (kind, same_leaf):
            sys.exit(f"FAIL scan hops: {capture} changed its launch between the databases")
        entry = groups.setdefault(group_of(kind, same_leaf), {"hops": 0, "buffered": 0, "buffers": 0, "slack": [], "buffered_slack": []})
        entry["hops"] += 1
        entry["slack"].append(slack)
        if buffers:
            entry["buffered"] += 1
            entry["buffers"] += buffers
            entry["buffered_slack"].append(slack)

    print(f"{'hops':<17} {'count':>6} {'buffered':>9} {'buffers':>8}   hold at {args.corner} before repair (ps)")
    print(f"{'':<17} {'':>6} {'':>9} {'':>8}   all: worst / median    buffered: worst / median")
    total = {"hops": 0, "buffered": 0, "buffers": 0}
    for name in ("same leaf", "different leaves", "from scan_in"):
        if name not in groups:
            continue
        entry = groups[name]
        for key in total:
            total[key] += entry[key]
        slack = entry["slack"]
        buffered = entry["buffered_slack"] or [float("nan")]
        print(f"{name:<17} {entry['hops']:>6} {entry['buffered']:>9} {entry['buffers']:>8}   "
              f"{min(slack):>7.1f} / {statistics.median(slack):>6.1f}      {min(buffered):>7.1f} / {statistics.median(buffered):>6.1f}")
    print(f"{'all':<17} {total['hops']:>6} {total['buffered']:>9} {total['buffers']:>8}")


if __name__ == "__main__":
    main()
