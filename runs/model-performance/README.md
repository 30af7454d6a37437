# Model Performance with the Default Tables

## 1. Run

The figures come from the reference model alone, with the nominal geometry and the default tables (T = 4, S = 2). Each unit takes the peaks of its first two blocks in the order band, row pair, column pair, as the resolver RTL does, and every further peak sets the overflow flag. The saturating multiplicity is min(multiplicity, 3), and overflow is sent only in its own bit. Tracks come from the beam line with phi0 uniform over the ring and curvature uniform over the full range, or over one curvature row, on top of random chip occupancy. The commands below made the figure files in this folder, all with seed 7, and were run side by side.

```
python3 tools/performance.py --output runs/model-performance/figures.txt &
python3 tools/performance.py --collection strongest --output runs/model-performance/figures_strongest.txt &
python3 tools/performance.py --quota 170 --output runs/model-performance/figures_quota170.txt &
python3 tools/performance.py --threshold 5 --output runs/model-performance/figures_threshold5.txt &
wait
```

Each run took 444 to 451 s on a shared machine. make -j2 performance runs the first two. The --collection, --quota and --threshold options change the model only and are kept for comparison. The strongest collection keeps the two strongest peaks of a unit, with ties in block order. A quota of 170, the number of blocks in a unit, never overflows and gives the same result in either order. All runs draw the same events, so their figures can be compared frame by frame.

A track is found when a kept candidate has the track's own chip among its hit chips in at least T layers. Any kept candidate counts, including those beyond the three road words. A fake road is a kept candidate that is found for no track of its frame. The distance of a found track is taken from the first such candidate in rank order to the road that holds the track's phi0 and curvature, in rows and in columns (with phi wrapping). The multiplicity of a frame is compared with its number of tracks.

## 2. Efficiency and Fake Roads versus Background

The table below gives the figures for 2,000 frames with one track at each occupancy, and for 2,000 frames without a track. The 90th percentiles are the smallest distance that covers 90 % of the found tracks.

| Occupancy | Found | Efficiency | Fakes per frame | Fakes per empty frame | Overflow | Overflow, empty | Rows, mean | Rows, p90 | Columns, mean | Columns, p90 |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 0 %   | 2000 | 1.0000 | 0.0000 | 0.0000 | 0.347 | 0.0000 | 7.28 | 13 | 1.86 | 4 |
| 0.5 % | 1980 | 0.9900 | 0.0105 | 0.0000 | 0.344 | 0.0000 | 7.19 | 13 | 1.84 | 4 |
| 1 %   | 1959 | 0.9795 | 0.0220 | 0.0005 | 0.369 | 0.0000 | 7.24 | 13 | 1.86 | 4 |
| 2 %   | 1927 | 0.9635 | 0.0410 | 0.0050 | 0.380 | 0.0005 | 7.15 | 13 | 1.80 | 4 |
| 5 %   | 1770 | 0.8850 | 0.2280 | 0.1005 | 0.506 | 0.0225 | 7.18 | 13 | 1.82 | 4 |

Every track is found without background. With background the efficiency falls to 0.9635 at 2 % and 0.8850 at 5 %, and a frame with a track holds about eight times as many fake roads at 2 % as an empty frame. Both losses come from the quota (section 6). The found candidate lies 7.2 to 7.3 rows from the true road on average at every level, and within 4 columns for 90 % of tracks.

## 3. Efficiency and Fake Roads versus Curvature Row

The next table gives the figures for 100 tracks in each curvature row at 0, 2 and 5 % occupancy. The row offset is the mean signed row of the found candidate minus the true row, and the overflow rate is taken without background.

