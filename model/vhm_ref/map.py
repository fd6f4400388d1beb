"""The map at transaction level: four BANKs of hashed, LRU-managed voxel blocks."""

from collections import OrderedDict, deque, namedtuple
from dataclasses import dataclass

from .ray import BANKS, KIND_FLUSH, KIND_FRAME, KIND_UPDATE, hash0, hash1

BUCKETS = 32
WAYS = 4
POOL_BLOCKS = 64
BLOCK_VOXELS = 64
STAMP_MOD = 512
AGE_MAX = 7

REASON_ALLOCATE = 0
REASON_IDLE = 1
REASON_FLUSH = 2

HIT0 = "hit0"
HIT1 = "hit1"
ALLOCATE = "allocate"
DROP = "drop"
MARKER = "marker"


@dataclass
class Config:
    hit_delta: int = 6
    miss_delta: int = -3
    clamp_max: int = 100
    clamp_min: int = -100
    idle_frames: int = 0
    age_frames: int = 4


class Packet(namedtuple("Packet", "key bank stamp reason age data")):
    __slots__ = ()

    def beats(self):
        header = self.key | (self.bank << 36) | (self.stamp << 38) | (self.reason << 47)
        header |= self.age << 49
        result = [header]
        for j in range(4):
            beat = 0
            for i in range(16):
                beat |= (self.data[16 * j + i] & 0xFF) << (8 * i)
            result.append(beat)
        return result


class Entry:
    __slots__ = ("key", "block", "age")

    def __init__(self, key, block):
        self.key = key
        self.block = block
        self.age = 0


