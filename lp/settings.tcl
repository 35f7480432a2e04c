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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Macro columns of release 2.0, west edges in um. The bands of the part's own
# netlist moved every column four sites east, where an M5 track crosses the
# coefficient regfiles' edge pins 2 nm inside the macro's edge: the router's
# via to M5 there meets the ends of the macro's M4 supply stripes, and 629
# markers stayed after routing.
set macro_column_edges  {lmap 34.452 coef 43.038 kernel_west 59.400 kernel_east 115.452 level 181.332}
