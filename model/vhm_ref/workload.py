"""Synthetic handheld scan of a furnished room by a time-of-flight depth camera."""

import math

import numpy as np

from .ray import COORD_FRAC, Beat, pack_point

# Camera
WIDTH = 224
HEIGHT = 172
FOV_H_DEG = 60.0
FRAME_RATE = 30.0
RANGE_MIN = 0.10
RANGE_MAX = 4.50
NOISE_FIXED = 0.002
NOISE_RELATIVE = 0.005
INVALID_FRACTION = 0.02

# Map
VOXEL = 0.02

# Room, metres, world x east, y north, z up, the floor's south-west corner at zero
ROOM = ((0.0, 0.0, 0.0), (5.0, 4.0, 2.6))
FURNITURE = (
    ((0.6, 0.4, 0.0), (1.8, 1.2, 0.75)),    # table
    ((0.0, 2.9, 0.0), (0.5, 3.9, 1.9)),     # shelf
    ((3.6, 0.0, 0.0), (5.0, 0.9, 0.45)),    # bed
    ((4.4, 3.2, 0.0), (5.0, 4.0, 1.0)),     # cabinet
)

# Hand motion: a loop at walking pace around the room's middle, a steady pan with a sway,
# and tremor
PATH_CENTRE = (2.5, 2.0, 1.40)
PATH_RADIUS = 0.40
PATH_SPEED = 0.50
PAN_RATE_DEG = 45.0
SWAY_DEG = 15.0
SWAY_PERIOD = 2.0
PITCH_DEG = -12.0
PITCH_SWING_DEG = 6.0
PITCH_PERIOD = 3.1
ROLL_SWING_DEG = 3.0
ROLL_PERIOD = 2.3
TREMOR = 0.005
TREMOR_HZ = (3.7, 4.3, 5.1)


def pose(frame):
    """Camera position (m) and rotation, camera axes x right, y down, z forward."""
    t = frame / FRAME_RATE
    angle = PATH_SPEED / PATH_RADIUS * t
    position = np.array([
        PATH_CENTRE[0] + PATH_RADIUS * math.cos(angle) + TREMOR * math.sin(2 * math.pi * TREMOR_HZ[0] * t),
        PATH_CENTRE[1] + PATH_RADIUS * math.sin(angle) + TREMOR * math.sin(2 * math.pi * TREMOR_HZ[1] * t),
        PATH_CENTRE[2] + TREMOR * math.sin(2 * math.pi * TREMOR_HZ[2] * t),
    ])
    yaw = math.radians(PAN_RATE_DEG * t + SWAY_DEG * math.sin(2 * math.pi * t / SWAY_PERIOD))
    pitch = math.radians(PITCH_DEG + PITCH_SWING_DEG * math.sin(2 * math.pi * t / PITCH_PERIOD))
    roll = math.radians(ROLL_SWING_DEG * math.sin(2 * math.pi * t / ROLL_PERIOD))

    forward = np.array([math.cos(pitch) * math.cos(yaw), math.cos(pitch) * math.sin(yaw), math.sin(pitch)])
    right = np.array([math.sin(yaw), -math.cos(yaw), 0.0])
    up = np.cross(right, forward)
    down = -(math.cos(roll) * up - math.sin(roll) * right)
    right = math.cos(roll) * right + math.sin(roll) * up
    return position, np.stack([right, down, forward], axis=1)


def pixel_rays():
    """Unit rays of every pixel in camera axes, in raster order (row by row from the top)."""
    focal = (WIDTH / 2) / math.tan(math.radians(FOV_H_DEG / 2))
    u, v = np.meshgrid(np.arange(WIDTH) + 0.5 - WIDTH / 2, np.arange(HEIGHT) + 0.5 - HEIGHT / 2)
    rays = np.stack([u.ravel(), v.ravel(), np.full(u.size, focal)], axis=1)
    return rays / np.linalg.norm(rays, axis=1, keepdims=True)


def slab(origin, directions, low, high):
    with np.errstate(divide="ignore", invalid="ignore"):
        t1 = (np.asarray(low) - origin) / directions
        t2 = (np.asarray(high) - origin) / directions
    return np.fmin(t1, t2), np.fmax(t1, t2)


def cast(origin, directions):
    """Distance to the first surface along each ray, from inside the room."""
    _near, far = slab(origin, directions, *ROOM)
    distance = np.nanmin(far, axis=1)
    for low, high in FURNITURE:
        near, far = slab(origin, directions, low, high)
        enter = np.nanmax(near, axis=1)
        leave = np.nanmin(far, axis=1)
        hit = (enter <= leave) & (enter > 0)
        distance = np.where(hit & (enter < distance), enter, distance)
    return distance


def to_raw(metres):
    return np.round(np.asarray(metres) / VOXEL * (1 << COORD_FRAC)).astype(np.int64)


def frame(index, seed=1):
    """Sensor origin and the valid points of one frame, raw 14.6 voxel units, raster order."""
    rng = np.random.default_rng([seed, index])
    position, rotation = pose(index)
    directions = pixel_rays() @ rotation.T
    distance = cast(position, directions)
    distance = distance + rng.normal(size=distance.shape) * (NOISE_FIXED + NOISE_RELATIVE * distance)
    valid = (distance > RANGE_MIN) & (distance < RANGE_MAX)
    valid &= rng.random(distance.shape) >= INVALID_FRACTION
    points = position + directions[valid] * distance[valid, None]
    return to_raw(position), to_raw(points)


def frames(count, start=0, seed=1):
    for index in range(start, start + count):
        yield frame(index, seed)


def beats(frame_list):
    """Origin beat, then the points with tlast on the last, for every frame."""
    for origin, points in frame_list:
        yield Beat(pack_point(*(int(c) for c in origin)), 1, 0)
        for n, point in enumerate(points):
            yield Beat(pack_point(*(int(c) for c in point)), 0, 1 if n == len(points) - 1 else 0)
