#!/usr/bin/env python3
"""Self-test of the frame store reference model."""

import argparse
import json
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import frame_store_model as model
import gen_cases

# Header of the ramp slot below, worked by hand: index 37, width 2, first pixel 10, sequence 3.
# --expect-header replaces it to show that the test fails on a wrong value.
EXPECTED_HEADER = 0x0000_0000_00C2_8825


def flat_image(value):
    return [[value] * model.FRAME_PIXELS for _ in range(model.FRAME_PIXELS)]


def image_with(base, blocks):
    image = [list(row) for row in base]
    for index, block in blocks.items():
        gen_cases.put_block(image, index, block)
    return image


def send_beats(store, image, count, start=0):
    """Send beats start to start + count - 1 of an image with correct flags."""
    beats = list(model.frame_beats(image))
    for data, frame_start, line_start in beats[start:start + count]:
        store.beat(data, frame_start, line_start)


class Coding(unittest.TestCase):
    def test_median_edge(self):
        self.assertEqual(model.median_edge(10, 20, 25), 10)
        self.assertEqual(model.median_edge(10, 20, 5), 20)
        self.assertEqual(model.median_edge(10, 20, 12), 18)
        self.assertEqual(model.median_edge(7, 7, 7), 7)

    def test_width_limits(self):
        cases = {0: 1, -1: 1, 1: 2, -2: 2, 2: 3, -3: 3, 127: 8, -128: 8, 128: 9, -129: 9,
                 255: 9, -255: 9}
        for residual, width in cases.items():
            self.assertEqual(model.residual_width([0, residual]), width, residual)

    def test_ramp_slot(self):
        block = gen_cases.ramp_block(10)
        self.assertEqual(model.residuals(block), [0] + [1] * 7 + [0] * 56)
        words = model.slot_words(37, block, 3)
        self.assertEqual(words, [EXPECTED_HEADER, 0x5554, 0])

    def test_width_nine_slot(self):
        # Residuals -255 at n = 1 and 8, 3 at n = 7 (across words 0 and 1), -3 at n = 15
        block = [[0] * 8 for _ in range(8)]
        block[0][0] = 255
        block[0][7] = 3
        words = model.slot_words(1023, block, 0xFFFF)
        self.assertEqual(words[0], 1023 | 9 << 10 | 255 << 14 | 0xFFFF << 22)
        self.assertEqual(words[1:4], [0x8000_0000_0002_0200, 0x0001_0101, 0xFE80])
        self.assertEqual(words[4:], [0] * 6)

    def test_constant_slot(self):
        words = model.slot_words(0, gen_cases.constant_block(200), 0x1_0001)
        self.assertEqual(words, [1 << 10 | 200 << 14 | 1 << 22, 0])

    def test_map_bit_order(self):
        words = model.map_words([0, 63, 64, 1023])
        self.assertEqual(words[0], 0x8000_0000_0000_0001)
        self.assertEqual(words[1], 1)
        self.assertEqual(words[15], 1 << 63)
        self.assertEqual(words[2:15], [0] * 13)

    def test_overflow_class(self):
        for ring in model.RING_SIZES:
            self.assertEqual(model.overflow_class(ring + 1, ring), "certain")
            self.assertEqual(model.overflow_class(ring, ring), "impossible")
            self.assertEqual(model.overflow_class(100, ring, ring - 100), "impossible")
            self.assertEqual(model.overflow_class(100, ring, ring - 99), "either")
        # a record between the ring sizes
        self.assertEqual(model.overflow_class(3996, 2048), "certain")
        self.assertEqual(model.overflow_class(3996, 4096), "impossible")


