#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stamp.py : run a flow stage unless its inputs are unchanged
# ---------------------------------------------------------------------------
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path


USAGE = "usage: stamp.py STAGE --inputs FILE... --vars NAME... --outputs FILE... -- COMMAND..."


def parse(argv):
    if not argv:
        sys.exit(USAGE)
    stage = argv[0]
    lists = {"--inputs": [], "--vars": [], "--outputs": []}
    current = None
    rest = argv[1:]
    while rest:
        word = rest.pop(0)
        if word == "--":
            return stage, lists, rest
        if word in lists:
            current = lists[word]
        elif current is None:
            sys.exit(f"stamp.py: unexpected argument {word}")
        else:
            current.append(word)
    sys.exit(USAGE)


# The stamp covers file contents, variables and the command, never dates.
# A SPEF carries the time it was written in its *DATE line, which is left out
# of its content here, so that an unchanged extraction keeps the next stage.
DATE_LINE = re.compile(rb"^\*DATE [^\n]*\n", re.MULTILINE)


def content(name):
    data = Path(name).read_bytes()
    if name.endswith(".spef"):
        data = DATE_LINE.sub(b"", data[:4096], count=1) + data[4096:]
    return data


def digest(inputs, names, command):
    sha = hashlib.sha256()
    for name in inputs:
        sha.update(name.encode() + b"\0")
        sha.update(content(name))
    for name in names:
        sha.update(f"{name}={os.environ.get(name, '')}\0".encode())
    sha.update("\0".join(command).encode())
    return sha.hexdigest()


def main():
    stage, lists, command = parse(sys.argv[1:])
    missing = [name for name in lists["--inputs"] if not Path(name).is_file()]
    if missing:
        sys.exit(f"{stage}: missing input {' '.join(missing)}")

    stamp = Path(os.environ.get("BUILD", "build")) / "stamps" / f"{stage}.sha256"
    wanted = digest(lists["--inputs"], lists["--vars"], command)
    outputs_present = all(Path(name).exists() for name in lists["--outputs"])
    if outputs_present and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{stage}: inputs unchanged, skipped")
        return 0

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    result = subprocess.run(command)
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        print(f"{stage}: FAILED (exit {result.returncode}) after {elapsed:.0f} s")
        return result.returncode
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")
    print(f"{stage}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
