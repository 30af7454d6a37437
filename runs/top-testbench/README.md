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

## 5. Reference Loss with Drifting Words

reference_loss_drifting_words runs the PHY clock 100 ppm fast and stops the
reference for 3,000 frames from frame 800, while the timing, accept and
data lanes go on at the machine's rate and the Ethernet link stays up. In
its 4,024 to 4,032 frames on the standby clock the board gains 1.6 capture
cycles on the timing words, and the timing receiver loses and regains lock
every 390 to 440 frames as its sampling point drifts through the bits. The
four variants delay the timing pair by 0 to 3 bit times with the left
divider in start phase 0, so that the start-up alignment first finds the
timing word at offsets 3, 2, 1 and 0, and stop the reference high and low
in turn. CLOCK_STATUS and LATENCY are read at frame 100 and after the
return at frame 5840, and CLOCK_STATUS once on the standby clock.

The framing window of the checker now looks at every framing break of the
four output lanes, not at counts taken when its first frame is grouped,
which lagged the pins by four to five frames. From the loss to the
settled return the only break accepted is the realignment after the
switch back, once per lane in one board frame, moving the word boundary
by the capture cycles the board came back away (1 or 2 from the standby
time, narrowed by the second lane-0 decoder, which follows the words on
standby and must see them move as the PHY clock gives). Valid decisions
after the return are timed as before, and the board frame counter is
watched on the standby clock (tests/cases/top/README.md, section 5).
Scenarios that move the timing word to another bit offset form their own
latency group, and latencies are measured from the first bit of the timing
word as sent.

The runs were made with `tools/tb_run.py --filter '^reference_loss_drift'`
on HEAD 859e711 (the RTL before the standby and alignment changes, 331 s
with its build of 316 s) and on the working tree on 859e711 with the
start-up alignment changed and the board frame counter holding off the
timing lane on standby. The working tree went through three forms of the
standby hold: the lock and strobe gated at the top level, then inside the
counter with the resync, marker and command bits as well, and last with
the accept strobe held off too and the lock registered (runs/block-timing,
section 9). reference_loss_drifting_words gave the same figures on every
form. The table gives each variant's outcome.

| Tree | Variant | Offset, first found and after start-up | Breaks in the loss | Breaks at the realignment | Latency before and after, frames | Outcome |
|---|---|---|---|---|---|---|
| HEAD 859e711 | 0 | 3, 1 | 2 (board frames 1922, 4422) | none | 18.2292, 18.2292 | FAIL |
| HEAD 859e711 | 1 | 2, 0 | 2 (1497, 3998) | none | 18.1667, 18.1667 | FAIL |
| HEAD 859e711 | 2 | 1, 1 | 2 (1922, 4422) | none | 18.2292, 18.2292 | FAIL |
| HEAD 859e711 | 3 | 0, 0 | 2 (1498, 3998) | none | 18.1667, 18.1667 | FAIL |
| working tree on 859e711 | 0 | 3, 1 | 0 | 1, board frame 5050 lengthened by 2 cycles | 18.2292, 18.2292 | PASS |
| working tree on 859e711 | 1 | 2, 2 | 0 | 1, 5050, 2 cycles | 18.2917, 18.2917 | PASS |
| working tree on 859e711 | 2 | 1, 1 | 0 | 1, 5050, 2 cycles | 18.2292, 18.2292 | PASS |
| working tree on 859e711 | 3 | 0, 2 | 0 | 1, 5050, 2 cycles | 18.2917, 18.2917 | PASS |

On HEAD the board frame counter realigns on the standby clock at two of
the relocks, each lengthening a frame to 5 capture cycles, and every lane
breaks there. The realignments on standby take up the drift, so nothing is
left to realign after the return, which the check reports too. Variants 1
and 3 end the start-up at offset 0. Their latency did not move after the
return in these runs (798 valid decisions timed at 18.1667 frames). On the
working tree no lane breaks in the loss, the words move 12,352.8 ps on the
standby clock against the 12,351.5 ps of the PHY clock, the board comes
back 1.72 capture cycles away and the counter realigns once, 2 cycles, 219
frames after the switch back. 761 valid decisions are timed after the
return, all at the latency of the run before the loss. Offset 2 measures
18.2917 frames pin to pin, one bit more than offset 1.

