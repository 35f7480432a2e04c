..
   ==========================================================================
   r08_fixed_outline.rst : layout and sign-off at the fixed 3:2 outline
   ==========================================================================

=================================================
Run r08: Layout and Sign-off at the Fixed Outline
=================================================

Until run r07 the floorplan sized the core from the measured area on every
run, so the die of run r07 was 197.532 x 133.380 um, a ratio of 1.481 around
a 3:2 core. The outline is now fixed in the flow's settings (specification,
section 7.1): a core of 3,602 sites by 475 rows, inset by 2.16 um, in a die of
198.828 x 132.570 um (26,358.6 um2, ratio 1.4998), inside the locked die-area
goal of 26,100 to 26,500 um2. The run was made in the working build folder on
the RTL of ``781d7bb``, with the flow of commits ``f5a6ea6`` to ``e093307``.
Every stage from the floorplan on was run again.

1. Failures and fixes
=====================

Four faults stopped the run, each fixed at its cause in the flow, and the
whole sign-off then failed only the record check. They are listed below in
the order met.

========================  ==========================================  ==================================================
Stage or check            Failure                                     Cause and fix
========================  ==========================================  ==================================================
detailed route            958 faults (spacing, end of line, corner)   the coefficient buffers (regfiles, mirrored) stood
                          on M4 at x = 51.19 um, left after seven     where no M3 track crossed their 24 nm edge pins;
                          rounds                                      the router reached them through the regfile's open
                                                                      M4 strip and met the ends of its M4 supply
                                                                      stripes. The floorplan now steps each macro column
                                                                      east, by up to three sites, until an M3 track
                                                                      crosses its pins (commit ``111b8b6``): 0 faults
chain trace               no model of ``ICGx1_ASAP7_75t_SL``          timing repair resized an SRAM clock gate; the
                                                                      netlist checks now generate a latch model for each
                                                                      of the kit's 15 clock gates (``d2547e4``)
sign-off ``ir``           bump points "lie on no wire of VDD"         the points in the configuration were those of the
                                                                      grid before its straps were made denser; they are
                                                                      now made by ``make power-sources`` from the
                                                                      current grid (``fb43d27``)
sign-off ``electrical``   18 scan-enable pins at 0.334 ns, against    case analysis holds ``scan_en`` and ``test_mode``
                          0.32 ns at the slow corner                  in every mode, so the flow saw no slew on their
                                                                      trees; electrical repair and its counts now lift
                                                                      it (``d706552``): 0 pins over
sign-off ``record``       setup slack +43.2 ps recorded as +23.9;     moved with the new outline; only the slack and
                          1,340 excepted endpoints recorded as 1,356  exception figures were renewed (``e093307``)
========================  ==========================================  ==================================================

The last line of the whole run before the record was renewed:

    SIGNOFF FAIL lfnst_lane (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The endpoints under the 16 crossing exceptions fell by 16 with the new
placement and scan order (two lockup latches in place of four). The
exceptions themselves did not change. The endpoints that moved were not
traced one by one.

2. Checks of the outline
========================

Each outline check was seen to fail once, in a scratch copy of the checkout
with a changed settings file.

====================================  =======================================  ==============================================
Bad input                             Check                                    Result
====================================  =======================================  ==============================================
``core_rows`` 440 (core 118.8 um)     floorplan, utilization of the fixed      stops: "the netlist fills 56.1% of the fixed
                                      core                                     core, outside 52% +-2"
``core_sites`` 3650, routed DEF of    ``scripts/check_layout.tcl``, outline    FAIL: die and core differ from the fixed
this run                                                                       201.420 x 132.570 um
settings and floorplan of run r07's   ``scripts/check_layout.tcl``, outline    FAIL: "die ratio 1.4810, not 3:2"
outline (3,578 sites, 478 rows)
====================================  =======================================  ==============================================

The third case also stopped later in the layout check, on the unstitched
floorplan DEF, with a Tcl error rather than a FAIL line, because that DEF has
no chains. The check's exit code was 1.

3. Figures
==========

The figures of runs r07 and r08 are compared below. Timing, power and drop
are the whole sign-off's; the clock, utilization and scan figures come from
the flow's own reports on the final layout (``make figures``,
``scripts/check_layout.tcl``).

================================  ==================  ==================
Figure                            Run r07             Run r08
================================  ==================  ==================
die                               197.532 x 133.380   198.828 x 132.570
die ratio                         1.481               1.4998
die area                          26,346.8 um2        26,358.6 um2
core area                         24,935.9 um2        24,945.7 um2
setup slack (SS, every mode)      +23.9 ps            +43.2 ps
hold slack (FF, every mode)       +9.6 ps             +11.6 ps
static IR drop, worst rail        1.87%               0.69%
workload power                    43.4 mW             43.3 mW
placed cells (sign-off)           57,371              57,229
utilization, final                53.8%               53.8%
SLVT share                        3.0%                3.7%
router and DRC faults             0                   0
scan chains                       658 to 659 flops    658 to 659 flops
longest scan hop                  12.0 um             22.7 um
lockup latches                    4                   2
================================  ==================  ==================

The drop fell from 1.87% to 0.69% because the bump points now lie on the
current grid, with 21 points on the straps under each 16 um pad.

Clock insertion (the middle of early and late arrival) and skew at the
final layout are listed below. They are the same in all five modes, since no
mode's case analysis touches a clock path.

=========  ======  ============  =========  ===========  ========
Clock      Corner  Sinks         Count      Mean (ps)    Skew (ps)
=========  ======  ============  =========  ===========  ========
clk_core   slow    registers     10,293     253.3        16.4
clk_core   slow    SRAM pins     14         264.0        7.0
clk_core   fast    registers     10,293     140.2        18.0
clk_core   fast    SRAM pins     14         144.4        6.7
hclk       slow    registers     239        116.8        8.5
hclk       fast    registers     239        62.0         5.0
tck        slow    registers     51         111.1        2.8
tck        fast    registers     51         60.4         3.2
=========  ======  ============  =========  ===========  ========

The SRAM clock pins arrive 10.7 ps after the registers' mean at the slow
corner and 4.2 ps after it at the fast corner.

This table was taken on the layout before the repair of the scan-enable
slews (commit ``d706552``); the final figures are those of run r09 in the
README, within 1.4 ps of these.

4. The layout picture
=====================

The picture shows the macros in their planned bands, but the logic does not
follow the bands in the west half. The ingress and luma-map logic lies almost
all north of the middle, where it also fills the north half of the MAC band,
and the MAC array lies in a strip along the south edge from x = 7 to 137 um.
The kernel store's read registers line the pin edges of both kernel columns.
East of the kernels the placement follows the plan: evaluation fills its
band, the level wrappers sit beside the level macros and egress lies in the
north-east by the result pins.

The empty patch in the MAC band, at x = 92 to 108 um and y = 60.5 to 67 um
on the placed DEF, is the seam between the ingress group to the north and the
MAC group to the south. Its cell density is 0.125 against 0.449 for the band.
It holds no blockage, its rails and straps cover the same share as any
window of the band, and only four nets join the ingress cells above it to the
MAC cells below. Global placement runs at a target density of 0.50 while the
movable cells fill 41% of the free core, so about 18% of the core stays empty
by design and gathers at such seams.

5. Not checked
==============

* The endpoints behind the change of the excepted-endpoint figure were not
  traced.
* No fence holds the logic to its band. Timing meets with the placement as
  it stands, and this run did not try one.
