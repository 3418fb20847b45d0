=============================
Carmel-DEM integration notes
=============================

1 Block
=======

``dem_top`` is a hard block of 274.752 x 275.940 um in ASAP7 that sits between
the sample source and the DAC's analog core. It takes the eight phases of
the sample stream on its west edge and drives the unary and binary cell
selection of all eight phases from its east edge. It also needs the
observation ADC's samples back on its west edge, an AHB-Lite master and a
JTAG port. The block contains eight copies of the hard tile ``dem_tile``
and four ``fakeram7_256x32`` macros. The function is given in the Carmel-DEM
specification and the ports in the Carmel-DEM interface document.

Figures in these notes name the run that made them. Run 22 is the sign-off
of release 2.1 (commit ``75ea13f``), and the hand-off that
``make signoff HANDOFF_RUN=run22 NUM_CORES=8`` wrote from its layouts is
the one handed off. Its sign-off passed on both levels, also with ``--release``, and every
own check of the project passed. Run 21 (commit ``9e828c4``) was the first
release run of 2.1 and missed only the repair census. Commit ``75ea13f``
then raised the skew limit of the top's clock tree from 30 to 62 ps and
changed nothing else, and the census of run 22 passes (section 13). Release
2.1 changes only the RTL of the AHB slave, whose access fields now load as
the request rises and keep their value through ``hresetn``, and the layout
of the top. The tile is the layout of release 2.0, which runs 21 and 22
rebuilt unchanged. Release 2.0 (run 20, commit ``5f2a20e``) holds the
feedback observation registers of release 1.2 in the RTL (section 14) and
adds spare cells to both levels (section 12). The pins, pin order,
outlines, power grid and bumps of release 2.1 are those of release 1.2. Run
15 is the sign-off of release 1.1 (commit ``2d28259``), run 13 that of
release 1.0 (commit ``644c748``), and run 14 the set of trial layouts of
the top that led to release 1.1. Figures of these earlier runs are named
where they still stand.


2 Hand-off views
================

``make handoff`` builds both levels and fills one folder for each level
under ``build/handoff``. Its manifests and pin order files name the run:
``HANDOFF_RUN=NAME`` when given, and otherwise the commit of the checkout. The tile's folder is what the top
is built from, and the top's folder is what the chip is built from. Each
folder holds the files below, where LEVEL is ``dem_tile`` or ``dem_top``.

=========================  ===================================================================
File                       Contents
=========================  ===================================================================
LEVEL.gds                  routed layout, with the tiles merged into the top's
LEVEL.lef                  abstract with every signal and supply pin (section 2.2)
LEVEL_CORNER.lib           timing view at SS (slow), TT (typical) and FF (fast)
LEVEL.v                    final netlist without supply pins
LEVEL_supply.v             final netlist with VDD and VSS on every instance
LEVEL_CORNER.spef          extracted parasitics, one file per corner
LEVEL_MODE.sdc             constraints of the func, shift, capture and bist modes
LEVEL_common.sdc           clocks, budgets and exceptions sourced by every mode file
LEVEL_MODE_CORNER.sdc      stand-alone constraints of each mode at SS, TT and FF (section 2.3)
LEVEL_views.sdc            constraints the timing views were written from
LEVEL.sdc                  constraints of layout
LEVEL_chains.csv           scan chains (section 7.1)
LEVEL_pins.csv             pin order (section 3)
LEVEL_spares.csv           spare cells, from release 2.0 on (section 12.3)
LEVEL_manifest.txt         size and SHA-256 of each file, run name, commit and notes
=========================  ===================================================================

The tile has no bist mode, because it holds no SRAM. Its manifest says so.
The manifest gives the commit as ``git rev-parse HEAD`` and marks it dirty
when the working tree had changes. Each mode file sources the common file
beside it and the sign-off's port budget helper, ``/opt/signoff/sdc.tcl``,
which sets the port budgets against the mean clock arrival at the port
registers.

2.1 Corners and estimates
-------------------------

Each timing view is written in a session of its own, with only that
corner's libraries loaded, from an SDC without driving cells. The top's
views are written with the SRAM's view and the tile's view of the same
corner. The corners and what each view rests on are listed below.

