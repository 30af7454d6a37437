# Top-Level Scenarios

## 1. Scenario Files

Each file describes one named test of the top-level testbench. The traffic is
made by `tools/tb_prepare.py` from the detector geometry and the event
generator of the reference model, and the model decides every frame. Frame
numbers are those of the machine, with frame 0 the first frame after the
resync that the testbench sends at the end of the preamble. The preamble
covers the PLL lock and the first training of every link.

The keys of the `[traffic]` table are listed below.

| Key                  | Meaning                                                   | Default |
|----------------------|-----------------------------------------------------------|---------|
| `frames`             | frames compared in the short run                          | 300     |
| `long_frames`        | frames compared in the release run                        | frames  |
| `preamble`           | frames sent before frame 0, a multiple of 4               | 1024    |
| `seed`               | seed of the traffic                                       | 1       |
| `background`         | chip occupancy per frame                                  | 0.005   |
| `tracks`             | least and most tracks per frame                           | [0, 3]  |
| `layer_loss`         | chance that a track misses a layer                        | 0       |
| `unused_bits`        | chance per layer and frame of noise on the unused bits    | 0.01    |
| `marker_period`      | frames between frame-zero markers                         | 1282    |
| `startup_core_reset` | reset the core 4 frames after the resync                  | false   |
| `resync_strict`      | require a valid decision for every frame from frame 0     | false   |
| `phy_clock_ppm`      | frequency offset of the PHY's reference output, which the standby PLL follows, within the ±100 ppm of a PHY crystal | 0 |

A scenario runs once, or once for each list of testbench arguments in
`plusarg_sets` (`short_plusarg_sets` replaces it in the short run), as
variants numbered from 0. `traffic_sets`, a list of one table per variant,
replaces keys of the `[traffic]` table for each variant (for example
`phy_clock_ppm`), and a long sweep takes none. Besides the PLL and divider
start phases of the simulation models, the arguments below change a
variant's stimulus.

| Argument                     | Effect                                                   |
|------------------------------|----------------------------------------------------------|
| `+timing_skew_bits=n`        | delays the timing pair by n bit times                    |
| `+timing_skew_ps=n`          | delays the timing pair by n ps                           |
| `+reference_phase_ps=n`      | delays the reference by n ps (0 to one reference period) against every lane, which moves the capture clocks and the sampling points |
| `+reference_stop=high`, `low` | the level at which every reference stop of the scenario holds the reference |
| `+reset_cycle=c`             | every capture-left reset of the scenario is requested so that the reset controller takes it at the control edge that falls in capture cycle c (0 to 3) of a board frame |
| `+reset_timing_step_bits=n`  | the timing pair moves n bit times later while each capture-left reset is held |
| `+standby_timing_step_bits=n` | the timing pair moves n bit times later 100 frames after the board has switched to the standby clock at each reference stop |
| `+relock_cycle=c`            | states that the first timing word after each reference return arrives one bit late, at offset 3 after a start at offset 0, with the board frame counter in capture cycle c (0 to 3) of a board frame, and the run fails when it does not |

The control edges fall in only two of the four capture cycles of a board
frame, so `+reset_cycle` needs a control divider start phase
(`+pll_phase`) that places one in the wanted cycle. The run fails when
none does, or when the edge lies within 100 ps of a capture edge.
`latency_group` names the group
whose runs must all measure the same pin-to-pin latency, one name for the
whole scenario or a list with one name per variant. It defaults to
`default`, the group of `tracks_background`, and a scenario or variant that
moves the timing word to another bit offset of the capture cycle needs a
group of its own (section 5).

A `[[lanes]]` table sets static skew (`skew_frames`, `skew_ps`), a sinusoidal
phase drift (`drift_ui`, `drift_period`) or a random bit error rate
(`bit_error_rate`) on a list of input lanes. Lanes 0 to 29 are the data links,
30 is the timing pair and 31 the accept pair. The names `data`, `left` and
`right` select groups of data links.

A `[[planted]]` table adds tracks to chosen frames. A frame range is written
as `[first, last]`, both included. Its keys are listed below.

