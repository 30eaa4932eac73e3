#!/usr/bin/env python3
"""Two pictures of the same scale side by side, bottoms aligned, for the README."""
import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"picture_pair: {path} is not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour != 6 or interlace:
        sys.exit(f"picture_pair: {path} is not 8-bit RGBA without interlace")

    # Rows undone from their filters (none, sub, up, average, Paeth)
    raw = zlib.decompress(compressed)
    stride = width * 4
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=row * (stride + 1) + 1).astype(numpy.int32)
        if kind == 0:
            result = line
        elif kind == 2:
            result = (line + previous) & 0xFF
        else:
            result = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = result[index - 4] if index >= 4 else 0
                up = previous[index]
                corner = previous[index - 4] if index >= 4 else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                elif kind == 4:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                else:
                    sys.exit(f"picture_pair: {path} has an unknown row filter {kind}")
                result[index] = (line[index] + guess) & 0xFF
        pixels[row] = result
        previous = result
    return pixels.reshape(height, width, 4)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 6, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: picture_pair.py LEFT.png RIGHT.png OUT.png")
    left = read_png(sys.argv[1])
    right = read_png(sys.argv[2])
    gap = 16
    height = max(left.shape[0], right.shape[0])
    pair = numpy.zeros((height, left.shape[1] + gap + right.shape[1], 4), dtype=numpy.uint8)
    pair[height - left.shape[0]:, :left.shape[1]] = left
    pair[height - right.shape[0]:, left.shape[1] + gap:] = right
    write_png(sys.argv[3], pair)


if __name__ == "__main__":
    main()
