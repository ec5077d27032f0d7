#!/usr/bin/env python3
import io
import struct
import sys

from PIL import Image

CLEAR = 256
EOI = 257

SHORT = 3
LONG = 4


class StreamError(Exception):
    pass


def tiff_image(stream, width):
    tags = [
        (256, LONG, width),
        (257, LONG, 1),
        (258, SHORT, 8),
        (259, SHORT, 5),
        (262, SHORT, 1),
        (273, LONG, 0),
        (277, SHORT, 1),
        (278, LONG, 1),
        (279, LONG, len(stream)),
    ]
    offset = 8 + 2 + 12 * len(tags) + 4
    ifd = struct.pack("<H", len(tags))
    for tag, kind, value in tags:
        if tag == 273:
            value = offset
        if kind == SHORT:
            ifd += struct.pack("<HHIHH", tag, kind, 1, value, 0)
        else:
            ifd += struct.pack("<HHII", tag, kind, 1, value)
    ifd += struct.pack("<I", 0)
    return b"II" + struct.pack("<HI", 42, 8) + ifd + bytes(stream)


def decode(stream, length):
    with Image.open(io.BytesIO(tiff_image(stream, length))) as image:
        if image.info.get("compression") != "tiff_lzw":
            raise StreamError(f"decoder took compression {image.info.get('compression')}")
        image.load()
        return image.tobytes()


# the decoder stops once the strip is full and never reads End of Information,
# so the code framing is walked here with the decoder's own width rule.
def framing(stream):
    bits = int.from_bytes(stream, "big")
    total = len(stream) * 8
    position = 0
    width = 9
    free = 258
    first = True
    count = 0
    while True:
        if position + width > total:
            raise StreamError(f"no End of Information after {count} codes")
        code = bits >> (total - position - width) & ((1 << width) - 1)
        position += width
        count += 1
        if count == 1 and code != CLEAR:
            raise StreamError(f"stream starts with {code}, not Clear")
        if code == EOI:
            break
        if code == CLEAR:
            width = 9
            free = 258
            first = True
            continue
        if code > free or (first and code > 255):
            raise StreamError(f"code {code} at bit {position - width} beyond table end {free}")
        if not first:
            free += 1
            if free >= (1 << width) - 1 and width < 12:
                width += 1
        first = False

    padding = total - position
    if padding >= 8:
        raise StreamError(f"{padding} bits after End of Information")
    if padding and stream[-1] & ((1 << padding) - 1):
        raise StreamError("padding bits are not zero")
    return count


def check(stream, data):
    framing(stream)
    if not data:
        return
    decoded = decode(stream, len(data))
    if decoded != bytes(data):
        for position, (got, want) in enumerate(zip(decoded, data)):
            if got != want:
                break
        raise StreamError(f"decoded strip differs at byte {position} of {len(data)}")


def main(argv):
    if len(argv) != 3:
        sys.stderr.write("usage: tiff_check.py STREAM.bin STRIP.bin\n")
        return 2
    with open(argv[1], "rb") as source:
        stream = source.read()
    with open(argv[2], "rb") as source:
        data = source.read()
    try:
        check(stream, data)
    except (StreamError, OSError) as error:
        sys.stderr.write(f"{argv[1]}: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
