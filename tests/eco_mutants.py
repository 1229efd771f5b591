#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RUN_TIMEOUT_S = 120
EQUIVALENT = "equivalent"

# MUTANTS
# Each mutant replaces the target text inside its anchor, which must occur once
# in the patched file. Mutants of one target are built into a single bench and
# chosen at run time by +eco_mutant=N.

APB_TARGET = "write_strobe & (access_index == 10'd4 + counter)"
APB_ANCHOR = "assign cnt_clear[counter] = " + APB_TARGET + ";"

REPLAY_COUNTERS = [
    # clear bit, register, event
    (0, "cnt_ack_ignored", "ack_ignored"),
    (1, "cnt_nack_ignored", "nack_ignored"),
    (2, "cnt_replay", "start"),
    (3, "cnt_timeout", "timeout_start"),
]


def apb_mutants():
    mutants = [
        ("(access_index == 10'd4 + counter)", "write strobe dropped, every access clears"),
        ("write_strobe | (access_index == 10'd4 + counter)", "& becomes |"),
        ("write_strobe & (access_index != 10'd4 + counter)", "== becomes !="),
        ("write_strobe & (access_index == 10'd3 + counter)", "first index 3 (STATUS)"),
        ("write_strobe & (access_index == 10'd4)", "counter term dropped, index 4 clears all"),
        ("write_strobe & (access_index[2:0] == 3'(4 + counter))", "index bits [9:3] not compared"),
        ("perform & (access_index == 10'd4 + counter)", "reads clear (write and ready dropped)"),
        ("perform & access_write & index_valid & (access_index == 10'd4 + counter)",
         "core_ready dropped", EQUIVALENT),
    ]
    for bit in range(10):
        value = 4 ^ (1 << bit)
        mutants.append((f"write_strobe & (access_index == 10'd{value} + counter)",
                        f"constant 4 bit {bit} inverted ({value})"))
    for level in (0, 1):
        for counter in range(5):
            mutants.append((f"(counter == {counter}) ? 1'b{level} : ({APB_TARGET})",
                            f"cnt_clear[{counter}] stuck at {level}"))
    return [("txs_apb_regs.v", APB_ANCHOR, APB_TARGET) + m for m in mutants]


def top_mutants():
    ingress_anchor = ".cnt_clear       (cnt_clear[0]),"
    replay_anchor = ".cnt_clear        (cnt_clear[4:1]),"
    return [
        ("kaimai_txs.v", ingress_anchor, "cnt_clear[0]", "cnt_clear[1]", "ingress takes cnt_clear[1]"),
        ("kaimai_txs.v", ingress_anchor, "cnt_clear[0]", "1'b0", "ingress clear not connected"),
        ("kaimai_txs.v", replay_anchor, "cnt_clear[4:1]", "cnt_clear[3:0]", "replay takes cnt_clear[3:0]"),
        ("kaimai_txs.v", replay_anchor, "cnt_clear[4:1]",
         "{cnt_clear[1], cnt_clear[2], cnt_clear[3], cnt_clear[4]}", "replay clear bits reversed"),
        ("kaimai_txs.v", replay_anchor, "cnt_clear[4:1]", "4'b0000", "replay clear not connected"),
    ]


def counter_mutants(file, condition, register, event, indent):
    condition_anchor = f"if ({condition}) begin"
    value_anchor = f"if ({condition}) begin\n{indent}{register} <= 16'd0;"
    name = register[4:]
    mutants = [
        (condition_anchor, condition, f"!{condition}", f"{name}: clear condition inverted"),
        (condition_anchor, condition, "1'b0", f"{name}: clear dropped"),
        (condition_anchor, condition, "1'b1", f"{name}: clear stuck at 1"),
        (condition_anchor, condition, f"{condition} && !({event} && {register} != 16'hFFFF)",
         f"{name}: event ahead of the clear"),
        (value_anchor, "16'd0", register, f"{name}: clear holds the count"),
        (value_anchor, "16'd0", f"({event} ? 16'd1 : 16'd0)", f"{name}: event at the clear edge counted"),
    ]
    for bit in range(16):
        mutants.append((value_anchor, "16'd0", f"16'h{1 << bit:04X}", f"{name}: clear value bit {bit} set"))
    return [(file,) + m for m in mutants]