class Background(unittest.TestCase):
    block = [[10] * 4 + [20] * 4 for _ in range(4)] + [[30] * 4 + [40] * 4 for _ in range(4)]

    def test_region_means(self):
        self.assertEqual(model.region_means(self.block, 4), [0x0A00, 0x1400, 0x1E00, 0x2800])
        self.assertEqual(model.region_means(self.block, 3), [0x0A00, 0x1400, 0x2300])
        self.assertEqual(model.region_means(self.block, 2), [0x0F00, 0x2300])

    def test_strict_threshold(self):
        significant, _ = model.compare_update([2024], [1000], [1024], 2)
        self.assertFalse(significant)
        significant, _ = model.compare_update([2025], [1000], [1024], 2)
        self.assertTrue(significant)
        significant, _ = model.compare_update([0], [1025], [1024], 2)
        self.assertTrue(significant)

    def test_arithmetic_shift(self):
        _, updated = model.compare_update([959, 3041, 0, 65535], [2000, 2000, 65535, 0],
                                          [0x400] * 4, 2)
        self.assertEqual(updated, [2000 - 261, 2000 + 260, 65535 - 16384, 16383])
        _, updated = model.compare_update([100], [50], [0], 0)
        self.assertEqual(updated, [100])

    def test_seeding(self):
        self.assertEqual(model.compare_update([5, 6], None, [0, 0], 3, seeding=True), (False, [5, 6]))
        with self.assertRaises(ValueError):
            model.compare_update([5, 6], None, [0, 0], 3)


