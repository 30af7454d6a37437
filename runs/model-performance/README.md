# Model Performance with the Default Tables

## 1. Run

The figures come from the reference model alone, with the nominal geometry and the default tables (T = 4, S = 2). Each unit keeps its two strongest peaks, and the saturating multiplicity is min(multiplicity, 3) whatever the overflow flag. Tracks come from the beam line with phi0 uniform over the ring and curvature uniform over the full range, or over one curvature row, on top of random chip occupancy. The commands below made the figure files in this folder, all with seed 7.

```
python3 tools/performance.py --output runs/model-performance/figures.txt
python3 tools/performance.py --quota 3 --output runs/model-performance/figures_quota3.txt
python3 tools/performance.py --quota 4 --output runs/model-performance/figures_quota4.txt
python3 tools/performance.py --quota 170 --output runs/model-performance/figures_quota170.txt
python3 tools/performance.py --threshold 5 --output runs/model-performance/figures_threshold5.txt
```

The first command is also run by make performance. Each run took 204 to 215 s. The --quota and --threshold options change the model only and are kept for comparison. A quota of 170, the number of blocks in a unit, never overflows. The runs draw the same events, so their figures can be compared frame by frame.

A track is found when a kept candidate has the track's own chip among its hit chips in at least T layers. Any kept candidate counts, including those beyond the three road words. A fake road is a kept candidate that is found for no track of its frame. The distance of a found track is taken from the first such candidate in rank order to the road that holds the track's phi0 and curvature, in rows and in columns (with phi wrapping). The multiplicity of a frame is compared with its number of tracks.

## 2. Efficiency and Fake Roads versus Background

The table below gives the figures for 2,000 frames with one track at each occupancy, and for 2,000 frames without a track. The 90th percentiles are the smallest distance that covers 90 % of the found tracks.

| Occupancy | Found | Efficiency | Fakes per frame | Fakes per empty frame | Overflow | Overflow, empty | Rows, mean | Rows, p90 | Columns, mean | Columns, p90 |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 0 %   | 2000 | 1.0000 | 0.0000 | 0.0000 | 0.347 | 0.0000 | 6.03 | 9  | 1.49 | 3 |
| 0.5 % | 2000 | 1.0000 | 0.0005 | 0.0000 | 0.344 | 0.0000 | 6.04 | 9  | 1.50 | 3 |
| 1 %   | 1997 | 0.9985 | 0.0015 | 0.0005 | 0.369 | 0.0000 | 6.17 | 10 | 1.54 | 3 |
| 2 %   | 1995 | 0.9975 | 0.0045 | 0.0050 | 0.380 | 0.0005 | 6.17 | 10 | 1.52 | 3 |
| 5 %   | 1967 | 0.9835 | 0.1170 | 0.1005 | 0.506 | 0.0225 | 6.33 | 10 | 1.57 | 3 |

The fake-road rate is set by the background. It is close to the rate of empty frames, and it rises steeply between 2 and 5 %.

## 3. Efficiency and Fake Roads versus Curvature Row

The next table gives the figures for 100 tracks in each curvature row at 0, 2 and 5 % occupancy. The row offset is the mean signed row of the found candidate minus the true row, and the overflow rate is taken without background.

