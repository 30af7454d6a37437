# Top-Level Testbench Runs

## 1. Run

The short scenarios of tests/cases/top were last run at commit f44b65c, in
the CI dry run on a clean clone, with the command below. The 31 runs,
including the build of the image with the behavioural models of sim/prims,
took 291 s of wall time on 14 workers. The table of section 2 is from the
d57eb89 run; the six scenarios added since then are listed after it.

```
make tb-top-short
```

Every scenario drives the 32 serial input lanes at 508 Mb/s from the pins,
decodes the four output lanes at the pins and compares every output word with
the reference model. The checks are listed in tests/cases/top/README.md.

## 2. Results

The table gives the outcome and the latency from the first bit of timing word
N to the first bit of its decision at the output pins.

| Scenario | Outcome | Pin latency, frames |
|---|---|---:|
| bit_errors | PASS | 18.2292 |
| commit_each_cycle | PASS | 18.2292 |
| drifting_phase | MISS | 18.2292 |
| dropout_relock | PASS | 18.2292 |
| frame_zero_period | PASS | 18.2292 |
| pll_phases_0 | PASS | 18.2292 |
| pll_phases_1 | PASS | 18.2292 |
| pll_phases_2 | PASS | 18.2292 |
| pll_phases_3 | PASS | 18.2292 |
| pll_phases_4 | PASS | 18.2292 |
| pll_phases_5 | PASS | 18.2292 |
| pll_phases_6 | PASS | 18.2292 |
| pll_phases_7 | PASS | 18.2292 |
| reference_loss_high | PASS | 18.2292 |
| reference_loss_low | PASS | 18.2292 |
| reset_capture_left_midtraffic | PASS | 18.2292 |
| reset_capture_right_midtraffic | PASS | 18.2292 |
| reset_control_midtraffic | PASS | 18.2292 |
| reset_core_midtraffic | PASS | 18.2292 |
| reset_ethernet_midtraffic | PASS | 18.2292 |
| resync_renumber | PASS | 18.2292 |
| skewed_links | PASS | 18.2292 |
| stuck_lanes | PASS | 18.2292 |
| tracks_background | PASS | 18.2292 |

```
known miss drifting_phase: a fixed delay tap holds a link only within about 0.4 UI of its eye position at lock, and the 0.35 UI drift moves the eye by up to 0.7 UI, so links are lost 50 to 165 frames after each lock
1 known miss
23 passed, 0 failed
```

The latency was 18.2292 frames in every scenario and every frame measured,
passing or not.

The fit revision added six scenarios for the findings of its review (design
review rows F1 to F4). At f44b65c all six pass with the same pin latency,
and the whole run gives 30 passed, 0 failed and the one known miss. Each new
scenario was seen to catch a fault planted in a copy of the RTL that the
earlier scenarios let through.

| Scenario | Checks | Planted fault it caught |
|---|---|---|
| select_commit_each_cycle | a select edit confined to rows 0 to 11 under commits at 0.10, 0.43 and 0.77 of a frame, frames F - 1 to F + 1 | band 0 of frame F read from the old bank |
| three_tracks_one_unit | three isolated tracks in unit 2 give multiplicity 3; a track, its ghost and a second track give 2 | (model test of the two-place form) |
| commit_far_ahead | a permutation edit of right-side link 9 committed 4,200 frames ahead | the ring assembly flipping on the frame number mod 4 |
| commit_link_down | two commits while link 16 is held quiet, both loaded | band 0 of frame F read from the old bank |
| reset_control_copy | a control reset in each of the 42 cycles of the select copy, then a first-cycle write and a commit | no rerun of the copy after a control reset |
| reset_core_flip | a core reset 0 to 7 core cycles after the mapper flip, before the resolver's | the core reset returning the bank index to 0 |

## 2a. Register Access at the Pins, Readout and Monitoring

From 498b660 every register request of every scenario is a UDP datagram at
the RGMII receive pins, through the MAC and the session sequencer, and every
reply is decoded at the transmit pins (tb/common/rgmii_host.sv checks the
preamble, FCS, IPv4 header checksum, every header field and the reply
fields). The entry below the sequencer is gone. A request with its reply
takes about 42 frames, so twelve scenarios were spaced further apart; their
checks are unchanged. After every reset of every reset scenario
CLOCK_STATUS and LATENCY are read back (55 reads, divider phase 1, write
latency 13 = L - 3, each equal to the specification).

Nine scenarios were added. Each was seen to fail once on a bad input, listed
in the last column.