| Row | Efficiency 0 % | Efficiency 2 % | Efficiency 5 % | Fakes 0 % | Fakes 2 % | Fakes 5 % | Overflow 0 % | Row offset 0 % | Rows, p90 0 % |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 0  | 1.00 | 1.00 | 1.00 | 0.00 | 0.01 | 0.08 | 0.01 | +0.0  | 0  |
| 1  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.16 | 0.00 | -0.8  | 1  |
| 2  | 1.00 | 1.00 | 0.99 | 0.00 | 0.01 | 0.11 | 0.00 | -2.0  | 2  |
| 3  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.11 | 0.00 | -2.9  | 3  |
| 4  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.03 | 0.00 | -3.9  | 4  |
| 5  | 1.00 | 1.00 | 0.98 | 0.00 | 0.00 | 0.16 | 0.00 | -4.3  | 5  |
| 6  | 1.00 | 0.99 | 0.97 | 0.00 | 0.03 | 0.14 | 0.00 | -5.0  | 6  |
| 7  | 1.00 | 0.99 | 0.95 | 0.00 | 0.01 | 0.09 | 0.00 | -5.3  | 7  |
| 8  | 1.00 | 0.97 | 0.95 | 0.00 | 0.04 | 0.11 | 0.00 | -6.0  | 8  |
| 9  | 1.00 | 0.99 | 0.93 | 0.00 | 0.01 | 0.17 | 0.00 | -6.1  | 9  |
| 10 | 1.00 | 0.98 | 0.94 | 0.00 | 0.02 | 0.20 | 0.00 | -7.1  | 10 |
| 11 | 1.00 | 0.98 | 0.90 | 0.00 | 0.02 | 0.25 | 0.00 | -7.4  | 9  |
| 12 | 1.00 | 0.98 | 0.91 | 0.00 | 0.03 | 0.13 | 0.03 | -7.7  | 8  |
| 13 | 1.00 | 0.99 | 0.90 | 0.00 | 0.01 | 0.26 | 0.22 | -6.3  | 9  |
| 14 | 1.00 | 0.97 | 0.84 | 0.00 | 0.04 | 0.26 | 0.21 | -7.5  | 10 |
| 15 | 1.00 | 0.99 | 0.91 | 0.00 | 0.01 | 0.20 | 0.42 | -7.2  | 11 |
| 16 | 1.00 | 0.99 | 0.93 | 0.00 | 0.01 | 0.13 | 0.49 | -6.8  | 12 |
| 17 | 1.00 | 0.99 | 0.89 | 0.00 | 0.01 | 0.22 | 0.46 | -7.3  | 13 |
| 18 | 1.00 | 0.95 | 0.85 | 0.00 | 0.05 | 0.26 | 0.73 | -7.0  | 7  |
| 19 | 1.00 | 0.99 | 0.84 | 0.00 | 0.03 | 0.28 | 0.77 | -7.1  | 10 |
| 20 | 1.00 | 0.95 | 0.92 | 0.00 | 0.05 | 0.13 | 0.86 | -8.1  | 11 |
| 21 | 1.00 | 0.96 | 0.81 | 0.00 | 0.05 | 0.33 | 0.86 | -9.4  | 12 |
| 22 | 1.00 | 0.97 | 0.89 | 0.00 | 0.03 | 0.33 | 0.91 | -11.1 | 14 |
| 23 | 1.00 | 0.96 | 0.81 | 0.00 | 0.04 | 0.33 | 0.95 | -13.5 | 15 |
| 24 | 1.00 | 0.98 | 0.83 | 0.00 | 0.02 | 0.31 | 0.91 | -12.8 | 16 |
| 25 | 1.00 | 0.88 | 0.78 | 0.00 | 0.12 | 0.33 | 0.65 | -11.2 | 17 |
| 26 | 1.00 | 0.87 | 0.75 | 0.00 | 0.13 | 0.43 | 0.43 | -9.0  | 18 |
| 27 | 1.00 | 0.88 | 0.77 | 0.00 | 0.14 | 0.35 | 0.37 | -8.9  | 11 |
| 28 | 1.00 | 0.92 | 0.75 | 0.00 | 0.08 | 0.34 | 0.33 | -7.7  | 12 |
| 29 | 1.00 | 0.90 | 0.71 | 0.00 | 0.10 | 0.43 | 0.34 | -7.7  | 13 |
| 30 | 1.00 | 0.92 | 0.68 | 0.00 | 0.08 | 0.40 | 0.38 | -7.9  | 14 |
| 31 | 1.00 | 0.89 | 0.82 | 0.00 | 0.11 | 0.27 | 0.27 | -6.7  | 9  |
| 32 | 1.00 | 0.90 | 0.69 | 0.00 | 0.10 | 0.43 | 0.22 | -7.3  | 16 |
| 33 | 1.00 | 0.94 | 0.75 | 0.00 | 0.06 | 0.40 | 0.15 | -7.3  | 11 |

