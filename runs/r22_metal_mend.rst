..
   ==========================================================================
   r22_metal_mend.rst : the bus reset mend in metal on releases 1.2 to 3.0
   ==========================================================================

=======================================================
Run r22: Bus Reset Mend in Metal on Releases 1.2 to 3.0
=======================================================

Run r22 carries the mend of the fabric's synchronizers after ``hresetn``,
which release 4.0 has in its RTL (run r20), into releases 1.2, 2.0 and 3.0
as metal ECOs on their layouts. It has two parts: the working build of
commits ``76733e3`` to ``e13e62a``, in which the ECOs were made and checked
and sign-off's record of the synthesized cells was renewed, and the
clean-checkout run of ``make -j5 signoff`` and of the hand-off sets of the
three releases at ``e13e62a`` (section 5).

1. The change and the bench
===========================

``eco/fabric_reset.patch`` (release 1.2) and ``grade/fabric_reset.patch``
(releases 2.0 and 3.0, with the hold of running that their function has)
tie the reset of the four synchronizers low; ``grant_armed_q`` keeps its
reset. The bench of status and grant across a bus reset
(``grade/fabric_reset_tb.sv``, now a macro of the Makefile that every part
calls) gave, at 0.909 ns and 64 phases of ``clk_core``, on each part's RTL
without the mend and with it:

==============================  ==============  ==============  ==============
Property, failed trials         Release 1.2     Release 2.0     Release 3.0
                                without / with  without / with  without / with
==============================  ==============  ==============  ==============
status after reset (of 12)      12 / 0          12 / 0          12 / 0
grant honoured, 0 idle (of 64)  16 / 0          16 / 0          16 / 0
grant honoured, 1 idle (of 64)  16 / 0          16 / 0          16 / 0
==============================  ==============  ==============  ==============

Release 2.0's mended RTL also passes at 0.833 ns. Release 4.0's RTL gives
the same counts as in run r20.

2. Mapping
==========

The spare mapper of ECO 2 (specification, sections 7.5 and 7.6) found the
changed endpoints by function against each part's mended synthesis and
mapped every synchronizer input onto a pin move. Its earlier search had
found none for the first stages: their input is a crossing from a core
register, which its rule keeps new logic off. The two kinds of patch that
add no gate (the endpoint's input onto a net that carries the new function,
a gate input onto a tie net) were added ahead of it (``76733e3``); each
patch is proved by SAT before it is taken.

=========================  =========================  =========================  =========================
Endpoint (D input)         Release 1.2                Release 2.0                Release 3.0
=========================  =========================  =========================  =========================
first stages (four)        the flag's net that fed    the same                   the same
                           the reset gate
``u_sync_grant`` stage 2   NOR2 B to tie net          NOR2 B onto its A (the     NOR2 B onto its A
                           ``spare_03_00_low``        first stage)
``u_sync_kernel_valid``    NOR2 B to tie net          NOR2 B to tie net          NOR2 B onto its A
stage 2                                               ``spare_03_02_low``
``u_sync_bist_running``    NOR2 B to tie net          NOR2 B onto its A          NOR2 B onto its A
stage 2
``u_sync_bist_done``       NOR2 B to tie net          NOR2 B onto its A          NOR2 B onto its A
stage 2
``bist_running_last_q``    --                         NOR2 B onto its A          NOR2 B onto its A
pins moved                 8 (21 with ECO 2's own     9                          9
                           13, as before)
nets removed               4 (the first stages'       5 (those four and the      4
                           former inputs)             reset net of the NOR2s)
=========================  =========================  =========================  =========================

ECO 2's three earlier endpoints (``hrdata_q[0]``, ``hrdata_q[3]``,
``dr_shift_q[28]``) took the same patches as in run r11; the edits file
differs from run r21's by the eight new moves and their comment lines
alone. No spare gate is used
by the mend. Each net that a move leaves with its driver alone is removed
and the driver's output left open, with its gate in place.

3. Working build
================

The layouts of releases 2.0 and 3.0 before the ECO were made again from
their RTL without the mend: synthesis and placement were redone, and the
final DEF equals run r21's byte for byte in both. The ECO stages took under
two minutes a part. The layout tool's timing after the ECO, at the
extracted corners, equals that of the layouts before it in every mode
(release 2.0: setup +13.7 ps, hold +11.9 ps; release 3.0: setup +18.3 ps,
hold +12.6 ps; release 1.2: setup +38.5 ps, hold +8.2 ps), with no DRC
marker, antenna violation or open net. Both proofs of each ECO netlist
against its mended RTL (the resynthesized netlist against the RTL with the
synthesis stages, the ECO netlist against the resynthesized one) gave
EQUIVALENT.

