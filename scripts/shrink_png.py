#!/usr/bin/env python3
"""Shrink a layout picture by an integer factor, averaging each block of pixels."""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"shrink_png: {path} is not an 8-bit RGB or RGBA picture without interlace")
    raw = zlib.decompress(compressed)
    stride = width * channels
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        current = numpy.zeros(stride, dtype=numpy.int32)
        for index in range(stride):
            left = current[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 0:
                value = line[index]
            elif kind == 1:
                value = line[index] + left
            elif kind == 2:
                value = line[index] + up
            elif kind == 3:
                value = line[index] + (left + up) // 2
            elif kind == 4:
                guess = left + up - corner
                distances = (abs(guess - left), abs(guess - up), abs(guess - corner))
                value = line[index] + (left, up, corner)[distances.index(min(distances))]
            else:
                sys.exit(f"shrink_png: unknown filter {kind} in {path}")
            current[index] = value & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)


def write_png(path, pixels):
    height, width, channels = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    colour = 6 if channels == 4 else 2

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: shrink_png.py INPUT OUTPUT FACTOR")
    factor = int(sys.argv[3])
    pixels = read_png(sys.argv[1]).astype(numpy.float64)
    height = pixels.shape[0] // factor * factor
    width = pixels.shape[1] // factor * factor
    blocks = pixels[:height, :width].reshape(height // factor, factor, width // factor, factor, -1)
    small = blocks.mean(axis=(1, 3)).round().astype(numpy.uint8)
    write_png(sys.argv[2], small)
    print(f"shrink_png: {sys.argv[1]} {pixels.shape[1]}x{pixels.shape[0]} to {small.shape[1]}x{small.shape[0]}")


if __name__ == "__main__":
    main()
