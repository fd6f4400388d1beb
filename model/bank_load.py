#!/usr/bin/env python3
"""Cycle-level load model of RAY's lanes, the crossbar and the four BANKs."""

import argparse
import os
import sys
from collections import deque
from concurrent.futures import ProcessPoolExecutor

# One BLAS thread a process, so that --jobs is the whole thread count
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from vhm_ref import ray, workload  # noqa: E402
from vhm_ref.map import ALLOCATE, DROP, HIT0, HIT1, MARKER, Map  # noqa: E402

BANKS = ray.BANKS
FRAME_MARKER = ray.Update(ray.KIND_FRAME, 0, 0, 0)

# Latencies in cycles
LANE_TO_ARBITER = 2
ARBITER_TO_PORT = 2
CREDIT_RETURN = 2
BLK_PACKET_CYCLES = 5


def frame_samples(index, seed):
    """Keys and banks of one frame's samples in processing order, bank -1 where not emitted."""
    origin, points = workload.frame(index, seed)
    order = np.array(ray.frame_order(len(points)), dtype=np.int64)
    keys, _offsets, emitted = ray.batch_samples(points[order], origin)
    banks = np.where(emitted, ray.batch_banks(keys), -1)
    return keys, banks


def work_items(frames, start, seed, lanes):
    """Per point, the list of (bank, key) that each lane steps through, with markers first."""
    for index in range(start, start + frames):
        keys, banks = frame_samples(index, seed)
        yield [[(bank, None) for bank in range(BANKS)] for _ in range(lanes)]
        key_rows = keys.tolist()
        bank_rows = banks.tolist()
        for key_row, bank_row in zip(key_rows, bank_rows):
            yield [[(bank_row[k], key_row[k]) for k in range(lane, ray.SAMPLES, lanes)]
                   for lane in range(lanes)]


def window_shares(frames, start, seed, sizes=(4, 16, 64)):
    """Mean and 99th percentile of the busiest BANK's share of updates per window of points."""
    banks = np.concatenate([frame_samples(index, seed)[1] for index in range(start, start + frames)])
    counts = np.stack([(banks == bank).sum(axis=1) for bank in range(BANKS)], axis=1)
    result = {}
    for size in sizes:
        whole = len(counts) // size * size
        grouped = counts[:whole].reshape(-1, size, BANKS).sum(axis=1)
        share = grouped.max(axis=1) / grouped.sum(axis=1)
        result[size] = (float(share.mean()), float(np.percentile(share, 99)))
    return result, len(banks), int((banks >= 0).sum())


