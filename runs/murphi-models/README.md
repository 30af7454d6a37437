# Protocol Model Runs

## 1. Run

Both Rumur models (Register Bus, section 14.8) were built and checked at
commit 3db1e96 with the commands below. Rumur v2025.02.02 came from the Debian
package rumur, and the generated C was compiled with `cc -std=c11 -O2
-mcx16`. The machine ran two testbench builds and nextpnr at the same time, so
the times are those of a shared machine.

```
make model
make model-variants
```

## 2. Results

| Model | States | Rules fired | Time | Result |
|---|---:|---:|---:|---|
| register_messages | 3,136,972 | 21,844,402 | 16 s | No error found |
| register_pipeline | 51,045,423 | 115,903,100 | 34 s | No error found |

Both targets took 55 s and 42 s of wall time. Every flipped design choice
failed with its named error, as below.

```
register_messages OPEN_BY_NONCE=false: fails as expected (session identifiers exhausted)
register_messages RESET_KEEPS_SESSION=false: fails as expected (sequence refusal of the outstanding request)
register_messages REPEAT_FROM_STORE=false: fails as expected (write applied twice)
register_pipeline CORE_KEEPS_HANDSHAKE=false: fails as expected (mix of tables)
register_pipeline CORE_KEEPS_TABLES=false: fails as expected (mix of tables)
register_pipeline LOAD_AT_OR_AFTER=false: fails as expected (mix of tables)
register_pipeline CONTROL_RESET_KEEPS_COMMIT=false: fails as expected (read of undefined value in commit_ahead)
register_pipeline REFUSE_WRITES_PENDING=false: fails as expected (shadow changed while a commit was pending)
```

## 3. Not Checked

The models leave out what the Register Bus chapter lists: table contents,
commit distances above 8 frames, more than one host, the Ethernet and UDP
layers with their FIFOs, and, in the pipeline model, the reply path and other
stage delays. `make model` is not part of CI, because CI does not install
rumur.
