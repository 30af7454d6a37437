# Clock and I/O bring-up on the LFE5U-85F

## 1. Design and commands

The bring-up image (`rtl/bringup/bringup_top.sv`) puts every LVDS pair of the pin plan on its pin with the cells of the full image. The 35 input pairs (30 data links, timing word, accept word and the 3 right spares) each have a DELAYF and an IDDRX2F, and the 4 output lanes an ODDRX2F. Each bank has its own ECLKSYNCB, and each side has one CLKDIVF. The left and right PLLs take the reference through the glitch-free switch, and a third PLL makes the standby reference from the PHY receive clock. The reset controller and the reference-loss monitor are the ones used by the top level. Small signature registers in every domain keep the captured bits and the clocks in the netlist.

The final run was made with the commands below.

```
make bringup-pnr
ecppack --compress build/top/bringup/bringup_top.config build/top/bringup/bringup_top.bit
```

The target runs `yosys -c flow/synth.tcl` on `flow/bringup.f` and then the command below.

```
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json build/top/bringup/bringup_top.json \
    --lpf constraints/perseus_l1t.lpf --placer static --seed 1 \
    --report build/top/bringup/report.json --textcfg build/top/bringup/bringup_top.config
```

The PLL sites were tried on the flat netlist of the first run, by adding a `BEL` attribute to the three PLL cells in a copy of it, one run per combination, for example:

```
jq '.modules.bringup_top.cells["left_pll.pll"].attributes.BEL = "X2/Y94/EHXPLL_LL"
  | .modules.bringup_top.cells["right_pll.pll"].attributes.BEL = "X125/Y4/EHXPLL_UR"
  | .modules.bringup_top.cells["standby.pll"].attributes.BEL = "X1/Y4/EHXPLL_UL"' \
  bringup_top.json > site_a.json
```

## 2. What nextpnr accepts

Left to itself, nextpnr put the left PLL at UL, the right PLL at LR and the standby PLL at UR. The forced placements are listed below.

| Run | Left PLL | Right PLL | Standby PLL | Result |
|---|---|---|---|---|
| default | UL | LR | UR | routed |
| a | LL | UR | UL | routed |
| b | UL | UR | LL | routed |
| c | LL | LR | UR | routed |
| d | UR | LR | UL | refused |
| e | UL | LL | UR | refused |
| g | LR | UL | UR | refused |
| h | UL | LR | LL | routed |

Either PLL of a side drives both edge clock buffers of that side, and no PLL drives an edge clock on the other side. Runs d, e and g stop in packing with the message below.

```
ERROR: Unable to route edge clock source 'left_edge' to pin 'left_clocks.g_bank[1].bank_sync.ECLKI' using dedicated routing.
```

The other findings are these:

- One ECLKSYNCB per bank was placed and promoted (`Promoted 'left_bank_edge[0]' to bank 7 ECLK0`, likewise bank 6, 2 and 3). A CLKDIVF fed from the bank 7 buffer clocks the IDDRX2F cells of bank 6 as well.
- IDDRX2F with DELAYF was placed on all 35 input pairs and ODDRX2F on all 4 output pairs, 39 of 224 IOLOGIC sites. No pin of the plan was refused.
- A PLL CLKI fed from the fabric switch (a LUT combining the two gated legs) was routed. nextpnr does not trace a clock through the LUT, so the switched net carries its own `FREQUENCY NET "pll_input"` constraint. With it, nextpnr derives 254.0, 95.3 and 63.5 MHz for the left PLL, 254.0 MHz for every edge clock and 127.0 MHz for both CLKDIVF outputs.
- The standby PLL with CLKI_DIV 25, feedback from CLKOS divided by 127 and CLKOP_DIV 5 was accepted (`Derived frequency constraint of 127.0 MHz for net standby_clock`, 5.0 MHz on the feedback net, VCO 635 MHz inside the 400 to 800 MHz range that nextpnr checks).
- The RGMII receive clock on PCLKT1_1 and the reference on PCLKT7_1 were both promoted to the global network.
- ecppack wrote the bitstream without error.

## 3. Timing

The first run failed the left capture clock at 121.27 MHz. Its critical path was the capture reset, driven from one flop near the die centre to the DELAYF LOADN of every left lane:

```
Info:   clk-to-q  0.46  0.46 Source resets.capture_left_release.rst_TRELLIS_FF_Q.Q
Info:    routing  4.35  4.81 Net rst_capture_left (69,41) -> (2,57)
Info:    routing  3.13  8.15 Net g_left_lane[0].delay_LOADN (2,57) -> (0,11)
```

