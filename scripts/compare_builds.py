#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import struct
import sys

LEVELS = ("tsa_tile", "tsa_top", "tsa_tile_a1", "tsa_top_a1")
SUFFIXES = (".odb", ".v", ".def", ".spef", ".gds")
BGNLIB, BGNSTR = 0x0102, 0x0502


def plain(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


# The SPEF header carries the time of writing.
def spef(path):
    lines = path.read_bytes().split(b"\n")
    return hashlib.sha256(b"\n".join(line for line in lines if not line.startswith(b"*DATE"))).hexdigest()


# GDS library and structure records carry the times of writing, so they are
# hashed without their twelve date words.
def gds(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            raise ValueError(f"{path}: record of length {length} at byte {offset}")
        record = data[offset:offset + length]
        digest.update(record[:4] if kind in (BGNLIB, BGNSTR) else record)
        offset += length
    if offset != len(data):
        raise ValueError(f"{path}: {len(data) - offset} bytes after the last record")
    return digest.hexdigest()


def content(path):
    return {".spef": spef, ".gds": gds}.get(path.suffix, plain)(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    options = parser.parse_args()
    differ = 0
    compared = 0
    for level in LEVELS:
        names = sorted({path.name for build in (options.old, options.new) for path in (build / level).glob("*")
                        if path.suffix in SUFFIXES})
        for name in names:
            old, new = options.old / level / name, options.new / level / name
            if not old.is_file() or not new.is_file():
                print(f"MISSING {level}/{name}")
                differ += 1
                continue
            same = content(old) == content(new)
            print(f"{'SAME' if same else 'DIFFERENT'} {level}/{name}")
            compared += 1
            differ += not same
    print(f"{compared} files compared, {differ} different or missing")
    return 1 if differ or not compared else 0


if __name__ == "__main__":
    sys.exit(main())
