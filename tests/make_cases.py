#!/usr/bin/env python3
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import find_settings  # noqa: E402
import pavia_model as model  # noqa: E402

COMMAND = "python3 tests/make_cases.py"
TOP = ROOT / "rtl" / "pavia_efe.sv"
GENERATORS = int(re.search(r"parameter int NUM_GENERATORS = (\d+)", TOP.read_text()).group(1))
CASES = ROOT / "tests" / "cases"
CONFIG_ADDRESSES = [0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034]
MAX_FRAMES = 64


# SET TABLES

def table_a():
    """Sets 0 to 15 mix short and long decodes; the others cycle through counts 0, 2, 10 and 4."""
    rng = random.Random(0xA5A5)
    first_counts = (0, 0, 0, 0, 2, 10, 0, 2, 0, 10, 4, 0, 0, 0, 2, 10)
    sets = []
    for number in range(model.SETS):
        count = first_counts[number] if number < 16 else (0, 2, 10, 4)[number % 4]
        sets.append(rng.sample(range(model.CODE_BITS), count))
    words = model.table_from_sets(sets)

    # set 6 lists one bit three times and another twice
    repeated = [77, 1500, 77, 3, 77, 1500, 900, 2047, 0, 12]
    words[12], words[13] = model.set_words(repeated)

    # count field 15 acts as 10
    words[2 * 10 + 1] |= 0xF << 60

    # Set 100 covers code bits 273 to 282. With three generators, their samples are in the inverse-CDF pipeline
    # when it holds for a full FIFO, which happens in every frame from the third on of a run at limit 16. Their
    # weights then show any sample that the hold changes.
    words[200], words[201] = model.set_words(list(range(273, 283)))

    # bits 59:55 are ignored
    for number in (14, 30, 46):
        words[2 * number] |= 0x1F << 55
        words[2 * number + 1] |= 0x1F << 55
    return words


def table_b():
    """The searched sets of stable outcome in sets 0 to 12, a near-codeword in set 13, the rest empty."""
    config = model.Config(num_generators=GENERATORS, **find_settings.CHANNEL)
    sets = find_settings.find_sets(config, find_settings.noise_frames(config))

    # Bits 0, 233, 513 and 746 leave four checks unsatisfied, one in each layer, and the decoder holds them to
    # the limit. A syndrome that rotates columns 0 and 1 mod 4 by the shifts of columns 2 and 3 reads them as a
    # codeword after one iteration.
    sets.append([0, 233, 513, 746])
    return model.table_from_sets(sets)


TABLES = {"table_a": table_a(), "table_b": table_b()}
TABLE_IDS = {"table_a": 0, "table_b": 1}
STABLE = find_settings.CHANNEL


# CASES

def case(table, frames, generators=GENERATORS, **fields):
    return {"table": table, "frames": frames, "config": model.Config(num_generators=generators, **fields)}


MIXED = dict(channel_offset=0x2C0, channel_scale=24, bias_mean=1200, weight_slope=443, weight_bias=-10000)

