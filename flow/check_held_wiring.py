import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s$" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("Held wiring check: FAIL %s has no %s section" % (path, name))
        found[name] = match.group(1)
    return found


def nets(section, path):
    entries = {}
    for block in re.split(r"^    - ", section, flags=re.M)[1:]:
        name = block.split(None, 1)[0]
        if name in entries:
            raise SystemExit("Held wiring check: FAIL net %s appears twice in %s" % (name, path))
        entries[name] = block
    if not entries:
        raise SystemExit("Held wiring check: FAIL no nets read from %s" % path)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("touched")
    args = parser.parse_args()

    touched = set(open(args.touched).read().split())
    if not touched:
        raise SystemExit("Held wiring check: FAIL no touched nets listed in %s" % args.touched)
    base = sections(args.base)
    eco = sections(args.eco)
    failures = []

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if base[name] != eco[name]:
            failures.append("the %s section differs" % name)

    base_nets = nets(base["NETS"], args.base)
    eco_nets = nets(eco["NETS"], args.eco)
    held = 0
    rerouted = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name in touched:
            if base_nets.get(name) != eco_nets.get(name):
                rerouted.append(name)
            continue
        if name not in eco_nets:
            failures.append("net %s of the base is missing" % name)
        elif name not in base_nets:
            failures.append("net %s is new but not listed as touched" % name)
        elif base_nets[name] != eco_nets[name]:
            failures.append("net %s was not touched but its wiring or pins differ" % name)
        else:
            held += 1
    for name in sorted(touched - set(eco_nets)):
        failures.append("touched net %s is not in the ECO layout" % name)

    print("Held wiring check: %d nets held, %d of %d touched nets changed" % (held, len(rerouted), len(touched)))
    for failure in failures[:20]:
        print("Held wiring check: FAIL " + failure)
    if len(failures) > 20:
        print("Held wiring check: FAIL %d failures in all" % len(failures))
    if failures:
        return 1
    print("Held wiring check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
