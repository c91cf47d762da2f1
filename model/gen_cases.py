"""Writes the test cases in tests/cases from the reference model.

Generated files: table.hex, bursts.hex, expected.hex, cases.txt. Run
`python3 model/gen_cases.py` from the repository root; the output depends only
on the seeds below.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sadr_model as model

TRAINING_SEED = 2026
CASE_SEED = 117
CASE_COUNT = 16
FULL_SCALE_COUNT = 2
FULL_SCALE_AMPLITUDE = 16000.0
PULSE_SPAN = 3
ROLL_OFF = 0.35
AMPLITUDE = 3000.0


# training sequences and their pseudo-inverse

def regressor(midamble):
    rows = []
    for n in range(model.OBSERVATIONS):
        row = []
        for i in range(model.TAPS):
            a, b = model.symbol(midamble[n + 4 - i])
            row.append(complex(a, b))
        rows.append(row)
    return rows


def gram(rows):
    size = len(rows[0])
    return [[sum(row[r].conjugate() * row[c] for row in rows) for c in range(size)] for r in range(size)]


def invert(matrix):
    size = len(matrix)
    work = [list(matrix[r]) + [1.0 if c == r else 0.0 for c in range(size)] for r in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(work[r][col]))
        work[col], work[pivot] = work[pivot], work[col]
        scale = work[col][col]
        work[col] = [value / scale for value in work[col]]
        for r in range(size):
            if r != col:
                factor = work[r][col]
                work[r] = [a - factor * b for a, b in zip(work[r], work[col])]
    return [row[size:] for row in work]


def sidelobes(midamble):
    matrix = gram(regressor(midamble))
    return sum(abs(matrix[r][c]) for r in range(model.TAPS) for c in range(model.TAPS) if r != c)


def training_sequences():
    rng = random.Random(TRAINING_SEED)
    sequences = []
    for _ in range(8):
        best = None
        for _ in range(400):
            candidate = [rng.randrange(4) for _ in range(model.MIDAMBLE_LENGTH)]
            score = sidelobes(candidate)
            if best is None or score < best[0]:
                best = (score, candidate)
        sequences.append(best[1])
    return sequences


def to_field(value):
    return int(round(value)) & 0xFFFF


def coefficient_table(sequences):
    table = [0] * 512
    for tsc, midamble in enumerate(sequences):
        rows = regressor(midamble)
        inverse = invert(gram(rows))
        pseudo = [[sum(inverse[i][k] * rows[n][k].conjugate() for k in range(model.TAPS))
                   for n in range(model.OBSERVATIONS)] for i in range(model.TAPS)]
        for n in range(model.OBSERVATIONS):
            for e in range(3):
                word = 0
                for half, tap in ((1, 2 * e), (0, 2 * e + 1)):
                    if tap < model.TAPS:
                        p = pseudo[tap][n] * 65536.0
                        field = (to_field(p.real) << 16) | to_field(p.imag)
                        word |= field << (32 * half)
                table[64 * tsc + 3 * n + e] = word
        word = 0
        for q, d in enumerate(midamble):
            word |= d << (2 * q)
        table[64 * tsc + 60] = word
    return table


# burst and channel

def pulse(t):
    t = t / 4.0
    if abs(t) < 1e-9:
        return 1.0
    if abs(abs(2 * ROLL_OFF * t) - 1.0) < 1e-9:
        return math.pi / 4 * math.sin(math.pi / (2 * ROLL_OFF)) / (math.pi / (2 * ROLL_OFF))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * ROLL_OFF * t) / (1 - (2 * ROLL_OFF * t) ** 2)


def burst_symbols(rng, midamble):
    symbols = [0] * 160
    for k in range(160):
        symbols[k] = rng.randrange(4)
    for q in range(model.MIDAMBLE_LENGTH):
        symbols[model.MIDAMBLE_START + q] = midamble[q]
    for j in range(model.DATA_SYMBOLS, model.HALF_SYMBOLS):
        symbols[model.MIDAMBLE_START - 1 - j] = 0
        symbols[model.MIDAMBLE_START + model.MIDAMBLE_LENGTH + j] = 0
    return symbols


def random_channel(rng):
    gains = []
    power = 1.0
    for _ in range(3):
        gains.append(cmath.rect(math.sqrt(power) * rng.uniform(0.5, 1.0), rng.uniform(0, 2 * math.pi)))
        power *= 0.3
    return gains


def waveform(symbols, gains, delay):
    samples = [0j] * model.SAMPLES
    for k, d in enumerate(symbols):
        a, b = model.symbol(d)
        value = complex(a, b) / math.sqrt(2) * cmath.exp(1j * math.pi * k / 4)
        for path, gain in enumerate(gains):
            centre = 4 * k + delay + 4 * path
            for n in range(max(0, centre - 4 * PULSE_SPAN), min(model.SAMPLES, centre + 4 * PULSE_SPAN + 1)):
                samples[n] += value * gain * pulse(n - centre)
    return samples


def make_burst(rng, midamble, delay, cir_db, snr_db, amplitude=AMPLITUDE):
    symbols = burst_symbols(rng, midamble)
    wanted = waveform(symbols, random_channel(rng), delay)
    interferer_symbols = [rng.randrange(4) for _ in range(160)]
    interferer = waveform(interferer_symbols, random_channel(rng), rng.randrange(16))
    interferer_scale = 10 ** (-cir_db / 20)
    noise_scale = 10 ** (-snr_db / 20) / math.sqrt(2)
    samples = []
    for n in range(model.SAMPLES):
        value = wanted[n] + interferer_scale * interferer[n]
        value += complex(rng.gauss(0, noise_scale), rng.gauss(0, noise_scale))
        value *= amplitude
        samples.append((model.sat(int(round(value.real)), 16), model.sat(int(round(value.imag)), 16)))
    return symbols, samples


def symbol_errors(symbols, result):
    errors = 0
    for j in range(model.DATA_SYMBOLS):
        if result["left"]["decisions"][j][0] != symbols[model.MIDAMBLE_START - 1 - j]:
            errors += 1
        if result["right"]["decisions"][j][0] != symbols[model.MIDAMBLE_START + model.MIDAMBLE_LENGTH + j]:
            errors += 1
    return errors


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    os.makedirs(out, exist_ok=True)
    sequences = training_sequences()
    table = coefficient_table(sequences)
    rng = random.Random(CASE_SEED)
    bursts = []
    expected = []
    summary = ["# tag tsc delay_samples cir_db snr_db tau symbol_errors_of_116 peak_sample"]
    for tag in range(CASE_COUNT + FULL_SCALE_COUNT):
        tsc = tag % 8
        delay = rng.randrange(15)
        if tag < CASE_COUNT:
            cir_db = (30, 15, 10, 6)[tag // 4]
            amplitude = AMPLITUDE
        else:
            cir_db = 20
            amplitude = FULL_SCALE_AMPLITUDE
        snr_db = 24
        symbols, samples = make_burst(rng, sequences[tsc], delay, cir_db, snr_db, amplitude)
        result = model.equalize(samples, table, tsc, tag)
        bursts.append([model.burst_header(tag, tsc)] + [((i & 0xFFFF) << 16) | (q & 0xFFFF) for i, q in samples])
        expected.append(result["packet"])
        tau = result["training"]["tau"]
        peak = max(max(abs(i), abs(q)) for i, q in samples)
        summary.append(f"{tag} {tsc} {delay} {cir_db} {snr_db} {tau} {symbol_errors(symbols, result)} {peak}")
    with open(os.path.join(out, "table.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in table)
    with open(os.path.join(out, "bursts.hex"), "w") as handle:
        for burst in bursts:
            handle.writelines(f"{word:08x}\n" for word in burst)
    with open(os.path.join(out, "expected.hex"), "w") as handle:
        for packet in expected:
            handle.writelines(f"{word:08x}\n" for word in packet)
    with open(os.path.join(out, "cases.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
