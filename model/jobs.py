from dataclasses import dataclass

from filters import REGULAR, table_index
from predict import AV1, VP9, blend_above, blend_left, combine, predict_region

LANES = 4

ERROR_FIELD = 1
ERROR_OBMC = 2
ERROR_LENGTH = 4


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


@dataclass
class Header:
    tag: int = 0
    codec: int = AV1
    depth: int = 0
    plane: int = 0
    x: int = 0
    y: int = 0
    width_code: int = 0
    height_code: int = 0
    compound: int = 0
    distance: int = 0
    weight: int = 8
    obmc: int = 0
    above_count: int = 0
    left_count: int = 0
    pieces: int = 0
    piece_count: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            tag=bits(word, 0, 32),
            codec=bits(word, 32, 1),
            depth=bits(word, 33, 1),
            plane=bits(word, 34, 2),
            x=bits(word, 36, 13),
            y=bits(word, 49, 13),
            width_code=bits(word, 62, 3),
            height_code=bits(word, 65, 3),
            compound=bits(word, 68, 1),
            distance=bits(word, 69, 1),
            weight=bits(word, 70, 5),
            obmc=bits(word, 75, 1),
            above_count=bits(word, 76, 3),
            left_count=bits(word, 79, 3),
            pieces=bits(word, 82, 1),
            piece_count=bits(word, 83, 2),
        )

    def encode(self):
        word = self.tag & 0xFFFFFFFF
        word |= (self.codec & 1) << 32
        word |= (self.depth & 1) << 33
        word |= (self.plane & 3) << 34
        word |= (self.x & 0x1FFF) << 36
        word |= (self.y & 0x1FFF) << 49
        word |= (self.width_code & 7) << 62
        word |= (self.height_code & 7) << 65
        word |= (self.compound & 1) << 68
        word |= (self.distance & 1) << 69
        word |= (self.weight & 31) << 70
        word |= (self.obmc & 1) << 75
        word |= (self.above_count & 7) << 76
        word |= (self.left_count & 7) << 79
        word |= (self.pieces & 1) << 82
        word |= (self.piece_count & 3) << 83
        return word

    def center_beats(self):
        if self.pieces:
            return self.piece_count + 1
        return 2 if self.compound else 1

    def packet_beats(self):
        return 1 + self.center_beats() + self.above_count + self.left_count


@dataclass
class Motion:
    mvx: int = 0
    mvy: int = 0
    slot: int = 0
    hfilter: int = REGULAR
    vfilter: int = REGULAR
    offset: int = 0
    length: int = 0
    piece_col: int = 0
    piece_row: int = 0
    piece_wide: int = 0
    piece_tall: int = 0

    @classmethod
    def decode(cls, word):
        return cls(
            mvx=signed(bits(word, 0, 18), 18),
            mvy=signed(bits(word, 18, 18), 18),
            slot=bits(word, 36, 3),
            hfilter=bits(word, 39, 2),
            vfilter=bits(word, 41, 2),
            offset=bits(word, 43, 8),
            length=bits(word, 51, 8),
            piece_col=bits(word, 59, 1),
            piece_row=bits(word, 60, 1),
            piece_wide=bits(word, 61, 1),
            piece_tall=bits(word, 62, 1),
        )

    def encode(self):
        word = self.mvx & 0x3FFFF
        word |= (self.mvy & 0x3FFFF) << 18
        word |= (self.slot & 7) << 36
        word |= (self.hfilter & 3) << 39
        word |= (self.vfilter & 3) << 41
        word |= (self.offset & 0xFF) << 43
        word |= (self.length & 0xFF) << 51
        word |= (self.piece_col & 1) << 59
        word |= (self.piece_row & 1) << 60
        word |= (self.piece_wide & 1) << 61
        word |= (self.piece_tall & 1) << 62
        return word


@dataclass
class Descriptor:
    header: Header
    motions: list
    beats: int
    length_error: bool


