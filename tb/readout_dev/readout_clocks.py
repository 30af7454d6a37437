# ============================================================================
# readout_clocks.py  Clock targets for out-of-context timing
# ============================================================================

# Every clock is timed a third faster than its frequency in the image.
ctx.addClock("clk_capture", 170.2)
ctx.addClock("clk_core", 127.5)
ctx.addClock("clk_control", 84.9)
ctx.addClock("clk_ethernet", 167.5)
