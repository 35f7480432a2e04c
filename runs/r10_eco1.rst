..
   ==========================================================================
   r10_eco1.rst : ECO 1 on the release 1.0 layout and release 1.1
   ==========================================================================

=====================================
Run r10: ECO 1 and Release 1.1
=====================================

Run r10 is the first ECO of the lane. It lets firmware start memory BIST over
AHB in functional mode (``CTRL.MBIST``, ``MBIST_RESULT``), ignores a start
while a test runs, gives the pass bits no reset, raises ``ID`` to 0x4C460002
and the IDCODE to 0x24C46001, and adds spare cells. The RTL and testbench
changes are the patches in ``eco/``, which make applies to a copy under
``build/eco/src``; ``rtl/``, ``tb/`` and ``flow/`` are those of release 1.0.
The ECO is the scripted stage ``eco/2_patch.tcl`` to ``eco/8_repair.tcl`` on
``build/flow/final.odb``, the routed database of release 1.0.

FIGURES_AND_VERDICTS

1. Patch
========

Synthesis of the patched copy restructures the whole netlist: of 11,661
compared endpoints (register, clock-gate and macro inputs, output ports),
8,390 differ in structure from the release's own synthesis, so a structural
difference cannot find the change. ``scripts/eco_patch.py`` therefore
compares functions. Outside the modules that the RTL patch touches, every
endpoint must give the release layout's value on 4,096 random patterns, or
the patch stops. Inside them (434 endpoints of ``ahb_regs``,
``core_control``, ``mbist_ctrl``, ``tap_ctrl`` and the top), a pattern
difference marks an endpoint changed and every other endpoint is proved
equal by Yosys's SAT-based ``equiv_simple``. The proof left 12 endpoints
unproved, the low bits of the AHB read data, which random patterns miss
because only an access to 0x0010 shows them. A first run with
``equiv_simple -undef`` left 20 more unproved that are equal for every
defined input; they were dropped by proving without undefined values.

The changed endpoints are 25: ``hrdata_q[11:0]``, the ten pass bits,
``bist_start_q`` and IDCODE bits 28 and 29 of the TAP's shift register, and
five registers are new. Their cones were copied from the resynthesized
netlist back to registers, ports and macros, with names ``eco_cell_N``.
Copying stops early at a net of the layout with the same random patterns only
where the same proof accepts the pair; three rounds refused some pairs and
left 61 reused nets and 83 copied cells. A first copy without reuse took 185
cells, 87 of them inverters on register outputs. An input port is taken
behind its input buffer, after a first patch swept the buffer of
``test_mode`` and left the port unbuffered.

2. Spares, placement and chains
===============================

Spare groups stand on a 20 um grid (42 points off the macros), and two more
groups were added where registers beside the macros were up to 27.8 um from a
group. A first draw of two spare flops a chain failed: the chain that carries
``hclk`` has only one group in reach of its core links, and it must also take
both new fabric registers, so two spare flops would leave it two flops longer
than the shortest chain. That chain takes one spare flop and the chain with
the fewest others three. New cells were legalized with every start cell
locked; 12 of them moved up to 23 um from the centre of their connections,
for lack of free sites nearer.

3. Repair and route
===================

The first route stage repaired on the placement's estimates. Its electrical
repair buffered three release nets (10 buffers, 6 resized cells) that met
their limits once routed, its setup repair changed nothing but took the
wires off 1,335 nets, and its hold repair at the release's 15 ps margin added
33 buffers on release paths at 13 to 15 ps. The stage now runs electrical
repair only after extraction, in the repair stage, and each timing repair
only where it has a violation, with a hold margin of 10 ps, below the
release's own worst hold. That left 13 hold buffers, all on the new chain
links, and 471 rerouted nets. The repair stage found nothing to repair.

4. Checks and what went unchecked
=================================

CHECKS_AND_OPEN
