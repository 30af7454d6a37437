# Block Timing Out of Context

## 1. Runs

Each block was placed and routed alone with nextpnr-ecp5 0.11.1 (`--85k
--package CABGA554 --speed 7 --out-of-context --placer static`) at about a
third above its clock, so that the full device can take that margin back.
The commands are the make targets below, run on the trees named in the table.

```
make core-ooc          # ring builder, road mapper unit, peak finder, core frame timer, seeds 1 to 4 at 127 MHz
make resolver-ooc      # resolver in a register shell, seed 1 at 127 MHz
make link-timing       # capture fabric of one board and one three-lane group, seeds 1 to 4 at 169.35 MHz
make ooc MODULE=control_block FREQ=84.7
```

The capture fabric and the receiver group were run with the link sources of
d57eb89, before its control-block change, which they do not contain.

## 2. Results of the Fit Revision

The units rebuilt for the fit revision were timed again with their own
targets (`make core-ooc`, `make peak-ooc`, `make ring-ooc`, `make
resolver-ooc`, `make ctrl-ooc`, `make readout-ooc`, `make monitor-ooc`).
Cells are logic cells after packing, counted alone.

| Block | Clock | Target | Fmax, seeds 1 to 4 | Cells | Budget | Commit |
|---|---|---:|---|---:|---:|---|
| Road mapper unit | core | 127 MHz | 168.8, 172.3, 172.7, 174.0 | 2,687 | 2,875 | 992d1a8 |
| Road mapper unit, select port | control | 84.7 MHz | 96.7, 97.4, 98.5, 97.5 | | | 992d1a8 |
| Peak finder, two units joined | core | 127 MHz | 173.5, 178.7, 170.1, 175.5 | 989 | 1,000 | 21ffedd |
| Ring builder | core | 127 MHz | 183.5, 149.2, 160.2, 187.3 | 5,125 | 3,000 | 28d0924 |
| Resolver with shell | core | 127 MHz | 110.6, 109.7, 110.6 (seeds 1 to 3) | about 15,400 with its shell | 4,000 | 56f3185 |
| Resolver with shell | core | 127 MHz | 132.6, 133.2, 129.6, 128.4 | 14,751 with its shell, 4 EBR | 4,000 | d12ffea |
| Road mapper unit, after the timing fix | core | 127 MHz | 175.9, 173.4, 185.9, 174.2 | 2,685 | 2,875 | 9fe89f5 |
| Ring builder, after the timing fix | core | 127 MHz | 159.3, 164.9, 171.8, 169.5 | 5,165 | 3,000 | 9fe89f5 |
| Ring builder with the playback switch and tap | core | 127 MHz | 176.8, 172.3, 170.2, 149.9 | 5,616 | 3,000 | 326e8d8 |
| Core frame timer, after the timing fix | core | 127 MHz | 145.2, 144.0, 142.0, 154.9 | 591 | | 9fe89f5 |
| Capture fabric, 32 lanes | capture | 169.35 MHz | 180.8, 182.8, 177.1, 178.2 | 15,665 with its shell | 8,000 | b03f4b9 |
| Ethernet transmitter | Ethernet | 166.7 MHz | 175.5 to 184.6 over four seeds | | | 676fadc |
| Control block | control | 84.7 MHz | 99.2 to 107.1 over four seeds | 2,539 alone (6db7733), 3,428 with MAC and MDIO | 3,500 | 542d5f8 |
| Readout | core, Ethernet, capture, control | 127, 166.7, 169.3, 84.7 MHz | every clock on four seeds | 1,333 | 2,000 | 7464f60 |
| Monitoring | core | 127 MHz | 122.9, 134.3, 136.0, 129.7 | 3,123 | 3,200 | 1023ac0 |
| Monitoring | control | 84.7 MHz | 107.0, 121.6, 112.0, 116.1 | | | 1023ac0 |