def all_mutants():
    mutants = apb_mutants() + top_mutants()
    mutants += counter_mutants("txs_ingress.v", "cnt_clear", "cnt_vc_mismatch", "mismatch", " " * 6)
    for bit, register, event in REPLAY_COUNTERS:
        mutants += counter_mutants("txs_replay.v", f"cnt_clear[{bit}]", register, event, " " * 8)
    table = []
    for number, mutant in enumerate(mutants, start=1):
        file, anchor, target, replacement, change = mutant[:5]
        table.append({"id": number, "file": file, "anchor": anchor, "target": target,
                      "replacement": replacement, "change": change,
                      "expect": mutant[5] if len(mutant) > 5 else "killed"})
    return table


def inert_mutant(number):
    anchor = "else if (cnt_clear) begin\n      cnt_vc_mismatch <= 16'd0;"
    return {"id": number, "file": "txs_ingress.v", "anchor": anchor, "target": "16'd0",
            "replacement": "16'h0000", "change": "vc_mismatch: clear value written as 16'h0000 (no change)",
            "expect": "killed"}


# SCHEMA
def locate(text, mutant):
    anchor_at = text.find(mutant["anchor"])
    if anchor_at < 0 or text.count(mutant["anchor"]) != 1:
        raise SystemExit(f"mutant {mutant['id']}: anchor found {text.count(mutant['anchor'])} times "
                         f"in {mutant['file']}: {mutant['anchor']!r}")
    offset = mutant["anchor"].find(mutant["target"])
    if offset < 0 or mutant["anchor"].count(mutant["target"]) != 1:
        raise SystemExit(f"mutant {mutant['id']}: target {mutant['target']!r} is not once in its anchor")
    return anchor_at + offset


def write_schema(rtl_dir, schema_dir, mutants):
    shutil.rmtree(schema_dir, ignore_errors=True)
    shutil.copytree(rtl_dir, schema_dir)
    for file in sorted({m["file"] for m in mutants}):
        path = schema_dir / file
        text = path.read_text()
        groups = {}
        for mutant in (m for m in mutants if m["file"] == file):
            start = locate(text, mutant)
            mutant["line"] = text.count("\n", 0, start) + 1
            groups.setdefault((start, mutant["target"]), []).append(mutant)
        spans = sorted(groups)
        for (start, target), (next_start, _) in zip(spans, spans[1:]):
            if start + len(target) > next_start:
                raise SystemExit(f"{file}: mutant targets overlap at line {text.count(chr(10), 0, start) + 1}")
        for start, target in reversed(spans):
            choice = f"({target})"
            for mutant in reversed(groups[(start, target)]):
                choice = f"((eco_mutant == {mutant['id']}) ? ({mutant['replacement']}) : {choice})"
            text = text[:start] + choice + text[start + len(target):]
        header = re.search(r"\bmodule\b.*?\n\);\n", text, re.S)
        if not header:
            raise SystemExit(f"{file}: no end of the port list")
        selector = ("\n  integer eco_mutant;\n\n"
                    "  initial if (!$value$plusargs(\"eco_mutant=%d\", eco_mutant)) eco_mutant = 0;\n")
        text = text[:header.end()] + selector + text[header.end():]
        path.write_text(text)


