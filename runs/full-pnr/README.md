# Full place and route of the image

## 1. Runs

The whole image is synthesized by `make synth` (the units kept as blocks,
synthesized three at a time), packed by `make fit-check` and placed and
routed by `make pnr SEED=1` with the committed constraints:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/top/l1t_top.json \
    --lpf constraints/perseus_l1t.lpf --placer static --seed 1 \
    --report build/pnr-1/report.json --write build/pnr-1/routed.json \
    --textcfg build/pnr-1/l1t_top.config
```

| Run | RTL | Logic cells | FF | Result |
|---|---|---:|---:|---|
| 1 | 3db1e96 | 94,880 (113 %) | 73,898 | placement failed after 579 s |
| 2 | d57eb89 | 94,917 (113 %) | 74,016 | placement failed after 714 s |
| 3 | 992d1a8 with a working copy of the resolver (14,045 cells) | 63,975 (76.5 %) | 42,344 | placed and routed in 3,891 s, three clocks missed |
| 4 to 7 | 56f3185 | 63,724 (76.2 %) | 44,969 | seeds 1 to 4 placed and routed, three clocks missed on each (section 4) |

Runs 1 and 2 could not be placed at 113 % of the logic cells. The fit
revision (select-bit votes, block-level peaks, three candidates a unit, select
tables in EBR) brought the image to 76 %, and run 3 is the first whole image
that was placed and routed. Its resolver was a working copy between two
commits, 241 cells larger than the one committed in 56f3185; the other units
are those of 992d1a8.

## 2. Run 3

The static placer took 790 s and router1 2,713 s.

```
Info: 	        TRELLIS_COMB:   63975/  83640    76%
Info: 	          TRELLIS_FF:   42344/  83640    50%
Info: 	              DP16KD:      61/    208    29%
Info: SA placement time 789.79s
Info: Router1 time 2712.72s
ERROR: Max frequency for clock       '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 102.17 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                      '$glbnet$clk_core': 74.93 MHz (FAIL at 95.26 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_capture_left': 105.59 MHz (FAIL at 127.00 MHz)
```

`tools/report_pnr.py` gives every clock against its target:

| Clock | Target MHz | Fmax MHz | Slack ns | Result |
|---|---:|---:|---:|---|
| clk_capture_left | 127.00 | 105.59 | -1.597 | miss |
| clk_capture_right | 127.00 | 145.01 | 0.978 | met |
| clk_core | 95.26 | 74.93 | -2.847 | miss |
| clk_control | 63.50 | 74.68 | 2.358 | met |
| clk_monitor | 93.01 | 203.21 | 5.831 | met |
| rgmii_rxc | 125.00 | 102.17 | -1.788 | miss |
| reference_clock | 127.00 | 546.75 | 6.045 | met |
| standby_clock | 127.00 | 741.84 | 6.526 | met |

nextpnr reported no hold violation (runs/hold-check says what that covers).
The run was first reported with phy_clock as an untimed miss. That input
drives only the standby PLL, so no register path is timed on it, and it has
been taken out of the clock table of flow/targets.toml (it stays among the
clocks that the constraint file must set).

The hand-budgeted crossings, from the routed design:

| From | To | Bound ns | Routed ns |
|---|---|---:|---:|
| clk_capture_left | clk_core | 26.00 | 4.58 |
| clk_capture_right | clk_core | 26.00 | 6.26 |
| clk_core | clk_capture_left | 31.50 | 2.39 |

## 3. Worst paths

| Clock | Path | Delay ns | Routing ns | Cause |
|---|---|---:|---:|---|
| clk_core | resolver road-word memory (distributed RAM) to `word_early` | 13.34 | 7.26 | an unregistered distributed RAM read followed by the road-word selection in one cycle |
| rgmii_rxc | `reply_target` to the transmitter's header checksum | 9.79 | 5.23 | a 75-element carry path of the IPv4 header checksum in one cycle |
| clk_capture_left | a lane's `aligned_parity` to the group's `loss_count` | 9.47 | 7.97 | the receiver group is spread across the left side; routing is 84 % of the path |
| clk_control | mapper 5's select RAM output to the select bank controller | 13.39 | 7.29 | an EBR read without output register through the 8-unit read multiplexer; meets 63.5 MHz |

The core miss sits in the resolver, which is being rebuilt for its budget,
so the core clock is timed again after that. The other two misses are the
first whole-image figures of blocks that met their targets out of context
(capture fabric 177.7 MHz, Ethernet not timed alone), so each needs its own
fix: a pipelined checksum, and a floorplan or an extra register stage in the
receiver group's status counters.

## 4. Four Seeds of 56f3185

The committed image of 56f3185 (63,724 logic cells) was placed and routed on
seeds 1 to 4 side by side, each with `make pnr SEED=n` (seed 1 is the
committed seed). Each run took 2,679 to 3,257 s, and every run missed three
clocks, so `make pnr` fails on each.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
|---|---:|---:|---:|---:|---:|---|
| clk_capture_left | 127.00 | 100.37 | 101.35 | 92.44 | 105.26 | missed on every seed |
| clk_capture_right | 127.00 | 138.99 | 132.40 | 132.78 | 133.60 | met |
| clk_control | 63.50 | 78.36 | 68.49 | 67.95 | 67.49 | met |
| clk_core | 95.26 | 79.42 | 74.04 | 70.32 | 66.84 | missed on every seed |
| clk_monitor | 93.01 | 235.79 | 266.67 | 243.25 | 260.08 | met |
| reference_clock | 127.00 | 550.36 | 550.96 | 477.10 | 629.72 | met |
| rgmii_rxc | 125.00 | 94.27 | 100.14 | 108.66 | 100.20 | missed on every seed |
| standby_clock | 127.00 | 741.84 | 665.34 | 741.84 | 710.23 | met |

No seed reported a hold violation. The hand-budgeted crossings stayed far
inside their bounds on every seed:

| From | To | Bound ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---:|---:|---:|---:|---:|
| clk_capture_left | clk_core | 26.00 | 4.37 | 4.50 | 4.20 | 4.23 |
| clk_capture_right | clk_core | 26.00 | 5.11 | 5.78 | 5.47 | 4.59 |
| clk_core | clk_capture_left | 31.50 | 3.09 | 2.79 | 2.95 | 2.48 |

The worst core paths are routing between the ring builder in the middle of
the die and the mappers around it:

| Seed | Worst core path | Delay ns | Routing ns |
|---|---|---:|---:|
| 1 | core frame timer's band to a ring bit of the ring builder | 12.59 | 10.92 |
| 2 | ring builder's `ring_frame` to the select RAM address of mapper 2 | 13.51 | 10.75 |
| 3 | ring builder's `ring_frame` to the select RAM address of mapper 5 | 14.22 | 11.46 |
| 4 | ring builder's `ring_frame` to the select RAM address of mapper 1 | 14.96 | 12.20 |

Other worst paths of seed 3:

| Clock | Path | Delay ns | Routing ns |
|---|---|---:|---:|
| clk_capture_left | timing word valid to the board frame counter's Gray copy (clock enable fan-out) | 10.82 | 9.32 |
| rgmii_rxc | `reply_target` to the header checksum | 9.20 | 4.45 |
| clk_control | a held register address to the status sample register | 14.72 | 13.01 |

With the resolver of 56f3185 the core's worst path moved from the resolver
(run 3) to the frame number and band that the core hands to all eight
mappers, whose commit compare picks the select RAM's bank in the same cycle.
Each mapper needs its own registered copy of the frame number with its commit
compare one cycle ahead, and the ring builder's band select its own copies;
the left capture domain needs a replicated clock enable for the board frame
counter, and the Ethernet transmitter a pipelined checksum. None of these
fixes has been made yet, so no clock has had the three attempts that a
listed miss needs.

## 5. Placement

placement.png shows the v2 run of section 6, the last routed whole image
(legend in placement_legend.txt, made by tools/placement_picture.py with
--depth 2). The eight mapper units sit in blocks around the die, the
resolver's candidate stages near their mappers, and the ring builder (red)
still spreads over the whole die because it feeds every unit.

## 6. Timing Fixes, First Attempt (Seed 1)

The causes of section 4 were fixed at their source and the image was placed
and routed again on seed 1 with the static placer. The tree was 207ca73
(the RTL of 56f3185) with the timing changes of 9fe89f5 and, for v1, its
ring builder still feeding its 35 table-load copies from an unregistered
compare. The table gives the figures of `tools/report_pnr.py`.

| Clock | Target MHz | 56f3185 seed 1 | v1 | v2 (9fe89f5 changes) |
|---|---:|---:|---:|---:|
| clk_core | 95.26 | 79.42 | 83.39 | 101.82, met |
| clk_capture_left | 127.00 | 100.37 | 109.33 | 97.99 |
| clk_capture_right | 127.00 | 138.99 | 130.07 | 137.04 |
| clk_control | 63.50 | 78.36 | 63.26 | 67.09 |
| rgmii_rxc | 125.00 | 94.27 | 100.78 | 108.19 |

The v2 run took 2,985 s and reported no hold violation. Its crossings were
4.59, 5.88 and 2.95 ns against 26, 26 and 31.5 ns.

```
clk_capture_left           127.00      97.99    -2.331  FAIL
clk_core                    95.26     101.82     0.677  pass
rgmii_rxc                  125.00     108.19    -1.243  FAIL
Hold: no violation reported
```

The core fixes were a commit compare registered one cycle ahead from each
stage's own copy of the frame number, per-link copies of the band and read
slot in the ring builder, table loads through 35 kept gates, and a ring
output without a clock enable. The worst core path of v2 is in the resolver
(road-word memory to `word_early`, 9.82 ns), which the resolver of d12ffea
changes. clk_control missed by 0.06 ns on v1 through the control block's
status multiplexer and passed on v2 without a change there, so it is a
placement effect.

The left capture clock got worse on v2. Its worst path (10.20 ns, 8.29 ns of
routing) runs from the timing word through the f decode and a 4.41 ns route
to the Gray copy of the board frame counter, which the placer pulls toward
the core together with the frame count and the output slot read. b03f4b9
loads the Gray copy from the registered count one cycle after a
realignment, registers the marker compare by byte and counts a lane's loss
a cycle late. The count register still takes f in one cycle, estimated at
about 105 MHz from the logged delays. The rgmii_rxc path of v2 is the IPv4
header checksum of the transmitter, which 676fadc pipelines (the transmitter
alone went from 102.9 to 108.7 MHz to 175.5 to 184.6 MHz at 166.7 MHz).
Neither of these two fixes has been placed and routed in the whole image.

## 7. Image with Every Unit

With the readout and monitoring units in the image, the fit check gives
68,760 logic cells and 52,553 flip-flops at 676fadc and 67,965 and 52,440
(81.3 % and 62.7 %) at 326e8d8, after the playback switch moved into the ring
builder. The static placer does not finish this image:

| Run | Tree | Placer | Result |
|---|---|---|---|
| 8 | working tree of 676fadc | static, seed 1 | stopped after 6,235 s, more than 60 minutes in strict legalisation |
| 9 | 676fadc | static, seed 1 | strict legalisation of 88,556 cells from minute 10, stopped after 28 minutes in it |
| 10 | 326e8d8 | static, seed 1 | strict legalisation of 88,097 cells from minute 12, stopped after 15 minutes in it |
| 11 to 14 | 326e8d8 | heap, seeds 1 to 4 | placed in 3,759 to 3,910 s; still routing when this record was written, about 70 % of the arcs left after 1,300 to 1,450 s |

The static placer ends its spreading with 9.9 % of the logic cells
overlapping (`overlap: COMB=9.9%, FF=3.0%`), as it did for the v2 tree
of section 6 (76 % and 55 %), whose strict legalisation of 80,626 cells
finished. At 81 % of the logic cells and 63 % of the flip-flops it did not
finish in any of three runs. The cause inside the legaliser was not found.
The analytic placer legalises every iteration (each about 50 to 250 s on this
image), so `make pnr` now takes the placer from PLACER, heap by default.
Runs 11 to 14 (`make pnr SEED=n`, seeds side by side) placed the image in
24 to 29 analytic iterations (3,024 to 3,327 s) and 583 to 838 s of
annealing refinement. The placer's timing estimates after placement are
listed below beside those of the v2 run of section 6 (56f3185 RTL with the
timing changes, 76 %), whose routed figures came out 2 to 54 % above its
estimates (clk_core 68.28 MHz before routing, 101.82 after).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | v2, seed 1 |
|---|---:|---:|---:|---:|---:|---:|
| clk_core | 95.26 | 52.10 | 55.16 | 61.64 | 53.48 | 68.28 |
| clk_capture_left | 127.00 | 103.40 | 101.70 | 98.35 | 97.62 | 66.67 |
| clk_capture_right | 127.00 | 59.38 | 55.41 | 55.85 | 59.34 | 106.30 |
| clk_control | 63.50 | 52.17 | 50.64 | 59.21 | 52.57 | 43.59 |
| rgmii_rxc | 125.00 | 55.19 | 61.72 | 58.15 | 63.06 | 105.91 |
| clk_monitor | 93.01 | 254.78 | 297.97 | 304.32 | 304.32 | 222.57 |

The router then had 333,669 arcs to route. After 1,290 to 1,450 s, 231,525
to 237,958 arcs remained on the four seeds, with 75,000 to 89,000 arcs
ripped up and routed again, and the count fell by about 1,000 arcs a minute.
After 2,974 to 3,128 s, 212,997 to 222,614 arcs still remained, with
113,000 to 137,000 rip-ups, so the count had fallen by only about 250 arcs a
minute over the last half hour.
The image of 56f3185 at 76 % routed completely in 1,700 to 2,700 s. The
runs had not finished when this record was written, so the image with every
unit has no routed timing. At this fill the placement routes slowly, and its
estimates for clk_core, clk_capture_right and rgmii_rxc lie well below those
of v2, which points back to the cell budget: the image must come down toward
its 62,700 cells before its timing can be judged.

Runs 11 to 14 were stopped without a result.

## 8. Shortened Clock Periods and the Negotiated Router

Runs 15 to 17 placed the tree of 28275eb with the change of 0f57b84 to the
core and the output slots, 67,975 logic cells and 52,532 flip-flops, with
every clock constrained at its nominal period less 39 ps (85f0f5e). The
analytic placer (heap, `--threads 3`) placed each in about 25 minutes,
including 636 s of annealing refinement on seed 1. The routing was done by
router2 (`make pnr SEED=n ROUTER=router2 PNR_THREADS=3`, seeds 1 to 3 side
by side). The estimates after placement are below.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---:|---:|---:|---:|
| clk_core | 95.61 | 65.45 | 52.29 | 58.14 |
| clk_capture_left | 127.63 | 101.03 | 98.30 | 93.72 |
| clk_capture_right | 127.63 | 58.88 | 57.41 | 64.76 |
| clk_control | 63.66 | 54.78 | 47.89 | 58.69 |
| rgmii_rxc | 125.61 | 53.53 | 59.90 | 60.68 |
| clk_monitor | 93.01 | 285.88 | 250.25 | 269.83 |

The pack log shows the user constraints kept over the ratios that nextpnr
derives from the shortened PLL input:

```
Warning:     Overriding derived constraint of 95.6 MHz on net clk_core with user-specified constraint of 95.7 MHz.
Warning:     Overriding derived constraint of 63.7 MHz on net clk_control with user-specified constraint of 63.8 MHz.
```

The first number of each line is the constraint kept, as for clk_monitor,
whose 93 MHz is kept over the oscillator's derived 62 MHz.

router2 reduced the overused wires from about 129,600 to its least of about
66,000 in five or six passes, then the count rose in every pass, the same on
all three seeds (seed 3 below). The runs were stopped after 12 to 14
passes, 75 to 100 minutes of routing, seed 1 at 106,088 overused wires.

| Pass | 1 | 2 | 3 | 4 | 5 | 6 | 8 | 10 | 12 | 14 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| Overused wires, thousands | 129.7 | 94.9 | 77.5 | 68.9 | 66.0 | 65.6 | 71.4 | 81.9 | 92.9 | 105.7 |

Neither router finishes the image with every unit, so no clock of it has a
routed figure and none is a listed miss yet. `make pnr` keeps router1 as its
default (ROUTER), since router1 routed the 76 % image of section 6. The
bring-up image, which holds every clock but no core, places and routes with
every clock met at the shortened periods (`make bringup-pnr`, seed 1):
clk_capture_left 152.35 MHz against 127.63, clk_capture_right 189.50,
clk_core 661.81 against 95.61, clk_control 200.64 against 63.66, no hold
violation.
