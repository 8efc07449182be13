#!/usr/bin/env python3
"""Beats for the readout bench (tb/readout/readout_tb.sv).

Every window of the bench decides its 40 symbols from the state with the lowest path metric at
the end of its 64 steps (Saintes-MLSD specification, Detection). The stream written here is chosen
so that, for every ordered pair of states (s, t), at least NEED windows end with

  * s best at the readout,
  * t best among the other three states, ties going to the lower state, and
  * t's survivor holding a set bit, in one of the 40 decided symbols, where s's survivor holds
    a clear one,

so that a readout that takes t's survivor as well as, or instead of, s's changes that window's
output. Random streams seldom reach this: the survivors of the four states merge within the
twelve tail steps in most windows. Beats whose first HEAD samples are drawn and whose other
samples are zero leave them apart, with a = 2/16, p1 = 31/32 and p2 = 8/32.

The detection below follows the specification's arithmetic (as the reference model does). The
stream is built beat by beat from a fixed seed: of CANDIDATES drawn heads for the next beat, the
one whose tail makes the current window reach the least covered pairs is kept. The script prints
the coverage and fails if any pair stays under NEED.

    python3 tb/readout/readout_beats.py --out FILE     writes the include file
"""

import argparse
import random
import sys

WARM, SYMBOLS, TAIL = 12, 40, 12
STEPS = WARM + SYMBOLS + TAIL
COEF_A, COEF_P1, COEF_P2 = 2, 31, 8
HEAD, SPAN = 12, 20
CANDIDATES = 24
NEED = 3
MAX_BEATS = 200
SEED = 1


def level(p):
    return 16 * p - 24


def target(a, s, s_next):
    return level(s_next) + ((a * level(s) + 8) >> 4)


def predict(p1, p2, e1, e2):
    return (p1 * e1 + p2 * e2 + 16) >> 5


def branch_metric(r):
    if r >= 16 or r <= -16:
        return 63
    return (r * r) // 4


def below(x, y):
    """8-bit path metrics compared modulo 256: x is lower than y"""
    return ((x - y) & 255) >= 128


def detect(steps, a, p1, p2):
    """path metrics and survivors (index k holds the state after step k - 1) at the readout"""
    metric = [0] * 4
    survivor = [[s] for s in range(4)]
    for m in range(STEPS):
        next_metric = [0] * 4
        next_survivor = [None] * 4
        for s_next in range(4):
            best, best_metric = 0, 0
            for s in range(4):
                noise = 0
                if m >= 2:
                    u, w = survivor[s][m - 1], survivor[s][m - 2]
                    noise = predict(p1, p2, steps[m - 1] - target(a, u, s), steps[m - 2] - target(a, w, u))
                candidate = (metric[s] + branch_metric(steps[m] - target(a, s, s_next) - noise)) & 255
                if s == 0 or below(candidate, best_metric):
                    best, best_metric = s, candidate
            next_metric[s_next] = best_metric
            next_survivor[s_next] = survivor[best] + [s_next]
        metric, survivor = next_metric, next_survivor
    return metric, survivor


def lowest(metric, states):
    best = states[0]
    for s in states[1:]:
        if below(metric[s], metric[best]):
            best = s
    return best


def pairs_reached(metric, survivor):
    """(best, second) when second's survivor sets a bit of a decided symbol that best's clears"""
    best = lowest(metric, [0, 1, 2, 3])
    second = lowest(metric, [s for s in range(4) if s != best])
    decided = range(WARM + 1, WARM + 1 + SYMBOLS)
    if any((survivor[best][k] | survivor[second][k]) != survivor[best][k] for k in decided):
        return [(best, second)]
    return []


def window_steps(beats, n):
    warm = beats[n - 1][SYMBOLS - WARM:] if n > 0 else [0] * WARM
    tail = beats[n + 1][:TAIL] if n + 1 < len(beats) else [0] * TAIL
    return warm + beats[n] + tail


def build():
    rng = random.Random(SEED)
    everything = [(s, t) for s in range(4) for t in range(4) if s != t]
    count = {pair: 0 for pair in everything}
    reached = []

    def draw():
        return [rng.randint(-SPAN, SPAN) for _ in range(HEAD)] + [0] * (SYMBOLS - HEAD)

    beats = [draw()]
    while min(count.values()) < NEED and len(beats) < MAX_BEATS:
        n = len(beats) - 1
        chosen = None
        for _ in range(CANDIDATES):
            head = draw()
            metric, survivor = detect(window_steps(beats + [head], n), COEF_A, COEF_P1, COEF_P2)
            found = pairs_reached(metric, survivor)
            score = sum(1.0 / (1 + count[p]) for p in found if count[p] < NEED)
            if chosen is None or score > chosen[0]:
                chosen = (score, head, found, metric)
        beats.append(chosen[1])
        for pair in chosen[2]:
            count[pair] += 1
        reached.append((chosen[2], chosen[3]))
    # the last beat's window ends on a zero tail; it is decided too, and reaches what it reaches
    metric, survivor = detect(window_steps(beats, len(beats) - 1), COEF_A, COEF_P1, COEF_P2)
    found = pairs_reached(metric, survivor)
    for pair in found:
        count[pair] += 1
    reached.append((found, metric))
    return beats, reached, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    beats, reached, count = build()
    short = [pair for pair, n in count.items() if n < NEED]
    for pair, n in sorted(count.items()):
        print(f"best {pair[0]} second {pair[1]}: {n} windows")
    if short:
        print(f"FAIL readout beats: pairs under {NEED} windows after {len(beats)} beats: {short}")
        return 1
    lines = [
        "// Generated by tb/readout/readout_beats.py; do not edit. Rebuild with",
        "// python3 tb/readout/readout_beats.py --out tb/readout/readout_beats.svh",
        f"// {len(beats)} beats; each is a head of {HEAD} samples and zeros. Window n ends on the",
        "// head of beat n + 1; the comment gives the best and second state it reaches with",
        "// different survivors, and the path metrics of states 0 to 3 at the readout.",
        f"localparam int ReadoutCoefA = {COEF_A};",
        f"localparam int ReadoutCoefP1 = {COEF_P1};",
        f"localparam int ReadoutCoefP2 = {COEF_P2};",
        f"localparam int ReadoutBeats = {len(beats)};",
        f"localparam int ReadoutHead = {HEAD};",
        f"localparam int ReadoutPairs = {sum(len(found) for found, _ in reached)};",
        "localparam int ReadoutHeads [ReadoutBeats][ReadoutHead] = '{",
    ]
    for n, beat in enumerate(beats):
        found, metric = reached[n]
        text = ", ".join(f"{v:3d}" for v in beat[:HEAD])
        comma = "," if n + 1 < len(beats) else ""
        what = f"best {found[0][0]} second {found[0][1]}" if found else "no pair"
        lines.append(f"  '{{{text}}}{comma}  // {n}: {what}, metrics {' '.join(str(m) for m in metric)}")
    lines.append("};")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(beats)} beats, every pair in at least {NEED} windows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
