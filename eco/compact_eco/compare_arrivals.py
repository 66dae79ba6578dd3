#!/usr/bin/env python3
"""Compares every register's clock arrival on the ECO's database with release 1.1's."""
import argparse
import sys


def read(path):
    arrivals = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"arrivals: FAIL cannot read '{line.strip()}' in {path}")
        arrivals[fields[0]] = (float(fields[1]), fields[2])
    if not arrivals:
        sys.exit(f"arrivals: FAIL {path} is empty")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--spoil", action="store_true", help="self-test: one ECO arrival 10 ps later")
    args = parser.parse_args()

    start = read(args.start)
    eco = read(args.eco)
    if args.spoil:
        name = sorted(eco)[0]
        eco[name] = (eco[name][0] + 0.010, eco[name][1])
    failed = []
    missing = sorted(set(start) ^ set(eco))
    if missing:
        failed.append(f"{len(missing)} registers are in one list only, first {missing[0]}")
    worst = (0.0, "")
    for name in sorted(set(start) & set(eco)):
        if start[name][1] != eco[name][1]:
            failed.append(f"{name} is on {eco[name][1]}, release 1.1 has {start[name][1]}")
        difference = abs(eco[name][0] - start[name][0])
        if difference > worst[0]:
            worst = (difference, name)
    if worst[0] > args.tolerance:
        failed.append(f"arrival of {worst[1]} differs by {worst[0]:.4f} ns")
    print(f"arrivals: {len(set(start) & set(eco))} registers compared at fast, largest difference "
          f"{worst[0]:.4f} ns{' at ' + worst[1] if worst[1] else ''}")
    for line in failed:
        print(f"arrivals: FAIL {line}")
    print(f"arrivals: {'FAIL' if failed else 'PASS'} against a tolerance of {args.tolerance:.4f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
