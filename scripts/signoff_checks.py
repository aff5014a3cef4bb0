#!/usr/bin/env python3
"""Judges a partial sign-off run from its report.

usage: signoff_checks.py OUT_DIR --checks CHECK,...   every named check ran and passed
       signoff_checks.py OUT_DIR --fails CHECK:ITEM   that item failed, as a planted fault must make it

Any item that did not pass fails the run, a goal whose figure the run did not
measure too.
"""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--checks")
    group.add_argument("--fails")
    arguments = parser.parse_args()

    path = os.path.join(arguments.out_dir, "report.json")
    try:
        with open(path) as file:
            checks = json.load(file)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  no readable report in {arguments.out_dir}: {error}")
        return 1

    if arguments.fails:
        check, item = arguments.fails.split(":", 1)
        found = [entry for entry in checks.get(check, {}).get("items", []) if entry["name"] == item]
        if not found:
            print(f"FAIL  {check}:{item} was not judged in {path}")
            return 1
        if found[0]["status"] != "fail":
            print(f"FAIL  {check}:{item} is {found[0]['status']}: {found[0]['text']}")
            return 1
        print(f"PASS  {check}:{item} fails: {found[0]['text']}")
        return 0

    failed = False
    for check in arguments.checks.split(","):
        if check not in checks:
            print(f"FAIL  {check} did not run")
            failed = True
            continue
        items = checks[check].get("items", [])
        if not items and checks[check]["status"] != "pass":
            print(f"FAIL  {check} is {checks[check]['status']}")
            failed = True
        for entry in items:
            key = f"{check}:{entry['name']}"
            if entry["status"] == "pass":
                print(f"pass  {key}: {entry['text']}")
            else:
                print(f"FAIL  {key} is {entry['status']}: {entry['text']}")
                failed = True
    print(f"{'FAIL' if failed else 'PASS'}  {arguments.checks} in {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