Every track is found without background, rows 0 and 33 included. With background the loss grows with the row. At 2 % the efficiency is 0.95 or more up to row 24 and 0.87 to 0.94 in rows 25 to 33. At 5 % it is 0.93 to 1.00 in rows 0 to 10 and 0.68 to 0.82 in rows 25 to 33. The blocks of a track's low rows come first in the quota order, so the higher a track lies, the more peaks from its halo and from background can take both places of its unit first. From row 8 on the found candidate lies 6.0 to 13.5 rows below the true road on average, and the 90th percentile reaches 18 rows in row 26. The road words therefore place 90 % of tracks within 4 columns in phi but only coarsely in curvature.

## 4. Multiplicity

The table below compares the multiplicity with the number of tracks for 1,000 frames per entry. "Equal", "below" and "above" are fractions of frames, and the efficiency is taken over all tracks of the entry.

| Occupancy | Tracks | Equal | Below | Above | Overflow | Efficiency |
|---:|---:|---:|---:|---:|---:|---:|
| 0 %   | 1 | 1.000 | 0.000 | 0.000 | 0.348 | 1.000 |
| 0 %   | 2 | 0.916 | 0.083 | 0.001 | 0.628 | 0.945 |
| 0 %   | 3 | 0.763 | 0.237 | 0.000 | 0.792 | 0.897 |
| 0.5 % | 1 | 0.999 | 0.000 | 0.001 | 0.353 | 0.987 |
| 0.5 % | 2 | 0.921 | 0.078 | 0.001 | 0.618 | 0.946 |
| 0.5 % | 3 | 0.772 | 0.228 | 0.000 | 0.808 | 0.880 |
| 2 %   | 1 | 0.995 | 0.000 | 0.005 | 0.416 | 0.944 |
| 2 %   | 2 | 0.925 | 0.068 | 0.007 | 0.667 | 0.908 |
| 2 %   | 3 | 0.757 | 0.234 | 0.009 | 0.835 | 0.849 |
| 5 %   | 1 | 0.903 | 0.000 | 0.097 | 0.508 | 0.889 |
| 5 %   | 2 | 0.815 | 0.072 | 0.113 | 0.786 | 0.816 |
| 5 %   | 3 | 0.715 | 0.213 | 0.072 | 0.907 | 0.767 |

A single track without background always gives a multiplicity of 1. With two tracks the multiplicity falls short in 7 to 8 % of frames, and with three tracks in 21 to 24 %. At 5 % background roads add to the count in 7 to 11 % of frames.

## 5. Overflow

The overflow flag is set when any unit holds more than two peaks, so its rate does not depend on the collection order. It is set in 34.7 % of single-track frames without background and in 50.6 % at 5 %, while empty frames set it in 2.25 % at 5 % and never below 1 %. Single tracks in rows 13 to 33 fill a unit with peaks from their halo, and the rate reaches 0.95 in row 23. The flag never changes a count. No single-track frame without background has a multiplicity above 1, so none of the 34.7 % reports a saturating multiplicity of 3. The model self-test checks frame by frame that the saturating multiplicity is min(multiplicity, 3) with the flag set.

## 6. Block Order versus Strongest First

The table below compares the block-order quota with a quota that keeps the two strongest peaks of each unit, on the same frames, with the unlimited quota as a reference. Efficiencies and fakes are for one track per frame, and "below" is the fraction of frames whose multiplicity is short of the number of tracks.

