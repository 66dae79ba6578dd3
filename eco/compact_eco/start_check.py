#!/usr/bin/env python3
"""Compares the ECO's start database with release 1.1's final database by SHA-256."""
import argparse
import hashlib
import os
import struct
import sys

# RELEASE 1.1
# The release record (runs, release 1.1) gives these. The GDS carries the time of its
# writing in every library and structure header, so it is compared without those dates.
RELEASED = {
    "final.odb": "a2b72572782069431afa27927351ed02c9054584bd432d44be3e542256498aff",
    "final.def": "e6c8bffd5c028a48c6996e14036da7141fbd0565a55565006e1076a16bf19fbb",
    "final.gds": "d79106a8d1977d04d2c6de828721d4457f470317a737df8161209f9ccacf97eb",
}
DATED_RECORDS = (0x0102, 0x0502)  # BGNLIB, BGNSTR


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def gds_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        data = file.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        offset += length
        if kind == 0x0400:  # ENDLIB
            break
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of release 1.1's final.odb, final.def and final.gds")
    parser.add_argument("--print", action="store_true", help="print the digests and compare nothing")
    args = parser.parse_args()

    failed = 0
    for name, released in RELEASED.items():
        path = os.path.join(args.folder, name)
        if not os.path.exists(path):
            print(f"start: FAIL {path} is missing")
            failed += 1
            continue
        found = gds_digest(path) if name.endswith(".gds") else file_digest(path)
        kind = "SHA-256 without header dates" if name.endswith(".gds") else "SHA-256"
        if args.print:
            print(f"start: {name} {kind} {found} (file SHA-256 {file_digest(path)})")
        elif found == released:
            print(f"start: pass {name} {kind} {found}")
        else:
            print(f"start: FAIL {name} {kind} {found}, release 1.1 has {released}")
            failed += 1
    if args.print:
        return 0
    print(f"start: {'FAIL' if failed else 'PASS'} {len(RELEASED) - failed} of {len(RELEASED)} files are release 1.1's")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
