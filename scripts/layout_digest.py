#!/usr/bin/env python3
"""Digest of a GDS file's content, leaving out the dates in its library and structure headers.

Two builds of the same layout differ only in those dates, so equal digests mean equal layouts.

    layout_digest.py LEVEL=FILE.gds ...                 print one line for each level
    layout_digest.py --check DIGESTS LEVEL=FILE.gds ... compare with a file of such lines; exit 1 on any difference

A missing or unreadable file, a record that runs past the end of the file, a level not in DIGESTS or a file with no
digests at all fails the check.
"""

import hashlib
import sys

# Record types whose body holds dates: BGNLIB and BGNSTR
DATED = {0x01, 0x05}


def digest(path):
    data = open(path, "rb").read()
    if not data:
        raise ValueError(f"{path} is empty")
    sha = hashlib.sha256()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path} ends inside a record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = data[offset + 2]
        if length < 4 or offset + length > len(data):
            if length == 0 and not any(data[offset:]):
                break  # padding after ENDLIB
            raise ValueError(f"{path} has a record of {length} bytes at byte {offset}")
        record = data[offset:offset + length]
        sha.update(record[:4] if kind in DATED else record)
        offset += length
    return sha.hexdigest()


def parse_levels(words):
    levels = []
    for word in words:
        level, sep, path = word.partition("=")
        if not sep or not level or not path:
            raise ValueError(f"'{word}' is not LEVEL=FILE.gds")
        levels.append((level, path))
    return levels


def main(argv):
    check = None
    if argv[:1] == ["--check"]:
        if len(argv) < 3:
            print(__doc__)
            return 2
        check, argv = argv[1], argv[2:]
    if not argv:
        print(__doc__)
        return 2
    try:
        levels = parse_levels(argv)
        found = {level: digest(path) for level, path in levels}
    except (OSError, ValueError) as error:
        print(f"layout digest: {error}")
        return 1
    if check is None:
        for level, _ in levels:
            print(f"{level} {found[level]}")
        return 0
    expected = {}
    try:
        for line in open(check):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                print(f"layout digest: can't read the line '{line}' of {check}")
                return 1
            expected[fields[0]] = fields[1]
    except OSError as error:
        print(f"layout digest: {error}")
        return 1
    if not expected:
        print(f"layout digest: {check} holds no digests")
        return 1
    failed = 0
    for level, path in levels:
        if level not in expected:
            print(f"layout digest: {level} is not in {check}")
            failed += 1
        elif expected[level] != found[level]:
            print(f"layout digest: {level} differs: {path} gives {found[level][:16]}, {check} {expected[level][:16]}")
            failed += 1
        else:
            print(f"layout digest: {level} matches ({found[level][:16]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