| Key        | Meaning                                                        | Default      |
|------------|----------------------------------------------------------------|--------------|
| `frames`   | frame range                                                    | (required)   |
| `every`    | take every n-th frame of the range                             | 1            |
| `roads`    | tracks through roads, as `[column, row]`                       | none         |
| `position` | point of each road the track passes, as fractions of a column and a row | [0.5, 0.5] |
| `tracks`   | tracks given as `[phi0, kappa]`                                | none         |
| `layers`   | layers the tracks hit                                          | all five     |
| `quiet`    | the frames carry no background, random track or unused-bit noise | false      |
| `repeat`, `repeat_count` | the range recurs that many times, this many frames apart | once |

Planted frames draw the same random numbers as any other frame, so the rest
of the traffic stays as it was. An `[[expect]]` table states what the model
decides in a frame range (`frames`, `every`): `multiplicity` (a number, or
`tracks` for the number of planted tracks), `candidates` of one `unit`, and
`overflow`. Stimulus preparation fails when the model disagrees, so that the
scenario is known to test what it states.

## 2. Events

The kinds of `[[events]]` entry are listed below.

| Kind        | Keys                                                              |
|-------------|-------------------------------------------------------------------|
| `lane`      | `frame`, `lanes`, `mode`, `duration`                              |
| `reset`     | `frame`, `offset`, `domain`, `duration_ns`, `probe`, `window`, `cycle`, `[events.access]` |
| `reference` | `frame`, `state` (`stop_high` or `stop_low`), `duration`          |
| `status`    | `frame`, `startup`, a read-back of CLOCK_STATUS and LATENCY       |
| `commit`    | `frame`, `offset`, `first_frame`, `threshold`, `sharing`, `expect_error`, `edits_refused`, `sensitive`, `read_back`, `[[events.edits]]` |
| `write`     | `frame`, `offset`, `register`, `data`, `expect_error`             |
| `read`      | `frame`, `offset`, `register`, `expect_data`, `mask`, `expect_error` |
| `marker`    | `frame` (an extra frame-zero marker)                              |
| `drop`      | `frame`, `fault` (`fcs`, `ip_checksum`, `port`, `receive_error`, `short`), a request frame that must get no reply |

An event with `repeat` recurs every `repeat` frames while the run has room,
keeping `repeat_room` frames free at its end, or exactly `repeat_count`
times. A commit's `first_frame` moves with it, and a reset's `cycle` grows
by `cycle_step` each time.

A commit writes the entries of its `[[events.edits]]` tables back to back
ahead of it, then THRESHOLD and SHARING, and then COMMIT_FRAME at its
offset. Each table write is given the reply time of the register bus
chapter of the specification (23 control cycles for SELECT, up to 426 for a
register table). The testbench fails a commit that starts late because the
writes ahead of it overran, since its core cycle would then not be the one
the scenario names. The tables are named as in the register map, and the
edit forms are listed below.

| Table         | Keys                                                                  |
|---------------|-----------------------------------------------------------------------|
| any           | `entry` (the indices of one entry) and `value`                        |
| `select`      | `units` and `words` as `[ebr, band]`, the entry at the first bit of that word of each unit's select RAM, and `value` |

A `value` of `invert` turns a SELECT entry over.

The edits stay in the shadow whether or not the commit is accepted, as in
the device, and a control reset drops the SELECT edits made since the last
accepted commit. `sensitive` lists frames relative to `first_frame` (numbers
or ranges) whose decision must differ between the tables in use before the
commit and those after it. Stimulus preparation fails when one does not,
because such a frame cannot show which tables a stage used. `read_back`
reads every edited entry that many frames after `first_frame`.

Register accesses run in a stream of their own, and lane, reference and
reset events in another, so that a long table write holds back no lane
event. A reset with a `probe` is timed against an event inside the device
and belongs to the register stream. The testbench waits from `window`
frames ahead of `frame` for the event and fails the run when it has not
come `window` frames after `frame`. It then lets `cycle` cycles of the
probed clock pass and asserts the domain's reset net just after the next
edge, so the logic of the domain meets the reset at the edge after that.
The reset request is held as well and the net is released halfway, so the
release is the reset controller's own. The checker treats the reset as
landing anywhere in the window. The probes are listed below.

