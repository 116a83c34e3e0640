#!/usr/bin/env python3
import argparse
import struct
import zlib


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, color = struct.unpack(">IIBB", header[:10])
    if depth != 8 or color not in (2, 6):
        raise SystemExit(f"{path}: 8-bit RGB or RGBA expected, found depth {depth} and color type {color}")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        row = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = row[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                row[x] = (row[x] + left) & 255
            elif kind == 2:
                row[x] = (row[x] + up) & 255
            elif kind == 3:
                row[x] = (row[x] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                a, b, c = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                row[x] = (row[x] + (left if a <= b and a <= c else up if b <= c else corner)) & 255
        rows.append(row)
        previous = row
    return width, height, channels, rows


def downsample(width, height, channels, rows, factor):
    """Averages each block of factor x factor pixels, which keeps cells too small to draw at the final size."""
    new_width = width // factor
    new_height = height // factor
    new_rows = []
    for y in range(new_height):
        sums = [0] * (new_width * channels)
        for row in rows[y * factor:(y + 1) * factor]:
            for x in range(new_width * factor):
                base = (x // factor) * channels
                for channel in range(channels):
                    sums[base + channel] += row[x * channels + channel]
        new_rows.append(bytearray(value // (factor * factor) for value in sums))
    return new_width, new_height, new_rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description="Rewrite a PNG with an indexed palette of at most 256 colours.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--downsample", type=int, default=1, help="average blocks of N by N pixels")
    args = parser.parse_args()
    width, height, channels, rows = read_png(args.source)
    if args.downsample > 1:
        width, height, rows = downsample(width, height, channels, rows, args.downsample)

    # Colours are reduced to 3 bits a channel, which leaves at most 256 of them in a layout picture.
    palette = {}
    lines = []
    for row in rows:
        line = bytearray([0])
        for x in range(0, width * channels, channels):
            colour = (row[x] & 0xE0, row[x + 1] & 0xE0, row[x + 2] & 0xC0)
            index = palette.setdefault(colour, len(palette))
            line.append(index)
        lines.append(bytes(line))
    if len(palette) > 256:
        raise SystemExit(f"{args.source}: {len(palette)} colours after reduction")

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    entries = b"".join(bytes(colour) for colour, _ in sorted(palette.items(), key=lambda item: item[1]))
    with open(args.target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"PLTE", entries))
        handle.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
