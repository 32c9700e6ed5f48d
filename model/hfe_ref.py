# ============================================================================
# hfe_ref.py : bit-exact reference model of the key results
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

MASK16 = (1 << 16) - 1
MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

LANES = 4
BANKS = 4
ROWS = 4
WORDS = 128
COUNTERS = 7
SLOTS = 4
FEATURES = 16

HASH_C0 = 0x9E3779B97F4A7C15
HASH_C1 = 0xC2B2AE3D27D4EB4F
ROW_MULTIPLIER = 0x9E37

COUNT_MAX = 255
DECAY_CLEAR = 8
AGE_LIMIT = 32768
AGE_NEVER = 0xFFFF

EPOCH_SHIFT_MIN = 7
EPOCH_SHIFT_MAX = 16


# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

def rotl64(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def key_hash(key):
    t1 = key ^ HASH_C0
    t2 = (t1 + rotl64(t1, 25)) & MASK64
    t3 = t2 ^ (t2 >> 31)
    t4 = ((t3 ^ HASH_C1) + rotl64(t3, 47)) & MASK64
    return t4 ^ (t4 >> 29) ^ ((t4 << 11) & MASK64)


def key_hash_array(keys):
    keys = np.asarray(keys, dtype=np.uint64)
    with np.errstate(over="ignore"):
        t1 = keys ^ np.uint64(HASH_C0)
        t2 = t1 + ((t1 << np.uint64(25)) | (t1 >> np.uint64(39)))
        t3 = t2 ^ (t2 >> np.uint64(31))
        t4 = (t3 ^ np.uint64(HASH_C1)) + ((t3 << np.uint64(47)) | (t3 >> np.uint64(17)))
        return t4 ^ (t4 >> np.uint64(29)) ^ (t4 << np.uint64(11))


def bank_of(hash_value):
    return hash_value & 3


def fold16(hash_value):
    return (hash_value ^ (hash_value >> 16) ^ (hash_value >> 32) ^ (hash_value >> 48)) & MASK16


def row_hash(hash_value, seed):
    product = (fold16(hash_value) ^ seed) * ROW_MULTIPLIER
    return ((product >> 16) ^ product) & MASK16


def sketch_place(hash_value, seed):
    g = row_hash(hash_value, seed)
    return g & 0x7F, ((g >> 7) * COUNTERS) >> 9


def stamp_place(hash_value, seed):
    g = row_hash(hash_value, seed)
    return g & 0x7F, (g >> 7) & 3


def hashed_row(hash_value, size, base):
    return (base + (((hash_value >> 40) * size) >> 24)) & MASK40


def cross_key(fields, first, second, pair, salt):
    key = fields[first]
    if pair:
        key ^= rotl64(fields[second], 32)
    return key ^ salt


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Feature:
    threshold: int
    size: int
    base: int
    shared: int


def default_features():
    return [Feature(1, 0x010000, f * 0x100000, f * 0x100000 + 0xFFFFF) for f in range(FEATURES)]


def default_seeds():
    return [0x1234 + 0x1111 * r for r in range(5)]


@dataclass
class Config:
    epoch_shift: int = EPOCH_SHIFT_MIN
    lane_first: list = field(default_factory=lambda: list(range(LANES)))
    lane_second: list = field(default_factory=lambda: [0] * LANES)
    lane_pair: list = field(default_factory=lambda: [0] * LANES)
    lane_feature: list = field(default_factory=lambda: list(range(LANES)))
    lane_salt: list = field(default_factory=lambda: [0] * LANES)
    seeds: list = field(default_factory=lambda: [default_seeds() for _ in range(BANKS)])
    features: list = field(default_factory=lambda: [default_features() for _ in range(BANKS)])


def clamp_epoch_shift(value):
    return min(max(value, EPOCH_SHIFT_MIN), EPOCH_SHIFT_MAX)


def write_register(config, address, data):
    data &= 0xFFFFFFFF

    # top registers
    if address in (0x000, 0x004, 0x00C, 0x040, 0x044, 0x048, 0x04C):
        return True
    if address == 0x008:
        config.epoch_shift = clamp_epoch_shift(data & 0x1F)
        return True
    if 0x010 <= address < 0x020 and address % 4 == 0:
        lane = (address - 0x010) // 4
        config.lane_first[lane] = data & 3
        config.lane_second[lane] = (data >> 2) & 3
        config.lane_pair[lane] = (data >> 4) & 1
        config.lane_feature[lane] = (data >> 8) & 0xF
        return True
    if 0x020 <= address < 0x040 and address % 4 == 0:
        lane = (address - 0x020) // 8
        if address % 8 == 0:
            config.lane_salt[lane] = (config.lane_salt[lane] & ~0xFFFFFFFF & MASK64) | data
        else:
            config.lane_salt[lane] = (config.lane_salt[lane] & 0xFFFFFFFF) | (data << 32)
        return True

    # bank registers, 0x5000 written to every bank
    region = address >> 12
    offset = address & 0xFFF
    if region < 1 or region > 5 or offset % 4 != 0:
        return False
    banks = range(BANKS) if region == 5 else [region - 1]
    for bank in banks:
        if offset < 0x014:
            config.seeds[bank][offset // 4] = data & MASK16
        elif 0x020 <= offset <= 0x028:
            pass
        elif 0x100 <= offset < 0x100 + 0x20 * FEATURES and (offset & 0x1F) < 0x18:
            entry = config.features[bank][(offset - 0x100) // 0x20]
            item = offset & 0x1F
            if item == 0x00:
                entry.threshold = data & 0xFF
            elif item == 0x04:
                entry.size = data & MASK24
            elif item == 0x08:
                entry.base = (entry.base & ~0xFFFFFFFF & MASK40) | data
            elif item == 0x0C:
                entry.base = (entry.base & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            elif item == 0x10:
                entry.shared = (entry.shared & ~0xFFFFFFFF & MASK40) | data
            else:
                entry.shared = (entry.shared & 0xFFFFFFFF) | ((data & 0xFF) << 32)
        else:
            return False
    return True


# ----------------------------------------------------------------------------
# Sketch state and results
# ----------------------------------------------------------------------------

@dataclass
class Result:
    bank: int
    row: int
    count: int
    age: int

    @property
    def data(self):
        return (self.age << 48) | (self.count << 40) | self.row


class Reference:
    def __init__(self, config=None):
        self.config = config if config is not None else Config()
        self.reset()

    def reset(self):
        self.epoch_shift = clamp_epoch_shift(self.config.epoch_shift)
        self.seeds = [list(bank_seeds) for bank_seeds in self.config.seeds]
        self.counters = [[[[0] * COUNTERS for _ in range(WORDS)] for _ in range(ROWS)] for _ in range(BANKS)]
        self.word_epoch = [[[None] * WORDS for _ in range(ROWS)] for _ in range(BANKS)]
        self.stamps = [[[None] * SLOTS for _ in range(WORDS)] for _ in range(BANKS)]
        self.last_time = 0

    def key(self, bank, hash_value, feature, time):
        seeds = self.seeds[bank]
        epoch = time >> self.epoch_shift

        # sketch rows
        count = COUNT_MAX
        for row in range(ROWS):
            word, counter = sketch_place(hash_value, seeds[row])
            values = self.counters[bank][row][word]
            written = self.word_epoch[bank][row][word]
            if written is not None:
                difference = epoch - written
                for j in range(COUNTERS):
                    values[j] = 0 if difference >= DECAY_CLEAR else values[j] >> difference
            values[counter] = min(values[counter] + 1, COUNT_MAX)
            self.word_epoch[bank][row][word] = epoch
            count = min(count, values[counter])

        # timestamp table
        word, slot = stamp_place(hash_value, seeds[4])
        previous = self.stamps[bank][word][slot]
        if previous is not None and time - previous < AGE_LIMIT:
            age = time - previous
        else:
            age = AGE_NEVER
        self.stamps[bank][word][slot] = time

        # admission and row index
        entry = self.config.features[bank][feature]
        if count > entry.threshold:
            row_index = hashed_row(hash_value, entry.size, entry.base)
        else:
            row_index = entry.shared
        return Result(bank, row_index, count, age)

    def beat(self, time, fields):
        if time < self.last_time:
            raise ValueError(f"beat time {time} is before {self.last_time}")
        self.last_time = time
        config = self.config
        results = []
        for lane in range(LANES):
            key = cross_key(fields, config.lane_first[lane], config.lane_second[lane],
                            config.lane_pair[lane], config.lane_salt[lane])
            hash_value = key_hash(key)
            results.append(self.key(bank_of(hash_value), hash_value, config.lane_feature[lane], time))
        return results


# ----------------------------------------------------------------------------
# Trace reader
# ----------------------------------------------------------------------------

def run_trace(lines, check, output):
    model = Reference()
    beats = 0
    mismatches = 0
    for number, raw in enumerate(lines, 1):
        text = raw.split("#", 1)[0].split()
        if not text:
            continue
        command = text[0]
        values = [int(word, 0) for word in text[1:]]

        if command == "write" and len(values) == 2:
            if not write_register(model.config, values[0], values[1]):
                output.write(f"line {number}: unmapped address 0x{values[0]:04x}\n")
            continue
        if command == "reset" and not values:
            model.reset()
            continue
        if command == "cfg_reset" and not values:
            model.config = Config()
            continue
        if command != "beat" or len(values) not in (5, 9):
            raise ValueError(f"line {number}: cannot read '{raw.strip()}'")

        results = model.beat(values[0], values[1:5])
        beats += 1
        if check and len(values) == 9:
            for lane, result in enumerate(results):
                if result.data != values[5 + lane]:
                    mismatches += 1
                    output.write(f"MISMATCH line {number} time {values[0]} lane {lane} bank {result.bank}: "
                                 f"trace 0x{values[5 + lane]:016x} model 0x{result.data:016x}\n")
        elif not check:
            for lane, result in enumerate(results):
                output.write(f"result {values[0]} {lane} {result.bank} 0x{result.row:010x} "
                             f"{result.count} {result.age} 0x{result.data:016x}\n")
    return beats, mismatches


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def find_key(predicate, start=1):
    key = start
    while not predicate(key, key_hash(key)):
        key += 1
    return key


def single_key_beat(model, time, key):
    # Lanes 1 to 3 carry keys that never reach the key's bank, so only lane 0 touches it.
    bank = bank_of(key_hash(key))
    others = []
    candidate = 1 << 40
    while len(others) < 3:
        if bank_of(key_hash(candidate)) != bank:
            others.append(candidate)
        candidate += 1
    return model.beat(time, [key] + others)[0]


def selftest():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append(f"{name}: got {got}, expected {wanted}")

    # known answers, computed apart from this model
    expect("hash 0", key_hash(0), 0x9FF31491744B60A4)
    expect("hash 1", key_hash(1), 0xFBFF94817636AB9D)
    expect("hash pattern", key_hash(0x0123456789ABCDEF), 0xD3C3DE8B9A4884C5)
    expect("hash ones", key_hash(MASK64), 0x21066BEDB56F8727)
    expect("row hash seed 0", row_hash(0x9FF31491744B60A4, 0x1234), 0xF729)
    expect("row hash seed 4", row_hash(0xD3C3DE8B9A4884C5, 0x1234 + 0x4444), 0x8A82)

    # array hash against the scalar one
    generator = np.random.default_rng(1)
    sample = generator.integers(0, 1 << 63, size=2000, dtype=np.uint64) * np.uint64(2) + np.uint64(1)
    array_hashes = key_hash_array(sample)
    differing = sum(int(h) != key_hash(int(k)) for k, h in zip(sample, array_hashes))
    expect("array hash differences", differing, 0)

    # counter index range and slot
    counters = {((g >> 7) * COUNTERS) >> 9 for g in range(1 << 16)}
    expect("counter range", counters, set(range(COUNTERS)))

    # cross builder
    config = Config()
    fields = [0x1111, 0x0000222200000000, 0x3333, 0x4444]
    expect("pair key", cross_key(fields, 0, 1, 1, 0x55), 0x1111 ^ 0x2222 ^ 0x55)
    expect("single key", cross_key(fields, 2, 1, 0, 0), 0x3333)

    # same key two and three times in a row
    model = Reference(config)
    key = 0x1234567
    first = single_key_beat(model, 10, key)
    second = single_key_beat(model, 11, key)
    third = single_key_beat(model, 12, key)
    expect("first count", first.count, 1)
    expect("first age", first.age, AGE_NEVER)
    expect("second count", second.count, 2)
    expect("second age", second.age, 1)
    expect("third count", third.count, 3)
    expect("third age", third.age, 1)

    # admission at the default threshold of 1
    hash_value = key_hash(key)
    feature = config.features[first.bank][0]
    expect("shared row", first.row, feature.shared)
    expect("hashed row", second.row, (feature.base + (((hash_value >> 40) * feature.size) >> 24)) & MASK40)

    # two keys on one row-0 word, other counters
    seeds = default_seeds()
    word_a, counter_a = sketch_place(hash_value, seeds[0])
    bank_a = bank_of(hash_value)
    neighbour = find_key(lambda k, h: bank_of(h) == bank_a and k != key
                         and sketch_place(h, seeds[0])[0] == word_a
                         and sketch_place(h, seeds[0])[1] != counter_a)
    model = Reference(config)
    single_key_beat(model, 0, key)
    single_key_beat(model, 0, key)
    other = single_key_beat(model, 1, neighbour)
    again = single_key_beat(model, 2, key)
    expect("neighbour count", other.count, 1)
    expect("key after neighbour", again.count, 3)

    # saturation
    model = Reference(config)
    counts = [single_key_beat(model, 5, key).count for _ in range(300)]
    expect("saturation", counts[253:257], [254, 255, 255, 255])

    # decay, and pauses of 256 and 257 epochs at shift 7
    for pause, wanted in ((1, 3), (2, 2), (7, 1), (8, 1), (256, 1), (257, 1)):
        model = Reference(config)
        for _ in range(4):
            single_key_beat(model, 0, key)
        expect(f"pause {pause} epochs", single_key_beat(model, pause << 7, key).count, wanted)

    # epoch shift loads only at reset
    config_shift = Config(epoch_shift=9)
    model = Reference(Config())
    model.config = config_shift
    for _ in range(4):
        single_key_beat(model, 0, key)
    expect("shift before reset", single_key_beat(model, 1 << 7, key).count, 3)
    model.reset()
    for _ in range(4):
        single_key_beat(model, 0, key)
    expect("shift after reset", single_key_beat(model, 1 << 7, key).count, 5)

    # ages
    model = Reference(config)
    gaps = [0, 32767, 32768, 20000, 40000, 65536 + 5, 1]
    times = [100 + sum(gaps[:i + 1]) for i in range(len(gaps))]
    ages = [single_key_beat(model, time, key).age for time in times]
    expect("ages", ages, [AGE_NEVER, 32767, AGE_NEVER, 20000, AGE_NEVER, AGE_NEVER, 1])

    # age through an entry shared by another key
    stamp_word, stamp_slot = stamp_place(hash_value, seeds[4])
    sharer = find_key(lambda k, h: bank_of(h) == bank_a and k != key
                      and stamp_place(h, seeds[4]) == (stamp_word, stamp_slot))
    model = Reference(config)
    single_key_beat(model, 7, key)
    expect("shared entry age", single_key_beat(model, 50, sharer).age, 43)

    # reset clears counts and ages
    model = Reference(config)
    single_key_beat(model, 3, key)
    model.reset()
    after = single_key_beat(model, 4, key)
    expect("after reset", (after.count, after.age), (1, AGE_NEVER))

    # register writes
    config = Config()
    write_register(config, 0x5100 + 0x20 * 3, 0x7)
    write_register(config, 0x2108 + 0x20 * 2, 0x89ABCDEF)
    write_register(config, 0x210C + 0x20 * 2, 0x1FF)
    write_register(config, 0x0008, 3)
    low_shift = config.epoch_shift
    write_register(config, 0x0008, 31)
    write_register(config, 0x0014, 0x0A1E)
    expect("broadcast threshold", [config.features[b][3].threshold for b in range(BANKS)], [7] * BANKS)
    expect("bank 1 base", config.features[1][2].base, 0xFF89ABCDEF)
    expect("epoch shift clamp", (low_shift, config.epoch_shift), (7, 16))
    expect("lane control", (config.lane_first[1], config.lane_second[1], config.lane_pair[1],
                            config.lane_feature[1]), (2, 3, 1, 0xA))

    for failure in failures:
        print("FAIL " + failure)
    print("selftest " + ("failed" if failures else "passed") + f" ({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Harlanbrook-HFE reference model")
    parser.add_argument("trace", nargs="?", help="trace file, '-' for standard input")
    parser.add_argument("--check", action="store_true", help="compare the results carried by beat lines")
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()

    if arguments.selftest:
        return 0 if selftest() else 1
    if arguments.trace is None:
        parser.error("a trace or --selftest is needed")

    stream = sys.stdin if arguments.trace == "-" else open(arguments.trace)
    with stream:
        beats, mismatches = run_trace(stream, arguments.check, sys.stdout)
    if arguments.check:
        print(f"{beats} beats, {mismatches} mismatches")
        print("REFERENCE " + ("FAIL" if mismatches else "PASS"))
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
