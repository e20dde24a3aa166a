#!/usr/bin/env python3
"""Input streams and expected pixels of the top-level cases in tests/unit/top, from the reference model."""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.environ.get('IDC_MODEL_PATH', os.path.join(ROOT, 'model')))

from idc_model import Decoder, encode_image, synthetic_image  # noqa: E402

FLAG_BITS = {'bad_header': 0, 'unsupported': 1, 'length': 2, 'oversize': 3}

# bench memory sizes, in tb_top.sv
STREAM_DEPTH = 8192
PIXEL_DEPTH = 16384
TABLE_HEAD = 8
TABLE_DEPTH = 64


def coded(width, height, depth, seed):
    picture = synthetic_image(width, height, depth, seed=seed)
    return [segment['bytes'] for segment in encode_image(picture, depth)]


def busy_gather():
    # 256 blocks a strip, so the first segment fills an eighth of strip 0
    segments = coded(2048, 24, 12, 201)
    return segments, 1


def port_reset_skew():
    segments = coded(40, 17, 8, 203)
    return segments, len(segments)


def port_reset_stray():
    # The same image behind a copy of its segment without StartImgFlag, which the dispatcher
    # takes while ENABLE is still held low after the reset and discards as BAD_HEADER.
    segments = coded(40, 17, 8, 203)
    stray = bytes([segments[0][0] & 0x7F]) + segments[0][1:]
    return [stray] + segments, len(segments) + 1


def closed_one_strip():
    # A's first segment alone leaves strip 0 six blocks short, and B's start closes it
    first = coded(300, 24, 12, 204)
    second = coded(40, 17, 8, 205)
    return first[:1] + second, 1


CASES = {
    'busy_gather': busy_gather,
    'port_reset_skew': port_reset_skew,
    'port_reset_stray': port_reset_stray,
    'closed_one_strip': closed_one_strip,
}


def stream_beats(packets):
    beats = []
    for data in packets:
        for offset in range(0, len(data), 16):
            chunk = data[offset:offset + 16]
            last = offset + 16 >= len(data)
            user = len(data) if offset == 0 else 0
            keep = (1 << len(chunk)) - 1
            word = int.from_bytes(chunk, 'little')
            beats.append((int(last) << 160) | (user << 144) | (keep << 128) | word)
    return beats


def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write(f'{word:0{digits}x}\n')


def write_case(name, folder):
    packets, before_pause = CASES[name]()
    decoder = Decoder()
    for data in packets:
        decoder.packet(data, len(data))
    result = decoder.result()
    assert not result['open_image'], f'{name}: an image is still open at the end'

    beats = stream_beats(packets)
    pause_beat = len(stream_beats(packets[:before_pause]))
    pixels = []
    images = []
    for image in result['images']:
        images.append((image['width'], image['height'], len(pixels)))
        for row in image['rows']:
            for column in range(0, image['width'], 4):
                group = row[column:column + 4]
                pixels.append(sum((value & 0xFFFF) << (16 * k) for k, value in enumerate(group)))

    counters = result['counters']
    flags = sum(1 << FLAG_BITS[kind] for kind, raised in result['flags'].items() if raised)
    table = [len(beats), len(pixels), pause_beat, len(images), counters['errors'], flags << 4,
             counters['images'], counters['segments']]
    for image in images:
        table += list(image)
    assert len(beats) <= STREAM_DEPTH and len(pixels) <= PIXEL_DEPTH and len(table) <= TABLE_DEPTH, \
        f'{name} is larger than the bench memories'

    write_hex(os.path.join(folder, f'{name}.stream.hex'), beats, 41)
    write_hex(os.path.join(folder, f'{name}.pixels.hex'), pixels, 16)
    write_hex(os.path.join(folder, f'{name}.table.hex'), table, 8)
    shapes = ', '.join(f'{width} x {height}' for width, height, _ in images)
    print(f'{name}: {len(packets)} packets, {len(beats)} beats ({pause_beat} before the pause), '
          f'images {shapes}, {counters["errors"]} errors')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder')
    parser.add_argument('names', nargs='*', help='cases to write (default: all)')
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    for name in args.names or CASES:
        write_case(name, args.folder)


if __name__ == '__main__':
    main()
