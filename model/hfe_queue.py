# ============================================================================
# hfe_queue.py : cycle-level queueing model of the key loop
# ============================================================================

import argparse
import csv
import sys
from collections import deque
from multiprocessing import Pool
from pathlib import Path

import numpy as np

from model.hfe_ref import key_hash_array

LANES = 4
BANKS = 4
TAGS = 128
RESULT_FIFO_DEPTH = 8
BANK_PIPELINE = 6           # dequeue to result FIFO write
OUTPUT_STAGE_BEATS = 3
LANE_QUEUE_DEPTH = 12

DEPTHS = range(4, 17)
CYCLES = 300_000
SEED = 1
TARGET = 3.55

# res_ready rules
# "registered" counts four arrivals for every cycle in which res_ready is
# high, from the lane's registers alone. "pins" counts the results taken in
# the cycle, as the lane merge did before.
REGISTERED = "registered"
PINS = "pins"

# lane queue depth, res_ready limit and rule of each series: the registered
# rule at sixteen, twelve (built) and eight entries, the pin rule at eight
# entries with its limits of five and four, and four-entry lane queues
SERIES = (
    (16, 14, REGISTERED),
    (12, 10, REGISTERED),
    (8, 6, REGISTERED),
    (8, 5, PINS),
    (8, 4, PINS),
    (4, 1, PINS),
)


# ----------------------------------------------------------------------------
# Key streams
# ----------------------------------------------------------------------------

def uniform_banks(beats, seed):
    generator = np.random.default_rng(seed)
    keys = generator.integers(0, np.iinfo(np.uint64).max, size=(beats, LANES), dtype=np.uint64, endpoint=True)
    return (key_hash_array(keys) & np.uint64(3)).astype(np.int8).tolist()


def conflict_free_banks(beats, seed):
    # Every beat sends one key to each bank: real keys are sorted by their hashed bank and dealt out.
    generator = np.random.default_rng(seed)
    keys = generator.integers(0, np.iinfo(np.uint64).max, size=beats * 8, dtype=np.uint64, endpoint=True)
    banks = key_hash_array(keys) & np.uint64(3)
    by_bank = [keys[banks == bank][:beats] for bank in range(BANKS)]
    rows = []
    for beat in range(beats):
        lanes = generator.permutation(BANKS)
        beat_keys = np.array([by_bank[bank][beat] for bank in lanes], dtype=np.uint64)
        rows.append((key_hash_array(beat_keys) & np.uint64(3)).astype(np.int8).tolist())
    return rows


# ----------------------------------------------------------------------------
# Cycle loop
# ----------------------------------------------------------------------------