| Probe         | Signal                                        | Cycles of     | Checked at the reset |
|---------------|-----------------------------------------------|---------------|----------------------|
| `select_copy` | `TB_SELECT_COPY_PROBE`, by default state COPY of `dut.control.select_banks` | control clock | the copy is running, and the number of its cycles that have passed is recorded |
| `mapper_flip` | `dut.core.select_active_bank` changes         | core clock    | `dut.commit_done_toggle` has not changed since |

Every copy-back that no reset cut short must take the same number of
control cycles, and a run with `select_copy` resets fails unless they met
every cycle of the copy. After every such copy both banks of the select
RAM of every unit must hold the same words, which the testbench reads from
the EBR models. An access with `retry = true` is a write that is presented
again until it is taken. Each refusal must be PENDING, the write must be
taken after a copy-back that ran after the reset has ended, and it may be
refused for at most 4 control cycles after that copy has ended. A refused
write in the first cycle compares the status code in bits 7:0 of its reply
with `expect_data`.

The core follows the board frame counter through the resync at the end of
the preamble without a reset (Specification, section 8.2). Scenarios accept
the no-decision word for frames 0 to 24. The scenario `resync_renumber` sets
`resync_strict`, which requires the no-decision word in the 16 board frames
that follow the resync and the model's decision for every frame from 0 on.

Lane modes are `noise`, `stuck_low`, `stuck_high` and `one_in_four`, where
the last repeats one word so that its check passes in one frame of four. The
offset is a fraction of a frame after the first bit of the frame on the
timing pair. A reset is requested at the reset controller of the device and
the access of `[events.access]` is presented in the first control cycle after
the reset ends. Register names resolve through the register map.

The keys of `[events.access]` are listed below.

| Key            | Meaning                                                 | Default    |
|----------------|---------------------------------------------------------|------------|
| `register`     | register name, `link_state(n)`, or a table entry such as `select(u, l, k, q)` | (required) |
| `write`        | write `data` instead of reading                         | false      |
| `retry`        | present the write again until it is taken               | false      |
| `expect_error` | the port must refuse the access                         | false      |
| `expect_data`  | read data, or the status code of a refusal              | 0          |
| `mask`         | bits of `expect_data` that are compared                 | all        |
| `taken_within` | control cycles the request may wait before it is taken  | any        |

Each domain's access targets a word whose source is that domain and checks
the outcome of the register map (section 3 gives how the access reaches its
first cycle from the pins). The first control cycle after a capture or core
reset falls inside the lag of the domain state synchronizer, so the read is
refused with IN_RESET. After a control reset the first request is refused
with SESSION, and in the new session THRESHOLD still holds the value written
before the reset, or the retried write is refused with PENDING until the
select copy has ended. No word has the Ethernet domain as its source, so its
scenario reads DOMAIN_STATE in a frame that starts in the first receive
cycle, when bit 3 reads 0 again, and reads the reference-lost bit of
CLOCK_STATUS a few frames later.

## 3. Register Access at the Pins

Every register request enters as a UDP datagram at the RGMII receive pins
and passes the MAC, the crossing and the session sequencer, and every reply
is decoded at the transmit pins. The host opens its session at stimulus
frame 300, numbers its requests in order and checks each reply: preamble
and delimiter, frame check sequence, IPv4 header checksum, addresses, ports,
lengths, TTL, the zero UDP checksum and pad bytes, and the opcode, session,
sequence number and word address of the request it answers. A reply that
matches no outstanding request fails the run. A session refusal after a
control reset is answered by a new open and the request is sent again, and
one without a control reset fails the run. A request and its reply take
about 42 frames, so `tb_prepare.py` estimates the time line of the host and
refuses a scenario whose commit or first-cycle access would find the host
busy, or whose requests would run past its end.

The register port below the sequencer and the datagram crossing are watched
but never driven. A commit is aimed: its datagram leaves so that the port
takes it in the first control cycle after its offset, as a requester at the
port would, and the run fails when the port takes it in any other cycle. The
first-cycle access of a reset is made as listed below.

| Domain         | First-cycle access from the pins |
|----------------|----------------------------------|
| capture, core  | The domain's reset net is held until the sequencer has taken the datagram and released after the next edge of the domain's clock, so the port takes the request in the first control cycle after the reset ends, which the run checks. The reset then lasts 0.7 to 0.95 us, and the checker's window follows. |
| control        | The datagram waits in the crossing until the reset ends, and the sequencer must take it in the first control cycle after. It is refused with SESSION (open flag 0), because the reset closed the session. The scenario's access is then made in a new session. |
| ethernet       | The request frame starts in the first receive clock cycle after the reset ends and must be answered. |

