"""Rewrites an 8-bit RGB or RGBA PNG with a palette of 256 colours, for the run records.

A colour left out (the edge of a glyph, mostly) takes the nearest one of the palette."""

import struct
import sys
import zlib


def chunks(data):
    position = 8
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def paeth(left, up, corner):
    estimate = left + up - corner
    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
    return (left, up, corner)[distances.index(min(distances))]


def pixels(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    stream = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            stream += body
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is handled")
    size = 3 if colour == 2 else 4
    raw = zlib.decompress(stream)
    stride = width * size
    previous = bytearray(stride)
    rows = []
    for row in range(height):
        start = row * (stride + 1)
        kind, line = raw[start], bytearray(raw[start + 1:start + 1 + stride])
        for index in range(stride):
            left = line[index - size] if index >= size else 0
            up = previous[index]
            corner = previous[index - size] if index >= size else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                line[index] = (line[index] + paeth(left, up, corner)) & 255
        rows.append([bytes(line[index:index + 3]) for index in range(0, stride, size)])
        previous = line
    return width, height, rows


def write_palette(path, width, height, rows):
    frequency = {}
    for row in rows:
        for pixel in row:
            frequency[pixel] = frequency.get(pixel, 0) + 1
    # Most frequent first, each at some distance from those already kept, so that a rare but
    # distinct colour (a highlight) finds a place
    palette = []
    for pixel in sorted(frequency, key=frequency.get, reverse=True):
        if all(sum((a - b) ** 2 for a, b in zip(pixel, kept)) > 192 for kept in palette):
            palette.append(pixel)
            if len(palette) == 256:
                break
    colours = {pixel: index for index, pixel in enumerate(palette)}
    for pixel in frequency:
        if pixel not in colours:
            colours[pixel] = min(range(len(palette)), key=lambda index: sum(
                (a - b) ** 2 for a, b in zip(pixel, palette[index])))
    raw = b"".join(b"\x00" + bytes(colours[pixel] for pixel in row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", b"".join(palette)))
        output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        output.write(chunk(b"IEND", b""))
    return len(frequency), len(palette)


def main(source, target):
    width, height, rows = pixels(source)
    found, kept = write_palette(target, width, height, rows)
    print(f"{target}: {width} x {height}, {found} colours, {kept} kept")


if __name__ == "__main__":
    main(*sys.argv[1:])