| Row | Efficiency 0 % | Efficiency 2 % | Efficiency 5 % | Fakes 0 % | Fakes 2 % | Fakes 5 % | Overflow 0 % | Row offset 0 % | Rows, p90 0 % |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 0  | 1.00 | 1.00 | 1.00 | 0.00 | 0.01 | 0.08 | 0.01 | +0.0 | 0  |
| 1  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.16 | 0.00 | -0.8 | 1  |
| 2  | 1.00 | 1.00 | 0.99 | 0.00 | 0.01 | 0.11 | 0.00 | -2.0 | 2  |
| 3  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.11 | 0.00 | -2.9 | 3  |
| 4  | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.03 | 0.00 | -3.9 | 4  |
| 5  | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.14 | 0.00 | -4.3 | 5  |
| 6  | 1.00 | 1.00 | 0.98 | 0.00 | 0.02 | 0.12 | 0.00 | -5.0 | 6  |
| 7  | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.05 | 0.00 | -5.3 | 7  |
| 8  | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.07 | 0.00 | -6.0 | 8  |
| 9  | 1.00 | 1.00 | 0.96 | 0.00 | 0.00 | 0.13 | 0.00 | -6.1 | 9  |
| 10 | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.12 | 0.00 | -7.1 | 10 |
| 11 | 1.00 | 1.00 | 0.97 | 0.00 | 0.00 | 0.17 | 0.00 | -7.4 | 9  |
| 12 | 1.00 | 1.00 | 0.97 | 0.00 | 0.01 | 0.04 | 0.03 | -7.7 | 8  |
| 13 | 1.00 | 1.00 | 0.98 | 0.00 | 0.00 | 0.15 | 0.22 | -6.3 | 9  |
| 14 | 1.00 | 0.99 | 0.98 | 0.00 | 0.02 | 0.12 | 0.21 | -7.5 | 10 |
| 15 | 1.00 | 1.00 | 0.95 | 0.00 | 0.00 | 0.16 | 0.42 | -7.2 | 11 |
| 16 | 1.00 | 0.99 | 0.98 | 0.00 | 0.01 | 0.08 | 0.49 | -6.8 | 12 |
| 17 | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.08 | 0.46 | -7.3 | 13 |
| 18 | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.10 | 0.73 | -6.9 | 7  |
| 19 | 1.00 | 1.00 | 0.96 | 0.00 | 0.00 | 0.14 | 0.77 | -7.2 | 8  |
| 20 | 1.00 | 1.00 | 0.99 | 0.00 | 0.01 | 0.05 | 0.86 | -7.5 | 9  |
| 21 | 1.00 | 1.00 | 0.96 | 0.00 | 0.01 | 0.16 | 0.86 | -7.3 | 10 |
| 22 | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.20 | 0.91 | -6.7 | 11 |
| 23 | 1.00 | 1.00 | 1.00 | 0.00 | 0.00 | 0.10 | 0.95 | -7.0 | 8  |
| 24 | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.14 | 0.91 | -7.2 | 8  |
| 25 | 1.00 | 1.00 | 0.98 | 0.00 | 0.00 | 0.08 | 0.65 | -6.7 | 9  |
| 26 | 1.00 | 1.00 | 0.97 | 0.00 | 0.00 | 0.22 | 0.43 | -6.3 | 10 |
| 27 | 1.00 | 0.99 | 0.96 | 0.00 | 0.01 | 0.16 | 0.37 | -6.6 | 10 |
| 28 | 1.00 | 1.00 | 0.98 | 0.00 | 0.00 | 0.09 | 0.33 | -6.4 | 9  |
| 29 | 1.00 | 1.00 | 0.95 | 0.00 | 0.00 | 0.17 | 0.34 | -6.4 | 7  |
| 30 | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.07 | 0.38 | -6.7 | 8  |
| 31 | 1.00 | 0.99 | 0.99 | 0.00 | 0.01 | 0.09 | 0.27 | -6.2 | 9  |
| 32 | 1.00 | 1.00 | 0.99 | 0.00 | 0.00 | 0.11 | 0.22 | -6.6 | 10 |
| 33 | 1.00 | 1.00 | 0.97 | 0.00 | 0.00 | 0.18 | 0.15 | -6.9 | 11 |

Every track is found without background, rows 0 and 33 included. From row 8 on, the found candidate lies about 6 to 8 rows below the true road, and the 90th percentile reaches 13 rows. One track gives a ridge of 5-vote roads 7 to 13 rows long, and the scan-order tie-break of the peak finder keeps its lowest row. The road words therefore place 90 % of tracks within 3 columns in phi but only coarsely in curvature.

## 4. Multiplicity

The table below compares the multiplicity with the number of tracks for 1,000 frames per entry. "Equal", "below" and "above" are fractions of frames, and the efficiency is taken over all tracks of the entry.

| Occupancy | Tracks | Equal | Below | Above | Overflow | Efficiency |
|---:|---:|---:|---:|---:|---:|---:|
| 0 %   | 1 | 1.000 | 0.000 | 0.000 | 0.348 | 1.000 |
| 0 %   | 2 | 0.933 | 0.066 | 0.001 | 0.628 | 0.958 |
| 0 %   | 3 | 0.824 | 0.176 | 0.000 | 0.792 | 0.925 |
| 0.5 % | 1 | 1.000 | 0.000 | 0.000 | 0.353 | 1.000 |
| 0.5 % | 2 | 0.942 | 0.058 | 0.000 | 0.618 | 0.966 |
| 0.5 % | 3 | 0.814 | 0.186 | 0.000 | 0.808 | 0.918 |
| 2 %   | 1 | 0.997 | 0.000 | 0.003 | 0.416 | 0.997 |
| 2 %   | 2 | 0.930 | 0.066 | 0.004 | 0.667 | 0.958 |
| 2 %   | 3 | 0.811 | 0.185 | 0.004 | 0.835 | 0.912 |
| 5 %   | 1 | 0.912 | 0.000 | 0.088 | 0.508 | 0.977 |
| 5 %   | 2 | 0.842 | 0.064 | 0.094 | 0.786 | 0.929 |
| 5 %   | 3 | 0.772 | 0.175 | 0.053 | 0.907 | 0.893 |