The resolver of 56f3185 and one monitoring seed miss their clock targets, and
the ring builder and the resolver their cell budgets (README, known issues).
The resolver of d12ffea meets 127 MHz on every seed.

## 3. Results Before the Fit Revision

| Block | Clock | Target | Fmax, seeds 1 to 4 | LUT4 | FF | Tree |
|---|---|---:|---|---:|---:|---|
| Ring builder | core, 95.25 MHz | 127 MHz | 173.3, 193.7, 187.3, 174.9 | 5,236 | 4,280 | 3db1e96 |
| Road mapper unit | core | 127 MHz | 163.7, 155.6, 167.3, 164.3 | 4,412 | 3,671 | 3db1e96 |
| Peak finder | core | 127 MHz | 290.4, 293.1, 310.8, 314.4 | 2,219 | 605 | 3db1e96 |
| Core frame timer | core | 127 MHz | 160.2, 156.1, 155.6, 166.7 | 329 | 265 | f4980a9 |
| Resolver with shell | core | 127 MHz | 130.31 (seed 1) | 17,145 | 20,493 | 3db1e96 |
| Capture fabric, 32 lanes | capture, 127 MHz | 169.35 MHz | 186.4, 177.7, 180.6, 182.3 | 6,567 | 7,196 | d57eb89 |
| Receiver group, 3 lanes | capture | 169.35 MHz | 196.7, 205.0, 193.2, 199.0 | 587 | 628 | d57eb89 |
| Control block | control, 63.5 MHz | 84.7 MHz | 90.48 (seed 1) | 6,322 | 12,279 | d57eb89 |

Fmax is the figure after routing. The resolver meets its target by 0.2 ns
and is the tightest core block.

## 4. Causes and Fixes

The core frame timer first reached only 91, 86, 85 and 81 MHz. A 32-bit
increment followed the Gray decode on the first-step path, and the settle and
change compares were chained into eight LUT levels in front of the frame
register's enable. The increment now comes from the frame register a band
later, and the compares and the decode are split into kept nibble groups
(commit f4980a9). A SAT run in yosys showed the new decode equal to the
serial one for every 32-bit input.

The capture fabric first reached 165.1, 164.3, 165.5 and 173.6 MHz on the
tree with the new receiver groups. The worst path ran from the frame number
through a 2-bit compare mapped to a carry chain and the Gray encoder into
the Gray copy of the board frame counter. The wrap test is now written out
and the Gray codes of both upper parts are formed ahead, which holds because
a frame number stays for at least four capture cycles. A SAT run showed the
new next number and Gray code equal to the old ones for every input.

The control block reached 56.74 MHz, below its 63.5 MHz clock. The address
decode of a table write (range compares, offset and mirror index in carry
chains) drove the enables of all 12,139 shadow flip-flops in one cycle. The
write was first moved one cycle later (68.26 MHz), and the request is now
captured, decoded and executed in three successive cycles (90.77 MHz, and
90.48 MHz after the last one-line change of commit d57eb89).

## 5. Resolver, Third Attempt at its Budget

The resolver has been built three times against its 4,000 cells: 13,804
cells in the image at 56f3185, a later version of 15,504 cells alone that was
not committed, and the version of d12ffea, 14,751 cells alone with its
register shell. The third version tests the pairs of the last five unit
boundaries on three testers each instead of five, from copies of the record
stream, and the keep chain takes those late results in its second and third
stages, where it needs them first. A build-time check stops synthesis if any
pair result would arrive after the keep stage that reads it. It also builds
the road bits of each group of 2 x 2 blocks from 5 LUT4 (proved equal to the
plain form by `make resolver-equiv`), narrows the window slices per layer,
and encodes the place ahead of its register, which took the clock from 0 of 4
seeds to 4 of 4 at 127 MHz.

Cells by part, from a hierarchical synthesis with every distributed RAM block
(DPR16X4) counted as 6.66 cells, which reproduces the packed totals, are
listed below.

