..
   ==========================================================================
   r11_eco2.rst : ECO 2 in metal alone on the release 1.1 layout
   ==========================================================================

=====================================
Run r11: ECO 2 and Release 1.2
=====================================

Run r11 is the first metal-only ECO of the lane. It gives ``STATUS.BIST_DONE``
the mask of ``MBIST_RESULT`` bit 10 and raises ``ID`` to 0x4C460003 and the
IDCODE to 0x34C46001, using only the spare cells that release 1.1 placed. The
RTL and testbench changes are the patches ``eco/rtl2.patch`` and
``eco/tb2.patch``, applied after those of ECO 1 to a copy under
``build/eco2/src``. The ECO is the mapping ``scripts/eco_spare_map.py`` and
the stages ``eco/eco2_reconnect.tcl``, ``eco/eco2_route.tcl`` (with
``scripts/def_splice.py``) and ``eco/eco2_finish.tcl`` on
``build/eco/flow/final.odb``, the routed database of release 1.1.

The record's verdicts come from a clean clone of commit ``4c0d9e8`` with an
empty build folder and an empty ``HOME``, on which ``make signoff`` built the
layout of release 1.0, then ECO 1 and ECO 2, and ran the three
configurations and the project's checks. The mapping, route and finish of
ECO 2 were first made on a working build; the ECO 2 figures below come from
its sign-off run (``--record``, SIGNOFF PASS) and were checked against the
clean run's report.

1. Verdicts
===========

The commands and their last lines are listed below. ``make signoff`` on the
clean clone ran from 11:46 to 14:07 (141 minutes), with the working build's
sign-off and simulations beside it for most of that time.

==================================  ==================================================
Command                             Result
==================================  ==================================================
``make signoff``, release 1.0       ``SIGNOFF PASS lfnst_lane: 29 passed; not
                                    applicable: frozen, antenna, rebuilt, levels,
                                    faults``
``make signoff``, release 1.1       ``SIGNOFF PASS lfnst_lane_eco1: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults``
``make signoff``, release 1.2       ``SIGNOFF PASS lfnst_lane_eco2: 30 passed; not
                                    applicable: antenna, rebuilt, levels, faults``
ECO 2 stages                        reconnect 140 s, route 13 s, finish 131 s
``make eco2-equiv``                 both proofs ``EQUIVALENT (exit 0)``
``make release``                    passed on the working build of ``4c0d9e8``
                                    (``--release`` SIGNOFF PASS, hand-off set,
                                    ``check-sdc``); not repeated on the clean build
``check-netlist-bist-fabric-sdf``   BENCH PASS, 91 minutes (section 7)
==================================  ==================================================

Excerpts of the clean run's ECO 2 report are
``signoff/reports/eco2_final_summary.txt`` and
``signoff/reports/eco2_timing_paths.txt``.

2. Before and after
===================

The figures of release 1.1 (run r10) and release 1.2 are compared below,
all from the sign-off command but the chain and spare figures (layout check,
spare check) and the changed nets' wire (the DEF).

=====================================  ==================  ==================
Figure                                 Release 1.1 (r10)   Release 1.2 (r11)
=====================================  ==================  ==================
setup slack, worst (SS, every mode)    +43.3 ps            +43.3 ps
hold slack, worst (FF, every mode)     +7.5 ps             +7.5 ps
placed cells                           57,528              57,528
synthesized cells, all                 50,189              50,228
registers                              10,586              10,586
cell area                              8,776.4 um2         8,776.4 um2
utilization, final                     53.9%               53.9%
wire length                            313,097 um          313,173 um
wire of the 12 changed nets            105 um              181 um
workload power                         43.4 mW             43.4 mW
static IR drop, worst rail             0.69%               0.69%
clock skew, clock slew                 20.1 ps, 30.7 ps    20.9 ps, 30.7 ps
port skew                              10.7 ps             13.2 ps
timed endpoints                        108,475             108,475
cells added, removed, moved, resized   331, 32, 0, 1       0, 0, 0, 0
nets rerouted                          471                 12
spare gates left (flops aside)         154                 150
scan chains                            660 to 661          660 to 661
mutants caught                         29 of 30, 18 of 20  29 of 30, 19 of 20
coverage, lines and branches           100%                100%
=====================================  ==================  ==================