class Frames(unittest.TestCase):
    def setUp(self):
        self.base = flat_image(100)
        self.store = model.FrameStore()

    def seed(self):
        self.store.send_frame(self.base)
        self.assertEqual(self.store.read(model.STATUS), (1, False))

    def test_record_and_sequence(self):
        self.seed()
        block = gen_cases.ramp_block(10)
        self.store.send_frame(image_with(self.base, {37: block}))
        seeding, normal = self.store.frames
        self.assertEqual(seeding.words, [0] * 16)
        self.assertEqual(normal.sequence, 1)
        self.assertEqual(normal.words, model.map_words([37]) + model.slot_words(37, block, 1))
        self.assertEqual(self.store.drained_words(), seeding.words + normal.words)
        self.assertEqual(self.store.read(model.COMMIT_COUNT), (2, False))
        self.assertEqual(self.store.read(model.SLOT_COUNT), (1, False))
        self.assertEqual(self.store.read(model.FRAME_COUNT), (2, False))

    def test_early_frame_start(self):
        self.seed()
        changed = image_with(self.base, {0: gen_cases.constant_block(0)})
        send_beats(self.store, changed, 5000)
        self.assertEqual(self.store.read(model.STATUS), (3, False))

        # Block 0 ends at beat 224, so it was averaged towards 0 before the abort.
        self.assertEqual(self.store.background[0], [0x6400 - 0x1900] * 4)

        self.store.send_frame(self.base)
        aborted, delivered = self.store.frames[1:]
        self.assertEqual((aborted.outcome, aborted.reason), ("aborted", "early frame start"))
        self.assertEqual(delivered.sequence, 2)
        self.assertEqual(delivered.outcome, "record")
        self.assertEqual(self.store.read(model.MALFORMED_COUNT), (1, False))

    def test_line_start_errors(self):
        for reason, flags in (("misplaced line start", (False, True)),
                              ("missing line start", (False, False))):
            store = model.FrameStore()
            send_beats(store, self.base, 40)
            position = 40 if reason == "misplaced line start" else 64
            send_beats(store, self.base, position - 40, 40)
            store.beat(0, *flags)
            self.assertEqual(store.frames[0].outcome, "aborted")
            self.assertEqual(store.frames[0].reason, reason)
            self.assertEqual(store.read(model.STATUS), (0, False))

            # Beats up to the next frame start are ignored.
            send_beats(store, self.base, 100, 100)
            self.assertEqual(len(store.frames), 1)
            store.send_frame(self.base)
            self.assertEqual(store.frames[1].outcome, "record")
            self.assertTrue(store.frames[1].seeding)

    def test_ignored_beats(self):
        send_beats(self.store, self.base, 10, 100)
        self.assertEqual(self.store.frames, [])
        self.seed()

        # A late frame start: beats after the 8,192nd without a frame start
        send_beats(self.store, self.base, 300, 1)
        self.assertEqual(len(self.store.frames), 1)
        self.assertEqual(self.store.counters()["malformed"], 0)

    def test_aborted_seeding_frame_keeps_request(self):
        send_beats(self.store, self.base, 3000)
        self.store.send_frame(self.base)
        first, second = self.store.frames
        self.assertTrue(first.seeding and second.seeding)
        self.assertTrue(self.store.bg_valid)
        self.assertFalse(self.store.seed_pending)

    def test_relearn_after_seeding_start(self):
        send_beats(self.store, self.base, 10)
        self.store.write(model.CTRL, model.RELEARN)
        send_beats(self.store, self.base, model.BEATS_PER_FRAME - 10, 10)
        self.assertEqual(self.store.frames[0].outcome, "record")
        self.assertFalse(self.store.bg_valid)
        self.store.send_frame(self.base)
        self.assertTrue(self.store.frames[1].seeding)
        self.assertTrue(self.store.bg_valid)

    def test_relearn_in_normal_frame(self):
        self.seed()
        changed = image_with(self.base, {5: gen_cases.constant_block(0)})
        send_beats(self.store, changed, 10)
        self.store.write(model.CTRL, model.RELEARN)
        send_beats(self.store, changed, model.BEATS_PER_FRAME - 10, 10)
        self.store.send_frame(changed)
        normal, seeding = self.store.frames[1:]
        self.assertEqual(normal.significant, [5])
        self.assertTrue(seeding.seeding)
        self.assertEqual(seeding.words, [0] * 16)
        self.assertEqual(self.store.read(model.STATUS), (1, False))

    def test_settings_latched_at_frame_start(self):
        self.seed()
        darker = image_with(self.base, {3: gen_cases.constant_block(90)})
        send_beats(self.store, darker, 100)
        for address in model.THRESHOLDS:
            self.store.write(address, 0x0A00)
        self.store.write(model.AVG_SHIFT, 0)
        send_beats(self.store, darker, model.BEATS_PER_FRAME - 100, 100)
        self.assertEqual(self.store.frames[1].significant, [3])
        self.assertEqual(self.store.background[3], [0x6400 - 0x0280] * 4)

        self.store.send_frame(darker)
        self.assertEqual(self.store.frames[2].significant, [])
        self.assertEqual(self.store.background[3], [0x5A00] * 4)

    def test_clear_counters(self):
        self.seed()
        send_beats(self.store, self.base, 20)
        self.store.send_frame(self.base)
        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
        counters = self.store.counters()
        self.assertEqual((counters["commit"], counters["malformed"], counters["frame"]), (0, 0, 3))
        self.store.send_frame(self.base)
        self.assertEqual(self.store.read(model.COMMIT_COUNT), (1, False))

    def test_registers(self):
        self.assertEqual(self.store.read(model.ID), (0x4653_0204, False))
        self.assertEqual(model.FrameStore(points=2).read(model.ID), (0x4653_0202, False))
        self.assertEqual(model.FrameStore(ring_words=4096).read(model.ID), (0x4653_1204, False))
        self.assertEqual(model.FrameStore(points=3, ring_words=4096).read(model.ID), (0x4653_1203, False))
        with self.assertRaises(ValueError):
            model.FrameStore(ring_words=3000)
        self.assertEqual(self.store.read(model.THRESH2 | 3), (0x0400, False))
        self.assertTrue(self.store.write(model.STATUS, 1))
        self.assertTrue(self.store.write(0x038, 1))
        self.assertEqual(self.store.read(0x038), (0, True))
        self.assertFalse(self.store.write(model.AVG_SHIFT, 0x35))
        self.assertEqual(self.store.read(model.AVG_SHIFT), (5, False))
        self.assertEqual(self.store.read(model.CTRL), (0, False))
        self.assertEqual(self.store.read(model.RING_LEVEL), (None, False))

    def test_reset_discards_open_frame(self):
        self.seed()
        self.store.write(model.AVG_SHIFT, 7)
        send_beats(self.store, self.base, 1000)
        self.store.reset()
        self.assertEqual(self.store.frames[1].outcome, "discarded")
        self.assertEqual(self.store.read(model.AVG_SHIFT), (2, False))
        self.assertEqual(self.store.read(model.STATUS), (0, False))
        send_beats(self.store, self.base, 500, 1)
        self.store.send_frame(self.base)
        latest = self.store.frames[-1]
        self.assertEqual((latest.sequence, latest.seeding, latest.outcome), (0, True, "record"))
        self.assertEqual(self.store.counters()["commit"], 1)
        self.assertEqual(self.store.drained_words(), [0] * 16)

    def test_overflow(self):
        self.seed()
        noisy = [[(x * 97 + y * 31 + (x * y) % 7 * 40) % 256 for x in range(256)] for y in range(256)]
        self.store.send_frame(noisy)
        self.store.write(model.CTRL, model.RELEARN)
        self.store.send_frame(self.base)
        frame = self.store.frames[1]
        self.assertEqual(len(frame.significant), model.BLOCKS)
        self.assertEqual(model.overflow_class(frame.size, self.store.ring_words), "certain")

        results = self.store.estimate_ring(apply=True)
        self.assertEqual([result["overflow"] for result in results], [False, True, False])
        self.assertEqual(frame.outcome, "overflow")
        counters = self.store.counters()
        self.assertEqual((counters["commit"], counters["overflow"]), (2, 1))
        self.assertEqual(counters["slots"], (0, 1024))
        self.assertEqual(self.store.read(model.SLOT_COUNT), (None, False))
        self.assertEqual(self.store.drained_words(), [0] * 32)
        self.assertEqual(self.store.read(model.STATUS), (5, False))

    def test_overflow_seen(self):
        self.seed()
        first = flat_image(60)
        self.store.send_frame(first)
        self.store.mark_overflow(self.store.frames[1])
        self.store.send_frame(first)
        self.assertEqual(self.store.read(model.STATUS), (5, False))

        # RELEARN alone keeps the flag, CLEAR_COUNTERS clears it.
        self.store.write(model.CTRL, model.RELEARN)
        self.assertEqual(self.store.read(model.STATUS), (5, False))
        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
        self.assertEqual(self.store.read(model.STATUS), (1, False))

        # A drop at the clear's edge: the counter reads 0 and the flag 1.
        self.store.send_frame(self.base)
        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
        self.store.mark_overflow(self.store.frames[-1], at_clear=True)
        self.assertEqual(self.store.read(model.OVERFLOW_COUNT), (0, False))
        self.assertEqual(self.store.read(model.STATUS), (5, False))
        self.store.write(model.CTRL, model.CLEAR_COUNTERS)
        self.assertEqual(self.store.read(model.STATUS), (1, False))

        # A drop counted after the clear sets the flag again, and a core reset clears it.
        self.store.send_frame(first)
        self.store.mark_overflow(self.store.frames[-1])
        self.assertEqual(self.store.read(model.OVERFLOW_COUNT), (1, False))
        self.assertEqual(self.store.read(model.STATUS), (5, False))
        self.store.reset()
        self.assertEqual(self.store.read(model.STATUS), (0, False))

    def test_points_two_and_three(self):
        for points in (2, 3):
            store = model.FrameStore(points=points)
            store.send_frame(self.base)
            half = [[100] * 8 for _ in range(4)] + [[95] * 8 for _ in range(4)]
            store.send_frame(image_with(self.base, {9: half}))
            self.assertEqual(store.frames[1].significant, [9])
            self.assertEqual(store.background[9][-1], 0x6400 - 0x0140)


