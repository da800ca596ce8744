#!/usr/bin/env python3
"""The RTL against the checksums taken at RTL freeze.

Run from the project root: python3 scripts/checks/rtl_freeze.py [--manifest FILE] [--write]
"""

import argparse
import hashlib
import sys
from pathlib import Path

MANIFEST = Path("signoff/rtl_freeze.sha256")
HEADER = ("# Checksums of rtl/ at RTL freeze, written by scripts/checks/rtl_freeze.py --write.\n"
          "# A change after freeze goes into eco/ as a patch, and this file stays as it is.\n")


def current():
    files = sorted(path for path in Path("rtl").rglob("*") if path.is_file())
    return {str(path): hashlib.sha256(path.read_bytes()).hexdigest() for path in files}


def read(manifest):
    frozen = {}
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"FAIL rtl_freeze: {manifest} line {number} is not 'SHA256  PATH'")
        frozen[fields[1]] = fields[0]
    return frozen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--manifest", type=Path, default=MANIFEST)
    parser.add_argument("--write", action="store_true", help="take the checksums of the RTL as it is now")
    args = parser.parse_args()

    sums = current()
    if args.write:
        args.manifest.write_text(HEADER + "".join(f"{digest}  {name}\n" for name, digest in sums.items()))
        print(f"rtl_freeze: wrote {len(sums)} checksums to {args.manifest}")
        return 0

    if not args.manifest.is_file():
        print(f"FAIL rtl_freeze: no {args.manifest}")
        return 1
    frozen = read(args.manifest)
    if not frozen:
        print(f"FAIL rtl_freeze: {args.manifest} lists no files")
        return 1

    misses = []
    for name in sorted(frozen.keys() | sums.keys()):
        if name not in sums:
            misses.append(f"{name} is missing")
        elif name not in frozen:
            misses.append(f"{name} was added after freeze")
        elif sums[name] != frozen[name]:
            misses.append(f"{name} differs from its frozen checksum")
    for miss in misses:
        print(f"FAIL rtl_freeze: {miss}")
    if misses:
        return 1
    print(f"PASS rtl_freeze: {len(frozen)} files under rtl/ equal their frozen checksums")
    return 0


if __name__ == "__main__":
    sys.exit(main())
