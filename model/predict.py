from functools import lru_cache

from filters import AV1_SHARP, TABLES, obmc_mask

AV1 = 0
VP9 = 1

# bit t set where tap t of the sharp half-sample kernel is positive (0x5a)
STRESS_SIGNS = sum(1 << tap for tap, value in enumerate(AV1_SHARP[8]) if value > 0)


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def clip(value, depth):
    return min(max(value, 0), (1 << depth) - 1)


@lru_cache(maxsize=1 << 20)
def reference_sample(slot, plane, row, col):
    size = 256 >> (plane != 0)
    r = min(max(row, 0), size - 1)
    c = min(max(col, 0), size - 1)
    h = (r * 0x9E37 + c * 0x85EB + slot * 0xC2B2 + plane * 0x27D4) & 0xFFFF
    h = h ^ (h >> 7)
    h = (h * 0x2C1B) & 0xFFFF
    h = h ^ (h >> 9)
    maxval = 255 if slot < 4 else 1023
    if slot in (3, 7):
        return 0 if ((r >> 1) ^ (c >> 1)) & 1 else maxval
    if slot == 6:
        # full scale where the row and column tap signs agree, so a sharp phase 8
        # window at a multiple of 8 peaks and one moved by 4 columns bottoms out
        return 0 if ((STRESS_SIGNS >> (r & 7)) ^ (STRESS_SIGNS >> (c & 7))) & 1 else maxval
    return h & maxval


def predict_region(codec, depth, plane, slot, x, y, width, height,
                   mvx, mvy, htable, vtable, compound):
    """Rows of one reference's prediction of the rectangle at (x, y).

    AV1 single and every VP9 result is a clipped sample. An AV1 compound
    result is the unclipped InterRound1 = 7 value for the average.
    """
    hcoeff = TABLES[htable][mvx & 15]
    vcoeff = TABLES[vtable][mvy & 15]
    left = x + (mvx >> 4) - 3
    top = y + (mvy >> 4) - 3

    # horizontal pass over height + 7 rows
    intermediate = []
    for r in range(height + 7):
        row = []
        for c in range(width):
            total = 0
            for t in range(8):
                total += hcoeff[t] * reference_sample(slot, plane, top + r, left + c + t)
            if codec == VP9:
                row.append(clip(round2(total, 7), depth))
            else:
                row.append(round2(total, 3))
        intermediate.append(row)

    # vertical pass
    prediction = []
    for r in range(height):
        row = []
        for c in range(width):
            total = 0
            for t in range(8):
                total += vcoeff[t] * intermediate[r + t][c]
            if codec == VP9:
                row.append(clip(round2(total, 7), depth))
            elif compound:
                row.append(round2(total, 7))
            else:
                row.append(clip(round2(total, 11), depth))
        prediction.append(row)
    return prediction


def combine(codec, depth, first, second, distance, weight0):
    rows = []
    for row0, row1 in zip(first, second):
        if codec == VP9:
            rows.append([round2(a + b, 1) for a, b in zip(row0, row1)])
        elif distance:
            rows.append([clip(round2(weight0 * a + (16 - weight0) * b, 8), depth)
                         for a, b in zip(row0, row1)])
        else:
            rows.append([clip(round2(a + b, 5), depth) for a, b in zip(row0, row1)])
    return rows


def blend_sample(mask, current, neighbor):
    return round2(mask * current + (64 - mask) * neighbor, 6)


def blend_above(block, region, column, depth_rows):
    mask = obmc_mask(depth_rows)
    for i in range(depth_rows):
        for j, value in enumerate(region[i]):
            block[i][column + j] = blend_sample(mask[i], block[i][column + j], value)


def blend_left(block, region, row, depth_columns):
    mask = obmc_mask(depth_columns)
    for i, values in enumerate(region):
        for j in range(depth_columns):
            block[row + i][j] = blend_sample(mask[j], block[row + i][j], values[j])
