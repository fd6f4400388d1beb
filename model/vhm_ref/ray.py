"""RAY: points to ordered per-lane voxel updates, bit-exact."""

import math
from collections import namedtuple

import numpy as np

COORD_W = 20
COORD_FRAC = 6
VOXEL_W = 14
BLOCK_W = 12
KEY_W = 3 * BLOCK_W
OFFSET_W = 6
SAMPLES = 16
BANKS = 4
WINDOW = 64

KIND_UPDATE = 0
KIND_FRAME = 1
KIND_FLUSH = 2

STEP_DEFAULT = 8

Update = namedtuple("Update", "kind sign key offset")
Beat = namedtuple("Beat", "tdata tuser tlast")


# Key hashing

def bank_of(key):
    return ((key & 3) + ((key >> BLOCK_W) & 3) + ((key >> (2 * BLOCK_W)) & 3)) & 3


def hash0(key):
    folded = 0
    for shift in range(0, 40, 5):
        folded ^= (key >> shift) & 0x1F
    return folded


def hash1(key):
    turned = ((key & 0x3FFFF) << 18) | (key >> 18)
    fold = 0
    for shift in range(0, KEY_W, 4):
        fold ^= (turned >> shift) & 0xF
    return hash0(key) ^ ((fold << 1) | 1)


def make_key(bx, by, bz):
    mask = (1 << BLOCK_W) - 1
    return ((bz & mask) << (2 * BLOCK_W)) | ((by & mask) << BLOCK_W) | (bx & mask)


def key_fields(key):
    mask = (1 << BLOCK_W) - 1
    return key & mask, (key >> BLOCK_W) & mask, (key >> (2 * BLOCK_W)) & mask


# Word packing

def pack_update(update):
    word = update.kind << (1 + KEY_W + OFFSET_W)
    word |= update.sign << (KEY_W + OFFSET_W)
    word |= update.key << OFFSET_W
    return word | update.offset


def unpack_update(word):
    return Update((word >> (1 + KEY_W + OFFSET_W)) & 3, (word >> (KEY_W + OFFSET_W)) & 1,
                  (word >> OFFSET_W) & ((1 << KEY_W) - 1), word & ((1 << OFFSET_W) - 1))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pack_point(x, y, z):
    """Coordinates are raw 14.6 integers."""
    mask = (1 << COORD_W) - 1
    return ((z & mask) << (2 * COORD_W)) | ((y & mask) << COORD_W) | (x & mask)


def unpack_point(tdata):
    return tuple(to_signed(tdata >> (COORD_W * axis), COORD_W) for axis in range(3))


# Reciprocal square root

