"""Copy a GDSII stream with the dates of its library and structures set to zero.

KLayout writes the time of writing into every BGNLIB and BGNSTR record, so two streams of the same layout
differ in those bytes alone. The hand-off view is the stream with those dates zeroed, which makes its
SHA-256 a function of the layout. Every other byte is copied unchanged.

    python3 scripts/gds_zero_times.py IN.gds > OUT.gds

Fails on a record shorter than its header, a record that runs past the end of the file, a date record of
another length than 28 bytes, a stream that does not start with HEADER or does not end with ENDLIB, or a
stream without BGNLIB.
"""
import sys

HEADER, BGNLIB, BGNSTR, ENDLIB = 0x00, 0x01, 0x05, 0x04


def fail(reason):
    print(f"FAIL gds_zero_times: {reason}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gds_zero_times.py IN.gds")
    try:
        with open(sys.argv[1], "rb") as stream:
            data = bytearray(stream.read())
    except OSError as error:
        fail(str(error))
    size = len(data)
    offset = 0
    first = None
    last = None
    libraries = 0
    structures = 0
    while offset < size:
        if offset + 4 > size:
            fail(f"a record header is cut off at byte {offset}")
        length = (data[offset] << 8) | data[offset + 1]
        kind = data[offset + 2]
        if length < 4:
            fail(f"a record of {length} bytes at byte {offset}")
        if offset + length > size:
            fail(f"the record at byte {offset} runs {offset + length - size} bytes past the end")
        if first is None:
            first = kind
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"a date record of {length} bytes at byte {offset}")
            data[offset + 4:offset + 28] = bytes(24)
            if kind == BGNLIB:
                libraries += 1
            else:
                structures += 1
        last = kind
        offset += length
        if kind == ENDLIB:
            break
    if first != HEADER:
        fail("the stream does not start with a HEADER record")
    if last != ENDLIB:
        fail("the stream does not end with an ENDLIB record")
    if libraries != 1:
        fail(f"{libraries} BGNLIB records")
    # a stream may be padded with zeros after ENDLIB
    if any(data[offset:]):
        fail(f"{size - offset} bytes after ENDLIB that are not padding")
    sys.stdout.buffer.write(data)
    print(f"gds_zero_times: {structures} structures, {size} bytes", file=sys.stderr)


main()
