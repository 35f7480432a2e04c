..
   ==========================================================================
   design_review.rst : faults found in the plan and their cover
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Design Review
===============================================

1. Method
=========

The plan was reviewed, before design work, by reviewers who had no part in it
and were given only the requirements and the plan. Each worked concrete cases
through it and reported only faults that it could show with a failing case.
A second reading of the plan added six cases (section 3). Every finding below
was fixed in the specification or answered with a reason, and each row names
the testbench run (``+test=NAME``) or flow run that covers it. A cover marked
"open" still fails.

2. First review
===============

The findings of the first review are listed below.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
O1    8x8 pair with index-1 levels at outputs      high      outputs 8 to 15 of 4x4 and 8x8 TUs forced to     model self-test; bench
      8 to 15, or DC-only levels in both                     zero, energy counted as distortion; an index     ``extremes`` (review set)
      components: not codable in VVC                         with only DC levels is never chosen
O2    lane without a CCLM pair in CTU 1: bank 0    high      strict bank alternation by CTU and an            bench ``lmap``, ``random``
      never freed, or freed too early                        end-of-CTU marker to every lane
O3    16x16 pair with energy outside the 8x8       medium    header 1 carries each component's outside        bench ``extremes`` (review set)
      block missing from the LFNST cost                      energy, added to both LFNST candidates
O4    ``tdo_en`` changes on the rising edge        medium    ``tdo_en`` registered on the falling edge        bench ``tap``
O5    unequal Cb and Cr QPs quantized with one     medium    header carries both QPs                          bench ``extremes``, ``random``
      QP
L1    kernel writes answered OKAY on stale status  high      access only under a grant raised by the drained  bench ``kernel``
      land during a pair's reads                             core; ERROR without it
L2    transfer in the first cycle after            high      ``hresetn`` is the synchronous bus reset; the    bench ``reset_fabric``;
      ``hresetn`` lost                                       fabric's status synchronizers keep the core's    ``grade/fabric_reset_tb.sv``
                                                             flags through it (interface, section 8)          (status and grant)
L3    BIST during traffic deadlocks or leaves      high      ``coef_ready`` falls, accepted pairs finish,     bench ``bist``
      pairs on cleared kernels                               kernel-valid cleared, banks emptied
L4    map banks cannot be released or told apart   high      as O2                                            as O2
L5    TDO budget broken with ``tck`` at 10 ns in   medium    TAP off the chains, ``tck`` keeps 20 ns in       sign-off timing, mode ``shift``,
      shift mode                                             shift mode                                       run r06
B1    map and coefficient macros do not fit one    high      two columns back to back, band widths summed     floorplan check in CI; global
      column                                                 from LEF sizes                                   placement
B2    shift mode breaks the TDO budget             high      as L5                                            as L5
B3    a mode without all three clocks leaves       medium    every mode creates all three clocks              ``signoff run --early`` in CI
      registers unclocked
B4    static IR drop fails with one source point   medium    several points under each bump, M8 over M6,      sign-off ``ir``, run r06 failed
      a bump                                                 M5 straps of its own over every SRAM, gated      at 6.10%; runs r07 (1.87%) and
                                                             SRAM clocks                                      r08 (0.69%) pass
R1    BIST started by an unreset TAP while         medium    start only on a 0-to-1 change of the request     ``make check-xprop`` (four
      ``tck`` is stopped                                     with ``test_mode`` at 1, copy loaded in reset    states, ``tck`` stopped); bench
                                                                                                              ``bist``
R2    ``COLUMNS`` chosen by cell count alone       medium    not taken: the count is chosen within 8 to 32    cell count in runs/
                                                             by trial synthesis, and 32 columns serve
                                                             throughput
R3    IDCODE fixed at hardening                    medium    not taken: the IDCODE names the hard block;      bench ``tap``
                                                             a parameter set before hardening
====  ===========================================  ========  ===============================================  ================================

3. Second reading
=================