| Part | Earlier version | d12ffea |
|---|---:|---:|
| Candidate units, 8 (extraction, delayed windows and selects, hit-chip recovery) | 12,322 | 11,973 |
| Pair testers | 2,016 (56) | 1,515 (42) |
| Keep chain | 600 | 600 |
| Road words | 470 | 537 |
| Top | 123 | 123 |

The storage alone is above the budget. Until a frame's three picks are
known, each unit holds 314 bits per band (120 select bits, 64 window bits,
25 origin bits, 60 peak values and 45 road bits), which takes 640 DPR16X4
blocks, about 4,260 cells. The unit's 4 EBR take 144 bits a core cycle
against 2,512 needed. A trial with both stores in EBR placed at 10,911 cells
with 76 EBR and timed at 87.3 MHz, because the EBR read fed the pick logic in
the same cycle, so the logic without storage is still about 2.7 times the
budget (extraction about 611 LUT4 a unit, hit-chip recovery about 307 LUT4 a
unit). The pair testers are at their floor for this latency: a boundary
whose results are needed by the second or third step needs five testers,
because the pairs (1, 2) and (2, 1) cannot share one.

The budget of 4,000 cells therefore needs a change of function or interface
(a narrower peak-finder output, or a duplicate test that needs no hit chips),
and the unit stays a listed miss with its best figure.

## 6. Targets at the Shortened Periods

Every clock is now timed at its nominal period less the 39 ps by which a
switch of the PLL input can shorten a cycle (specification, section 15.1),
so the out-of-context targets, a third above each clock, moved with them
(85f0f5e, c99a21a): core 127.5 MHz, capture 170.2, control 84.9, Ethernet
167.5. The blocks changed since their last timing run were timed again at
the new targets on the tree of 28275eb (`make monitor-ooc`, `make
transmitter-ooc`, `make ctrl-ooc`, `make readout-ooc`).

| Block | Clock | Target | Fmax, seeds 1 to 4 | Result |
|---|---|---:|---|---|
| Monitoring | core | 127.5 MHz | 129.2, 125.3, 122.3, 131.1 | 2 of 4, the rule of the target (2 needed) |
| Monitoring | control | 84.9 MHz | 115.0, 117.1, 116.3, 112.2 | 4 of 4 |
| Ethernet transmitter | Ethernet | 167.5 MHz | 177.8, 178.4, 176.8, 181.0 | 4 of 4 |
| Control block | control | 84.9 MHz | 102.7, 101.4, 105.3, 105.1 | 4 of 4 |
| Readout in its shell | core | 127.5 MHz | 145.7, 146.6, 157.6, 142.0 | 4 of 4 |
| Readout in its shell | Ethernet | 167.5 MHz | 206.1, 185.2, 206.6, 207.7 | 4 of 4 |
| Readout in its shell | capture | 170.2 MHz | 277.8, 285.0, 277.5, 296.1 | 4 of 4 |
| Readout in its shell | control | 84.9 MHz | 185.3, 195.0, 192.6, 195.6 | 4 of 4 |

The monitoring unit packs to 2,778 cells alone with 31 EBR (budget 3,200 and
33), the readout to 1,359 cells with 19 EBR (2,000 and 22). The other blocks were not run again. Their last figures set against the
new targets are listed below. Each lies above the new target where it lay
above the old one, because no old figure fell between the two.

| Block | Clock | Old target | New target | Lowest of its last run | Commit |
|---|---|---:|---:|---:|---|
| Road mapper unit | core | 127 | 127.5 | 173.4 | 9fe89f5 |
| Road mapper select port | control | 84.7 | 84.9 | 96.7 | 992d1a8 |
| Peak finder, two units | core | 127 | 127.5 | 170.1 | 21ffedd |
| Ring builder with playback switch | core | 127 | 127.5 | 149.9 | 326e8d8 |
| Core frame timer | core | 127 | 127.5 | 142.0 | 9fe89f5 |
| Resolver with shell | core | 127 | 127.5 | 128.4 | d12ffea |
| Capture fabric, 32 lanes | capture | 169.35 | 170.2 | 177.1 | b03f4b9 |

