#!/usr/bin/env python3
"""Content stamp of a flow stage's inputs.

Usage: stamp.py STAMP [FILE ...] [-- NAME=VALUE ...]

The stamp holds a hash of the files' contents and the settings. It is rewritten
only when that hash changes, so make redoes a stage when its inputs change and
not when their dates do.
"""

import hashlib
import sys
from pathlib import Path


def digest(files, settings):
    hasher = hashlib.sha256()
    for name in files:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
        hasher.update(b"\0")
    for setting in settings:
        hasher.update(setting.encode() + b"\0")
    return hasher.hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__.strip())
    stamp = Path(sys.argv[1])
    arguments = sys.argv[2:]
    if "--" in arguments:
        split = arguments.index("--")
        files, settings = arguments[:split], arguments[split + 1:]
    else:
        files, settings = arguments, []

    value = digest(files, settings) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp.py: {stamp} changed")


if __name__ == "__main__":
    main()