``signoff run signoff/lfnst_lane_eco2.toml`` on release 1.2: SIGNOFF PASS,
30 passed, setup +43.3 ps and hold +7.5 ps as in run r21, ``frozen`` passed
with no cell added, removed, moved or resized and 22 nets rerouted or
removed (12 in run r11). The sign-off runs of releases 2.0 and 3.0 in the
working build were stopped by the out-of-memory killer twice, since two
sign-off runs were started side by side while the delayed simulations and
the mask comparison ran (each sign-off run starts 15 timing sessions of
1.6 GB); their ``frozen`` check had passed (21 of 21 items) in both. They
were not started again there: the record's synthesized cells were renewed
with ``--only size --record`` (``d15a19b``), and the parts were signed off
in the clean run alone.

The layers on which each GDS differs from the layout before the ECO
(``make eco2-masks``, ``make grade-metal-masks``, ``make tall-metal-masks``):

=============  =============================  ==========================================
Release        Layers changed                 Layers equal
=============  =============================  ==========================================
1.2 (vs 1.1)   M2 to M7, V1 to V6             base layers, M1, V7, M8, V8, M9
2.0            M2 to M6, V1 to V5             base layers, M1, V6, M7 and above
3.0            M2 to M7, V1 to V6             base layers, M1, V7, M8, V8, M9
=============  =============================  ==========================================

In run r11 ECO 2 changed M2 to M6 and V1 to V5. The mend reroutes the
synchronizers' bus reset net, which had wire on M7, so M7 and V6 change too;
the reserved M7 tracks stay empty (``make check-m7``).

4. Weaknesses
=============

* The mended sets keep the identifiers of the sets they replace.
* The first stages now take the core's flag without the reset gate, so the
  crossing path is shorter by two gates; it is bounded by the constraints'
  crossing bound as before, and sign-off's crossings check passes, but no
  delayed simulation looks at the synchronizers across a bus reset.
* The bench of status and grant covers an idle lane and one master timing,
  without delays, as in run r20.

5. Clean run
============

A first clean clone of ``d15a19b`` stopped within a minute on releases 2.0
and 3.0: the checks named the metal ECO's spare list as a prerequisite,
which pulled the ECO's mapping stamp into the part's outer make before the
layout as released had been made (``No rule to make target
build/grade/flow/12_eco.time``). The prerequisite was taken out
(``e13e62a``) and the run started again from an empty build folder.

The clean clone of ``e13e62a``, with an empty build folder and an empty
``HOME``, ran ``make -j5 signoff`` in 140 minutes, with no error line in its
log:

=====================  ===============================  ========  ========  ==========  ===========
Configuration          Verdict                          Setup     Hold      Power (mW)  Nets
                                                        (ps)      (ps)                  rerouted
=====================  ===============================  ========  ========  ==========  ===========
``lfnst_lane``         SIGNOFF PASS, 29 passed          +43.2     +11.6     57.601      --
``lfnst_lane_eco1``    SIGNOFF PASS, 30 passed          +43.3     +7.5      57.677      471
``lfnst_lane_eco2``    SIGNOFF PASS, 30 passed          +43.3     +7.5      57.678      22
``lfnst_lane_1200``    SIGNOFF PASS, 30 passed          +19.7     +8.7      60.948      14
``lfnst_lane_tall``    SIGNOFF PASS, 30 passed          +24.7     +12.2     57.579      14
``lfnst_lane_lp``      SIGNOFF OPEN, 28 passed, open:   +31.1     +11.1     51.670      --
                       goals (power, listed)
=====================  ===============================  ========  ========  ==========  ===========

The record check passed in every configuration. The final DEF of releases
1.0, 1.1 and 4.0, and the layouts of releases 2.0 and 3.0 before their ECO,
equal run r21's byte for byte; the final DEF of releases 1.2, 2.0 and 3.0
equals the working build's. On releases 2.0, 3.0 and 4.0 the delayed runs
with the slow corner's SDF (BIST through the TAP, the TAP run, BIST over AHB
with its macro fault) passed; ``make signoff`` runs none on release 1.2.

On the same build, ``make eco2-handoff grade-handoff tall-handoff`` built the
three hand-off sets (``build/eco2/handoff``, ``build/grade/metal/handoff``,
``build/tall/metal/handoff``), 20 files and a manifest each naming commit
``e13e62a`` without a dirty mark, and ``check-sdc`` with each sign-off run's
report and slow parasitics agreed with sign-off in every mode: func setup
and hold at the slow corner +43.31 and +26.17 ps for release 1.2, +19.74
and +18.27 ps for release 2.0 and +24.70
and +23.44 ps for release 3.0. The release bars, ``signoff run --release`` on the same build, one at a time
after the hand-off sets, gave SIGNOFF PASS for release 2.0 (30 passed, 1,231
s), release 1.2 (30 passed, 990 s) and release 3.0
(30 passed, 942 s).
