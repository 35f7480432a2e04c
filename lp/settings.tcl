# ============================================================================
# settings.tcl : the low-power part's layout settings, read after the grade's
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The AHB registers lie by the south pins, beside scan_out, so a chain can end
# on an hclk flop; outside shift mode scan_out is timed against clk_core.
# Sign-off's crossing check found hclk u_ahb_regs.hrdata_q[9] into
# scan_out[10] on the layout of commit e4bd6f5, whose per-slot descriptor
# registers moved the chain ends. Each chain now ends on a clk_core flop, as
# in the derivative.
set scan_end_clock      clk_core
