#!/usr/bin/env python3
"""Compare a layout file with the MD5 digest of its released version.

    check_digest.py FILE DIGEST
"""
import hashlib
import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    path, expected = sys.argv[1:]
    try:
        with open(path, "rb") as handle:
            content = handle.read()
    except OSError as error:
        print(f"DEF digest check: FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)
    digest = hashlib.md5(content).hexdigest()
    if digest != expected:
        print(f"DEF digest check: FAIL {path} has digest {digest}, the released file {expected}")
        sys.exit(1)
    print(f"DEF digest check: PASS {path} ({len(content)} bytes) has the released digest {digest}")


if __name__ == "__main__":
    main()
