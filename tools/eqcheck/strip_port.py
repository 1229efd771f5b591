"""Turn output ports of a netlist's top module into plain wires, for a check that leaves them out."""

import re
import sys


def strip(text, top, port):
    start = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(", text)
    if not start:
        sys.exit(f"module {top} not found")
    header_end = text.index(");", start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit(f"port {port} not found in module {top}")
    header = ",".join(f" {name}" if index else name for index, name in enumerate(n for n in names if n != port))
    body = text[header_end:]
    declaration = re.compile(rf"^(\s*)output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
    if not declaration.search(body):
        sys.exit(f"no output declaration of {port}")
    wired = re.search(rf"^\s*wire\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", body, re.M)
    body = declaration.sub("" if wired else rf"\1wire \2{port};", body, count=1)
    return text[:start.end()] + header + body


if __name__ == "__main__":
    top, port = sys.argv[1:3]
    sys.stdout.write(strip(sys.stdin.read(), top, port))
