# Full place and route of the image

## 1. Run

The whole image was placed with the committed constraints by the command
below, which `make pnr SEED=1` runs. The first run used the netlist of commit
3db1e96 and the second that of commit d57eb89, whose RTL is unchanged in
ba07377.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/top/l1t_top.json \
    --lpf constraints/perseus_l1t.lpf --placer static --seed 1 \
    --report build/pnr-1/report.json --write build/pnr-1/routed.json \
    --textcfg build/pnr-1/l1t_top.config
```

Synthesis (`make synth`, yosys 0.69 `synth_ecp5 -nowidelut` with the
receiver groups and road mapper units kept as blocks) took 21.6 min for
3db1e96 and 26.9 min for d57eb89 on a shared machine.

## 2. Result

Placement failed in both runs (579 s for 3db1e96, 714 s for d57eb89), so
there is no routed design, no Fmax, no hold figure and no placement picture
for the whole image. The packer needs 113 % of the logic cells, and the static
placer cannot spread them. The excerpts below are from the first run; the
second gave 94,917 logic cells and 74,016 flip-flops and the same error.

```
Info: 	          TRELLIS_FF:   73898/  83640    88%
Info: 	        TRELLIS_COMB:   94880/  83640   113%
Info: 	        TRELLIS_RAMW:     128/  10455     1%
Info: ⌁   group COMB pre-spacer utilisation 113.44% (target 70.00%)
Info: overlap: COMB=16.6%, FF=7.2%, RAM=0.0%, MUL=0.0%
Info: iter=674 steplen=1.791331 a=339.453125 penalty=[107.01, 107.01, 107.01, 107.01]
Info: Strict legalising 139761 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The overlap of the logic cells fell from 99.9 % to 15 % within 500
iterations and then stayed between 15 % and 17 % for the last 170, which is
the 13 % excess that no spreading can remove.

## 3. Utilization by unit

The table below is taken from `build/top/utilization.txt` of the synthesis
of d57eb89. The rest of the image is flattened into the top level, and its
split comes from the block runs of runs/block-timing.

| Unit | LUT4 | CCU2C | FF | Block figure |
|---|---:|---:|---:|---|
| Link receivers, 32 lanes in 13 groups | 5,923 | 974 | 7,069 | 587 LUT4 per three-lane group |
| Road mapper units, 8 | 35,288 | 128 | 29,420 | 4,412 LUT4 each |
| Rest of the top level | 45,178 | 1,511 | 37,527 | ring builder 5,236, peak finder 2,219 each, resolver 17,145 with its shell, control block 6,322 LUT4 |
| Whole image | 86,389 | 2,613 | 74,016 | 1 DP16KD, 128 TRELLIS_DPR16X4 |

A CCU2C takes two logic cells, so the LUT4 and carry cells alone come to
91,615 of the 83,640 cells. Packing adds about 3,300 for the LUTs that the
wide multiplexers (5,976 PFUMX, 700 L6MUX21) and the distributed RAM pin to
particular slices.

## 4. Against the fill estimate

The plan's unit table gives 70,100 LUTs (84 %), of which 5,000 are for the
accept pipeline, event builder, rate counters, playback and spy RAM, which
are not built, and about 3,000 more for the later change to 40 pairs. The
built units were planned at about 65,000 LUTs and need 94,917 logic cells
(113 %). The excess is in three places. The eight mapper units with their
votes and threshold take 35,288 LUT4, 18.4 per road slot of a core cycle
against 15 in the plan. The resolver takes about 17,000 LUT4 against 6,000,
because two candidates per unit are recorded with their windows and masks
at extraction so that sixteen candidates per frame are sustained. The
control block takes 6,322 LUT4 and 12,279 FF, against 3,500 LUTs planned
for the MAC, UDP readout and register bus together, with its shadow tables
in flip-flops.

The earlier whole-image synthesis at commit 71d9942 took 101,868 LUT4 and
3,269 CCU2C and packed to 112,556 cells (134 %); its placement failed in the
same way. The receiver groups with a shared scan engine and the core
reductions since then removed 17,639 cells, and 11,277 more must go before
the image fits at all, 36,000 more for the 70 % density that the static
placer aims at.

## 5. Not run

Routing, timing of every clock, hold and the worst paths of the whole image
could not be run, because placement did not finish. nextpnr-ecp5 reports no
hold figure in any case. The block timings out of context are in
`runs/block-timing/`.
