#!/usr/bin/env python3
# Picture of an ECO'd level from its DEF: cells of the frozen level in grey, cells that the ECO added in red,
# macros in dark grey
import argparse
import re
import struct
import zlib

import numpy


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, width, height in re.findall(r'^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def components(path):
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(value) / units for value in re.search(r'DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)', text).groups()]
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    found = {}
    for name, master, x, y, orient in re.findall(r'^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', section, re.M):
        found[name] = (master, float(x) / units, float(y) / units, orient)
    return die, found


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)
    with open(path, 'wb') as output:
        output.write(b'\x89PNG\r\n\x1a\n')
        output.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b'IDAT', zlib.compress(raw, 6)))
        output.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--width', type=int, default=900)
    parser.add_argument('output')
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    _, frozen = components(arguments.frozen)
    die, placed = components(arguments.eco)
    scale = arguments.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = numpy.full((height, arguments.width, 3), 255, dtype=numpy.uint8)
    colours = {'macro': (90, 90, 90), 'frozen': (190, 190, 190), 'new': (215, 30, 30)}
    for kind in ('macro', 'frozen', 'new'):
        for name, (master, x, y, orient) in placed.items():
            if master.startswith('sg13g2_fill') or master not in sizes:
                continue
            is_macro = master.startswith('RM_')
            this = 'macro' if is_macro else ('frozen' if name in frozen else 'new')
            if this != kind:
                continue
            width, tall = sizes[master]
            if orient in ('W', 'E', 'FW', 'FE'):
                width, tall = tall, width
            left = int((x - die[0]) * scale)
            bottom = int((y - die[1]) * scale)
            right = max(left + 1, int((x + width - die[0]) * scale))
            top = max(bottom + 1, int((y + tall - die[1]) * scale))
            image[bottom:top, left:right] = colours[kind]
    write_png(arguments.output, image)
    added = sum(1 for name, value in placed.items() if name not in frozen and not value[0].startswith('sg13g2_fill'))
    print('picture: %s, %d cells not in the frozen level' % (arguments.output, added))


if __name__ == '__main__':
    main()