Clock and latency status is read back after every reset of a reset
scenario, once the domain has settled (1,032 frames after a capture-left
reset, whose timing receiver retrains, 60 frames after the others), and at
each `status` event: CLOCK_STATUS must show both PLLs locked, the reference
present, the timing receiver locked and the start-up slip bit unchanged,
and LATENCY a decision in the word being sent with a write latency of at
most 13 frames. A `status` event with `startup = true` is taken before
anything retrains the timing receiver, and its bit offset of the timing
word (bits 5:4) must be 0 or 1, where the start-up alignment leaves it. The
testbench prints the offset at which the alignment first found the word,
two bits away when the slip bit is set. Every later reading must lie within
one bit of the start-up offset, counted around the capture cycle (3 is one
bit from 0), because a relock may take the neighbouring eye. After
`+reset_timing_step_bits` or `+standby_timing_step_bits` has moved the
timing pair, the reading must be the start-up offset less the bits moved,
modulo 4, or the run does not test the relock it states. A run without a
start-up reading prints the offset only. On the RTL build the start-up
reading must also agree with the sequencer's record of an end at offset 0,
which tells the board frame counter that a lock at offset 3 is one bit
late.

## 4. Readout and Monitoring

A `[readout]` table turns on the readout checks. The testbench writes the
readout addresses and READOUT_CONTROL at frame -640, sends the accepts on
the accept pair, decodes every datagram at the transmit pins that is not a
register reply and matches the events in order with the accepts. Each event
must carry the headers of the datagram format, the next datagram number, the
accepted frame and trigger type, and the five records of frames A - 2 to
A + 2, compared byte for byte with the model's payloads and decisions (with
the busy bit that lane 0 sent for the frame). An accept outside the ring
(distance above 144) must be ignored. An accept skipped by the next event is
dropped: the event must carry the drop flag and the drop count, and the
event FIFO must have held 31 or more events at the accept. An accept with no
event after it fails the run, so a readout that does not answer cannot
pass. Busy is set from 5 events held, and the held count is estimated from
the accept times and the ends of the datagrams at the pins, within one
event: busy must be sent only when 4 or more events were held at some time
while the decision could be written (3 to 16 frames after the frame
begins), and clear only when 5 or fewer were held at some time in that
span. ACCEPTS_IGNORED and EVENTS_DROPPED are read 200 frames before the
end and compared with the counts.

| Key                    | Meaning                                                   |
|------------------------|-----------------------------------------------------------|
| `expect_drops`         | events must be dropped (otherwise none may be)            |
| `expect_busy`          | busy must be sent at least once                           |
| `pauses`               | `[first, last]` frames with READOUT_CONTROL written 0, in which no datagram may start |
| `random`               | `count` (`long_count`), `first` board frame, `spacing` as `[least, most]` or `mean_spacing` (geometric), `distance` as `[least, most]`, `types` |
| `[[readout.accepts]]`  | `board_frame`, `distance` or `frame`, `type`              |

A `[monitor]` table drives the monitoring units. `[monitor.rate]` loads
RATE_WINDOW (`rounds`) at `write_frame`, and each `[[monitor.rate.checks]]`
reads RATE_STATUS, RATE_END and the counts of its `chips` at `frame`, each
compared with the hits of the window whose number it carries.
`[monitor.play]` writes the payloads of `source_frames` as a pattern of
`length` frames, plays it `count` times from frame `first`, requires the
model's decision of the pattern in every played frame, and reads
PLAY_STATUS and PLAY_START after. `[monitor.spy]` arms the spy at `arm`,
freezes it by command at `freeze` with `after` frames after the trigger, and
reads back the frames S - j for each j of `ages`, with their decisions.

## 5. Checks

