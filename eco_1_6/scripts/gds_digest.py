#!/usr/bin/env python3
# Digest of a GDS file without its dates

import hashlib
import struct
import sys

# BGNLIB and BGNSTR records carry the times of writing, which are zeroed
DATED = {0x01, 0x05}

for path in sys.argv[1:]:
    digest = hashlib.sha256()
    records = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_digest: {path} has a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        records += 1
        offset += length
        if kind == 0x04:
            break
    else:
        sys.exit(f"gds_digest: {path} has no ENDLIB record")
    print(f"{digest.hexdigest()}  {path}")
