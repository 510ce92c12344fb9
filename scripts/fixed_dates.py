import struct
import sys

# the dates that the writers put in a gds or spef file are set to zero, so that a rebuild of the same
# layout gives the same bytes


def gds(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut at byte {position}")
        length, record = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: record of {length} bytes at byte {position}")
        # BGNLIB and BGNSTR carry the modification and access dates, twelve 2-byte words
        if record in (0x0102, 0x0502):
            if length != 28:
                sys.exit(f"{path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if record == 0x0400:
            break
    if not dated:
        sys.exit(f"{path}: no BGNLIB or BGNSTR record")
    with open(path, "wb") as stream:
        stream.write(data)
    print(f"{path}: {dated} dates set to zero")


def spef(path):
    with open(path, "rb") as stream:
        data = stream.read()
    lines = data.split(b"\n", 20)
    for index, line in enumerate(lines[:-1]):
        if line.startswith(b"*DATE "):
            lines[index] = b'*DATE ""'
            with open(path, "wb") as stream:
                stream.write(b"\n".join(lines))
            print(f"{path}: *DATE emptied")
            return
    sys.exit(f"{path}: no *DATE line in the header")


kinds = {"gds": gds, "spef": spef}
if len(sys.argv) != 3 or sys.argv[1] not in kinds:
    sys.exit("usage: fixed_dates.py gds|spef FILE")
kinds[sys.argv[1]](sys.argv[2])
