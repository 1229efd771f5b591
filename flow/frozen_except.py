#!/usr/bin/env python3
"""Writes the removed cells of an ECO run into the [frozen] section of its
configurations, as the except list with its reason.

CI runs the same patch on the placed start of two layouts (a placed list of
"-" stands for none), where a few removed buffers have other names. Those entries are written as variables whose values are the
routed start's names, and the names of the placed start are printed for the
make variable that CI passes instead."""
import re
import sys

REASON = ("gates and buffers of the old cones of the read data, error flag and bank clock gate "
          "enable, which drive nothing once the changed registers take their new cones")


def names_of(path):
    names = sorted(line.split()[0] for line in open(path) if line.strip())
    if not names:
        sys.exit(f"frozen except: FAIL no removed cells in {path}")
    return names


def main():
    routed, placed, *configs = sys.argv[1:]
    routed_names = names_of(routed)
    placed_names = routed_names if placed == "-" else names_of(placed)
    routed_only = [name for name in routed_names if name not in placed_names]
    placed_only = [name for name in placed_names if name not in routed_names]
    if len(routed_only) != len(placed_only):
        sys.exit(f"frozen except: FAIL {len(routed_only)} names only in the routed patch, {len(placed_only)} only in the placed one")
    variables = {name: f"except_placed_{index + 1}" for index, name in enumerate(routed_only)}
    entries = [f'  "${variables[name]}",' if name in variables else f'  "{name}",' for name in routed_names]
    block = "\n".join(["except = ["] + entries + ["]", f'reason = "{REASON}"']) + "\n"
    definitions = "".join(f'{variable} = "{name}"\n' for name, variable in variables.items())
    for config in configs:
        text = open(config).read()
        text = re.sub(r'(?ms)^except = \[.*?^\]\nreason = "[^"]*"\n', "", text)
        text = re.sub(r'(?m)^except_placed_[0-9]+ = "[^"]*"\n', "", text)
        marker = 'keep = ["placement", "pins", "pin_order", "outline"]\n'
        start = re.search(r'(?m)^start_def = "[^"]*"\n', text)
        if marker not in text or not start:
            sys.exit(f"frozen except: FAIL no [frozen] keep line or start_def in {config}")
        text = text.replace(marker, marker + block)
        text = text[:start.end()] + definitions + text[start.end():]
        open(config, "w").write(text)
        print(f"frozen except: {len(routed_names)} removed cells written to {config}")
    print("placed start:", " ".join(f"{variables[r]}={p}" for r, p in zip(routed_only, placed_only)))


if __name__ == "__main__":
    main()
