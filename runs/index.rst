..
   ==========================================================================
   index.rst : table of the lane's implementation runs
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Runs
===============================================

Every run that decided something is listed below, with the stage it reached
and its figures. Setup figures are at the slow corner (SS, 5% OCV, clock
uncertainty) and hold at the fast corner, in mode ``func``. Figures before the
clock tree use ideal clocks. Each run has a record beside this file.

=====  =======  ===========  ========  ========  ========  ========  ===  ============  =============================
Run    Commit   Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Area (um2)    Record
=====  =======  ===========  ========  ========  ========  ========  ===  ============  =============================
r00    --       unit trials  see rec.  --        --        --        --   --            ``r00_unit_trials.rst``
r01    c9f0424  synthesis    -50       -2,138    --        --        --   11,534        ``r01_first_synthesis.rst``
r02    b0be640  placement    -23.6     -242      -5.2      0         --   7,996 cells   ``r02_first_placement.rst``
r03    c9514ae  clock tree   +15.5     0         +14.6     --        --   --            ``r03_clock_tree.rst``
r04    c9514ae  route        --        --        --        0         181   --            ``r04_first_route.rst``
r05    c9514ae  GDS          +34.7     0         +12.8     0         0     8,311         ``r05_port_buffers.rst``
r06    c9514ae  sign-off     +34.7     0         +12.8     0         0     8,311         ``r06_first_signoff.rst``
r07    781d7bb  GDS, IR      +17.6     0         +8.6      0         0     --            ``r07_clock_gates_and_ir.rst``
r08    e093307  sign-off     +43.2     0         +11.6     0         0     --            ``r08_fixed_outline.rst``
r09    067b41e  release      +43.2     0         +11.6     0         0     --            ``r09_release.rst``
r10    d311592  ECO 1, 1.1   +43.3     0         +7.5      0         0     --            ``r10_eco1.rst``
r11    4c0d9e8  ECO 2, 1.2   +43.3     0         +7.5      0         0     --            ``r11_eco2.rst``
r12    4bcf96e  placement    -11.2     -17.5     -8.5      0         --   7,288 synth.  ``r12_grade_trial.rst``
r13    2a474d8  1.0 to 1.2   see rec.  0         see rec.  0         0     --            ``r13_releases.rst``
r14    7930d66  2.0 release  +22.9     0         +12.4     0         0     8,624         ``r14_grade.rst``
r15    74e38ea  2.0 release  +19.7     0         +8.7      0         0     8,692         ``r15_status_fix.rst``
r16    854ac5f  3.0 trials   +12.6     0         -3.7      0         0    7,351 synth.  ``r16_tall_trials.rst``
r17    68405cf  3.0 release  +24.7     0         +12.2     0         0     8,721         ``r17_tall_release.rst``
r18    e79220b  4.0 power    +32.0     0         +9.8      0         0     8,764         ``r18_lp_power.rst``
r19    fd9fcf8  4.0 release  +32.0     0         +9.8      0         0     8,764         ``r19_lp_release.rst``
r20    7def436  4.0 mend     +31.1     0         +11.1     0         0     8,618         ``r20_fabric_reset.rst``
r21    8ae1570  4.0 rebuild  +31.1     0         +11.1     0         0     8,618         ``r21_lp_rebuild.rst``
r22    e13e62a  metal mend   +19.7     0         +8.7      0         0     8,692         ``r22_metal_mend.rst``
=====  =======  ===========  ========  ========  ========  ========  ===  ============  =============================

Runs r03 to r06 ran the flow of ``c9514ae`` on the RTL of ``b0be640``. Run
r08 gives the whole sign-off's figures at the fixed outline, on the RTL of
``781d7bb``; run r09 is the clean-checkout release run of the same layout.
Run r10 is ECO 1 on the layout of run r09 and the clean-checkout run of
release 1.1. Run r11 is ECO 2, in metal alone, on the layout of run r10 and
the clean-checkout run of release 1.2. Run r12 is the grade's trial at
0.833 ns (setup at placement with ideal clocks; area is the synthesized cells'
LEF area), run r13 builds releases 1.0 to 1.2 again after the grade's shared
changes, run r14 is the grade's first sign-off, whose area is sign-off's cell area,
and run r15 mends the BIST status readers in the grade's RTL and is the
clean-checkout run of ``make signoff`` for all four configurations and of
release 2.0. Run r16 is the tall outline derivative's synthesis and
floorplan trials (setup and hold at placement of the layout as released,
with ideal clocks; area is the synthesized cells' LEF area, macros aside; DRC
is the routed layout's), and run r17 is the clean-checkout run of ``make
signoff`` for all five configurations and of release 3.0 (area is sign-off's
cell area). Run r18 is the low-power part's baseline and power changes,
each taken through sign-off's power and slack checks, then the whole
sign-off of the kept changes; its row gives that sign-off of the layout of
``e79220b`` (area is sign-off's cell area). Run r19 is the clean-checkout
run of ``make signoff`` for all six configurations and of release 4.0 (area
is sign-off's cell area). Run r20 is the working build of the bus reset mend,
the power window and the shared bump array, with the whole sign-off of the
low-power part's new layout; run r21 is the clean-checkout run of ``make
signoff`` for all six configurations on that basis and of release 4.0's
hand-off (area is sign-off's cell area). Run r22 carries the bus reset mend
into releases 1.2, 2.0 and 3.0 as metal ECOs, with the clean-checkout run
of ``make signoff`` for all six configurations and the three hand-off sets;
its row gives release 2.0's sign-off (area is sign-off's cell area). Synthesis area includes the ten macros (4,541 um2)
unless marked; placement area is that of the movable cells alone.