```
reference return 0: output words -13526.4 ps from the run's latency at board frame 4821, moved -12352.8 ps on the standby clock since board frame 900 (PHY clock -12351.5 ps), 1.72 capture cycles at the switch back
board frame counter realigned after the reference return: frame 5050 lasted 6 capture cycles, the number stepped by 1
frames 784 to 5832: realignment after the reference return, the word of board frame 5050 (or up to 5052) lengthened by 2 capture cycles on every output lane
reference return: frames 3785 to 5832, 761 valid decisions timed from frame 5072 to 5832
```

```
status at frame 100: CLOCK_STATUS 47, timing word at bit offset 0 after the start-up alignment, first found at 0
FAIL board frame 1499 on the standby clock: the board frame counter realigned, frame 1498 lasted 5 capture cycles and the number stepped by 1
FAIL frames 784 to 5832: output lane 0 lost its framing after the word of board frame 1498 before the switch back, word lock lost
```

The first block is variant 0 on the working tree, the second variant 3 on
HEAD.

reference_loss_drift stays a listed miss on both trees, for another cause
than before. Its timing lane is held high from frame 100, and the all-ones
word passes the check bits as a word with f = 0 that carries the marker,
resync, board reset and retrain bits. The board renumbers from it at board
frame 100, before it has switched to standby, so every output lane breaks
there, a break that the old window counts missed. The realignment after
the return then lengthens one word by one capture cycle, as specified, but
also steps the frame number by 2 to take up the renumbering, which the
check rejects. With the lane held low instead (a run not kept) the scenario
passes with the one realignment at board frame 2830.

reference_loss_drifting_twice adds a second loss of 3,000 frames from frame
7275, timed so that the board comes back 1.31 capture cycles away and
realigns by one. It decided two of the three forms of the standby hold. On
the first form, at board frame 10256 and still on the standby clock, the
timing receiver's sampling point slipped a bit in the frame-zero marker
word, the shifted word (marker and resync, f = 0) passed the check bits,
and the board frame counter restarted from 0 on standby, so every output
lane broke there. On the second, whose counter took no timing word on
standby, both returns realigned once, but the idle accept words gave
accepts of frame 0 at slips of the drifting accept receiver (31 in a
traced run) until five events were held, and every decision from frame
11857 on carried the readout busy bit, which the model does not. The kept
form, committed as 53c4a1a, takes no accept word on standby either, and both variants pass.

```
reference return 1: output words -10300.4 ps from the run's latency at board frame 11296, moved -12352.8 ps on the standby clock since board frame 7375 (PHY clock -12351.5 ps), 1.31 capture cycles at the switch back
frames 7259 to 12307: realignment after the reference return, the word of board frame 11526 lengthened by 1 capture cycles on every output lane
checker: 2 realignments with a framing break after 2 reference returns
reference return: frames 10260 to 12307, 763 valid decisions timed from frame 11545 to 12307
```

Each new check was seen to fail once. HEAD fails the breaks in the loss,
the counter on standby, the missing realignment and the start-up offset.
The others were spoiled with `+fault_demo` on variant 0 of the working
tree.

