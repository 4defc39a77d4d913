#!/usr/bin/env python3
"""usage: congestion_map.py REPORT WIDTH_UM HEIGHT_UM OUT.png [--tiles X,W,Y0,H,PITCH,COUNT]"""
import re
import struct
import sys
import zlib

SCALE = 2.0  # pixels per um


def read_overflow(path):
    text = open(path).read()
    pattern = re.compile(
        r'violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?'
        r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', re.S)
    boxes = []
    for match in pattern.finditer(text):
        kind, capacity, usage = match.group(1), int(match.group(2)), int(match.group(3))
        x1, y1, x2, y2 = (float(v) for v in match.groups()[3:])
        boxes.append((kind, usage - capacity, x1, y1, x2, y2))
    if not boxes and 'violation type' in text:
        sys.exit(f'{path}: violations that could not be read')
    return boxes


def write_png(path, width, height, rows):
    raw = b''.join(b'\x00' + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n' + chunk(b'IHDR', header) + chunk(b'IDAT', zlib.compress(raw, 9)) + chunk(b'IEND', b''))


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    report, die_w, die_h, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    width, height = int(die_w * SCALE) + 1, int(die_h * SCALE) + 1
    horizontal = [[0] * width for _ in range(height)]
    vertical = [[0] * width for _ in range(height)]
    for kind, overflow, x1, y1, x2, y2 in read_overflow(report):
        grid = horizontal if kind == 'Horizontal' else vertical
        for py in range(int(y1 * SCALE), min(height, int(y2 * SCALE) + 1)):
            for px in range(int(x1 * SCALE), min(width, int(x2 * SCALE) + 1)):
                grid[py][px] += max(overflow, 0)

    # Horizontal overflow is red and vertical blue, a step brighter at each
    # doubling.
    def level(value):
        return 0 if value <= 0 else min(255, 80 + 25 * value.bit_length())

    rows = []
    for py in range(height - 1, -1, -1):
        row = []
        for px in range(width):
            red, blue = level(horizontal[py][px]), level(vertical[py][px])
            row += [red, 0, blue] if red or blue else [60, 60, 60]
        rows.append(row)

    if len(sys.argv) == 7 and sys.argv[5] == '--tiles':
        x, w, y0, h, pitch, count = (float(v) for v in sys.argv[6].split(','))
        for k in range(int(count)):
            y = y0 + k * pitch
            for px in range(int(x * SCALE), min(width, int((x + w) * SCALE) + 1)):
                for py in (int(y * SCALE), int((y + h) * SCALE)):
                    if 0 <= py < height:
                        rows[height - 1 - py][3 * px:3 * px + 3] = [255, 255, 255]
            for py in range(int(y * SCALE), min(height, int((y + h) * SCALE) + 1)):
                for px in (int(x * SCALE), int((x + w) * SCALE)):
                    if 0 <= px < width:
                        rows[height - 1 - py][3 * px:3 * px + 3] = [255, 255, 255]
    write_png(out, width, height, rows)


if __name__ == '__main__':
    main()
