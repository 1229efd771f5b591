#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

RUN_TIMEOUT_S = 120
EQUIVALENT = "equivalent"
FAILED = re.compile(r"(ERROR|BENCH FAIL|%Error)")

# Runs that kill most mutants early come first; the others follow in the order of the list.
FIRST_TESTS = ["masks", "apb", "counter_clear", "resets"]


class MutantError(Exception):
    pass


# MUTANTS
# Each mutant replaces the target text inside its anchor, which must occur once
# in the patched file. The mutants are built into a single bench and chosen at
# run time by +eco_mutant=N.

def decode_mutants():
    target = "(access_index < 10'd13)"
    anchor = "assign index_valid  = " + target + " | is_credit | is_weight;"
    mutants = [
        ("(access_index >= 10'd13)", "index limit comparison inverted"),
    ]
    for bit in range(10):
        value = 13 ^ (1 << bit)
        mutants.append((f"(access_index < 10'd{value})", f"index limit 13 bit {bit} inverted ({value})"))
    return [("txs_apb_regs.v", anchor, target) + m for m in mutants]


def clear_mutants():
    target = "write_strobe & (access_index == 10'd9 + sublink)"
    anchor = "assign flits_clear[sublink] = " + target + ";"
    mutants = [
        ("(access_index == 10'd9 + sublink)", "write strobe dropped, every access clears"),
        ("write_strobe | (access_index == 10'd9 + sublink)", "& becomes |"),
        ("write_strobe & (access_index != 10'd9 + sublink)", "== becomes !="),
        ("write_strobe & (access_index == 10'd9)", "sublink term dropped, index 9 clears all"),
        ("write_strobe & (access_index[2:0] == 3'(9 + sublink))", "index bits [9:3] not compared"),
        ("perform & (access_index == 10'd9 + sublink)", "reads clear (write and ready dropped)"),
        ("perform & access_write & index_valid & (access_index == 10'd9 + sublink)",
         "core_ready dropped", EQUIVALENT),
    ]
    for bit in range(10):
        value = 9 ^ (1 << bit)
        mutants.append((f"write_strobe & (access_index == 10'd{value} + sublink)",
                        f"first index 9 bit {bit} inverted ({value})"))
    for level in (0, 1):
        for sublink in range(4):
            mutants.append((f"(sublink == {sublink}) ? 1'b{level} : ({target})",
                            f"flits_clear[{sublink}] stuck at {level}"))
    return [("txs_apb_regs.v", anchor, target) + m for m in mutants]


def gate_mutants():
    target = "flit_event[sublink] | flits_clear[sublink] | ~rst_n"
    anchor = ".enable  (" + target + "),"
    mutants = [
        ("flits_clear[sublink] | ~rst_n", "gate: event term dropped"),
        ("flit_event[sublink] | ~rst_n", "gate: clear term dropped"),
        ("flit_event[sublink] | flits_clear[sublink]", "gate: reset term dropped"),
        ("flit_event[sublink] | flits_clear[sublink] | rst_n", "gate: reset term inverted"),
        ("flit_event[sublink] & flits_clear[sublink] | ~rst_n", "gate: first | becomes &"),
        ("flit_event[0] | flits_clear[sublink] | ~rst_n", "gate: opens on the events of sublink 0"),
        ("flit_event[sublink] | flits_clear[0] | ~rst_n", "gate: opens on the clear of sublink 0"),
        ("1'b1", "gate: always open", EQUIVALENT),
    ]
    for sublink in range(4):
        mutants.append((f"(sublink == {sublink}) ? 1'b0 : ({target})", f"gate {sublink}: enable stuck at 0"))
    return [("txs_apb_regs.v", anchor, target) + m for m in mutants]


