import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("--expect", choices=("proved", "differs"), required=True)
    parser.add_argument("--point", help="the compare point that a bad case breaks, such as next_state[20]")
    args = parser.parse_args()

    problems = []
    try:
        with open(args.manifest) as handle:
            manifest = json.load(handle)
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL no report: {error}")
        return 1

    low, high = manifest["bits"]
    register = manifest["register"]
    points = {f"next_state[{index}]": f"{register}[{index}]" for index in range(low, high + 1)}
    for role in manifest["gate_roles"]:
        points[f"gate_{role}"] = f"{manifest['gate']} {role} pin"

    # What was compared
    comparison = report.get("comparison") or {}
    for design in report.get("designs") or []:
        compare = design.get("compare_points") or {}
        if compare.get("common") != len(points) or compare.get("one_sided"):
            problems.append(f"{design.get('role')}: {compare.get('common')} common and {compare.get('one_sided')} "
                            f"one-sided compare points, expected {len(points)} common")
        for key in ("open", "agreed_open", "broken"):
            if compare.get(key):
                problems.append(f"{design.get('role')}: {compare[key]} compare points {key}")
        skipped = {key: count for key, count in (compare.get("skipped") or {}).items() if count}
        if skipped:
            problems.append(f"{design.get('role')}: compare points skipped {skipped}")
    if (report.get("counted") or {}).get("stores") != [0, 0]:
        problems.append(f"registers left in the cut designs: {(report.get('counted') or {}).get('stores')}")
    if len(report.get("designs") or []) != 2:
        problems.append("the report does not describe both designs")

    if args.expect == "proved":
        if args.status != 0 or report.get("exit_code") != 0 or report.get("verdict") != "EQUIVALENT":
            problems.append(f"verdict {report.get('verdict')} (exit {args.status}): {report.get('why') or 'no reason given'}")
        if comparison.get("compare_points_compared") != len(points) or comparison.get("differences_found"):
            problems.append(f"{comparison.get('compare_points_compared')} compare points compared, "
                            f"{comparison.get('differences_found')} differences")
        if problems:
            for problem in problems:
                print(f"FAIL {problem}")
            return 1
        wall = (report.get("resources") or {}).get("wall_s")
        print(f"{'point':<34} {'compare point':<20} result")
        for name, label in points.items():
            print(f"{label:<34} {name:<20} proved")
        print(f"PASS {len(points)} of {len(points)} compare points proved in {wall:.1f} s: {report.get('claim')}")
        return 0

    differences = comparison.get("differences") or []
    named = [difference.get("golden") for difference in differences]
    if args.status != 1 or report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
        problems.append(f"verdict {report.get('verdict')} (exit {args.status}), expected NOT-EQUIVALENT (exit 1)")
    if not differences or not all(difference.get("witness") for difference in differences):
        problems.append("no difference with a witness")
    if args.point and args.point not in named:
        problems.append(f"{args.point} is not among the differences {named}")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1
    print(f"PASS differs at {', '.join(named)}, each with a witness: {report.get('why')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