The cases of the second reading are listed below. Each was held against the
plan and was found to be a fault of the plan.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
S1    end-of-CTU marker passes while its map is    high      the marker waits in the lookup stage until its   bench ``lmap`` (maps late)
      still filling; the bank is never freed and             bank is complete, then frees it; every CTU
      later CTUs read stale modes                            sends a full map
S2    ``rst_core_n`` during a waiting kernel       high      the grant stays low until the fabric has seen    bench ``kernel``
      access leaves ``hreadyout`` low                        it low; a waiting access ends with ERROR; a
                                                             stale request is never taken after reset
S3    ``hresetn`` cuts a kernel reload short and   high      the first kernel write under each grant clears   bench ``reset_fabric``
      pairs run on mixed kernels                             kernel-valid; only ``KCMD`` sets it
S4    scan shift overwrites the macros, so the     medium    each wrapper holds its enables at 0 while        bench ``scan_hold`` (RTL)
      kernel-to-column paths have no at-speed                ``scan_en`` is 1
      test
S5    clock gates forced open in every test mode   medium    the gates' test enable is ``scan_en`` alone      bench ``bist`` (pairs evaluated
      hide enable defects                                                                                     with ``test_mode`` at 1 through
                                                                                                              gated registers)
S6    ``trst_n`` after BIST restarts BIST and      high      start only on a 0-to-1 change of the request;    bench ``reset_tap``
      erases the kernels                                     the request falls when the instruction is left
====  ===========================================  ========  ===============================================  ================================

4. ECO 1 review
===============

The change plan of ECO 1 (memory BIST over AHB in functional mode, revision 2
and spare cells) was reviewed in the same way, against the released interface
and specification. Its findings are listed below.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
E1    a test started while CTU n's map is          high      the test may run only between frames, and the    bench ``bist_fabric`` (firmware
      complete and CTU n+1's is filling: both                next frame starts at CTU 0 after the reload;     sequence at a frame boundary,
      banks are overwritten, the CTU count                   the interface document states the rule and       then a frame with CCLM pairs
      restarts, and the frame's last markers                 what breaking it does (section 5.5)              against the model)
      wait for maps that never come
E2    a second test polled at once returns the     high      pass bits change only at the end of a March      bench ``bist_fabric`` (poll in
      old result, or done with pass bits already             and have no reset; every reader masks them       every cycle after a second start,
      cleared; the same after a core reset that              with its own done; done reads 0 from the         with a macro fault), bench
      follows a finished test                                raising write until running has been seen        ``bist_resets``
E3    a core reset during the test, with the       medium    the fabric request's synchronizer and copy are   bench ``bist_resets`` (reset
      fabric request standing, leaves firmware               cleared by ``rst_core_n``, so a standing         mid-test and during the
      polling for ever                                       request starts a complete test after it          synchronizer delay)
E4    spare flip-flops with tied clocks are        medium    spare flip-flops clocked from a ``clk_core``     sign-off of release 1.1 in every
      unclocked registers in every mode and                  leaf, data tied, two a chain; the [frozen]       mode; layout check on the ECO
      scan flops off the chains                              table lists the added clock sinks                layout (chains)
E5    about 570 spares take the final layout to    medium    ECO cells, spares and repair buffers budgeted    ``scripts/eco_area.py`` and the
      about 54.05%, outside 52% +-2                          to 30 um2 of net area, measured before routing   layout check on the placed and
                                                             and on the final layout (specification,          final ECO layouts
                                                             section 7.4)
====  ===========================================  ========  ===============================================  ================================

5. ECO 2 review
===============

The change plan of ECO 2 (``STATUS.BIST_DONE`` masked as ``MBIST_RESULT``
done, revision 3, made in metal alone from the spare cells of release 1.1) was
reviewed in the same way. Its findings are listed below.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
M1    the plan counts three times the larger       high      the ECO starts with an inventory of the spares   the mapping stage's inventory
      spares that exist: 44 groups hold 22 of                in reach of the changed logic, read from the     and mapping (specification,
      them, and the masked done built from its               release 1.1 layout, and maps the patch onto it   section 7.5); the spare check's
      five literals with the ``ID`` term and the             before any wire moves, reusing the nets that     count of gates used and left by
      polarity fixes leaves no repeater for a                carry the masked done, the ``ID`` decode and     group on the ECO 2 layout
      net over 20 um                                         the IDCODE capture select; the patch takes
                                                             four gates of two groups