def counter_mutants():
    register = "sublink_flits[16*sublink +: 16]"
    reset_anchor = f"if (!rst_n) begin\n          {register} <= 16'd0;"
    clear_anchor = f"end else if (flits_clear[sublink]) begin\n          {register} <= 16'd0;"
    event = f"flit_event[sublink] && ({register} != 16'hFFFF)"
    event_anchor = f"end else if ({event}) begin"
    increment = f"{register} + 16'd1"
    increment_anchor = f"{register} <= {increment};"
    mutants = [
        (reset_anchor, "!rst_n", "rst_n", "reset condition inverted"),
        (reset_anchor, "!rst_n", "1'b0", "reset lost"),
        (clear_anchor, "flits_clear[sublink]", "!flits_clear[sublink]", "clear condition inverted"),
        (clear_anchor, "flits_clear[sublink]", "1'b0", "clear dropped"),
        (clear_anchor, "flits_clear[sublink]", "1'b1", "clear stuck at 1"),
        (clear_anchor, "flits_clear[sublink]", "flits_clear[sublink] && !flit_event[sublink]",
         "event ahead of the clear"),
        (clear_anchor, "flits_clear[sublink]", "flits_clear[(sublink + 1) % 4]", "clear of the next sublink"),
        (clear_anchor, "16'd0", register, "clear holds the count"),
        (clear_anchor, "16'd0", "{15'd0, flit_event[sublink]}", "event at the clear edge counted"),
        (event_anchor, event, "flit_event[sublink]", "saturation dropped, the count wraps"),
        (event_anchor, event, f"flit_event[sublink] || ({register} != 16'hFFFF)", "&& becomes ||"),
        (event_anchor, event, f"flit_event[sublink] && ({register} == 16'hFFFF)", "saturation test inverted"),
        (event_anchor, event, f"({register} != 16'hFFFF)", "event term dropped", EQUIVALENT),
        (event_anchor, event, f"flit_event[(sublink + 1) % 4] && ({register} != 16'hFFFF)",
         "event of the next sublink"),
        (increment_anchor, increment, f"{register} + 16'd2", "increment by 2"),
        (increment_anchor, increment, f"{register} - 16'd1", "decrement"),
        (increment_anchor, increment, "16'd1", "count loaded with 1"),
        (increment_anchor, increment, register, "count holds"),
    ]
    for bit in range(16):
        mutants.append((reset_anchor, "16'd0", f"16'h{1 << bit:04X}", f"reset value bit {bit} set"))
        mutants.append((clear_anchor, "16'd0", f"16'h{1 << bit:04X}", f"clear value bit {bit} set"))
        mutants.append((event_anchor, event, f"flit_event[sublink] && ({register} != 16'h{0xFFFF ^ (1 << bit):04X})",
                        f"saturation value bit {bit} inverted"))
    return [("txs_apb_regs.v",) + m for m in mutants]


def read_mutants():
    mutants = []
    for sublink in range(4):
        index = 9 + sublink
        slice_text = f"sublink_flits[{16 * sublink + 15}:{16 * sublink}]"
        other = f"sublink_flits[{16 * ((sublink + 1) % 4) + 15}:{16 * ((sublink + 1) % 4)}]"
        target = "{16'd0, " + slice_text + "}"
        anchor = f"10'd{index}:{' ' * (3 if index < 10 else 2)}read_value = {target};"
        label = f"10'd{index}:"
        mutants += [
            ("txs_apb_regs.v", anchor, target, "{16'd0, " + other + "}", f"row {index} reads the next sublink"),
            ("txs_apb_regs.v", anchor, target, "32'd0", f"row {index} reads 0"),
            ("txs_apb_regs.v", anchor, target, "{16'd1, " + slice_text + "}", f"row {index} bit 16 set"),
            ("txs_apb_regs.v", anchor, target, "{16'd0, " + slice_text + " ^ 16'h0001}", f"row {index} bit 0 inverted"),
            ("txs_apb_regs.v", anchor, target, "{16'd0, " + slice_text + " ^ 16'h8000}", f"row {index} bit 15 inverted"),
            ("txs_apb_regs.v", anchor, label, f"10'd{index + 4}:", f"row {index} decoded at index {index + 4}"),
        ]
    return mutants