Every frame of the run gets one rule, which is strict unless an event
loosens it for a bounded number of frames. A strict frame must carry a valid
decision equal to the model's. Frames near a reset may carry the
no-decision word, and frames near a link loss may carry the decision that
the model makes with the lost links masked. A frame whose input words were
corrupted on purpose is excused from the content check only. Every frame,
excused or not, must be framed with the right frame number, and its
latency must equal the first one measured. Latencies are measured from the
first bit of timing word N as sent, so a skew of the timing pair moves
them. The runs of one build must measure the same latency within each
latency group (section 1), to half a bit, because the figure depends on the
timing word's bit offset in the capture cycle and on the sampling point.
The frame number of each output word holds the decision of frame N to board
frame N + 16.

Frames whose input slots are read while the core is held in reset must carry
the no-decision word, and the window around a core reset grows with the
time the reset is held. Decisions already in the output slots when the
reset begins must be sent in their frames. The decision of frame n is taken
to be there when the reset is requested 16.6 frames or more after the first
bit of timing word n: it is written by the end of core frame n + 13, 4/3
frames after board frame n + 13 begins, and a board frame begins no later
than its output word starts at the pins, 2.25 frames after the first bit of
its timing word. After the reference stops, the output is free for
the 16 frames that its detection may take and must then be the no-decision
word until the reference returns. Decisions may then be masked or missing
until the board has switched back to the reference, 1,024 frames later, and
every link has had time to retrain. From a reference loss until the board
has settled on the returned reference, every output lane must keep its word
lock, with no framing error, through both clock switches, except at the
realignment described below. The access of a reset fails its scenario when
another register access of the scenario still holds the port at that time.

A standby clock off in frequency (`phy_clock_ppm`) moves the board against
the timing words while it runs on standby, and each switch pulls the board
to the nearest edge of its new input, so it comes back a whole number k of
capture cycles away. From the time on standby, 2 to 13 frames after the
stop until 1,024 to 1,032 frames after the return, stimulus preparation
gives the range of k (1 to 2 at 100 ppm and 3,000 frames, only 0 without
an offset). The board frame counter must count on by itself until the
switch back, and then realign once, when the timing receiver locks again.
When k is not 0, that realignment lengthens one word by k capture cycles,
taken modulo a frame. A board ahead of the timing words (k from 1 to 3)
goes on with the next frame number, and one behind them (k from -1 to -3)
lengthens the word by 4 + k cycles and skips one number.
The decoders record every framing break of the four output lanes: the last
good word before it, the first good word after it and the first word of
the unbroken run that it resumed on. A word cut by the move of the word
boundary passes the check bits one time in four, so the lengthened word is
placed within a bracket of board frames, after the last good word of the
old run at the latest and just before the first word of the new run at the
earliest. In the span from the loss to the settled return, exactly the
breaks below are accepted, and any other fails the run with its board
frame:

- one break per lane after the switch back, with brackets that share a
  board frame on all four lanes,
- the last good word before it a whole number k of capture cycles from the
  run's latency (within half a bit), with k not 0 and, modulo a frame,
  within the range,
- the first good word after it at the run's latency, and the frame numbers
  of the new run following on from the old one for k above 0, or skipping
  exactly one number for k from -1 to -3.

With a skip the bracket begins two numbers before the first word of the new
run, and a lane on which more than one number is missing fails. The skipped
number must also be missing from the old run of at least one lane, because
a board that skips no number sends a good word there. Every lane sends the
no-decision word around the realignment, so a word cut in the frame of the
skipped number passes the check bits on all four lanes or on none. Where it
passes, the check cannot tell the skip and fails the run. The printed
realignment names the lengthened word and the skipped number.

A break is required when the range excludes 0. The checker and the second
decoder group words 64 frames late, so that a break has ended before its
words are judged, and the words from the first that may have been cut up
to the first good one after it are judged only with the break. The second
decoder on lane 0 follows the output words on standby from 100 frames
after the stop: they must move as the PHY clock offset gives (within half
a bit), and their distance from the run's latency at the switch back,
rounded to the nearest capture cycle, narrows the range of k to that value
(or to two, within a tenth of a cycle of a tie). On the RTL build the
testbench also watches the board frame counter: while the board runs on the
standby clock every frame must last four capture cycles and step the
number by one, and a frame of another length after the switch back is
printed as the realignment. Framing verdicts are printed whatever the
number of failures before them.

