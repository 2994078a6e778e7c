import filecmp
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from filters import OBMC_MASKS, SHARP, SMOOTH, TABLES, BILINEAR_FILTER, REGULAR, table_index
from jobs import (ERROR_FIELD, ERROR_LENGTH, ERROR_OBMC, Header, Motion, job_cycles,
                  neighbor_limit, output_units, overlap_depths, pass_jobs, predict_job,
                  requests, resolve, split_packets, units_of)
from predict import (AV1, STRESS_SIGNS, VP9, blend_sample, clip, combine, predict_region,
                     reference_sample, round2)


class Tables(unittest.TestCase):

    def test_every_phase_sums_to_128(self):
        for index, table in TABLES.items():
            self.assertEqual(len(table), 16)
            for phase, taps in enumerate(table):
                self.assertEqual(len(taps), 8)
                self.assertEqual(sum(taps), 128, (index, phase))

    def test_phase_zero_is_a_copy(self):
        for table in TABLES.values():
            self.assertEqual(table[0], (0, 0, 0, 128, 0, 0, 0, 0))

    def test_4tap_tables_use_four_taps(self):
        for index in (4, 5):
            for taps in TABLES[index]:
                self.assertEqual((taps[0], taps[1], taps[6], taps[7]), (0, 0, 0, 0))

    def test_av1_kernels_are_even(self):
        for index in range(6):
            for taps in TABLES[index]:
                self.assertTrue(all(tap % 2 == 0 for tap in taps))

    def test_masks(self):
        for length, mask in OBMC_MASKS.items():
            self.assertEqual(len(mask), length)
            self.assertEqual(mask[-1], 64)
            self.assertEqual(list(mask), sorted(mask))

    def test_4tap_rule(self):
        self.assertEqual(table_index(AV1, REGULAR, 4), 4)
        self.assertEqual(table_index(AV1, SHARP, 2), 4)
        self.assertEqual(table_index(AV1, SMOOTH, 4), 5)
        self.assertEqual(table_index(AV1, BILINEAR_FILTER, 4), 3)
        self.assertEqual(table_index(AV1, SHARP, 8), 2)
        self.assertEqual(table_index(VP9, SMOOTH, 4), 9)