The synthesized netlist is the one resynthesized from the RTL with both
patches, so its count differs from release 1.1's; the layout's cells are
those of release 1.1. The worst setup and hold paths are those of release
1.1, far from the changed cones. The clock skew rose by 0.8 ps and the port
skew by 2.5 ps with no clock cell or wire changed. Sign-off reads both on its
own extraction of the whole layout, and the likely cause is the coupling of
the new wires beside clock nets, among them the ``hclk`` root; this was not
traced further. Every slack that those arrivals feed stays as it was to
0.5 ps. By the layout
tool's extraction in the finish stage the three changed endpoints keep a wide
margin at the slow corner: ``hrdata_q[0]`` +379 ps (+473 ps before the ECO,
by placement estimates), ``hrdata_q[3]`` +514 ps and ``dr_shift_q[28]``
+8.9 ns, with hold +11.9, +13.9 and +57.4 ps. The mutant draw replaced the
release 1.1 survivor in ``level_ram.sv`` as set aside by its RAM rule, so 19
of 20 control mutants are caught; no survivor lies in ``ahb_regs`` or
``tap_ctrl``.

3. Inventory and mapping
========================

The changed endpoints were found by function, as in ECO 1. Random patterns
left the two read-data endpoints equal, since each differs only on a read of
one register, and the SAT proof of the 237 endpoints of ``ahb_regs`` and
``tap_ctrl`` that the patterns left equal refused those two, beside
``dr_shift_q[28]``, which the patterns had already found. The mapping's
report gives:

.. code-block:: text

   modules changed      ahb_regs tap_ctrl
   endpoints compared   11661
   endpoints proved     237
   endpoints changed    3
   spare gates used     4
   pins moved           13

The groups within 30 um of the changed logic hold nine NAND2, nine NOR2 and
nine INV, one ``OAI22xp5`` and two ``BUFx2``, and no ``AOI22xp5``
(specification, section 7.5, from ``2_map.inventory.txt``). The plan's
estimate of a larger gate in every second group was three times too high,
as review finding M1 says.

Each endpoint's patch was searched in order of cost and proved by SAT on
its cone against the resynthesized netlist, a counterexample joining the
patterns whenever a candidate was refused:

* ``hrdata_q[3]`` (``STATUS`` bit 3): the D input of the ``STATUS`` term's
  AND4 (``eco_cell_110``) moves from the synchronized done (``eco_net_49``)
  to ``eco_net_31``, the OA331 output that already carries the masked done
  and selects ``MBIST_RESULT`` bit 10. No gate; proved in the third round.
* ``hrdata_q[0]`` (``ID`` bit 0): the ``CTRL`` and ``STATUS`` term of bit 0
  (``eco_net_25``) is ORed with an ``ID`` read as a NAND2 of its inverse and
  ``_022107_``, the release's own decode that is 0 only on ``ID`` reads and
  clears the ``ID`` bits at 0. Spares ``spare_01_00_inv`` and
  ``spare_01_00_nand2``; proved in the first round.
* ``dr_shift_q[28]`` (IDCODE bit 28): the bit's next value (``eco_net_166``)
  is ORed with ``_035881_``, the IDCODE capture select that sets the IDCODE
  bits at 1, by ``spare_00_02_nor2`` and ``spare_00_02_inv``; proved in the
  first round.

The mapping takes no slot or input that a core register reaches, so the
``ID`` gates sit ahead of the merge of bit 0 with ``pass_q[0]`` and the pin
move is on the ``STATUS`` branch of bit 3 (review finding M3). The NAND2
drives 19 um to its load, within the 20 um that a weak spare may drive.
Every patch joins an existing net, so no gate of the release is left with an
open output.

4. Route
========