| Scenario | Checks | Seen to fail on |
|---|---|---|
| readout_accepts | 200 accepts at random spacing, every record of frames A - 2 to A + 2 and every header equal to the model, none dropped | a wrong record (`+fault_demo=record`) |
| readout_fifo_full | back-to-back accepts until the event FIFO fills: 34 events sent, 28 dropped whole, counted and flagged, busy set in 3,375 frames | the old busy threshold |
| readout_ring_edges | accepts at the edges of the 256-frame ring: 6 sent, 4 ignored and counted | |
| readout_host_pause | READOUT_CONTROL written 0: no datagram starts later than one already offered | the readout before the settings fix of 676fadc (a datagram 270 frames after the write) |
| readout_long_rate (long only) | 30 kHz of random accepts, every record against the model | |
| monitor_rates | rate counters against the model's hit counts per chip over a window | a count one off (`+fault_demo=rate`) |
| monitor_playback | a played pattern decided as the model decides it, at the same latency | (the decision checker on the played frames) |
| monitor_spy | the spy record equal to the frames around its freeze | a wrong decision slot (`+fault_demo=spy`) |
| register_frames_dropped | request frames with a wrong FCS or checksum dropped without reply | a board answering a corrupted frame (`+host_fault_demo=3`) |

The host checks were each seen to fail on their own fault: a reply with a
wrong FCS, a wrong IPv4 checksum, a missing reply (the run ends with register
actions still running), a commit aimed at the wrong cycle, and a wrong status
read-back.

The long run (`make tb-top-long` at 498b660) took 2,524 s on 12 workers and
gave 74 passed and 5 failed. Three reset scenarios ran past the end of their
long runs and readout_long_rate was stopped when its preparation ran out of
memory (every model decision was held at once). After the fixes, the three
reset scenarios and readout_long_rate pass when run alone on the same
binary. readout_long_rate gave 300 events, every record equal to the model,
320,000 decisions checked, 11.86 MB/s of events (13.94 MB/s on the wire) at a
measured 31.5 kHz, no drop and busy never set, over 10.08 ms of board time;
its accepts span 9.51 ms of it.

## 2b. Output Slots, Alignment and the Reference Return

Three faults changed the outcomes of the short set. A core reset cleared
every output slot, so decisions already written were sent as no-decision
words, and the checker accepted this as a flush. A decided slot could leave
at the old phase between the timing receiver's lock and the board frame
counter's first timing word, and the checker timed no word from a reference
loss to the end of the retrain after the return. The checker now requires
every decision whose slot was written before a core reset, and a second
lane-0 decoder times every valid decision from a reference return until the
links have retrained (run's latency within half a bit, frame number of its
board frame, at least one decision a return).

The testbench's standby clock runs at exactly 127 MHz, so the existing
reference-loss scenarios return at their old phase and never realign.
reference_loss_drift runs the PHY clock 100 ppm fast and holds the timing
lane until the switch back, so that the counter realigns after it. The table
compares the committed RTL of b8c8ca9 with the RTL of 0f57b84, both with the
new testbench.

| Scenario | b8c8ca9 | 0f57b84 |
|---|---|---|
| reset_core_midtraffic | FAIL, frame 83 sent as no-decision | PASS |
| reset_core_slots_waiting | FAIL, frames 84, 184, 284, 384, 484 flushed | PASS at 8 PLL phases and both divider phases |
| reference_loss_high, reference_loss_low | PASS, 266 decisions timed after the return | PASS, 265 timed (frames 1535 to 1799), all at 18.2292 |
| reference_loss_return | PASS, 799 timed | PASS, 798 timed (frames 1535 to 2332) |
| reference_loss_drift | FAIL, frame 2814 sent at 17.9792 frames against 18.2292, 1,257 frames after the return, and lost word lock | MISS, no shifted decision (251 timed at 18.2292), lost word lock at the realignment |

```
frame 2814: valid decision after the reference return at 17.9792 frames, the run's latency is 18.2292
```

On the new RTL the realignment after the switch back still moves the word
boundary of every output lane by one capture cycle, and each lane logs 5
framing errors or losses, where the specification asks for framed words
until the board has settled. The scenario stays a listed miss.

The short set on the working tree of 0f57b84 (`make tb-top-short`, 409 s on
14 workers beside three place-and-route runs) gave 39 passed, 0 failed and
the known misses drifting_phase and reference_loss_drift. Its first run, on
28275eb, answered no register request, because the host model put a receive
error on the start delimiter of every frame, which the receiver had ignored
until then (fixed in ea963a5).