class Arithmetic(unittest.TestCase):

    def test_reference_function(self):
        self.assertEqual(reference_sample(0, 0, 0, 0), 0)
        self.assertEqual(reference_sample(1, 0, 0, 1), 0x10)
        self.assertEqual(reference_sample(3, 0, 2, 0), 0)
        self.assertEqual(reference_sample(3, 0, 0, 0), 255)
        self.assertEqual(reference_sample(7, 1, 1, 1), 1023)
        self.assertEqual(reference_sample(5, 2, -3, 300), reference_sample(5, 2, 0, 127))

    def test_stress_slot(self):
        self.assertEqual(STRESS_SIGNS, 0x5A)
        self.assertEqual([reference_sample(6, 0, 0, c) for c in range(8)],
                         [1023, 0, 1023, 0, 0, 1023, 0, 1023])
        self.assertEqual([reference_sample(6, 1, r, 11) for r in range(8)],
                         [0, 1023, 0, 1023, 1023, 0, 1023, 0])
        self.assertEqual(reference_sample(6, 0, -5, 300), reference_sample(6, 0, 0, 255))

    def test_compound_rows_reach_17_bits(self):
        # sharp phase 8 passes of the stress jobs hit both ends of the AV1 10-bit range
        values = []
        for descriptor in split_packets(gen_cases.case_compound()):
            job = resolve(descriptor)
            for move in job.centers:
                if (move.slot, move.hfilter, move.vfilter, move.mvx & 15, move.mvy & 15) != \
                        (6, SHARP, SHARP, 8, 8):
                    continue
                rows = predict_region(AV1, 10, job.plane, 6, job.x, job.y, job.width,
                                      job.height, move.mvx, move.mvy, SHARP, SHARP, True)
                values += [value for row in rows for value in row]
        self.assertGreater(max(values), 32767)
        self.assertLess(min(values), -16384)
        self.assertEqual((max(values), min(values)), (36956, -20588))

    def test_integer_motion_gives_the_samples_back(self):
        for codec in (AV1, VP9):
            for slot, depth in ((2, 8), (6, 10), (7, 10)):
                for filter_type in range(4):
                    table = table_index(codec, filter_type, 8)
                    for compound in (False, True):
                        rows = predict_region(codec, depth, 1, slot, 20, 30, 8, 4,
                                              16 * 3, -16 * 2, table, table, compound)
                        scale = 16 if compound and codec == AV1 else 1
                        expected = [[scale * reference_sample(slot, 1, 28 + r, 23 + c)
                                     for c in range(8)] for r in range(4)]
                        self.assertEqual(rows, expected)

    def test_horizontal_8tap_by_hand(self):
        # samples of slot 1 luma row 8, columns 10 to 17
        self.assertEqual([reference_sample(1, 0, 8, c) for c in range(10, 18)],
                         [87, 216, 79, 143, 240, 229, 127, 141])

        # AV1 regular phase 8: 2*216 - 14*79 + 76*143 + 76*240 - 14*229 + 2*127 = 25482,
        # Round2(25482, 3) = 3185, Round2(128 * 3185, 11) = 199
        self.assertEqual(predict_region(AV1, 8, 0, 1, 13, 8, 1, 1, 8, 0, 0, 0, False), [[199]])

        # VP9 regular phase 8 sums to 25852, Round2(25852, 7) = 202
        self.assertEqual(predict_region(VP9, 8, 0, 1, 13, 8, 1, 1, 8, 0, 8, 8, False), [[202]])

    def test_vertical_after_horizontal(self):
        # one column, vertical sharp phase 4 over the horizontal results
        rows = [predict_region(AV1, 10, 0, 5, 40, 50 + k - 3, 1, 1, 5, 0, 1, 0, False)[0][0]
                for k in range(8)]
        intermediate = []
        for k in range(8):
            samples = [reference_sample(5, 0, 47 + k, 37 + t) for t in range(8)]
            intermediate.append(round2(sum(a * b for a, b in zip(TABLES[1][5], samples)), 3))
        self.assertEqual([clip(round2(128 * v, 11), 10) for v in intermediate], rows)
        total = sum(a * b for a, b in zip(TABLES[2][4], intermediate))
        expected = clip(round2(total, 11), 10)
        self.assertEqual(predict_region(AV1, 10, 0, 5, 40, 50, 1, 1, 5, 4, 1, 2, False),
                         [[expected]])

    def test_vp9_clips_the_first_pass(self):
        # checkerboard slots overshoot both ways in the sharp horizontal pass, and the
        # regular vertical pass then mixes clipped rows with others
        for depth, slot in ((8, 3), (10, 7)):
            got = predict_region(VP9, depth, 0, slot, 10, 10, 4, 4, 8, 4, 10, 8, False)
            differs = False
            for r in range(4):
                for c in range(4):
                    sums = [sum(a * reference_sample(slot, 0, 10 + r + k - 3, 10 + c + t - 3)
                                for t, a in enumerate(TABLES[10][8])) for k in range(8)]
                    firsts = [clip(round2(v, 7), depth) for v in sums]
                    loose = [round2(v, 7) for v in sums]
                    expected = clip(round2(sum(a * b for a, b in zip(TABLES[8][4], firsts)), 7),
                                    depth)
                    unclipped = clip(round2(sum(a * b for a, b in zip(TABLES[8][4], loose)), 7),
                                     depth)
                    self.assertEqual(got[r][c], expected)
                    differs |= expected != unclipped
            self.assertTrue(differs)

    def test_compound_averages(self):
        self.assertEqual(combine(AV1, 8, [[1600]], [[1632]], False, 0), [[101]])
        self.assertEqual(combine(AV1, 8, [[1600]], [[1632]], True, 9), [[101]])
        self.assertEqual(combine(AV1, 8, [[1600]], [[1700]], True, 3), [[105]])
        self.assertEqual(combine(AV1, 8, [[-40]], [[-8]], False, 0), [[0]])
        self.assertEqual(combine(AV1, 10, [[16400]], [[16400]], False, 0), [[1023]])
        self.assertEqual(combine(VP9, 8, [[100]], [[103]], False, 0), [[102]])

    def test_blend(self):
        self.assertEqual(blend_sample(36, 200, 100), 156)
        self.assertEqual(blend_sample(64, 77, 1000), 77)
        self.assertEqual(blend_sample(33, 1023, 0), 527)


