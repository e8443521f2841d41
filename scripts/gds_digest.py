#!/usr/bin/env python3
import hashlib
import sys

STAMPED = (b"\x01\x02", b"\x05\x02")  # BGNLIB, BGNSTR


def digest(path):
    data = open(path, "rb").read()
    md5, records, at = hashlib.md5(), 0, 0
    while at < len(data):
        size = int.from_bytes(data[at:at + 2], "big")
        if size < 4 or at + size > len(data):
            sys.exit(f"{path}: a record at byte {at} is cut or malformed")
        if data[at + 2:at + 4] not in STAMPED:
            md5.update(data[at:at + size])
        records += 1
        at += size
        if data[at - size + 2:at - size + 4] == b"\x04\x00":  # ENDLIB
            break
    return md5.hexdigest(), records


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    digests = set()
    for path in sys.argv[1:]:
        value, records = digest(path)
        digests.add(value)
        print(f"{value}  {records} records  {path}")
    sys.exit(0 if len(digests) == 1 else 1)


if __name__ == "__main__":
    main()
