#!/usr/bin/env python3
"""Reduce a layout picture to an indexed PNG of a few colours."""

import argparse
import os
import struct
import sys
import zlib

import numpy

from shrink_png import read_png


def choose_palette(pixels, size):
    # Split the colour box with the widest spread at its weighted median until there are enough boxes
    colours, counts = numpy.unique(pixels, axis=0, return_counts=True)
    boxes = [(colours.astype(numpy.float64), counts.astype(numpy.float64))]
    while len(boxes) < size:
        spreads = [(box.max(axis=0) - box.min(axis=0)).max() if len(box) > 1 else -1 for box, _ in boxes]
        widest = int(numpy.argmax(spreads))
        if spreads[widest] <= 0:
            break
        box, weights = boxes.pop(widest)
        channel = int(numpy.argmax(box.max(axis=0) - box.min(axis=0)))
        order = numpy.argsort(box[:, channel], kind="stable")
        box, weights = box[order], weights[order]
        cut = int(numpy.searchsorted(numpy.cumsum(weights), weights.sum() / 2))
        cut = min(max(cut, 1), len(box) - 1)
        boxes += [(box[:cut], weights[:cut]), (box[cut:], weights[cut:])]
    return numpy.array([(box * weights[:, None]).sum(axis=0) / weights.sum() for box, weights in boxes])


def nearest(pixels, palette):
    index = numpy.empty(len(pixels), dtype=numpy.uint8)
    step = 65536
    for start in range(0, len(pixels), step):
        block = pixels[start:start + step].astype(numpy.float64)
        distance = ((block[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
        index[start:start + step] = distance.argmin(axis=1)
    return index


def write_indexed_png(path, index, palette, comment):
    height, width = index.shape
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = numpy.clip(numpy.rint(palette), 0, 255).astype(numpy.uint8).tobytes()
    text = chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")) if comment else b""
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours) + text
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Reduce a PNG to an indexed PNG of at most COLOURS colours.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("colours", type=int)
    parser.add_argument("--comment", default="", help="text stored in the PNG's Comment field")
    options = parser.parse_args()
    if not 2 <= options.colours <= 256:
        sys.exit("palette_png: COLOURS must be 2 to 256")
    image = read_png(options.input)
    height, width = image.shape[:2]
    pixels = image[:, :, :3].reshape(-1, 3)
    palette = choose_palette(pixels, options.colours)
    index = nearest(pixels, palette).reshape(height, width)
    write_indexed_png(options.output, index, palette, options.comment)
    print(f"palette_png: {options.input} {width}x{height} to {options.output}, {len(palette)} colours,"
          f" {os.path.getsize(options.output)} bytes")


if __name__ == "__main__":
    main()