def split_packets(beats):
    """Descriptors from a stream of (tlast, tdata) beats, as the pipe reads them."""
    descriptors = []
    index = 0
    while index < len(beats):
        tlast, word = beats[index]
        header = Header.decode(word)
        expected = header.packet_beats()
        taken = 1
        motions = []
        error = False
        index += 1
        ended = bool(tlast)
        while taken < expected and not ended:
            tlast, word = beats[index]
            motions.append(Motion.decode(word))
            taken += 1
            index += 1
            ended = bool(tlast)
        if taken < expected:
            error = True
            motions.extend(Motion() for _ in range(expected - taken))
        elif not ended:
            error = True
            while True:
                tlast, word = beats[index]
                taken += 1
                index += 1
                if tlast:
                    break
        descriptors.append(Descriptor(header, motions, taken, error))
    return descriptors


@dataclass
class Job:
    tag: int
    codec: int
    depth: int
    plane: int
    x: int
    y: int
    width: int
    height: int
    compound: int
    distance: int
    weight: int
    centers: list
    pieces: list
    above: list
    left: list
    overlap: bool
    errors: int
    beats: int = 0


def resolve(descriptor):
    """Descriptor checks and the fields that the job is then predicted with.

    Checks read the raw header except for plane and sizes, which are read
    as corrected because the raw values have no meaning. The packet layout
    always follows the raw header.
    """
    header = descriptor.header
    motions = descriptor.motions
    errors = ERROR_LENGTH if descriptor.length_error else 0

    # field check
    plane = header.plane
    width_code = header.width_code
    height_code = header.height_code
    weight = header.weight
    distance = header.distance
    pieces = header.pieces
    field_error = False
    if plane == 3:
        plane = 0
        field_error = True
    if width_code > 5:
        width_code = 5
        field_error = True
    if height_code > 5:
        height_code = 5
        field_error = True
    if distance and weight > 16:
        weight = 16
        field_error = True
    if distance and header.codec == VP9:
        distance = 0
        field_error = True
    small = (width_code, height_code) == (0, 0)
    paired = (width_code, height_code) in ((0, 1), (1, 0)) and header.piece_count == 1
    if pieces and (plane == 0 or header.codec == VP9 or header.compound
                   or not (small or paired)):
        pieces = 0
        field_error = True
    if field_error:
        errors |= ERROR_FIELD

    width = 4 << width_code
    height = 4 << height_code
    center_count = header.center_beats()
    centers = motions[:2] if header.compound else motions[:1]
    piece_motions = motions[:center_count] if pieces else []
    above = motions[center_count:center_count + header.above_count]
    left = motions[center_count + header.above_count:
                   center_count + header.above_count + header.left_count]

    # overlap check
    # The size check is on luma only. AV1 skips the above blend of 4x4, 4x8 and 8x4
    # chroma, so their above beats are dropped before any check and raise no error.
    # The neighbor list itself (inter neighbors only, at most four, 4-wide ones
    # widened to 8) is the front end's, and the pipe takes it as given.
    if plane != 0 and (width, height) in ((4, 4), (4, 8), (8, 4)):
        above = []
    counts_ok = len(above) <= 4 and header.left_count <= 4

    # beats past the neighbor limit are ignored unchecked
    above = above[:neighbor_limit(plane, width)]
    left = left[:neighbor_limit(plane, height)]
    overlap = False
    if header.obmc:
        step = 8 if plane == 0 else 4
        ok = (header.codec == AV1 and not header.compound and not header.pieces
              and (plane != 0 or (width >= 8 and height >= 8)) and counts_ok)
        for beats, edge in ((above, width), (left, height)):
            end = 0
            for motion in beats:
                if (motion.offset % step or motion.length % step or motion.length == 0
                        or motion.offset + motion.length > edge or motion.offset < end):
                    ok = False
                end = motion.offset + motion.length
        if ok:
            overlap = True
        else:
            errors |= ERROR_OBMC

    return Job(tag=header.tag, codec=header.codec, depth=8 + 2 * header.depth,
               plane=plane, x=header.x, y=header.y, width=width, height=height,
               compound=header.compound, distance=distance, weight=weight,
               centers=centers, pieces=piece_motions, above=above, left=left,
               overlap=overlap, errors=errors, beats=descriptor.beats)


