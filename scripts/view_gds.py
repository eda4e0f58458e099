#!/usr/bin/env python3
"""Copy a GDS stream with the date of every library and structure header zeroed."""

import struct
import sys

from layout_hashes import DATED_RECORDS


def main():
    source, target = sys.argv[1:]
    data = bytearray(open(source, "rb").read())
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit("view gds: bad record length %d at byte %d of %s" % (length, position, source))
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            break
    else:
        sys.exit("view gds: no end of library in %s" % source)
    open(target, "wb").write(data)


if __name__ == "__main__":
    main()