| Check | Failing input | Message |
|---|---|---|
| break in the loss, counter on standby | HEAD 859e711 | output lane 0 lost its framing after the word of board frame 1922 before the switch back |
| start-up offset 1 or 2 | HEAD 859e711, variants 1 and 3 | timing word at bit offset 0 after the start-up alignment, 1 or 2 expected |
| realignment required | HEAD 859e711; `no_break` | no realignment after the reference return |
| cycles of the realignment | `break_cycles` | -15748.0 ps from the run's latency before it, where the board may come back 2 capture cycles away and not 0 |
| one frame on every lane | `break_frame` | the output lanes broke their framing in different frames at the realignment |
| one break after the switch back | `break_twice` | the second break since the switch back |
| words moving with the PHY clock | `drift` | the output words moved -10384.3 ps on the standby clock, the PHY clock offset of 100 ppm gives -12351.5 ps |
| frame numbers after the break | reference_loss_drift | renumbered: the old run ends by board frame 2829 and the new one begins at 2831 |
| latency group | the variants all in `default` | latency 576115.5 ps differs from tracks_background (574147.0 ps) |
| latency group list | a list of 3 names for 4 variants | latency_group must be a name or a list of one name per variant (4 here) |

The short set (`make tb-top-short`) on the first and second forms (389 s
and 455 s on 14 workers) gave 43 passed and 0 failed each, with the known
misses drifting_phase, reference_loss_drift and both variants of
reference_loss_drifting_twice. On the kept form it gave 45 passed, 0
failed and the known misses drifting_phase and reference_loss_drift (375 s,
build 342 s). Every run outside the timing_offset_2 group measured 18.2292
frames, and every run in it 18.2917. The unit benches (`make tb-unit`, 8 passed) and
the clock source bench (`make clock-source-sim`, 101 checks at each of
three oscillator offsets, 0 failures), which share the lane decoder, pass
with the changed testbench files.

Not checked: a switch back while the timing receiver is locked to the
drifting words (it was unlocked at the switch back in the runs traced), a
standby clock slow against the reference, a loss long enough for the board
to drift a whole frame (10,000 frames at 100 ppm), readout enabled through
a loss (the spurious accepts could then leave as events), and the
scenario on the synthesized netlist, which has no counter probe.

## 6. Timing Lock Falls and the Start-Up at Offset 0

The board frame counter of 7ce123b stepped on the timing word while it was
locked and aligned. A reset of the left capture domain that dropped the
timing lock in the last capture cycle of a board frame reached the
receiver at once but the counter's registered lock only at the next edge,
so the word strobe that ends the frame never came and the frame lasted 5
cycles. The relock then found the timing word one cycle off the boundary
and held a frame for 7 cycles to move back. Every output lane broke its
framing twice. The start-up alignment of 7ce123b also slipped the left
divider for a word at bit offset 0 and left it at offset 2, a bit longer
at the pins than the specification's figure. In the working tree on
7ce123b the counter steps every four capture cycles locked or not, the
alignment slips only for offsets 2 and 3, and a first word one cycle late
with the f of the current frame is credited when the start-up ended at
offset 0 and the relock finds it at offset 3.

The testbench gained the checks below. They run in every scenario.

| Check | Rule |
|---|---|
| framing | no break on any output lane from board frame 0 on, outside the reference-loss windows |
| frame length (RTL build) | every board frame from frame 0 on lasts four capture cycles, except the realignment after a reference return |
| relock | after a fall of the timing lock outside the reference-loss windows, no-decision words from the second frame after the fall to the frame that the first timing word taken begins, and decisions in every other frame that the capture-left reset rule leaves open |
| start-up offset | 0 or 1, and every later reading within one bit around the capture cycle; after a timing pair step, the start-up offset less the step |
| pin latency (runner) | 18.095 to 18.235 frames, the specification's 18.10 to 18.23 widened by half of the last digit |

Three scenarios were added. reset_capture_left_each_cycle requests one
capture-left reset per variant so that the reset controller takes it at
the control edge in capture cycle 0, 1, 2 or 3 of a board frame (control
divider phases 9 and 3). startup_timing_phases starts at four reference and
timing pair phases at which the alignment finds the word at offset 0 or 2.
reset_capture_left_late_word starts at offset 0 and moves the timing pair
alone one bit later while the left capture domain is held in reset. Each
was run on 7ce123b (its rtl tree exported by `git archive` and given
through TB_RTL_FILES) and on the working tree, with the same testbench.

