# Frame Format False-Lock Search

## 1. Run

The search encodes streams of consecutive lane words, takes a 16-bit window at every wrong bit offset (1 to 15), and applies the lock rule of the specification's lock section: 32 consecutive words whose decoded frame numbers count up by one modulo 4. Every constant payload (16,384) is run as a 40-frame stream. Sparse random payloads are run as 4,000 streams of 64 frames per offset at each of five bit densities (0.5, 2, 5, 10 and 50 %), with seed 20261221. Offset 0 is run as well, and every stream must lock there, or the search itself is declared broken.

The two runs below were made with these commands.

```
python3 tools/framecheck.py
python3 tools/framecheck.py --uncrossed
```

## 2. Results

The table below gives the falsely locking streams for both parity groupings. Offsets not listed gave no false lock in either run.

| Grouping | Offset | Constant payloads | Random 0.5 % | Random 2 % | Random 5 % and above | Exit |
|---|---:|---:|---:|---:|---:|---:|
| crossed (bit 15 over 6:0)    | 1 to 15 | 0     | 0     | 0 | 0 | 0 |
| uncrossed (bit 15 over 13:7) | 8       | 8,192 | 1,374 | 2 | 0 | 1 |

The crossed grouping gave no false lock at any wrong offset, and every stream locked at offset 0. The uncrossed grouping locked 8,192 constant payloads at offset 8, the all-zero payload included, and the run exited non-zero. Each run took about 2 s.

## 3. Cause

At offset 8 the window holds the low byte of word n followed by the high byte of word n + 1. With the uncrossed grouping both decoded check bits then equal those of frame n + 1 XOR the same payload parity (bits 13:8 and 5:0), so half of all constant payloads decode frame n + 1 in every frame and count up. Crossing the groups removes this, because the two decoded bits then carry different parities.