SEED = [math.isqrt((1 << 48) // ((i + 16) * 1024 + 512)) for i in range(48)]


def step_vector(d, step):
    """Per-axis step S in 2^-16 voxel, and r2, for d = p - o in 2^-6 voxel."""
    r2 = d[0] * d[0] + d[1] * d[1] + d[2] * d[2]
    if r2 == 0:
        return (0, 0, 0), 0
    e = r2.bit_length() - 1
    q = 2 * ((e - 14) // 2)
    m = r2 >> q if q >= 0 else r2 << -q
    y0 = SEED[(m >> 10) - 16]
    b = (m * y0 * y0) >> 16
    y1 = (y0 * (3 * (1 << 32) - b)) >> 33
    shift = 12 + q // 2
    return tuple(-((axis * step * y1) >> shift) for axis in d), r2


def sample_emitted(k, step, r2):
    return k == 0 or 16 * (k * step) ** 2 < r2


def sample_update(point, s, k):
    """Update of sample k: point in 2^-6 voxel, s in 2^-16 voxel."""
    voxel = [(((p << 10) + k * sa) >> 16) & ((1 << VOXEL_W) - 1) for p, sa in zip(point, s)]
    key = make_key(voxel[0] >> 2, voxel[1] >> 2, voxel[2] >> 2)
    offset = ((voxel[2] & 3) << 4) | ((voxel[1] & 3) << 2) | (voxel[0] & 3)
    return Update(KIND_UPDATE, 1 if k == 0 else 0, key, offset)


def point_samples(point, origin, step=STEP_DEFAULT):
    """The emitted samples of one point as (k, update), in increasing k."""
    d = tuple(p - o for p, o in zip(point, origin))
    s, r2 = step_vector(d, step)
    return [(k, sample_update(point, s, k)) for k in range(SAMPLES) if sample_emitted(k, step, r2)]


# Vectorized form of the same arithmetic, for long workloads

SEED_ARRAY = np.array(SEED, dtype=np.int64)


def batch_samples(points, origin, step=STEP_DEFAULT):
    """points: (n, 3) raw 14.6 integers. Returns keys, offsets, emitted as (n, 16) arrays."""
    p = np.asarray(points, dtype=np.int64)
    d = p - np.asarray(origin, dtype=np.int64)
    r2 = (d * d).sum(axis=1)
    nonzero = r2 > 0
    r2_safe = np.where(nonzero, r2, 1)

    e = np.floor(np.log2(r2_safe.astype(np.float64))).astype(np.int64)
    e = np.where((np.int64(1) << (e + 1)) <= r2_safe, e + 1, e)
    e = np.where((np.int64(1) << e) > r2_safe, e - 1, e)
    q = 2 * np.floor_divide(e - 14, 2)
    m = np.where(q >= 0, r2_safe >> np.maximum(q, 0), r2_safe << np.maximum(-q, 0))
    y0 = SEED_ARRAY[(m >> 10) - 16]
    b = (m * (y0 * y0)) >> 16
    y1 = (y0 * ((np.int64(3) << 32) - b)) >> 33
    shift = (12 + q // 2)[:, None]
    s = -((d * step * y1[:, None]) >> shift)
    s = np.where(nonzero[:, None], s, 0)

    k = np.arange(SAMPLES, dtype=np.int64)
    position = (p[:, None, :] << 10) + k[None, :, None] * s[:, None, :]
    voxel = (position >> 16) & ((1 << VOXEL_W) - 1)
    block = voxel >> 2
    keys = (block[..., 2] << (2 * BLOCK_W)) | (block[..., 1] << BLOCK_W) | block[..., 0]
    offsets = ((voxel[..., 2] & 3) << 4) | ((voxel[..., 1] & 3) << 2) | (voxel[..., 0] & 3)
    emitted = (16 * (k * step) ** 2)[None, :] < r2[:, None]
    emitted[:, 0] = True
    return keys, offsets, emitted


def batch_banks(keys):
    return ((keys & 3) + ((keys >> BLOCK_W) & 3) + ((keys >> (2 * BLOCK_W)) & 3)) & 3


# Point order

def bit_reverse6(i):
    return int(f"{i:06b}"[::-1], 2)


WINDOW_ORDER = [bit_reverse6(i) for i in range(WINDOW)]


def window_order(n):
    return [j for j in WINDOW_ORDER if j < n]


def frame_order(n):
    """Processing order of the n points of one frame sent back to back, tlast on the last."""
    order = []
    for start in range(0, n, WINDOW):
        order.extend(start + j for j in window_order(min(WINDOW, n - start)))
    return order


def lane_samples(k_first, lanes):
    return range(k_first, SAMPLES, lanes)


# Beat stream to frames and windows

Window = namedtuple("Window", "origin points new_frame flush")


def windows(beats):
    """Split a beat stream into closed windows, in processing order.

    Points before the first origin are discarded, as after a clk reset. A flush beat (a
    Beat with tdata None) closes the open window and yields an empty window with flush set.
    A window never closes on the 64-cycle idle time-out here, because the model has no
    notion of beat timing.
    """
    origin = None
    points = []
    new_frame = False

    def close():
        nonlocal points, new_frame
        window = Window(origin, points, new_frame, False)
        points = []
        new_frame = False
        return window

    for beat in beats:
        if beat.tdata is None:
            if points or new_frame:
                yield close()
            yield Window(origin, [], False, True)
            continue
        if beat.tuser:
            if points or new_frame:
                yield close()
            origin = unpack_point(beat.tdata)
            new_frame = True
            continue
        if origin is None:
            continue
        points.append(unpack_point(beat.tdata))
        if len(points) == WINDOW or beat.tlast:
            yield close()
    if points or new_frame:
        yield close()


def lane_streams(beats, lanes=4, step=STEP_DEFAULT):
    """Per-lane lists of (bank, Update), in the order each lane sends them."""
    streams = [[] for _ in range(lanes)]
    for window in windows(beats):
        if window.new_frame:
            for lane in range(lanes):
                for bank in range(BANKS):
                    streams[lane].append((bank, Update(KIND_FRAME, 0, 0, 0)))
        if window.flush:
            for lane in range(lanes):
                for bank in range(BANKS):
                    streams[lane].append((bank, Update(KIND_FLUSH, 0, 0, 0)))
            continue
        for j in window_order(len(window.points)):
            samples = dict(point_samples(window.points[j], window.origin, step))
            for lane in range(lanes):
                for k in lane_samples(lane, lanes):
                    if k in samples:
                        update = samples[k]
                        streams[lane].append((bank_of(update.key), update))
    return streams