def build(args, schema_dir, out):
    sources = sorted((schema_dir / "models").glob("*.v")) + sorted(schema_dir.glob("*.v"))
    sources += [Path(args.cell), Path(args.bench) / "kaimai_txs_model.sv", Path(args.bench) / "kaimai_txs_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal",
               "--top-module", "kaimai_txs_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(out / "obj"), "-o", "Vkaimai_txs_tb"] + [str(s) for s in sources]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((out / "build.log").read_text()[-3000:])
            raise SystemExit("the bench with the mutants does not build")
    return out / "obj" / "Vkaimai_txs_tb"


# RUNS
def run_name(plusargs):
    return re.sub(r" \+", ",", plusargs.lstrip("+"))


# A run of a mutant stops at its first error line, because that decides it.
def run(binary, plusargs, mutant, args, log_dir, stop_early=True):
    log = log_dir / f"{mutant}_{run_name(plusargs)}.log"
    command = ["timeout", str(RUN_TIMEOUT_S), "stdbuf", "-oL", str(binary)] + plusargs.split()
    command += [f"+eco_mutant={mutant}", f"+period_ns={args.period}"]
    lines = []
    with subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          errors="replace") as process:
        for line in process.stdout:
            lines.append(line.rstrip("\n"))
            if stop_early and re.match(r"(ERROR|BENCH FAIL|%Error)", line):
                process.kill()
                break
        status = process.wait()
    log.write_text("\n".join(lines) + "\n")
    if status == 124:
        lines.append("TIMEOUT")
    judged = [line for line in lines if not line.startswith("- ")]
    passed = (bool(judged) and judged[-1] == "BENCH PASS"
              and not any(re.match(r"(ERROR|BENCH FAIL|%Error)", line) for line in judged))
    return passed, (judged[-1] if judged else "no output")


def judge(binary, mutant, first_runs, other_runs, args, log_dir):
    for plusargs in first_runs + other_runs:
        passed, last = run(binary, plusargs, mutant["id"], args, log_dir)
        if not passed:
            return "killed", run_name(plusargs), last
    return "survived", "", ""


def main():
    parser = argparse.ArgumentParser(description="mutants of the counter clear against the patched bench")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inert", action="store_true", help="only a mutant that changes nothing")
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    log_dir = out / "runs"
    log_dir.mkdir(parents=True)

    mutants = all_mutants()
    if args.inert:
        mutants = [inert_mutant(len(mutants) + 1)]
    write_schema(Path(args.rtl), out / "rtl", mutants)
    started = time.time()
    binary = build(args, out / "rtl", out)
    print(f"bench with {len(mutants)} mutants built in {time.time() - started:.0f} s")

    runs = [line.strip() for line in Path(args.runs).read_text().splitlines() if line.strip()]
    first_runs = [r for r in runs if "+test=counter_clear" in r.split()]
    other_runs = [r for r in runs if r not in first_runs]
    if not first_runs:
        raise SystemExit(f"{args.runs} has no counter_clear run")

    # NO MUTANT
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        baseline = list(pool.map(lambda r: (r,) + run(binary, r, 0, args, log_dir, False), runs))
    for plusargs, passed, last in baseline:
        print(f"{'PASS' if passed else 'FAIL'} no mutant  {run_name(plusargs)}  {'' if passed else last}")
    if not all(passed for _, passed, _ in baseline):
        print("the bench fails with no mutant on")
        return 2

    # EVERY MUTANT
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        verdicts = list(pool.map(lambda m: judge(binary, m, first_runs, other_runs, args, log_dir), mutants))

    rows = []
    for mutant, (verdict, by, last) in zip(mutants, verdicts):
        if mutant["expect"] == EQUIVALENT and verdict == "survived":
            verdict = "survived, equivalent"
        rows.append([mutant["id"], f"{mutant['file']}:{mutant['line']}", mutant["change"], verdict, by, last])
    with open(out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["id", "place", "change", "verdict", "run", "last line"])
        writer.writerows(rows)

    print(f"{'id':>4}  {'place':<20} {'change':<58} verdict")
    for number, place, change, verdict, by, _ in rows:
        print(f"{number:>4}  {place:<20} {change:<58} {verdict}{' by ' + by if by else ''}")
    killed = sum(1 for row in rows if row[3] == "killed")
    equivalent = sum(1 for row in rows if row[3] == "survived, equivalent")
    survived = len(rows) - killed - equivalent
    print(f"mutants: {killed} killed, {survived} survived, {equivalent} equivalent survived, "
          f"{time.time() - started:.0f} s")
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())