The checker times every output word of the 35 scenarios without a reference
loss, 200 to 27,750 frames each, all at 18.2292 frames. The reference-loss
scenarios time frames 0 to 83 before the loss at 18.2292 to 18.2304 frames
(the 39 ps pull at the stop) and, after the return, only the valid decisions,
all at 18.2292. Words from the loss to the end of the retrain are otherwise
not timed, because the counter may realign once in that span.

## 3. Earlier Runs and Fixes

| Tree | Passed | Known misses | Change that followed |
|---|---:|---:|---|
| 057d70f | 16 | 8 | Core frame timer restarted within 1/3 frame of board frame n, markers taken against their own frame |
| 3db1e96 | 18 | 6 | skewed_links and frame_zero_period pass; shorter delay scan and PLL phase pull written |
| 3db1e96 with the PLL model and checker change only | 20 | 4 | pll_phases_0, 3 and 6 still miss until the shorter delay scan is added |
| c1e8927 and fd257fb together | 23 | 1 | Request decode pipeline in the control block, Gray copy formed ahead |
| d57eb89 without DOMAIN_STATE from acceptance | 22 | 1, and 1 failed | reset_ethernet_midtraffic read bit 3 as 0 in the first cycle after the reset; DOMAIN_STATE is now taken from the state at acceptance |
| d57eb89 | 23 | 1 | |
| working tree of 7464f60 with the rebuilt core and resolver | 30 | 1 | commit_each_cycle writes THRESHOLD and SHARING early enough that its commits start at the stated phases |
| f44b65c, CI dry run | 30 | 1 | |

The scenario reference_loss_return was added after the d57eb89 run, because
the other two reference-loss scenarios repeat the loss before the links have
retrained and so never reach a strictly checked frame after the return. It
has one loss from frame 100 to 300 and runs 3,000 frames. Run alone on the
image of d57eb89 (`tools/tb_run.py --filter reference_loss_return`), it
passed in 49 s: 3,000 frames checked, 1,560 valid decisions equal to the
model, the last masked decision for frame 1,880, and the pin latency 18.2292
frames with a spread of 39.4 ps from the PLL phase pull.

## 4. Coverage, Gate-Level and Four-State Runs

`make coverage` (d6ed489) builds the testbench with Verilator line coverage,
leaving tb/ and sim/ out, runs the 39 short scenarios (38 passed and the
listed miss) and merges the data. It gives 87.7 % of the RTL lines (2,925 of
3,334) against 90 %, so the target fails. 174 of the 409 uncovered lines are
in 16 functions that only set parameters, which Verilator evaluates before
simulation; they stay in the figure (92.6 % without them, for information
only). The files furthest below the target are listed below.

| File | Lines covered |
|---|---:|
| phy_management | 45.7 % |
| ring_bit_address | 50.0 % |
| select_bank_ram | 50.0 % |
| ethernet_receiver | 59.5 % |
| ethernet_transmitter | 62.4 % |
| udp_readout | 68.7 % |
| register_file | 70.5 % |
| ring_builder | 76.1 % |

The report tool was seen to fail on a missing run list, a scenario without
data, a malformed line record and data with no RTL lines.

`make tb-x` now runs on the synthesized netlist, because Icarus 13 rejects
the generated table packages, unpacked array parameters, lifetime keywords
and named assignment patterns of the RTL. The netlist took 61 minutes to
compile and the run stopped at time 0 with 55 fatal messages from
sim/prims/dp16kd.sv, which models only the 18-bit configuration of the 56
select RAMs. The other 55 block RAMs of the netlist use 36-, 9- and 4-bit
ports and some use an asynchronous reset. `make tb-gate` (Verilator netlist
build 934 s, 5.9 GB) stopped at time 0 in its smoke scenario for the same
reason. e9511f2 extends the model to every configuration of the netlist (31
x 36/36 with asynchronous reset, 7 x 36/36, 7 x 36/18, 56 x 18/18, 9 x 36/9
with the output register, 1 x 4/18), each with a case in tb/core_dev and six
planted faults caught. With it `make tb-gate` passes: gate_tracks_background,
60 frames checked, 0 checker failures (build 803 s, 6.1 GB). Its lane
decoder logged 4 framing errors and 1 loss on each output lane, which the
checker does not count; they have not been looked into. The short top-level
run with the new model gave 38 passed and the listed miss. The four-state
run has not been made again.

The long readout scenario was lengthened to 320 accepts in 324,000 frames.
Run alone (`tools/tb_run.py --long --filter '^readout_long_rate$'`), it
passed: 320 events in 10.138 ms of board time, all 324,000 frames checked,
11.87 MB/s of events (13.95 MB/s on the wire), no event dropped or ignored,
busy in no frame, and the readout counters read back 0 ignored, 0 dropped
and 320 datagrams sent.
