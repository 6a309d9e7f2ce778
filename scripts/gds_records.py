#!/usr/bin/env python3
"""Hash of a GDS file's record stream without its dates.

Two streams of the same layout differ only in the dates of the library and
cell headers (BGNLIB and BGNSTR), so this hashes every record but those
dates, and prints the hash and the record count of each file. With two or
more files it fails unless all hash alike.

    scripts/gds_records.py A.gds [B.gds ...]
"""

import hashlib
import struct
import sys

DATED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def records_hash(path):
    digest = hashlib.sha256()
    count = 0
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset + 4 <= len(data):
        length = struct.unpack(">H", data[offset:offset + 2])[0]
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"gds_records: FAIL, {path}: bad record of length {length} at byte {offset}")
        kind = data[offset + 2:offset + 4]
        digest.update(kind if kind in DATED else data[offset:offset + length])
        count += 1
        offset += length
        if kind == b"\x04\x00":  # ENDLIB
            break
    else:
        raise SystemExit(f"gds_records: FAIL, {path}: no ENDLIB record")
    return digest.hexdigest(), count


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    hashes = set()
    for path in sys.argv[1:]:
        digest, count = records_hash(path)
        hashes.add(digest)
        print(f"gds_records: {digest[:16]} {count} records {path}")
    if len(hashes) > 1:
        print("gds_records: FAIL, the record streams differ")
        return 1
    if len(sys.argv) > 2:
        print("gds_records: PASS, the record streams hash alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
