#!/usr/bin/env python3
import argparse
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from filters import REGULAR, SHARP, SMOOTH
from jobs import Header, Motion, job_cycles, resolve, split_packets, units_of
from predict import AV1, VP9

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

LUMA = 0
CB = 1
CR = 2

CODES = {4: 0, 8: 1, 16: 2, 32: 3, 64: 4, 128: 5}


def packet(header, motions, tlast_at=None):
    words = [header.encode()] + [m.encode() for m in motions]
    if tlast_at is not None:
        words = words[:tlast_at + 1]
    return [(1 if i == len(words) - 1 else 0, word) for i, word in enumerate(words)]


def header(tag, width, height, codec=AV1, depth=0, plane=LUMA, x=0, y=0, **fields):
    return Header(tag=tag, codec=codec, depth=depth, plane=plane, x=x, y=y,
                  width_code=CODES[width], height_code=CODES[height], **fields)


def slot_for(rng, depth):
    return rng.randrange(4) + 4 * depth


def motion(rng, depth, hphase=None, vphase=None, hfilter=None, vfilter=None,
           reach=6, even=False, **fields):
    step = 2 if even else 1
    if hphase is None:
        hphase = rng.randrange(step, 16, step)
    if vphase is None:
        vphase = rng.randrange(step, 16, step)
    if hfilter is None:
        hfilter = rng.randrange(4)
    if vfilter is None:
        vfilter = rng.randrange(4)
    return Motion(mvx=16 * rng.randint(-reach, reach) + hphase,
                  mvy=16 * rng.randint(-reach, reach) + vphase,
                  slot=fields.pop("slot", slot_for(rng, depth)),
                  hfilter=hfilter, vfilter=vfilter, **fields)


def neighbor(rng, depth, offset, length, even=True):
    return motion(rng, depth, offset=offset, length=length, even=even)


def position(rng, plane, width, height):
    size = 256 >> (plane != 0)
    x = rng.randrange(0, max(size - width, 4) + 1, 4)
    y = rng.randrange(0, max(size - height, 4) + 1, 4)
    return x, y


# cases

