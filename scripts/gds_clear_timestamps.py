"""GDS copy with the times in its BGNLIB and BGNSTR records set to zero, as KLayout writes them
when gds2_write_timestamps is off. Every other byte is copied as it stands, so a rebuild of the
same layout gives the same file.

usage: gds_clear_timestamps.py SOURCE.gds TARGET.gds
"""

import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
TIMES = 24


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_clear_timestamps.py SOURCE.gds TARGET.gds")
    source, target = sys.argv[1:]
    with open(source, "rb") as file:
        data = bytearray(file.read())

    libraries = 0
    structures = 0
    position = 0
    ended = False
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            sys.exit(f"gds: ERROR record of {length} bytes at byte {position} of {source}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + TIMES:
                sys.exit(f"gds: ERROR time record of {length} bytes at byte {position} of {source}")
            data[position + 4:position + length] = bytes(TIMES)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break

    # only zeros may pad the file after ENDLIB
    if not ended or any(data[position:]):
        sys.exit(f"gds: ERROR no ENDLIB at the end of {source}")
    if libraries != 1 or structures == 0:
        sys.exit(f"gds: ERROR {libraries} libraries and {structures} structures in {source}")

    with open(target, "wb") as file:
        file.write(data)
    print(f"gds: times cleared in 1 library and {structures} structures")


if __name__ == "__main__":
    main()
