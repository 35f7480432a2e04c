..
   ==========================================================================
   specification.rst : function, clocking and floorplan of the lane
   ==========================================================================

===============================================
Chroma LFNST Decision Lane: Specification
===============================================

1. Design
=========

The lane chooses the low-frequency non-separable transform (LFNST) index of a
Cb/Cr transform-unit pair for the chroma mode decision of a VVC intra encoder.
For each pair it receives the top-left 8x8 primary coefficients of both
components with the chroma mode, both chroma QPs and the cost of coding the
pair without LFNST. It maps the mode to a kernel set and a transpose flag,
applies both forward kernels of the set to Cb and Cr, quantizes the outputs,
estimates their rate and their distortion in the transform domain, and sends
the index with the lowest joint cost, with its levels, to reconstruction.

The encoder carries four lanes in its chroma stage for 8Kp60. At 2,040 CTUs a
frame, 60 frames a second and 1.1 GHz, a CTU has about 8,980 cycles, of which
the pipeline allots 8,960.

The lane is one flat level, ``lfnst_lane``, in ASAP7 at 1.1 GHz, with ten SRAM
macros and production test: scan, memory BIST and an IEEE 1149.1 TAP. Its
ports, beats, registers and TAP are given in the interface document. Its
sizing parameter is ``COLUMNS``, the number of multiply-accumulate columns,
which is 16.

2. Clocks, Resets and Modes
===========================

2.1 Clocks
----------

Three clocks enter the lane. They are mutually asynchronous, and each is named
in the constraints after its port.

==========  ============  =========  =======  ==============  ============
Clock       Port          Frequency  Period   Setup margin    Hold margin
==========  ============  =========  =======  ==============  ============
core        ``clk_core``  1,100 MHz  0.909    27 ps           8 ps
fabric      ``hclk``      400 MHz    2.5 ns   75 ps           8 ps
test        ``tck``       50 MHz     20 ns    0.6 ns          8 ps
==========  ============  =========  =======  ==============  ============

Every register has a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous one, with one exception from release 1.1 on: the ten BIST pass
bits have no reset. They change only when a March ends, so that no reader in
another domain can see them change, and every reader masks them with done as
seen in its own domain (interface, section 7). ``rst_core_n`` passes through a
two-stage synchronizer.
``hresetn`` is the AHB bus reset and is timed as an AHB input, so the slave
leaves reset on the same edge as the master. ``trst_n`` is sampled on the
rising edge of ``tck``. The outcome of each reset is given in the interface
document, section 8.

2.2 Crossings
-------------

Signals cross between the domains only at the points below. Each single-bit
crossing has a two-stage synchronizer behind a wrapper, and each multi-bit
value is held stable by a handshake before it is sampled.

=====================  ============  ===================================
Signal                 Direction     Scheme
=====================  ============  ===================================
``CTRL.LOAD``          fabric, core  synchronizer
grant                  core, fabric  synchronizer
grant seen by fabric   fabric, core  synchronizer
bridge request         fabric, core  synchronizer, four-phase handshake
bridge acknowledge     core, fabric  synchronizer, four-phase handshake
bridge address, data   both          held under the handshake
kernel-valid, BIST     core, fabric  synchronizer (``STATUS``)
BIST request           tck, core     synchronizer
``CTRL.MBIST``         fabric, core  synchronizer, cleared by the core
                                     reset
BIST done, running     core, tck     synchronizer
BIST pass bits         core, tck,    change only at the end of a March,
                       fabric        while done is 0 everywhere; read
                                     only under done as seen by the
                                     reader
=====================  ============  ===================================

``CTRL.MBIST`` and the read of the pass bits by the fabric are added in
release 1.1. The core reset clears the synchronizer of ``CTRL.MBIST``, so
that a request that stands through a core reset is seen again as a rise. It
also clears the bridge's load, grant-echo and request synchronizers on the
core side, so that the grant stays low until the fabric has seen it low.

The fabric's synchronizers of the grant, kernel-valid and BIST running and
done, and the hold of running behind them in the function of release 2.0,
take no reset, so they follow the core through ``hresetn`` and a read from
the first cycle after it shows the core's flags. ``hresetn`` still clears
the flag that arms the grant, which the fabric then takes only after it has
seen the synchronized grant low. Release 4.0 has this in its RTL and layout;
releases 1.2, 2.0 and 3.0 have it by a metal ECO on their layouts (section
7.6). Releases 1.0 and 1.1, which release 1.2 supersedes, clear those
synchronizers with ``hresetn``.

2.3 Modes
---------

Five timing modes are signed off. Each creates all three clocks, so that no
register is left without one, and they differ in the shift rate and the case
analysis.

============  ===================================  ===============================
Mode          Clocks                               Static settings
============  ===================================  ===============================
``func``      each at its own rate                 ``test_mode`` 0, ``scan_en`` 0
``shift``     ``clk_core``, ``hclk`` 10 ns,        ``test_mode`` 1, ``scan_en`` 1
              ``tck`` 20 ns
``capture``   each at its own rate                 ``test_mode`` 1, ``scan_en`` 0
``mbist``     each at its own rate                 ``test_mode`` 1, ``scan_en`` 0,
                                                   BIST select 1
``tap``       each at its own rate                 ``test_mode`` 0, ``scan_en`` 0,
                                                   lane idle
============  ===================================  ===============================

No core path has a multicycle exception, because launch-on-capture holds
every core path, macro reads included, to 1.1 GHz. In shift mode ``clk_core``
and ``hclk`` carry one tester clock and are timed together, lockup latches
included. The TAP is not on the chains, so ``tck`` keeps 20 ns in shift mode
and its port budgets hold in every mode.

3. Function
===========

This section defines the result of a pair exactly. The reference model
follows it bit for bit. All arithmetic is on integers; ``>>`` is an
arithmetic shift right (rounding toward minus infinity), ``/`` and ``%`` are
integer division and remainder of non-negative numbers.

3.1 Intra mode
--------------

The mode m of the pair is taken from header 0. For a CCLM mode (81, 82 or 83)
m is the luma mode at ``luma_pos`` in the map of the pair's CTU. A reserved
chroma mode, or a luma mode above 66, gives m = 0.

With W = 4 << ``log2_w`` and H = 4 << ``log2_h`` the chroma TU size, and
r = abs(``log2_w`` - ``log2_h``), m is remapped to a wide angle as follows.

