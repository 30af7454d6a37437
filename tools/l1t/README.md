# l1t Reference Model Package

## 1. Model

The reference model computes the decision of one frame from the 30 link payloads, the lock state of the receivers and the tables active for that frame, bit for bit as the specification defines it. It reads the detector file geometry/detector.toml and needs Python 3.11 with numpy. A Model is built from the road geometry and a table set. Model.commit(F, tables) makes a table set active from frame F on, for every stage at once, which is the specification's commit rule seen from the decisions. Model.decide(frame, payloads, locked, readout_busy) returns a Decision with every intermediate result of that frame. Each unit takes the peaks of its first two blocks in the order band, row pair, column pair, as the RTL does. Two optional arguments of Model exist for performance comparisons only. The quota sets the number of candidates kept per unit, which the RTL fixes at 2 and the lane and dump formats hold in 16 places. The collection "strongest" takes the strongest peaks of a unit first, with ties in block order, in place of the default "block". The fields are listed below.

| Field | Shape | Content |
|---|---|---|
| rings        | 5 x 80       | ring bits after link map, permutation, placement, ring address and chip mask |
| votes        | 5 x 34 x 160 | layer vote of each road |
| count        | 34 x 160     | vote count 0 to 5 |
| strength     | 34 x 160     | strength 0 to 3 |
| fired        | 34 x 160     | count at or above T |
| peak         | 34 x 160     | fired and not beaten by a neighbour |
| candidates   | up to 16     | the peaks of the first two blocks of each unit, with place, column, row, P(0) and hit bits per layer |
| kept         | per candidate | kept by the greedy resolution |
| overflow     | flag         | a peak dropped by the quota of some unit |
| lanes        | 4            | 14-bit payloads of lanes 0 to 3 |

Model.unit_band(decision, unit, band) returns the per-unit, per-band fields of the RTL bundle (peak, window, origin, mask and links masked). The no-decision payloads are model.NO_DECISION.

## 2. Modules

The modules of the package are listed below.

| Module | Content |
|---|---|
| geometry.py | detector file, road shadows, BAND_SHIFT, REL_OFFSET, WINDOW_WIDTH and the three geometry refusals |
| tables.py   | loadable table set, defaults, range checks and JSON form |
| words.py    | lane word check bits and frame decode |
| model.py    | ring assembly, votes, strength, peaks, collection, resolution and lane payloads |
| events.py   | beam-line tracks and random chip occupancy |
| dump.py     | frame vector lines, writer and reader |
| svwriter.py | SystemVerilog text for the generated packages |

## 3. Frame Vector Lines

A vector file holds one line per frame. Lines starting with # are comments, and a comment of the form "commit F FILE" names a table commit that takes effect at frame F. A line is a sequence of key=value fields separated by single spaces, and every value is hexadecimal without a prefix. Arrays are written as fixed-width elements, element 0 first, with no separator. A bit vector is written as one number with element i at bit i. The fields are listed below, and a reader accepts any subset.

| Key | Digits | Content |
|---|---:|---|
| frame        | 8       | frame number |
| locked       | 8       | bit n set when physical receiver n is locked |
| links        | 30 x 4  | 14-bit payload of each physical receiver |
| link_words   | 30 x 4  | 16-bit lane word of each receiver with its check bits |
| timing_word  | 4       | timing lane word |
| accept_word  | 4       | accept lane word |
| rings        | 5 x 20  | 80-bit ring per layer |
| votes        | 34 x 5 x 40 | per row, then per layer, a 160-bit vote vector over columns |
| strength     | 34 x 80 | per row, strength of column c at bits 2c + 1 and 2c |
| peaks        | 34 x 40 | per row, a 160-bit peak vector |
| windows      | 3 x 8 x 5 x 4 | per band, then unit, then layer, the window W with W(i) at bit i |
| origins      | 3 x 8 x 5 x 2 | per band, then unit, then layer, the window origin (10u + BAND_SHIFT + r) mod 80 |
| candidates   | 16 x 21 | one record per place 2u + e, as below |
| overflow     | 1       | overflow flag |
| lanes        | 4 x 4   | 14-bit payloads of output lanes 0 to 3 |
| lane_words   | 4 x 4   | output lane words with the check bits of board frame frame + 16 |
| tracks       | 4 each  | true roads of the generated tracks, column and row, comma separated |

A candidate record has 21 digits. The first digit holds valid (bit 0) and kept (bit 1), then follow the column (2 digits), the row (2 digits) and the strength (1 digit). Five groups of 3 digits follow, one per layer, each with P(0) (2 digits) and the three hit bits h(l, 2..0) (1 digit). An empty place is all zeros.

## 4. Generated Cases

tools/eventgen.py writes the committed cases. The event cases in tests/cases/events hold 200 frames each, with 1 to 3 tracks per frame at 0, 0.5, 2 and 5 % chip occupancy, a noisy-layer case, and a commit case whose tables (commit_tables.json, T = 3 and S = 3) take effect at frame 100. Tracks are drawn at random phi and curvature, at unit boundaries, across the phi wrap, in rows 0 and 33, and as close pairs. tests/cases/model/stages.txt holds four frames with every field of section 3. The lanes field is the decision for the frame itself, so the testbench expects it at the output pins L = 16 frames later, after its own lock preamble. Every line assumes that all receivers are locked and that readout is not busy.