The reconnect stage moved 13 pins, and 12 nets changed: the spares' four
new nets, their two groups' tie nets, which lost the used inputs, and the six
nets that gained or lost a pin. The route session read the patched DEF, made
the 62,734 other wired nets special with their 989,118 shapes, routed the 12
nets alone (9 s), and the splice put their wiring into the patched DEF,
whose other 62,934 net entries it found unchanged. The changed nets now
take 181 um, against 105 um in release 1.1, on M2 to M6; none uses M7.

The GDS of releases 1.1 and 1.2 differ on M2 to M6 and V1 to V5 alone, by
an XOR of every layer (``make eco2-masks``, ``scripts/gds_layer_diff.py``).
The front-end layers, V0 and M1, V6 and M7 to M9 are the same.

The layer comparison is listed below (areas in um2, merged shapes).

.. code-block:: text

   layer    name     area before  area after   xor
   20/0     M2        3359.551     3359.667    0.211  changed
   21/0     V1         782.270      782.271    0.008  changed
   25/0     V2          89.318       89.323    0.014  changed
   30/0     M3        1807.444     1807.934    0.685  changed
   35/0     V3          35.143       35.146    0.017  changed
   40/0     M4        1610.458     1610.448    1.661  changed
   45/0     V4          31.573       31.571    0.009  changed
   50/0     M5        2449.209     2449.154    1.322  changed
   55/0     V5          35.030       35.030    0.006  changed
   60/0     M6        3880.901     3882.354    2.436  changed
   # 10 of 42 layers differ; every other layer, M1 and M7 to M9 among them, is the same

5. What failed and its fix
==========================

* The first mapping ORed the ``ID`` term with a net of another read-data
  bit's cone that equals the ``ID`` decode only in the states where bit 0
  reads the register data, 56 um away. It was proved correct, but it leaned
  on don't-cares of a foreign cone and added 46 um to a net of the kernel
  read path. The mapping now builds the entering signal only from leaves
  that the change itself depends on, and weighs new wire against gates; it
  then took the release's own ``ID`` decode.
* The first route left new M4 metal of ``_022107_`` inside the wider
  spacing of the ``clknet_0_hclk`` root at two places, which the finish
  stage's DRC check reported as a warning: a special net loses its
  non-default rule, so the router saw only the layer's own spacing. The
  route session now keeps an obstruction around each segment of a held net
  with a non-default rule, grown by the rule's spacing beyond the layer's,
  and checks every changed net's shapes against that spacing. The check,
  run once on a route without the obstructions, reported four shapes too
  close on ``_022107_``. With them the warning is gone.
* The obstructions overlap held wires beside the clock roots, so the
  route's own report then counted 660 markers; they are removed before the
  DRC check, which found none.
* The release 1.2 bench had 14 runs, over the sign-off's twelve; the
  ``STATUS`` cases and the sweep across a TAP test's end now run inside
  ``+test=bist_resets``, with its macro fault.
* The release 1.1 bench expected done at 1 in a ``STATUS`` read directly
  behind the write that raises ``CTRL.MBIST``; release 1.2 gives 0 there
  (interface, section 9), and the patched bench expects 0.
* The interface gave the test as done 2,575 core cycles after the first
  sampling edge, while the RTL sets it on the 2,575th edge counted from that
  one, 2,574 cycles after it. The bench's sweep across a TAP test's end
  failed at F - E = -2 on the first reading; the interface and integration
  notes now count the edges so, and the sweep passes at every step.

6. Checks and what went unchecked
=================================

The project's checks of the ECO 2 layout and netlist passed through ``make
eco2-checks`` and ``make eco2-equiv`` in the clean run:

* layout check on the reconnected, unrouted DEF and on the final DEF: 53.9%,
  outline, keep-outs, pin sides, macros, 16 chains of 660 to 661 flops,
  longest hop 25.9 um, 2 lockup latches, reserved M7 tracks;
