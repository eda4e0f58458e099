#!/usr/bin/env python3
"""Hashes of layout files, or a check of them against a list."""

import argparse
import hashlib
import struct
import sys

# A GDS stream holds the time of writing in each library and structure header, so its hash
# changes from one merge to the next. Those dates are zeroed before hashing.
DATED_RECORDS = {0x0102, 0x0502}


def gds_hash(path):
    data = open(path, "rb").read()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError("%s: record header cut short at byte %d" % (path, position))
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError("%s: bad record length %d at byte %d" % (path, length, position))
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError("%s: no end of library" % path)
    return digest.hexdigest()


def file_hash(path):
    if path.endswith(".gds"):
        return gds_hash(path)
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="a list of 'hash  path' lines to compare with")
    parser.add_argument("--root", default=".", help="folder that the paths of the list start from")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_args()

    if not arguments.check:
        for path in arguments.files:
            print("%s  %s" % (file_hash(path), path))
        return 0

    failures = 0
    same = 0
    for number, line in enumerate(open(arguments.check), 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("  ")
        if len(fields) != 2 or len(fields[0]) != 64:
            print("FAIL line %d of %s is not 'hash  path': %s" % (number, arguments.check, line))
            failures += 1
            continue
        expected, path = fields
        try:
            found = file_hash("%s/%s" % (arguments.root, path))
        except (OSError, ValueError) as error:
            print("FAIL %s: %s" % (path, error))
            failures += 1
            continue
        if found == expected:
            print("same %s" % path)
            same += 1
        else:
            print("FAIL %s: %s, expected %s" % (path, found, expected))
            failures += 1
    if not same and not failures:
        print("FAIL %s lists no files" % arguments.check)
        failures += 1
    print("layout hashes: %d same, %d failed" % (same, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