def neighbor_limit(plane, length):
    # nLimit = Min( 4, Mi_Width_Log2 ) of the AV1 overlapped motion compensation
    # process, counted in 4-sample luma units along the edge
    units = length // 4 if plane == 0 else length // 2
    return min(4, max(units.bit_length() - 1, 0))


def piece_rectangles(job):
    """(motion, column, row, width, height) of every piece, relative to the block."""
    result = []
    for index, motion in enumerate(job.pieces):
        if (job.width, job.height) == (4, 8):
            result.append((motion, 2 * index, 0, 2, 8))
        elif (job.width, job.height) == (8, 4):
            result.append((motion, 0, 2 * index, 8, 2))
        else:
            result.append((motion, 2 * motion.piece_col, 2 * motion.piece_row,
                           4 if motion.piece_wide else 2, 4 if motion.piece_tall else 2))
    return result


def overlap_depths(job):
    # predH = Min( h >> 1, 32 >> subY ) and predW = Min( w >> 1, 32 >> subX ) of the
    # AV1 overlapped motion compensation process, with w and h the plane's block size
    limit = 32 if job.plane == 0 else 16
    return min(job.height // 2, limit), min(job.width // 2, limit)


def quadrants(job):
    for top in range(0, job.height, 64):
        for left in range(0, job.width, 64):
            yield left, top, min(64, job.width - left), min(64, job.height - top)


def prediction_units(left, top, width, height):
    for y in range(top, top + height, 16):
        for x in range(left, left + width, 16):
            yield x, y, min(16, left + width - x), min(16, top + height - y)


def output_units(job):
    """Top-left corners of the job's 4x4 output units in output order."""
    order = []
    for quadrant in quadrants(job):
        for x, y, width, height in prediction_units(*quadrant):
            for column in range(x, x + width, 4):
                for row in range(y, y + height, 4):
                    order.append((column, row))
    return order


def predict_job(job, obmc_enable=True):
    """The job's samples, a list of rows covering the whole block."""
    if job.pieces:
        # uncovered samples stay 0, later pieces win
        block = [[0] * job.width for _ in range(job.height)]
        for motion, column, row, width, height in piece_rectangles(job):
            region = predict_region(
                job.codec, job.depth, job.plane, motion.slot,
                job.x + column, job.y + row, width, height, motion.mvx, motion.mvy,
                table_index(job.codec, motion.hfilter, width),
                table_index(job.codec, motion.vfilter, height), False)
            for i in range(height):
                for j in range(width):
                    if row + i < job.height and column + j < job.width:
                        block[row + i][column + j] = region[i][j]
        return block

    def center(motion, compound):
        return predict_region(
            job.codec, job.depth, job.plane, motion.slot, job.x, job.y,
            job.width, job.height, motion.mvx, motion.mvy,
            table_index(job.codec, motion.hfilter, job.width),
            table_index(job.codec, motion.vfilter, job.height), compound)

    if job.compound:
        block = combine(job.codec, job.depth, center(job.centers[0], True),
                        center(job.centers[1], True), job.distance, job.weight)
    else:
        block = center(job.centers[0], False)

    if not (job.overlap and obmc_enable):
        return block

    # above neighbors, then left neighbors
    above_depth, left_depth = overlap_depths(job)
    for motion in job.above:
        region = predict_region(
            job.codec, job.depth, job.plane, motion.slot, job.x + motion.offset, job.y,
            motion.length, above_depth, motion.mvx, motion.mvy,
            table_index(job.codec, motion.hfilter, motion.length),
            table_index(job.codec, motion.vfilter, above_depth), False)
        blend_above(block, region, motion.offset, above_depth)
    for motion in job.left:
        region = predict_region(
            job.codec, job.depth, job.plane, motion.slot, job.x, job.y + motion.offset,
            left_depth, motion.length, motion.mvx, motion.mvy,
            table_index(job.codec, motion.hfilter, left_depth),
            table_index(job.codec, motion.vfilter, motion.length), False)
        blend_left(block, region, motion.offset, left_depth)
    return block


def units_of(job, obmc_enable=True):
    """(tlast, samples) for every output unit, samples in row-major order."""
    block = predict_job(job, obmc_enable)
    order = output_units(job)
    units = []
    for index, (column, row) in enumerate(order):
        samples = [block[row + i][column + j] for i in range(4) for j in range(4)]
        units.append((index == len(order) - 1, samples))
    return units


@dataclass
class PassJob:
    kind: str
    x: int
    y: int
    width: int
    height: int
    motions: list
    htables: list
    vtables: list
    strip_width: int = 0
    strip_column: int = 0


def pass_jobs(job, obmc_enable=True):
    """Pass jobs in issue order, positions relative to the block."""
    if job.pieces:
        return [PassJob("piece", column, row, width, height, [motion],
                        [table_index(job.codec, motion.hfilter, width)],
                        [table_index(job.codec, motion.vfilter, height)])
                for motion, column, row, width, height in piece_rectangles(job)]

    overlap = job.overlap and obmc_enable
    above_depth, left_depth = overlap_depths(job)
    result = []
    for qx, qy, qw, qh in quadrants(job):
        if overlap and qy == 0:
            for motion in job.above:
                start = max(motion.offset, qx)
                end = min(motion.offset + motion.length, qx + qw)
                if start < end:
                    result.append(PassJob(
                        "above", start, 0, end - start, above_depth, [motion],
                        [table_index(job.codec, motion.hfilter, motion.length)],
                        [table_index(job.codec, motion.vfilter, above_depth)]))
        if overlap and qx == 0:
            for motion in job.left:
                start = max(motion.offset, qy)
                end = min(motion.offset + motion.length, qy + qh)
                if start < end:
                    result.append(PassJob(
                        "left", 0, start, left_depth, end - start, [motion],
                        [table_index(job.codec, motion.hfilter, left_depth)],
                        [table_index(job.codec, motion.vfilter, motion.length)]))
        result.append(PassJob(
            "center", qx, qy, qw, qh, list(job.centers),
            [table_index(job.codec, m.hfilter, job.width) for m in job.centers],
            [table_index(job.codec, m.vfilter, job.height) for m in job.centers]))
    return result


def pass_cycles(pass_job, lanes=LANES):
    if pass_job.kind == "piece":
        return -(-pass_job.width // lanes) * (pass_job.height + 7)
    total = 0
    for _, _, width, height in prediction_units(0, 0, pass_job.width, pass_job.height):
        total += -(-width // lanes) * (height + 7)
    return total * len(pass_job.motions)


def job_cycles(job, obmc_enable=True, lanes=LANES):
    return sum(pass_cycles(p, lanes) for p in pass_jobs(job, obmc_enable))


def requests(job, obmc_enable=True, lanes=LANES):
    """(slot, plane, row, column16) of every strip row in request order."""
    result = []
    for pass_job in pass_jobs(job, obmc_enable):
        if pass_job.kind == "piece":
            motion = pass_job.motions[0]
            for column in range(pass_job.x, pass_job.x + pass_job.width, lanes):
                for k in range(pass_job.height + 7):
                    result.append(_request(job, motion, column, pass_job.y, k))
            continue
        for ux, uy, uw, uh in prediction_units(pass_job.x, pass_job.y,
                                               pass_job.width, pass_job.height):
            for column in range(ux, ux + uw, lanes):
                for motion in pass_job.motions:
                    for k in range(uh + 7):
                        result.append(_request(job, motion, column, uy, k))
    return result


def _request(job, motion, column, row, k):
    ref_row = job.y + row + (motion.mvy >> 4) - 3 + k
    ref_column = (job.x + column + (motion.mvx >> 4) - 3) >> 4
    return motion.slot, job.plane, ref_row, ref_column
