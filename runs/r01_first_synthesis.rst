..
   ==========================================================================
   r01_first_synthesis.rst : first synthesis of the whole lane
   ==========================================================================

===============================================
Run r01: First Synthesis
===============================================

The whole lane was synthesized at commit ``c9f0424`` with ``COLUMNS`` = 16,
every register kept and every flip-flop mapped to a cell with a scan twin.

===============================  ===========
Figure                           Value
===============================  ===========
cells                            49,209
flip-flops                       9,790
area with macros                 11,534 um2
RVT / LVT / SLVT share           81.1 / 12.4 / 6.4%
worst slack, synthesis estimate  -50 ps
total negative slack             -2,138 ps
===============================  ===========

The column count is chosen here. At 16 columns the lane comes to 49,209
cells, 0.8% from the planned 50,000. ``mac_array`` alone is about 10,900
cells, so 32 columns would add about 11,000 and give about 60,000, further from
the plan. ``COLUMNS`` stays 16.

The ten worst endpoints are all ``product_q`` bits of ``mac_column``, starting
at the recoded weight digit ``digit_one_q``, which drives 17 loads with a slew
of 135 ps through the partial-product selection, six full-adder levels and
the final carry chain. The next are in ``lfnst_eval``, from ``dequant_one_q``
to ``error_ones_q``, at -33 to -38 ps.