The checker does not time the words from the return until the links have
retrained. The second decoder times every valid decision in that span
instead. Each must leave at the run's latency, in the board frame of its
number, and every return must be followed by at least one, so a run that
ends before the board decides again fails. The testbench prints the frames
it timed and the latency range it measured over them.

From board frame 0 on, no output lane may break its framing outside the
reference-loss windows (from a frame before the loss to the end of the
return window), and on the RTL build every board frame must last four
capture cycles, except the realignment after a reference return. Each
break is reported with the last good word before it.

On the RTL build the testbench also follows every timing word that the
board frame counter can take, those of a locked timing receiver off the
standby clock from board frame 0 on. For the first word of each lock it
prints the word's f and bit offset and the capture cycle and frame number
at which the counter stood when the word arrived. Every later word of the
lock must complete in the capture cycle that the frame rule of the
specification (section 8.2) gives, and from the third word on in the frame
that it gives as well, as listed below. The second word may end the hold of
a realignment in a frame whose number is then replaced. A start at offset 0
is read from the sequencer's record.

| Start-up offset | Offset of the lock | Capture cycle | Frame number bits 1:0 |
|-----------------|--------------------|---------------|-----------------------|
| 0               | 3 (one bit late)   | 0             | f of the word         |
| any             | any other          | 3             | f of the word less 1  |

With `+relock_cycle=c` the first word after each reference return must be
one bit late and find the counter in capture cycle c, and a return after
which the counter takes no word fails.

On the RTL build the testbench prints every fall of the timing lock from
board frame 0 on, with the capture cycle of the board frame in which it
fell, and the board frame that the first timing word taken after the
relock begins. Outside the reference-loss windows each fall opens a span
that this frame closes, and the second lane 0 decoder judges the words
around it (Specification, sections 11 and 13). Inside the span every word
from the second frame after the fall must be the no-decision word, because
the lock can fall after the slot of the first was loaded. Outside every
span, a frame that the capture-left reset rule would otherwise let carry
the no-decision word must carry a decision. A fall after which the counter
takes no timing word before the end of the run fails.

The pin-to-pin latency of every run must lie between 18.095 and 18.235
frames, the specification's 18.10 to 18.23 frames widened by half of the
last digit given.

The skew scenario places links of both sides at each end of the cable-skew
allowance, 0.5 frame early and 1.5 frames late against the timing word.

## 6. Expected Outcomes

`expected.toml` lists the expected outcome of every scenario (`[top]`) and
every unit bench (`[unit]`), either `pass` or `known-miss` with a one-line
reason. A failing test stays in and is listed as a known miss until the
design is fixed. An entry may name a scenario or one of its numbered
variants, and the variant's own entry wins. Release runs of a sweep use only
the scenario's entry.

The runner prints the result of each test and the reason of each known miss,
then the number of known misses, then the closing line `N passed, M failed`.
Only unexpected outcomes are counted as failed, and any of them fails the
target:

- a test listed `pass` fails,
- a test listed `known-miss` passes, so the list must be brought up to date,
- a test cannot run (a build failure, a missing file, a stimulus or model
  error, a time-out, or a testbench that stops before its scenario starts),
  whatever its listed outcome,
- a test has no entry, or an entry names no test of a full run.

## 7. Release Runs

Three release targets are outside CI and fail whenever they cannot complete.

| Target    | State                                                                      |
|-----------|----------------------------------------------------------------------------|
| `tb-top-long` | every scenario with its `long_frames`, the full PLL phase sweep, and `readout_long_rate`, 320 accepts at a mean spacing of 1,058 frames (30 kHz) in a run of 324,000 frames (10.2 ms), whose model expectations take about 25 minutes to prepare |
| `tb-x`    | runs on the synthesized netlist by default (TB_X_SOURCE=netlist), because Icarus 13 rejects the unpacked array parameters of the generated packages and the lifetime keywords in the core; the netlist takes about an hour to compile and stops at time 0 on the block RAM configurations that sim/prims/dp16kd.sv does not model |
| `tb-gate` | synthesis of the image takes about 19 minutes and the Verilator build of the netlist about as long again, so it is run only for a release |

`tb-gate` starts from the synthesized image, runs `tracks_background` for 60
frames without domain resets (the netlist keeps no reset nets by name), and
fails on a missing netlist, a build failure or any mismatch.