* If W > H and 2 <= m < (r > 1 ? 8 + 2r : 8), then m = m + 65.
* If H > W and m <= 66 and m > (r > 1 ? 60 - 2r : 60), then m = m - 67.

3.2 Kernel set and transpose
----------------------------

The kernel set s comes from the remapped mode m as listed below, and the
transpose flag t is 1 when m > 34.

================  =====
m                 s
================  =====
below 0           1
0 to 1            0
2 to 12           1
13 to 23          2
24 to 44          3
45 to 55          2
56 to 80          1
================  =====

3.3 Kernel class and input vector
---------------------------------

The 8x8 class applies when both W and H are 8 or more, and the 4x4 class
otherwise. The class sets the number of inputs N and the input region.

========  ==  ============================================================
Class     N   Input region of the 8x8 block b[r][c] (row r, column c)
========  ==  ============================================================
8x8       48  rows 0 to 3, all columns, then rows 4 to 7, columns 0 to 3
4x4       16  rows 0 to 3, columns 0 to 3
========  ==  ============================================================

Input x[j], j = 0 to N - 1, is the j-th position of the region in raster
order of block b, or of its transpose (b[c][r] in place of b[r][c]) when t is
1. The region is the same set of positions in both cases. The remaining
positions of the 8x8 block form the rest.

The number of kept outputs K is 8 for a 4x4 or 8x8 TU and 16 for every other
size. Outputs K to 15 are set to zero, as VVC codes them.

3.4 Kernels
-----------

Each of the four sets has two kernels, one for index 1 and one for index 2.
A kernel is a matrix k[i][j] of signed 8-bit weights with 16 rows (outputs,
i = 0 to 15) and N columns (inputs), one matrix for each class. Kernel macros
0 and 1 hold index 1, and macros 2 and 3 index 2. For index n (1 or 2) and
half h (0 or 1), macro 2(n - 1) + h holds, at word address a, the weights of
outputs 8h to 8h + 7 for one input j, output 8h + q in bits 8q + 7 to 8q.

==========  ==========================
Class       Word address a
==========  ==========================
8x8         64 s + j, j = 0 to 47
4x4         64 s + 48 + j, j = 0 to 15
==========  ==========================

3.5 Forward transform
---------------------

For each component and index the outputs are

    y[i] = clip(-32768, 32767, (sum over j of k[i][j] x[j] + 64) >> 7),

for i = 0 to 15. The sum needs 30 bits with sign.

3.6 Quantization
----------------

Each component is quantized with its own QP, q = ``qp_cb`` or ``qp_cr``. For
an output i below K, with a = abs(y[i]), the level magnitude u and its
reconstruction are

    u = min(32767, (a QS[q % 6] + (171 << (5 + q / 6))) >> (14 + q / 6))

    rec = (((u DQ[q % 6]) << (q / 6)) + 32) >> 6

    e = a - rec

with QS = {26214, 23302, 20560, 18396, 16384, 14564} and
DQ = {40, 45, 51, 57, 64, 72}. The level is u with the sign of y[i]. For an
output i of K or more the level is 0 and e = a.

3.7 Rate
--------

The rate is counted in eighths of a bit. A kept output (i below K) costs
RT(u), and an output of K or more costs nothing.

    RT(u) = T[u] for u below 16, with
    T = {4, 24, 40, 52, 60, 68, 74, 80, 86, 90, 94, 98, 102, 105, 108, 111}

    RT(u) = 64 + 16 msb(u) for u of 16 or more, msb(u) = floor(log2 u)

The rate of a component is R = sum of RT over its kept outputs. The Cb
component adds 16 (two bits) for the index.

3.8 Distortion
--------------

The distortion of a component for one index is measured in the transform
domain and has four parts: the quantization error of the outputs, the energy
that the kernel discards from its region, the rest of the 8x8 block, and the
energy outside the 8x8 block from header 1.

    D = sum over i of e[i]^2 + max(0, Ein - Eout) + Erest + outside

Ein is the sum of x[j]^2 over the region, Eout the sum of y[i]^2 over all 16
outputs, and Erest the sum of b[r][c]^2 over the rest.

3.9 Cost and decision
---------------------

The Lagrange multiplier of QP q is

    L(q) = (LB[q % 3] << (q / 3)) >> 8, LB = {146, 184, 232}.

The cost of index n is the sum over both components,

    J(n) = min(2^31 - 1, (D_cb + ((L(qp_cb) (R_cb + 16)) >> 7)) + (D_cr + ((L(qp_cr) R_cr) >> 7))),

each component's rate term shifted on its own. Index n is codable when some
level of Cb or Cr at an output i of 1 to 15 is nonzero. VVC signals no index
when only position 0 has a level, so an index that is not codable is never
chosen. The decision starts from index 0 with cost ``cost0``; index 1 replaces
it if codable and J(1) < ``cost0``; then index 2 replaces the choice if
codable and J(2) is below the cost chosen so far. On equal cost the lower
index stays.

3.10 Widths
-----------

The widths below hold for every legal input.

==================  =======================================
Value               Range
==================  =======================================
x[j], b[r][c]       signed 16 bits
weight k[i][j]      signed 8 bits
transform sum       signed 30 bits
y[i]                signed 16 bits after clipping
a, u                unsigned 16 bits, u at most 32767
e                   -1,200 to 32,768, signed 17 bits
e^2, y^2, x^2       below 2^31
D                   below 2^38
L(q)                below 2^21
R + 16              below 2^13
J before clamping   below 2^40
==================  =======================================

4. Units and Pipeline
=====================

4.1 Units
---------

The lane is built from the units below, one module each, listed in the order
of the data flow.

=====================  ======  =============================================
Unit                   Domain  Function
=====================  ======  =============================================
``coef_ingress``       core    skid buffer, header decode, slot and message
                               queue, coefficient buffer writes, energies of
                               the region and the rest
``lmap_store``         core    luma map port, two banks and their states
``mode_map``           core    lookup stage: CCLM luma read, wide-angle
                               remapping, kernel set and transpose
``pair_sequencer``     core    product order, kernel and coefficient reads,
                               slot release
``kernel_store``       core    four kernel macros, 128-bit read a cycle,
                               bridge write and read
``mac_array``          core    ``COLUMNS`` multiply-accumulate columns and
                               their sum holding registers