class Ring(unittest.TestCase):
    """The ring size and ID of every design description, and records that only the 4K ring holds."""

    def test_design_descriptions(self):
        for name, ring in (("design.json", 2048), ("design_133.json", 2048), ("design_4k.json", 4096)):
            design = os.path.join(gen_cases.REPOSITORY, name)
            ring_words, expected_id = model.design_ring(design)
            self.assertEqual((ring_words, expected_id), (ring, model.id_value(4, ring)), name)
            self.assertEqual(model.FrameStore.for_design(design).read(model.ID), (expected_id, False), name)
            with open(design) as handle:
                rtl_defines = json.load(handle).get("defines") or []
            self.assertEqual("FRAME_STORE_RING_4K" in rtl_defines, ring == 4096, name)

    def test_missing_define(self):
        with tempfile.TemporaryDirectory() as folder:
            design = os.path.join(folder, "design.json")
            with open(design, "w") as handle:
                json.dump({"bench": {"defines": ["FUNCTIONAL", "BENCH_RING_WORDS=4096"]}}, handle)
            with self.assertRaises(ValueError):
                model.design_ring(design)

    @staticmethod
    def even_frames(columns, level):
        """Width-8 blocks in the first columns of every strip, so that slots arrive evenly."""
        image = flat_image(100)
        block = gen_cases.noisy_block(level, 8)
        for strip in range(32):
            for column in range(columns):
                gen_cases.put_block(image, 32 * strip + column, block)
        return image

    def run_pair(self, ring, columns, away):
        store = model.FrameStore(ring_words=ring)
        store.write(model.AVG_SHIFT, 0)
        store.send_frame(flat_image(100))
        store.send_frame(self.even_frames(columns, 190))
        store.send_frame(self.even_frames(columns, 40))
        return [result["overflow"] for result in store.estimate_ring(away=away)], store.frames[1].size

    def test_serializer_away(self):
        # The bench's pairs: 2,896 words fit with the serializer away 2,048 cycles after
        # the commit, 3,472 do not, and both fit with it present. Neither fits 2,048 words.
        self.assertEqual(self.run_pair(4096, 10, 2048), ([False, False, False], 2896))
        self.assertEqual(self.run_pair(4096, 12, 2048), ([False, False, True], 3472))
        self.assertEqual(self.run_pair(4096, 12, 0), ([False, False, False], 3472))
        self.assertEqual(self.run_pair(2048, 10, 0), ([False, True, True], 2896))