## 7. Not Run

The register link (Ethernet domain, 125 MHz) could not be packed alone,
because its ODDRX1F cells must drive top-level outputs
(`ERROR: ODDRX1F 'transmit_pins.data_pins[3].data_register' Q output must be
connected only to a top level output`). It has no block timing figure. The
whole image has no timing figure either, because its placement fails
(runs/full-pnr).

## 8. Spy Memory After the Freeze-Frame Repair

The freeze-frame repair of 28275eb counts both spy ages (the trigger age
and the age that decides the decision store) from the frame being taken in
its own cycle. It formed that frame with a 10-bit select on take_frame in
front of both subtractions, and take_frame was decoded from the state and an
8-bit compare of frames_to_write against zero. The take strobe therefore
reached event_age through the compare, the select and a carry chain in one
core cycle, which was the critical path of seed 1. On seeds 2 to 4 the worst
path ran from the chunk position through the frame_start decode, which
synthesis shares between the spy and the rate counter, to the enables of the
rate counter's window registers, whose placement had moved with the new
logic.

The spy now holds a flag, take_allowed, kept equal to state == RECORDING ||
(state == TRIGGERED && frames_to_write != 0). It is set by an arm, cleared by
a disarm or a reset, loaded with post_frames != 0 at a trigger and with
frames_to_write != 1 at each frame taken while triggered. take_frame is the
frame start and that flag, so the count compare is no longer in front of the
select. The ages, the decision store rule and every register value are
unchanged.

A first form of the mend also formed each age twice, from the held and from
the arriving frame, and let take_frame pick the result after the
subtraction. It gave 130.2, 123.0, 133.5 and 129.4 MHz on clk_core (112.1,
114.2, 114.2 and 122.7 MHz on clk_control) with 2,803 cells. Every worst path
of that run lay inside the rate counter, from round_in_window through the
round_next carry chain and the window_rounds compare to the enable of
window_number. With the spy off every worst path, the form above, which adds
one flip-flop instead of 25 cells, was tried next and kept. A third
form, which also decodes the spy's frame start in a LUT4 cell of its own so
that synthesis cannot share it, ran with the same commands on a copy of the
tree. It gave 130.7, 128.4, 130.6 and 141.8 MHz (113.2, 112.8, 112.1 and
113.7 MHz on clk_control) with 2,777 cells, every worst path again inside the
rate counter's round_next chain. It was not kept, because its tightest seed
is lower than that of the kept form.

The results of `make monitor-ooc` (static placer, clk_core 127.5 MHz,
clk_control 84.9 MHz, seeds 1 to 4) are listed below. The last two rows ran
on the working tree on 01fd77d. The first row ran the same commands on a
copy of 01fd77d holding the spy_ram.sv of 85f0f5e, and gave the figures
measured before the repair.

| spy_ram.sv | clk_core, seeds 1 to 4 (MHz) | clk_control, seeds 1 to 4 (MHz) | Seeds at 127.5 MHz | Cells |
|---|---|---|---|---:|
| Before the repair (85f0f5e) | 131.6, 133.2, 138.5, 135.4 | 112.4, 117.0, 117.1, 115.5 | 4 of 4 | 2,766 |
| With the repair (28275eb) | 129.2, 125.3, 122.3, 131.1 | 115.0, 117.1, 116.3, 112.2 | 2 of 4 | 2,778 |
| After the mend | 132.6, 130.8, 141.6, 145.4 | 114.1, 120.1, 107.5, 122.3 | 4 of 4 | 2,779 |

The critical path of seed 1 with the repair ended in the event_age
subtraction:

