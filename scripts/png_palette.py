#!/usr/bin/env python3
"""Write a PPM picture as a PNG with a fixed palette of a few levels per colour, to keep pictures in the repository small."""
import argparse
import struct
import sys
import zlib


def read_ppm(path):
    data = open(path, "rb").read()
    fields, position = [], 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position)
            continue
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    magic, width, height, maximum = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
    if magic != b"P6" or maximum != 255:
        sys.exit(f"png_palette: {path} is not an 8-bit binary PPM")
    pixels = data[position + 1:position + 1 + 3 * width * height]
    if len(pixels) != 3 * width * height:
        sys.exit(f"png_palette: {path} is cut short")
    return width, height, pixels


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--levels", type=int, default=6, help="levels per colour, at most 6")
    args = parser.parse_args()
    levels = args.levels
    if not 2 <= levels <= 6:
        sys.exit("png_palette: levels must be 2 to 6")

    width, height, pixels = read_ppm(args.ppm)
    step = 255 / (levels - 1)
    level = bytes(round(value / step) for value in range(256))
    red, green, blue = (pixels[offset::3].translate(level) for offset in range(3))
    indices = bytes((r * levels + g) * levels + b for r, g, b in zip(red, green, blue))
    palette = b"".join(bytes(round(channel * step) for channel in (r, g, b))
                       for r in range(levels) for g in range(levels) for b in range(levels))

    rows = b"".join(b"\0" + indices[y * width:(y + 1) * width] for y in range(height))
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