A single track without background always gives a multiplicity of 1, although 35 % of these frames set the overflow flag. With two or three tracks the multiplicity falls short in 6 to 19 % of frames. Most of these frames hold two nearby tracks that are merged, and they remain with any quota (section 5). A separate check of the frames without background that fall short with a quota of 170 found that in 19 of 37 two-track frames and 65 of 116 three-track frames each track had a candidate and one was removed as a duplicate. In the others one track had no peak of its own.

## 5. Unit Quota

The same frames were run with 3, 4 and 170 candidates per unit. The table below gives the fraction of frames whose multiplicity is below the number of tracks, and the overflow rate.

| Occupancy | Tracks | Below, 2 | Below, 3 | Below, 4 | Below, 170 | Overflow, 2 | Overflow, 3 | Overflow, 4 |
|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| 0 %   | 2 | 0.066 | 0.050 | 0.044 | 0.037 | 0.628 | 0.229 | 0.178 |
| 0 %   | 3 | 0.176 | 0.141 | 0.127 | 0.116 | 0.792 | 0.415 | 0.314 |
| 2 %   | 2 | 0.066 | 0.049 | 0.045 | 0.040 | 0.667 | 0.306 | 0.207 |
| 2 %   | 3 | 0.185 | 0.149 | 0.138 | 0.118 | 0.835 | 0.473 | 0.337 |
| 5 %   | 2 | 0.064 | 0.049 | 0.041 | 0.035 | 0.786 | 0.466 | 0.282 |
| 5 %   | 3 | 0.175 | 0.143 | 0.129 | 0.107 | 0.907 | 0.650 | 0.422 |

The quota of 2 costs multiplicity. Without background it loses a track in 2.9 % of two-track frames and 6.0 % of three-track frames beyond what an unlimited quota loses. A quota of 3 leaves 1.3 and 2.5 %, and a quota of 4 leaves 0.7 and 1.1 %. In the lost frames the two places of a unit hold 5-vote peaks, and a peak of another track in the same unit is dropped. A separate check of these frames found both places taken by one track in 14 of 29 two-track losses and 34 of 62 three-track losses, because about one clean track in five splits its ridge into two or three 5-vote peaks. At 5 % a larger quota also keeps more background roads, so the fraction above the number of tracks rises from 0.094 to 0.113 at two tracks. Single-track efficiency and the distances of section 2 do not depend on the quota.

## 6. Noisy Layer

One layer at a random occupancy of 5 to 100 %, with the other four layers empty, was run for 1,000 frames per setting, each layer in turn. The table below shows that it never fires a road.

| Threshold | Window masks | Frames | Fired roads | Peaks |
|---:|---:|---:|---:|---:|
| 3 | default  | 1000 | 0 | 0 |
| 4 | default  | 1000 | 0 | 0 |
| 5 | default  | 1000 | 0 | 0 |
| 3 | all open | 1000 | 0 | 0 |

A road votes once per layer whatever the number of its hit candidates, so one layer gives at most one vote. The tool exits with an error if any road fires. With the layer vote changed to a count of hit candidates in a scratch copy of the model, the all-open setting fired 38,828 roads in 20 frames and the tool failed. The default masks hold at most two candidates per layer, so they do not show that fault at T = 3.

## 7. Threshold 5

With T = 5 the overflow rate of a single clean track falls to 4.6 %, and the efficiency falls to 0.9465 at 2 % and 0.8730 at 5 %. Under the found rule a 5-vote road must then hold the track's own chip in all five layers, so a road that mixes track and background chips is not counted as found. Such roads make up the fakes per frame with a track (0.0535 at 2 %), since empty frames give none at 2 %. The figures are in figures_threshold5.txt.

## 8. Earlier Run

The earlier run used the first-two-peaks-in-block-order collection, a saturating multiplicity forced to 3 by overflow, and a track was found when a kept road lay within one row and one column of the true road. The table below compares it with this run for one track per frame without background.

| Figure | Earlier run | This run |
|---|---:|---:|
| Efficiency (earlier rule, one row) | 0.059 | not measured |
| Efficiency (own chips in T layers) | 1.000 | 1.000 |
| Overflow | 0.347 | 0.347 |
| Saturating multiplicity of 3 | 0.347 | 0.000 |

The overflow rate is unchanged, since a unit still sees more than two peaks from one track. The strongest peaks are now collected, and overflow no longer changes either count.

## 9. Not Checked

The figures are from the model only and were not compared with the RTL. The samples are 100 tracks per row and 1,000 frames per multiplicity entry, so a fraction near 0.05 carries a statistical error of about 0.02 per row and 0.007 per multiplicity entry. The quota comparison is less uncertain, because every quota sees the same frames and only frames whose result changes enter a difference. A second set of 1,000 two-track frames without background, drawn with another seed, lost 1.6 % to the quota of 2 against 2.9 % here.