def case_workload():
    rng = random.Random(0x5701)
    beats = []
    for index in range(72):
        depth = (index // 3) % 2
        x = (index % 16) * 16
        y = (index // 16) * 16 + 32
        center = motion(rng, depth, even=True, hfilter=rng.randrange(3), vfilter=rng.randrange(3))
        if index % 8 == 5:
            above = ([neighbor(rng, depth, 0, 16)] if index % 16 == 5
                     else [neighbor(rng, depth, 0, 8), neighbor(rng, depth, 8, 8)])
            left = ([neighbor(rng, depth, 0, 8), neighbor(rng, depth, 8, 8)] if index % 16 == 5
                    else [neighbor(rng, depth, 0, 16)])
            head = header(0x57000000 + index, 16, 16, depth=depth, x=x, y=y, obmc=1,
                          above_count=len(above), left_count=len(left))
            beats += packet(head, [center] + above + left)
        else:
            head = header(0x57000000 + index, 16, 16, depth=depth, x=x, y=y)
            beats += packet(head, [center])
    return beats


def case_filters():
    rng = random.Random(0xF117)
    sizes = [(4, 4), (4, 8), (8, 4), (8, 8), (8, 16), (16, 8), (16, 16), (4, 16), (16, 4)]
    beats = []
    tag = 0xF1000000

    # every kernel and phase in both directions, per codec
    for codec in (AV1, VP9):
        for filter_type in range(4):
            for phase in range(16):
                vfilter = (filter_type + phase) % 4
                vphase = (5 * phase + 3) % 16
                width, height = sizes[(filter_type * 16 + phase) % len(sizes)]
                if codec == AV1 and (width <= 4 or height <= 4):
                    width, height = max(width, 8), max(height, 8)
                depth = phase % 2
                plane = (phase // 2) % 3
                x, y = position(rng, plane, width, height)
                head = header(tag, width, height, codec=codec, depth=depth, plane=plane, x=x, y=y)
                beats += packet(head, [motion(rng, depth, phase, vphase, filter_type, vfilter)])
                tag += 1

    # 4-tap kernels of small AV1 blocks, every phase both ways
    for filter_type in (REGULAR, SMOOTH, SHARP):
        for phase in range(16):
            depth = (phase // 4) % 2
            plane = phase % 3
            x, y = position(rng, plane, 4, 4)
            head = header(tag, 4, 4, depth=depth, plane=plane, x=x, y=y)
            beats += packet(head, [motion(rng, depth, phase, (7 * phase + 5) % 16,
                                          filter_type, (filter_type + 1) % 3)])
            tag += 1
    for width, height in ((4, 8), (8, 4), (4, 16), (16, 4)):
        depth = tag % 2
        x, y = position(rng, LUMA, width, height)
        head = header(tag, width, height, depth=depth, x=x, y=y)
        beats += packet(head, [motion(rng, depth, hfilter=SHARP, vfilter=SMOOTH)])
        tag += 1

    # larger blocks and frame edges
    larger = [(AV1, 32, 32, LUMA), (AV1, 64, 16, LUMA), (AV1, 16, 64, CB), (AV1, 32, 8, CR),
              (AV1, 8, 32, LUMA), (AV1, 128, 128, LUMA), (VP9, 64, 64, LUMA), (VP9, 32, 16, CB),
              (AV1, 128, 64, CB)]
    for codec, width, height, plane in larger:
        depth = tag % 2
        x, y = position(rng, plane, width, height)
        head = header(tag, width, height, codec=codec, depth=depth, plane=plane, x=x, y=y)
        beats += packet(head, [motion(rng, depth)])
        tag += 1
    for plane in (LUMA, CB):
        edge = 256 >> (plane != 0)
        for x, y, mvx, mvy in ((0, 0, -150, -131), (edge - 8, edge - 8, 171, 199),
                               (0, edge - 16, -37, 300), (edge - 16, 0, 277, -45)):
            depth = tag % 2
            head = header(tag, 8, 16, codec=int(tag % 3 == 0), depth=depth, plane=plane, x=x, y=y)
            slot = 3 + 4 * depth if tag % 2 else slot_for(rng, depth)
            beats += packet(head, [Motion(mvx=mvx, mvy=mvy, slot=slot, hfilter=SHARP,
                                          vfilter=SHARP)])
            tag += 1

    # checkerboard slots drive the clip at both ends
    for codec in (AV1, VP9):
        for depth in (0, 1):
            x, y = position(rng, LUMA, 16, 16)
            head = header(tag, 16, 16, codec=codec, depth=depth, x=x, y=y)
            beats += packet(head, [motion(rng, depth, 8, 8, SHARP, SHARP, slot=3 + 4 * depth)])
            tag += 1
    return beats


def case_compound():
    rng = random.Random(0xC0B0)
    beats = []
    tag = 0xC0000000
    sizes = [(8, 8), (16, 16), (16, 8), (8, 16), (32, 16), (4, 4), (8, 4), (4, 8)]

    # plain average
    for index in range(16):
        width, height = sizes[index % len(sizes)]
        plane = LUMA if width >= 8 and height >= 8 else CB + index % 2
        depth = index % 2
        x, y = position(rng, plane, width, height)
        head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y, compound=1)
        beats += packet(head, [motion(rng, depth, index, (index + 5) % 16),
                               motion(rng, depth, 15 - index, (index + 11) % 16)])
        tag += 1

    # distance weights 0 to 16 for reference 0
    for weight in range(17):
        width, height = sizes[weight % 5]
        depth = weight % 2
        plane = weight % 3
        x, y = position(rng, plane, width, height)
        head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y, compound=1,
                      distance=1, weight=weight)
        beats += packet(head, [motion(rng, depth), motion(rng, depth)])
        tag += 1

    # checkerboard reference against a plain one
    for depth in (0, 1):
        head = header(tag, 16, 16, depth=depth, x=64, y=64, compound=1, distance=depth, weight=13)
        beats += packet(head, [motion(rng, depth, 8, 8, SHARP, SHARP, slot=3 + 4 * depth),
                               motion(rng, depth, 4, 12, SHARP, SMOOTH)])
        tag += 1

    # VP9 compound
    vp9_sizes = [(4, 4), (8, 8), (16, 16), (32, 32), (8, 16), (16, 8), (64, 32)]
    for index, (width, height) in enumerate(vp9_sizes + vp9_sizes[:5]):
        depth = index % 2
        plane = index % 3
        x, y = position(rng, plane, width, height)
        slot = 3 + 4 * depth if index == 9 else None
        first = motion(rng, depth) if slot is None else motion(rng, depth, slot=slot)
        head = header(tag, width, height, codec=VP9, depth=depth, plane=plane, x=x, y=y,
                      compound=1)
        beats += packet(head, [first, motion(rng, depth)])
        tag += 1

    # slot 6 against itself moved by 4 columns or rows pairs the two ends of the 17-bit
    # compound row, so a row saturated at 16 bits changes the unclipped averages
    stress = [(16, 16, LUMA, 0, 0, (6, 6), (0, 64)), (16, 16, LUMA, 0, 0, (6, 6), (64, 0)),
              (8, 16, CB, 1, 10, (6, 6), (0, 64)), (16, 8, LUMA, 1, 11, (6, 6), (64, 0)),
              (16, 16, LUMA, 1, 6, (6, 6), (0, 64)), (16, 8, LUMA, 1, 2, (6, 5), (0, 0)),
              (8, 8, CR, 1, 14, (4, 6), (0, 0)), (16, 16, LUMA, 0, 0, (6, 4), (0, 0))]
    for index, (width, height, plane, distance, weight, slots, shift) in enumerate(stress):
        x, y = 32 + 24 * index, 64 + 8 * index
        if plane != LUMA:
            x, y = x // 2, y // 2
        head = header(tag, width, height, depth=1, plane=plane, x=x, y=y, compound=1,
                      distance=distance, weight=weight)
        mvx, mvy = 8 - 16 * index, 24
        beats += packet(head, [Motion(mvx=mvx, mvy=mvy, slot=slots[0], hfilter=SHARP,
                                      vfilter=SHARP),
                               Motion(mvx=mvx + shift[0], mvy=mvy + shift[1], slot=slots[1],
                                      hfilter=SHARP, vfilter=SHARP)])
        tag += 1
    return beats


def case_obmc():
    rng = random.Random(0x0B3C)
    beats = []
    tag = 0x0B000000

    def obmc_block(width, height, above, left, plane=LUMA, depth=0, x=64, y=64, checked=True):
        nonlocal tag, beats
        step = 8 if plane == LUMA else 4
        above_motions = [neighbor(rng, depth, o, n, even=plane == LUMA) for o, n in above]
        left_motions = [neighbor(rng, depth, o, n, even=plane == LUMA) for o, n in left]
        assert not checked or all(o % step == 0 and n % step == 0 for o, n in above + left)
        head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y, obmc=1,
                      above_count=len(above), left_count=len(left))
        beats += packet(head, [motion(rng, depth, even=plane == LUMA)] + above_motions + left_motions)
        tag += 1

    def plain_block(width, height, plane=LUMA, depth=0):
        nonlocal tag, beats
        x, y = position(rng, plane, width, height)
        beats += packet(header(tag, width, height, depth=depth, plane=plane, x=x, y=y),
                        [motion(rng, depth)])
        tag += 1

    # two 8-wide above neighbors in one 16-sample region
    obmc_block(16, 16, [(0, 8), (8, 8)], [(0, 16)], x=32, y=48)
    plain_block(16, 16)

    # intra gaps
    obmc_block(32, 32, [(0, 8), (16, 16)], [(8, 8)], depth=1, x=96, y=32)
    obmc_block(16, 16, [(8, 8)], [], x=160, y=16)
    obmc_block(16, 16, [], [(0, 8)], depth=1, x=16, y=160)

    # four-neighbor limit, the spans past the fourth stay unblended
    obmc_block(64, 64, [(0, 8), (8, 8), (16, 8), (24, 8)], [(0, 8), (16, 8), (32, 8), (48, 8)],
               x=64, y=64)

    # neighbors 8, 8, 16 and 32 wide
    obmc_block(64, 64, [(0, 8), (8, 8), (16, 16), (32, 32)], [(0, 32), (32, 16), (48, 16)],
               depth=1, x=128, y=0)

    # 128x128 block walked in quadrants
    obmc_block(128, 128, [(0, 64), (64, 32), (96, 32)], [(0, 16), (16, 16), (32, 32), (64, 64)],
               x=64, y=64)

    # two 64x64 blocks back to back
    obmc_block(64, 64, [(0, 32), (32, 32)], [(0, 64)], x=0, y=128)
    obmc_block(64, 64, [(0, 16), (16, 16), (32, 32)], [(0, 32), (32, 32)], depth=1, x=64, y=128)

    # small luma blocks with shallow overlap and 4-tap neighbor kernels
    obmc_block(8, 8, [(0, 8)], [(0, 8)], x=8, y=8)
    obmc_block(16, 8, [(0, 8), (8, 8)], [(0, 8)], depth=1, x=40, y=200)
    obmc_block(8, 16, [(0, 8)], [(0, 8), (8, 8)], x=200, y=40)
    obmc_block(32, 16, [(0, 16), (16, 16)], [(0, 16)], x=96, y=96)

    # chroma blocks
    obmc_block(16, 16, [(0, 4), (4, 4), (8, 8)], [(0, 8), (8, 8)], plane=CB, x=32, y=32)
    obmc_block(8, 8, [(0, 4), (4, 4)], [(0, 8)], plane=CR, depth=1, x=48, y=8)
    obmc_block(32, 32, [(0, 8), (8, 8), (16, 16)], [(0, 16), (16, 16)], plane=CR, x=64, y=64)
    obmc_block(64, 64, [(0, 32), (32, 32)], [(0, 32), (32, 32)], plane=CB, depth=1, x=32, y=32)
    obmc_block(16, 8, [(0, 16)], [(0, 4), (4, 4)], plane=CB, x=100, y=4)
    plain_block(8, 8, plane=CB)

    # small chroma blocks, the above beats of 4x4, 4x8 and 8x4 are dropped
    obmc_block(4, 4, [(0, 4)], [(0, 4)], plane=CB, x=20, y=36)
    obmc_block(4, 8, [(0, 4)], [(0, 4), (4, 4)], plane=CR, depth=1, x=0, y=60)
    obmc_block(8, 4, [(0, 4), (4, 4)], [(0, 4)], plane=CB, depth=1, x=76, y=0)
    obmc_block(4, 16, [(0, 4)], [(0, 8), (8, 8)], plane=CR, x=124, y=88)
    obmc_block(16, 4, [(0, 8), (8, 4), (12, 4)], [(0, 4)], plane=CB, depth=1, x=52, y=124)
    obmc_block(8, 8, [(4, 4)], [(0, 4), (4, 4)], plane=CB, x=88, y=44)

    # neighbor limit: three beats on a 32-sample luma or 16-sample chroma edge, four on 64
    obmc_block(32, 32, [(0, 8), (8, 8), (16, 8), (24, 8)], [(0, 16), (16, 16)], x=160, y=96)
    obmc_block(16, 32, [(0, 16)], [(0, 8), (8, 8), (16, 8), (24, 8)], depth=1, x=224, y=160)
    obmc_block(16, 16, [(0, 4), (4, 4), (8, 4), (12, 4)], [(0, 4), (4, 4), (8, 4), (12, 4)],
               plane=CB, x=96, y=16)
    obmc_block(64, 16, [(0, 8), (8, 8), (16, 8), (24, 8)], [(0, 8), (8, 8)], depth=1,
               x=128, y=192)
    obmc_block(32, 16, [(0, 4), (4, 4), (8, 4), (12, 4)], [(0, 4), (4, 4), (8, 8)],
               plane=CR, x=48, y=96)

    # a beat past the limit is not checked, though its offset and length are illegal
    obmc_block(16, 16, [(0, 8), (8, 8), (4, 12)], [(0, 16)], x=208, y=8, checked=False)
    obmc_block(8, 16, [(0, 4), (4, 4), (2, 1)], [(0, 8), (8, 8)], plane=CR, depth=1, x=8,
               y=100, checked=False)

    # luma OBMC blocks of 8x8, 8x16, 16x8 and 8x32 with their chroma, which is blended
    # on the left edge only below 8x8 and on both edges at 4x16
    sets = [(8, 8, [(0, 8)], [(0, 8)], [(0, 4)], [(0, 4)], [(0, 4)], [(0, 4)]),
            (8, 16, [(0, 8)], [(0, 8), (8, 8)], [(0, 4)], [(0, 4), (4, 4)],
             [(0, 4)], [(0, 8)]),
            (16, 8, [(0, 8), (8, 8)], [(0, 8)], [(0, 4), (4, 4)], [(0, 4)],
             [(0, 8)], [(0, 4)]),
            (8, 32, [(0, 8)], [(0, 8), (8, 8), (16, 16)], [(0, 4)],
             [(0, 4), (4, 4), (8, 4), (12, 4)], [(0, 4)], [(0, 8), (8, 8)])]
    for index, (width, height, above, left, cb_above, cb_left, cr_above, cr_left) in \
            enumerate(sets):
        depth = index % 2
        x, y = 136 + 24 * index, 8 + 40 * index
        obmc_block(width, height, above, left, depth=depth, x=x, y=y)
        obmc_block(width // 2, height // 2, cb_above, cb_left, plane=CB, depth=depth,
                   x=x // 2, y=y // 2)
        obmc_block(width // 2, height // 2, cr_above, cr_left, plane=CR, depth=depth,
                   x=x // 2, y=y // 2)
    return beats


def case_pieces():
    rng = random.Random(0x91EC)
    beats = []
    tag = 0x9C000000
    layouts = {
        "2x2": [(0, 0, 0, 0), (1, 0, 0, 0), (0, 1, 0, 0), (1, 1, 0, 0)],
        "2x4": [(0, 0, 0, 1), (1, 0, 0, 1)],
        "4x2": [(0, 0, 1, 0), (0, 1, 1, 0)],
        "4x4": [(0, 0, 1, 1)],
    }
    for index in range(12):
        name = ("2x2", "2x4", "4x2")[index % 3] if index < 11 else "4x4"
        layout = layouts[name]
        depth = (index // 3) % 2
        plane = CB + index % 2
        x, y = position(rng, plane, 4, 4)
        motions = [motion(rng, depth, piece_col=c, piece_row=r, piece_wide=w, piece_tall=t)
                   for c, r, w, t in layout]
        head = header(tag, 4, 4, depth=depth, plane=plane, x=x, y=y, pieces=1,
                      piece_count=len(layout) - 1)
        beats += packet(head, motions)
        tag += 1
        if index % 4 == 3:
            x, y = position(rng, LUMA, 8, 8)
            beats += packet(header(tag, 8, 8, depth=depth, x=x, y=y), [motion(rng, depth)])
            tag += 1

    # 4x8 chroma in two 2x8 pieces and 8x4 in two 8x2, with a filter in each direction
    # that the 4-tap rule changes, other motion for each piece and stray geometry bits
    for index in range(8):
        width, height = ((4, 8), (8, 4))[index % 2]
        depth = (index // 2) % 2
        plane = CB + (index // 4)
        x, y = position(rng, plane, width, height)
        motions = []
        for piece in range(2):
            motions.append(motion(rng, depth, hfilter=(REGULAR, SMOOTH, SHARP)[(index + piece) % 3],
                                  vfilter=(SHARP, REGULAR, SMOOTH)[(index + 2 * piece) % 3],
                                  slot=4 * depth + (index + piece) % 3,
                                  piece_col=rng.randrange(2), piece_row=rng.randrange(2),
                                  piece_wide=rng.randrange(2), piece_tall=rng.randrange(2)))
        head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y, pieces=1,
                      piece_count=1)
        beats += packet(head, motions)
        tag += 1
        if index % 3 == 2:
            x, y = position(rng, plane, 4, 4)
            layout = [(0, 0, 0, 1), (1, 0, 0, 1)]
            motions = [motion(rng, depth, piece_col=c, piece_row=r, piece_wide=w, piece_tall=t)
                       for c, r, w, t in layout]
            beats += packet(header(tag, 4, 4, depth=depth, plane=plane, x=x, y=y, pieces=1,
                                   piece_count=1), motions)
            tag += 1
    return beats


def case_piece_edges():
    rng = random.Random(0x91ED)
    beats = []
    tag = 0x9E000000

    def pieces_block(plane, depth, x, y, motions):
        nonlocal tag, beats
        head = header(tag, 4, 4, depth=depth, plane=plane, x=x, y=y, pieces=1,
                      piece_count=len(motions) - 1)
        beats += packet(head, motions)
        tag += 1

    def laid_out(depth, layout):
        return [motion(rng, depth, piece_col=c, piece_row=r, piece_wide=w, piece_tall=t)
                for c, r, w, t in layout]

    def plain_block(depth):
        nonlocal tag, beats
        x, y = position(rng, LUMA, 8, 8)
        beats += packet(header(tag, 8, 8, depth=depth, x=x, y=y), [motion(rng, depth)])
        tag += 1

    # a 4x4 piece at row 2 of a 10-bit Cb unit outside the frame, so every reference
    # sample is the corner's
    below = Motion(mvx=37, mvy=-21, slot=6, hfilter=REGULAR, vfilter=REGULAR,
                   piece_col=0, piece_row=1, piece_wide=1, piece_tall=1)
    beats += packet(header(0x0000F1F1, 4, 4, depth=1, plane=CB, x=640, y=480, pieces=1,
                           piece_count=0), [below])

    # the same piece at column 2, then at both, outside the frame and inside it
    beside = replace(below, piece_col=1, piece_row=0)
    both = replace(below, piece_col=1)
    pieces_block(CB, 1, 640, 480, [beside])
    pieces_block(CB, 1, 640, 480, [both])
    for move in (below, beside, both):
        pieces_block(CB, 1, 36, 52, [replace(move, slot=5)])
    plain_block(1)

    # 4x4 pieces past the bottom or the right edge in both planes and depths, and
    # 2-wide and 2-tall pieces at row 2 and column 2
    for plane, depth in ((CB, 0), (CR, 1), (CR, 0)):
        x, y = position(rng, plane, 4, 4)
        for layout in ([(0, 1, 1, 1)], [(1, 0, 1, 1)], [(1, 1, 1, 1)]):
            pieces_block(plane, depth, x, y, laid_out(depth, layout))
    for layout in ([(0, 1, 0, 1)], [(1, 1, 0, 1)], [(1, 0, 1, 0)], [(1, 1, 1, 0)]):
        x, y = position(rng, CR, 4, 4)
        pieces_block(CR, 1, x, y, laid_out(1, layout))
    plain_block(0)

    # a piece past the edge over an earlier one: the later beat wins inside the unit,
    # and the rows and columns past it change nothing
    for plane, depth, layout in ((CB, 1, [(0, 0, 1, 1), (0, 1, 1, 1)]),
                                 (CR, 0, [(0, 0, 1, 1), (1, 0, 1, 1)]),
                                 (CB, 0, [(0, 1, 1, 1), (1, 0, 1, 1)]),
                                 (CR, 1, [(0, 0, 1, 1), (1, 0, 1, 1), (0, 1, 1, 1), (1, 1, 1, 1)]),
                                 (CB, 1, [(1, 1, 1, 1), (0, 1, 1, 1), (1, 0, 1, 1), (0, 0, 0, 0)])):
        x, y = position(rng, plane, 4, 4)
        pieces_block(plane, depth, x, y, laid_out(depth, layout))
    plain_block(1)

    # 4x8 and 8x4 blocks with every geometry bit set, which they ignore
    for width, height, plane, depth in ((4, 8, CB, 1), (8, 4, CR, 0)):
        x, y = position(rng, plane, width, height)
        motions = laid_out(depth, [(1, 1, 1, 1), (1, 1, 1, 1)])
        beats += packet(header(tag, width, height, depth=depth, plane=plane, x=x, y=y,
                               pieces=1, piece_count=1), motions)
        tag += 1
    return beats


def case_vp9():
    rng = random.Random(0x0009)
    beats = []
    tag = 0x09000000
    sizes = [(4, 4), (4, 8), (8, 4), (8, 8), (8, 16), (16, 8), (16, 16), (16, 32), (32, 16),
             (32, 32), (32, 64), (64, 32), (64, 64)]
    for index, (width, height) in enumerate(sizes):
        for plane in (LUMA, CB):
            if plane == CB and (width >= 64 or height >= 64):
                continue
            depth = (index + plane) % 2
            x, y = position(rng, plane, width, height)
            head = header(tag, width, height, codec=VP9, depth=depth, plane=plane, x=x, y=y)
            beats += packet(head, [motion(rng, depth, even=plane == LUMA)])
            tag += 1

    # neighbor beats with obmc clear are read and ignored
    for index, (width, height) in enumerate([(16, 16), (8, 8), (32, 16)]):
        depth = index % 2
        x, y = position(rng, LUMA, width, height)
        head = header(tag, width, height, codec=VP9, depth=depth, x=x, y=y,
                      above_count=2, left_count=1 + index)
        neighbors = [neighbor(rng, depth, 0, 8), neighbor(rng, depth, 8, 8)]
        neighbors += [neighbor(rng, depth, 8 * i, 8) for i in range(1 + index)]
        beats += packet(head, [motion(rng, depth)] + neighbors)
        tag += 1
    return beats


def case_errors():
    rng = random.Random(0xE770)
    beats = []
    tag = 0xE0000000

    def add(head, motions, tlast_at=None):
        nonlocal tag, beats
        head.tag = tag
        beats += packet(head, motions, tlast_at)
        tag += 1
        x, y = position(rng, LUMA, 8, 8)
        beats += packet(header(tag, 8, 8, x=x, y=y), [motion(rng, 0)])
        tag += 1

    def single(depth=0):
        return [motion(rng, depth)]

    # field check
    add(header(0, 8, 8, x=16, y=16, plane=3), single())
    add(Header(width_code=6, height_code=0, x=8, y=8), single())
    add(Header(width_code=1, height_code=7, x=8, y=8, depth=1), single(1))
    add(header(0, 8, 8, x=24, y=24, compound=1, distance=1, weight=21), single() + single())
    add(header(0, 8, 8, codec=VP9, x=24, y=24, compound=1, distance=1, weight=5),
        single() + single())
    add(header(0, 4, 4, x=12, y=12, pieces=1, piece_count=1),
        [motion(rng, 0, piece_wide=0, piece_tall=1), motion(rng, 0, piece_col=1, piece_tall=1)])
    add(header(0, 4, 4, codec=VP9, plane=CB, x=12, y=12, pieces=1, piece_count=0),
        [motion(rng, 0, piece_wide=1, piece_tall=1)])
    add(header(0, 4, 4, plane=CR, x=12, y=12, compound=1, pieces=1, piece_count=1),
        [motion(rng, 0, piece_wide=0, piece_tall=1), motion(rng, 0, piece_col=1, piece_tall=1)])
    add(header(0, 8, 8, plane=CB, x=12, y=12, pieces=1, piece_count=1),
        [motion(rng, 0, piece_wide=0, piece_tall=1), motion(rng, 0, piece_col=1, piece_tall=1)])
    add(header(0, 4, 8, plane=CB, x=12, y=12, pieces=1, piece_count=0),
        [motion(rng, 0, piece_tall=1)])
    add(header(0, 8, 4, plane=CR, x=12, y=12, depth=1, pieces=1, piece_count=2),
        [motion(rng, 1), motion(rng, 1), motion(rng, 1)])
    add(header(0, 4, 16, plane=CB, x=12, y=12, pieces=1, piece_count=1),
        [motion(rng, 0), motion(rng, 0)])

    # overlap check
    def with_neighbors(head, above, left, centers=1, depth=0):
        head.obmc = 1
        head.above_count = len(above)
        head.left_count = len(left)
        motions = [motion(rng, depth) for _ in range(centers)]
        motions += [neighbor(rng, depth, o, n) for o, n in above + left]
        add(head, motions)

    with_neighbors(header(0, 16, 16, codec=VP9, x=32, y=32), [(0, 16)], [(0, 16)])
    with_neighbors(header(0, 16, 16, x=32, y=32, compound=1), [(0, 16)], [(0, 16)], centers=2)
    with_neighbors(header(0, 4, 4, plane=CB, x=32, y=32, pieces=1, piece_count=0), [(0, 4)], [])
    with_neighbors(header(0, 16, 4, x=32, y=32), [(0, 16)], [])
    with_neighbors(header(0, 64, 64, x=64, y=64), [(0, 8), (8, 8), (16, 8), (24, 8), (32, 8)],
                   [(0, 64)])
    with_neighbors(header(0, 16, 16, x=32, y=32, depth=1), [(4, 8)], [(0, 16)], depth=1)
    with_neighbors(header(0, 16, 16, plane=CB, x=32, y=32), [(0, 6)], [(0, 16)])
    with_neighbors(header(0, 16, 16, x=32, y=32), [(0, 16)], [(0, 0)])
    with_neighbors(header(0, 16, 16, x=32, y=32), [(8, 16)], [(0, 16)])
    with_neighbors(header(0, 32, 32, x=32, y=32), [(0, 16), (8, 16)], [(0, 32)])

    # odd offsets, aligned but for bit 0
    with_neighbors(header(0, 16, 16, x=32, y=32), [(1, 8)], [(0, 16)])
    with_neighbors(header(0, 16, 16, plane=CR, x=32, y=32), [(0, 8)], [(0, 4), (5, 4)])

    # two bits from one descriptor
    with_neighbors(header(0, 16, 16, codec=VP9, x=48, y=48, compound=1, distance=1),
                   [(0, 16)], [], centers=2)

    # tlast early, then late
    add(header(0, 16, 8, x=40, y=40, compound=1), single() + single(), tlast_at=1)
    add(header(0, 8, 16, x=40, y=40), single() + single() + single())
    return beats


def case_mixed():
    rng = random.Random(0x313D)
    beats = []
    tag = 0x30000000
    for index in range(220):
        kind = rng.choice(("single", "single", "compound", "distance", "obmc", "chroma_obmc",
                           "pieces", "vp9", "vp9_compound"))
        depth = rng.randrange(2)
        width = rng.choice((4, 8, 16))
        height = rng.choice((4, 8, 16))
        plane = rng.randrange(3)
        if kind == "single":
            x, y = position(rng, plane, width, height)
            head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y)
            motions = [motion(rng, depth)]
        elif kind in ("compound", "distance"):
            width, height = max(width, 8), max(height, 8)
            x, y = position(rng, LUMA, width, height)
            head = header(tag, width, height, depth=depth, x=x, y=y, compound=1,
                          distance=kind == "distance", weight=rng.choice((3, 4, 5, 7, 9, 11, 12, 13)))
            motions = [motion(rng, depth), motion(rng, depth)]
        elif kind == "obmc":
            width, height = max(width, 8), max(height, 8)
            x, y = position(rng, LUMA, width, height)
            above = [(0, width)] if width == 8 or rng.randrange(2) else [(0, 8), (8, 8)]
            left = [(0, height)] if rng.randrange(3) else []
            head = header(tag, width, height, depth=depth, x=x, y=y, obmc=1,
                          above_count=len(above), left_count=len(left))
            motions = [motion(rng, depth, even=True)]
            motions += [neighbor(rng, depth, o, n) for o, n in above + left]
        elif kind == "chroma_obmc":
            width, height = rng.choice(((8, 8), (16, 8), (8, 16), (16, 16)))
            plane = CB + rng.randrange(2)
            x, y = position(rng, plane, width, height)
            above = [(0, 4), (4, 4)] if width == 8 else [(0, 4), (4, 4), (8, 8)]
            left = [(0, height)]
            head = header(tag, width, height, depth=depth, plane=plane, x=x, y=y, obmc=1,
                          above_count=len(above), left_count=len(left))
            motions = [motion(rng, depth)]
            motions += [neighbor(rng, depth, o, n, even=False) for o, n in above + left]
        elif kind == "pieces":
            plane = CB + rng.randrange(2)
            x, y = position(rng, plane, 4, 4)
            layout = rng.choice(([(0, 0, 0, 0), (1, 0, 0, 0), (0, 1, 0, 0), (1, 1, 0, 0)],
                                 [(0, 0, 0, 1), (1, 0, 0, 1)], [(0, 0, 1, 0), (0, 1, 1, 0)]))
            head = header(tag, 4, 4, depth=depth, plane=plane, x=x, y=y, pieces=1,
                          piece_count=len(layout) - 1)
            motions = [motion(rng, depth, piece_col=c, piece_row=r, piece_wide=w, piece_tall=t)
                       for c, r, w, t in layout]
        else:
            x, y = position(rng, plane, width, height)
            compound = kind == "vp9_compound"
            head = header(tag, width, height, codec=VP9, depth=depth, plane=plane, x=x, y=y,
                          compound=int(compound))
            motions = [motion(rng, depth) for _ in range(1 + compound)]
        if index % 50 == 17:
            head.obmc = 1
            head.codec = VP9
        beats += packet(head, motions)
        tag += 1
    return beats


CASES = {
    "workload": case_workload,
    "filters": case_filters,
    "compound": case_compound,
    "obmc": case_obmc,
    "pieces": case_pieces,
    "piece_edges": case_piece_edges,
    "vp9": case_vp9,
    "errors": case_errors,
    "mixed": case_mixed,
}


# files

def unit_line(tlast, tag, samples):
    data = 0
    for index, sample in enumerate(samples):
        data |= sample << (10 * index)
    return "%049x" % ((tlast << 192) | (tag << 160) | data)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(name, beats, directory):
    jobs = [resolve(d) for d in split_packets(beats)]
    expect = []
    plain = []
    meta = []
    for job in jobs:
        units = units_of(job, True)
        expect += [unit_line(last, job.tag, samples) for last, samples in units]
        if job.overlap:
            plain += [unit_line(last, job.tag, samples) for last, samples in units_of(job, False)]
        else:
            plain += expect[len(expect) - len(units):]
        cycles = job_cycles(job, True)
        meta.append("%016x" % ((len(units) << 48) | (cycles << 32) | (job.beats << 24)
                               | (job.errors << 16)))

    path = os.path.join(directory, name)
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "jobs.hex"),
                ["%033x" % ((tlast << 128) | word) for tlast, word in beats])
    write_lines(os.path.join(path, "expect.hex"), expect)
    noobmc = os.path.join(path, "expect_noobmc.hex")
    if any(job.overlap for job in jobs):
        write_lines(noobmc, plain)
    elif os.path.exists(noobmc):
        os.remove(noobmc)
    write_lines(os.path.join(path, "meta.hex"), meta)
    write_lines(os.path.join(path, "count.hex"), ["%016x" % ((len(jobs) << 32) | len(expect))])
    return jobs, len(expect)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", default=CASES_DIR)
    args = parser.parse_args()
    for name in args.cases:
        jobs, units = write_case(name, CASES[name](), args.out)
        cycles = sum(job_cycles(job) for job in jobs)
        print("%-9s %4d jobs %6d units %7d cycles" % (name, len(jobs), units, cycles))


if __name__ == "__main__":
    main()