```
Info:   clk-to-q  0.46  0.46 Source block.spy.take_frame_LUT4_Z_D_LUT4_D_Z_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_A1_TRELLIS_FF_Q.Q
Info:      logic  0.21  3.41 Source block.spy.take_frame_LUT4_Z.F
Info:      logic  0.21  4.80 Source block.spy.freeze_command_LUT4_A_Z_CCU2C_S0_COUT_CCU2C_CIN_A0_LUT4_Z.F
Info:                               rtl/monitor/spy_ram.sv:294.63-294.90
Info:      setup  0.00  7.74 Source block.spy.core_error_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_C_Z_LUT4_Z_18_C_LUT4_Z_B_TRELLIS_FF_Q_1.DI
Info: 2.44 ns logic, 5.30 ns routing
```

After the mend the worst path of every seed ends in the rate counter, and
no spy register or age is on it. The tightest, seed 2, runs from the chunk
position through the chunk_index decode, which the spy's take_frame shares
with the rate counter's frame_start, both placed beside the spy, and then
1.67 ns across to the rate counter:

```
Info:   clk-to-q  0.46  0.46 Source block.chunker.chunk_index_TRELLIS_FF_Q_1.Q
Info:    routing  1.67  3.95 Net block.rates.config_restart_LUT4_B_A[3] (41,42) -> (65,42)
Info:      setup  0.00  7.64 Source block.rates.window_number_TRELLIS_FF_Q_6.CE
Info: 1.71 ns logic, 5.94 ns routing
```

`make monitor-lint` passed and `make monitor-sim` gave 0 failures (81,510
accesses, 1,385 spy frames checked, spy triggers in every tap phase), as on
the repaired RTL. The mended and the repaired spy_ram.sv were also run side by
side with random stimulus at the block's ports, outside the checkout, for
three runs of 19.6 million core cycles with about 153,000 triggers each
(about 35,000 in the cycle that takes a frame). No output or state register
differed, and the same bench reported differences for the RTL before the
repair and for a flag cleared one frame late. No formal equivalence check was
made.

The slack of seed 2 is 0.20 ns, and the first form of the mend put the same
rate counter enable at 8.13 ns on that seed, so the result of four seeds rests
on the placement of the rate counter's window enable, which no spy logic
drives. The rate counter was not changed. The whole image was not placed
with this change, hold was not examined, and the top-level testbench was not
run.

## 9. Capture Fabric with the Standby Hold

The board frame counter now takes no timing or accept word while the board
runs on the standby clock (specification, section 15.1), so the standby
level reaches the counter beside the timing lock and strobe. The capture
fabric and the receiver group were timed with `make link-timing` at the
capture target of 170.2 MHz (seeds 1 to 4, static placer), first on HEAD
859e711, whose last figure of 177.1 MHz was measured at 169.35 MHz on
b03f4b9 before the output slot changes of 0f57b84, and then on three forms
of the working tree. The out-of-context shell takes the standby level
through a register, as the image does from its synchronizer.

| Tree | Standby hold | Capture fabric, seeds 1 to 4 (MHz) | Seeds at 170.2 MHz |
|---|---|---|---|
| HEAD 859e711 | none | 155.0, 166.5, 168.3, 173.6 | 1 of 4 |
| working tree, first form | lock and strobe gated in front of the boundary decode | 176.5, 180.7, 182.4, 182.4 | 4 of 4 |
| working tree, second form | as the first, accept strobe gated as well | 176.2, 144.3, 167.8, 174.5 | 2 of 4 |
| working tree, kept (53c4a1a) | lock registered with the standby level folded in, strobe gated only in the realignment terms | 167.1, 168.8, 172.2, 177.6 | 2 of 4 |

The receiver group (three lanes) gave 202.1, 203.8, 188.0 and 210.4 MHz on
every tree. The worst path of HEAD on seed 1 runs from the frame number
through the output slot's frame + 1 carry chain into the counter's clock
enables, and that of the second form on seed 2 from the standby register
through the boundary decode to the enables of the Gray copy:

```
Info:   clk-to-q  0.46  0.46 Source standby_sync_TRELLIS_FF_Q.Q
Info:      logic  0.21  4.15 Source counter.frame_last_PFUMX_Z_ALUT_LUT4_Z.F
Info:      logic  0.21  6.05 Source counter.g_step[3].decode.realign_TRELLIS_FF_DI_Q_LUT4_C.F
Info:      setup  0.00  6.93 Source frame_gray_TRELLIS_FF_Q_9.CE
```

The kept form removes the gate from the decode. The lock enters the decode
from a register of the counter, and the strobe is qualified by that lock
only where it realigns, which needs no gate of its own because the
receiver raises its strobe only from a take in the locked state. Its worst
paths on seeds 1 and 2 lie in the data receivers, from the frame check
through the take strobe to the slot clear, and in a scan engine's carry
chain, none of which the change touches:

```
Info:   clk-to-q  0.46  0.46 Source data_group[7].receivers.lane[1].logic_part.head_parity_high_TRELLIS_FF_Q.Q
Info:      logic  0.21  3.11 Source data_group[7].receivers.lane[1].logic_part.take_armed_LUT4_C_D_LUT4_Z.F
Info:      setup  0.36  5.98 Source data_group[7].receivers.lane[1].logic_part.slot_payload_TRELLIS_FF_Q_25.LSR
```

The kept form is above HEAD on every seed and meets the rule of two seeds
of four, but `make link-timing` requires all four and fails. The first
form's four seeds came from a placement that the next small change did not
keep, so the fabric's figure moves by up to 30 MHz with placement alone.
The data receiver paths have not been worked on.

## 10. Registered Frame Check of the Data Receivers

A data receiver clears the slot of a damaged word through the synchronous
reset of the slot's 14 flip-flops. That reset was formed from the parity
registers through the decoded frame, its compare with the expected frame, the
locked state and the slot select, four LUT levels in front of an LSR setup of
0.36 ns. The runs below were made on the working tree on 7ce123b, whose
board frame counter decodes its boundary in a single LUT. Without the change
this slot clear was the worst path of seed 2 of the capture fabric and of
every seed of the receiver group, and the same frame error reached the lock
state through the error window count on the worst path of seed 3. The path
of seed 2 was:

```
Info:   clk-to-q  0.46  0.46 Source data_group[0].receivers.lane[2].logic_part.head_parity_high_TRELLIS_FF_Q.Q
Info:      logic  0.21  1.77 Source data_group[0].receivers.lane[2].logic_part.aligned_parity_LUT4_D.F
Info:      logic  0.21  2.35 Source data_group[0].receivers.lane[2].logic_part.frame_error_LUT4_Z.F
Info:      logic  0.21  3.57 Source data_group[0].receivers.lane[2].logic_part.locked_LUT4_C.F
Info:      logic  0.21  4.42 Source data_group[0].receivers.lane[2].logic_part.locked_LUT4_C_Z_LUT4_D.F
Info:    routing  1.20  5.62 Net data_group[0].receivers.lane[2].logic_part.locked_LUT4_C_Z_LUT4_D_Z (85,31) -> (86,40)
Info:      setup  0.36  5.97 Source data_group[0].receivers.lane[2].logic_part.slot_payload_TRELLIS_FF_Q_42.LSR
```

The frame check is now a register. The next expected frame is formed from
the take strobe, the state and the decoded frame, and the frame error is
registered from it and from the next decoded frame, whose parity groups were
already summed a cycle early. The clear of a slot is then two LUT levels
behind registers (before four), and the next lock state two to three (before
four). A slot is written at the end of the same capture cycle as before, so
the word completion times of specification section 3.4 do not move.

