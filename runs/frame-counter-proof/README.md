# Board Frame Counter Proofs

The board frame counter must keep every output frame four capture cycles long
while the timing lock falls, whether the fall comes from a reset of the left
capture domain, a quiet timing lane or the start-up slip (specification,
sections 8.2 and 13). A realignment after a lock may lengthen one frame to at
most 7 cycles, and it must place the boundary where section 8.2 puts it
wherever the count stands against the first word. `make link-proof` checks
this with SymbiYosys on rtl/link/frame_counter.sv under
formal/frame_counter/frame_counter_props.sv, and the f that the counter takes
from the timing receiver under formal/timing_word/timing_word_props.sv.

## 1. Properties and Assumptions

The timing receiver is replaced by free inputs under these assumptions, all
taken from the receiver's design:

- The word strobe rises only in the cycle after a locked cycle.
- While the lock holds, a word arrives every fourth cycle after the first one.
- The lock and the standby level each hold at least 8 cycles after a change
  (a relock takes a scan and 32 words, far more).
- The f handed with the word is the f decoded from it (task timing_word).

The placement tasks add three more, which hold in operation between resyncs:
consecutive words carry consecutive f, no word carries the resync bit, and
word_late stays as it was at the rise of the lock until the lock falls. The
properties, checked in every cycle after the first frame, are listed below.

| Task | Property |
|---|---|
| prove | every frame lasts 4 to 7 capture cycles |
| prove | a frame begun while the counter is aligned lasts exactly 4 cycles |
| prove | the Gray copy equals the Gray code of the count whenever the count held for a cycle |
| place | the counter is aligned from the cycle after the second word of a lock |
| place | an aligned word completes in the last cycle of the frame before its own, or with word_late in the first cycle of its own frame |
| timing_word | on every word strobe of a timing receiver, word_frame equals the f decoded from the word |

The placement task also asserts the relations between the counter's
registers that the induction needs, for example that the registered frame
end equals a last cycle without a hold. The cover tasks reach a lock fall in
the last cycle of an aligned frame, a realignment hold (a 7-cycle frame), a
change of the standby level at the last cycle of an aligned frame, a late
first word in each of the four cycles of a frame, and a late first word taken
in place both as the first and as the second word of a lock.

## 2. Runs

| Design | Task | Result |
|---|---|---|
| 7ce123b, with an unused word_late port | bmc, frame length | fails at step 20: a realignment hold whose lock falls at the cycle the next word was due holds the frame 8 cycles |
| 7ce123b, with an unused word_late port | bmc, aligned frame | fails at step 21: the lock falls in the last cycle of an aligned frame, and the frame lasts 5 cycles |
| c18b3b0 | bmc, placement claims without the register relations, depth 40 | fails at step 16: with word_late set, a first word in the last cycle of a frame is taken in place, so the following words complete in the last cycle of a frame instead of the first |
| working tree, next Gray code registered without the resync word of that cycle | prove | fails at step 22: the count goes to 0 and the Gray copy to the old number's successor |
| timing receiver, word_frame planted to differ from the decoded f on undamaged words | bmc, depth 60 | fails at step 35 |
| working tree | prove, depth 40 | basecase and induction pass |
| working tree | place, depth 40 | basecase and induction pass |
| working tree | cover and place_cover, depth 48 | 3 of 3 and 9 of 9 cover statements reached |
| working tree | timing_word prove, depth 12, and cover, depth 80 | induction passes, word strobe with f = 3 reached at step 36 |

The failure of c18b3b0 is the fault seen at the pins after a return from a
standby clock off the reference frequency (runs/top-testbench, section 7).
That counter credited a late first word only in the first cycle of a frame
that already had the word's f, so a counter that had drifted against the
words took the word elsewhere and moved the boundary onto it, one cycle later
than the start-up chose.

## 3. Not Covered

The proof does not cover the output slot read. The receiver assumptions on
word timing and lock are not proved against link_receiver_logic.sv, and the
placement assumptions (consecutive f, no resync, word_late steady during a
lock) are taken from the timing word format and the top level, not proved.
