#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content-hash stamps for make targets
# ----------------------------------------------------------------------------
"""Usage: stamp.py STAMP FILE..

Writes the SHA-256 of the files' names and contents into STAMP, and leaves
STAMP untouched when that digest is already there. A make target that
depends on STAMP is then redone when an input's content changes, not when
its date does. A missing input is hashed as missing, so that its arrival
also changes the digest.
"""

import hashlib
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode() + b"\0")
        if not os.path.isfile(path):
            total.update(b"missing\0")
            continue
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                total.update(block)
        total.update(b"\0")
    return total.hexdigest()


def main(stamp, *paths):
    line = digest(paths) + "\n"
    if os.path.isfile(stamp) and open(stamp).read() == line:
        return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as out:
        out.write(line)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(*sys.argv[1:])
