import argparse
import json
import os
import re
import sys

EXIT_WORDS = {0: "EQUIVALENT", 1: "NOT-EQUIVALENT", 2: "INCONCLUSIVE"}


def load(folder):
    """Exit code and report of one eqcheck run, or the reason there are none."""
    try:
        with open(os.path.join(folder, "status")) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return None, None, "no exit code, so eqcheck did not run"
    if status == 124:
        return status, None, "time-out"
    try:
        with open(os.path.join(folder, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return status, None, f"exit {status} and no report ({error})"
    if status not in EXIT_WORDS:
        return status, report, f"exit {status}: {report.get('why') or report.get('verdict')}"
    if report.get("exit_code") != status or report.get("verdict") != EXIT_WORDS[status]:
        return status, report, f"exit {status} but the report says {report.get('verdict')} (exit {report.get('exit_code')})"
    return status, report, None


def shape_problems(report, points, stores):
    """What the report says was compared, against what the job should compare."""
    problems = []
    designs = report.get("designs") or []
    if len(designs) != 2:
        return ["the report does not describe both designs"]
    for design in designs:
        compare = design.get("compare_points") or {}
        free = design.get("free_variables") or {}
        role = design.get("role")
        if compare.get("one_sided") or compare.get("common") != compare.get("collected"):
            problems.append(f"{role}: {compare.get('one_sided')} one-sided compare points")
        if points is not None and compare.get("common") != points:
            problems.append(f"{role}: {compare.get('common')} compare points, expected {points}")
        for key in ("open", "agreed_open", "broken", "cell_mismatch"):
            if compare.get(key):
                problems.append(f"{role}: {compare[key]} compare points {key}")
        skipped = {key: count for key, count in (compare.get("skipped") or {}).items() if count}
        if skipped:
            problems.append(f"{role}: compare points skipped {skipped}")
        if free.get("one_sided"):
            problems.append(f"{role}: {free['one_sided']} one-sided inputs or registers")
    counted = report.get("counted") or {}
    if counted.get("stores") != stores:
        problems.append(f"registers and clock gates {counted.get('stores')}, expected {stores}")
    if any(counted.get("instances_dropped") or []):
        problems.append(f"instances dropped {counted.get('instances_dropped')}")
    comparison = report.get("comparison") or {}
    if comparison.get("differences_truncated"):
        problems.append("the list of differences was cut short")
    return problems


def register(point):
    """Register bit or cell of an eqcheck compare point such as 'u_x.q[3]$_DFF_P_:data'."""
    instance, _, pin = point.rpartition(":")
    if not instance:
        return point
    return re.sub(r"\$[^$\[\]]*$", "", instance)


def judge(folder):
    with open(os.path.join(folder, "manifest.json")) as handle:
        manifest = json.load(handle)
    summary = manifest["unchanged"]
    points = manifest["changed"]["points"]
    other, wrong, undecided, errors = [], [], [], []
    results = {}

    # UNCHANGED POINTS
    status, report, error = load(os.path.join(folder, "unchanged"))
    proved = None
    if error:
        errors.append(f"unchanged points: {error}")
    else:
        stores = [summary["start"]["stores"], summary["ECO"]["stores"]]
        problems = shape_problems(report, None, stores)
        errors += [f"unchanged points: {problem}" for problem in problems]
        comparison = report.get("comparison") or {}
        for difference in comparison.get("differences") or []:
            name = register(difference.get("golden") or "")
            if difference.get("witness"):
                other.append((name, f"{difference.get('golden')} differs, with a witness"))
            else:
                undecided.append((name, f"{difference.get('golden')} differs, with no witness"))
        if status == 0 and not problems and comparison.get("compare_points_compared") == comparison.get("compare_points_comparable"):
            proved = comparison.get("compare_points_compared", 0) - len(summary["cut"])
        elif status != 0 and not comparison.get("differences"):
            undecided.append(("unchanged points", report.get("why") or "no reason given"))

    # CHANGED AND NEW POINTS
    status, report, error = load(os.path.join(folder, "changed"))
    if error:
        errors.append(f"changed points: {error}")
    else:
        problems = shape_problems(report, len(points), [0, 0])
        errors += [f"changed points: {problem}" for problem in problems]
        comparison = report.get("comparison") or {}
        for difference in comparison.get("differences") or []:
            match = re.fullmatch(r"point\[(\d+)\]", difference.get("golden") or "")
            if not match or int(match.group(1)) >= len(points):
                errors.append(f"changed points: a difference at {difference.get('golden')}, which is no point")
                continue
            point = points[int(match.group(1))]
            label = f"{point['point']} {point['kind']}"
            if difference.get("witness"):
                wrong.append((point["point"], f"{point['kind']} differs from the RTL, with a witness"))
                results[label] = "differs from the RTL"
            else:
                undecided.append((point["point"], f"{point['kind']} differs from the RTL, with no witness"))
                results[label] = "undecided"
        if status == 0 and not problems:
            for point in points:
                results[f"{point['point']} {point['kind']}"] = "proved against the RTL"
        elif status != 0 and not comparison.get("differences"):
            undecided.append(("changed points", report.get("why") or "no reason given"))
    return manifest, proved, results, other, wrong, undecided, errors


def write_points(path, manifest, results):
    changed = set(manifest["changed_registers"]) | set(manifest["changed_gates"])
    lines = [f"{'point':<46} {'kind':<12} {'change':<8} result"]
    for point in manifest["changed"]["points"]:
        label = f"{point['point']} {point['kind']}"
        lines.append(f"{point['point']:<46} {point['kind']:<12} {'changed' if point['point'] in changed else 'new':<8} "
                     f"{results.get(label, 'no verdict')}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--expect", help="'wrong POINT' or 'other POINT', for a bad case")
    args = parser.parse_args()

    try:
        manifest, proved, results, other, wrong, undecided, errors = judge(args.folder)
    except (OSError, ValueError, KeyError) as error:
        print(f"flits equivalence: FAIL no manifest or an unreadable one ({error})")
        return 1

    # LISTING
    summary = manifest["unchanged"]
    lines = write_points(os.path.join(args.folder, "points.txt"), manifest, results)
    if not args.expect:
        print("\n".join(lines))
    for role in ("start", "ECO"):
        if summary[role]["loose"]:
            print(f"taken out of the {role}: {len(summary[role]['loose'])} spare or lock-up cells only there, "
                  f"such as {', '.join(summary[role]['loose'][:3])}")
        tied = summary[role]["tied"]
        if tied:
            print(f"tied low in the {role}: {len(tied)} scan inputs that cells taken out drove, such as {', '.join(tied[:3])}")
    for point, how in other:
        print(f"other      {point}: {how}")
    for point, how in wrong:
        print(f"wrong      {point}: {how}")
    for point, how in undecided:
        print(f"undecided  {point}: {how}")
    for error in errors:
        print(f"error      {error}")

    total = len(manifest["changed"]["points"])
    right = sum(result == "proved against the RTL" for result in results.values())
    passed = proved is not None and right == total and not (other or wrong or undecided or errors)
    if passed:
        print(f"flits equivalence: PASS {proved} points of the start proved equal in the ECO; "
              f"{len(summary['cut'])} changed pins cut, {len(manifest['new_registers'])} new registers "
              f"and {len(manifest['new_gates'])} new clock gates; {total} changed and new points proved against the RTL")
    else:
        print(f"flits equivalence: FAIL {len(other)} other points differ, {len(wrong)} changed or new points differ "
              f"from the RTL, {len(undecided)} undecided, {len(errors)} errors; {right} of {total} changed and new points proved")
    if not args.expect:
        return 0 if passed else 1

    # BAD CASE
    kind, _, point = args.expect.partition(" ")
    named = [name for name, _ in (wrong if kind == "wrong" else other)]
    reasons = []
    if passed:
        reasons.append("the check passed")
    if point not in named:
        reasons.append(f"{point} is not named {kind}")
    if set(named) - {point} or (other if kind == "wrong" else wrong):
        reasons.append("other points are named too")
    if undecided or errors:
        reasons.append("points are undecided or a run failed")
    if reasons:
        print(f"bad case: FAIL expected {args.expect}, but {'; '.join(reasons)}")
        return 1
    print(f"bad case: PASS the check failed with {point} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
