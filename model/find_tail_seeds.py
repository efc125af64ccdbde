import argparse
import pathlib
import sys

import numpy as np

import pavia_model as model
from icdf_table import BASE, STEP

ROOT = pathlib.Path(__file__).resolve().parent.parent
SEED_BITS = 32
TAIL_BITS = 47
STREAM_B_BIT = 7
TREE_WIDTH = 64
TREE_BIT = 31
FAULTS = ("stream_b", "octave")


# SEED TO UNIFORM WORD
# Every seed component is the rotated SEED XOR a key with bit 8 forced to 1, and taus88 is linear over GF(2), so
# each uniform word is an affine function of SEED. An octave fixes the top bits of the tail word, and the seeds
# that give it at one step solve a linear system. Octave 33 fixes 34 bits, so about one step in four has a seed,
# where a random search would need some 2^34 samples.

def uniform_words(seed, generator, steps, num_generators):
    source = model.NoiseSource(seed, num_generators)
    return [source.uniform(generator) for _ in range(steps)]


def affine_map(generator, steps, num_generators):
    """Uniform words at SEED 0 and, for each SEED bit, the change that the bit makes, per step."""
    offset = uniform_words(0, generator, steps, num_generators)
    changes = []
    for bit in range(SEED_BITS):
        words = uniform_words(1 << bit, generator, steps, num_generators)
        changes.append([word ^ base for word, base in zip(words, offset)])
    return offset, changes


def octave_pattern(octave):
    """{uniform bit: value} of a tail word with exactly octave leading zeros (46 takes the last two values)."""
    pattern = {TAIL_BITS - 1 - index: 0 for index in range(octave)}
    if octave < TAIL_BITS - 1:
        pattern[TAIL_BITS - 1 - octave] = 1
    return pattern


def solve(rows, values):
    """Every x with parity(row & x) = value for all rows, over GF(2)."""
    pivots = []
    for row, value in zip(rows, values):
        for bit, pivot_row, pivot_value in pivots:
            if row >> bit & 1:
                row ^= pivot_row
                value ^= pivot_value
        if row == 0:
            if value:
                return []
            continue
        bit = row.bit_length() - 1
        reduced = []
        for other_bit, pivot_row, pivot_value in pivots:
            if pivot_row >> bit & 1:
                pivot_row ^= row
                pivot_value ^= value
            reduced.append((other_bit, pivot_row, pivot_value))
        pivots = reduced + [(bit, row, value)]

    pivot_bits = {bit for bit, _, _ in pivots}
    free = [bit for bit in range(SEED_BITS) if bit not in pivot_bits]
    solutions = []
    for choice in range(1 << len(free)):
        x = sum(1 << bit for index, bit in enumerate(free) if choice >> index & 1)
        for bit, pivot_row, pivot_value in pivots:
            if pivot_value ^ (bin(pivot_row & x).count("1") & 1):
                x |= 1 << bit
        solutions.append(x)
    return sorted(solutions)


def seeds_for_octave(offset, changes, step, octave):
    rows = []
    values = []
    for bit, value in octave_pattern(octave).items():
        rows.append(sum(1 << seed_bit for seed_bit in range(SEED_BITS) if changes[seed_bit][step] >> bit & 1))
        values.append(value ^ (offset[step] >> bit & 1))
    return solve(rows, values)


# FAULT EMULATION
# With "stream_b", bit 7 of component s3 of stream B reads 1 in every step. That changes only uniform bits 15:0,
# which reach the sample from octave 20 on. With "octave", bit 31 of the count tree's word (tail bit 14) reads 1
# where the tree chooses between the counts of its halves, which turns count 33 into 32 and leaves every other.

def tree_count(word, held=None):
    """Leading zeros of a 64-bit word by the tree of the RTL; held = (bit, value) as the count selection sees it."""
    levels = (TREE_WIDTH - 1).bit_length()
    seen = word
    if held is not None:
        seen = (word & ~(1 << held[0])) | (held[1] << held[0])
    zero = [1 - (word >> (TREE_WIDTH - 1 - node) & 1) for node in range(TREE_WIDTH)]
    select = [1 - (seen >> (TREE_WIDTH - 1 - node) & 1) for node in range(TREE_WIDTH)]
    total = [0] * TREE_WIDTH
    for level in range(1, levels + 1):
        nodes = TREE_WIDTH >> level
        total = [total[2 * node + 1] | (1 << (level - 1)) if select[2 * node] else total[2 * node]
                 for node in range(nodes)]
        zero = [zero[2 * node] & zero[2 * node + 1] for node in range(nodes)]
        select = zero
    return total[0]