def simulate(lanes, alloc_cycles, frames, start=0, seed=1, queue_depth=4, bank_credits=8,
             evict_slots=2, lane_buffer=2):
    period = -(-ray.SAMPLES // lanes)
    items = work_items(frames, start, seed, lanes)
    reference = Map(lanes)

    # RAY lanes
    lane_points = [deque() for _ in range(lanes)]
    lane_current = [None] * lanes
    lane_position = [0] * lanes
    lane_credit = [[queue_depth] * BANKS for _ in range(lanes)]
    next_issue = 0
    items_done = False

    # Crossbar
    queues = [[deque() for _ in range(BANKS)] for _ in range(lanes)]
    lane_returns = deque()
    bank_credit = [bank_credits] * BANKS
    bank_returns = deque()
    pointer = [0] * BANKS

    # BANKs and the eviction stream
    fifo = [deque() for _ in range(BANKS)]
    busy_until = [0] * BANKS
    waiting = [False] * BANKS
    evict_used = [0] * BANKS
    evict_ready = [deque() for _ in range(BANKS)]
    evict_frees = deque()
    blk_free_at = 0
    blk_pointer = 0
    packets = 0

    # Statistics
    committed = 0
    commit_marks = []
    outcome_counts = {HIT0: 0, HIT1: 0, ALLOCATE: 0, DROP: 0, MARKER: 0}
    victims = 0
    queue_max = 0
    fifo_max = 0
    evict_max = 0
    credit_stalls = 0
    lane_busy = 0
    evict_waits = 0

    now = 0
    while True:
        # Credit returns and freed eviction slots
        while lane_returns and lane_returns[0][0] <= now:
            _time, lane, bank = lane_returns.popleft()
            lane_credit[lane][bank] += 1
        while bank_returns and bank_returns[0][0] <= now:
            bank_credit[bank_returns.popleft()[1]] += 1
        while evict_frees and evict_frees[0][0] <= now:
            evict_used[evict_frees.popleft()[1]] -= 1

        # Eviction merge onto blk_
        if now >= blk_free_at:
            for offset in range(BANKS):
                bank = (blk_pointer + offset) % BANKS
                if evict_ready[bank] and evict_ready[bank][0] <= now:
                    evict_ready[bank].popleft()
                    evict_frees.append((now + BLK_PACKET_CYCLES, bank))
                    blk_free_at = now + BLK_PACKET_CYCLES
                    blk_pointer = (bank + 1) % BANKS
                    packets += 1
                    break

        # BANKs
        for bank in range(BANKS):
            if waiting[bank]:
                evict_waits += 1
                if evict_used[bank] < evict_slots:
                    waiting[bank] = False
                    evict_used[bank] += 1
                    busy_until[bank] = now + alloc_cycles
                    evict_ready[bank].append(now + alloc_cycles)
                continue
            if now < busy_until[bank] or not fifo[bank] or fifo[bank][0][0] > now:
                continue
            _arrival, lane, key = fifo[bank].popleft()
            bank_returns.append((now + CREDIT_RETURN, bank))
            if key is None:
                outcome = reference.take(lane, bank, FRAME_MARKER)
            else:
                outcome = reference.take(lane, bank, ray.Update(ray.KIND_UPDATE, 0, key, 0))
            outcome_counts[outcome] += 1
            if outcome == HIT0 or outcome == MARKER:
                busy_until[bank] = now + 1
            elif outcome == HIT1 or outcome == DROP:
                busy_until[bank] = now + 2
            elif reference.banks[bank].victim is None:
                busy_until[bank] = now + 2 + alloc_cycles
            else:
                victims += 1
                if evict_used[bank] < evict_slots:
                    evict_used[bank] += 1
                    busy_until[bank] = now + 2 + alloc_cycles
                    evict_ready[bank].append(now + 2 + alloc_cycles)
                else:
                    waiting[bank] = True
            if outcome != MARKER and outcome != DROP:
                committed += 1
                if committed % 1024 == 0:
                    commit_marks.append(now)

        # Arbiters, one update per BANK per cycle
        for bank in range(BANKS):
            if bank_credit[bank] == 0:
                continue
            for offset in range(lanes):
                lane = (pointer[bank] + offset) % lanes
                queue = queues[lane][bank]
                if queue and queue[0][0] <= now:
                    _ready, key = queue.popleft()
                    fifo[bank].append((now + ARBITER_TO_PORT, lane, key))
                    bank_credit[bank] -= 1
                    lane_returns.append((now + CREDIT_RETURN, lane, bank))
                    pointer[bank] = (lane + 1) % lanes
                    break

        # Lanes, one sample per cycle
        for lane in range(lanes):
            current = lane_current[lane]
            if current is None:
                if not lane_points[lane]:
                    continue
                current = lane_current[lane] = lane_points[lane].popleft()
                lane_position[lane] = 0
            lane_busy += 1
            bank, key = current[lane_position[lane]]
            if bank >= 0:
                if lane_credit[lane][bank] == 0:
                    credit_stalls += 1
                    continue
                lane_credit[lane][bank] -= 1
                queue = queues[lane][bank]
                queue.append((now + LANE_TO_ARBITER, key))
                if len(queue) > queue_max:
                    queue_max = len(queue)
            lane_position[lane] += 1
            if lane_position[lane] == len(current):
                lane_current[lane] = None

        # Geometry, one point per period into every lane's buffer
        if not items_done and now >= next_issue and all(len(points) < lane_buffer for points in lane_points):
            item = next(items, None)
            if item is None:
                items_done = True
            else:
                for lane in range(lanes):
                    lane_points[lane].append(item[lane])
                next_issue = now + period

        for bank in range(BANKS):
            if evict_used[bank] > evict_max:
                evict_max = evict_used[bank]
            depth = 0
            for entry in fifo[bank]:
                if entry[0] <= now:
                    depth += 1
            if depth > fifo_max:
                fifo_max = depth

        now += 1
        if items_done and not any(lane_points) and all(current is None for current in lane_current):
            if not any(fifo) and not any(q for row in queues for q in row) \
                    and all(now >= until for until in busy_until) and not any(waiting):
                break

    # Steady window: from 5% to 95% of the committed updates
    first = commit_marks[len(commit_marks) // 20]
    last = commit_marks[len(commit_marks) * 19 // 20]
    steady_updates = (len(commit_marks) * 19 // 20 - len(commit_marks) // 20) * 1024
    updates = outcome_counts[HIT0] + outcome_counts[HIT1] + outcome_counts[ALLOCATE] + outcome_counts[DROP]
    return {
        "lanes": lanes,
        "alloc": alloc_cycles,
        "queue": queue_depth,
        "credits": bank_credits,
        "cycles": now,
        "updates": updates,
        "per_lane": steady_updates / (last - first) / lanes,
        "peak_per_lane": ray.SAMPLES / (period * lanes),
        "alloc_rate": outcome_counts[ALLOCATE] / updates,
        "hit0": outcome_counts[HIT0] / updates,
        "hit1": outcome_counts[HIT1] / updates,
        "drop": outcome_counts[DROP] / updates,
        "victims": victims,
        "packets": packets,
        "queue_max": queue_max,
        "fifo_max": fifo_max,
        "evict_max": evict_max,
        "credit_stall": credit_stalls / max(lane_busy, 1),
        "evict_wait": evict_waits / now / BANKS,
    }


HEADER = ("lanes", "A", "q", "cr", "per lane", "peak", "alloc/upd", "hit0", "hit1", "drop",
          "queue max", "fifo max", "evict max", "credit stall", "evict wait")


def row(result):
    return (f"{result['lanes']:5d} {result['alloc']:3d} {result['queue']:2d} {result['credits']:3d} "
            f"{result['per_lane']:8.3f} {result['peak_per_lane']:5.3f} {result['alloc_rate']:9.4f} "
            f"{result['hit0']:6.3f} {result['hit1']:6.3f} {result['drop']:7.5f} "
            f"{result['queue_max']:9d} {result['fifo_max']:8d} {result['evict_max']:9d} "
            f"{result['credit_stall']:12.3f} {result['evict_wait']:10.4f}")


def run_case(arguments):
    return simulate(**arguments)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--start", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, nargs="+", default=[3, 4, 5])
    parser.add_argument("--alloc", type=int, nargs="+", default=[12, 16, 20])
    parser.add_argument("--queue", type=int, default=4)
    parser.add_argument("--credits", type=int, default=8)
    parser.add_argument("--lane-buffer", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    options = parser.parse_args()

    shares, points, updates = window_shares(options.frames, options.start, options.seed)
    print(f"frames {options.start}..{options.start + options.frames - 1}: {points} points, {updates} updates")
    for size, (mean, p99) in shares.items():
        print(f"busiest BANK share over {size:2d} points: mean {mean:.3f}, 99th percentile {p99:.3f}")

    cases = [dict(lanes=lanes, alloc_cycles=alloc, frames=options.frames, start=options.start,
                  seed=options.seed, queue_depth=options.queue, bank_credits=options.credits,
                  lane_buffer=options.lane_buffer)
             for lanes in options.lanes for alloc in options.alloc]
    print(" ".join(HEADER))
    with ProcessPoolExecutor(max_workers=options.jobs) as pool:
        for result in pool.map(run_case, cases):
            print(row(result), flush=True)


if __name__ == "__main__":
    main()
