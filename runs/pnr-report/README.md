# Place and route report of the image

## 1. Report

`make pnr` places and routes the committed seed (`SEED` in `mk/flow.mk`, 1),
and `make pnr-seeds` runs it and the three others (2, 3, 4) side by side,
three at a time. nextpnr runs without `--timing-allow-fail` and without
`--lpf-allow-unconstrained`. `tools/report_pnr.py` then reads each run's
`report.json` and `pnr.log` and checks them against `flow/targets.toml`. A
run passes when every point below holds.

| Check | Rule |
|---|---|
| Clocks | Every clock of the targets is timed at its frequency (within 0.1 %), and no other clock is timed |
| Definition | The constraint file sets the reference, `pll_input` and `rgmii_rxc`, and nextpnr derives every other clock from a PLL or divider |
| Fmax | Every clock meets its target |
| Hold | nextpnr reports no hold violation |
| Crossings | The worst routed path from each capture clock to the core is at most 26.0 ns, and from the core to the left capture clock (the output lanes) at most 31.5 ns |
| Report | The report file has exactly its three sections, every path step is of a known type, and every log line after routing matches a known form |

The clocks and bounds are listed below.

| Clock | Target MHz |
|---|---:|
| clk_capture_left, clk_capture_right | 127.0 |
| clk_core | 95.25 |
| clk_control | 63.5 |
| rgmii_rxc | 125.0 |
| reference_clock, standby_clock | 127.0 |

The input slots are read at least 0.83 frame (26 ns) after their latest
write (specification, section 8.3), and an output slot is written at least
one frame (31.5 ns) before the lanes load it. `pnr-seeds` passes when the
committed seed and at least one of the others pass, and it lists all four.

## 2. Runs

The whole image of d57eb89 does not place (113 % of the logic cells), so the
report finds no `report.json` and fails. The bring-up image, which has the
clocks of the image but no core, was run on all four seeds. Every clock met
its target with no hold violation, and the report fails as it must, because
the bring-up image has no path from a capture clock to the core.

```
clk_capture_left           127.00        149.28         181.23         168.07         178.92
hold violations                               0              0              0              0
capture_left to core     26.00 ns       missing!       missing!       missing!       missing!
core to capture_left     31.50 ns          1.05           1.06           1.06           1.05
result                                     FAIL           FAIL           FAIL           FAIL
```

The strict reading was tried on bad input, and each case below failed with
the message shown.

| Input | Message |
|---|---|
| A `Warning:` line added after routing | `unparsed line after routing: 'Warning: something new'` |
| The critical path section removed from the report | `sections ['fmax', 'utilization'], expected [...]` |
| A counter constrained to 600 MHz | `clk at 320.10 MHz below 600.24 MHz` |
| The hold probe | `1 hold violations` |
| The failed whole-image placement | `cannot read report` |
| A target of 167.0 MHz for a clock timed at 167.5 (0.3 % faster) | `clock clk_ethernet timed at 167.500 MHz, specified 167.0 MHz` |
| A target of 167.6 MHz for a clock timed at 167.5 (3.6 ps longer) | `clock clk_ethernet timed at 167.500 MHz, specified 167.6 MHz` |

The last two come from the check of a timed clock against its target since
the targets moved to the nominal periods less 39 ps (85f0f5e). A clock may
be timed up to 0.1 % faster than its target and slower only by the 1 ps
grid of nextpnr's periods, so a target of 167.52 MHz passes against 167.5.
They were run on the report of an out-of-context transmitter run with a
one-clock target file.

## 3. Not checked

No routed delay of the image has been compared with its bound yet, since the
image does not place. The clock and reset plan (section 5) gives one frame
as the bound from capture to core, which is looser than the 0.83 frame of the
specification used here.
