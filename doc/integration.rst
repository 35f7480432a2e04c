..
   ==========================================================================
   integration.rst : notes for chip integration of the lane
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Integration Notes
===============================================

1. Hand-off
===========

The lane is delivered as one hard block in four parts. Release 1.2 (section
7) is the 1,100 MHz part in the 3:2 outline, the layout of release 1.0 after
ECO 1 and then ECO 2, which also takes the fabric's synchronizers out of
``hresetn`` (interface, section 8). Release 2.0 (section 8) is the 1,200 MHz
speed grade, laid out again in the same outline. Release 3.0 (section 9) is
the tall outline derivative, release 2.0's function at 1,100 MHz in a 1:2
die. Both carry the same change of the synchronizers, made in metal alone
on their layouts. Release 4.0 (section 10) is the low-power part, release
2.0's function at 1,100 MHz in release 1.2's slot, laid out with that
change in its RTL. ``make handoff`` brings the low-power part's views and GDS
up to date, runs the M7 and constraint checks on them and copies the files
below into ``build/lp/handoff``, each with the target that builds it; ``make
release-3.0``, ``make release-2.0`` and ``make release-1.2`` do the same for
release 3.0 into ``build/tall/metal/handoff``, for release 2.0 into
``build/grade/metal/handoff`` and for release 1.2 into ``build/eco2/handoff``. The
targets run through ``build/lp/root``, ``build/tall/metal/root``,
``build/grade/metal/root`` or ``build/eco2/root``, folders that give the
release targets the part's RTL, testbench and layout as their own; the sets
of releases 1.0 and 1.1, which release 1.2 supersedes, are made from their
commits. CORNER
stands for ``slow``, ``typical`` and ``fast``, and MODE for ``func``,
``shift``, ``capture``, ``mbist`` and ``tap``.

=================================  ==========================================  =================
File                               Content                                     Target
=================================  ==========================================  =================
``lfnst_lane.gds``                 the block with the kit's cells              ``make gds``
``lfnst_lane.lef``                 abstract with pins, supply pins on M8       ``make views``
                                   and M9, and obstructions
``lfnst_lane_CORNER.lib``          timing model in functional mode             ``make views``
``lfnst_lane_shift_slow.lib``      timing model in shift mode, slow corner     ``make views``
``lfnst_lane_CORNER.spef``         parasitics, slow and fast from sign-off's   ``make signoff``,
                                   own extraction                              ``make views``
``lfnst_lane_CORNER.sdf``          delays for simulation                       ``make views``
``lfnst_lane.v``                   final netlist, scan stitched                ``make views``
``lfnst_lane_MODE.sdc``            constraints of one mode, standing alone,    ``make handoff``
                                   on sign-off's slow parasitics
``lfnst_lane.chains``              cells of each chain in shift order          ``make chains``
``lfnst_lane.tap``                 instructions and registers                  ``make chains``
``manifest.json``                  commit, and size, SHA-256 and target of     ``make handoff``
                                   each file
=================================  ==========================================  =================

The commit in the manifest carries ``-dirty`` when the working tree differs
from it. The hand-off fails when a file is missing or empty, or was written
before the part's ``final.odb``, which every stage that changes the layout
rewrites. The chain and TAP descriptions are made again from the final
netlist by ``make chains`` before they are copied.