A first form also registered a select for each slot, the next take strobe
and a match of the next expected frame with the slot number, which left the
clear and the enable one LUT behind registers. It cost five flip-flops a data
lane and put the receivers at 8,050 cells in the image, above their budget of
8,000 (whole image 68,212). The selects were taken out again, and a data or
timing receiver now gains one flip-flop. The image then packs the receivers
to 7,992 cells and 7,133 flip-flops (7,848 and 7,101 before) and the whole
image to 68,154 cells (`make fit-check`). A third form, which registered the
frame error against the present expected frame, saves the next-frame
multiplexer but differs from the old receiver when a lock attempt takes two
words in successive cycles just after the scan, so it was not kept (section
10.1).

`make link-timing` (static placer, clk_capture 170.21 MHz) was run on the
same tree without the change, with the first form and with the kept form.

| Seed | Capture fabric before (MHz) | First form | Kept form | Receiver group before (MHz) | First form | Kept form |
|---|---:|---:|---:|---:|---:|---:|
| 1 | 178.95 | 179.21 | 184.40 | 202.10 | 209.82 | 180.34 |
| 2 | 167.42 | 182.72 | 186.57 | 203.79 | 212.81 | 199.92 |
| 3 | 182.05 | 188.25 | 187.55 | 188.04 | 204.16 | 191.35 |
| 4 | 180.44 | 181.55 | 184.37 | 210.44 | 217.20 | 216.83 |

With the kept form every seed of both blocks meets the target, and the lowest
capture seed (184.37 MHz) is above the 177.1 MHz measured before the output
slot changes of 0f57b84. The fabric packs to 9,662 TRELLIS_COMB cells and
7,364 flip-flops out of context (9,869 and 7,332 without the change). No
receiver path is the worst of any capture seed. The worst paths end in the
board frame counter's enables (seed 1, 5.42 ns), a scan engine's clear of
run_length and its parking enable (seeds 2 and 3) and a delay control enable
(seed 4). With the first form every seed ended in the scan engine clear:

```
Info:   clk-to-q  0.46  0.46 Source timing_link[1].receiver.engine.centre_wait_TRELLIS_FF_Q_2.Q
Info:      logic  0.21  1.44 Source timing_link[1].receiver.engine.run_longer_LUT4_D_C_LUT4_Z.F
Info:      logic  0.21  3.86 Source timing_link[1].receiver.engine.run_open_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F
Info:      logic  0.21  4.71 Source timing_link[1].receiver.engine.run_length_TRELLIS_FF_Q_1_LSR_LUT4_Z.F
Info:    routing  0.52  5.22 Net timing_link[1].receiver.engine.run_length_TRELLIS_FF_Q_1_LSR (86,57) -> (87,57)
Info:      setup  0.36  5.58 Source timing_link[1].receiver.engine.run_length_TRELLIS_FF_Q_5.LSR
```

In the receiver group of the first form the worst path of seeds 1, 2 and 4
ran from lock_run through its carry-chain compare to the lock state (4.60 to
4.77 ns), and that of seed 3 through the same scan engine clear (4.90 ns).

### 10.1 Equivalence with the Old Receiver

`make link-sim` passed all 30 runs with both forms. The receiver logic of
7ce123b and the new one were also compared formally outside the checkout, as
a data lane and as a timing lane, with every input free except the reset,
which is asserted in the first cycle, and with every flip-flop starting at 0
as after configuration. The table lists the checks of the first form and,
in its last rows, of the kept form.

| Form | Check | Engine | Data lane | Timing lane |
|---|---|---|---|---|
| first | every output compared in every cycle | abc pdr | proved, unbounded | proved, unbounded |
| first | every output compared in every cycle | abc bmc3 | 37 cycles, stopped at 1,200 s | not run |
| first | 42 (timing lane 38) signals of equal name compared while the reset is low | smtbmc, yices | 48 cycles passed, k-induction of depth 6 closed | 48 cycles passed, k-induction of depth 6 closed |
| kept | every output compared in every cycle | abc pdr | proved, unbounded | proved, unbounded |
| third | every output compared, cycle phase counted as in the scan engine | abc pdr | fails at step 16 | fails at step 17 |

