..
   ==========================================================================
   r04_first_route.rst : first detailed route and the macro gap
   ==========================================================================

===============================================
Run r04: First Route
===============================================

The first detailed route of the clock-tree result left six violations after
six rounds, all metal spacing on M1 to M3 at x = 42.93 um, between the luma
map macros and the coefficient buffer macros:

    DRT-9910 6 violations are left after 6 rounds

After fill, the router's checker found 181 markers, 175 of them on M4 between
the coefficient macros' supply pins and the luma map macros' obstruction. The
two macro columns stood back to back 10 nm apart, the remainder of their
snapping to sites. The floorplan now leaves 0.216 um (four sites) between them
and counts it in the band widths.

================================  ===========  ===========
Figure                            Before       After
================================  ===========  ===========
router violations, last round     6            0
checker markers after fill        181          0
================================  ===========  ===========
