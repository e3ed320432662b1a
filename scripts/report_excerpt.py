#!/usr/bin/env python3
"""Excerpt of a sign-off report for a run record.

Prints, from build/signoff/NAME/report.json, the verdict, the recorded figures, each
named check's status with its items, and each check's own figures (such as the frozen
check's cell and net counts). It judges nothing: it copies what the sign-off command wrote.

    python3 scripts/report_excerpt.py build/signoff/kittery_ce_1_1/report.json frozen slack goals

A missing report, check or item list is an error, never an empty excerpt.
"""
import json
import sys
import textwrap


def main(argv):
    if len(argv) < 3:
        sys.exit("usage: report_excerpt.py REPORT.json CHECK [CHECK ...]")
    with open(argv[1]) as stream:
        report = json.load(stream)
    for key in ("name", "verdict", "figures", "checks"):
        if key not in report:
            sys.exit(f"{argv[1]} has no '{key}'")
    print(f"# Excerpt of {argv[1]} (scripts/report_excerpt.py {' '.join(argv[2:])})")
    print(f"design {report['name']}, verdict {report['verdict']}, release {report.get('release')}")
    figures = " ".join(f"{name}={value:.6g}" if isinstance(value, float) else f"{name}={value}"
                       for name, value in report["figures"].items())
    print(textwrap.fill(figures, width=100, initial_indent="figures: ", subsequent_indent="  ",
                        break_on_hyphens=False))
    for name in argv[2:]:
        if name not in report["checks"]:
            sys.exit(f"{argv[1]} has no check '{name}'")
        check = report["checks"][name]
        if "status" not in check or "items" not in check:
            sys.exit(f"check '{name}' in {argv[1]} has no status or items")
        print(f"\n{check['status'].upper():5} {name}")
        for item in check["items"]:
            print(f"  {item['status']:5} {item['name']}: {item['text']}")
        for figure, entry in (check.get("figures") or {}).items():
            print(f"  figure {figure} = {entry['value']}")
        for note in check.get("notes") or []:
            print(f"  note: {note}")


if __name__ == "__main__":
    main(sys.argv)
