#!/usr/bin/env python3
import json
import re
import sys

CHECK = "Hold compare list"
NAME = re.compile(r"^(hold|output_hold)/(\w+)/(SS|TT|FF)$")
TEXT = re.compile(r"^(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) ns \(at least [^)]*\), (\S+) to (\S+)$")


def endpoints(report):
    with open(report) as handle:
        items = json.load(handle)["checks"]["slack"]["items"]
    lines = []
    for item in items:
        name = item.get("name", "")
        if name.split("/")[0] not in ("hold", "output_hold"):
            continue
        kind = NAME.match(name)
        if not kind:
            raise ValueError(f"{name}: not a check/mode/corner name")
        figures = TEXT.match(item.get("text", ""))
        if not figures:
            raise ValueError(f"{name}: cannot read the slack and endpoint in {item.get('text')!r}")
        check, mode, corner = kind.groups()
        slack_ns, start, end = figures.groups()
        lines.append(f"{mode} {corner} {check} {end} {float(slack_ns) * 1000:.3f}")
    if not lines:
        raise ValueError(f"{report} has no hold item")
    return lines


def main(report, listing):
    lines = endpoints(report)
    with open(listing, "w") as handle:
        handle.write("# mode corner check endpoint signoff_ps\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{CHECK}: {len(lines)} endpoints from {report}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(f"{CHECK}: FAIL usage: hold_compare.py REPORT_JSON LIST")
        sys.exit(1)
    try:
        sys.exit(main(*sys.argv[1:]))
    except Exception as problem:
        print(f"{CHECK}: FAIL {problem}")
        sys.exit(1)