Each mode's SDC is written on the final layout from ``sdc/lfnst_lane.sdc``
with its port budgets, case analysis, derates and exceptions resolved and the
clocks propagated, so that any timer reads it alone. A port budget counts
from the register whose clock arrives nearest the mean at the slow corner,
which the SDC names by ``-reference_pin``. The views' SDC picks that
register on the layout tool's parasitics. The hand-off's SDC is written
again by ``make handoff`` in OpenROAD on the sign-off run's slow parasitics,
so that it names the register that sign-off picked. On release 2.0 the
views' pick lies 1.5 ps from sign-off's in clock arrival. ``make check-sdc``
reads each SDC
alone in OpenROAD on the final DEF with the slow corner's Liberty and
parasitics, fails on a name that matches nothing or on an unclean
``check_setup``, and reports the worst and total setup and hold slack of each
mode. Given sign-off's ``report.json`` as ``SDC_REFERENCE``, it also fails
when a worst slack differs from that run's figure at the slow corner
(``setup_slack_MODE_SS_ns`` and ``hold_slack_MODE_SS_ns``) by more than
1 ps. The views' parasitics come from the layout tool's extraction, which
differs from sign-off's by a few picoseconds of slack, so that comparison
reads the sign-off run's own parasitics, given as ``SDC_SPEF``. For the same
reason the slow and fast SPEF of the hand-off are sign-off's own extraction
(``parasitics/SS.spef`` and ``FF.spef`` of the part's sign-off run).
Sign-off reads one set of RC rules for both corners, so those two files are
equal. It extracts no typical corner, so the typical SPEF is the layout
tool's; at the slow corner the layout tool's extraction reads the worst setup
slack 4.3 ps lower and hold 0.5 ps higher than sign-off's (run r10).

The timing models are written from each mode's constraints without
``set_driving_cell``, because a model would count the driver into every arc,
and the ``comment`` of each library names its mode and corner. The shift model
holds the scan paths at the ports, with ``clk_core`` and ``hclk`` as the one
shift clock of section 5. The SDF files are written with the functional models'
constraints, and hold delays for the arcs that case analysis leaves unused,
so that the slow SDF also serves simulation of scan shift and BIST.

The abstract obstructs every layer that the block uses over the whole die,
except M7. There the obstructions cover only the kept tracks, so each
reserved track stays open for its width and the layer's spacing on both sides,
and they are marked with the layer's least width as their design rule width.
``make check-m7`` fails when an M7 pin or obstruction of the abstract comes
within that spacing of a reserved track, or when M7 metal of the GDS lies
outside the abstract's M7 shapes.

2. Clocks and Resets
====================

The three clocks are asynchronous to each other and need no phase relation.
``clk_core`` enters on the north edge, ``hclk`` and ``tck`` on the south.
Reset the lane as follows at boot.

#. Hold ``rst_core_n``, ``hresetn`` and ``trst_n`` low, with the clocks
   running, for at least four cycles of each clock.
#. Release the resets in any order.
#. Load the kernels over AHB as the interface document gives in section 5.4.
#. Send the luma map of CTU 0, then the coefficient stream.

The TAP may be left without a clock in normal operation. ``tdo`` and
``tdo_en`` are 0 while ``trst_n`` is low, and the TAP cannot start memory
BIST while ``test_mode`` is 0.

A bus reset alone (``hresetn`` with the core running) leaves the core's
flags as they are, and every part serves an access from the first cycle
after it with those flags (interface, section 8).

3. Timing at the Ports
======================

The external delays below are the chip's share of each port's path: the
constraints' ``set_input_delay -max`` and ``set_output_delay -max``. They count
from the mean arrival of the port's clock at the block's registers, which the
views carry as a reference pin, so the chip's clock tree must deliver that
edge to the block's clock port with the latency that the Liberty models give.
The block's share is the rest of the period less the setup uncertainty: for
an input, the path from the pin to the first register's setup; for an
output, the path from the register's clock to the pin. Every input is driven
by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF. The minimum external
delay is 0 on every port, which is what the hold checks assume.

The table gives the figures of the functional mode. All ports are launched
and captured on the rising edge of their clock, except ``tdo`` and
``tdo_en``, which leave on the falling edge of ``tck`` and are sampled by the
chip on the next rising edge.

============================  =====  ====================  ===================  ====================  =============  =====
Ports                         Clock  Period                Uncertainty (setup)  External delay (max)  Block's share  Side
============================  =====  ====================  ===================  ====================  =============  =====
``coef_*``, ``lmap_*``        core   909 ps                27 ps                365 ps                517 ps         west
``res_*``                     core   909 ps                27 ps                455 ps                427 ps         east
AHB (``h*``)                  hclk   2.5 ns                75 ps                1.25 ns               1.175 ns       south
``tms``, ``tdi``, ``trst_n``  tck    20 ns                 600 ps               8 ns                  11.4 ns        south
``tdo``, ``tdo_en``           tck    10 ns (fall to rise)  600 ps               7 ns                  2.4 ns         south
``scan_in*``, ``scan_out*``   core   909 ps                27 ps                365 ps                517 ps         south
============================  =====  ====================  ===================  ====================  =============  =====

In shift mode the tester drives ``clk_core`` and ``hclk`` as one 100 MHz
clock, and every port but the TAP's has an external delay of 4 ns each way.
The block's share is then 5.973 ns on the core clock and 5.925 ns on
``hclk``. The TAP's figures are the same in every mode.

``rst_core_n`` is asynchronous. It enters a two-stage synchronizer, and its
path inside the block is bounded to one core period (909 ps) with no hold
check. ``hresetn`` is timed as an AHB input.

4. Physical
===========

The die is 198.828 x 132.570 um, with its origin at the lower left corner.
The outline, pin sides and layers are given in the specification, section 7.
The block routes signals on M1 to M7. M8 and M9 carry the block's power mesh,
which the chip's bumps feed directly from one array on a 50 um pitch shared
by VDD and VSS in a checkerboard, VDD at x = 11 um and y = 16 um from the
block's origin (six bumps a rail).

Every third M7 track is left empty for the chip's vertical buses over the
block. The chip may route M7 wires of the layer's least width on the tracks
below, across the whole height of the block. The LEF abstract obstructs M7
only between these tracks.

=========================  ==========================================
Item                       Value
=========================  ==========================================
layer and direction        M7, vertical
first track                x = 0.144 um from the block's origin
pitch                      0.192 um (three M7 pitches of 0.064 um)
number of tracks           1,035 (the last at x = 198.672 um)
=========================  ==========================================

Static IR drop adds up through the levels of the hierarchy. The block is held
to 3% of the supply at 1.25 times its sustained workload's power, measured
from its own bumps, so the drop from the package to the bumps must be
budgeted by the chip on top of it.

5. Test
=======

5.1 Scan
--------

The lane has 16 scan chains of 658 or 659 cells, 10,530 in all, which hold
every register of the core and fabric domains. The TAP's registers, clocked
by ``tck``, are not on the chains. ASAP7's scan cells have an inverted output
only, so each chain has a polarity of its own, which the chain description
gives. A lockup latch sits at each place where a chain passes between
``clk_core`` and ``hclk``, two in the release layout, and the chain
description gives their positions.

The two scan phases are set as follows.

==================  =========  ===========  ===================================
Phase               scan_en    test_mode    Clocks
==================  =========  ===========  ===================================
shift               1          1            ``clk_core`` and ``hclk`` driven as
                                            one tester clock of up to 100 MHz
launch-on-capture   0          1            two pulses on ``clk_core`` at
                                            1.1 GHz or on ``hclk`` at 400 MHz,
                                            one domain in each pattern
==================  =========  ===========  ===================================

``scan_en`` changes only while the clocks are stopped. In launch-on-capture
the clock gates follow their functional enables. The TAP must stay in
Test-Logic-Reset throughout. Because ``trst_n`` acts only at a rising edge of
``tck``, the tester holds ``trst_n`` low for at least one full ``tck`` cycle
before the first shift and keeps it low, and ``tck`` may stop after that.

The macro wrappers hold every enable low while ``scan_en`` is 1, so the
SRAMs keep their contents through shift. Known contents are set before the
patterns by memory BIST, which leaves every word at 0, and then by kernel
words written over AHB under ``CTRL.LOAD``. Pattern generation must model
the macros with these contents or mask the registers that read them. It must
also mask the first stages of the synchronizers and the core register that
samples the TAP's BIST request. The chain description lists every such
register.

5.2 Memory BIST and TAP
-----------------------

Memory BIST runs through the TAP with ``test_mode`` at 1, or from firmware
over AHB in functional mode (section 6). Through the TAP, select
``MBIST_START``, then ``MBIST_STATUS``, and read the status until done is 1.
Done is set on the 2,575th core clock edge counted from the first edge that
sees the request as edge 1 (2.34 us at 1.1 GHz), when the lane has drained,
and 0x7FF is a
pass of all ten macros. Every macro holds zeros afterwards, so the kernels
must be reloaded before the next pair.

The block has no boundary register, so EXTEST and SAMPLE/PRELOAD are not
implemented as IEEE 1149.1 defines them, and every code that the RTL does
not name, 0000 included, selects BYPASS. This is a deviation for the chip's
boundary-scan plan to list, not a claim of compliance.

The IDCODE is a parameter of the RTL, set before hardening. Release 1.2
gives 0x34C46001 (version 3, part 0x4C46, manufacturer field 0), release 1.1
gave 0x24C46001 and release 1.0 0x14C46001. A manufacturer field of 0 is not
a JEDEC code, so the chip's description must carry it as it is or the block
must be hardened again with the chip's code.

5.3 Descriptions
----------------

``make chains`` writes two plain-text descriptions from the final netlist
into ``build/checks/chains``, or from another netlist given as ``NETLIST=``.
They are remade when the netlist's content changes. Each check simulates the
netlist with its stimulus and expected values read from the description
itself, and fails on a description of another netlist. The files and their
checks are listed below.

=====================  =================================================  ================================
File                   Content                                            Check
=====================  =================================================  ================================
``lfnst_lane.chains``  ports, length, inversion, segments, lockup         ``make check-scan``
                       latches and cells of each chain, with the shift,
                       capture and memory set-up and the registers to
                       mask
``lfnst_lane.tap``     every opcode with its register, length and         ``make check-tap-description``
                       capture, the IDCODE read from the netlist, the
                       status bits and the BIST sequence and cycle count
=====================  =================================================  ================================

6. Release 1.1
==============

Release 1.1 is ECO 1 on the routed layout of release 1.0. It lets firmware
run memory BIST over AHB in functional mode and read every macro's result,
raises the revision, and adds spare cells for a later fix in metal alone.
Nothing else of the interface changes. The register changes are listed below.

=======  ==================  ======  =============================================
Address  Register            Access  Change
=======  ==================  ======  =============================================
0x0000   ``ID``              RO      0x4C460001 becomes 0x4C460002
0x0004   ``CTRL``            RW      new bit 1 ``MBIST``, cleared by ``hresetn``
0x0010   ``MBIST_RESULT``    RO      new: pass bits 9:0, done 10, running 11
=======  ==================  ======  =============================================

The IDCODE becomes 0x24C46001. A rise of either BIST request while a test
runs is now ignored, where release 1.0 restarted the test on a new TAP
request, and the pass bits keep their value through a start and a core reset
until the next March ends. The start rules are given in the interface
document, section 7.

Firmware runs the test as the interface document gives it in section 5.5:
stop the lane's input at a frame boundary, write ``CTRL.MBIST`` = 1, poll
``MBIST_RESULT`` until done is 1, read the pass bits, write ``CTRL.MBIST`` = 0,
reload the kernels and start the next frame at CTU 0. The test overwrites both
map banks and restarts the CTU count, so it may run only between frames. A
test started mid-frame gives wrong CCLM indices for the rest of the frame and
can stop the lane until ``rst_core_n``. March C- takes 2,575 core cycles and
the reload about 27 us at 400 MHz, which fits in the 50 us or so that a frame
leaves spare.

The spare cells stand in 44 groups, 42 on a 20 um grid over the core and two
beside the macros, so that every register of every unit has a group within
20 um. Their contents are given in the specification, section 7.4: in all 44
tie cells, 44 each of ``NAND2xp5``, ``NOR2xp33`` and ``INVx1``, 22 larger
gates (``AOI22xp5``, ``OAI22xp5`` and ``BUFx2`` in turn) and 32 ``SDFHx1``
flip-flops, 230 cells of 22.5 um2. Gate inputs are tied low and outputs are
open. Every spare cell is named ``spare_COLUMN_ROW_KIND``, so that a fix finds
the nearest by query. The spare flip-flops are clocked from ``clk_core``
leaves and stitched into the chains, which hold 660 or 661 flip-flops each;
the chain description lists them like any other scan cell.

7. Release 1.2
==============

Release 1.2 is ECO 2 on the routed layout of release 1.1, made in metal
alone. It gives ``STATUS.BIST_DONE`` the mask of ``MBIST_RESULT`` bit 10 and
raises the revision. Every cell of release 1.1 keeps its master and place,
fill included, and the ports, pins, outline, clock tree, chains and timing
views' interface are those of release 1.1. The register changes are listed
below.

=======  ==================  ======  =============================================
Address  Register            Access  Change
=======  ==================  ======  =============================================
0x0000   ``ID``              RO      0x4C460002 becomes 0x4C460003
0x0008   ``STATUS``          RO      bit 3 ``BIST_DONE`` reads 0 from the write
                                     that raises ``CTRL.MBIST``, its data phase
                                     included, until the fabric has seen running
                                     at 1, exactly as ``MBIST_RESULT`` bit 10
=======  ==================  ======  =============================================

The IDCODE becomes 0x34C46001. Firmware may now poll ``STATUS`` or
``MBIST_RESULT`` for done, and both give the same done in every read. The
TAP's ``MBIST_STATUS`` keeps its unmasked done, so a test program that reads
it directly behind ``MBIST_START`` may still see the previous test's done
(interface, section 6.3).

ECO 2 also takes the fabric's synchronizers of the grant, kernel-valid and
BIST running and done out of ``hresetn`` (interface, section 8), by pin moves
alone. The change is made from four spare gates and the tie net of one more
group; 18 nets are routed again and four nets, which the moves leave with
their driver alone, are removed. The masks that change are M2 to M7 and the
vias V1 to V6 (``make eco2-masks``, run r22): the bus reset net of the
synchronizers, which loses four pins, had wire on M7 and is routed again.
The base layers, M1, the reserved M7 tracks, which stay empty, and the
supply layers M8 and M9 are those of release 1.1, so a chip that has taped
out release 1.1 needs new masks for M2 to M7 and V1 to V6 alone. The spares
used and left are listed below by region.

====================  ==================  ================  ================================
Region                Groups              Used              Left
====================  ==================  ================  ================================
AHB read data         spare_01_00         INV, NAND2        NOR2, tie
TAP shift register    spare_00_02         NOR2, INV         NAND2, tie
bridge synchronizers  spare_03_00         tie net, four     NAND2, NOR2, INV
                                          inputs tied low
rest of the core      41 groups           none              as release 1.1 placed them
====================  ==================  ================  ================================

In all, 150 spare gates and the 32 spare flip-flops are left. Within reach of
the AHB read data, the register decode and the TAP's shift register, every
group still holds at least a NAND2, and one ``OAI22xp5`` and two ``BUFx2``
stand there (specification, section 7.5).

8. Release 2.0
==============

Release 2.0 is the 1,200 MHz speed grade. It has the function, ports, pin
sides, outline, macros, test structures and spare provision of release 1.2,
with ``clk_core`` at 833 ps in the functional, capture, BIST and TAP modes,
and it is laid out again on every layer, so its GDS, views, chains and
constraints are its own. ``hclk``, ``tck``, scan shift, the external delays in
ns and the boundary drive and load are those of section 3. The figures that
change are listed below.

============================  ====================  ===================  =============
Ports and paths               Release 1.2           Release 2.0          Clock
============================  ====================  ===================  =============
``coef_*``, ``lmap_*``        517 ps block share    441 ps block share   core
``res_*``                     427 ps block share    351 ps block share   core
``scan_in*``, ``scan_out*``   517 ps block share    441 ps block share   core
``rst_core_n`` bound          909 ps                833 ps               asynchronous
crossings core to fabric      909 ps each way       833 ps each way      core, hclk
and TAP
============================  ====================  ===================  =============

The hand-off set of release 2.0 holds the same files as section 1, in
``build/grade/metal/handoff`` with its own manifest, chain description and TAP
description. The chains are stitched in the grade's placement order, so the
test program must load the grade's chain description; its TAP description
gives IDCODE 0x44C46001, and launch-on-capture and memory BIST run at
1.2 GHz.

A test program tells the parts apart by the IDCODE, 0x34C46001 for release
1.2 and 0x44C46001 for release 2.0, before it loads any chain pattern.
Firmware reads ``ID`` (0x4C460003 or 0x4C460004) before it sets the core
clock, and must not run a release 1.2 part above 1,100 MHz. Release 1.2's
hand-off set stays buildable (``make release-1.2``).

Release 2.0 keeps the fabric's synchronizers through ``hresetn`` by a metal
ECO on its layout, with its identifiers: nine pins move, no cell or spare
gate is used, and the masks that change are M2 to M6 and the vias V1 to V5
(``make grade-metal-masks``, run r22). A set built before the ECO (commit
``74e38ea``) gives the same ``ID`` and IDCODE, so software cannot tell the
two apart; the chip takes the set built at the commit of the README's
release table.


At a test's end, running and done of memory BIST reach the fabric and the
TAP through synchronizers of their own. Release 2.0 holds running against
done in each reader, so that one read of ``MBIST_RESULT``, ``STATUS`` or
``MBIST_STATUS`` never shows both or neither. On releases 1.1 and 1.2 one
read can show both or neither, so firmware for those parts must poll until
done reads 1 and must not take a read with neither as the end of a test.

9. Release 3.0
==============

Release 3.0 is the tall outline derivative: the function of release 2.0,
``clk_core`` at 1,100 MHz (0.909 ns) and every timing figure of release 1.2
(section 3 and the table of section 8), in a die 1:2 in width to height, for
a column of lanes beside the luma stage. Its layout, chains, abstract and
timing views are its own (specification, section 10).

=========================  ==================================================
Item                       Value
=========================  ==================================================
die                        115.020 x 230.040 um (26,459.2 um2), origin at the
                           lower left corner; the chip's slot is this die
core                       110.700 x 225.720 um at (2.16, 2.16) um
``coef_*``, ``lmap_*``     west edge, on M4
``res_*``                  east edge, on M4
``clk_core``               west edge on M4, at y = 115.068 um, the middle of
                           the kernel stacks
AHB, TAP, scan,            south edge (133 pins) on M5; ``rst_core_n`` at
``hclk``, ``hresetn``,     x = 57.228 um, beside ``scan_en`` at 56.844 um
``tck``, ``rst_core_n``
M7 reserved tracks         first at x = 0.144 um, pitch 0.192 um, 599 tracks
                           (the last at x = 114.960 um)
bumps                      one 50 um array shared by both rails in a
                           checkerboard, columns at x = 21 and 71 um, rows
                           from y = 16 um (five), VDD at (21, 16) um, five
                           bumps a rail
=========================  ==================================================

The pins' exact positions are those of the abstract ``lfnst_lane.lef`` in the
derivative's hand-off set. The set holds the files of section 1, in
``build/tall/metal/handoff`` with its own manifest; its chain description lists the
chains in the derivative's placement order, and its TAP description gives
IDCODE 0x54C46001. Launch-on-capture and memory BIST run at 1.1 GHz.

A test program tells the three parts apart by the IDCODE before it loads any
chain pattern: 0x34C46001 for release 1.2, 0x44C46001 for release 2.0 and
0x54C46001 for release 3.0. Each has its own chain description, so a pattern
set is bound to one IDCODE. Firmware reads ``ID`` (0x4C460003, 0x4C460004 or
0x4C460005) before it sets the core clock; release 3.0, like release 1.2, must
not run above 1,100 MHz. Release 3.0 holds BIST running against done in each
reader, as release 2.0 does (section 8).

Release 3.0 keeps the fabric's synchronizers through ``hresetn`` by a metal
ECO as release 2.0 does: nine pins move, no cell or spare gate is used, and
the masks that change are M2 to M7 and the vias V1 to V6 (``make
tall-metal-masks``, run r22), the reserved M7 tracks staying empty. A set
built before the ECO (commit ``68405cf``) gives the same identifiers.

10. Release 4.0
===============

Release 4.0 is the low-power part. It drops into release 1.2's slot with
the same die, pins, layers, bumps, clocks, modes and port timing as release
1.2 (sections 1 to 5), and it has release 2.0's function, so firmware and
test programs treat it as release 2.0 at 1,100 MHz: running and done of
memory BIST change in one read (section 8), and it must not run above
1,100 MHz. Its layout, chains, abstract and timing views are its own, so the
chip's scan patterns and timing must be made again from its chain
description and views, not reused from release 1.2's. Its hand-off set holds
the files of section 1 in ``build/lp/handoff`` with its own manifest, chain
description and a TAP description with IDCODE 0x64C46001. Firmware reads
``ID`` 0x4C460006.

For the chip's power budget, the part's sign-off power on sustained
evaluation (the workload from its first accepted pair to its last result,
without the kernel load of boot) is 51.67 mW at the typical corner (run r21),
against 57.68 mW for release 1.2 on the same window. The figure includes
24 mW of assumed macro power, added whatever the macros do; the rest,
27.67 mW, is the cells (sequential 10.23, clock network 4.04, combinational
4.33 mW) and the macros' Liberty power (9.07 mW). The static drop at that
power is 0.92% on VDD and 1.03% on VSS, fed from the shared 50 um bump array
of section 4. Power and drop rest on the SRAMs' typical-only views and the
assumed macro power, so the chip should budget from its own macro figures
where it has them.