``mac_column``         core    one 8x16 multiply and 30-bit accumulate
``lfnst_eval``         core    quantization, rate, distortion, level writes
``lfnst_decide``       core    joint cost and choice of the index
``res_egress``         core    result header, level read-back, skid buffer
``core_control``       core    drain, grant, kernel-valid, BIST start
``ahb_regs``           fabric  AHB-Lite decode, registers, kernel window
``kernel_bridge``      both    64-bit kernel requests across the boundary
``mbist_ctrl``         core    March C- on the ten macros, status
``tap_ctrl``           tck     controller, instruction and data registers
wrappers               --      one for each macro type with the BIST mux,
                               clock gate, bit synchronizer, reset
                               synchronizer
=====================  ======  =============================================

4.2 Data flow
-------------

A pair takes one of eight slots when its header 0 is accepted, and keeps it
until its result header has been queued (index 0) or its last level word has
been read back (index 1 or 2). Its coefficients go to slot s of the coefficient
buffer (macro s mod 2, words 32 (s / 2) to 32 (s / 2) + 31), and its header
fields and energies to the slot's descriptor. Messages pass the lookup stage
in order. The sequencer then applies the four products of the pair (each
index to each component) back to back, one input a cycle: the kernel store
reads one 128-bit word of 16 weights and the coefficient buffer one word, from
which the input is selected. A read never overtakes the write of its word. At
16 columns an 8x8-class pair takes 4 x 48 = 192 issue cycles and a 4x4-class
pair 64.

Each column multiplies the broadcast input by its weight and accumulates in a
single-cycle 30-bit loop. The finished sums move to holding registers so that
the next product starts at once. The evaluation unit takes four sums a cycle,
so only the last product of a pair lies on the latency path, and writes the
levels of each index to that index's level macro (8 words a pair, in slot
order). The decision goes to the egress, which sends the header and, for index
1 or 2, reads the eight level words back.

4.3 Latency budget
------------------

The latency is counted from the cycle in which header 0 of a pair is accepted
by an idle lane, to the cycle in which its result header is valid, with a
source that sends every cycle. The budget is 232 cycles.

=============================================  ======  =======
Step                                           Cycles  Ends at
=============================================  ======  =======
header register, decode, slot, lookup, set     3       3
first kernel and coefficient read              4       7
issue of four products                         192     198
multiply and accumulate drain                  4       202
last product quantized, rated and measured     10      212
joint cost and choice                          1       213
level read started, result header valid        4       217
=============================================  ======  =======

The 15 cycles left are held as margin. A CCLM pair adds 4 cycles for its luma
map read. The egress holds a result header for two cycles so that it leaves
directly ahead of its first level word, and a result goes out as one burst. A transposed 8x8-class pair can wait a
few cycles in its first product for rows still in flight. The throughput is a
pair every 200 cycles or better in steady state, from 192 issue cycles and at
most 8 between pairs.

5. Memories
===========

The ten macros are the platform's abstract SRAMs. Their single Liberty view is
typical only, with 218 ps from clock to output, so it is derated by 10%, and
every figure that rests on it is an estimate.

========================  ======================  =====  ================
Role                      Macro                   Count  Size (um)
========================  ======================  =====  ================
kernel store              ``fakeram_256x64``      4      16.72 x 42.0
luma map banks            ``fakeram7_256x32``     2      8.36 x 42.0
coefficient buffer        ``fakeregfile_128x64``  2      8.36 x 33.6
candidate levels          ``fakeregfile_64x64``   2      8.36 x 28.0
========================  ======================  =====  ================

Every macro input is driven from a register beside its pins through the one
BIST multiplexer, and every output is registered beside its pins, so a read
returns its data in the third cycle after its request. While ``scan_en`` is
1 each wrapper holds its macro's chip enable and write enables at 0 after the
multiplexer, so that shifting leaves the contents alone and a launch-on-capture
pattern can read known kernel words. Each macro clock pin is driven through its
own clock gate, which the enable of its port opens, because the Liberty views
charge clock-pin power on every edge, most macros are idle in most cycles, and
that power would otherwise set the lane's static IR drop. The platform's
simulation models are replaced by the project's own for all four types,
because the shipped ones OR each write into the old word or have the wrong
ports.

6. Test
=======

Scan covers every core and fabric register; the TAP is left off the chains so
that it works while they shift. Flip-flops are swapped for scan cells after the
floorplan and stitched by position after the first global placement into 16
chains that differ by at most one cell, with no hop over 30 um and a lockup
latch at every change between the core and fabric clocks. No chain ends on the
first stage of a synchronizer. Clock gates are ``ICGx1`` cells behind a
wrapper whose test enable is ``scan_en``, so that the functional enables
control the gates during launch-on-capture and memory BIST and a defect in an
enable is caught.

Memory BIST and the TAP are given in the interface document, sections 6 and 7.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:2 die, wider than tall, so that data flows west to east.
It was derived once, from the area of the netlist at RTL freeze (commit
``781d7bb``), and is fixed in the flow's settings since:

* cells 8,124 um2, with every flop counted at the size of its scan cell,
  plus 2% for the repair buffers and lockup latches that placement adds;
* the ten macros 4,541 um2 and the tap cells 139 um2;
* 52% utilization of cells, taps and macros over the core then asks for a
  core of 24,935 um2;
* the core is inset by 2.16 um on every side (8 rows of 0.27 um, 40 sites of
  0.054 um), so a 3:2 die of core height *h* has a core width of
  1.5 *h* + 2.16 um: *h* = 128.21 um, snapped to 475 rows (128.25 um);
* the die is then 132.57 um tall and 3:2 asks for 198.855 um of width; the
  core takes the 3,602 sites that leave the die 0.027 um short of it, within
  one site.

=====================  ======================================
Item                   Size
=====================  ======================================
core                   194.508 x 128.250 um (3,602 sites, 475 rows)
core origin            (2.16, 2.16) um
die                    198.828 x 132.570 um = 26,358.6 um2
die ratio              1.4998
utilization            52.0% predicted at the floorplan
=====================  ======================================

The floorplan measures the netlist on every run and stops, rather than
resizing, when cells, taps and macros no longer fill 52% +-2% of this core.
The layout check holds the die and the core to these figures and the die to
3:2 within one site and one row.

