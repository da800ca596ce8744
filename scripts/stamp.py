#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

Usage: stamp.py STAMP --in FILES --text SETTINGS --out RESULTS -- COMMAND
"""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def hashes(inputs, texts):
    result = {}
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} does not exist")
        result[name] = hashlib.sha256(path.read_bytes()).hexdigest()
    for index, text in enumerate(texts):
        result[f"setting {index + 1}"] = hashlib.sha256(text.encode()).hexdigest()
    return result


def read_stamp(stamp):
    try:
        return json.loads(stamp.read_text())
    except (OSError, ValueError):
        return None


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("stamp: the command must follow --")
    split = argv.index("--")
    command = argv[split + 1:]
    if not command:
        sys.exit("stamp: no command given")

    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="stamp file of the stage")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[],
                        help="input files, earlier stages' stamps included")
    parser.add_argument("--text", nargs="*", default=[],
                        help="settings that are not in any input file")
    parser.add_argument("--out", nargs="*", default=[],
                        help="results that must exist for the stamp to hold")
    args = parser.parse_args(argv[:split])

    stamp = Path(args.stamp)
    name = stamp.stem
    wanted = hashes(args.inputs, args.text)
    held = read_stamp(stamp)
    missing = [out for out in args.out if not Path(out).is_file()]
    if held == wanted and not missing:
        print(f"{name}: inputs unchanged, skipped")
        return 0

    if held is None:
        reason = "no stamp"
    elif held != wanted:
        changed = sorted(key for key in wanted.keys() | held.keys()
                         if wanted.get(key) != held.get(key))
        reason = "changed: " + " ".join(changed)
    else:
        reason = "missing: " + " ".join(missing)
    print(f"{name}: running ({reason})", flush=True)

    stamp.unlink(missing_ok=True)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"{name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [out for out in args.out if not Path(out).is_file()]
    if missing:
        print(f"{name}: expected results are missing: {' '.join(missing)}", file=sys.stderr)
        return 1
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(json.dumps(wanted, indent=1, sort_keys=True) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