def top_mutants():
    terms = [f"fifo_wr_sublink == 2'd{sublink}" for sublink in (3, 2, 1, 0)]
    target = ("{4{fifo_wr_valid}} & {" + ", ".join(terms[:2]) + ",\n" + " " * 44 + ", ".join(terms[2:]) + "}")
    anchor = "assign flit_event = " + target + ";"

    def with_terms(changed):
        return "{4{fifo_wr_valid}} & {" + ", ".join(changed) + "}"

    mutants = [
        ("{" + ", ".join(terms) + "}", "valid dropped, the held sublink counts every cycle"),
        (with_terms(list(reversed(terms))), "sublink order reversed"),
        ("{4{grant_valid}} & {" + ", ".join(t.replace("fifo_wr_sublink", "grant_sublink") for t in terms) + "}",
         "counted at the grant register, replays left out"),
    ]
    for position, sublink in enumerate((3, 2, 1, 0)):
        for change, text in (("compare constant +1", f"fifo_wr_sublink == 2'd{(sublink + 1) % 4}"),
                             ("== becomes !=", f"fifo_wr_sublink != 2'd{sublink}"),
                             ("stuck at 0", "1'b0"),
                             ("stuck at 1", "1'b1")):
            changed = list(terms)
            changed[position] = text
            mutants.append((with_terms(changed), f"flit_event[{sublink}] {change}"))
    port_anchor = ".flit_event       (flit_event),"
    return [("kaimai_txs.v", anchor, target) + m for m in mutants] + [
        ("kaimai_txs.v", port_anchor, "(flit_event)", "4'b0000", "flit_event not connected"),
        ("kaimai_txs.v", port_anchor, "(flit_event)", "{flit_event[2:0], flit_event[3]}", "flit_event rotated"),
        ("kaimai_txs.v", port_anchor, "(flit_event)", "flit_event & ~fifo_wr_rst",
         "writes into a FIFO in reset left out"),
    ]


def all_mutants():
    mutants = decode_mutants() + clear_mutants() + gate_mutants() + counter_mutants() + read_mutants() + top_mutants()
    table = []
    for number, mutant in enumerate(mutants, start=1):
        file, anchor, target, replacement, change = mutant[:5]
        table.append({"id": number, "file": file, "anchor": anchor, "target": target,
                      "replacement": replacement, "change": change,
                      "expect": mutant[5] if len(mutant) > 5 else "killed"})
    return table


def inert_mutant(number):
    anchor = "end else if (flits_clear[sublink]) begin\n          sublink_flits[16*sublink +: 16] <= 16'd0;"
    return {"id": number, "file": "txs_apb_regs.v", "anchor": anchor, "target": "16'd0",
            "replacement": "16'h0000", "change": "clear value written as 16'h0000 (no change)",
            "expect": "killed"}


# SCHEMA
def locate(text, mutant):
    if text.count(mutant["anchor"]) != 1:
        raise MutantError(f"mutant {mutant['id']}: anchor found {text.count(mutant['anchor'])} times "
                          f"in {mutant['file']}: {mutant['anchor']!r}")
    if mutant["anchor"].count(mutant["target"]) != 1:
        raise MutantError(f"mutant {mutant['id']}: target {mutant['target']!r} is not once in its anchor")
    return text.find(mutant["anchor"]) + mutant["anchor"].find(mutant["target"])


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
                raise MutantError(f"{file}: mutant targets overlap at line {text.count(chr(10), 0, start) + 1}")
        for start, target in reversed(spans):
            # A case label cannot take a condition, so its mutant swaps in a label that no access reaches.
            if target.endswith(":"):
                (mutant,) = groups[(start, target)]
                label = target[:-1]
                choice = f"((eco_mutant == {mutant['id']}) ? {mutant['replacement'][:-1]} : {label}):"
            else:
                choice = f"({target})"
                for mutant in reversed(groups[(start, target)]):
                    choice = f"((eco_mutant == {mutant['id']}) ? ({mutant['replacement']}) : {choice})"
            text = text[:start] + choice + text[start + len(target):]
        header = re.search(r"\bmodule\b.*?\n\);\n", text, re.S)
        if not header:
            raise MutantError(f"{file}: no end of the port list")
        selector = ("\n  integer eco_mutant;\n\n"
                    "  initial if (!$value$plusargs(\"eco_mutant=%d\", eco_mutant)) eco_mutant = 0;\n")
        text = text[:header.end()] + selector + text[header.end():]
        path.write_text(text)