7.2 Bands
---------

The bands run from west to east in the order of the data flow. A macro band
is the macro's LEF width plus a pin channel, which holds the pin registers and
about five hold buffers for each macro input (the macros ask 50 ps of hold at
every corner) at 55% density, plus a 1.08 um halo. The logic bands share the
rest of the width by the area of their units.

==========================  =========================  ============  =========
Band                        Content                    Orientation   Width (um)
==========================  =========================  ============  =========
ingress logic               ``coef_ingress``,                        29.5
                            ``lmap_store``, lookup
luma map macros             two, stacked, pins west    R0            8.36 + 2.9
coefficient buffer macros   two, stacked, pins east    MY            8.36 + 8.0
kernel macros 0 and 2       stacked, pins east         MY            16.72 + 4.4
MAC array                   columns, sequencer                       27.0
kernel macros 1 and 3       stacked, pins west         R0            16.72 + 4.4
evaluation logic            ``lfnst_eval``, decide                   39.9
level macros                two, stacked, pins west    R0            8.36 + 9.3
egress logic                ``res_egress``                           7.0
==========================  =========================  ============  =========

Macros are placed only as R0 or MY, so that their M4 pins keep their
direction. The coefficient and map inputs are on the west edge, the results
on the east, ``clk_core`` and ``rst_core_n`` on the north, and the AHB, TAP,
scan, ``hclk``, ``hresetn`` and ``tck`` ports on the south.

7.3 Layers and power
--------------------

Signals are routed on M1 to M7. On M7 every third track is removed (pitch
0.192 um, first removed track at 0.144 um), and no shape, power vias
included, lies on a removed track, so that the chip can route its video buses
over the lane. M8 and M9 carry power only. The grid has M1 and M2 rails, M5
and M6 straps, grids over the macros' M4 pins and an M8/M9 mesh. The M8
straps lie over the M6 straps, and their via stacks are single cuts on kept
M7 tracks. The bumps form one array on a 50 um pitch shared by both rails,
which alternate from site to site in a checkerboard, with VDD at the first
site (x = 11 um, y = 16 um), so each rail has a bump every 70.7 um along the
diagonals: six of each rail on the 3:2 die. The IR check is fed at several
points on the M8 and M9 straps under each bump's 16 um pad.

7.4 Spare cells and the ECO budget
----------------------------------

Release 1.1 is made by ECO 1 on the routed layout of release 1.0. No cell of
release 1.0 moves: new cells take free sites of the existing rows, the dead
cells of the replaced logic are removed, and only changed nets are routed
again. Release 1.0 placed its cells at 52.1% of the 24,946 um2 core and ended
at 53.8% after the clock tree and repair, against the window of 52% +-2. The
cells that the ECO adds, spares and repair buffers included, less the cells
that it removes, may therefore take about 0.12% of the core, which is 30 um2.
That net area is measured on the placed ECO database before routing and again
on the final layout, and neither may pass 30 um2.

Spare cells allow a later fix in metal alone. They stand in groups on a square
grid of 20 um over the core, leaving out the points on a macro or within 2 um
of one, and a group is added wherever a register would otherwise be more than
20 um from the nearest group. Every gate input of a group is tied low by the
group's tie cell and every gate output is open. The group contents are listed
below.

=====================  =====================  ===============================
Cell                   Kind                   Groups
=====================  =====================  ===============================
``TIELOx1``            tie for the inputs     every group
``NAND2xp5``           two-input NAND         every group
``NOR2xp33``           two-input NOR          every group
``INVx1``              inverter               every group
``AOI22xp5``,          AOI22, OAI22, buffer   every second group, in turn
``OAI22xp5``,
``BUFx2``
``SDFHx1``             scan flip-flop         32 in all, two a chain
=====================  =====================  ===============================

A spare flip-flop is clocked from the nearest ungated ``clk_core`` leaf net,
its data input is tied low and it is stitched into a chain between two core
flip-flops, so that no chain changes clock at it and every clock pin has a
clock in every mode. Every chain takes two spare flip-flops and the new
registers join the chains that carry their clock, except where that would
leave the chains more than one flip-flop apart. The two new fabric registers
can join only the chain that carries ``hclk``, so that chain takes one spare
flip-flop and the chain with the fewest others takes three. All 16 chains then
hold 660 or 661 flip-flops.

The sign-off configuration of release 1.1 bounds the ECO's cell counts from
the same budget. No start cell may move. The 32 spare flip-flops take 11.7 um2,
and the remaining 18.3 um2 allows at most 416 cells of 0.044 um2 (inverter and
tie, the smallest cells that the ECO places), so at most 448 cells may be
added. The removed cells are the old cones of the patched logic, a few dozen
gates, and at most 100 may be removed.

7.5 Metal-only ECO (release 1.2)
--------------------------------

Release 1.2 is made by ECO 2 on the routed layout of release 1.1, in metal
alone. The change is combinational: the read data of ``STATUS`` bit 3 and of
``ID`` bit 0 into ``hrdata_q``, on ``hclk``, and the IDCODE capture value of
bit 28 into the TAP's shift register, on ``tck``. The three endpoints are
found by function, as for ECO 1: the release netlist and the resynthesized
netlist are compared by random patterns, and the endpoints of the patched
modules that the patterns leave equal are proved by SAT.

The patch may use only the spares within reach of the changed logic. The
groups within 30 um of a changed register, or of a gate that only a changed
register's input uses, are listed below with their free gates, from the
release 1.1 layout. None holds an ``AOI22xp5``.

=============  ===============  ========  ===================================
Group          Place (um)       Reach     Free gates
=============  ===============  ========  ===================================
spare_00_01    19.7, 36.0       13.3      NAND2, NOR2, INV
spare_00_02    19.5, 56.0       8.7       NAND2, NOR2, INV
spare_00_03    19.5, 76.0       28.7      NAND2, NOR2, INV
spare_01_00    39.3, 16.1       19.7      NAND2, NOR2, INV
spare_02_00    59.3, 16.9       7.2       NAND2, NOR2, INV, OAI22
spare_03_00    79.2, 16.6       2.6       NAND2, NOR2, INV
spare_03_01    79.6, 36.0       21.6      NAND2, NOR2, INV, BUF
spare_04_00    99.4, 16.3       19.0      NAND2, NOR2, INV, BUF
spare_09_01    52.6, 50.9       28.4      NAND2, NOR2, INV
=============  ===============  ========  ===================================

