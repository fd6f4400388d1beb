"""Hand-worked checks of the reference model (runs under pytest or python3 -m unittest)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from vhm_ref import ray  # noqa: E402
from vhm_ref.map import ALLOCATE, DROP, HIT0, HIT1, Bank, Config, Map  # noqa: E402

ONE = 64


def update(key, offset=0, sign=0):
    return ray.Update(ray.KIND_UPDATE, sign, key, offset)


def voxels(samples, axis):
    return [((s.key >> (12 * axis)) & 0xFFF) * 4 + ((s.offset >> (2 * axis)) & 3) for _k, s in samples]


class HashTest(unittest.TestCase):

    def test_zero_key(self):
        self.assertEqual(ray.hash0(0), 0)
        self.assertEqual(ray.hash1(0), 1)

    def test_single_bits(self):
        # Bit 0 lands on bit 18 after the turn, bit 2 of the fifth nibble
        self.assertEqual(ray.hash0(1), 1)
        self.assertEqual(ray.hash1(1), 1 ^ 0b01001)
        # Bit 35 is alone in the last five-bit group and lands on bit 17 after the turn
        self.assertEqual(ray.hash0(1 << 35), 1)
        self.assertEqual(ray.hash1(1 << 35), 1 ^ 0b00101)

    def test_low_group(self):
        # Bits 18 to 22 after the turn fold to 1100 ^ 0111
        self.assertEqual(ray.hash0(0x1F), 0x1F)
        self.assertEqual(ray.hash1(0x1F), 0x1F ^ 0b10111)

    def test_buckets_differ(self):
        for key in range(0, 1 << 36, 0x2F_0F0F_0F1):
            self.assertNotEqual(ray.hash0(key), ray.hash1(key))

    def test_bank(self):
        self.assertEqual(ray.bank_of(ray.make_key(1, 2, 3)), 2)
        self.assertEqual(ray.bank_of(ray.make_key(4095, 1, 0)), 0)
        # Face neighbours never share a BANK
        for axis in range(3):
            step = [0, 0, 0]
            step[axis] = 1
            self.assertNotEqual(ray.bank_of(ray.make_key(7, 9, 11)), ray.bank_of(ray.make_key(7 + step[0], 9 + step[1], 11 + step[2])))


class RayTest(unittest.TestCase):

    def test_seed(self):
        # 2^24 / sqrt(25.5 * 1024) = 103824.6
        self.assertEqual(ray.SEED[9], 103824)
        self.assertEqual(len(ray.SEED), 48)

    def test_step_along_x(self):
        # 10 voxels: r2 = 640^2, leading one 18, q = 4, m = 25600, seed 9
        s, r2 = ray.step_vector((640, 0, 0), 8)
        self.assertEqual(r2, 409600)
        self.assertEqual(s, (-32763, 0, 0))
        s, _ = ray.step_vector((-640, 0, 0), 8)
        self.assertEqual(s, (32764, 0, 0))

    def test_point_along_x(self):
        origin = (100 * ONE, 50 * ONE, 20 * ONE)
        point = (110 * ONE, 50 * ONE, 20 * ONE)
        samples = ray.point_samples(point, origin)
        self.assertEqual(len(samples), 16)
        self.assertEqual(voxels(samples, 0), [110 - (k + 1) // 2 for k in range(16)])
        self.assertEqual(set(voxels(samples, 1)), {50})
        self.assertEqual(set(voxels(samples, 2)), {20})
        self.assertEqual([s.sign for _k, s in samples], [1] + [0] * 15)

    def test_negative_wraps(self):
        # Voxel -10 is 16374 in 14 bits: block 4093, offset 2
        samples = ray.point_samples((-10 * ONE, 0, 0), (0, 0, 0))
        first = samples[0][1]
        self.assertEqual(first.key, ray.make_key(4093, 0, 0))
        self.assertEqual(first.offset, 2)
        # S = +32764 falls just short of half a voxel, so sample 2 stays in voxel -10
        self.assertEqual(voxels(samples[1:4], 0), [16374, 16374, 16375])

    def test_zero_range(self):
        samples = ray.point_samples((5 * ONE, 6 * ONE, 7 * ONE), (5 * ONE, 6 * ONE, 7 * ONE))
        self.assertEqual(len(samples), 1)
        k, sample = samples[0]
        self.assertEqual((k, sample.sign), (0, 1))
        self.assertEqual(sample.key, ray.make_key(1, 1, 1))
        self.assertEqual(sample.offset, (3 << 4) | (2 << 2) | 1)

    def test_truncation(self):
        # 2.5 voxels with 0.5-voxel steps: samples 0 to 4 lie before the sensor, sample 5 on it
        samples = ray.point_samples((0, 0, 160), (0, 0, 0))
        self.assertEqual([k for k, _s in samples], [0, 1, 2, 3, 4])
        self.assertEqual(voxels(samples, 2), [2, 2, 1, 1, 0])

    def test_batch_matches(self):
        origin = (1000, -2000, 300)
        points = [(1000 + 37 * n, -2000 - 91 * n, 300 + (-1) ** n * 17 * n) for n in range(200)]
        points.append(origin)
        keys, offsets, emitted = ray.batch_samples(points, origin)
        for n, point in enumerate(points):
            samples = dict(ray.point_samples(point, origin))
            for k in range(16):
                self.assertEqual(bool(emitted[n, k]), k in samples)
                if k in samples:
                    self.assertEqual((keys[n, k], offsets[n, k]), (samples[k].key, samples[k].offset))

    def test_window_order(self):
        self.assertEqual(ray.WINDOW_ORDER[:8], [0, 32, 16, 48, 8, 40, 24, 56])
        self.assertEqual(ray.window_order(5), [0, 4, 2, 1, 3])
        self.assertEqual(ray.frame_order(66), ray.WINDOW_ORDER + [64, 65])

    def test_lanes_and_markers(self):
        beats = [ray.Beat(0, 0, 0),
                 ray.Beat(ray.pack_point(0, 0, 0), 1, 0),
                 ray.Beat(ray.pack_point(640, 0, 0), 0, 1)]
        streams = ray.lane_streams(beats, lanes=4)
        for lane, stream in enumerate(streams):
            self.assertEqual([bank for bank, _u in stream[:4]], [0, 1, 2, 3])
            self.assertTrue(all(u.kind == ray.KIND_FRAME for _b, u in stream[:4]))
            self.assertEqual(len(stream), 8)
        self.assertEqual([u.sign for _b, u in streams[0][4:]], [1, 0, 0, 0])

    def test_flush_markers(self):
        beats = [ray.Beat(ray.pack_point(0, 0, 0), 1, 0),
                 ray.Beat(ray.pack_point(0, 0, 640), 0, 0),
                 ray.Beat(None, 0, 0)]
        streams = ray.lane_streams(beats, lanes=3)
        for stream in streams:
            self.assertEqual([u.kind for _b, u in stream[-4:]], [ray.KIND_FLUSH] * 4)
            self.assertTrue(all(u.kind == ray.KIND_UPDATE for _b, u in stream[4:-4]))
        self.assertEqual([len(stream) for stream in streams], [4 + 6 + 4, 4 + 5 + 4, 4 + 5 + 4])

    def test_update_word(self):
        word = ray.pack_update(ray.Update(2, 1, 0xABCDEF012, 0x2A))
        self.assertEqual(word, (2 << 43) | (1 << 42) | (0xABCDEF012 << 6) | 0x2A)
        self.assertEqual(ray.unpack_update(word), ray.Update(2, 1, 0xABCDEF012, 0x2A))


def keys_in_bank(bank, count, start=0):
    keys = []
    n = start
    while len(keys) < count:
        key = ray.make_key(n % 4096, n // 4096, 0)
        if ray.bank_of(key) == bank:
            keys.append(key)
        n += 1
    return keys


class MapTest(unittest.TestCase):

    def test_allocate_then_hit(self):
        bank = Bank(0, 1)
        key = ray.make_key(4, 0, 0)
        self.assertEqual(bank.take(0, update(key, 5, 1)), ALLOCATE)
        self.assertEqual(bank.take(0, update(key, 5, 0)), HIT0)
        self.assertEqual(bank.contents()[key][5], 6 - 3)

    def test_saturation(self):
        bank = Bank(0, 1)
        key = ray.make_key(4, 0, 0)
        for _ in range(20):
            bank.take(0, update(key, 0, 1))
        for _ in range(80):
            bank.take(0, update(key, 1, 0))
        self.assertEqual(bank.contents()[key][:2], (100, -100))

    def test_second_bucket(self):
        # Five keys sharing both buckets: four fill bucket 0, the fifth lands in bucket 1
        pairs = {}
        for key in keys_in_bank(0, 20000):
            pairs.setdefault((ray.hash0(key), ray.hash1(key)), []).append(key)
        same = next(keys for keys in pairs.values() if len(keys) >= 9)
        bank = Bank(0, 1)
        for key in same[:8]:
            self.assertEqual(bank.take(0, update(key)), ALLOCATE)
        self.assertEqual(bank.take(0, update(same[4])), HIT1)
        self.assertEqual(bank.take(0, update(same[8])), DROP)
        self.assertEqual(bank.drops, 1)

    def test_lru_victim(self):
        keys = keys_in_bank(1, 65)
        bank = Bank(1, 1)
        for key in keys[:64]:
            bank.take(0, update(key, 0, 1))
        # A new frame, then touch the oldest block so that the second oldest is the tail
        bank.take(0, ray.Update(ray.KIND_FRAME, 0, 0, 0))
        bank.take(0, update(keys[0]))
        self.assertEqual(bank.take(0, update(keys[64])), ALLOCATE)
        self.assertEqual(len(bank.packets), 1)
        packet = bank.packets[0]
        self.assertEqual((packet.key, packet.bank, packet.stamp, packet.reason), (keys[1], 1, 0, 0))
        self.assertEqual(packet.data[0], 6)

    def test_frame_needs_every_lane(self):
        bank = Bank(2, 3)
        marker = ray.Update(ray.KIND_FRAME, 0, 0, 0)
        bank.take(0, marker)
        bank.take(0, marker)
        bank.take(1, marker)
        self.assertEqual(bank.frame, 0)
        bank.take(2, marker)
        self.assertEqual(bank.frame, 1)

    def test_idle_and_flush(self):
        bank = Bank(0, 1, Config(idle_frames=1))
        keys = keys_in_bank(0, 2)
        marker = ray.Update(ray.KIND_FRAME, 0, 0, 0)
        bank.take(0, update(keys[0]))
        bank.take(0, marker)
        bank.take(0, update(keys[1]))
        self.assertEqual(bank.packets, [])
        # Frame 2: the block last touched in frame 0 is more than one frame old
        bank.take(0, marker)
        self.assertEqual([(p.key, p.reason, p.stamp) for p in bank.packets], [(keys[0], 1, 0)])
        bank.take(0, ray.Update(ray.KIND_FLUSH, 0, 0, 0))
        self.assertEqual([(p.key, p.reason) for p in bank.packets[1:]], [(keys[1], 2)])
        self.assertEqual(bank.resident, 0)

    def test_packet_beats(self):
        keys = keys_in_bank(3, 1)
        flat = Map(1)
        flat.take(0, 3, update(keys[0], 17, 1))
        flat.take(0, 3, ray.Update(ray.KIND_FLUSH, 0, 0, 0))
        beats = flat.packets()[0].beats()
        self.assertEqual(beats[0], keys[0] | (3 << 36) | (2 << 47))
        self.assertEqual(beats[2], 6 << 8)
        self.assertEqual(beats[1] | beats[3] | beats[4], 0)


if __name__ == "__main__":
    unittest.main()
