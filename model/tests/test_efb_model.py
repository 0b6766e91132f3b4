import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

import efb_model as m  # noqa: E402
import gen_vectors  # noqa: E402

STATE_PASS_CB = 0x01E00000


class Rules(unittest.TestCase):
    def test_multiply_rounds_to_nearest(self):
        for a in range(256):
            for b in range(256):
                self.assertEqual(m.multiply(a, b), (2 * a * b + 255) // 510, (a, b))

    def test_compare(self):
        self.assertEqual([m.compare(f, 1, 2) for f in range(8)],
                         [False, True, False, True, False, True, False, True])
        self.assertEqual([m.compare(f, 2, 2) for f in range(8)],
                         [False, False, True, True, False, False, True, True])

    def test_stencil_operations(self):
        self.assertEqual([m.stencil_operation(op, 255, 7) for op in range(8)],
                         [255, 0, 7, 255, 254, 0, 0, 254])
        self.assertEqual([m.stencil_operation(op, 0, 7) for op in range(8)],
                         [0, 0, 7, 1, 0, 255, 1, 255])

    def test_blend(self):
        source, destination = 0x80FF4020, 0x40102030
        one_zero = 1 << 9 | 0 << 12 | 1 << 15 | 0 << 18
        self.assertEqual(m.blend(source, destination, one_zero), source)
        over = 2 << 9 | 3 << 12 | 1 << 15 | 3 << 18
        expected = 0
        for channel in range(3):
            s = source >> 8 * channel & 0xFF
            d = destination >> 8 * channel & 0xFF
            expected |= min(255, m.multiply(s, 0x80) + m.multiply(d, 0x7F)) << 8 * channel
        expected |= min(255, 0x80 + m.multiply(0x40, 0x7F)) << 24
        self.assertEqual(m.blend(source, destination, over), expected)
        saturate = 1 << 9 | 1 << 12 | 1 << 15 | 1 << 18
        self.assertEqual(m.blend(0xFFFFFFFF, 0x01010101, saturate), 0xFFFFFFFF)

    def test_sample_update(self):
        # depth LESS with write, stencil ALWAYS with INCR_WRAP on pass and REPLACE on depth fail
        state_ds = 1 | 1 << 1 | 1 << 4 | 1 << 5 | 7 << 6 | 2 << 12 | 6 << 15 | 0xFF << 18
        state_cb = 0xFF | 0xF << 21
        self.assertEqual(m.sample_update(0, 10, 3, 0x11223344, 5, 9, state_ds, state_cb), (0x11223344, 5, 4))
        self.assertEqual(m.sample_update(0, 10, 3, 0x11223344, 20, 9, state_ds, state_cb), (0, 10, 9))
        masked = state_cb & ~(0xF << 21) | 0x5 << 21
        self.assertEqual(m.sample_update(0xAABBCCDD, 10, 3, 0x11223344, 5, 9, state_ds, masked)[0], 0xAA22CC44)

    def test_resolve_formats(self):
        samples = [0x00000000, 0x01010101, 0xFFFFFFFF, 0x80808080]
        average = (0 + 1 + 255 + 128 + 2) >> 2
        self.assertEqual(m.resolve_pixel(samples, 0), average * 0x01010101)
        self.assertEqual(m.resolve_pixel(samples, 3), average * 0x01010101)
        self.assertEqual(m.resolve_pixel([0x000000FF] * 4, 1), 0x00FF0000)
        total = 384
        self.assertEqual(m.resolve_pixel(samples, 2),
                         (total + 1) | (total + 1) << 10 | (total + 1) << 20 | (average >> 6) << 30)
        self.assertEqual(m.resolve_pixel([0xFFFFFFFF] * 4, 2), 0xFFFFFFFF)

    def test_burst_address(self):
        self.assertEqual(m.burst_address(0x1000, 0x2000, 0, 0), 0x1000)
        self.assertEqual(m.burst_address(0x1000, 0x2000, 0x021, 3), 0x1000 + 67 * 0x2000 + 256)
        self.assertEqual(m.burst_address(0xFFFFFF00, 0x100, 0, 1), 0)


class TileMemory(unittest.TestCase):
    def test_quad_lands_on_its_pixels(self):
        registers = m.Registers()
        registers.write(m.STATE_BASE, 1 | 7 << 1 | 1 << 4)
        tile = m.Tile()
        colors = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
        word = m.pack_quad(colors, 0xFFFF, [0x123456] * 16, 0, 0, 5, 7, 0)
        tile.apply_quad(word, registers)
        for p in range(4):
            x, y = m.pixel_position(5, 7, p)
            self.assertEqual(tile.color[64 * y + x], [colors[p]] * 4)
        bursts = tile.resolve(0, 0, 0x100, 0)
        address, beats = bursts[14]
        self.assertEqual(beats[1] >> 32 * 2 & 0xFFFFFFFF, colors[0])
        self.assertEqual(beats[1] >> 32 * 3 & 0xFFFFFFFF, colors[1])
        self.assertEqual(bursts[15][1][1] >> 32 * 2 & 0xFFFFFFFF, colors[2])
        self.assertEqual(tile.depth_bounds(), (0x123456, 0xFFFFFF))

    def test_coverage_selects_samples(self):
        registers = m.Registers()
        tile = m.Tile()
        word = m.pack_quad([0xFFFFFFFF] * 4, 0x0001, [0] * 16, 0, 0, 0, 0, 0)
        tile.apply_quad(word, registers)
        self.assertEqual(tile.color[0], [0xFFFFFFFF, 0, 0, 0])
        self.assertEqual(tile.color[1], [0, 0, 0, 0])

    def test_clear_command_and_end_of_tile(self):
        block = m.Block()
        block.write_register(m.CLEAR_COLOR, 0x01020304)
        block.write_register(m.CLEAR_DEPTH_STENCIL, 0x7F000010)
        block.write_register(m.CONTROL, 1)
        block.end_tile(0x1FF)
        self.assertEqual(len(block.bursts), 64)
        self.assertEqual(block.messages[0], m.tile_done_message(0x10, 0x10, 0x1FF, False))
        self.assertEqual(block.tile.stencil[100], [0x7F] * 4)

    def test_register_masks(self):
        registers = m.Registers()
        registers.write(m.RT_BASE, 0xFFFFFFFF)
        registers.write(m.RT_PITCH, 0xFFFFFFFF)
        registers.write(m.ID, 0)
        self.assertEqual(registers.read(m.RT_BASE), 0xFFFFFF00)
        self.assertEqual(registers.read(m.RT_PITCH), 0x00FFFF00)
        self.assertEqual(registers.read(m.ID), m.ID_VALUE)
        self.assertEqual(registers.read(m.STATE_BASE + 4), STATE_PASS_CB)


class Vectors(unittest.TestCase):
    def test_committed_vectors_match_the_generator(self):
        cases = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "cases")
        with tempfile.TemporaryDirectory() as folder:
            sys.argv = ["gen_vectors.py", "--out", folder]
            gen_vectors.main()
            for name in ("vectors_stim.hex", "vectors_axi.hex", "vectors_rast.hex"):
                with open(os.path.join(folder, name)) as fresh, open(os.path.join(cases, name)) as committed:
                    self.assertEqual(fresh.read(), committed.read(), name)


if __name__ == "__main__":
    unittest.main()
