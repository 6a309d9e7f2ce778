#!/usr/bin/env python3
"""Scores bank mappings of the unpadded interleaver ring.

Each line's ring is 16,384 bytes, word w = floor(q / 8) of position q, at
address floor(w / 4) of its quarter of a bank. A mapping gives the bank of w.
Every candidate keeps each aligned group of four words in four banks, so it is
w[1:0] xor a skew taken from the higher bits of w, and sequential reads still
find most word pairs in two banks. For every depth D from 1 to 64 and the block
lengths below, we cut the line's byte stream into takes as the write generator
does (four bytes, and at I = 2 or 3 never past the end of the next block), put
each take's bytes at P = kI + jD, and run the takes through a model of the
write merge and the bank queues: a take enters as far as every bank gets at
most two of its words in a cycle and has room for them, the rest of it enters
in the next cycles, and every bank writes one word a cycle. The write rate in
bytes a cycle, without reads, scores the mapping for each D. The queues hold
eight words, as in the RTL; --queue-depth 4 gives the figures of the first
analysis.
"""

import argparse
import math

import numpy as np

RING = 16384
WORDS = RING // 8
DEPTHS = np.arange(1, 65)
BLOCKS = (2, 3, 4, 5, 7, 11, 31, 63, 64, 99, 127, 128, 200, 254, 255)
QUEUE_DEPTH = 8
WORDS_PER_CYCLE = 2
TAKES = 128
STARTS = (0, 4100, 8200, 12300)


def parity(w, bits):
    value = np.zeros_like(w)
    for bit in bits:
        value ^= (w >> bit) & 1
    return value


def skew_map(bits0, bits1):
    def bank(w):
        return (w & 3) ^ parity(w, bits0) ^ (parity(w, bits1) << 1)
    return bank


def bank_add_all(w):
    skew = np.zeros_like(w)
    for shift in range(2, 11, 2):
        skew += (w >> shift) & 3
    return (w + skew) & 3


MAPPINGS = {
    "linear": skew_map((), ()),
    "xor w[3:2]": skew_map((2,), (3,)),
    "add all digits": bank_add_all,
    "skew 2-bit (4,6)(3,6)": skew_map((4, 6), (3, 6)),
    "skew 2-bit (3,7)(2,3)": skew_map((3, 7), (2, 3)),
    "gray w[4:3]": skew_map((3, 4), (4,)),
}
CHOSEN = "skew 2-bit (3,7)(2,3)"
GRAY = "gray w[4:3]"
SKEWED_DEPTHS = {16, 17, 30, 31, 32, 33, 34, 35, 48, 49, 59, 60, 61}
GRAY_DEPTHS = {62, 63, 64}


