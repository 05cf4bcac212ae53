#!/usr/bin/env python3
"""Endpoints that no mode times."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Fail on endpoints that are untimed in every mode")
    parser.add_argument("lists", nargs="+", help="one list of untimed endpoints for each mode")
    args = parser.parse_args()

    untimed = None
    for path in args.lists:
        print(f"check_endpoints: reading {path}")
        try:
            with open(path) as listing:
                names = {line.strip() for line in listing if line.strip()}
        except OSError as error:
            print(f"check_endpoints: FAIL cannot read {path}: {error}")
            return 1
        untimed = names if untimed is None else untimed & names

    if untimed:
        print(f"check_endpoints: FAIL {len(untimed)} endpoints are untimed in every mode: {', '.join(sorted(untimed)[:5])}")
        print("check_endpoints: 0 passed, 1 failed")
        return 1
    print("check_endpoints: PASS every endpoint is timed in some mode")
    print("check_endpoints: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