def read_hex(name):
    with open(os.path.join(gen_cases.DEFAULT_OUTPUT, name)) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def decode_slot(words):
    """Rebuild a block from its slot, the inverse of the coder."""
    header = words[0]
    width = (header >> 10) & 0xF
    payload = sum(word << (64 * i) for i, word in enumerate(words[1:1 + width]))
    block = [[0] * 8 for _ in range(8)]
    for n in range(64):
        value = (payload >> (n * width)) & ((1 << width) - 1)
        if value >> (width - 1):
            value -= 1 << width
        r, c = divmod(n, 8)
        if n == 0:
            block[0][0] = (header >> 14) & 0xFF
        elif r == 0:
            block[r][c] = block[0][c - 1] + value
        elif c == 0:
            block[r][c] = block[r - 1][0] + value
        else:
            block[r][c] = model.median_edge(block[r][c - 1], block[r - 1][c], block[r - 1][c - 1]) + value
    return header & 0x3FF, width, (header >> 22) & 0xFFFF, block


class Vectors(unittest.TestCase):
    def test_records_decode_to_pixels(self):
        beats = read_hex("vectors_pixels.hex")
        words = read_hex("vectors_expected.hex")
        frames = len(beats) // model.BEATS_PER_FRAME
        position = 0
        for sequence in range(frames):
            beat = beats[sequence * model.BEATS_PER_FRAME:(sequence + 1) * model.BEATS_PER_FRAME]
            significant = [64 * j + i for j in range(16) for i in range(64)
                           if words[position + j] >> i & 1]
            position += model.MAP_WORDS
            for index in significant:
                found, width, number, block = decode_slot(words[position:])
                self.assertEqual((found, number), (index, sequence))
                strip, column = divmod(index, 32)
                rows = [model.unpack_beat(beat[32 * (8 * strip + r) + column]) for r in range(8)]
                self.assertEqual(block, rows, f"frame {sequence} block {index}")
                position += 1 + width
        self.assertEqual(position, len(words))

    def test_scenario_at_two_and_three_points(self):
        for points in (2, 3):
            store, _ = gen_cases.run_scenario(points)
            gen_cases.check_scenario(store)
            self.assertEqual(store.read(model.ID), (0x4653_0200 | points, False))

    def test_files_match_generator(self):
        for name, text in gen_cases.build().items():
            path = os.path.join(gen_cases.DEFAULT_OUTPUT, name)
            with open(path) as handle:
                self.assertTrue(handle.read() == text, f"{name} is not what model/gen_cases.py writes")


def main():
    global EXPECTED_HEADER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--expect-header", type=lambda text: int(text, 0),
                        help="expected header word of the hand-worked ramp slot")
    arguments, rest = parser.parse_known_args()
    if arguments.expect_header is not None:
        EXPECTED_HEADER = arguments.expect_header
    unittest.main(argv=[sys.argv[0]] + rest)


if __name__ == "__main__":
    main()