def takes(block, depth, start):
    """Ring positions of the bytes of TAKES takes from byte start, -1 for an empty slot."""
    n = np.arange(start, start + 4 * TAKES + 8)
    position = ((n // block) * block + (n % block) * depth) % RING
    rows = []
    index = 0
    while len(rows) < TAKES:
        count = 4
        if block < 4:
            left = block - (start + index) % block
            count = min(4, left + block - 1)
        rows.append([position[index + t] if t < count else -1 for t in range(4)])
        index += count
    return rows


def write_rate(slots, mapping, queue_depth):
    """Mean bytes a cycle of each stream of takes: streams x TAKES x 4 slots."""
    streams = slots.shape[0]
    valid_all = slots >= 0
    word_all = np.where(valid_all, slots >> 3, -1)
    bank_all = mapping(np.where(valid_all, word_all, 0))
    row = np.arange(streams)
    queue = np.zeros((streams, 4), dtype=int)
    index = np.zeros(streams, dtype=int)
    left = valid_all[:, 0, :].copy()
    cycles = np.zeros(streams, dtype=int)
    moved = np.zeros(streams, dtype=int)
    done = np.zeros(streams, dtype=bool)
    while not done.all():
        active = ~done
        cycles += active
        at = np.minimum(index, TAKES - 1)
        word = word_all[row, at]
        bank = bank_all[row, at]
        count = np.zeros((streams, 4), dtype=int)
        going = active.copy()
        enter = np.zeros((streams, 4), dtype=bool)
        for t in range(4):
            leader = left[:, t].copy()
            for u in range(t):
                leader &= ~(left[:, u] & (word[:, u] == word[:, t]))
            need = count[row, bank[:, t]] + leader
            fits = going & left[:, t] & (need <= WORDS_PER_CYCLE) & (need <= queue_depth - queue[row, bank[:, t]])
            going &= fits | ~left[:, t]
            enter[:, t] = fits
            count[row, bank[:, t]] = np.where(fits, need, count[row, bank[:, t]])
        queue += count
        moved += enter.sum(axis=1)
        left &= ~enter
        finished = active & ~left.any(axis=1)
        index += finished
        done |= index >= TAKES
        nxt = np.minimum(index, TAKES - 1)
        left = np.where(finished[:, None], valid_all[row, nxt], left)
        queue = np.maximum(queue - 1, 0)
    return moved / cycles


def read_collisions(mapping):
    w = np.arange(WORDS)
    return float(np.mean(mapping(w) == mapping((w + 1) % WORDS)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH, help="words a bank queue holds")
    parser.add_argument("--every-block", action="store_true", help="every I from 2 to 255, not the listed ones")
    args = parser.parse_args()

    blocks = tuple(range(2, 256)) if args.every_block else BLOCKS
    configs = [(int(d), i) for d in DEPTHS for i in blocks if math.gcd(i, int(d)) == 1]
    slots = np.array([takes(i, d, s) for d, i in configs for s in STARTS])
    print(f"{len(configs)} configurations, D = 1 to 64 and I in {'2 to 255' if args.every_block else blocks}, "
          f"{len(STARTS)} x {TAKES} takes each, queues of {args.queue_depth} words")
    print()

    rates = {}
    shortest = {}
    for name, mapping in MAPPINGS.items():
        per_stream = write_rate(slots, mapping, args.queue_depth).reshape(len(configs), len(STARTS)).mean(axis=1)
        by_depth = np.array([min(r for (d, i), r in zip(configs, per_stream) if d == depth and i >= 4)
                             for depth in DEPTHS])
        short = min(r for (_, i), r in zip(configs, per_stream) if i < 4)
        rates[name] = by_depth
        shortest[name] = short

    print(f"{'mapping':24} {'worst D':>8} {'rate':>5} {'mean':>5} {'I<4':>5} {'rd coll':>8}")
    for name, mapping in MAPPINGS.items():
        r = rates[name]
        print(f"{name:24} {int(DEPTHS[np.argmin(r)]):8d} {r.min():5.2f} {r.mean():5.2f} {shortest[name]:5.2f} "
              f"{100.0 * read_collisions(mapping):7.2f}%")

    linear = rates["linear"]
    skewed = rates[CHOSEN]
    use_skew = skewed > linear + 0.05
    both = np.where(use_skew, skewed, linear)
    print(f"{'linear or ' + CHOSEN[5:]:24} {int(DEPTHS[np.argmin(both)]):8d} {both.min():5.2f} {both.mean():5.2f}")
    print()
    print("rate: bytes a cycle at the worst block length from 4 up of the worst depth, no reads")
    print("mean: the mean over depths of that worst rate; I<4: worst rate at I = 2 or 3, any depth")
    print("rd coll: share of sequential word pairs that fall in one bank")
    print()
    print(f"Skewed depths ({CHOSEN} beats linear by more than 0.05 bytes a cycle):")
    print(" ".join(str(int(d)) for d in DEPTHS[use_skew]))
    gray = rates[GRAY]
    print()
    print(f"Gray depths ({GRAY} beats the better of the two by more than 0.05 bytes a cycle):")
    print(" ".join(str(int(d)) for d in DEPTHS[gray > both + 0.05]))
    rule = np.where([int(d) in SKEWED_DEPTHS for d in DEPTHS], skewed, linear)
    rule = np.where([int(d) in GRAY_DEPTHS for d in DEPTHS], gray, rule)
    print()
    print(f"Rule of the RTL, skewed at D in {sorted(SKEWED_DEPTHS)}, Gray at D in {sorted(GRAY_DEPTHS)}:")
    print(f"worst D {int(DEPTHS[np.argmin(rule)])}, rate {rule.min():4.2f}, mean {rule.mean():4.2f}")
    print()
    print("By depth: linear, skewed, Gray, rule of the RTL")
    line = []
    for k, d in enumerate(DEPTHS):
        line.append(f"D{int(d):<2} {linear[k]:4.2f} {skewed[k]:4.2f} {gray[k]:4.2f} {rule[k]:4.2f}")
        if len(line) == 4:
            print("   ".join(line))
            line = []


if __name__ == "__main__":
    main()
