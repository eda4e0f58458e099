#!/usr/bin/env python3
"""SHA-256 of GDS streams with the dates of their library and cell headers cleared."""

import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing, twelve 2-byte integers after the record header.
DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4:
            break
        if record in DATED_RECORDS:
            data[position + 4:position + 28] = bytes(24)
        position += length
    if position > len(data) or data[position:].strip(b"\0"):
        sys.exit("gds_digest: %s ends in a broken record at byte %d" % (path, position))
    return hashlib.sha256(data).hexdigest()


for path in sys.argv[1:]:
    print("%s  %s" % (digest(path), path))
