# Board Frame Counter Frame Length Proof

The board frame counter must keep every output frame four capture cycles long
while the timing lock falls, whether the fall comes from a reset of the left
capture domain, a quiet timing lane or the start-up slip (specification,
sections 8.2 and 13). A realignment after a lock may lengthen one frame to at
most 7 cycles. `make link-proof` checks both with SymbiYosys on
rtl/link/frame_counter.sv under formal/frame_counter/frame_counter_props.sv.

## 1. Properties and Assumptions

The timing receiver is replaced by free inputs under these assumptions, all
taken from the receiver's design:

- The word strobe rises only in the cycle after a locked cycle.
- While the lock holds, a word arrives every fourth cycle after the first one.
- The lock and the standby level each hold at least 8 cycles after a change
  (a relock takes a scan and 32 words, far more).

The properties, checked in every cycle after the first frame:

| Property | Form |
|---|---|
| Frame length | every frame lasts 4 to 7 capture cycles |
| Aligned frame | a frame begun while the counter is aligned lasts exactly 4 cycles |

The cover task reaches a lock fall in the last cycle of an aligned frame, a
realignment hold (a 7-cycle frame) and a change of the standby level at the
last cycle of an aligned frame, so the assumptions leave those cases open.

## 2. Runs

The frame counter of 7ce123b was run under the same harness, with an unused
word_late port added, in bounded mode.

| Design | Task | Result |
|---|---|---|
| 7ce123b | bmc, all assertions | fails at step 20: a realignment hold whose lock falls at the cycle the next word was due holds the frame 8 cycles |
| 7ce123b | bmc, frame length assertions removed | fails at step 21: the lock falls in the last cycle of an aligned frame, and the frame lasts 5 cycles |
| working tree | prove, depth 40 | basecase and induction pass |
| working tree | cover, depth 48 | 3 of 3 cover statements reached (steps 15, 16 and 20) |

The second failure is the case of the framing break at a reset of the left
capture domain. The old counter took its registered lock into the boundary
decode, so in the cycle after the fall it still waited for a timing word that
the reset had removed. The new counter steps every four cycles whatever the
lock does, and a realignment hold ends four cycles after the word that began
it, with or without the next word.

## 3. Not Covered

The proof does not cover the output slot read, the Gray copy or the credit of
a word one cycle late (word_late), which the top-level testbench exercises.
The receiver assumptions are not proved against link_receiver_logic.sv.