The patch of each endpoint is searched in order of cost: moving one input
pin to an existing net, then one or two spare gates that combine a net of the
cone with one or two existing nets. A pin move costs nothing, a larger spare
counts 1.4 gates, and 20 um of new wire counts as one gate. The signal that
enters is built only from inputs that the change itself depends on, and
never at a place of the cone that a core register reaches, so that no new
gate joins a pass bit's path into ``hrdata_q``, which the constraints bound
at 0.909 ns. A ``NAND2xp5`` or ``NOR2xp33`` spare drives no net longer than
20 um. Each candidate is proved against the resynthesized netlist by SAT, and
a counterexample is added to the patterns before the next one is tried. The
mapping is listed below.

=====================  ===============================  ======================
Endpoint               Patch                            Spares
=====================  ===============================  ======================
``hrdata_q[3]`` D      the done input of the            none
(``STATUS`` bit 3)     ``STATUS`` term moves from the
                       synchronized done to the masked
                       done that already selects
                       ``MBIST_RESULT`` bit 10
``hrdata_q[0]`` D      the ``CTRL`` and ``STATUS``      spare_01_00 INV and
(``ID`` bit 0)         term of bit 0 is ORed with an    NAND2
                       ``ID`` read: a NAND2 of its
                       inverse and the release's own
                       decode, which is 0 only on
                       ``ID`` reads
``dr_shift_q[28]`` D   the bit's next value is ORed     spare_00_02 NOR2 and
(IDCODE bit 28)        with the IDCODE capture select,  INV
                       which sets the IDCODE bits at
                       1, by a NOR2 and an INV
=====================  ===============================  ======================

Each of these three patches joins an existing net, so no gate of the
release loses its last load through them. The synchronized done keeps its
other load, the masked done term. Four spare gates of two groups are used,
and 150 gates and all 32 spare flip-flops are left, among them one
``OAI22xp5`` and two ``BUFx2`` within reach of the changed logic. Their 12
nets were routed again, alone, with every other net held, so that the masks
that changed were M2 to M6 and the vias V1 to V5 (run r11). ECO 2 now also
carries the mend of section 7.6, which adds M7 and V6 to them. The base
layers, M1, the reserved M7 tracks and the supply layers M8 and M9 stay as
release 1.1 left them.

7.6 Metal-only mend of the fabric's synchronizers
-------------------------------------------------

Releases 1.2, 2.0 and 3.0 take the reset out of the fabric's synchronizers
of section 2.2 by a metal ECO on their layouts, with their identifiers.
Release 1.2's RTL takes ``eco/fabric_reset.patch`` after ECO 2's patch, and
ECO 2 maps both onto the release 1.1 layout in one run. Releases 2.0 and 3.0
take ``grade/fabric_reset.patch``, which also frees the hold of running; each
part's layout is made from its RTL without that patch, which is the layout
as first released, and the stages of ECO 2 then run on it in
``build/grade/metal`` and ``build/tall/metal`` with the part's settings and
core period.

The changed endpoints are found by function as in section 7.5: the D inputs
of both stages of the four synchronizers, and in releases 2.0 and 3.0 the
hold of running. The search of section 7.5 first tries two patches that move
one pin and add no gate: the endpoint's input onto a net within reach that
already carries the new function, and an input of a gate that only the
endpoint uses onto a spare group's tie net. Either only takes a gate out of
a path, so the rule that keeps new gates off the paths from core registers
does not bar them. Each candidate is proved by SAT as before.

In every part each first stage takes the core's flag from the net that fed
its reset gate, whose output is then left open: the gate stays in place with
its inputs on their nets, and the net it drove is removed. Each second stage,
and the hold of running, keeps its NOR2, whose reset input moves either to a
spare group's tie net or onto its other input, the stage before; either way
the gate gives the inverse of that input alone. A reset net left without a
load is removed the same way. No spare gate is used and no cell is added,
removed, moved or resized; ECO 2 of release 1.2 maps its first three
endpoints exactly as before. The mapping of each part is listed in
``runs/r22_metal_mend.rst``. The nets whose pins move are routed again,
alone, with every other net held, and sign-off's ``[frozen]`` table holds
every other wire of the signal layers and the base layers to the layout
before the ECO. Equivalence is proved against the mended RTL, in two proofs
as for ECO 2.

8. Budgets
==========

The budgets are listed below; the measured figures are in the README.

=====================  ===========================================
Budget                 Plan
=====================  ===========================================
cells                  about 50,000 placed; limit 100,000 planned,
                       150,000 synthesized
timing at placement    slow corner within 45 ps of 0.909 ns, with
                       scan cells, clock gates, 5% OCV and
                       uncertainty
IR drop                3% per rail at 1.25 times the power of
                       sustained full-rate evaluation, which is 2.4%
                       at that power, with 3 mW for each 256x64
                       macro and 2 mW for each other macro
Vt                     SLVT at most 25% of instances, RVT first
throughput             a pair every 200 cycles in steady state
latency                at most 232 cycles on an idle lane
=====================  ===========================================

The design is one level, so flat timing across a hierarchy does not apply:
every path is timed in one run.

9. Speed Grade 1,200 MHz
========================

Release 2.0 is a faster speed grade of release 1.2. It has the same function,
ports, modes, memories and test structures, with ``clk_core`` at 1,200 MHz
(0.833 ns) in the functional, capture, BIST and TAP modes, and is laid out
again on every layer in the same outline. At 8Kp60 a CTU slot then holds
about 9,800 core cycles instead of 8,980. Releases 1.0 to 1.2 stay the
1,100 MHz part. The grade's RTL is that of release 1.2 with ``ID`` 0x4C460004
and IDCODE 0x44C46001, so that a tester and firmware can tell the parts
apart.

9.1 Clocks and port shares
--------------------------

Every external delay keeps its value in ns, because it is the chip's share of
the path, so the block's share of a core port shrinks with the period. The
figures that change are listed below.

==========================================  ===========  ===========
Item                                        Release 1.2  Release 2.0
==========================================  ===========  ===========
``clk_core`` period                         909 ps       833 ps
uncertainty, setup and hold                 27, 8 ps     27, 8 ps
block's share, coefficient and mode ports   517 ps       441 ps
block's share, result ports                 427 ps       351 ps
crossing bounds and ``rst_core_n`` bound    909 ps       833 ps
launch-on-capture and memory BIST           1.1 GHz      1.2 GHz
SLVT share of instances                     at most 25%  at most 25%
==========================================  ===========  ===========

