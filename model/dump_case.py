"""Prints every intermediate value of one generated case, for unit-level checks.

Usage: python3 model/dump_case.py TAG [tests/cases]
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sadr_model as model


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def load_case(tag, folder):
    table = read_hex(os.path.join(folder, "table.hex"))
    words = read_hex(os.path.join(folder, "bursts.hex"))
    burst = words[641 * tag: 641 * (tag + 1)]
    tsc = burst[0] & 7
    samples = [(model.signed(w >> 16, 16), model.signed(w, 16)) for w in burst[1:]]
    return table, samples, tsc


def main():
    tag = int(sys.argv[1])
    folder = sys.argv[2] if len(sys.argv) > 2 else "tests/cases"
    table, samples, tsc = load_case(tag, folder)
    result = model.equalize(samples, table, tsc, tag)
    training = result["training"]
    white = result["white"]
    print(f"tsc {tsc}")
    for w, word in enumerate(result["bank"]):
        print(f"bank {w} {word:016x}")
    for hypothesis in training["hypotheses"]:
        tau = hypothesis["tau"]
        for b in range(2):
            for i in range(model.TAPS):
                print(f"h tau {tau} b {b} i {i} {hypothesis['h'][b][i]} c {hypothesis['c'][b][i]}")
            print(f"S tau {tau} b {b} {hypothesis['S'][b]} Q {hypothesis['Q'][b]}")
        print(f"X tau {tau} {hypothesis['X']}")
        print(f"E tau {tau} {hypothesis['E']}")
    print(f"tau {training['tau']}")
    print(f"R11 {training['R11']} R01 {training['R01']} shift {training['shift']}")
    print(f"w11 {training['w11']} w01 {training['w01']}")
    print(f"midamble {training['midamble']}")
    print(f"g {white['g']} A {white['shift_a']}")
    print(f"rho_full {white['rho_full']} B {white['shift_b']}")
    print(f"rho {white['rho']}")
    for k in sorted(white["z"]):
        print(f"z {k} {white['z'][k]}")
    for half in ("left", "right"):
        for j, x in enumerate(white[half]):
            print(f"x {half} {j} {x} word {model.buffer_word(x):04x}")
        estimate = result[half]
        for j, word in enumerate(estimate["survivor"]):
            metrics = " ".join(f"{m:04x}" for m in estimate["metrics"][j])
            print(f"step {half} {j} survivor {word:016x} metrics {metrics}")
        print(f"best {half} {estimate['best']}")
        for k, word in enumerate(estimate["words"]):
            print(f"soft {half} {k} {word:04x}")
    for word in result["packet"]:
        print(f"packet {word:08x}")


if __name__ == "__main__":
    main()