| Scenario | 7ce123b | Working tree on 7ce123b |
|---|---|---|
| reset_capture_left_each_cycle_0 to _2 | PASS, lock falls in cycles 0, 1, 2 | PASS |
| reset_capture_left_each_cycle_3 | FAIL, board frame 158 lasts 5 cycles and 387 lasts 7, two breaks on every lane | PASS |
| startup_timing_phases_0 to _3 | FAIL, offset 2 (first found at 0), 18.2367, 18.2393, 18.2840, 18.2830 frames | PASS, offset 0, 18.1117, 18.1143, 18.1590, 18.1580 frames |
| reset_capture_left_late_word_0 | FAIL, start-up at offset 2, 18.2917 | PASS, offset 0, relock at offset 3, 18.1667 |
| reset_capture_left_late_word_1 | FAIL, start-up at offset 2, 18.2367 | PASS, offset 0, relock at offset 3, 18.1117 |
| reference_loss_drifting_words_1 and _3, reference_loss_drifting_twice_1 | FAIL, offset 2, 18.2917 | PASS, offset 0, 18.1667 |
| reset_capture_left_midtraffic, tracks_background | PASS | PASS |

```
timing lock fell in capture cycle 3 of board frame 158, 3937 ps into the cycle
FAIL board frame 158 lasted 5 capture cycles, so the word boundary of every output lane moved (timing receiver not locked)
FAIL board frame 387 lasted 7 capture cycles, so the word boundary of every output lane moved (timing receiver locked)
FAIL output lane 1 broke its framing after the word of board frame 158, framed again from board frame 194, word lock lost
```

The block above is variant 3 on 7ce123b. On the working tree every
variant relocks 229 to 231 frames after the fall, sends no-decision words
in exactly the frames from the fall to the frame begun by the first timing
word taken, and decides every other frame at 18.2292 frames. In
reset_capture_left_late_word the status read after the relock shows
offset 3, no lane breaks and the decisions leave at the run's latency
against the data lanes. Measured from the timing word as sent after the
step, that latency reads one bit time less (18.1042 and 18.0492 frames).

```
status at frame 60: CLOCK_STATUS 47, timing word at bit offset 0 after the start-up alignment, first found at 0
board frame counter took its first timing word after the relock, board frame 388 begins with it, timing word at bit offset 3, 230 frames after the lock fell
status at frame 1202: CLOCK_STATUS 77, timing word at bit offset 3
```

Each new check was seen to fail once. The late-word credit was taken out
in a copy of the working-tree RTL (word_late tied to 0), and both variants
of reset_capture_left_late_word then fail with board frame 388 lasting 5
cycles and every lane breaking there. The others were spoiled with
`+fault_demo` on the working tree.

| Check | Failing input | Message |
|---|---|---|
| frame length, framing | 7ce123b, reset_capture_left_each_cycle_3 | board frame 158 lasted 5 capture cycles |
| late-word credit | word_late tied to 0, reset_capture_left_late_word | board frame 388 lasted 5 capture cycles |
| start-up offset 0 or 1 | 7ce123b, startup_timing_phases | timing word at bit offset 2 after the start-up alignment, 0 or 1 expected |
| pin latency range | 7ce123b, startup_timing_phases and the offset-2 variants | pin-to-pin latency 18.2367 frames is outside 18.095 to 18.235 |
| later offset within one bit | `relock_offset` on reset_capture_left_each_cycle_0 | timing word at bit offset 3, more than one bit from its start-up offset 1 |
| offset after the step | `relock_offset` on reset_capture_left_late_word_0 | timing word at bit offset 1 after the timing pair moved 1 bit times later, 3 expected |
| decision inside the span | `relock_nodec` | board frame 199: a decision was sent 40 frames after the timing lock fell in board frame 159 |
| no-decision outside the span | `relock_valid` | board frame 485: no-decision word outside the span |
| relock required | `relock_missing` | the timing lock fell in board frame 159 and the counter took no timing word after it |
| reset cycle reachable | control divider phase 3 for cycle 0 | no control edge falls in capture cycle 0 of a board frame at this control divider phase (cycles 1010 seen) |
| framing break report | `lane_break` on tracks_background | output lane 2 broke its framing |