The constraints take the period from ``CORE_PERIOD_PS`` and use it for the
crossing bounds too, which stay one core period. ``hclk``, ``tck``, scan shift
and every other limit are those of release 1.0.

9.2 Area by stage
-----------------

The core is 24,945.7 um2, and the layout check allows 54% of it, 13,470.7
um2, for cells, taps and macros. Release 1.2 stands at 53.9% with the same
logic and spares, which leaves about 25 um2 for the grade's repair, while the
flow adds 1.4 to 1.7 points from placement to the final layout. The area is
therefore budgeted by stage. Synthesis must come out no larger than release
1.2's, and SLVT, which costs no area, comes before sizing and buffering. The
spare provision of release 1.1 (44 groups and 32 flip-flops, 22.5 um2) stays,
so that the part keeps its metal-only ECO path.

9.3 Test and delayed simulation
-------------------------------

The scan chains, lockup latches, spare groups and BIST are those of release
1.1, built again on the grade's placement. The spare groups are placed after
the first global placement, on the grid of release 1.1, and their flops join
the chains in placement order with the core flops. BIST runs March C- on all
ten macros at 1.2 GHz.

The delayed-netlist runs sample the core outputs after the latest time that
the port budgets allow. An output of the coefficient or map stream may take
441 ps after the mean clock arrival at the registers, which is 182 ps at the
slow corner, so the bench samples 20 ps later, 0.643 ns after the rising
edge (``+sample_ns=0.227`` after the falling edge at 0.416 ns). The bench's
next actions, 0.1 ns later, still come 270 ps before the next edge reaches the
registers.

9.4 Floorplan
-------------

The grade keeps the floorplan of release 1.0 (section 7.2). At placement only
three endpoints missed 0.833 ns, all in the evaluation (the squares and the
dequantized coefficient into the distortion terms, worst -11.2 ps), no gcell
edge was congested, and none of the worst ten paths crossed the die between
the MAC array and the kernel or coefficient macros. The misses were closed by
sizing and Vt in the flow's repair, so no band or macro moved.

9.5 RTL change
--------------

The delayed run of BIST over AHB at 0.833 ns read ``MBIST_RESULT`` with
neither running nor done at a test's end. The BIST controller clears running
and sets done on one core edge, and each bit crosses into ``hclk`` and into
``tck`` through a synchronizer of its own. When the two arrive on either side
of a reader's clock edge, the reader shows the new running with the old done
for one cycle, or the old running with the new done. No sizing, placement or
clock tree can close this, since the reader's clock is asynchronous to the
core's, so the grade's RTL patch mends it in both readers. A flip-flop keeps
the synchronized running of the previous cycle, running reads as the OR of
both while done is 0, and running reads 0 whenever done is 1. At zero delay
the registers change in the same cycles as before, because both bits then
arrive on one edge. A core reset during a test shows in running one reader
cycle later. The patch adds one flip-flop on ``hclk``, which joins the scan
chains (still 16 of 660 to 661 flops), and one on ``tck``, which stays off
them like the TAP's other flops. The BIST and the interval and latency are
unchanged.


10. Tall Outline Derivative
===========================

Release 3.0 is the lane in another outline. The encoder's chroma
mode-decision stage is laid out as one column of lanes beside the luma
stage, so each lane must fit a slot 1:2 in width to height. Release 3.0 has
the function of release 2.0 (release 1.2 with the BIST status readers of
section 9.5), ``clk_core`` at 1,100 MHz (0.909 ns) and ``ID`` 0x4C460005 and
IDCODE 0x54C46001. Every other limit is release 1.0's: clocks and
uncertainty, modes, port budgets, 52% +-2 utilization placed and final, pin
sides, the M7 reservation, M8 and M9 for power only, one bump array on a
50 um pitch with a static drop of at most 2.4% on sustained evaluation, SLVT
at most 25%, scan, spares, interval and latency. Its RTL is release 2.0's with a
patch that changes only the two identifiers, and its layout is made again by
the release flow with a floorplan of its own.

10.1 Outline
------------

A 1:2 die of release 1.0's area keeps less core than the 3:2 die, because its
perimeter is longer and the inset is the same. About 114.9 x 229.8 um snaps
to 2,128 sites by 851 rows, whose core is 24,933.0 um2, 12.7 um2 under release
1.0's 24,945.7 um2, and the largest die inside a 115 x 230 um slot, 2,129
sites by 851 rows, is still 0.6 um2 short. No die inside that slot keeps the
core, so the slot is set to the smallest 1:2 die on whole sites and rows that
does.

=====================  =================================================
Item                   Size
=====================  =================================================
die                    2,130 sites by 852 rows, 115.020 x 230.040 um
                       = 26,459.2 um2, ratio 2.000 (height to width)
core                   2,050 sites by 836 rows, 110.700 x 225.720 um
                       = 24,987.2 um2, origin (2.16, 2.16) um
inset                  2.16 um (80 sites and 16 rows across both sides)
utilization            52.0% predicted at the floorplan
=====================  =================================================

The layout check holds the die and the core to these figures and the ratio to
1:2 within one site and one row; sign-off's die-area goal is release 1.0's.

10.2 Floorplan
--------------

The 3:2 plan's bands do not fit: its macro bands with their pin channels take
87.5 um of the 110.7 um core width. The derivative stacks the macros in three
columns about the core's middle instead, so that in the rows of the kernel
stacks the data flow still runs west to east, and the rows above and below
the columns hold the logic that the columns leave no room for.

* The 128-bit kernel read reaches all 16 MAC columns and every input
  coefficient fans out to all of them every cycle. The kernel macros stand in
  two stacks with their pin edges facing each other across the space between
  them, as in release 1.0; the coefficient buffers stand above and below the
  west stack with their pins on the same edge.
* The luma-map macros stand back to back with the west stack, their pins
  west to the ingress logic and the west pins.
* The level macros stand above and below the east stack with their pins on
  its edge, toward the evaluation logic and the east pins.
