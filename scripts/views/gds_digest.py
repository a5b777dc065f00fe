#!/usr/bin/env python3
"""SHA-256 of a GDS stream with the BGNLIB and BGNSTR time stamps zeroed.

usage: gds_digest.py GDS...
"""
import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STAMPED = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}

# Two dates of six 2-byte integers each
STAMP_BYTES = 24


class GdsError(Exception):
    pass


def read_exactly(stream, size, offset):
    data = stream.read(size)
    if len(data) != size:
        raise GdsError(f"the stream ends inside a record at byte {offset}")
    return data


def digest(path):
    sha = hashlib.sha256()
    offset = 0
    records = 0
    structures = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                raise GdsError("the stream ends without ENDLIB")
            if len(header) != 4:
                raise GdsError(f"the stream ends inside a record header at byte {offset}")
            length, record_type = struct.unpack(">HB", header[:3])
            if length < 4 or length % 2:
                raise GdsError(f"record of length {length} at byte {offset}")
            if records == 0 and record_type != HEADER:
                raise GdsError("the stream does not begin with a HEADER record")
            body = read_exactly(stream, length - 4, offset)
            if record_type in STAMPED:
                if len(body) != STAMP_BYTES:
                    raise GdsError(f"{STAMPED[record_type]} of {len(body)} bytes at byte {offset}, not {STAMP_BYTES}")
                body = bytes(STAMP_BYTES)
                structures += record_type == BGNSTR
            sha.update(header)
            sha.update(body)
            offset += length
            records += 1
            if record_type == ENDLIB:
                break

        # Writers may pad the stream to whole blocks with zeros after ENDLIB.
        tail = stream.read()
        if tail.strip(b"\0"):
            raise GdsError(f"{len(tail)} bytes after ENDLIB that are not padding")
        sha.update(tail)

    if structures == 0:
        raise GdsError("no structure in the stream")
    return sha.hexdigest()


def main(paths):
    if not paths:
        sys.exit(__doc__.strip())
    status = 0
    for path in paths:
        try:
            print(f"{digest(path)}  {path} (sha256, time stamps zeroed)")
        except (OSError, GdsError) as error:
            print(f"gds_digest: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