M2    the router's incremental mode moves nets     high      the changed nets alone are routed in a session   sign-off's frozen check with
      that the ECO does not change, and hold                 of their own with every other net held as        every signal metal and via layer
      (+7.5 ps at the fast corner) cannot be                 special wiring, and spliced into the patched     and only the changed nets
      repaired without cells                                 DEF with no fallback that routes other nets      excepted; hold in every mode at
                                                                                                              the fast corner
M3    the read-data cones of ``hrdata_q[0]`` and   medium    the mapping takes no place in a cone, and no     sign-off's slack check of the
      ``hrdata_q[3]`` hold core pass bits, bound             input, that a core register reaches, so the      crossing bounds in every mode;
      at 0.909 ns as ``clk_core`` to ``hclk``                new gates join the ``ID`` term ahead of the      the finish stage's report of the
      paths; a weak spare on the pass branch                 merge with the pass term, and the ``STATUS``     three changed endpoints
      breaks that bound                                      change is a pin move on the ``STATUS`` branch
====  ===========================================  ========  ===============================================  ================================

6. Speed grade review
=====================

The plan of the 1,200 MHz grade (release 2.0, the function of release 1.2
laid out again at 0.833 ns in the same outline) was reviewed in the same way.
Its findings are listed below, with G4, which the grade's delayed simulation
found in the RTL of releases 1.1 to 1.2.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
G1    the release 1.2 bench cannot run at          high      one grade bench patch after both ECO bench       sign-off's bench check of
      0.833 ns: the sweep across a TAP test's                patches: the sweep's grid is derived from both   ``lfnst_lane_1200`` (12 runs);
      end looks for an ``hclk`` cycle with                   clocks' measured periods and must meet every     the same runs on the release 1.2
      exactly two core edges, the macro-fault                F - E from -10 to +20, and each fault window     RTL at 0.909 and 0.833 ns; the
      windows are times that the ``hclk``-timed              opens at the Nth BIST start write and closes at  grade's delayed-netlist runs at
      kernel reload does not scale with, and the             its done read; the delayed runs sample at        the sample point of
      delayed runs' sample point falls before                0.643 ns from the grade's port budget and clock  specification, section 9.3
      the grade's legal output time                          arrival; the patch removes no check and
                                                             landed before any layout work
G2    a grade part and a release 1.2 part give     medium    the grade's RTL patch sets ``ID`` 0x4C460004     the bench's ``ID`` and IDCODE
      one ``ID`` and IDCODE, so a tester loads               and IDCODE 0x44C46001, and the grade's bench     checks; the TAP description check
      the wrong chain patterns and firmware runs             expects them                                     on the grade's final netlist
      a release 1.2 part at 1.2 GHz
