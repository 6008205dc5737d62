import os
import struct
import unittest

from model import binning
from model.binning import PassConfig, Triangle


def f32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def vertex(x, y, z):
    return (f32(x), f32(y), f32(z))


class Reciprocal(unittest.TestCase):
    def test_seed_table(self):
        self.assertEqual(binning.SEED_TABLE[0], 2040)
        self.assertEqual(binning.SEED_TABLE[64], 1362)
        self.assertEqual(binning.SEED_TABLE[127], 1026)

    def test_one_and_a_half(self):
        # i = 64, M = 0xC000, p = 66945024, et = 32848, r = 44738976
        self.assertEqual(binning.reciprocal(f32(1.5)), 1365)

    def test_one(self):
        self.assertEqual(binning.reciprocal(f32(1.0)), 2047)
        self.assertEqual(binning.reciprocal(f32(8.0)), 2047)

    def test_projection(self):
        # R(10) = 1638, B = 2048, k = -13 and -12
        self.assertEqual(binning.reciprocal(f32(10.0)), 1638)
        self.assertEqual(binning.projection(f32(1.0), f32(10.0)), 409)
        self.assertEqual(binning.projection(f32(2.0), f32(10.0)), 819)
        self.assertEqual(binning.projection(f32(-2.0), f32(-10.0)), 819)
        self.assertEqual(binning.projection(0, f32(10.0)), 0)
        self.assertEqual(binning.projection(f32(4.0), f32(1.0)), 16376)
        self.assertEqual(binning.projection(f32(8.0), f32(1.0)), 16383)
        self.assertEqual(binning.projection(f32(2.0 ** -100), f32(1.0)), 0)


class Tiles(unittest.TestCase):
    def test_tile_coordinate(self):
        self.assertEqual(binning.tile_coordinate(0), 8)
        self.assertEqual(binning.tile_coordinate(-1), 7)
        self.assertEqual(binning.tile_coordinate(-512), 7)
        self.assertEqual(binning.tile_coordinate(-513), 6)
        self.assertEqual(binning.tile_coordinate(-4096), 0)
        self.assertEqual(binning.tile_coordinate(-16383), 0)
        self.assertEqual(binning.tile_coordinate(4095), 15)
        self.assertEqual(binning.tile_coordinate(16383), 15)

    def test_edge_falls_below(self):
        # u = 0.75 exactly, but U = 3072 * 2047 >> 11 = 3070 lands in column 13
        self.assertEqual(binning.vertex_tile(vertex(1.0, 0.0, -0.75), 0), (13, 8))
        self.assertEqual(binning.vertex_tile(vertex(1.0, 0.0, 0.75), 0), (2, 8))
        self.assertEqual(binning.vertex_tile(vertex(-1.0, 0.0, 0.75), 1), (13, 8))


class Setup(unittest.TestCase):
    near = f32(0.1)

    def test_end_of_pass_on_one_face(self):
        triangle = Triangle((vertex(10, 1, 1), vertex(10, 2, 1), vertex(10, 1, 2)), 7, True, False)
        records = binning.face_setup(triangle, self.near)
        self.assertEqual(records[0], binning.Record(True, False, False, 7, 6, 7, 6, 7))
        self.assertEqual(binning.pack_record(records[0]), 0x400_0007_7676)
        for record in records[1:]:
            self.assertTrue(record.end_of_pass and record.empty)

        lists = binning.bin_pass([triangle], self.near)
        filled = [n for n in range(binning.LISTS) if lists[n]]
        self.assertEqual(filled, [102, 103, 118, 119])
        self.assertEqual(lists[102], [7])

    def test_rejected_without_end_of_pass(self):
        triangle = Triangle((vertex(10, 1, 1), vertex(10, 2, 1), vertex(10, 1, 2)), 7, False, False)
        self.assertEqual(binning.face_setup(triangle, self.near)[1:], [None] * 5)

    def test_near_plane(self):
        self.assertTrue(binning.behind(f32(0.1), self.near))
        self.assertFalse(binning.behind(f32(0.1) + 1, self.near))
        self.assertTrue(binning.behind(f32(0.1), f32(-0.1)))
        self.assertTrue(binning.behind(0, 0))
        self.assertTrue(binning.behind(f32(-5.0), 0))

    def test_widened(self):
        triangle = Triangle((vertex(0, 0, 0.05), vertex(0.1, 0.1, 1), vertex(-0.1, 0.1, 1)), 3, False, False)
        records = binning.face_setup(triangle, self.near)
        self.assertEqual(records[4], binning.Record(False, False, True, 3, 0, 15, 0, 15))
        self.assertEqual([r for n, r in enumerate(records) if n != 4], [None] * 5)
        self.assertEqual(binning.entry(3, True), 0x0100_0003)


class Intake(unittest.TestCase):
    def beats(self, vertices, primitive, end_of_pass):
        result = [v[0] | (v[1] << 32) | (v[2] << 64) for v in vertices]
        result[2] |= (primitive << 96) | (int(end_of_pass) << 120)
        return result

    def test_flush(self):
        raw = [(0x8000_0000, 0x0000_0001, 0x807F_FFFF), vertex(1, 1, 1), vertex(2, 1, 1)]
        triangle = next(binning.intake(self.beats(raw, 5, False)))
        self.assertEqual(triangle.vertices[0], (0, 0, 0))
        self.assertEqual(triangle.primitive, 5)

    def test_reject(self):
        raw = [(f32(1), 0x7FC0_0000, f32(1)), vertex(1, 1, 1), vertex(2, 1, 1)]
        self.assertEqual(list(binning.intake(self.beats(raw, 5, False))), [])
        triangle = next(binning.intake(self.beats(raw, 5, True)))
        self.assertTrue(triangle.reject)
        records = binning.face_setup(triangle, f32(0.1))
        self.assertTrue(all(r.empty and r.end_of_pass for r in records))


class Memory(unittest.TestCase):
    config = PassConfig(0x0001_0000, 0x0010_0000, 0x0010_1000, 0)

    def lists(self):
        lists = [[] for _ in range(binning.LISTS)]
        lists[0] = list(range(31))
        lists[5] = list(range(100))
        lists[1535] = list(range(30))
        return lists

    def test_round_trip(self):
        lists = self.lists()
        for seed in (None, 1, 2):
            memory, truncated = binning.memory_image(lists, self.config, seed)
            self.assertEqual(truncated, set())
            self.assertEqual(binning.read_lists(memory, self.config), (lists, set()))

        memory, _ = binning.memory_image(lists, self.config)
        link = memory[self.config.list_base + 4 * 31]
        self.assertEqual(memory[link], binning.TERMINATOR)
        self.assertEqual(memory[self.config.list_base + 128 * 1535 + 4 * 30], binning.TERMINATOR)

    def test_exhausted(self):
        config = self.config._replace(pool_limit=self.config.pool_base + 128)
        memory, truncated = binning.memory_image(self.lists(), config)
        lists, walked = binning.read_lists(memory, config)
        self.assertEqual(truncated, {5})
        self.assertEqual(walked, {5})
        self.assertEqual(lists[0], list(range(31)))
        self.assertEqual(lists[5], list(range(31)))


class CaseFiles(unittest.TestCase):
    def test_directed(self):
        prefix = os.path.join(os.path.dirname(__file__), "..", "tests", "cases", "directed")
        beats, configs = binning.read_case(prefix)
        expected = binning.read_hex(prefix + ".exp")
        self.assertEqual(binning.expected_words(binning.run(beats, configs)), expected)


if __name__ == "__main__":
    unittest.main()
