# Two GDS files compared record by record, apart from their dates
import struct
import sys

# BGNLIB and BGNSTR carry the time the file was written
DATE_RECORDS = (0x0102, 0x0502)


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise SystemExit(f"FAIL {path}: truncated record at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise SystemExit(f"FAIL {path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield kind, (b"" if kind in DATE_RECORDS else body)
        offset += length
        if kind == 0x0400:
            return
    raise SystemExit(f"FAIL {path}: no ENDLIB record")


first, second = sys.argv[1], sys.argv[2]
count = 0
for index, (a, b) in enumerate(zip(records(first), records(second), strict=True)):
    count += 1
    if a != b:
        print(f"differ gds (record {index} of kind 0x{a[0]:04x} differs)")
        sys.exit(1)
print(f"same   gds ({count} records, dates aside)")