G3    the fixed outline leaves about 25 um2 for    medium    area is budgeted by stage: synthesis at high     the layout check (utilization
      the grade's repair, while the flow adds                effort comes out 68.5 um2 under release 1.2,     placed and final) in continuous
      1.4 to 1.7 points after placement                      SLVT before sizing, and the spare provision      integration and ``make signoff``;
                                                             stays for the metal-only ECO path                the area by stage in the runs'
                                                                                                              records
G4    at a test's end running falls and done       high      each reader holds its synchronized running       the delayed BIST-over-AHB run at
      rises on one core edge but cross through               through a cycle in which running has fallen      0.833 ns; the status crossing
      synchronizers of their own, so one read of             and done has not yet risen, and takes it as 0    bench, which fails on the release
      ``MBIST_RESULT`` or ``MBIST_STATUS`` can               once done is seen; the grade's RTL patch         1.2 RTL; the grade's bench
      show neither or both (the delayed                      carries it, as the plan allows for a path that   unchanged at zero delay
      BIST-over-AHB run at 0.833 ns read                     no sizing or placement can close
      neither)
====  ===========================================  ========  ===============================================  ================================


7. Tall outline derivative review
=================================

The plan of the tall outline derivative (release 3.0, the function of release
2.0 at 1,100 MHz in a 1:2 die with its floorplan designed again) was reviewed
in the same way. Its findings are listed below.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
D1    no die inside the slot keeps the core: the   medium    the die is 2,130 sites by 852 rows, 115.020 x    the layout check of the
      plan's "about 114.9 x 229.8 um" snaps to               230.040 um (26,459.2 um2, ratio 2.000), with a   derivative's placed and final
      2,128 sites by 851 rows, whose core with               core of 110.700 x 225.720 um (24,987.2 um2),     layouts (die, core, ratio 1:2
      the 2.16 um inset is 24,933.0 um2, 12.7 um2            and the chip's slot is that die (specification,  within a site and a row), in
      under release 1.0's 24,945.7 um2; the                  section 10.1)                                    continuous integration and
      largest die inside 115 x 230 um (2,129 x                                                                ``make signoff``; sign-off's
      851) is still 0.6 um2 short                                                                             die-area goal
D2    no landing would run the bench: continuous   medium    continuous integration runs ``--only             ``make ci`` on every landing
      integration reached design, bench,                     lock,design,bench,coverage,mutants`` and the
      coverage and mutants only through the                  BIST status bench on ``lfnst_lane_tall`` in
      grade's configuration, so a derivative RTL             place of the grade's, with the lock of every
      patch with a wrong IDCODE would pass it                configuration
      (the equivalence proof compares the
      netlist with the same wrong RTL, and the
      early sign-off runs no simulation)
====  ===========================================  ========  ===============================================  ================================

The plan of the low-power part (release 4.0, release 2.0's function at
1,100 MHz in release 1.0's die with its workload power recovered) was
reviewed against the released project. Its findings are listed below, with
the test or run that covers each.

====  ===========================================  ========  ===============================================  ================================
ID    Failing case                                 Severity  Fix or reason                                    Cover
====  ===========================================  ========  ===============================================  ================================
P1    interleaving Cb and Cr takes an idle         high      a pair is interleaved only if all its            the interleave is not made
      lane's latency past 232: Cr's first word               coefficients are written when its first read     (specification, section 11.3);
      is readable from cycle 20, so the result               is due; every other pair keeps its order         the bench's latency check of
      header is valid at cycle 235 (240 with                                                                  ``lfnst_lane_lp`` (217 cycles,
      the evaluation's registers as they are)                                                                 run r18)
P2    two products finishing a cycle apart need    high      a second holding bank and a second set of the    the interleave is not made; the
      a second holding bank: the Cr sums                     evaluation's per-product registers or a queue    bench's interval check (198
      overwrite the Cb sums while they are read,             are counted as part of the interleave            cycles, run r18)
      and without a second set of per-product
      registers the interval becomes 216
P3    the interleave's registers do not fit the    high      every change gets its area from the placed       the layout check (utilization
      die: 480 running sums add 175.5 um2                    database beside its power; the goal rests on     placed and final) and the area
      (54.3%) and the second bank as much again              the changes that fit                             and power by change in run r18
      (55.0%)
P4    the interleave would not hold the            low       only the kernel reads and the digit registers    the MAC array's power by kind in
      partial-product rows, which follow the                 are claimed                                      run r18
      coefficient that alternates every cycle
P5    the DEF comparison left out releases 1.1     low       the final DEF of releases 1.0, 1.1, 1.2, 2.0     run r19: all five equal byte
      and 1.2, whose makes read shared scripts               and 3.0 is compared before and after             for byte to run r17's
      and the constraints
====  ===========================================  ========  ===============================================  ================================
