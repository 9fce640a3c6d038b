import struct
import sys

# BGNLIB and BGNSTR carry the dates of writing, which change with every stream.
DATE_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        yield offset, kind >> 8, data[offset:offset + length]
        offset += length
        if kind >> 8 == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main():
    if len(sys.argv) != 3:
        print("usage: gds_compare.py FIRST.gds SECOND.gds")
        return 2
    first_path, second_path = sys.argv[1:]
    try:
        first = list(records(first_path))
        second = list(records(second_path))
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    dates = 0
    for (offset, kind, record), (_, other_kind, other) in zip(first, second):
        if record == other:
            continue
        if kind == other_kind and kind in DATE_RECORDS and len(record) == len(other):
            dates += 1
            continue
        print(f"FAIL  record {kind:#04x} at byte {offset} of {first_path} differs from {second_path}")
        return 1
    if len(first) != len(second):
        print(f"FAIL  {first_path} holds {len(first)} records, {second_path} {len(second)}")
        return 1
    print(f"pass  {len(first)} records, equal but for the dates in {dates} BGNLIB and BGNSTR records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