def build(args, schema_dir, out):
    sources = sorted((schema_dir / "models").glob("*.v"))
    sources += [s for s in sorted(schema_dir.glob("*.v")) if s.name != "txs_sram_1p_wide.v"]
    sources += [Path(args.cell), Path(args.bench) / "kaimai_txs_model.sv", Path(args.bench) / "kaimai_txs_tb.sv"]
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal",
               "--top-module", "kaimai_txs_tb", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(out / "obj"), "-o", "Vkaimai_txs_tb"] + [str(s) for s in sources]
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print((out / "build.log").read_text()[-3000:])
            raise MutantError("the bench with the mutants does not build")
    return out / "obj" / "Vkaimai_txs_tb"


# RUNS
def run_name(plusargs):
    return re.sub(r" \+", ",", plusargs.lstrip("+"))


def test_of(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else ""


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
            if stop_early and FAILED.match(line):
                process.kill()
                break
        status = process.wait()
    log.write_text("\n".join(lines) + "\n")
    if status == 124:
        lines.append("TIMEOUT")
    judged = [line for line in lines if not line.startswith("- ")]
    passed = (bool(judged) and judged[-1] == "BENCH PASS" and not any(FAILED.match(line) for line in judged))
    return passed, (judged[-1] if judged else "no output")


def judge(binary, mutant, runs, args, log_dir):
    for plusargs in runs:
        passed, last = run(binary, plusargs, mutant["id"], args, log_dir)
        if not passed:
            return "killed", run_name(plusargs), last
    return "survived", "", ""


def mutate(args):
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
    missing = [test for test in FIRST_TESTS if not any(test_of(r) == test for r in runs)]
    if missing:
        raise MutantError(f"{args.runs} has no run of {', '.join(missing)}")
    ordered = [r for test in FIRST_TESTS for r in runs if test_of(r) == test]
    ordered += [r for r in runs if r not in ordered]

    # NO MUTANT
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        baseline = list(pool.map(lambda r: (r,) + run(binary, r, 0, args, log_dir, False), runs))
    for plusargs, passed, last in baseline:
        print(f"{'PASS' if passed else 'FAIL'} no mutant  {run_name(plusargs)}  {'' if passed else last}")
    if not all(passed for _, passed, _ in baseline):
        raise MutantError("the bench fails with no mutant on")

    # EVERY MUTANT
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        verdicts = list(pool.map(lambda m: judge(binary, m, ordered, args, log_dir), mutants))

    rows = []
    for mutant, (verdict, by, last) in zip(mutants, verdicts):
        if mutant["expect"] == EQUIVALENT and verdict == "survived":
            verdict = "survived, equivalent"
        rows.append([mutant["id"], f"{mutant['file']}:{mutant['line']}", mutant["change"], verdict, by, last])
    with open(out / "mutants.csv", "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["id", "place", "change", "verdict", "run", "last line"])
        writer.writerows(rows)

    print(f"{'id':>4}  {'place':<20} {'change':<52} verdict")
    for number, place, change, verdict, by, _ in rows:
        print(f"{number:>4}  {place:<20} {change:<52} {verdict}{' by ' + by if by else ''}")
    killed = sum(1 for row in rows if row[3] == "killed")
    equivalent = sum(1 for row in rows if row[3] == "survived, equivalent")
    survived = len(rows) - killed - equivalent
    print(f"mutants: {killed} killed, {survived} survived, {equivalent} equivalent survived, "
          f"{time.time() - started:.0f} s")
    return 1 if survived else 0


def main():
    parser = argparse.ArgumentParser(description="mutants of the sublink flit counters against the patched bench")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inert", action="store_true", help="only a mutant that changes nothing")
    args = parser.parse_args()
    # Exit 1 is kept for survivors, so that the bad case cannot pass on a broken setup.
    try:
        return mutate(args)
    except MutantError as error:
        print(f"eco_mutants: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
