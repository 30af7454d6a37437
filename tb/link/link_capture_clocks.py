# ============================================================================
# link_capture_clocks.py  Clock targets for out-of-context timing
# ============================================================================

# Capture and core are timed a third faster than their shortest cycles,
# 127.63 and 95.61 MHz.
ctx.addClock("clk_capture", 170.2)
ctx.addClock("clk_core", 127.5)