* spare check: 44 groups, 32 flops, the four listed spares wired in and
  every other gate tied with its output open; gates used and left by group:

  .. code-block:: text

     spare group 00_02        used 2  left 1
     spare group 01_00        used 2  left 1
     spare gates: 4 used, 150 left, flops aside

  The same check without the list of used spares fails on them (10 wrong
  cells), as it should.
* M7 check on the ECO 2 GDS and abstract;
* scan shift through all 16 chains from the chain description of the ECO 2
  netlist;
* the TAP description with IDCODE 0x34C46001 read through ``tdo``;
* four-state reset on the RTL with both patches and on the ECO 2 netlist;
* the bench on the ECO 2 netlist, zero delay: BIST through the TAP with
  ``test_mode`` 1, the TAP run, and BIST over AHB with ``test_mode`` 0, a
  macro fault in the second test and the kernel reload;
* the two equivalence proofs (``tools/README.rst``, section 5.2); a copy of
  the ECO 2 netlist with the ``ID`` term's NAND2 turned into a NOR2 was
  refused (exit 1).

The bench of release 1.2 was seen to fail on five broken copies of the RTL:
``STATUS`` bit 3 back on the unmasked done, the mask without the write's
data phase on the ``STATUS`` path, ``ID`` and IDCODE left at release 1.1's
values, and rises ignored one cycle longer in the core. Each was caught by
one or more runs.

Unchecked or open:

* BIST through the TAP and the TAP run with delays on the release 1.2
  netlist (section 7).
* The sweep across a TAP test's end judges whether the first test's result
  may show from the read two cycles before the write, which is lenient for a
  write made while running falls in the fabric; running is not checked in
  the first read after ``hresetn`` or ``rst_core_n``, which the documents do
  not fix.
* The macro fault windows of ``bist_fabric`` and ``bist_resets`` are tied to
  those runs' timing; a change to it trips the bench's guard, which then
  fails the run.
* The default mutant draw leaves release 1.0's two survivors, argued
  equivalent in ``runs/r09_release.rst``, section 5; none lies in a module
  that ECO 2 changes.
* The cause of the 0.8 ps of clock skew and 2.5 ps of port skew that sign-off
  reads more than on release 1.1 was not traced (section 2).

7. Bench runs with delays
=========================

Release 1.1 left BIST over AHB with the slow corner's delays unchecked. It
was run on the release 1.2 netlist (``check-netlist-bist-fabric-sdf``, the
target of ``make eco2-sdf``, on the working build whose netlist and slow SDF
have the SHA-256 ``1511517f...`` and ``4e42ad27...``), with the fault window
of release 1.1's delayed run (60,400 to 64,400 ns) and the bench of the
release 1.2 patch, whose ``bist_fabric`` test is that of the release commit:

.. code-block:: text

   bist_fabric_sdf: BENCH PASS; report-only timing checks by instance:
         2 lfnst_lane_tb.dut.u_fabric_request_sync.stage1_q$_SDFF_PP0_   $setup
        42 lfnst_lane_tb.dut.u_kernel_bridge.c_write_data_q[49]$_DFFE_PP_
       147 lfnst_lane_tb.dut.u_kernel_bridge.u_sync_acknowledge.stage1_q$_SDFF_PP1_
        74 lfnst_lane_tb.dut.u_kernel_bridge.u_sync_request.stage1_q$_SDFF_PP1_

The run took 91 minutes (10:08 to 11:39) and ended at 107,140 ns of
simulated time with the pass bits of the fault (0x25D) read over AHB and the
kernels reloaded. The simulator applied 146,148 of 736,519 IOPATH entries
(the unconditional ones) and 168,555 of 168,674 interconnect delays, as for
release 1.1. Its timing checks fired on four registers, all crossing
endpoints: the three of releases 1.0 and 1.1 and the first stage of the
fabric request's synchronizer, which only a start over AHB toggles. The
checks are reported, not enforced, so setup and hold rest on static timing.
BIST through the TAP and the TAP run with delays were not run on the release
1.2 netlist; they passed on release 1.1's (run r10).