class Descriptors(unittest.TestCase):

    def test_fields_round_trip(self):
        head = Header(tag=0xDEADBEEF, codec=1, depth=1, plane=2, x=8191, y=4097, width_code=5,
                      height_code=3, compound=1, distance=1, weight=16, obmc=1, above_count=7,
                      left_count=5, pieces=1, piece_count=3)
        self.assertEqual(Header.decode(head.encode()), head)
        move = Motion(mvx=-131072, mvy=131071, slot=7, hfilter=3, vfilter=2, offset=255,
                      length=128, piece_col=1, piece_row=0, piece_wide=1, piece_tall=1)
        self.assertEqual(Motion.decode(move.encode()), move)
        self.assertEqual(Motion.decode(move.encode()).mvx, -131072)

    def test_generated_cases_round_trip(self):
        for name, build in gen_cases.CASES.items():
            beats = build()
            descriptors = split_packets(beats)
            rebuilt = []
            for descriptor in descriptors:
                rebuilt.append(descriptor.header.encode())
                rebuilt += [m.encode() for m in descriptor.motions[:descriptor.beats - 1]]
            if name != "errors":
                self.assertEqual(rebuilt, [word for _, word in beats], name)
            self.assertEqual(sum(d.beats for d in descriptors), len(beats), name)

    def test_errors_case_bits(self):
        jobs = [resolve(d) for d in split_packets(gen_cases.case_errors())]
        faulty = [job.errors for job in jobs[0::2]]
        good = [job.errors for job in jobs[1::2]]
        self.assertEqual(good, [0] * len(good))
        self.assertEqual(faulty, [ERROR_FIELD] * 12 + [ERROR_OBMC] * 12
                         + [ERROR_FIELD | ERROR_OBMC] + [ERROR_LENGTH] * 2)

    def test_odd_offsets_fail_on_bit_0_alone(self):
        descriptors = split_packets(gen_cases.case_errors())[0::2][22:24]
        for descriptor in descriptors:
            self.assertEqual(resolve(descriptor).errors, ERROR_OBMC)
            odd = [m for m in descriptor.motions if m.offset % 2]
            self.assertEqual(len(odd), 1)
            odd[0].offset -= 1
            job = resolve(descriptor)
            self.assertEqual(job.errors, 0)
            self.assertTrue(job.overlap)

    def test_length_errors(self):
        jobs = [resolve(d) for d in split_packets(gen_cases.case_errors())]
        early, late = jobs[-4], jobs[-2]
        self.assertEqual((early.beats, late.beats), (2, 4))
        self.assertEqual((early.centers[1].mvx, early.centers[1].slot), (0, 0))

    def test_filters_case_covers_every_kernel_and_phase(self):
        horizontal = set()
        vertical = set()
        for descriptor in split_packets(gen_cases.case_filters()):
            for pass_job in pass_jobs(resolve(descriptor)):
                for move, htable, vtable in zip(pass_job.motions, pass_job.htables,
                                                pass_job.vtables):
                    horizontal.add((htable, move.mvx & 15))
                    vertical.add((vtable, move.mvy & 15))
        every = {(table, phase) for table in TABLES for phase in range(16)}
        self.assertEqual(horizontal & every, every)
        self.assertEqual(vertical & every, every)

    def test_cases_keep_to_the_interface(self):
        for name, build in gen_cases.CASES.items():
            for descriptor in split_packets(build()):
                job = resolve(descriptor)
                motions = job.centers + job.pieces + job.above + job.left
                if not descriptor.length_error:
                    for move in motions:
                        self.assertEqual(move.slot >> 2, descriptor.header.depth, name)
                for slot, plane, row, column in requests(job):
                    self.assertTrue(-(1 << 14) <= row < (1 << 14), name)
                    self.assertTrue(-(1 << 10) <= column < (1 << 10), name)
                self.assertLess(job_cycles(job), 1 << 16)

    def test_committed_files_match_the_generator(self):
        cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            for name, build in gen_cases.CASES.items():
                gen_cases.write_case(name, build(), scratch)
                for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                    self.assertTrue(filecmp.cmp(os.path.join(scratch, name, file_name),
                                                os.path.join(cases, name, file_name),
                                                shallow=False), (name, file_name))