* Each macro keeps its pin channel and 1.08 um halo. Stacked macros stand
  1.2 um apart (a whole number of 2.16 um steps, which keeps their M4 pins on
  M4 tracks), and the luma map and the west stack stand back to back, 0.216
  um apart, so no gap is left that no cell can use.

======================  ==========================  ===========  ==========================
Column (west to east)   Macros, north to south      Orientation  Place of the first (um)
======================  ==========================  ===========  ==========================
ingress logic           13.3 um wide in the
                        stacks' rows
luma map                ``u_lmap_ram0``, ``1``      R0, pins W   x 18.468, y 114.480
west stack              coefficient buffer 0,       MY, pins E   x 27.324 (kernels),
                        kernels 0 and 2,                         35.694 (buffers);
                        coefficient buffer 1                     y 157.680 to 36.720
space between stacks    8.0 + 24.0 + 4.4 um
east stack              level 1, kernels 1 and 3,   R0, pins W   x 80.676;
                        level 2                                  y 157.680 to 43.200
evaluation and egress   16.0 um wide in the
                        stacks' rows
======================  ==========================  ===========  ==========================

The placer decides where each unit's logic goes around the columns. On the
derivative's placement the MAC array lies south of the stacks, beside
coefficient buffer 1 and the south ends of the kernel stacks, the kernel
store and the sequencer lie between the stacks against the kernel pins, the
ingress logic north-west, and the evaluation around the east stack. Two
trials that held the MAC array between the stacks, one by a region for its
registers and one by a space 50 um wide, were longer on both buses and missed
timing at placement (runs/r16_tall_trials.rst), so the floorplan leaves the
placer its choice.

A regfile's pins lie 24 nm from its pin edge, between the ends of its M4
supply stripes. The floorplan gives each regfile's pin edge the position that
release 1.0's regfiles have in the 144 nm period of the M3 and M5 tracks; at
other positions the router left 25 and 628 faults at the coefficient buffers'
pins.

10.3 Pins
---------

The coefficient and map inputs are on the west edge, the results on the east
and the 132 AHB, TAP and scan pins (``hclk``, ``hresetn`` and ``tck`` among
them) and ``rst_core_n`` on the south edge, 110.7 um long, on M5 at a legal
pitch. ``clk_core``
enters the west edge on M4 at the middle of the kernel stacks' height (y =
115.068 um). The registers' centre lies at (55.2, 118.9) um on the
derivative's layout, 59 um from this entry by the Manhattan distance and 113
um from the middle of the north edge, where release 1.0's clock enters; with
the core twice as tall as it is wide, a north entry would add about 55 um of
trunk.

``rst_core_n`` needs no trunk, since the second stage of its synchronizer
drives the reset tree, and it enters the south edge beside ``scan_en`` (x =
57.228 and 56.844 um). The synchronizer's first stage samples the reset at
the first core edge, and its scan enable must have settled by then. With the
reset on the west middle, as first laid out, the scan enable, which the bench
holds at 0 from the start, reached the first stage 0.68 ns after the start,
after its first edge at 0.63 ns, and the delayed TAP run saw the core reset
one edge late (runs/r16_tall_trials.rst, section 8).

10.4 Power grid
---------------

The grid keeps release 1.0's layers and rules (section 7.3). The shared
50 um bump array is placed again for the 115 um die, from its first site at
x = 21 um and y = 16 um: two columns (x = 21 and 71 um) and the five rows
that a 230 um height holds, with VDD and VSS alternating in a checkerboard,
five bumps a rail. The IR check is fed at points on the M8 and M9 straps
under each bump's 16 um pad, as the flow's ``power-sources`` target writes
them into the sign-off configuration.

10.5 Area by stage
------------------

The core is 24,987.2 um2, and 54% of it is 13,493.1 um2 for cells, taps and
macros. Synthesis takes the grade's settings (high effort) at 0.909 ns; the
cell area by unit is compared with releases 1.2 and 2.0 before placement in
the runs' records. The spare provision of release 1.1 (44 groups of the same
cells and 32 spare scan flip-flops on the chains, 230 cells and 22.5 um2) is
placed by the derivative's own spare stage after the first global placement.
Release 1.1's rule, a 20 um grid off the macros and a group at the farthest
register while any register is more than 20 um from every group, gives the
tall core 49 groups (37 on a 5 x 11 grid and 12 beside the macros). The stage
then takes out one group at a time, each time the one whose registers are
left nearest to another group, until 44 are left, and stops with an error if
that would leave a register more than 20 um from every group. The spare check
holds the layout to 44 groups.

10.6 Test
---------

The scan chains, lockup latches and BIST are those of release 2.0, built again
on the derivative's placement: 16 chains within one flip-flop of each other,
stitched in placement order with no hop over 30 um and a lockup latch at each
change of clock. The AHB registers lie by the south pins, beside the scan
ports, and outside shift mode ``scan_out`` is timed against ``clk_core``, so
every chain ends on a ``clk_core`` flip-flop; stitching turns a chain round
where its placement order would end it on another clock. Launch-on-capture
and memory BIST run at 1.1 GHz, and BIST runs March C- on all ten macros. The
delayed-netlist runs sample the core outputs as release 1.0's do at the same
period (``+sample_ns=0.25`` after the falling edge). The BIST status bench
runs on the derivative's RTL at 0.909 ns, and with every case it has at
0.833 ns.

11. Low-Power Part
==================

Release 4.0 is the 3:2 part at 1,100 MHz with its workload power recovered.
The encoder carries four lanes, and each lane's power sets the chroma stage's
share of the chip's budget and its supply drop. Release 4.0 drops into the
slot of release 1.2 with the same die, pins, layers, bumps, clocks, modes,
port budgets and function at the ports, and it has the function of release
2.0 (release 1.2 with the BIST status readers of section 9.5), so it also
takes the place of release 1.2 for new designs. ``ID`` is 0x4C460006 and
IDCODE 0x64C46001. Every limit is release 1.0's, with one goal more: the
sign-off power of the workload at most 42.0 mW.

11.1 Power figure
-----------------