# Every step reads the registers as the previous edge left them and is placed
# ahead of the step that loads them again. Tick bubbles are left out because
# they take only slots that carry no beat and use no credit.
def simulate(depth, lane_depth, beat_banks, cycles, ready_limit=None, credit_delay=0, rule=REGISTERED):
    # credit_delay 0 is the built dispatcher: a bank's dequeue pulse counts in
    # the check of the cycle that sees it. With 1, the pulse is registered
    # first and counts one cycle later (a registered credit return).
    # The default limit is the largest with which the queue, less the
    # results held in the capture registers, never exceeds lane_depth.
    if ready_limit is None:
        ready_limit = lane_depth - 2

    # top pipeline
    input_slice = deque()
    cross = hash1 = hash2 = skid = None
    accepted = 0
    accept_cycle = []

    # dispatcher
    credits = [depth] * BANKS
    dequeue_pulse = [0] * BANKS
    held_pulse = [0] * BANKS
    request = [[] for _ in range(BANKS)]
    outstanding = 0

    # banks
    queues = [deque() for _ in range(BANKS)]
    in_flight = [0] * BANKS
    pipeline = [[None] * BANK_PIPELINE for _ in range(BANKS)]
    fifos = [deque() for _ in range(BANKS)]
    result_ready = True

    # result side
    lane_queues = [deque() for _ in range(LANES)]
    present = {}
    head = 0
    output_reads = deque()
    output_cycle = []

    dispatch_stalls = 0
    ready_low = 0
    total_beats = len(beat_banks)

    for cycle in range(cycles):
        slot = cycle % BANK_PIPELINE

        # output stage, always ready: a head read at n is valid at n + 2
        while output_reads and output_reads[0] + 2 < cycle:
            output_cycle.append(output_reads.popleft() + 2)
        read_head = present.get(head, 0) == LANES and len(output_reads) < OUTPUT_STAGE_BEATS

        # dispatch check on a held beat, else on the one in hash stage 2
        candidate = skid if skid is not None else hash2
        dispatched = False
        if candidate is not None:
            counts = [0] * BANKS
            for bank in beat_banks[candidate]:
                counts[bank] += 1
            seen = [0] * BANKS if credit_delay else dequeue_pulse
            if outstanding < TAGS and all(credits[b] + seen[b] >= counts[b] for b in range(BANKS)):
                dispatched = True
            else:
                dispatch_stalls += 1
        for bank in range(BANKS):
            credits[bank] += held_pulse[bank] if credit_delay else dequeue_pulse[bank]
        held_pulse = list(dequeue_pulse)
        new_request = [[] for _ in range(BANKS)]
        if dispatched:
            for lane, bank in enumerate(beat_banks[candidate]):
                credits[bank] -= 1
                new_request[bank].append((candidate, lane))
            outstanding += 1

        # banks
        arrivals = []
        for bank in range(BANKS):
            queue = queues[bank]
            stages = pipeline[bank]
            dequeued = 0
            if queue and in_flight[bank] < RESULT_FIFO_DEPTH:
                dequeued = 1
            left = 0
            fifo = fifos[bank]
            if fifo and result_ready:
                arrivals.append(fifo.popleft())
                left = 1
            finished = stages[slot]
            if finished is not None:
                fifo.append(finished)
            stages[slot] = queue.popleft() if dequeued else None
            in_flight[bank] += dequeued - left
            dequeue_pulse[bank] = dequeued
            for entry in request[bank]:
                queue.append(entry)
            assert len(queue) <= depth, "request queue overflow"
            assert len(fifo) <= RESULT_FIFO_DEPTH, "result FIFO overflow"
        request = new_request

        # lane queues into the reorder macros
        # A lane holds its queue and its captured results. After its macro
        # write, what is left is the queue as the RTL holds it after the edge.
        for lane in range(LANES):
            lane_queue = lane_queues[lane]
            if lane_queue:
                beat = lane_queue.popleft()
                present[beat] = present.get(beat, 0) + 1
            assert len(lane_queue) <= lane_depth, "lane queue overflow"
        if rule == REGISTERED:
            bound = BANKS if result_ready else 0
            result_ready = all(len(lane_queue) + bound <= ready_limit for lane_queue in lane_queues)
        for beat, lane in arrivals:
            lane_queues[lane].append(beat)
        if rule == PINS:
            result_ready = all(len(lane_queue) <= ready_limit for lane_queue in lane_queues)
        if not result_ready:
            ready_low += 1

        # reorder head read
        if read_head:
            del present[head]
            output_reads.append(cycle)
            head += 1
            outstanding -= 1

        # top pipeline
        # It moves whenever no beat is held, and a beat that cannot leave
        # hash stage 2 is held, so the stall reaches it one cycle late.
        advance = skid is None
        if skid is not None:
            if dispatched:
                skid = None
        elif hash2 is not None and not dispatched:
            skid = hash2
        ready = len(input_slice) < 2
        if advance:
            hash2 = hash1
            hash1 = cross
            cross = input_slice.popleft() if input_slice else None
        if ready and accepted < total_beats:
            input_slice.append(accepted)
            accept_cycle.append(cycle)
            accepted += 1

    return {
        "accepted": accepted,
        "accept_cycle": accept_cycle,
        "output_cycle": output_cycle,
        "dispatch_stalls": dispatch_stalls,
        "ready_low": ready_low,
    }


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def uniform_run(arguments):
    depth, lane_depth, ready_limit, rule, cycles, seed, *rest = arguments
    credit_delay = rest[0] if rest else 0
    beat_banks = uniform_banks(cycles, seed)
    result = simulate(depth, lane_depth, beat_banks, cycles, ready_limit, credit_delay, rule)
    keys = LANES * result["accepted"]
    return {
        "req_queue_depth": depth,
        "lane_queue_depth": lane_depth,
        "res_ready_limit": ready_limit,
        "res_ready_rule": rule,
        "cycles": cycles,
        "keys": keys,
        "keys_per_cycle": round(keys / cycles, 4),
        "dispatch_stall_fraction": round(result["dispatch_stalls"] / cycles, 4),
        "res_ready_low_fraction": round(result["ready_low"] / cycles, 4),
    }


def conflict_free_run(depth, cycles=2000, seed=SEED, credit_delay=0):
    beat_banks = conflict_free_banks(cycles, seed)
    result = simulate(depth, LANE_QUEUE_DEPTH, beat_banks, cycles, credit_delay=credit_delay)
    latencies = [out - accept for accept, out in zip(result["accept_cycle"], result["output_cycle"])]
    return LANES * result["accepted"] / cycles, min(latencies), max(latencies)


def main():
    parser = argparse.ArgumentParser(description="Harlanbrook-HFE queueing model")
    parser.add_argument("--cycles", type=int, default=CYCLES)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--csv", type=Path, help="write the table here")
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--credit-delay", type=int, choices=(0, 1), default=0,
                        help="1: the dispatcher registers the dequeue pulses before counting them")
    arguments = parser.parse_args()

    jobs = [(depth, lane_depth, ready_limit, rule, arguments.cycles, arguments.seed, arguments.credit_delay)
            for lane_depth, ready_limit, rule in SERIES for depth in DEPTHS]
    with Pool(min(arguments.processes, 4)) as pool:
        rows = pool.map(uniform_run, jobs)

    peak, latency_min, latency_max = conflict_free_run(min(DEPTHS), credit_delay=arguments.credit_delay)
    print(f"conflict-free stream: {peak:.3f} keys per cycle, latency {latency_min} to {latency_max} cycles")
    print(f"{'depth':>5} {'lane q':>6} {'limit':>5} {'rule':>10} {'keys/cycle':>10} {'stalls':>7} {'ready low':>9}")
    for row in rows:
        mark = " reaches 3.55" if row["keys_per_cycle"] >= TARGET else ""
        print(f"{row['req_queue_depth']:>5} {row['lane_queue_depth']:>6} {row['res_ready_limit']:>5} "
              f"{row['res_ready_rule']:>10} "
              f"{row['keys_per_cycle']:>10.3f} {row['dispatch_stall_fraction']:>7.3f} "
              f"{row['res_ready_low_fraction']:>9.3f}{mark}")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            delay = f", --credit-delay {arguments.credit_delay}" if arguments.credit_delay else ""
            stream.write(f"# generated by model/hfe_queue.py (seed {arguments.seed}, "
                         f"{arguments.cycles} cycles{delay}); do not edit\n")
            writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
