import unittest

import sce_model as model


def blank_weights():
    taps = [[[0] * 8 for _ in range(8)] for _ in range(27)]
    return model.Weights(taps, [0] * 8, [1] * 8, [0] * 8)


def voxels_in_parents(sizes, origin=(8, 8, 8)):
    """Voxels filling the first octants of consecutive parents along x."""
    voxels = []
    for index, size in enumerate(sizes):
        base = model.morton(origin[0] + 2 * index, origin[1], origin[2])
        for octant in range(size):
            voxels.append(model.Voxel(base | octant, [index + 1] * 8))
    return voxels


class Keys(unittest.TestCase):

    def test_morton(self):
        self.assertEqual(model.morton(1, 0, 0), 1)
        self.assertEqual(model.morton(0, 1, 0), 2)
        self.assertEqual(model.morton(0, 0, 1), 4)
        self.assertEqual(model.morton(3, 5, 7), 431)
        self.assertEqual(model.coordinates(431), (3, 5, 7))
        self.assertEqual(model.morton(1023, 1023, 1023), (1 << 30) - 1)

    def test_taps(self):
        self.assertEqual(model.tap_of(0, 0, 0), 13)
        self.assertEqual(model.tap_offsets(0), (-1, -1, -1))
        self.assertEqual(model.tap_offsets(14), (1, 0, 0))

    def test_corner_neighbors(self):
        present = [t for t in range(27) if model.neighbor_key(0, t) is not None]
        self.assertEqual(len(present), 8)
        top = model.morton(1023, 1023, 1023)
        self.assertIsNone(model.neighbor_key(top, 26))
        self.assertEqual(model.neighbor_key(top, 0), model.morton(1022, 1022, 1022))


class Requantization(unittest.TestCase):

    def test_rounding(self):
        self.assertEqual(model.requantize(100, 0, 3, 2), 75)
        self.assertEqual(model.requantize(5, 0, 1, 1), 3)
        self.assertEqual(model.requantize(6, 0, 1, 2), 2)
        self.assertEqual(model.requantize(-6, 0, 1, 2), 0)

    def test_clamp_and_wrap(self):
        self.assertEqual(model.requantize(1000, 0, 1, 0), 127)
        self.assertEqual(model.requantize(2**31 - 1, 1, 1, 0), 0)
        self.assertEqual(model.requantize(-(2**31), -1, 1, 0), 127)


class Convolution(unittest.TestCase):

    def test_two_voxels_one_parent(self):
        weights = blank_weights()
        for channel in range(8):
            weights.taps[13][channel][channel] = 1
        weights.taps[14][0][0] = 2
        first = model.Voxel(model.morton(2, 2, 2), [10, -3, 0, 0, 0, 0, 0, 0])
        second = model.Voxel(model.morton(3, 2, 2), [5, 7, 0, 0, 0, 0, 0, 0])
        result = model.run_tile(model.Tile([first, second]), weights, 5)
        self.assertEqual(result.outputs[first.key], [20, 0, 0, 0, 0, 0, 0, 0])
        self.assertEqual(result.outputs[second.key], [5, 7, 0, 0, 0, 0, 0, 0])
        self.assertEqual(result.beats, [
            (1 << 94) | (56 << 64) | 0x0714,
            (2 << 94) | (5 << 32) | 1])

    def test_halo_voxel_feeds_but_gives_no_output(self):
        weights = blank_weights()
        weights.taps[12][0][0] = 1
        halo = model.Voxel(model.morton(1, 2, 2), [9] * 8, halo=True)
        center = model.Voxel(model.morton(2, 2, 2), [0] * 8)
        result = model.run_tile(model.Tile([halo, center]), weights, 0)
        self.assertEqual(result.beats[0] & 0xFF, 9)
        self.assertEqual(len(result.beats), 2)
        lonely = model.run_tile(model.Tile([halo]), weights, 1)
        self.assertEqual(lonely.beats, [(2 << 94) | (1 << 32)])


class Loading(unittest.TestCase):

    def test_twenty_voxels_in_three_parents(self):
        tile = model.Tile(voxels_in_parents([8, 8, 4]))
        split = model.split_tile([v.key for v in tile.voxels])
        self.assertEqual([len(lane) for lane in split.lanes], [8, 8, 4, 0])
        self.assertEqual(split.split_keys[2], model.ABOVE)
        self.assertFalse(split.overflow)

    def test_overflow(self):
        self.assertTrue(model.split_tile([], 1025).overflow)
        tile = voxels_in_parents([1] + [8] * 127 + [7], origin=(0, 0, 0))
        self.assertEqual(len(tile), 1024)
        split = model.split_tile([v.key for v in tile])
        self.assertTrue(split.overflow)

    def test_remote_single_probe_hit(self):
        tile = model.Tile(voxels_in_parents([8, 8, 4]))
        result = model.run_tile(tile, blank_weights(), 0, with_answers=True)
        answer = result.answers[(0, 1)][model.tap_of(1, 0, 0)]
        self.assertEqual((answer.owner, answer.entry, answer.hit, answer.address), (1, 0, True, 0))
        self.assertEqual((answer.window, answer.probes), ((0, 0), 1))
        self.assertTrue(answer.remote)


if __name__ == "__main__":
    unittest.main()
