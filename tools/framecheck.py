#!/usr/bin/env python3
# ============================================================================
# framecheck.py  False-lock search over wrong bit offsets
# ============================================================================

import argparse
import sys
import time

import numpy as np

LOCK_WORDS = 32
CONSTANT_FRAMES = 40
RANDOM_FRAMES = 64
DENSITIES = (0.005, 0.02, 0.05, 0.10, 0.50)


def parity(values, mask):
    bits = values & mask
    result = np.zeros_like(values)
    for b in range(16):
        result ^= (bits >> b) & 1
    return result


def groups(uncrossed):
    # crossed: bit 15 covers payload 6:0, bit 14 covers 13:7
    low, high = 0x007F, 0x3F80
    return (high, low) if uncrossed else (low, high)


def encode(payloads, frames, uncrossed):
    group15, group14 = groups(uncrossed)
    check15 = ((frames >> 1) & 1) ^ parity(payloads, group15)
    check14 = (frames & 1) ^ parity(payloads, group14)
    return (check15 << 15) | (check14 << 14) | payloads


def decode(words, uncrossed):
    group15, group14 = groups(uncrossed)
    return ((((words >> 15) & 1) ^ parity(words, group15)) << 1) | (((words >> 14) & 1) ^ parity(words, group14))


def locks(words, offset, uncrossed):
    """True for every stream (row) that meets the lock rule at this offset."""
    if offset == 0:
        window = words
    else:
        window = ((words[:, :-1] << offset) | (words[:, 1:] >> (16 - offset))) & 0xFFFF
    frames = decode(window, uncrossed)
    counting = (frames[:, 1:] == (frames[:, :-1] + 1) % 4).astype(np.int64)

    # a lock needs LOCK_WORDS words, so LOCK_WORDS - 1 steps in a row
    run = LOCK_WORDS - 1
    total = np.concatenate([np.zeros((counting.shape[0], 1), dtype=np.int64), np.cumsum(counting, axis=1)], axis=1)
    return ((total[:, run:] - total[:, :-run]) == run).any(axis=1)


def constant_streams(uncrossed):
    payloads = np.arange(1 << 14, dtype=np.int64)[:, None]
    frames = np.arange(CONSTANT_FRAMES, dtype=np.int64)[None, :]
    return encode(np.broadcast_to(payloads, (payloads.shape[0], CONSTANT_FRAMES)), frames % 4, uncrossed)


def random_streams(generator, density, count, uncrossed):
    bits = generator.random((count, RANDOM_FRAMES, 14)) < density
    payloads = (bits * (1 << np.arange(14))).sum(axis=2).astype(np.int64)
    start = generator.integers(0, 1 << 20, size=(count, 1))
    frames = (start + np.arange(RANDOM_FRAMES)[None, :]) % 4
    return encode(payloads, frames, uncrossed)


def main():
    parser = argparse.ArgumentParser(description="Count false locks of the lane word format at wrong bit offsets.")
    parser.add_argument("--uncrossed", action="store_true", help="use the old grouping, bit 15 over payload 13:7")
    parser.add_argument("--streams", type=int, default=4000, help="random streams per density and offset")
    parser.add_argument("--seed", type=int, default=20261221)
    args = parser.parse_args()

    started = time.time()
    generator = np.random.default_rng(args.seed)
    grouping = "uncrossed (bit 15 over 13:7)" if args.uncrossed else "crossed (bit 15 over 6:0)"
    print(f"grouping {grouping}, seed {args.seed}, {args.streams} random streams per density and offset")

    constant = constant_streams(args.uncrossed)
    randoms = {d: random_streams(generator, d, args.streams, args.uncrossed) for d in DENSITIES}

    # true offset must lock every stream
    control = [int(locks(constant, 0, args.uncrossed).sum())]
    control += [int(locks(randoms[d], 0, args.uncrossed).sum()) for d in DENSITIES]
    expected = [constant.shape[0]] + [args.streams] * len(DENSITIES)
    control_ok = control == expected

    header = "offset  constant " + " ".join(f"{f'rand {d:.3f}':>11}" for d in DENSITIES)
    print(header)
    print(f"{0:>6}  {control[0]:>8} " + " ".join(f"{c:>11}" for c in control[1:]) + "   (true offset, all must lock)")

    false_locks = 0
    for offset in range(1, 16):
        counts = [int(locks(constant, offset, args.uncrossed).sum())]
        counts += [int(locks(randoms[d], offset, args.uncrossed).sum()) for d in DENSITIES]
        false_locks += sum(counts)
        print(f"{offset:>6}  {counts[0]:>8} " + " ".join(f"{c:>11}" for c in counts[1:]))

    print(f"false locks {false_locks}, run time {time.time() - started:.1f} s")
    if not control_ok:
        print("FAIL: the true offset did not lock every stream, so the search itself is broken")
        return 1
    if false_locks:
        print("FAIL: false locks found")
        return 1
    print("PASS: no false lock at any wrong offset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
