#!/usr/bin/env python3
"""Hold the SDC of the 1 GHz grade to that of the standard grade.

    check_grades.py STANDARD.sdc STANDARD.limits.toml GRADE.sdc GRADE.limits.toml
                    [STANDARD_SHIFT.sdc GRADE_SHIFT.sdc]

Outside comments, the two files must match line for line, except for the
core_clk period, its setup uncertainty, the fab_* and rx_* budgets and the
bounds that follow the core_clk period. Each of those must appear the expected
number of times and hold its grade's value from the grade's limits file. The
shift pair, when given, must match line for line.
"""
import re
import sys
import tomllib

NUMBER = r"([0-9]+(?:\.[0-9]+)?)"

# Graded lines: name, pattern, how many times it must appear.
GRADED = [
    ("core_clk period", rf"^create_clock -name core_clk -period {NUMBER} \[get_ports core_clk\]$", 1),
    ("core_clk setup uncertainty", rf"^set_clock_uncertainty -setup {NUMBER} \[get_clocks core_clk\]$", 1),
    ("fab_* input budget", rf"^set_input_delay \S+ -max {NUMBER} \$fabric_inputs$", 1),
    ("fab_* output budget", rf"^set_output_delay \S+ -max {NUMBER} \[get_ports fab_ready\[\*\]\]$", 1),
    ("rx_* input budget", rf"^set_input_delay \S+ -max {NUMBER} \$receive_inputs$", 1),
    ("reset pin bound", rf"^set_max_delay -ignore_clock_latency -from \[get_ports \{{core_rst_n tx_rst_n presetn\}}\] {NUMBER}$", 1),
    ("core_clk to tx_clk bound", rf"^set_max_delay -ignore_clock_latency -from \[get_clocks core_clk\] -to \[get_clocks tx_clk\] {NUMBER}$", 1),
    ("tx_clk to core_clk bound", rf"^set_max_delay -ignore_clock_latency -from \[get_clocks tx_clk\] -to \[get_clocks core_clk\] {NUMBER}$", 1),
    ("pclk to core_clk bound", rf"^set_max_delay -ignore_clock_latency -from \[get_clocks pclk\] -to \[get_clocks core_clk\] {NUMBER}$", 1),
]


def fail(message):
    print(f"Grade check: FAIL {message}")
    sys.exit(1)


def limits_values(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = [clock for clock in limits["timing"]["clock"] if clock["name"] == "core_clk"]
    ports = {port["name"]: port for port in limits["timing"]["port"]}
    if len(clocks) != 1 or "fab_*" not in ports or "rx_*" not in ports:
        fail(f"{path}: no single core_clk, fab_* or rx_* entry")
    period = clocks[0]["period_ns"] * 1000
    return {
        "core_clk period": period,
        "core_clk setup uncertainty": clocks[0]["uncertainty_ns"][1] * 1000,
        "fab_* input budget": ports["fab_*"]["input_ns"][1] * 1000,
        "fab_* output budget": ports["fab_*"]["output_ns"][1] * 1000,
        "rx_* input budget": ports["rx_*"]["input_ns"][1] * 1000,
        "reset pin bound": period,
        "core_clk to tx_clk bound": period,
        "tx_clk to core_clk bound": period,
        "pclk to core_clk bound": period,
    }


def commands(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [(number + 1, line) for number, line in enumerate(lines) if line and not line.startswith("#")]


def normalize(path, expected):
    """Return the lines with graded values taken out, after checking them."""
    shape = []
    seen = {name: 0 for name, _, _ in GRADED}
    for number, line in commands(path):
        for name, pattern, _ in GRADED:
            match = re.match(pattern, line)
            if match:
                value = float(match.group(1))
                if abs(value - expected[name]) > 0.001:
                    fail(f"{path} line {number}: {name} is {value:g} ps, the grade's value is {expected[name]:g} ps")
                seen[name] += 1
                line = line[:match.start(1)] + "<" + name + ">" + line[match.end(1):]
                break
        shape.append((number, line))
    for name, _, count in GRADED:
        if seen[name] != count:
            fail(f"{path}: {name} appears {seen[name]} times, expected {count}")
    return shape


def compare(first, first_lines, second, second_lines):
    for (first_number, first_line), (second_number, second_line) in zip(first_lines, second_lines):
        if first_line != second_line:
            fail(f"{first} line {first_number} and {second} line {second_number} differ beyond the grade:"
                 f" '{first_line}' against '{second_line}'")
    if len(first_lines) != len(second_lines):
        longer, lines = (first, first_lines) if len(first_lines) > len(second_lines) else (second, second_lines)
        number, line = lines[min(len(first_lines), len(second_lines))]
        fail(f"{longer} line {number} has no counterpart: '{line}'")


def main():
    if len(sys.argv) not in (5, 7):
        print(__doc__)
        sys.exit(2)
    standard_sdc, standard_limits, grade_sdc, grade_limits = sys.argv[1:5]
    standard = normalize(standard_sdc, limits_values(standard_limits))
    grade = normalize(grade_sdc, limits_values(grade_limits))
    compare(standard_sdc, standard, grade_sdc, grade)
    checked = f"{standard_sdc} and {grade_sdc} differ only in the {len(GRADED)} graded lines, each at its grade's value"
    if len(sys.argv) == 7:
        standard_shift, grade_shift = sys.argv[5:7]
        compare(standard_shift, commands(standard_shift), grade_shift, commands(grade_shift))
        checked += f"; {standard_shift} and {grade_shift} match"
    print(f"Grade check: PASS {checked}")


if __name__ == "__main__":
    main()
