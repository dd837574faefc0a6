import argparse
import hashlib
import os
import struct
import sys

# the dates in a GDS's BGNLIB and BGNSTR records change with every write
DATED_RECORDS = {0x0102, 0x0502}


def content_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    if not path.endswith(".gds"):
        digest.update(data)
        return digest.hexdigest()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise SystemExit(f"{path}: record header cut short at byte {at}")
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4 or at + length > len(data):
            raise SystemExit(f"{path}: bad record length {length} at byte {at}")
        if kind in DATED_RECORDS:
            digest.update(data[at:at + 4] + bytes(length - 4))
        else:
            digest.update(data[at:at + length])
        at += length
        if kind == 0x0400:
            break
    return digest.hexdigest()


def compare(base, folder):
    status = 0
    with open(base) as stream:
        for line in stream:
            if not line.strip() or line.startswith("#"):
                continue
            expected, name = line.split()
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                print(f"missing {name}")
                status = 1
            elif content_sum(path) == expected:
                print(f"equal {name}")
            else:
                print(f"differs {name}")
    return status


parser = argparse.ArgumentParser()
parser.add_argument("--compare", metavar="BASE")
parser.add_argument("paths", nargs="+")
arguments = parser.parse_args()
if arguments.compare:
    sys.exit(compare(arguments.compare, arguments.paths[0]))
for path in arguments.paths:
    print(content_sum(path))
