# ============================================================================
# link_capture_clocks.py  Clock targets for out-of-context timing
# ============================================================================

# Capture and core are timed a third faster than their 127 and 95.25 MHz.
ctx.addClock("clk_capture", 169.33)
ctx.addClock("clk_core", 127.0)