class Expansion(unittest.TestCase):

    def job(self, **fields):
        motions = fields.pop("motions", [Motion(mvx=5, mvy=7)])
        head = Header(**fields)
        beats = [(0, head.encode())] + [(0, m.encode()) for m in motions]
        beats[-1] = (1, beats[-1][1])
        return resolve(split_packets(beats)[0])

    def test_cycle_model(self):
        self.assertEqual(job_cycles(self.job(width_code=2, height_code=2)), 92)
        self.assertEqual(job_cycles(self.job(width_code=2, height_code=2, compound=1,
                                             motions=[Motion(), Motion()])), 184)
        self.assertEqual(job_cycles(self.job(width_code=0, height_code=0)), 11)
        self.assertEqual(job_cycles(self.job(width_code=5, height_code=5)), 64 * 92)
        pieces = [Motion(piece_col=c, piece_row=r) for r in (0, 1) for c in (0, 1)]
        self.assertEqual(job_cycles(self.job(plane=1, pieces=1, piece_count=3, motions=pieces)),
                         36)

    def test_overlap_cycles(self):
        motions = [Motion(), Motion(offset=0, length=8), Motion(offset=8, length=8),
                   Motion(offset=0, length=16)]
        job = self.job(width_code=2, height_code=2, obmc=1, above_count=2, left_count=1,
                       motions=motions)
        self.assertTrue(job.overlap)
        self.assertEqual(job_cycles(job), 92 + 2 * 30 + 2 * 23)
        self.assertEqual(job_cycles(job, obmc_enable=False), 92)

    def test_overlap_depths(self):
        self.assertEqual(overlap_depths(self.job(width_code=5, height_code=1)), (4, 32))
        self.assertEqual(overlap_depths(self.job(plane=1, width_code=5, height_code=4)), (16, 16))
        self.assertEqual(overlap_depths(self.job(plane=2, width_code=1, height_code=2)), (8, 4))

    def test_output_order(self):
        order = output_units(self.job(width_code=3, height_code=3))
        self.assertEqual(order[:6], [(0, 0), (0, 4), (0, 8), (0, 12), (4, 0), (4, 4)])
        self.assertEqual(order[16], (16, 0))
        self.assertEqual(order[32], (0, 16))
        order = output_units(self.job(width_code=5, height_code=4))
        self.assertEqual(order[256], (64, 0))

    def test_requests_follow_strip_rows(self):
        job = self.job(width_code=1, height_code=0, motions=[Motion(mvx=-20, mvy=35, slot=2)])
        job.x, job.y = 40, 9
        rows = requests(job)
        self.assertEqual(len(rows), 2 * 11)
        self.assertEqual(rows[0], (2, 0, 9 + 2 - 3, (40 - 2 - 3) >> 4))
        self.assertEqual(rows[11], (2, 0, 8, (44 - 2 - 3) >> 4))

    def test_units_carry_tlast(self):
        units = units_of(self.job(width_code=1, height_code=1))
        self.assertEqual([last for last, _ in units], [False, False, False, True])

    def neighbors(self, plane, width, height, above, left, above_motion=None):
        center = Motion(mvx=37, mvy=-19, slot=1, hfilter=SHARP, vfilter=SMOOTH)
        motions = [center]
        motions += [above_motion or Motion(mvx=-45, mvy=11, slot=2, offset=o, length=n)
                    for o, n in above]
        motions += [Motion(mvx=-70 + 16 * i, mvy=27, slot=3 - i, hfilter=SMOOTH, offset=o,
                           length=n) for i, (o, n) in enumerate(left)]
        codes = {4: 0, 8: 1, 16: 2}
        return self.job(plane=plane, x=40, y=24, width_code=codes[width],
                        height_code=codes[height], obmc=1, above_count=len(above),
                        left_count=len(left), motions=motions)

    def test_small_chroma_blends_left_only(self):
        masks = {4: (45, 64), 8: (39, 50, 59, 64)}
        for plane in (1, 2):
            for width, height in ((4, 4), (4, 8), (8, 4)):
                left = [(0, 4)] if height == 4 else [(0, 4), (4, 4)]
                job = self.neighbors(plane, width, height, [(0, 4)], left)
                self.assertEqual((job.errors, job.overlap, job.above), (0, True, []))
                depth = width // 2
                self.assertEqual(overlap_depths(job)[1], depth)
                kinds = [(p.kind, p.width, p.height) for p in pass_jobs(job)]
                self.assertEqual(kinds, [("left", depth, 4)] * len(left)
                                 + [("center", width, height)])

                # center, then each left neighbor by hand
                expected = predict_region(AV1, 8, plane, 1, 40, 24, width, height, 37, -19,
                                          table_index(AV1, SHARP, width),
                                          table_index(AV1, SMOOTH, height), False)
                for move in job.left:
                    region = predict_region(AV1, 8, plane, move.slot, 40, 24 + move.offset,
                                            depth, 4, move.mvx, move.mvy, 5, 4, False)
                    for i in range(4):
                        for j in range(depth):
                            m = masks[width][j]
                            row = expected[move.offset + i]
                            row[j] = round2(m * row[j] + (64 - m) * region[i][j], 6)
                self.assertEqual(predict_job(job), expected, (plane, width, height))

                # above beats change nothing, whatever their geometry
                stray = Motion(mvx=3, mvy=5, slot=0, offset=2, length=6)
                other = self.neighbors(plane, width, height, [(2, 6)] * 5, left, stray)
                self.assertEqual((other.errors, other.overlap), (0, True))
                self.assertEqual(predict_job(other), expected)

    def test_thin_chroma_blends_both_edges(self):
        job = self.neighbors(1, 4, 16, [(0, 4)], [(0, 8), (8, 8)])
        self.assertEqual((job.errors, overlap_depths(job)), (0, (8, 2)))
        self.assertEqual([p.kind for p in pass_jobs(job)], ["above", "left", "left", "center"])
        job = self.neighbors(2, 16, 4, [(0, 8), (8, 8)], [(0, 4)])
        self.assertEqual((job.errors, overlap_depths(job)), (0, (2, 8)))
        self.assertEqual([(p.kind, p.height) for p in pass_jobs(job)],
                         [("above", 2), ("above", 2), ("left", 4), ("center", 4)])
        self.assertNotEqual(predict_job(job), predict_job(job, obmc_enable=False))

    def test_neighbor_limit(self):
        self.assertEqual([neighbor_limit(0, n) for n in (8, 16, 32, 64, 128)], [1, 2, 3, 4, 4])
        self.assertEqual([neighbor_limit(1, n) for n in (4, 8, 16, 32, 64)], [1, 2, 3, 4, 4])

    def edge_job(self, plane, width, height, above, left):
        codes = {4: 0, 8: 1, 16: 2, 32: 3, 64: 4}
        motions = [Motion(mvx=21, mvy=-13, slot=1)]
        motions += [Motion(mvx=-30 + 16 * i, mvy=9, slot=2, offset=o, length=n)
                    for i, (o, n) in enumerate(above)]
        motions += [Motion(mvx=44, mvy=-27 + 16 * i, slot=3, offset=o, length=n)
                    for i, (o, n) in enumerate(left)]
        return self.job(plane=plane, x=64, y=32, width_code=codes[width],
                        height_code=codes[height], obmc=1, above_count=len(above),
                        left_count=len(left), motions=motions)

    def test_fourth_neighbor_past_the_limit_is_unblended(self):
        quarters = [(0, 8), (8, 8), (16, 8), (24, 8)]
        job = self.edge_job(0, 32, 32, quarters, quarters)
        self.assertEqual((job.errors, len(job.above), len(job.left)), (0, 3, 3))
        three = self.edge_job(0, 32, 32, quarters[:3], quarters[:3])
        self.assertEqual(predict_job(job), predict_job(three))
        self.assertEqual(job_cycles(job), job_cycles(three))
        block = predict_job(job)
        plain = predict_job(job, obmc_enable=False)
        self.assertEqual([row[24:] for row in block[:16]], [row[24:] for row in plain[:16]])
        self.assertNotEqual([row[16:24] for row in block[:16]],
                            [row[16:24] for row in plain[:16]])
        self.assertEqual([row[:16] for row in block[24:]], [row[:16] for row in plain[24:]])

        # chroma 16 is limited to three as well, 64 and chroma 32 take all four
        chroma = [(0, 4), (4, 4), (8, 4), (12, 4)]
        job = self.edge_job(2, 16, 16, chroma, chroma)
        self.assertEqual((job.errors, len(job.above), len(job.left)), (0, 3, 3))
        job = self.edge_job(0, 64, 16, quarters, quarters[:2])
        self.assertEqual((job.errors, len(job.above), len(job.left)), (0, 4, 2))
        self.assertEqual([p.kind for p in pass_jobs(job)], ["above"] * 4 + ["left"] * 2
                         + ["center"])
        job = self.edge_job(1, 32, 8, chroma, [(0, 4), (4, 4)])
        self.assertEqual((job.errors, len(job.above)), (0, 4))

    def test_beats_past_the_limit_are_not_checked(self):
        job = self.edge_job(0, 16, 16, [(0, 8), (8, 8), (4, 12)], [(0, 16)])
        self.assertEqual((job.errors, job.overlap, len(job.above)), (0, True, 2))
        job = self.edge_job(1, 8, 16, [(0, 4), (4, 4), (2, 1)], [(0, 8), (8, 8)])
        self.assertEqual((job.errors, job.overlap, len(job.above)), (0, True, 2))

        # a used beat is still checked, and a count above 4 is still an error
        job = self.edge_job(0, 16, 16, [(0, 8), (4, 12)], [(0, 16)])
        self.assertEqual((job.errors, job.overlap), (ERROR_OBMC, False))
        job = self.edge_job(0, 16, 16, [(0, 8), (8, 8)] + [(0, 8)] * 3, [(0, 16)])
        self.assertEqual((job.errors, job.overlap), (ERROR_OBMC, False))

    def test_small_luma_fails_the_overlap_check(self):
        for width, height in ((4, 8), (8, 4), (4, 16), (16, 4)):
            job = self.neighbors(0, width, height, [], [])
            self.assertEqual((job.errors, job.overlap), (ERROR_OBMC, False))

    def test_pieces_gaps_and_overlaps(self):
        # one 2x2 piece at (2, 2), then a 4x2 over the top half; the rest stays 0
        first = Motion(mvx=9, mvy=-7, slot=1, piece_col=1, piece_row=1)
        second = Motion(mvx=-22, mvy=13, slot=2, piece_wide=1)
        job = self.job(plane=2, x=16, y=20, pieces=1, piece_count=1, motions=[first, second])
        self.assertEqual(job.errors, 0)
        top = predict_region(AV1, 8, 2, 2, 16, 20, 4, 2, -22, 13, 4, 4, False)
        corner = predict_region(AV1, 8, 2, 1, 18, 22, 2, 2, 9, -7, 4, 4, False)
        expected = top + [[0, 0] + corner[0], [0, 0] + corner[1]]
        self.assertEqual(predict_job(job), expected)

        # reversed, the 2x2 piece wins where they meet
        job = self.job(plane=2, x=16, y=20, pieces=1, piece_count=1,
                       motions=[Motion(mvx=-22, mvy=13, slot=2, piece_wide=1),
                                Motion(mvx=9, mvy=-7, slot=1, piece_col=1, piece_row=0)])
        block = predict_job(job)
        right = predict_region(AV1, 8, 2, 1, 18, 20, 2, 2, 9, -7, 4, 4, False)
        self.assertEqual([row[2:] for row in block[:2]], right)
        self.assertEqual([row[:2] for row in block[:2]], [row[:2] for row in top])
        self.assertEqual(block[2:], [[0] * 4, [0] * 4])

        # a piece running past the unit is not an error
        wide = Motion(mvx=4, mvy=4, slot=1, piece_col=1, piece_wide=1, piece_tall=1)
        job = self.job(plane=1, pieces=1, piece_count=0, motions=[wide])
        self.assertEqual(job.errors, 0)


