# ============================================================================
# settings.tcl : flow settings of the tall outline derivative
# ============================================================================

# Read after the release settings and the grade's; only what the derivative
# does differently

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A 1:2 die of 2,130 sites by 852 rows, 115.020 x 230.040 um, with the core
# inset by 2.16 um on every side as in release 1.0: 2,050 sites by 836 rows,
# 110.700 x 225.720 um (specification, section 12.1)
set core_rows           836
set core_sites          2050
set die_aspect          0.5
set core_width          [expr {$core_sites * $site_width}]
set core_height         [expr {$core_rows * $row_height}]
set die_width           [expr {$core_width + 2 * $core_margin}]
set die_height          [expr {$core_height + 2 * $core_margin}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Logic between the macro columns in the rows of the kernel stacks, as shares
# of the width that the columns and their channels leave: ingress west of the
# luma map, the MAC array between the columns, evaluation and egress east of
# the east column
set tall_logic_shares {ingress 0.25 mac 0.45 eval 0.30}

# Units held between the columns' pin edges in the rows of the kernel stacks
# (instance name prefixes), and how
set tall_between_columns {}
set tall_region_type     INCLUSIVE

# Pin sides by port name. The core clock enters the west edge at the kernel
# stacks' middle, the shortest trunk to the MAC array and the columns around
# it; the core height is twice its width, so a north entry would add about
# 55 um of trunk. The core reset needs no trunk, since its synchronizer's
# second stage drives the reset tree, and enters the south edge beside
# scan_en: the synchronizer's first stage must sample the reset at the first
# core edge, and at the west middle the scan enable, held at 0 from the start,
# reached it 0.68 ns after the start, after that edge (0.63 ns), so the
# delayed TAP run saw the reset one edge late.
set pin_sides {
  left   {coef_* lmap_* clk_core}
  right  {res_*}
  top    {}
  bottom {h* t* scan_* rst_core_n}
}
set fixed_pin_size      {M4 {0.084 0.024} M5 {0.024 0.084}}
set pin_locations [list \
  clk_core   M4 0.0    [expr {$core_margin + 8 * $row_height * round($core_height / 2.0 / (8 * $row_height)) + 0.6}] \
  scan_en    M5 56.844 0.0 \
  rst_core_n M5 57.228 0.0]

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The 115 um die holds two columns of the bump array (21 and 71 um) and the
# 230 um height five rows, so each rail gets five bumps.
set bump_origin         {21.0 16.0}

# ----------------------------------------------------------------------------
# Macro columns, for the layout check
# ----------------------------------------------------------------------------

# West to east; each column's macros by role and index in name order, north to
# south, and the edge that holds their pins
set macro_columns {
  luma_map {edge west members {lmap 0 lmap 1}}
  west     {edge east members {coef 0 kernel 0 kernel 2 coef 1}}
  east     {edge west members {level 0 kernel 1 kernel 3 level 1}}
}

# A column steps east by up to this many sites until an M3 track crosses its
# macros' pins and a regfile's pin edge has the phase (nm in the 144 nm period
# of the M3 and M5 tracks) of the release floorplan's regfiles
set column_steps        16
set regfile_pin_phase   {MY 134 R0 36}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The AHB registers lie by the south pins, beside scan_out, so a chain could
# end on an hclk flop; outside shift mode scan_out is timed against clk_core,
# and sign-off's crossing check found hclk u_ahb_regs.hrdata_q[0] into
# scan_out[0] on the derivative's first routed layout
set scan_end_clock      clk_core

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# Release 1.1's provision: 44 groups (tall/5_spares.tcl takes the tall core's
# extra groups out) and 32 spare flops
set spare_group_count   44
