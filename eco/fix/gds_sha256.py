#!/usr/bin/env python3
"""SHA-256 of released layouts: databases byte for byte, GDS streams without their dates."""
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05


def gds_sha256(path):
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        chunk = data[position:position + length]

        # BGNLIB and BGNSTR carry two dates (24 bytes) that change with every write
        if record in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            chunk = chunk[:4] + bytes(24)
        digest.update(chunk)
        records += 1
        position += length
        if record == 0x04:
            break
    if records == 0 or record != 0x04:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_sha256(path):
    if path.endswith(".gds"):
        return gds_sha256(path)
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+")
    parser.add_argument("--check", help="list of 'SHA-256  path' lines that each file must match")
    arguments = parser.parse_args()
    if not arguments.check:
        for name in arguments.files:
            print(f"{file_sha256(name)}  {name}")
        return 0

    # Every file named must have a line in the list, and match it
    expected = {}
    with open(arguments.check) as listing:
        for line in listing:
            if line.strip() and not line.startswith("#"):
                value, name = line.split()
                expected[name] = value
    failures = 0
    for name in arguments.files:
        if name not in expected:
            print(f"FAIL {name}: not in {arguments.check}")
            failures += 1
            continue
        value = file_sha256(name)
        if value != expected[name]:
            print(f"FAIL {name}: {value}, released {expected[name]}")
            failures += 1
        else:
            print(f"PASS {name}: {value}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