class PairedPieces(unittest.TestCase):

    def job(self, width_code, height_code, count=1, motions=None, plane=1):
        if motions is None:
            motions = [Motion(mvx=19, mvy=-7, slot=1, hfilter=SHARP, vfilter=SMOOTH,
                              piece_col=1, piece_wide=1),
                       Motion(mvx=-37, mvy=42, slot=2, hfilter=SMOOTH, vfilter=SHARP,
                              piece_row=1, piece_tall=1)]
        head = Header(tag=7, plane=plane, x=20, y=36, width_code=width_code,
                      height_code=height_code, pieces=1, piece_count=count)
        beats = [(0, head.encode())] + [(0, m.encode()) for m in motions]
        beats[-1] = (1, beats[-1][1])
        return resolve(split_packets(beats)[0])

    def test_4x8_is_two_2x8_pieces(self):
        job = self.job(0, 1)
        self.assertEqual((job.errors, len(job.pieces)), (0, 2))
        passes = [(p.x, p.y, p.width, p.height, p.htables, p.vtables) for p in pass_jobs(job)]
        self.assertEqual(passes, [(0, 0, 2, 8, [4], [1]), (2, 0, 2, 8, [5], [2])])
        self.assertEqual(job_cycles(job), 30)
        self.assertEqual(output_units(job), [(0, 0), (0, 4)])
        left = predict_region(AV1, 8, 1, 1, 20, 36, 2, 8, 19, -7, 4, 1, False)
        right = predict_region(AV1, 8, 1, 2, 22, 36, 2, 8, -37, 42, 5, 2, False)
        self.assertEqual(predict_job(job), [a + b for a, b in zip(left, right)])
        units = units_of(job)
        self.assertEqual([last for last, _ in units], [False, True])
        self.assertEqual(units[1][1][:4], left[4] + right[4])
        rows = requests(job)
        self.assertEqual(len(rows), 30)
        self.assertEqual(rows[0], (1, 1, 36 - 1 - 3, (20 + 1 - 3) >> 4))
        self.assertEqual(rows[15], (2, 1, 36 + 2 - 3, (22 - 3 - 3) >> 4))

    def test_8x4_is_two_8x2_pieces(self):
        job = self.job(1, 0, plane=2)
        self.assertEqual((job.errors, len(job.pieces)), (0, 2))
        passes = [(p.x, p.y, p.width, p.height, p.htables, p.vtables) for p in pass_jobs(job)]
        self.assertEqual(passes, [(0, 0, 8, 2, [2], [5]), (0, 2, 8, 2, [1], [4])])
        self.assertEqual(job_cycles(job), 36)
        self.assertEqual(output_units(job), [(0, 0), (4, 0)])
        top = predict_region(AV1, 8, 2, 1, 20, 36, 8, 2, 19, -7, 2, 5, False)
        bottom = predict_region(AV1, 8, 2, 2, 20, 38, 8, 2, -37, 42, 1, 4, False)
        self.assertEqual(predict_job(job), top + bottom)
        rows = requests(job)
        self.assertEqual(len(rows), 36)
        self.assertEqual([row[3] for row in rows[::9]],
                         [(20 + 1 - 3) >> 4, (24 + 1 - 3) >> 4, (20 - 3 - 3) >> 4,
                          (24 - 3 - 3) >> 4])
        self.assertEqual(rows[18][2], 38 + 2 - 3)

    def test_geometry_bits_are_ignored(self):
        plain = [Motion(mvx=19, mvy=-7, slot=1, hfilter=SHARP, vfilter=SMOOTH),
                 Motion(mvx=-37, mvy=42, slot=2, hfilter=SMOOTH, vfilter=SHARP)]
        for codes in ((0, 1), (1, 0)):
            self.assertEqual(predict_job(self.job(*codes)), predict_job(self.job(*codes, motions=plain)))

    def test_other_counts_and_sizes_fail_the_field_check(self):
        three = [Motion(mvx=5, slot=1), Motion(mvx=9, slot=2), Motion(mvx=13, slot=3)]
        for codes, count, motions in (((0, 1), 0, three[:1]), ((1, 0), 2, three),
                                      ((0, 2), 1, three[:2]), ((1, 1), 1, three[:2])):
            job = self.job(*codes, count=count, motions=motions)
            self.assertEqual((job.errors, job.pieces), (ERROR_FIELD, []), codes)
            self.assertEqual(job.centers[0].mvx, 5)
        self.assertEqual(self.job(0, 1, plane=0).errors, ERROR_FIELD)


if __name__ == "__main__":
    unittest.main()