======  ===============  ==================  ==========================================
Corner  Conditions       Tile view           Top view
======  ===============  ==================  ==========================================
SS      0.63 V, 100 C    tile cells at SS    cells and tile view at SS, SRAM typical
TT      0.70 V, 25 C     tile cells at TT    cells and tile view at TT, SRAM typical
FF      0.77 V, 0 C      tile cells at FF    cells and tile view at FF, SRAM typical
======  ===============  ==================  ==========================================

The ``fakeram7_256x32`` macro has a typical view only, which the top's
constraints derate by 10% early and late at every corner. Every arc of the
top's views that passes an SRAM is therefore an estimate, and so are the
SRAM power and the top's power figure. Sign-off counts each SRAM at its
Liberty power plus the 3 mW that the configuration states for it (6.36 mW
each, 25.44 mW for the four in run 22). The tile's views do not
depend on the SRAM.

ASAP7 has one set of extraction rules, so the three SPEF files of a level
are extracted alike in each corner's session and differ only slightly. The
view writer leaves out path exceptions given with ``-through`` or ``-to``
(it warned of this in each of the top's three sessions of run 15). Arcs of
the top's views that cross the scan lockup latches or the AHB result
crossing are then timed without their bound and may be tighter than in
sign-off.

2.2 Abstracts
-------------

The tile's abstract blocks every routing layer over the whole tile except
its M6 band (y = 19.456 um to 38.848 um of the tile), where the top routes
across it. The top's abstract, written by the same abstract writer, blocks
M1 to M9 over the whole block. Its supply pins are the ends of the M7, M8
and M9 straps at the die edge. The bump pads land on the M9 straps inside
the blocked area, at the places given in section 8, and are joined there
from the package and not through the LEF.


2.3 Stand-alone constraints
---------------------------

A timer without ``/opt/signoff/sdc.tcl`` cannot read the mode files. Each
mode is therefore also handed off as one file for each corner,
``LEVEL_MODE_CORNER.sdc``, which sources no file and names no reference
pin. It holds the mode's constraints as OpenROAD, the timer of sign-off,
applied them to the handed-off netlist and parasitics at that corner, and
each port budget is written as a delay against the clock edge. The delay
adds the clock arrival at the reference register to an input budget and
takes it off an output budget, the late arrival for ``-max`` and the early
one for ``-min``, which is how OpenSTA applies a reference pin. No
common-path pessimism credit is taken across the reference pin. The head of
each file names the reference register and its arrivals. The delays hold
for the handed-off layout only.

Timers differ in how they apply a reference pin. The router's own timer,
for one, takes the early arrival for an output's ``-max`` budget and the
late one for ``-min``, and gives a common-path pessimism credit. The
stand-alone files leave a timer no such choice.

``make check-handoff-sdc`` times each mode and corner of both levels twice
in OpenROAD on the handed-off netlist and parasitics, with the mode file and
with the stand-alone file. It fails when the worst setup or hold slack of a
port differs by more than 0.5 ps between the two, when a port is timed with
one file only, or when a stand-alone file sources a file or names a
reference pin.


3 Pins
======

The pin order of each level is written from its routed DEF into the pin
order files, ``dem_top_pins.csv`` and ``dem_tile_pins.csv`` in the
repository's ``doc/pins`` folder. Each line gives a port, its edge, its
order along the edge, its layer and its position in um. Order counts from
the south end of the west and east edges and from the west end of the
south and north edges. The committed top file was written from trial p of
run 14, a layout of the release 1.1 flow, and the committed tile file from
run 12. ``make check-pins`` compares each routed level with the committed
files and fails when a level differs from them by a moved, missing or extra
pin, a changed layer, or more than 1 nm. The tables below are taken from
the committed files, which are the reference.

Compared with release 1.0 (run 12), no pin of the top changes its edge or
layer. The bus, JTAG, clock, reset and test control pins keep their places,
and their order numbers on the south edge are one lower. The top's own scan
inputs move by up to 67.8 um and its scan outputs by up to 11.0 um along
their edges, and the selection outputs move by up to 6.8 um along the east
edge. A chip floorplan made for release 1.0 must therefore move the top's
own scan ports and the selection pins. The west edge and the tiles' scan
ports are unchanged.

3.1 East edge
-------------

The selection leaves on M4 along the east edge. Seen from the analog core,
which faces that edge, the bits of ``sel_data`` run in index order from
south to north at a pitch of 0.096 um. Row r of tiles drives bits 164r to
164r + 163, that is phase 2r (west tile) followed by phase 2r + 1 (east
tile), in a group level with the lower part of its row. Within a phase the
bits are MSB cells 0 to 62, mid cells 0 to 14 and code bits 0 to 3, as the
interface document gives them. The groups are listed below.

=====  ============================================  ==========  ==================
Row    Pins, south to north                          Order       y (um)
=====  ============================================  ==========  ==================
0      ``sel_data[0]`` to ``sel_data[163]``          1 to 164    13.068 to 28.716
1      ``sel_data[164]`` to ``sel_data[327]``        165 to 328  84.300 to 99.948
2      ``sel_data[328]`` to ``sel_data[491]``        329 to 492  153.132 to 168.780
3      ``sel_data[492]`` to ``sel_data[655]``        493 to 656  222.540 to 238.188
above  ``sel_capture``, ``sel_capture_tag[0..5]``    657 to 663  267.276 to 267.852
=====  ============================================  ==========  ==================

The analog core should keep this order, to avoid crossing 656 wires.

3.2 West edge
-------------

The samples and the feedback enter on M4 in the gaps below the four SRAMs,
one group for each row of tiles. Each group holds the samples of its two
phases and their feedback, in index order from south to north.

=====  ================================================================  ==========  ================
Row    Pins, south to north                                              Order       y (um)
=====  ================================================================  ==========  ================
0      ``sample_data[0..27]``, ``fb_data[0..31]``, ``sample_valid``      1 to 61     9.900 to 15.660
1      ``sample_data[28..55]``, ``fb_data[32..63]``                      62 to 121   72.300 to 77.964
2      ``dac_clk``, ``dac_rst_n``, ``fb_valid``, ``fb_tag[0..5]``,       122 to 190  130.956 to 137.484
       ``sample_data[56..83]``, ``fb_data[64..95]``
3      ``sample_data[84..111]``, ``fb_data[96..127]``                    191 to 250  193.740 to 199.404
=====  ================================================================  ==========  ================

3.3 South and north edges
-------------------------

The bus, JTAG, slow clocks, their resets and the test controls are placed
on M5 under the west strip, in the order of the table below. The scan
ports of tiles 0 to 3 are on the south edge and those of tiles 4 to 7 on
the north edge, each tile's ``scan_in`` bits before its ``scan_out`` bits,
in index order. The scan ports of the top's own chains (bits 152 to 177)
lie on the south edge next to the chain ends that the layout gave them,
so their order is taken from the pin order file.

=====  ==================================================================  ==========  ===================
Edge   Pins, west to east                                                  Order       x (um)
=====  ==================================================================  ==========  ===================
south  33 of the top's own scan ports, from bits 152 to 168                1 to 33     2.412 to 18.732
south  ``ahb_hsel``, ``ahb_haddr[0..15]``, ``ahb_htrans[0..1]``,           34 to 132   18.828 to 28.236
       ``ahb_hwrite``, ``ahb_hsize[0..2]``, ``ahb_hwdata[0..31]``,
       ``ahb_hready``, ``ahb_hrdata[0..31]``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``hclk``, ``hresetn``, ``jtag_tms``, ``jtag_tdi``,
       ``jtag_tdo``, ``tck``, ``trst_n``, ``test_mode``, ``scan_en``
south  13 of the top's own scan ports, from bits 168 to 174                133 to 145  28.332 to 29.484
south  ``scan_in[175]``                                                    146         97.452
south  tiles 0 to 3, ``scan_in`` and ``scan_out`` bits 0 to 75             147 to 298  138.636 to 153.132
south  the last 5 of the top's own scan ports, from bits 175 to 177        299 to 303  269.868 to 272.460
north  tiles 4 to 7, ``scan_in`` and ``scan_out`` bits 76 to 151           1 to 152    147.660 to 162.156
=====  ==================================================================  ==========  ===================


4 Clocks
========

The block has three clocks, which are mutually asynchronous:

* ``dac_clk``, the DAC clock divided by eight (1.2 GHz at 9.6 GS/s). The
  divided clock itself must be supplied at the block boundary, and the
  sample source, the observation ADC interface and the analog core must
  launch and capture on it, because the port budgets count from its mean
  arrival at the port registers.
* ``hclk``, the AHB clock of 400 MHz.
* ``tck``, the JTAG clock of 50 MHz.

Every clock enters on its own pin (section 3). ``dac_clk`` enters on the
west edge and its tree reaches the strips, the SRAMs and each tile's clock
pin. ``hclk`` and ``tck`` enter on the south edge. The clock trees do not
change between modes, so the insertion delays below hold in func, shift,
capture and bist alike. They are the mean clock arrival at the port
registers of each clock, from the sign-off clocks check of run 22.

=========  =========  =========  =========  ==========================
Clock      SS (ps)    TT (ps)    FF (ps)    Port registers
=========  =========  =========  =========  ==========================
dac_clk    426.8      317.9      256.8      945, within 20.8 ps
hclk       470.4      342.7      267.5      90, within 1.1 ps
tck        162.0      121.1      98.5       8, within 4.1 ps
=========  =========  =========  =========  ==========================

The dac_clk port registers are clocked off the mean on purpose. The 248
input registers are built 20 ps ahead of the tree at SS and the 663 output
registers 15 ps behind it, and the tree builder scales these offsets with
the corner (Carmel-DEM specification, section 10). The port budgets still
count from the mean arrival in the table above. The specification's limit
for a port register is 41.65 ps from that mean, and in run 22 every one
lay within 20.8 ps of it.

The tile's own insertion at its 219 port registers was 226.2 ps at SS,
164.6 ps at TT and 130.0 ps at FF in the tile's clocks check of run 22.
``hclk`` has a delay chain at its root, which brings it close to the late
``dac_clk`` tree, because shift mode clocks the two together (section 7.1).


5 Latency
=========

A sample word at the port in cycle n leaves on ``sel_data`` in cycle n + 8,
for every phase. The 8 cycles are one top input register, the six stages
T1 to T6 of the tile and one top output register, and the specification
allows 9. The path is the same for all eight phases, so the latency is
equal across phases. The bench's workload measured 8 cycles with a spread
of 0 between phases in the sign-off of run 22, and the own latency check
of the same run found the same.


6 Reset sequencing
==================

The three resets are independent, and any release order is allowed. A
power-up sequence that needs no further thought is as follows.

1. Assert ``dac_rst_n``, ``hresetn`` and ``trst_n`` with ``dac_clk`` and
   ``hclk`` running. ``dac_rst_n`` must stay low for at least three dac_clk
   cycles, and ``hresetn`` must be driven from hclk.
2. Release ``hresetn`` on an hclk edge and ``trst_n`` at any time.
3. Release ``dac_rst_n``. The logic leaves reset four dac_clk cycles after
   the first high sample, and every AHB access that the crossing takes
   during the reset gets ERROR. Software can poll ``ID`` until it reads back
   with OKAY.
4. Configure ``GAIN``, ``CAPTURE_PERIOD`` and ``DRAIN_COUNT``. Captures begin
   after the quiet period given in the Carmel-DEM specification, section 3.2.

Because the resets outside the TAP are synchronous, ``dac_clk`` and
``hclk`` must run while their resets are low.

Each reset can be asserted alone while the other domains run. The table
below gives the effect of each and the first access after its release,
where edge 4 is the fourth dac_clk edge after ``dac_rst_n`` is first
sampled high.

=============  ========================================  ==============================================
Reset          Effect while asserted                     First access after release
=============  ========================================  ==============================================
``dac_rst_n``  ``sel_data`` all zero, ``sel_capture``    The sample word sampled at edge 4 is the first
               0, samples and feedback ignored, every    processed and leaves in cycle 12. An AHB access
               AHB access that the crossing takes        whose address phase ends at or after edge 4 is
               during the reset gets ERROR, a BIST run   performed. No capture is issued for D x 32 + 16
               is aborted. SRAM contents are kept.       cycles (784 at D = 24).
``hresetn``    the AHB slave answers OKAY with zero      An access in the first hclk cycle with
               data and records nothing. The dac_clk     ``hresetn`` high is recorded and completed with
               logic runs on with its configuration.     its own result.
``trst_n``     TAP in Test-Logic-Reset with BYPASS, the  The TMS sequence is followed from the first
               BIST run bit cleared, a running BIST      tck edge after the release.
               aborted and the SRAMs returned to the
               function.
=============  ========================================  ==============================================

A dac_clk reset clears the configuration registers but keeps the SRAM
contents, which the next drain rewrites. In test mode the dac_clk reset
synchronizer is bypassed, and ``dac_rst_n`` must then be driven from the
tester clock.


7 Test modes
============

The block has three test modes besides normal operation, and the tester
sets each one through the pins below. The sign-off times each mode with
its own constraints file.

=========  =============  ===========  ========  ========  ========  ====================================
Mode       ``test_mode``  ``scan_en``  dac_clk   hclk      tck       Use
=========  =============  ===========  ========  ========  ========  ====================================
func       0              0            1.2 GHz   400 MHz   50 MHz    normal operation
shift      1              1            200 MHz   200 MHz   held      scan load and unload
capture    1              0            1.2 GHz   400 MHz   held      at-speed capture, each domain alone
bist       0              0            1.2 GHz   400 MHz   50 MHz    memory BIST through the TAP
=========  =============  ===========  ========  ========  ========  ====================================

7.1 Scan shift and capture
--------------------------

The block has 178 scan chains. Bits 19t to 19t + 18 of ``scan_in`` and
``scan_out`` serve the 19 chains of tile t, and bits 152 to 177 the 26
chains of the top's own logic. Every chain holds 241 to 245 flops, 241 to
242 in the tile and 244 to 245 at the top (check-chains, run 22). The scan
chain file of the top's hand-off lists every chain with its ports and
length, and every cell in shift order with lockup latches marked and the
inversions before it, since each scan flop shifts out its inverted output.

In shift the tester drives ``dac_clk`` and ``hclk`` from one clock of
200 MHz (5 ns) with ``test_mode`` and ``scan_en`` at 1, and holds ``tck``
still. The scan ports are budgeted at 1000 ps in and out against the mean
port register arrival. Every tile chain ends in a lockup latch, and the
top's own chains hold a latch at each change between dac_clk and hclk.

The tester changes ``scan_en`` only between scan loads, with the clocks at
the shift period. Capture then runs at the functional rates (833 ps on
``dac_clk``, 2.5 ns on ``hclk``), each domain alone. The
TAP is not scanned and keeps the test configuration, so ``tck`` stays
still through shift and capture.

7.2 Memory BIST
---------------

Memory BIST runs March C- on the four SRAMs in parallel at the full
dac_clk rate, in about 2,600 dac_clk cycles. It is reached through the
TAP, which has a 4-bit instruction register. The instructions are listed
below.

=======  ===============  ======  ===========================================================
IR       Instruction      DR      Data register
=======  ===============  ======  ===========================================================
1000     ``BIST_CTRL``    1 bit   bit 0 run. Update-DR sets it to the shifted bit.
1001     ``BIST_STATUS``  6 bits  bit 0 done, bits 4:1 fail[3:0], bit 5 run. Capture only.
others   ``BYPASS``       1 bit   captures 0
=======  ===============  ======  ===========================================================

Capture-IR loads 0001, and ``jtag_tdo`` changes on the falling edge of
``tck``. With ``dac_clk`` and ``tck`` running and ``test_mode`` and
``scan_en`` at 0, a run goes as follows.

1. Captures must be disabled (``CONTROL.capture_enable`` = 0) for a BIST
   run, since the held drain writes accumulators that wrap after 256
   full-scale residuals. Shift ``BIST_CTRL`` into the IR and a 1 into its
   DR. The run starts when the synchronized run bit rises, and the BIST then
   owns the four SRAM ports.
2. Wait at least 2,600 dac_clk cycles.
3. Shift ``BIST_STATUS`` into the IR and read its DR. Every SRAM passes
   when done is 1 and fail[3:0] is 0.
4. Shift ``BIST_CTRL`` and a 0, which ends the run, clears done and returns
   the SRAMs to the function. The next drain writes every SRAM word again.

A window read over AHB during a run gets ERROR. A run bit that is still set
when a dac_clk reset ends does not start a new run, and must be cleared
and set again.


8 Supplies and bumps
====================

The block has one supply pair, ``VDD`` and ``VSS``, with no second domain.
Bumps at a pitch of 50 um cover the die in a checkerboard of VDD and VSS
centred on the die: 6 x 6 bumps, 18 of each net, with VDD where the column
and row indices add up to an even number. Each bump has a 16 um pad on the
M9 straps of its net, which gives 48 feed points of each net on M9. The
package must provide every one of these bumps, because sign-off fed the
supplies at exactly these points.

The limit on static IR drop is 3% per rail at 1.25 times peak power, or
2.4% at peak power. The drops of the two levels add, so the limit is
shared as below, with the figures of run 22.

==============  ========  =========================
Level           Share     Drop at peak, run 22
==============  ========  =========================
tile            0.5%      0.26%
top             1.9%      1.65%
tile and top    2.4%      1.91% (2.39% at x 1.25)
==============  ========  =========================

Peak power in the workload at TT was 4.62 mW for one tile and 76.87 mW for
the block (run 22), with each SRAM taken at its Liberty power plus 3 mW
(25.44 mW for the four).


9 Routing over the tiles
========================

The top routes on M1 to M7, and M8 and M9 carry its power grid. A tile
routes on M1 to M6 and leaves the middle third of its height free on M6
(y = 19.456 um to 38.848 um of the tile). The top uses this band, and only
this band, to cross a tile on M6:

* over each west tile, for the samples, capture markers and residuals of
  its east neighbour,
* over each east tile, for the 82 selection bits of its west neighbour on
  their way to the east strip.

Over the rest of a tile the top uses M7 only, for its power straps and for
vertical signal wires. A chip that places ``dem_top`` must keep its own
wires off the block, apart from the bump connections.


10 SRAM model
=============

The macro is ``fakeram7_256x32`` from the ASAP7 platform, 8.36 x 42 um with
its pins on one edge. Its read data is registered at the rising clock edge
when ``ce_in`` is high and ``we_in`` is low, and a write leaves the read
data unchanged.

The platform's simulation model ORs each write into the old word, which
fails March C- and corrupts every drain. Simulations of the block must use
the project's model, ``tb/models/fakeram7_256x32.sv``, in which a write
replaces the word. Its contents start unknown in a four-state simulation.


11 What the integrator provides
===============================

The block relies on the following from its surroundings.

* The three clocks and resets of sections 4 and 6, with ``test_mode`` and
  ``scan_en`` held at 0 in normal operation.
* A sample word in every cycle, with ``sample_valid`` low in cycles without
  data.
* An analog core that samples ``sel_data`` in every cycle.
* An observation ADC that samples the DAC output belonging to each
  ``sel_capture``, and returns it with the same tag within D x 32 dac_clk
  cycles and at most once in 32 cycles. The delay of the analog core
  between ``sel_data`` and the DAC output is the integrator's to match.
* An AHB-Lite master with 32-bit word accesses, and a JTAG controller.
* Interface timing that meets the port budgets of the Carmel-DEM
  specification, section 11.1.
* The bumps of section 8.
* A scan tester for the 178 chains of section 7.1.


12 Spare cells
==============

From release 2.0 on, the tile and the top carry groups of spare cells, so
that a later fix can be made in metal and vias alone. The plan is in the
Carmel-DEM specification, section 13, and the figures of this section are
those of the routed layouts of run 22 (check-spares-tile and
check-spares-top).

12.1 Groups
-----------

Every group holds the same 15 LVT cells on two neighbouring rows, 1.662 um2
in all. The cells are listed below.

=====  ================================================================================
Row    Cells, west to east
=====  ================================================================================
1      ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``,
       ``TIELOx1``
2      ``XNOR2x2``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (the 2:1 select, with the
       inverter), ``SDFHx1``, ``TIELOx1``, ``TIEHIx1``
=====  ================================================================================

The groups of each level are placed so that every standard cell lies
within 20 um of a spare of each type. Their places are listed below.

=====  ======  =====  ==================================================================
Level  Groups  Cells  Places
=====  ======  =====  ==================================================================
tile   32      480    grid of 8 columns by 4 rows over the core, 14.0 x 14.04 um apart
top    13      195    one column at x = 15.9 um in the west strip, 21.06 um apart
top    8       120    one column at x = 271.5 um in the east strip, 34.2 um apart
top    35      525    7 along the centre of each of the five horizontal channels,
                      34.1 um apart over the array width
=====  ======  =====  ==================================================================

The top holds 56 groups and 93.1 um2 of spares, 2.13% of its standard cell
area, and each tile 53.2 um2, 1.40% of its own. In run 22 every standard
cell lay within 10.7 um of a spare of each type in the tile and within
19.1 um at the top. The top has no spare in the vertical channel between
the tile columns, nor over the tiles.
Each tile instance holds the tile's 32 groups, so a tile spare is named
through its instance (``u_tile_3/spare_g21_nand2``, for one).

12.2 Ties and clocks
--------------------

Every spare input is tied low. In each group the first ``TIELOx1`` drives
the 12 inputs of row 1 on the net ``spare_<group>_tie_0``, and the second
drives the 12 gate inputs of row 2 and ``D``, ``SI`` and ``SE`` of the flop
on ``spare_<group>_tie_1``. The ``TIEHIx1`` and every spare output are open,
so each spare gate holds a constant output and draws leakage only, about
18 nW a group at TT.

The spare flops are clocked by ``dac_clk``. Each spare flop that has a
register within 20 um whose clock comes from ``dac_clk`` sits on that
register's leaf, joined once the tree was built, so both arrive together.
The others, 21 in the horizontal channels of the top, were built into the
tree from its root and are balanced with the other sinks. In run 22, 35 of
the top's 56 spare flops and all 32 of the tile's sit on a neighbour's
leaf, and 13 of the channel spare flops sit on 10 leaves that clock only
spares. In the tile most spare flops share a gated leaf with the
accumulators around them, and such a flop is clocked only while its gate
is open. A fix that needs a free-running clock moves the flop's ``CLK`` to
a free-running leaf, in metal only. In the east strip the spare flops
share the leaves of the output registers and arrive with them, 15 ps
behind the tree (section 4). The flops are on no scan chain, so the chain
file and the chain lengths of section 7.1 do not include them. Their clock
power is counted in the workload power of sign-off.

12.3 Spare list
---------------

The hand-off folder of each level holds ``<level>_spares.csv``
(``dem_tile_spares.csv`` and ``dem_top_spares.csv``). It has a header line
and one line for each spare, with the columns below.

==========  ======================================================================
Column      Contents
==========  ======================================================================
instance    ``spare_<group>_<type>``, such as ``spare_c31_aoi21`` or ``spare_w04_tielo_2``
cell        cell name, such as ``AOI21x1_ASAP7_75t_L``
group       ``g00`` to ``g37`` in the tile (grid row, then column), ``w00`` to ``w12``,
            ``e00`` to ``e07`` and ``c00`` to ``c46`` (channel, then group) in the top
x, y        lower left corner in um, in the level's own coordinates
==========  ======================================================================

The tiles are placed unrotated (``R0``), so a tile spare lies in the top at
its tile's place in the top's DEF plus the x and y of the tile's list.

12.4 Metal-only fix
-------------------

A fix with the spares adds and moves no cell and changes only the metal and
via layers. It goes as follows.

1. Choose for each gate of the fix a free spare of its type in the list,
   within 20 um of the cells it connects to.
2. For each input that the fix uses, cut the branch of the group's tie net
   that reaches the pin (its wire and via) and connect the pin to the fix
   net. The other inputs stay tied. An input that needs a constant 1 is
   moved to the group's ``TIEHIx1``.
3. Connect the spare's output to its loads. A load pin that changes its
   driver loses its branch of the old net in the same way.
4. A spare flop keeps its clock and its leaf. Only ``QN`` is available, so
   the fix takes the inversion into account. The flop stays off the scan
   chains unless it is joined to one, which frees ``SI`` and ``SE`` and
   changes the chain file.
5. Route the changed nets again with the clock nets and the band nets held,
   check that the global route has no overflow, and check that only the
   changed nets were rerouted.
6. Sign the level off again as an ECO, with no cell added, moved or
   resized, as the Carmel-DEM specification, section 14, gives it.

The eight tiles share one layout, so a fix in the tile changes every phase
alike. The tile's abstract and timing views must keep their pins, and the
top's GDS is then merged again with the new tile.


13 Known weak points
====================

The points below are open at release 2.1 (run 22).

* Hold at FF is thin at the top, though met everywhere by sign-off. It is
  +2.9 ps in every mode, on a scan step between two store entries of the
  capture scheduler (``u_sched.g_store``). The tile has +12.9 ps. Timed
  flat, the two levels together have +3.1 ps (check-flat-timing).
* The block draws 76.87 mW at TT in the workload, 0.93 mW below the
  specification's goal of 77.8 mW. Trials of the same flow spread by about
  0.2 mW at the top and 0.2 mW a tile.
* The repair census moves by hundreds of cells with small changes to the
  top's input. Run 22 added 8,683 cells, 380 below the bound of 9,063. The
  clock tree took 685 buffers and 25 delay cells, hold repair 838 cells,
  456 of them on the top's scan hops, and setup repair 2,551 cells. Run 21
  added 9,097 cells with the clock tree's skew limit at 30 ps and missed
  the bound.
* With the top's hand-off constraints, an open timer (OpenROAD) reads the
  hold slack at SS as -0.7 ps on ``fb_data[108]`` and 0.0 ps on
  ``fb_data[111]`` (check-handoff-sdc, run 22). Sign-off reads 15 to 16 ps
  more hold at SS on the ``fb_data`` inputs and passes. The cause of the
  difference was not found.
* The top's spares take 2.13% of its standard cell area, a little over
  the 1 to 2% that the Carmel-DEM specification, section 13.2, plans.
* Ten leaf buffers of the top clock nothing but spare flops, 13 of those
  built into the tree in the channels (section 12.2).
* The tile's port budgets were derived for the planned 290 um die and are
  pessimistic for the built 274.8 um one.
* Every top view that passes an SRAM rests on its typical view (section
  2.1), and the views leave out exceptions given with ``-through`` or
  ``-to``.
* Seven mutants survive the sign-off's bench, within its bars: tile 17,
  23, 26 and 94 and top 6, 96 and 100. Beside the locked bench, directed
  benches kill tile 17 and top 6 and 100, and a sequential proof of the
  correlation bank shows tile 23, 26 and 94 and top 96 equivalent
  (``make check-survivors``, run 22).
* Five of the 20,580 compare points of the sign-off's rtl check at the top
  (``u_sched.busy_count``) rest on 20,000 random cycles and are not proved.
* No metal-only fix has been made with the spares yet, so the steps of
  section 12.4 have not been tried on a layout.

14 Release 1.2
==============

Release 1.2 (commit ``032ae2a``) changes only the top. It added three
registers to the routed top of release 1.1 by a functional ECO (Carmel-DEM
specification, section 14.7), and from release 2.0 on they are part of the
RTL. The figures of this section come from run 17, the sign-off of release
1.2, and the hand-off that ``make signoff HANDOFF_RUN=run17`` wrote in a
checkout of that commit is the one handed off. Release 1.2 is rebuilt from
its own commit, since the ECO's patches and configuration are no longer at
the head.

The register file has three more registers at the next free addresses,
given in the table below. Their fields, reset values and read timing are
in the interface document, section 5.3, and the map's other registers,
the error response of an unmapped address (now from 0x34) and the AHB
timing are unchanged.

=======  =================  ====  ============
Address  Register           Type  Reset value
=======  =================  ====  ============
0x28     ``FB_ROUND_TRIP``  RO    0xFFFF_FFF8
0x2C     ``FB_ROUND_MAX``   RW    0xFFFF_FFF8
0x30     ``FB_DROP_CAUSE``  RW1C  0x0000_0000
=======  =================  ====  ============

The pins, pin order, outline, power grid and bumps are those of release
1.1: sign-off's frozen check compares the ports, pin shapes, pin order,
outline and the layers V7 to M9 with release 1.1's routed top and finds
no change, and ``check-pins`` compares the routed pins with the committed
order. The hand-off of release 1.2 (``build/handoff_1.2`` in that checkout)
holds the tile of release 1.1 and the ECO top, with views, SDC files,
supply netlist, chain and pin files as for release 1.1. Each of the 26 top
chains now holds 241 to 245 flops, and the chain file lists the 47 new
flops in shift order.

The ECO top's worst setup at SS is +32.0 ps and its worst hold at FF +2.1
ps in every mode, its clock skew at SS 97.4 ps flat, its port register
skew 27.0 ps, and its power 76.76 mW at TT on the workload.