| Figure                                 | Block order | Strongest first | Unlimited |
|---|---:|---:|---:|
| Efficiency, 0 %                        | 1.0000 | 1.0000 | 1.0000 |
| Efficiency, 0.5 %                      | 0.9900 | 1.0000 | 1.0000 |
| Efficiency, 1 %                        | 0.9795 | 0.9985 | 0.9985 |
| Efficiency, 2 %                        | 0.9635 | 0.9975 | 0.9975 |
| Efficiency, 5 %                        | 0.8850 | 0.9835 | 0.9835 |
| Fakes per frame with a track, 2 %      | 0.0410 | 0.0045 | 0.0045 |
| Fakes per frame with a track, 5 %      | 0.2280 | 0.1170 | 0.1310 |
| Rows to the true road, mean and p90    | 7.28, 13 | 6.03, 9 | 6.03, 9 |
| Columns to the true road, mean and p90 | 1.86, 4 | 1.49, 3 | 1.49, 3 |
| Below, two tracks, 0 %                 | 0.083 | 0.066 | 0.037 |
| Below, three tracks, 0 %               | 0.237 | 0.176 | 0.116 |
| Below, two tracks, 2 %                 | 0.068 | 0.066 | 0.040 |
| Below, three tracks, 2 %               | 0.234 | 0.185 | 0.118 |
| Overflow, one track, 0 %               | 0.347 | 0.347 | 0 |
| Extraction cost                        | as built | about 8,000 LUT4 more in the extraction | not built |

Strongest first would recover most of the efficiency lost to background, but its extraction needs about 8,000 more LUT4 than the device has room for (Specification, section 7.1), so block order is kept. A separate check of 1,500 single-track frames at 2 % found 76 tracks lost in block order and 4 with strongest first. In 72 of the 76 strongest first finds the track, and in every one of these both places of the track's unit hold peaks at lower rows than the track's own peak. In 71 of them a taken peak mixes 2 or 3 of the track's chips with background chips. Such a peak is not found for the track, so when it is kept it counts as a fake road, which accounts for the higher fake rate. At 5 % the same check found 119 losses against 20, and 99 of the 119 show the same pattern.

The figures of the strongest-first file equal, line for line, those that this record held when strongest first was the model's default, apart from the command and the run time.

## 7. Noisy Layer

One layer at a random occupancy of 5 to 100 %, with the other four layers empty, was run for 1,000 frames per setting, each layer in turn. The table below shows that it never fires a road.

| Threshold | Window masks | Frames | Fired roads | Peaks |
|---:|---:|---:|---:|---:|
| 3 | default  | 1000 | 0 | 0 |
| 4 | default  | 1000 | 0 | 0 |
| 5 | default  | 1000 | 0 | 0 |
| 3 | all open | 1000 | 0 | 0 |

A road votes once per layer whatever the number of its hit candidates, so one layer gives at most one vote. The tool exits with an error if any road fires. In a scratch copy of the model whose layer vote counts the hit candidates, a run with --frames 1 --row-tracks 1 --multiplicity-frames 1 --noisy-frames 20 fired 38,828 roads and 92 peaks in the all-open setting, and the tool exited with status 1. The default masks hold at most two candidates per layer, so they do not show that fault at T = 3.

## 8. Threshold 5

With T = 5 only 5-vote roads fire, so every peak has the same strength and both collection orders take the same peaks. The overflow rate of a single clean track falls to 4.6 %, and the efficiency falls to 0.9465 at 2 % and 0.8730 at 5 %. Under the found rule a 5-vote road must then hold the track's own chip in all five layers, so a road that mixes track and background chips is not counted as found. Such roads make up the fakes per frame with a track (0.0535 at 2 %), since empty frames give none at 2 %. The figures are in figures_threshold5.txt.

## 9. Not Checked

The figures are from the model only. The RTL is compared with the model's decisions by the unit and top-level testbenches, not by these runs. The samples are 100 tracks per row and 1,000 frames per multiplicity entry, so a fraction near 0.05 carries a statistical error of about 0.02 per row and 0.007 per multiplicity entry. The comparison of section 6 is less uncertain, because every collection sees the same frames and only frames whose result changes enter a difference. The separate checks of section 6 used their own seed and are not committed.
