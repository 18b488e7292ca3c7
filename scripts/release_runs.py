#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# release_runs.py   Parts of the release run against the whole list
# ------------------------------------------------------------------------------
"""Usage: release_runs.py --whole 'TARGET...' --part 'TARGET...' [--part ...]

Fails unless every target of the whole list is in exactly one part and no
part holds a target that the whole list does not.
"""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--whole", required=True)
    parser.add_argument("--part", action="append", default=[])
    args = parser.parse_args()

    whole = args.whole.split()
    parts = [part.split() for part in args.part]
    problems = []
    if not whole:
        problems.append("the whole list is empty")
    if not parts or not all(parts):
        problems.append("a part is missing or empty")

    for target, count in collections.Counter(whole).items():
        if count > 1:
            problems.append(f"{target} is {count} times in the whole list")
    places = collections.defaultdict(list)
    for number, part in enumerate(parts, 1):
        for target in part:
            places[target].append(number)
    for target in whole:
        if not places.get(target):
            problems.append(f"{target} is in no part")
        elif len(places[target]) > 1:
            problems.append(f"{target} is in parts {', '.join(map(str, places[target]))}")
    for target in places:
        if target not in whole:
            problems.append(f"{target} is in part {places[target][0]} but not in the whole list")

    for problem in problems:
        print(f"release_runs: {problem}")
    if problems:
        print(f"release_runs: FAIL, {len(problems)} problems")
        return 1
    sizes = ", ".join(str(len(part)) for part in parts)
    print(f"release_runs: PASS, {len(whole)} targets in {len(parts)} parts ({sizes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