def faulty_sample(uniform, fault):
    tail = uniform & model.MASK47
    # tail bits 46:1 lead the tree's word and a one below them limits the count to 46
    word = (tail >> 1) << 18 | 1 << 17
    octave = tree_count(word, (TREE_BIT, 1) if fault == "octave" else None)
    normalized = (tail << octave) & model.MASK47
    segment = (normalized >> 43) & 7
    fraction = (normalized >> 35) & 0xFF
    x12 = BASE[octave][segment] - ((STEP[octave][segment] * (2 * fraction + 1)) >> 9)
    magnitude = min((x12 + 8) >> 4, 2047)
    return -magnitude if uniform >> 47 else magnitude


class FaultySource(model.NoiseSource):
    """The generators of a run with one fault in one generator."""

    def __init__(self, seed, num_generators, fault, generator):
        super().__init__(seed, num_generators)
        self.fault = fault
        self.faulty = generator

    def uniform(self, generator):
        if self.fault == "stream_b" and generator == self.faulty:
            stream_a, stream_b = self.states[generator]
            stream_b = stream_b[:2] + (stream_b[2] | 1 << STREAM_B_BIT,)
            self.states[generator] = [stream_a, stream_b]
        return super().uniform(generator)

    def frame(self):
        noise = np.zeros(model.CODE_BITS, dtype=np.int32)
        for generator in range(self.num_generators):
            for bit in range(generator, model.CODE_BITS, self.num_generators):
                uniform = self.uniform(generator)
                if generator == self.faulty:
                    noise[bit] = faulty_sample(uniform, self.fault)
                else:
                    noise[bit] = model.inverse_cdf(uniform)
        return noise


def faulty_run(config, table, frames, fault, generator):
    """model.run with the fault in place of the noise source."""
    source_class = model.NoiseSource
    model.NoiseSource = lambda seed, count: FaultySource(seed, count, fault, generator)
    try:
        return model.run(config, table, frames)
    finally:
        model.NoiseSource = source_class


def differences(expected, faulty):
    """Compared outputs that differ: record fields other than the stamp, capture beats and counters."""
    found = []
    for good, bad in zip(expected, faulty):
        if good.recorded or bad.recorded:
            for name in ("iterations", "errors", "weight"):
                if getattr(good, name) != getattr(bad, name):
                    found.append("frame %d %s %d, faulty %d" % (good.frame, name, getattr(good, name),
                                                               getattr(bad, name)))
        if good.beats != bad.beats:
            found.append("frame %d capture beats" % good.frame)
        for name in good.counters._fields:
            if getattr(good.counters, name) != getattr(bad.counters, name):
                found.append("frame %d counter %s" % (good.frame, name))
    return found


# COMMAND LINE

def search(arguments):
    steps = arguments.frames * len(range(arguments.generator, model.CODE_BITS, arguments.generators))
    offset, changes = affine_map(arguments.generator, steps, arguments.generators)
    per_frame = steps // arguments.frames
    wanted = set(int(bit, 0) for bit in arguments.bits.split(",")) if arguments.bits else None
    found = 0
    for step in range(steps):
        frame, position = divmod(step, per_frame)
        bit = arguments.generators * position + arguments.generator
        if wanted is not None and bit not in wanted:
            continue
        for seed in seeds_for_octave(offset, changes, step, arguments.octave):
            words = uniform_words(seed, arguments.generator, step + 1, arguments.generators)
            tail = words[-1] & model.MASK47
            octave = min(TAIL_BITS - tail.bit_length(), TAIL_BITS - 1)
            if octave != arguments.octave:
                raise SystemExit("seed %08x step %d gives octave %d" % (seed, step, octave))
            print("seed 0x%08x frame %d bit %4d step %4d sample %d" % (seed, frame, bit, step,
                                                                        model.inverse_cdf(words[-1])))
            found += 1
    print("%d seeds over %d steps" % (found, steps))
    return 0


def check(arguments):
    sys.path.insert(0, str(ROOT / "tests"))
    import make_cases

    missed = 0
    for name in arguments.case:
        entry = make_cases.CASE_LIST[name]
        config = entry["config"]
        table = make_cases.TABLES[entry["table"]]
        expected = model.run(config, table, entry["frames"])
        for fault in FAULTS:
            found = differences(expected, faulty_run(config, table, entry["frames"], fault, arguments.generator))
            print("%s, %s fault in generator %d: %s" % (name, fault, arguments.generator,
                                                        "; ".join(found[:4]) if found else "no difference"))
            missed += not found
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description="Seeds for samples deep in the inverse CDF, and faults they show.")
    parser.add_argument("--generator", type=int, default=2)
    parser.add_argument("--generators", type=int, default=3, help="NUM_GENERATORS")
    parser.add_argument("--octave", type=int, default=33)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--bits", default="", help="only these code bits, e.g. 65,113")
    parser.add_argument("--case", action="append", default=[], help="check a case of tests/make_cases.py")
    arguments = parser.parse_args()
    if not 20 <= arguments.octave <= TAIL_BITS - 1:
        raise SystemExit("octaves below 20 have too many seeds a step to list")
    return check(arguments) if arguments.case else search(arguments)


if __name__ == "__main__":
    sys.exit(main())