The delay controls were then registered per lane, next to the pin, and the run passed. The same rule applies to the link receivers, which must not drive IOLOGIC control pins from a side-wide net. Between the two runs the synthesis script also moved to `-nowidelut` and kept the hierarchy of selected blocks, and the switch gates lost their Ethernet reset. The results of both runs on seed 1 are listed below.

| Clock | Target MHz | First run MHz | Final run MHz |
|---|---|---|---|
| clk_capture_left | 127.00 | 121.27 | 183.52 |
| clk_capture_right | 127.00 | 180.18 | 186.22 |
| clk_core | 95.26 | 642.67 | 557.41 |
| clk_control | 63.50 | 274.57 | 243.13 |
| reference_clock | 127.00 | 593.47 | 610.87 |
| standby_clock | 127.00 | 610.87 | 710.23 |
| rgmii_rxc | 125.00 | 286.86 | 264.97 |

The final netlist was also placed and routed with seeds 2, 3 and 4, and every clock passed on every seed. The lowest figure was 144.40 MHz for clk_capture_left on seed 3. The report tables of the final run and of the four seeds are kept beside this record (`summary_seed1.txt`, `summary_seeds.txt`).

The worst routed delay of each clock crossing in the final run is below. These paths run through synchronizers or into asynchronous reset and STOP pins.

| From | To | Max delay ns |
|---|---|---|
| clk_control | ECLKSYNCB STOP (async) | 4.34 |
| clk_control | clk_capture_left | 3.89 |
| clk_control | clk_capture_right | 3.33 |
| rgmii_rxc | clk_capture_left | 4.26 |
| rgmii_rxc | clk_capture_right | 4.19 |
| rgmii_rxc | reset and switch (async) | 3.67 |
| rgmii_rxc | negedge reference_clock | 1.36 |
| rgmii_rxc | negedge standby_clock | 0.89 |
| clk_capture_right | clk_capture_left | 1.37 |
| clk_core | clk_capture_left | 1.09 |

## 4. Run at the Shortened Periods

The bring-up image was placed and routed again from the tree of the board
frame counter change (section 11 of runs/block-timing), with `make bringup-pnr`
at seeds 1 to 4. It holds no link receiver and no frame counter
(flow/bringup.f), so that change does not reach it, and the run stands for
the present clock targets of the specification (nominal period less 39 ps)
and the present constraint file. Every clock passes on every seed, and
nextpnr reports no hold violation.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_capture_left | 127.63 | 152.35 | 163.64 | 180.64 | 172.98 |
| clk_capture_right | 127.63 | 189.50 | 173.97 | 170.24 | 182.78 |
| clk_control | 63.66 | 200.64 | 233.97 | 241.31 | 241.20 |
| clk_core | 95.61 | 661.81 | 644.75 | 661.81 | 642.67 |
| clk_monitor | 93.01 | 262.47 | 257.80 | 253.16 | 279.96 |
| reference_clock | 127.63 | 610.87 | 641.03 | 610.87 | 635.32 |
| standby_clock | 127.63 | 710.23 | 739.64 | 739.64 | 710.23 |

The image packs to 254 TRELLIS_COMB cells and 203 flip-flops (270 and 213 in
the tables of section 3, which come from the earlier constraint file and
targets). Each run took about 10 s.

## 5. Not checked

- The edge clocks through a switch to the standby reference and back were not measured, because no board was used. The switch and monitor alone were simulated in Icarus and Verilator with the reference stopped high, stopped low, and stopped high with an Ethernet reset while on the standby clock. Loss was declared 224 ns and 244 ns after the stop, and no pulse at the PLL input was shorter than half a reference period (3,937 ps). The same check failed, as it should, on a copy of the switch without the forced clear of the reference gate, which stayed stuck on the reference.
- The bring-up image was also simulated in Verilator with the behavioural PLL, ECLKSYNCB and CLKDIVF models. Both sides started, and the capture clock period stayed between 7.22 ns and 8.20 ns through a 40 us reference stop and the return. The PLL model did not report lock on the standby clock during the stop, so this figure shows the model, not the device. Icarus cannot run that image, because the PLL model uses unpacked array parameters.
- nextpnr-ecp5 reports no hold analysis, and it does not time the edge clock paths into IDDRX2F and ODDRX2F.
- The fabric-routed PLL input adds routing jitter that nextpnr does not report.
