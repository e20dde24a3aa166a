#!/usr/bin/env python3
"""Band store contents and expected pixels for the transform testbench, from the reference model.

Most images go from a synthetic picture straight through the model's forward
transform; a few go through its encoder and block decoder, and a few get their
coefficients disturbed so that the output must clamp.  The output is one hex
file of 40-bit values that the testbench reads with $readmemh.
"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..', '..'))
sys.path.insert(0, os.environ.get('IDC_MODEL_PATH', os.path.join(ROOT, 'model')))

from idc_model import dwt                                   # noqa: E402
from idc_model.decoder import band_words, decode_packets    # noqa: E402
from idc_model.encoder import encode_image, packets         # noqa: E402
from idc_model.images import synthetic_image                # noqa: E402


def expected_pixels(coefficients, width, height, depth, signed, align_msb):
    pixels = dwt.inverse_2d(coefficients)[:height, :width]
    if signed:
        low, high = -(1 << (depth - 1)), (1 << (depth - 1)) - 1
    else:
        low, high = 0, (1 << depth) - 1
    pixels = np.clip(pixels, low, high)
    if align_msb:
        pixels = pixels << (16 - depth)
    return (pixels & 0xFFFF).ravel().tolist()


def strips_from_coefficients(coefficients):
    height8, width8 = coefficients.shape
    rows, cols = dwt.block_positions(height8, width8)
    blocks = coefficients[rows, cols]
    per_row = width8 // 8
    strips = []
    for s in range(height8 // 8):
        part = blocks[s * per_row:(s + 1) * per_row]
        strips.append([band_words(part[:, 16 * g:16 * g + 16].ravel().tolist()) for g in range(4)])
    return strips


def direct_case(width, height, depth, signed, align_msb, seed, disturb=0):
    image = synthetic_image(width, height, depth=depth, signed=signed, seed=seed)
    padded = dwt.pad_image(image)
    coefficients = dwt.forward_2d(padded)
    if disturb:
        rng = np.random.default_rng(seed)
        coefficients = coefficients + rng.integers(-disturb, disturb + 1, coefficients.shape)
    return {'width': width, 'height': height, 'depth': depth, 'signed': signed,
            'align_msb': align_msb, 'strips': strips_from_coefficients(coefficients),
            'pixels': expected_pixels(coefficients, width, height, depth, signed, align_msb)}


def coded_case(width, height, depth, signed, align_msb, seed, **limits):
    image = synthetic_image(width, height, depth=depth, signed=signed, seed=seed)
    segments = encode_image(image, depth, signed=signed, seed=seed, **limits)
    result = decode_packets(packets(segments), {'align_msb': align_msb})
    decoded = result['images'][0]
    strips = [[band_words(strip['bands'][name]) for name in ('L23', 'HL1', 'LH1', 'HH1')]
              for strip in decoded['strips']]
    pixels = [p for row in decoded['rows'] for p in row]
    return {'width': width, 'height': decoded['height'], 'depth': depth, 'signed': signed,
            'align_msb': align_msb, 'strips': strips, 'pixels': pixels}


def cases(name):
    if name == 'smoke':
        yield direct_case(24, 24, 12, False, False, 1)
        yield direct_case(48, 17, 8, False, False, 2)
    elif name == 'small':
        for width in (24, 48):
            for height in range(17, 65):
                yield direct_case(width, height, 4 + height % 9, height % 3 == 0, height % 4 == 0,
                                  width * 100 + height)
    elif name == 'medium':
        for width in (136, 200, 1001, 1002):
            for height in (17, 24, 31, 40, 57, 64):
                yield direct_case(width, height, 12 - height % 5, height % 2 == 1, height == 40,
                                  width + height)
    elif name == 'back':
        yield direct_case(1002, 40, 12, False, False, 13)
        yield direct_case(24, 17, 5, True, True, 14)
        yield direct_case(200, 64, 12, False, False, 15)
    elif name == 'wide':
        for height in (17, 33, 64):
            yield direct_case(2048, height, 12, False, height == 33, height)
    elif name == 'clamp':
        yield direct_case(200, 40, 8, False, False, 7, disturb=300)
        yield direct_case(136, 24, 10, True, True, 8, disturb=2000)
        yield coded_case(200, 40, 12, False, False, 9)
        yield coded_case(136, 33, 12, True, False, 10, bitplane_stop=6)
    elif name == 'onestrip':
        # images closed after their first strip (one row pair at level 3) and after their second
        for width in (24, 48, 136, 300, 1001, 2048):
            yield direct_case(width, 8, 12, False, False, width + 8)
        yield direct_case(300, 8, 8, True, True, 301)
        yield direct_case(200, 16, 12, False, False, 216)
    elif name == 'throughput':
        yield direct_case(2048, 128, 12, False, False, 11)
        yield direct_case(2048, 64, 12, False, False, 12)


def write(path, images):
    words = [len(images)]
    for image in images:
        blocks = (image['width'] + 7) // 8
        pad_rows = -image['height'] % 8
        words += [image['width'], blocks, image['depth'], int(image['signed']),
                  int(image['align_msb']), len(image['strips']), pad_rows, image['height']]
        for strip in image['strips']:
            for band in strip:
                words += band
        words += image['pixels']
    with open(path, 'w') as handle:
        handle.write(''.join('%010x\n' % w for w in words))
    return len(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('set')
    parser.add_argument('path')
    args = parser.parse_args()
    images = list(cases(args.set))
    count = write(args.path, images)
    print('%s: %d images, %d words' % (args.set, len(images), count))


if __name__ == '__main__':
    main()
