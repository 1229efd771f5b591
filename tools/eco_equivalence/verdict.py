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


def shape_problems(report, points):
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
    if any(counted.get("instances_dropped") or []):
        problems.append(f"instances dropped {counted.get('instances_dropped')}")
    return problems


def judge(folder):
    with open(os.path.join(folder, "manifest.json")) as handle:
        manifest = json.load(handle)
    differs, missing, extra, undecided, errors = [], [], [], [], []

    # Everything but the counter D pins
    status, report, error = load(os.path.join(folder, "proof"))
    proved = None
    if error:
        errors.append(f"proof: {error}")
    else:
        problems = shape_problems(report, None)
        errors += [f"proof: {problem}" for problem in problems]
        comparison = report.get("comparison") or {}
        if status == 0 and not problems:
            proved = comparison.get("compare_points_compared", 0) - len(manifest["bits"])
        for difference in comparison.get("differences") or []:
            if difference.get("witness_complete"):
                extra.append((difference.get("golden"), "differs, with a witness"))
            else:
                undecided.append((difference.get("golden"), "differs without a complete witness"))
        if comparison.get("differences_truncated"):
            errors.append("proof: the list of differences was cut short")
        if status != 0 and not comparison.get("differences"):
            undecided.append(("proof", report.get("why") or "no reason given"))

    # The sweep lists what the proof left
    if status != 0:
        sweep_status, sweep, error = load(os.path.join(folder, "sweep"))
        if error:
            errors.append(f"sweep: {error}")
        else:
            named = {point for point, _ in extra + undecided}
            for reason in sweep.get("reasons") or []:
                if reason.get("objects_count", len(reason.get("objects") or [])) != len(reason.get("objects") or []):
                    errors.append(f"sweep: {len(reason.get('objects') or [])} of {reason.get('objects_count')} "
                                  f"points listed for {reason.get('code')}")
                for entry in reason.get("objects") or []:
                    word, _, point = entry.partition(" ")
                    if point in named:
                        continue
                    if word == "differs":
                        extra.append((point, "differs in the sweep"))
                    else:
                        undecided.append((point, f"{word} in the sweep"))

    # Each counter bit on its own
    for bit in manifest["bits"]:
        register = bit["register"]
        status, report, error = load(os.path.join(folder, bit["folder"]))
        if error:
            errors.append(f"{register}: {error}")
            continue
        problems = shape_problems(report, 1)
        if problems:
            errors += [f"{register}: {problem}" for problem in problems]
            continue
        found = [difference for difference in (report.get("comparison") or {}).get("differences") or []
                 if difference.get("golden") == manifest["point_port"]]
        if status == 1 and found and found[0].get("witness_complete"):
            differs.append(register)
        elif status == 0:
            missing.append(register)
        else:
            undecided.append((f"{register} D input", report.get("why") or "no witness"))
    return manifest, proved, differs, missing, extra, undecided, errors


def bit_ranges(indices):
    indices = sorted(indices)
    ranges = []
    for index in indices:
        if ranges and index == ranges[-1][1] + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges) or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--expect", help="'missing REGISTER[BIT]' or 'extra POINT', for a bad case")
    args = parser.parse_args()

    try:
        manifest, proved, differs, missing, extra, undecided, errors = judge(args.folder)
    except (OSError, ValueError, KeyError) as error:
        print(f"ECO equivalence: FAIL no manifest or an unreadable one ({error})")
        return 1

    # Listing
    total = len(manifest["bits"])
    print(f"{'counter':<28} {'differ':<9} {'bits':<12} missing")
    for counter in manifest["counters"]:
        def indices(registers):
            return [int(re.search(r"\[(\d+)\]$", register).group(1)) for register in registers
                    if register.startswith(counter + "[")]
        found = indices(differs)
        print(f"{counter:<28} {len(found):>2} of {manifest['width']:<3} {bit_ranges(found):<12} "
              f"{bit_ranges(indices(missing)) if indices(missing) else '-'}")
    for register in missing:
        print(f"missing    {register} D input, proved equal to the base")
    for point, how in extra:
        print(f"extra      {point} {how}")
    for point, how in undecided:
        print(f"undecided  {point}: {how}")
    for error in errors:
        print(f"error      {error}")

    passed = len(differs) == total and not (missing or extra or undecided or errors) and proved is not None
    if passed:
        print(f"ECO equivalence: PASS {total} points differ, all counter D inputs; {proved} points proved equal")
    else:
        print(f"ECO equivalence: FAIL {len(differs)} of {total} counter D inputs differ; {len(missing)} missing, "
              f"{len(extra)} other points differ, {len(undecided)} undecided, {len(errors)} errors")
    if not args.expect:
        return 0 if passed else 1

    # Bad case
    kind, _, point = args.expect.partition(" ")
    named = [register for register in missing] if kind == "missing" else [name for name, _ in extra]
    reasons = []
    if passed:
        reasons.append("the check passed")
    if point not in named:
        reasons.append(f"{point} is not named {kind}")
    if kind == "missing" and (extra or set(missing) - {point}):
        reasons.append("other points are named too")
    if kind == "extra" and missing:
        reasons.append("counter bits are named missing too")
    if undecided or errors:
        reasons.append("points are undecided or a run failed")
    if reasons:
        print(f"bad case: FAIL expected {args.expect}, but {'; '.join(reasons)}")
        return 1
    print(f"bad case: PASS the check failed with {point} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
