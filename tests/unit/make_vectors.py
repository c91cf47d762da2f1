"""Usage: python3 tests/unit/make_vectors.py UNIT OUTPUT_FILE"""

import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import sadr_model as model

CASES = os.path.join(ROOT, "tests", "cases")
RANDOM_SEED = 1400
RANDOM_RECORDS = 24


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def bursts():
    table = read_hex(os.path.join(CASES, "table.hex"))
    words = read_hex(os.path.join(CASES, "bursts.hex"))
    for start in range(0, len(words), 641):
        header = words[start]
        samples = [(model.signed(w >> 16, 16), model.signed(w, 16)) for w in words[start + 1:start + 641]]
        yield table, samples, header & 7, (header >> 16) & 0xFF


def pack_complex8(values):
    word = 0
    for lag, value in enumerate(values):
        word |= model.buffer_word(value) << (16 * lag)
    return word


def pack_symbols(symbols):
    word = 0
    for k, d in enumerate(symbols):
        word |= d << (2 * k)
    return word


# estimator: reverse, rho, history, 64 x, 64 survivor words, 44 soft words

def rsse_record(x, rho, history, reverse):
    result = model.estimate(x, rho, history, reverse)
    record = [int(reverse), pack_complex8(rho), pack_symbols(history)]
    record += [model.buffer_word(value) for value in x]
    record += result["survivor"]
    record += result["words"]
    return record


def rsse_records():
    records = []
    for table, samples, tsc, tag in bursts():
        result = model.equalize(samples, table, tsc, tag)
        white = result["white"]
        midamble = result["training"]["midamble"]
        records.append(rsse_record(white["left"], white["rho"], midamble[0:4], True))
        records.append(rsse_record(white["right"], white["rho"], midamble[25:21:-1], False))
    rng = random.Random(RANDOM_SEED)
    for index in range(RANDOM_RECORDS):
        if index < 2:
            low = -128 + 127 * index
            x = [(low, low)] * model.HALF_SYMBOLS
            rho = [(-128, -128)] * 4
        else:
            x = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(model.HALF_SYMBOLS)]
            rho = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
        history = [rng.randrange(4) for _ in range(4)]
        records.append(rsse_record(x, rho, history, index % 2 == 1))
    return records


# training: table once, then per record tsc, 320 bank words and the results

def pack_taps(taps):
    value = 0
    for i, tap in enumerate(taps):
        value |= ((tap[0] & 0xFFFF) << 16 | (tap[1] & 0xFFFF)) << (32 * i)
    return [(value >> (64 * k)) & 0xFFFFFFFFFFFFFFFF for k in range(3)]


def training_record(bank, table, tsc, every_width=False):
    result = model.train(bank, table, tsc)
    record = [tsc | int(every_width) << 8] + list(bank)
    record += [result["tau"]]
    record += pack_taps(result["h0"]) + pack_taps(result["h1"])
    record += [result["w11"], result["w01"][0], result["w01"][1], pack_symbols(result["midamble"])]
    return record


def random_bank(rng, amplitude):
    words = []
    for _ in range(model.WORDS):
        word = 0
        for _ in range(4):
            word = (word << 16) | (rng.randint(-amplitude, amplitude - 1) & 0xFFFF)
        words.append(word)
    return words


def training_records():
    table = None
    records = []
    for table, samples, tsc, tag in bursts():
        if tag in (0, 9):
            records.append(training_record(model.sample_bank(samples), table, tsc, tag == 0))
    rng = random.Random(RANDOM_SEED)
    for index in range(3):
        amplitude = (32768, 2000, 4)[index]
        records.append(training_record(random_bank(rng, amplitude), table, rng.randrange(8)))
    records.append(training_record([0] * model.WORDS, table, 5, True))
    records.append(training_record([0x8000800080008000] * model.WORDS, table, 2))
    for tsc in (3, 6):
        records.append(training_record(aligned_bank(table, tsc), table, tsc, tsc == 3))
    return [table] + records


def aligned_bank(table, tsc):
    """Samples that follow the signs of the pseudo-inverse rows, so that taps saturate."""
    words = [0] * model.WORDS
    for n in range(model.OBSERVATIONS):
        for tau in range(model.HYPOTHESES):
            w = 2 * (model.OBSERVATION_START + n) + tau
            word = 0
            for tap in (tau % model.TAPS, (tau + 2) % model.TAPS):
                p = model.table_coefficient(table, tsc, tap, n)
                re = 32767 if p[0] >= 0 else -32768
                im = -32768 if p[1] >= 0 else 32767
                word = (word << 32) | ((re & 0xFFFF) << 16) | (im & 0xFFFF)
            words[w] = word
    return words


# whitening: tau, h0, h1, weights, 320 bank words, then rho and the x words of both halves

def whitening_record(bank, training):
    white = model.whiten(bank, training)
    record = [training["tau"]] + pack_taps(training["h0"]) + pack_taps(training["h1"])
    record += [training["w11"] & 0xFFF, training["w01"][0] & 0xFFF, training["w01"][1] & 0xFFF]
    record += list(bank)
    record += [pack_complex8(white["rho"])]
    record += [model.buffer_word(x) for x in white["left"]]
    record += [model.buffer_word(x) for x in white["right"]]
    return record


def whitening_records():
    records = []
    for table, samples, tsc, tag in bursts():
        bank = model.sample_bank(samples)
        records.append(whitening_record(bank, model.train(bank, table, tsc)))
    rng = random.Random(RANDOM_SEED)
    for index in range(8):
        wide = index % 2 == 0
        tap_range = 32768 if wide else 3000

        def tap():
            return (rng.randint(-tap_range, tap_range - 1), rng.randint(-tap_range, tap_range - 1))

        training = {
            "tau": rng.randrange(8),
            "h0": [tap() for _ in range(model.TAPS)],
            "h1": [tap() for _ in range(model.TAPS)],
            "w11": rng.randint(-2048, 2047),
            "w01": (rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
        }
        if index == 7:
            training["w11"], training["w01"] = 0, (0, 0)
        records.append(whitening_record(random_bank(rng, 32768 if wide else 500), training))
    return records


UNITS = {
    "rsse": rsse_records,
    "training": training_records,
    "whitening": whitening_records,
}


def main():
    unit, output = sys.argv[1], sys.argv[2]
    records = UNITS[unit]()
    header = []
    if unit == "training":
        header = records[0]
        records = records[1:]
    with open(output, "w") as handle:
        handle.write(f"{len(records):016x}\n")
        handle.writelines(f"{value:016x}\n" for value in header)
        for record in records:
            handle.writelines(f"{value & 0xFFFFFFFFFFFFFFFF:016x}\n" for value in record)


if __name__ == "__main__":
    main()