CASE_LIST = {
    # sustained workload: iteration counts 1, 2 and 16 mixed, a record for every frame
    "workload": case("table_a", 16, set_first=0, set_last=15, record_all=True, frame_limit=16,
                     seed=0x2B7E1516, **MIXED),

    # every frame fails at limit 1
    "fail_short": case("table_a", 20, set_first=125, set_last=2, iter_limit=0, frame_limit=20,
                       seed=0x9AC1, channel_offset=0x200, channel_scale=24, bias_mean=300,
                       weight_slope=200, weight_bias=-4000),

    # every frame fails at limit 16
    "fail_long": case("table_a", 4, set_first=40, set_last=43, frames_per_set=1, record_all=True,
                      seed=0xC0FFEE, channel_offset=0x1A0, channel_scale=24, bias_mean=600,
                      weight_slope=700, weight_bias=-30000),

    # no frame fails, no record
    "clean": case("table_a", 8, set_first=0, set_last=127, iter_limit=15, seed=0x600DF00D,
                  channel_offset=0x300, channel_scale=24),

    # register defaults, run stopped by software
    "defaults": case("table_a", 16),

    # table B: no failure, all failing at limit 16, and syndrome stops back to back with a failure among them
    "stable_clean": case("table_b", 8, set_first=0, set_last=3, **STABLE),
    "stable_fail": case("table_b", 4, set_first=5, set_last=8, record_all=True, **STABLE),
    "stable_stops": case("table_b", 12, set_first=9, set_last=12, frame_limit=12, record_all=True, **STABLE),

    # table B: four errors held to the limit
    "stable_trap": case("table_b", 2, set_first=13, set_last=13, frame_limit=2, **STABLE),

    # a channel at 1/4 and 1 sigma: hundreds of errors over every lane and column, and at limit 16 decisions
    # that a small change of a few LLRs often moves
    "noisy_short": case("table_a", 16, set_first=60, set_last=75, iter_limit=0, frame_limit=16, seed=0x31415926,
                        channel_offset=0x40, channel_scale=64, bias_mean=0x200, weight_slope=300,
                        weight_bias=-20000),
    # The hold meets bit 279 in the fourth stage of generator 0. A stage that updates during the hold moves that
    # sample by a few units of 2^-12 sigma, which the rounding to 2^-8 hides in some frames. This seed shows it
    # in the weights of six of the eight held frames.
    "noisy_long": case("table_a", 10, set_first=100, set_last=100, frame_limit=10, seed=0x27182824,
                       channel_offset=0x100, channel_scale=64, bias_mean=0x200, weight_slope=300,
                       weight_bias=-20000),
    # The seed puts the sample of bit 65 (set 74, generator 2) into octave 33, where the tail word's leading one is
    # uniform bit 13, at p = 2^-35. Only such samples show the octave count of 33 and the low uniform bits from
    # stream B, and a random seed would need some 2^34 samples to draw one. model/find_tail_seeds.py found the
    # seed and shows that either fault changes the weight.
    "noisy_tail": case("table_a", 2, set_first=74, set_last=74, iter_limit=0, frame_limit=2, record_all=True,
                       seed=0xB025E338, channel_offset=0x40, channel_scale=64, bias_mean=0x200, weight_slope=300,
                       weight_bias=-20000),

    # runs that are stopped and restarted
    "restart_a": case("table_a", 24, set_first=32, set_last=39, iter_limit=2, record_all=True,
                      seed=0xDEADBEEF, **MIXED),
    "restart_b": case("table_a", 24, set_first=90, set_last=97, frames_per_set=2, iter_limit=1,
                      record_all=True, seed=0x0BADCAFE, channel_offset=0x280, channel_scale=28,
                      bias_mean=900, weight_slope=350, weight_bias=-6000),

    # Two failing frames that leave every SNAP word nonzero. The empty set 8 gives L = 0 and so bit 64 of the
    # accumulator, and the ten biased bits of set 9 give a weight near 2^-24 in bits 24 to 39.
    "snap_window": case("table_a", 2, set_first=8, set_last=9, iter_limit=0, frame_limit=2, seed=0x5EED0042,
                        channel_offset=0x40, channel_scale=64, weight_slope=50, weight_bias=-157286),
}

# One-iteration frames back to back for the stops run. The loader FIFO still holds words of a frame when it starts
# only where generation outpaces the decoder, so these cases are written for six generators, the most allowed,
# whatever the RTL default.
STOP_GENERATORS = (6,)

for generators in STOP_GENERATORS:
    CASE_LIST["stops_noisy_g%d" % generators] = case(
        "table_a", 16, generators, iter_limit=0, record_all=True, seed=0x12345679, channel_offset=150,
        channel_scale=64, weight_slope=100)
    CASE_LIST["stops_clean_g%d" % generators] = case(
        "table_a", 8, generators, iter_limit=0, record_all=True, seed=0x0D15EA5E, channel_offset=0x300,
        channel_scale=24)


# FILE WRITING

def header(text):
    return "// %s\n// %s\n" % (COMMAND, text)


def write(path, text):
    path.write_text(text)


def write_table(name, words):
    lines = [header("set table %s, 256 words" % name)]
    lines += ["%016x\n" % (word & model.MASK64) for word in words]
    write(CASES / ("%s.hex" % name), "".join(lines))


def write_case(name, entry):
    config = entry["config"]
    results = model.run(config, TABLES[entry["table"]], entry["frames"])
    if len(results) > MAX_FRAMES:
        raise ValueError("%s has more than %d frames" % (name, MAX_FRAMES))
    failing = [result for result in results if result.failed]

    registers = config.registers()
    lines = [header("case %s: configuration 0x010..0x034, table, frames, failing frames" % name)]
    lines += ["%08x\n" % registers[address] for address in CONFIG_ADDRESSES]
    lines += ["%08x\n" % TABLE_IDS[entry["table"]], "%08x\n" % len(results), "%08x\n" % len(failing)]
    write(CASES / ("%s_config.hex" % name), "".join(lines))

    lines = [header("case %s: {acc, bit errors, failures, frames} after each frame, record with zero stamp" % name)]
    for result in results:
        counters = result.counters
        lines.append("%024x%08x%08x%08x%016x\n"
                     % (counters.acc, counters.bit_errors, counters.failures, counters.frames, result.record))
    write(CASES / ("%s_frames.hex" % name), "".join(lines))

    capture = CASES / ("%s_capture.hex" % name)
    if failing:
        lines = [header("case %s: eight capture beats of each failing frame" % name)]
        for result in failing:
            lines += ["%064x\n" % beat for beat in result.beats]
        write(capture, "".join(lines))
    elif capture.exists():
        capture.unlink()

    iterations = " ".join(str(result.iterations) for result in results)
    print("%-10s frames %2d failing %2d iterations %s" % (name, len(results), len(failing), iterations))


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for name, words in TABLES.items():
        write_table(name, words)
    for name, entry in CASE_LIST.items():
        write_case(name, entry)
    return 0


if __name__ == "__main__":
    sys.exit(main())
