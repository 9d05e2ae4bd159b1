#!/usr/bin/env python3
"""Palette PNG for layout pictures."""

import argparse
import struct
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IDAT":
            idat += body
        else:
            chunks[kind] = body
        position += length + 12
    width, height, depth, color = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    if depth != 8 or color not in (2, 6):
        raise SystemExit("%s: only 8-bit RGB or RGBA pictures are read" % path)
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += stride + 1
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = left if distances[0] <= distances[1] and distances[0] <= distances[2] else up if distances[1] <= distances[2] else corner
                line[index] = (line[index] + best) & 255
        rows.append([tuple(line[x * channels:x * channels + 3]) for x in range(width)])
        previous = line
    return width, height, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("--colors", type=int, default=16)
    parser.add_argument("--keep", action="append", default=[], metavar="R,G,B",
                        help="a color to keep besides the most frequent ones, such as a highlight")
    args = parser.parse_args()

    width, height, rows = read_png(args.picture)
    counts = {}
    for row in rows:
        for pixel in row:
            counts[pixel] = counts.get(pixel, 0) + 1
    kept = [tuple(int(part) for part in color.split(",")) for color in args.keep]
    palette = kept + [color for color in sorted(counts, key=counts.get, reverse=True) if color not in kept]
    palette = palette[:args.colors + len(kept)]

    # Map every color to the nearest one kept
    nearest = {}
    for pixel in counts:
        nearest[pixel] = min(range(len(palette)),
                             key=lambda i: sum((a - b) ** 2 for a, b in zip(pixel, palette[i])))
    raw = b"".join(b"\0" + bytes(nearest[pixel] for pixel in row) for row in rows)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colors = b"".join(bytes(color) for color in palette)
    with open(args.picture, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colors)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print("%s: %d x %d, %d colors kept of %d" % (args.picture, width, height, len(palette), len(counts)))


if __name__ == "__main__":
    main()