The named-signal check leaves out cycles in which the reset is high, because
the registered frame error can differ from the old combinational one there,
where no word is taken. Planted differences were reported by the output
check: a slot select built from the present instead of the next expected
frame (first form, cycle 4), a frame error registered from the present
decoded frame (first form, cycle 10) and a frame error registered against
the present expected frame (kept form, which is the third form, failed).

The scan engine clear was not worked on. Paths from the IDDRX2F outputs are
not timed out of context. The frame error is two LUT levels from the
samples, against three for the aligned parity register that was there
before. The whole image was not placed, hold was not examined, and `make
link-sim-icarus` and `make link-drift` were not run. The top-level testbench
ran on the first form (runs/top-testbench, section 6), whose outputs the
kept form equals in every cycle by the proof above.

## 11. Board Frame Counter with the Late-Word Realignment

The board frame counter now places the boundary one capture cycle before a
late first word wherever the count stands against it (specification, section
8.2). A late word anywhere but the first cycle of a frame with its own f holds
the frame up to three cycles after the word and ends it with the following f.
The first form of the change only added those terms to the decode of the
boundary, the next low bits and the realignment strobe. The capture fabric
then lost 3 to 15 MHz on every seed, and the worst paths of seeds 1, 2 and 4
ran through the counter (`make link-timing`, clk_capture 170.21 MHz, working
tree on c18b3b0 with each form).

```
Info:      logic  0.21  4.60 Source counter.frame_number_TRELLIS_FF_Q_1_CE_PFUMX_Z_ALUT_LUT4_Z.F
Info:      logic  0.15  4.75 Source counter.frame_number_TRELLIS_FF_Q_1_CE_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:    routing  1.10  5.85 Net counter.frame_number_TRELLIS_FF_Q_1_CE (54,71) -> (51,75)
Info:      setup  0.00  5.85 Source counter.frame_number_TRELLIS_FF_Q_9.CE
```

Yosys folds the wrap of the low bits into the enable of the upper count, so
the enable held the parity tree that decodes f from the timing word, the
choice of the next low bits and their compare. Two changes followed. The
counter takes f from the timing receiver's registered word_frame (second
form), which the receiver forms from its frame check and which equals the f
decoded from the word on every word strobe (`make link-proof`, task
timing_word, proved by induction). The third form also registers, a cycle
ahead, the end of a free frame together with the end of a normal hold, the
realignment strobe's lock terms, the next low bits with their wrap and the
next Gray code. Every boundary copy is then one LUT behind registers, and the
Gray copies no longer pass through the wrap of the count.

| Seed | c18b3b0 (MHz) | First form | Second form | Third form (kept) |
|---|---:|---:|---:|---:|
| 1 | 184.40 | 180.83 | 176.83 | 189.18 |
| 2 | 186.57 | 171.06 | 172.15 | 190.55 |
| 3 | 187.55 | 186.95 | 185.08 | 184.20 |
| 4 | 184.37 | 186.60 | 180.90 | 181.69 |

With the kept form no counter path is the worst of any seed. Seeds 1, 3 and
4 end in a scan engine's clear of run_length (5.29 to 5.50 ns), and seed 2 in
a scan engine's late_ready compare (5.25 ns). The receiver group gives 180.34,
199.92, 191.35 and 216.83 MHz with every form, as before. The fabric packs to
9,619 TRELLIS_COMB cells and 7,395 flip-flops out of context (9,662 and 7,364
at c18b3b0).

The registered next Gray code first ignored a resync word in the cycle before
the step. The new Gray property of the frame counter proof (the Gray copy
equals the Gray code of the count whenever the count held for a cycle) failed
at step 22 on it, where a resync word two cycles before the boundary left the
Gray copy at the old number's successor while the count went to 0. The resync
word of that cycle now clears the registered code as well.

The whole image and the bring-up image were not timed with the counter
alone; their runs are in runs/full-pnr and runs/bringup. Hold was not
examined.