The sign-off figure is the power of the final netlist on the testbench's
workload, with extracted parasitics at the typical corner, plus an assumed
macro power that is added to every macro whatever its activity: 3 mW for each
256x64 kernel macro and 2 mW for each other macro, 24 mW in all. Activity is
counted over sustained evaluation alone, from the workload's first accepted
pair to its last result (26,050 to 37,230 ns at 0.909 ns), and not over the
kernel load of boot that comes before it. The 24 mW are fixed; the rest is
what the design controls: the macros' own Liberty power (mostly their clock
pins, already gated by each port's enable) and the standard cells. The goal
of 42.0 mW was set as 1.4 mW under release 1.2's 43.4 mW on the whole
workload, boot included. On the window of sustained evaluation release 1.2
gives 57.68 mW and the part 51.67 mW (run r21), so the goal is not met and
stands as an open item.

11.2 Baseline
-------------

The baseline is the part with the identifiers alone, laid out at 0.909 ns
with release 2.0's floorplan and flow. Its power is 43.334 mW, of which
19.334 mW is controlled. The table below gives it by kind (run r18,
``scripts/power_by_unit.py``).

=================  ==========  ============================================
Kind               Power (mW)  Cells
=================  ==========  ============================================
sequential         9.501       flip-flops and latches, clock pins included
clock network      3.895       tree buffers and inverters, clock gates
combinational      1.563       every other cell
macro (Liberty)    4.375       the ten macros' own power
=================  ==========  ============================================

By unit, the coefficient ingress takes 4.10 mW, the clock tree 3.87, the
kernel store 3.38, the MAC array 2.52 and the coefficient buffers 1.74; every
other unit is under 0.9 mW. The ingress is nearly all sequential: its eight
slot descriptors (2,072 flip-flops) take 2.70 mW, because they are clocked in
every cycle and hold their value through their enables, while each is written
in only a few cycles of a pair's life. The coefficient buffers are read once
for every input.

11.3 Changes
------------

Two changes are made. Both keep each pair's result bit for bit, the interval
(198 cycles) and the latency (217 cycles), the accumulate loop at one 30-bit
add and multiplexer, the read-after-write order of the coefficient and kernel
stores, and the bridge's and BIST's use of every macro.

**Coefficient words read once.** The sequencer issues each product's inputs
in the coefficient buffer's word order, four inputs to a word, and reads a
word only with its first input; the wrapper's output register holds it for
the other three. A transposed region covers the same positions as an
untransposed one, so it is walked in the same order, and each input's kernel
address is the raster index of its transposed position. The order of the
inputs within a product is free: every partial sum of at most 48 products of
a 16-bit input and an 8-bit weight lies within 48 x 32,768 x 128 =
201,326,592, below 2^29, so the 30-bit sum is exact in any order. The buffer
reads fall to a quarter.

**Descriptor clock gates.** Each slot's descriptor is clocked through its own
clock gate (the clock-gate wrapper, with ``scan_en`` as test enable), opened
in a cycle that writes any field of that slot. The fields keep their own
enables behind the gate. Every flip-flop stays on the chains, and in capture
and BIST the functional enables control the gates.

The table below gives each step's power and area (run r18). Cell area is
that of the movable cells, spares included.

=================================  ========  ========  ==========
Figure                             Baseline  Words     Gates
=================================  ========  ========  ==========
power_mw                           43.334    43.070    39.119
coefficient ingress (mW)           4.102     4.110     1.415
coefficient buffers (mW)           1.738     1.069     1.069
clock network (mW)                 3.895     4.308     3.069
cell area placed (um2)             8,355.1   8,354.3   8,278.5
cell area routed (um2)             8,744.3   8,712.0   8,750.3
setup slack (ps)                   +27.2     +38.2     +25.6
hold slack (ps)                    +12.0     +12.2     +7.1
=================================  ========  ========  ==========

The word-order reads saved 0.67 mW in the coefficient buffers, but that
layout's clock tree came out of LVT and SLVT buffers where the baseline's was
RVT, and cost 0.42 mW more. The descriptor gates took 2,064 sinks off the
core tree, and with both changes the part is at 39.119 mW, 2.9 mW under the
goal.

The figures above are on the whole workload, boot included, as the changes
were judged. The released layout also has each slot descriptor as a register
of its own, read through a net array, since sign-off's RTL reader took the
descriptor array, written from eight processes, for a memory; each scan
chain ends on a ``clk_core`` flop; and the fabric's status synchronizers
follow the core through ``hresetn`` (section 2.2). Its figures on sustained
evaluation are in the README.

The Cb/Cr interleave of kernel reads is not made. It needs a second running
sum in each column, a second holding bank and a second set of the
evaluation's per-product registers, about 960 scan flip-flops and 350 um2,
where the die has about 100 um2 before 54% final, and only a pair whose
coefficients are all written could be interleaved without passing 232 cycles
of latency.

11.4 Latency
------------

The schedule of section 4.3 is unchanged: the first read of a product is its
first word, issued in the same cycle as before, and a product still takes one
issue cycle an input. A transposed pair now reads its words in the order they
are written, so it no longer waits for rows still in flight; every other pair
keeps its cycles.

11.5 Layout and test
--------------------

The die, core, pin sides and positions, power grid, bumps, floorplan and spare
provision are release 2.0's, with no change for power. The macro columns are
fixed at release 2.0's west edges (lmap 34.452, coefficient 43.038, kernel
59.400 and 115.452, level 181.332 um): the bands of the part's own netlist
would move them four sites east, where an M5 track crosses the coefficient
regfiles' edge pins 2 nm inside the macro and the router's via there meets
the ends of the macros' M4 supply stripes. Utilization is held to 52% +-2
placed and final. The scan chains, lockup latches and BIST are built
again on the part's placement, and the descriptor gates' flip-flops join the
chains like every other. As in the derivative (section 10), each chain ends
on a ``clk_core`` flop: the AHB registers lie by the south pins beside
``scan_out``, which is timed against ``clk_core`` outside shift mode, and the
part's per-slot descriptor registers moved a chain end onto one of them. The delayed-netlist runs sample the core outputs as
release 1.0's do at the same period. The BIST status bench runs on the part's
RTL at 0.909 ns, and with every case it has at 0.833 ns. A unit bench of the
sequencer checks every product's set of inputs and weights, one buffer read a
word, and the write and energy waits, and fails on release 2.0's sequencer on
the read count. A bench of status and grant across a bus reset reads
``STATUS`` and ``MBIST_RESULT`` from the first cycle after ``hresetn`` and
restarts a load right after it over 64 phases of ``clk_core``, and fails on
the part's RTL without the synchronizer mend.