The four start phases of startup_timing_phases end at offset 0 without a
slip on the working tree (CLOCK_STATUS 47). The slip from offset 2 to 0 is
taken in reference_loss_drifting_words_1 (CLOCK_STATUS c7, first found at
2), and the slip from 3 to 1 in every scenario at the default phases
(d7). The pin latency of each start state is given below, working tree
against 7ce123b.

| Start state | Offset | Working tree, frames | 7ce123b, frames |
|---|---|---:|---:|
| default phases (48 runs) | 1 | 18.2292 | 18.2292 |
| timing pair 1 or 3 bits late (4 runs) | 0 (2 on 7ce123b) | 18.1667 | 18.2917 |
| reference 600 ps, timing pair 362 ps | 0 (2) | 18.1117 | 18.2367 |
| reference 2,144 ps, timing pair 1,826 ps | 0 (2) | 18.1143 | 18.2393 |
| reference 2,777 ps, timing pair 1,049 ps | 0 (2) | 18.1590 | 18.2840 |
| reference 2,953 ps, timing pair 1,256 ps | 0 (2) | 18.1580 | 18.2830 |

The short set on the working tree (`make tb-top-short`, 392 s on 14
workers with the build of 348 s) gave 55 passed, 0 failed and the known
misses drifting_phase and reference_loss_drift. Every scenario printed no
framing break from board frame 0 on outside its reference-loss windows.

```
2 known misses
55 passed, 0 failed
```

Not checked: the relock rule and the frame length on the synthesized
netlist, which has no counter probes (the framing check runs there, and
the earlier gate run logged 4 framing errors and a loss on every lane, as
each RTL run does before board frame 0, which was not confirmed there, so
`make tb-gate` was not run); a relock at offset 1 after a start
at offset 0; a step of the timing pair earlier instead of later; a
capture-left reset during the start-up slip; and a start at offset 1 whose
relock takes offset 2.

## 7. Late Relock After a Drifting Reference Loss

With the start-up at offset 0 and a standby clock off the reference
frequency, the board frame counter drifts against the timing words during a
loss. When the relock after the return took the neighbouring eye (offset 3,
one bit late), the counter of c18b3b0 credited the first word only in capture
cycle 0 of a frame that already carried the word's f. Anywhere else the word
started the ordinary hold, which moved the boundary onto the word, one cycle
later than the start-up chose, and every decision after the return left 0.25
frame late. The counter of e745adc places the boundary one cycle before a late
first word wherever the count stands (runs/frame-counter-proof).

The scenario reference_loss_late_word starts at offset 0, stops the
reference for 7,000 frames from frame 800 while the lanes run on, and moves
the timing pair one bit later on the standby clock, so the relock after the
return is one bit late. A PHY clock offset per variant (`traffic_sets`, all
within the 100 ppm of a PHY crystal) brings the board back ahead of the
words or behind them, so that the first late word finds the counter in each
capture cycle. `+relock_cycle` states the cycle and fails the run when it is
not reached. On the RTL build the testbench also checks every later word of
each lock against the frame rule of specification 8.2 (tests/cases/top,
section 5). Each variant was run with the same testbench on e745adc and on
the rtl tree of c18b3b0.

