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
| `startup_core_reset` | reset the core 4 frames after the resync                  | true    |

A `[[lanes]]` table sets static skew (`skew_frames`, `skew_ps`), a sinusoidal
phase drift (`drift_ui`, `drift_period`) or a random bit error rate
(`bit_error_rate`) on a list of input lanes. Lanes 0 to 29 are the data links,
30 is the timing pair and 31 the accept pair. The names `data`, `left` and
`right` select groups of data links.

## 2. Events

The kinds of `[[events]]` entry are listed below.

| Kind        | Keys                                                              |
|-------------|-------------------------------------------------------------------|
| `lane`      | `frame`, `lanes`, `mode`, `duration`                              |
| `reset`     | `frame`, `offset`, `domain`, `duration_ns`, `[events.access]`     |
| `reference` | `frame`, `state` (`stop_high` or `stop_low`), `duration`          |
| `commit`    | `frame`, `offset`, `first_frame`, `threshold`, `sharing`, `expect_error` |
| `write`     | `frame`, `offset`, `register`, `data`, `expect_error`             |
| `read`      | `frame`, `offset`, `register`, `expect_data`, `mask`, `expect_error` |
| `marker`    | `frame` (an extra frame-zero marker)                              |

Lane modes are `noise`, `stuck_low`, `stuck_high` and `one_in_four`, where
the last repeats one word so that its check passes in one frame of four. The
offset is a fraction of a frame after the first bit of the frame on the
timing pair. A reset is requested at the reset controller of the device and
the access of `[events.access]` is presented in the first control cycle after
the reset ends. Register names resolve through the register map.

## 3. Checks

Every frame of the run gets one rule, which is strict unless an event
loosens it for a bounded number of frames. A strict frame must carry a valid
decision equal to the model's. Frames near a reset may carry the
no-decision word, and frames near a link loss may carry the decision that
the model makes with the lost links masked. A frame whose input words were
corrupted on purpose is excused from the content check only. Every frame,
excused or not, must be framed with the right frame number, and its
latency must equal the first one measured. The runs of one build must all
measure the same latency.