class Bank:
    """One BANK as seen at its ports: updates and markers in, packets out.

    Idle evictions run as soon as the frame advances. The hardware runs them when its LRU
    engine is free, so a tail block touched early in the new frame may stay resident there.
    """

    def __init__(self, bank_id, lanes, config=None):
        self.bank_id = bank_id
        self.lanes = lanes
        self.config = config or Config()
        self.buckets = [[None] * WAYS for _ in range(BUCKETS)]
        self.pool = [[0] * BLOCK_VOXELS for _ in range(POOL_BLOCKS)]
        self.back = [None] * POOL_BLOCKS
        self.stamp = [0] * POOL_BLOCKS
        self.touched = [False] * POOL_BLOCKS
        self.free = deque(range(POOL_BLOCKS))
        self.lru = OrderedDict()
        self.frame = 0
        self.age_count = 0
        self.frame_markers = [0] * lanes
        self.flush_markers = [0] * lanes
        self.packets = []
        self.drops = 0
        self.allocations = 0
        self.flushes_done = 0
        self.outcomes = {HIT0: 0, HIT1: 0, ALLOCATE: 0, DROP: 0, MARKER: 0}
        self.victim = None

    @property
    def resident(self):
        return len(self.lru)

    @property
    def evictions(self):
        return len(self.packets)

    # Probe and allocate

    def lookup(self, key):
        for index, bucket in enumerate((hash0(key), hash1(key))):
            for entry in self.buckets[bucket]:
                if entry is not None and entry.key == key:
                    return entry, index
        return None, None

    def free_slot(self, key):
        for bucket in (hash0(key), hash1(key)):
            for way in range(WAYS):
                if self.buckets[bucket][way] is None:
                    return bucket, way
        return None

    def evict(self, block, reason):
        bucket, way = self.back[block]
        entry = self.buckets[bucket][way]
        self.packets.append(Packet(entry.key, self.bank_id, self.stamp[block], reason, entry.age,
                                   tuple(self.pool[block])))
        self.buckets[bucket][way] = None
        self.back[block] = None
        del self.lru[block]
        self.touched[block] = False
        self.free.append(block)

    def allocate(self, key):
        slot = self.free_slot(key)
        if slot is None:
            return None
        self.victim = None
        if not self.free:
            self.victim = next(iter(self.lru))
            self.evict(self.victim, REASON_ALLOCATE)
        block = self.free.popleft()
        bucket, way = slot
        entry = Entry(key, block)
        self.buckets[bucket][way] = entry
        self.back[block] = (bucket, way)
        self.pool[block] = [0] * BLOCK_VOXELS
        self.lru[block] = None
        self.stamp[block] = self.frame
        self.touched[block] = True
        self.allocations += 1
        return entry

    def touch(self, entry):
        if not self.touched[entry.block]:
            self.touched[entry.block] = True
            entry.age = 0
            self.lru.move_to_end(entry.block)
            self.stamp[entry.block] = self.frame

    # Frames and flush

    def advance_frame(self):
        self.frame = (self.frame + 1) % STAMP_MOD
        self.touched = [False] * POOL_BLOCKS
        if self.config.age_frames > 0:
            self.age_count += 1
            if self.age_count >= self.config.age_frames:
                self.age_count = 0
                for bucket in self.buckets:
                    for entry in bucket:
                        if entry is not None:
                            entry.age = min(entry.age + 1, AGE_MAX)
        self.evict_idle()

    def evict_idle(self):
        limit = self.config.idle_frames
        if limit == 0:
            return
        while self.lru:
            tail = next(iter(self.lru))
            if (self.frame - self.stamp[tail]) % STAMP_MOD <= limit:
                break
            self.evict(tail, REASON_IDLE)

    def flush(self):
        while self.lru:
            self.evict(next(iter(self.lru)), REASON_FLUSH)
        self.flushes_done += 1

    def take_marker(self, counters, lane):
        counters[lane] += 1
        if min(counters) == 0:
            return False
        for index in range(self.lanes):
            counters[index] -= 1
        return True

    # Input port

    def take(self, lane, update):
        """Apply one update or marker from a lane and return its outcome."""
        if update.kind == KIND_FRAME:
            if self.take_marker(self.frame_markers, lane):
                self.advance_frame()
            outcome = MARKER
        elif update.kind == KIND_FLUSH:
            if self.take_marker(self.flush_markers, lane):
                self.flush()
            outcome = MARKER
        else:
            entry, bucket = self.lookup(update.key)
            if entry is not None:
                outcome = HIT0 if bucket == 0 else HIT1
            else:
                entry = self.allocate(update.key)
                outcome = ALLOCATE
            if entry is None:
                self.drops += 1
                outcome = DROP
            else:
                self.touch(entry)
                self.write(entry.block, update)
        self.outcomes[outcome] += 1
        return outcome

    def write(self, block, update):
        config = self.config
        delta = config.hit_delta if update.sign else config.miss_delta
        value = self.pool[block][update.offset] + delta
        self.pool[block][update.offset] = max(config.clamp_min, min(config.clamp_max, value))

    def contents(self):
        """Resident blocks as {key: voxel tuple}."""
        result = {}
        for bucket in self.buckets:
            for entry in bucket:
                if entry is not None:
                    result[entry.key] = tuple(self.pool[entry.block])
        return result


class Map:
    """The four BANKs behind the crossbar."""

    def __init__(self, lanes, config=None):
        self.lanes = lanes
        self.banks = [Bank(bank, lanes, config) for bank in range(BANKS)]

    def take(self, lane, bank, update):
        return self.banks[bank].take(lane, update)

    def run(self, streams):
        """Feed per-lane streams of (bank, update), one item per lane in turn.

        Any interleave of the lanes is a legal order, and this is one of them.
        """
        positions = [0] * len(streams)
        remaining = sum(len(stream) for stream in streams)
        while remaining:
            for lane, stream in enumerate(streams):
                if positions[lane] < len(stream):
                    bank, update = stream[positions[lane]]
                    self.take(lane, bank, update)
                    positions[lane] += 1
                    remaining -= 1

    def packets(self):
        return [packet for bank in self.banks for packet in bank.packets]


def delta_sums(streams):
    """Per-voxel hit and free counts of the updates: {(key, offset): [hits, frees]}."""
    counts = {}
    for stream in streams:
        for _bank, update in stream:
            if update.kind != KIND_UPDATE:
                continue
            count = counts.setdefault((update.key, update.offset), [0, 0])
            count[0 if update.sign else 1] += 1
    return counts