| Variant | PHY clock | Back at switch, capture cycles | Counter at the first late word | Realignment on e745adc | e745adc | c18b3b0 |
|---|---:|---:|---|---|---|---|
| 0 | -13 ppm | -0.14 | cycle 0, own f | none | PASS, 18.1667 | PASS, 18.1667 |
| 1 | +36 ppm | 0.79 | cycle 1 | frame 9050 lasts 5 cycles | PASS, 18.1667 | FAIL, 18.4167 |
| 2 | +59 ppm | 1.70 | cycle 2 | frame 9050 lasts 6 cycles | PASS, 18.1667 | FAIL, 18.4167 |
| 3 | +89 ppm | 2.88 | cycle 3 | frame 9050 lasts 7 cycles | PASS, 18.1667 | FAIL, 18.4167 |
| 4 | -36 ppm | -1.05 | cycle 3, frame before | frame 9049 lasts 7 cycles, 9050 skipped | PASS, 18.1667 | FAIL, 18.4167 |
| 5 | -59 ppm | -1.96 | cycle 2, frame before | frame 9049 lasts 6 cycles, 9050 skipped | PASS, 18.1667 | FAIL, 18.4167 |
| 6 | -87 ppm | -3.07 | cycle 1, frame before | frame 9049 lasts 5 cycles, 9050 skipped | PASS, 18.1667 | FAIL, 18.4167 |

Every decision after the return was timed, 761 to 798 per variant. The
latency of each column is that of every one of them, and the run's figure
before the loss is 18.1667 frames. On c18b3b0 the failing variants also
reported 1,086 timing words out of place each, for example:

```
FAIL board frame 9050: timing word 2 of the lock (f 3, bit offset 3, one bit late) completed in capture cycle 3 of a frame with bits 1:0 2, the frame rule puts it in cycle 0 of a frame with bits 3
```

The first form of the scenario held the loss for 3,000 frames and needed
-190 to +150 ppm for the same distances. On e745adc its variants 4 to 6, the
board back behind the words, realigned at the right latency but skipped one
frame number, and the realignment check, which required the new run of
numbers to follow on, failed them. Specification 15.1 now states the skip
(no frame is shortened, so a board back 1 to 3 cycles behind lengthens the
frame by 4 less that number and skips one number), and the check requires
exactly one skipped number behind and none ahead.

Each new check was seen to fail once.

| Check | Failing input | Message |
|---|---|---|
| word placement, capture cycle | c18b3b0, variants 1 to 6 | timing word 2 of the lock ... completed in capture cycle 3 |
| word placement, frame bits | `+fault_demo=word_place`, variant 0 | timing word 101 ... bits 1:0 3 ... bits 2 |
| stated relock cycle | cycles rotated by one in a copy of the scenario | came one bit late with the counter in capture cycle 0, the scenario states cycle 1 |
| relock after the return | run cut to 5,000 frames | the counter took no timing word after the relock |
| one skipped number behind | `+fault_demo=break_skip`, variants 1 and 3 to 6 | the old run ends by board frame 9049 and the new one begins at 9052 |
| skip required behind | `+fault_demo=break_no_skip`, variants 4 to 6 | every output lane sent a good word of board frame 9049, the number before the new run, which a board back 2 capture cycles behind skips |
| start-up record | `+fault_demo=start_record` | the sequencer records no end at offset 0 |

The short set on e745adc with the checker of 83b7f70 (`tools/tb_run.py`,
3 workers, 667 s build, 827 s wall) gave 62 passed, 0 failed and the known
misses drifting_phase and reference_loss_drift. `make tb-gate` passed on the
netlist of e745adc (1 of 1, 18.5 minutes with the build).

Not checked: a relock that takes the neighbouring eye without a step of the
timing pair (the receiver model relocks at offset 0 otherwise); a late first
word in cycle 0 of a frame with another f, which needs a board back a whole
frame away (only the frame counter proof reaches it); and realignments at
other frame numbers. The skip check cannot tell a skipped number at the pins
when the lengthened frame's number is 3 mod 4, or 0 mod 4 with the board 2 or
3 cycles behind, because every lane sends the no-decision word around the
realignment; there it fails a correct board (worked out from the lane words,
not simulated). Every variant here realigns at 9049 or 9050.
