========================
Carmel-DEM design review
========================

1 Method
========

The architecture plan was reviewed before any design work by reading it
against the requirements. Concrete cases were worked through it step by
step: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were reported,
and the plan was then fixed. Table 1 lists these findings.

The detailed rules that settle the plan's open points (number formats, the
randomizer's bit allocation, the crossing and reset behaviour) were reviewed
the same way before the RTL was written. Table 2 lists those cases. Every
fix is part of the Carmel-DEM specification and the Carmel-DEM interface
document.

The cases were worked at the planned depth D = 16. The design is built with
D = 24, where the same rules give a tolerated round trip of 768 cycles and a
quiet period of 784. Cycle 0 is the cycle in which a captured sample is in
the top's input register, and R is the round trip from ``sel_capture``
leaving to ``fb_valid`` arriving.

The last column names what covers each fix. Testbench runs are named by
their ``+test`` argument, the project's own checks by their make target,
and sign-off checks by their name in the sign-off report.


2 Review of the plan
====================

Table 1 gives the findings of the review of the plan.

.. list-table:: Table 1. Findings of the plan review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tag retired before its feedback can arrive. At P = 40 and R = 510,
       inside the tolerated 512, the retire timer started at the capture and
       expired at 512, but the feedback reached the feedback register at
       517 and was dropped. At P = 32 the index had already been reissued,
       and the feedback was paired with the next capture's code and
       selection.
     - serious
     - The retire timer counts from ``sel_capture`` at the port to
       ``fb_valid`` at the port, and tag bit 5 is a generation bit.
     - roundtrip_max (R = D x 32, every feedback accepted and paired right
       against the model), roundtrip_late (R = D x 32 + 1, every feedback
       dropped and counted)
   * - 2
     - Index reused before the tiles read it. At P = 32 and R = 504 with all
       tags busy, a feedback freed tag 0 at 511 and capture B took it at
       512. B overwrote queue entry 0 at 518, but the shared multiplier
       delivered ``res_valid`` at 519 or later, so every tile correlated A's
       residual with B's selection.
     - serious
     - A tag stays busy until the code store and every tile have read its
       entry. At R = D x 32 captures then space slightly over 32 cycles.
     - roundtrip_max with the queue full, checked bit for bit against the
       model, printing the capture interval reached
   * - 3
     - Feedback from before a reset matched to a tag issued after it. At
       P = 32 and R = 300, ``dac_rst_n`` was low for 4 cycles at 1000 with
       ten captures in flight. Tags restarted at 1006, and a capture taken
       at 960 returned at 1266 while its index was outstanding again. The
       generation bit is reset too and cannot tell them apart.
     - serious
     - No capture for D x 32 + 16 cycles after the release. The top's input
       registers and scheduler leave reset in the same cycle as the tiles.
     - reset_dac (``dac_rst_n`` alone in mid-traffic, feedback of pre-reset
       captures returning after it, all dropped and counted)
   * - 4
     - Stale acknowledge completes the next access after an AHB reset. A
       window read waited in the dac_clk half behind a drain. A one-cycle
       ``hresetn`` cleared the request, and the first access after it, a
       ``GAIN`` write, raised it again. The dac_clk half then finished the
       old read and acknowledged, so the write ended OKAY but was never
       performed. Read data was also held only until the acknowledge, before
       the hclk half had sampled it.
     - serious
     - The dac_clk half drops an access whose request falls before it
       acknowledges. The hclk half raises a request only while it sees the
       acknowledge low. Read data holds until the request falls.
     - reset_ahb (``hresetn`` alone during a pending window read, then a
       write in the first cycle after release, read back)
   * - 5
     - SRAM sums never initialised. The engines only add, the window is
       read-only and ``dac_rst_n`` keeps the SRAMs, so every sum was its
       power-up value plus the partial sums (X in a four-state simulation),
       and an estimate could never be restarted.
     - serious
     - A restart flag, set by ``dac_rst_n`` and by software, makes the next
       drain write instead of add. Unused words read as zero.
     - workload (every sum checked against the model from the first drain),
       regs (restart in mid-run), check-reset (four-state reset simulation)
   * - 6
     - The platform's SRAM model cannot pass March C-. Its write ORs the data
       into the word, so w0 after w1 leaves ones and the next r0 fails, and
       a drain would compute old | (old + psum).
     - serious
     - The project has its own ``fakeram7_256x32`` model, in which a write
       replaces the word. Sign-off names it as the macro's model.
     - mbist (through the TAP, with a fault planted in one SRAM's model:
       three SRAMs pass and one fails), check-mbist (a pass on all four on
       the final netlists), sign-off gatesim
   * - 7
     - No lockup latch from hclk to dac_clk. In shift mode both clocks come
       from one tester clock, and the top's dac_clk flops are delayed to
       match the tile pins and the tiles' insertion, about 120 ps after the
       hclk flops at FF. With about 50 ps of data path, an hclk flop feeding
       a dac_clk flop failed hold by about 80 ps at FF and 160 ps at SS.
     - serious
     - A lockup latch at every change of clock group in either direction,
       and at the end of every tile chain.
     - sign-off slack in mode shift at SS and FF, check-flat-timing (shift
       hold across both levels), check-scan-tile and check-scan-top (shift
       simulation through every chain of the final netlists)
   * - 8
     - Scan chains could not be balanced at the planned counts. 4,100 tile
       flops in 17 chains are 241 or 242 long, which holds the top's chains
       to 238 to 245, but 3,000 top flops give 250 in 12 chains or 231 in
       13.
     - serious
     - Both chain counts are set together once D is fixed and before the
       tile is hardened, from the measured flop counts. At D = 24 that gave
       19 tile and 26 top chains, all of 241 or 242 flops.
     - check-chains (lengths at most 256, spread at most 4, on both levels)
   * - 9
     - Reset asserted asynchronously into synchronous-reset flops. A
       synchronizer with an asynchronous clear changes its output between
       edges, so in one cycle some flops take the reset and others do not,
       for example a write enable that misses it while its address clears.
       Such flops also have no scan twin in ASAP7.
     - minor
     - The dac_clk reset synchronizer is made of plain flops, asserts and
       releases on a clock edge, needs a running clock and a pulse of at
       least three cycles, and is scanned behind the ``test_mode`` bypass.
       ``hresetn`` is a timed synchronous input.
     - reset_dac, reset_ahb, reset_tap, check-reset
   * - 10
     - Cell ceiling read as the planned size. At 54,000 cells the tile would
       not fit its outline.
     - minor
     - The ``cells`` limit is a ceiling at twice the estimate, and the
       planned sizes stay 27,000 for the tile and 15,000 for the top.
     - check-utilization-tile (54% at the floorplan), sign-off size


3 Review of the detailed rules
==============================

Table 2 gives the cases found in the review of the detailed rules.

.. list-table:: Table 2. Cases of the review of the detailed rules
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Unscrambled lone cells of unequal tree splits. A node of capacity 3
       (children of 2 and 1) steered by one random bit only for odd counts
       gives each child 1 when its count is 2, so the lone cell is selected
       every time and its mismatch is never scrambled. At count 1 it is
       selected half the time instead of a third. Every unequal node from
       63 down is biased the same way.
     - serious
     - Unequal splits use proportional rounding with six random bits, so
       each cell is selected with a probability within 1/128 of n/C per
       split. The allocation of the 116 random bits of a cycle is fixed bit
       for bit.
     - workload (every selection bit checked against the reference model),
       dem_off (popcount of each segment equals its code field, and the
       selection frequency of every cell of every tile against n/63 or
       n/15 at eleven codes, with no model)
   * - 2
     - AHB access lost after ``hresetn``. With ``hresetn`` through a two-flop
       synchronizer, the slave stayed in reset for two hclk cycles after
       the master saw the reset end. A NONSEQ write in the first cycle after
       release was not recorded, the ready output, high in reset as AHB
       requires, completed it OKAY, and the write was lost. A read there
       returned reset data.
     - serious
     - ``hresetn`` is the synchronous reset of the hclk half directly, timed
       as an hclk input, so the access of the first cycle after release is
       recorded. The acknowledge synchronizer resets to 1, so that access
       waits until the dac_clk half shows its acknowledge low.
     - reset_ahb (a write in the first hclk cycle after release, read
       back), sign-off sdc and constrained (the ``hresetn`` budget)
   * - 3
     - Capture on an invalid sample. A capture that fell due in a cycle with
       ``sample_valid`` low stored that word's code, while the plan gave no
       rule for the DAC output in an invalid cycle. The residual then paired
       a code with an output that did not show it.
     - serious
     - A capture is issued only on a valid word and otherwise waits. An
       invalid cycle repeats the last valid code with a fresh selection.
     - dem_off (gaps of invalid samples, a due capture waiting for a valid
       word)
   * - 4
     - Undefined number formats. The residual was written without formats.
       Read as an unsigned code against a signed observation, an ideal
       converter at midscale (code 8192, observation 0, gain 2.0) gives a
       residual of -16384 instead of 0, and every sum then grows with its
       cell's selection rate rather than its mismatch.
     - serious
     - Formats of code, observation, gain, residual, accumulator and SRAM
       word are fixed, with the code made signed before the product, an
       exact product, a floor shift and 16-bit saturation.
     - dem_off (zero residual at midscale for an ideal converter), workload
       (sums checked bit for bit)
   * - 5
     - dac_clk reset during an AHB read returns zero with OKAY. The dac_clk
       half had set the acknowledge and the read data of a ``GAIN`` read,
       and ``dac_rst_n`` cleared the data after the hclk half's synchronizer
       had seen the acknowledge but before it took the data. The read
       completed OKAY with 0.
     - serious
     - Acknowledge, read data and error flag of the dac_clk half are not
       reset by ``dac_rst_n``, and only a low request clears the
       acknowledge. While in reset the dac_clk half answers a new request at
       once with ERROR.
     - regs (``dac_rst_n`` during an AHB read at several phases, true value
       or ERROR), reset_dac, sign-off crossings (both levels, run 8)


4 Points left to the runs
=========================

Three points could not be shown by reading and are left to the runs. They
are listed below with the checks that settle each.

====================================================  =====================================================
Point                                                 Settled by
====================================================  =====================================================
IR drop at the real power density and SRAM hot spots  sign-off ir of tile and top, check-ir-drop
hold between tiles and top at FF                      check-flat-timing at FF, sign-off slack at FF
tile clock pin counted as a port register at the top  sign-off slack of the top, check-skew
====================================================  =====================================================

All three were run in run 8 (commit ce15712) and passed: the sign-off ir
gave 0.40% on the tile and 1.69% on the top, 2.09% together against 2.4%
(check-ir-drop); flat timing gave +9.4 ps of hold at FF in func and +5.9 ps
in shift (check-flat-timing), and the sign-off slack of both levels passed
at FF; the top's port registers, all of them top flops, spread by 16.2 ps
against 41.65 ps (sign-off clocks), and check-skew gave 42.9 ps across both
levels at SS.


5 Findings from the layout of run 8
===================================

The routed top of run 8, its picture and its records were read again at
RTL freeze. Table 3 lists what was found, with the run or test that covers
each fix. Runs 10 to 12 are recorded in ``runs/closure.rst``.

.. list-table:: Table 3. Findings from the layout of run 8
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - The M6 band over the east tiles is nearly unused. Repair prices a
       wire at 32 ohm/um and cut each 125 um crossing into 4 to 16 nets,
       whose buffers stand in the channels, so the 328 west selection
       wires ran east in the horizontal channels. No connection had more
       than a trace of its length in the band.
     - moderate
     - Repair is kept off the 328 nets, which are held to M5 and M6, and
       their receiving gates stand in the east strip at band height. Each
       connection is one wire from the tile's port buffer.
     - check-band (at least 70% of each connection's length in the band;
       run 8 fails it on all 328), runs 10 to 13
   * - 2
     - The top's flow added 18,252 cells to the 17,231 of synthesis, not
       about 15,000, and 26,242 placed cells leave the taps out. The
       largest groups were the top chains' scan hops (3,715, hold between
       clock leaves) and the west selection (2,572).
     - moderate
     - The west selection is planned (finding 1), and the top's chains are
       put in order leaf by leaf once the clock tree is built. The census
       counts the added cells by step and net group.
     - repair-census, runs 10 to 13
   * - 3
     - The west tiles' four binary selection outputs, like every
       ``sel_data`` port, were driven by a BUFx2 and took 10 to 12 buffers
       each to the east strip.
     - minor
     - ``sel_data`` carries a load budget of 27 fF with an 80 ps edge in
       the tile's constraints, so the tile drives it with a BUFx12 or
       larger.
     - sign-off slack and electrical of both levels, check-band, runs 12
       and 13
   * - 4
     - Ten mutants survive (tile 17, 23, 26, 94; top 6, 96, 100, 103, 108,
       109).
     - minor
     - None in the design. Nine break a clock enable or a reset value that
       shows only inside the design, which the sign-off lets no bench reach,
       and tile 17 changes a select bit that the simulator drops. The
       reasons are listed in the README.
     - sign-off mutants of both levels (bars met), runs 12 and 13
   * - 5
     - Hold at FF is thin, +8.4 ps at the top and +12.1 ps in the tile.
     - minor
     - Kept met through fixes 1 to 3, with shift-mode hold across the
       lockup latches checked in shift.
     - sign-off slack in every mode at FF (+8.5 ps top, +12.7 ps tile),
       check-flat-timing (+9.2 ps, passed in run 13, missed by 7.1 ps in
       run 12), runs 12 and 13

6 Review of the release 1.2 ECO plan
====================================

The plan of the release 1.2 functional ECO (Carmel-DEM specification,
section 13), the new registers of the Carmel-DEM interface document
(sections 4.2, 5.1, 5.3 and 8), the ECO's sign-off configuration and the
RTL patch were read against the requirements and the released top of
run 15. Cases were worked on the routed top of release 1.1, on the cone
report of the ECO build of the patched copy, and in a simulation of the
patched scheduler and register monitor. The RTL patch met every register
case of section 5.3 that was simulated: R = -7, R = D x 32, one cycle
later, each cause, and a drop and a clear at one edge. Table 4 lists the
faults and gaps found. Its last column gives the check, run or test that
covers each after the ECO's trials of run 16, and what stays open.

.. list-table:: Table 4. Findings of the ECO plan review, with the run or test that covers each
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bound on ``cells_added`` is stated two ways. Section 13.3 takes
       twice the cell difference of the ECO's synthesis. The frozen script
       gives 17,816 cells for release 1.1 and 17,779 for the patched copy,
       because unchanged logic is restructured too, so that bound is
       negative. The ECO's configuration sets 1,454, twice the 727 cells
       of the changed cones (47 flops, 3 clock gates and 677 gates). The
       fill and decap taken out in step 1 come back in step 7 as new
       instances. The release top holds 55,951 of them, hundreds in any
       window around the register file, and the plan does not say whether
       ``cells_added`` counts them. The cones are also about 90 um2 of the
       155 um2 left under the 4,410 um2 cell area goal.
     - moderate
     - State the bound of the configuration in section 13.3, derived from
       the cones. Confirm on the first frozen check whether fill is
       counted, and put back only the fill that the legal layout needs if
       it is.
     - sign-off frozen and goals: fill is not counted (trial 1 added 821
       cells, all the ECO's own), bound stated in the specification,
       section 13.3
   * - 2
     - The gated clock nets get no tree. Section 13.2 adds no clock buffer,
       so each ``ICGx1`` drives its flops directly: 22 on the round trip
       gate, 15 on the capture gate and 8 on the cause gate. At TT the
       cell's output slew is about 95 ps into the 22 clock pins alone
       (10.5 fF) and about 65 ps into 15, before any wire, against the
       60 ps clock slew limit. Each store gate of release 1.1 drives a
       ``BUFx12f`` and a subtree. The gate delay also puts the gated flops
       behind the leaf with nothing to balance it.
     - serious
     - Give each gate its own buffer or small tree and list the new clock
       cells under ``except`` with their reason, or split the flops over
       more gates. State the sinks, drive and target arrival of each gated
       net in section 13.2.
     - sign-off clocks (clock slew) and check-skew: each gate is an ICGx4
       driving its registers, trial 4 passed both (97.4 ps of skew, limit
       100)
   * - 3
     - The leaf attachment moves release sinks where hold is thin. Each
       leaf near the register file carries 19 to 24 sinks on a ``BUFx8``
       (``clknet_leaf_135_dac_clk`` clocks 6 register file and 14 scheduler
       flops, ``acc_rdata[0]`` among them). A new clock pin and its wire
       delay every sink of the leaf, at a top whose worst hold at FF is
       +1.8 ps on a scan step of the scheduler's store and whose port
       budgets count from the mean arrival of the port registers, which
       lie within 27.3 ps of it against a limit of 41.65 ps. The plan
       limits neither the added load nor the shift of release sinks, and
       its repair cannot resize them.
     - serious
     - Choose leaves with no port register and no scan step of the store,
       put at most one new clock pin on a leaf, and report the arrival
       shift of every release sink on a touched leaf before routing.
     - sign-off slack and clocks, check-skew: leaves free of port and
       store registers and with 10 ps of hold, one new pin a leaf; hold
       at FF +2.1 ps in trial 4 against +1.8 ps. The arrival shift of
       release sinks is not reported
   * - 4
     - Repair is incomplete. Step 6 repairs setup and hold in the func and
       shift constraints only, while sign-off also times capture and bist,
       whose case analysis differs (``test_mode`` at 1, the BIST select
       held). It states no hold margin and no slew repair. The release's
       ECO stage keeps 3 ps of hold on extracted wires, 4 ps more on the
       sample and feedback inputs, and buffers nets over 80% of the slew
       limit, because sign-off read slews 12% higher and a reference
       register 4 ps later (trial m failed hold by 0.4 ps on
       ``sample_data[95]``).
     - moderate
     - Repair in all four mode constraints, or in the layout SDC that
       leaves ``scan_en`` and ``test_mode`` free, with the release's ECO
       margins and slew and load repair on extracted wires.
     - sign-off slack in all four modes at SS, TT and FF, and electrical
       (trials 3 and 4): two rounds in the flow's constraints, one in
       shift, the release's margins
   * - 5
     - The new cones load the feedback decision nets. They are copied back
       to the nearest shared register, so the cause and round trip logic
       hangs on ``fb_tag_q[5:0]``, ``fb_valid_q``, ``fb_gap_q[5]``,
       ``outstanding_q``, ``gen_q`` and all 240 ``timer_q`` flops.
       ``fb_tag_q`` is already SLVT ``SDFHx1`` to ``SDFHx4`` with 4 to 11
       loads, sized by the release's repair for the 455 ps feedback budget
       into the accept logic and the ``code_word`` multiplexer. With the
       release's cells held at their sizes, the added load slows acceptance
       and only buffers can restore it.
     - moderate
     - Tap each shared net of the feedback path through one new buffer at
       its driver, or allow resizing (``cells_resized`` has no goal) and say
       so. Compare the slack of the ``fb_*`` paths with run 15.
     - sign-off slack: the fb_* budgets keep their slack (setup at TT
       +176 ps against +179 ps in run 15); no tap buffer was needed
   * - 6
     - The plan does not say where the 47 scan enable pins and the 3 gate
       test enables connect. The cones read the ``scan_en`` port net, but
       in the routed top ``scan_en`` is a repaired tree of about 6,300
       loads whose leaves sat at the 250 ps slew limit (trial p read
       252 ps, and resizing one leaf's driver in trial q put 22 pins at
       284 ps).
     - moderate
     - Feed the new enable pins from one or two new buffers on a
       ``scan_en`` net with measured slew headroom, never from the port net
       or a full leaf.
     - sign-off electrical and check-scan-top: one new BUFx12f on the
       scan enable leaf with the fewest pins among the five nearest
   * - 7
     - The chain description is not kept up. ``SDFHx1`` has only ``QN``,
       so each inserted flop inverts every later cell of its chain, and
       the hand-off chain file lists the cells in shift order with their
       inversions. The plan does not say that this file is written again
       from the ECO layout. The top's chains now hold 241 (9 chains), 242
       (16) and 243 (1) flops against tile chains of 241 and 242, so two
       more on the longest chain give 245, which is exactly the bound of
       4. A third flop there, or a scan flop added by repair, breaks it.
     - moderate
     - Write the chain file from the ECO layout. Put the new flops on the
       shortest chains first and keep every chain at 245 flops or fewer.
     - check-chains and check-scan-top: the chain file is written from
       the ECO, chains of 241 to 245 flops
   * - 8
     - The frozen layers are incomplete and misdescribed. Section 13.3
       names no layers. The ECO's configuration freezes M8, M9 and V8, and
       its comment puts the band wires on M8 and M9 and the power grid on
       M5 to M7. The band is on M6 (integration notes, section 9), M8 and
       M9 carry only the power grid, and V7, which holds only the grid's
       vias, is left out. The router also reroutes neighbours and clock
       trunks in incremental detailed routing, whatever their wire type,
       and ``clock_tree`` keeps cells, places and sinks but not wires. The
       dac_clk trunks and the 328 west selection nets in the M6 band can
       then move unseen.
     - moderate
     - Freeze ``V7``, ``M8``, ``V8`` and ``M9``, correct the comment, and
       state the frozen layers in section 13.3. Hold the clock nets and the
       band nets as special wires while the touched nets are routed, and
       compare ``nets_rerouted`` with the list of touched nets.
     - sign-off frozen: V7, M8, V8 and M9 are frozen and the comment
       corrected. Clock and band nets are not held as special wires, and
       nets_rerouted is not compared with the touched nets; check-band
       and check-skew pass
   * - 9
     - The ``except`` list does not cover the swept gates. It names
       ``u_regs.acc_rdata*`` and ``u_regs.acc_err*``, which match the 33
       registers that stay. The read multiplexer to be swept is made of
       flattened gates and repair buffers. ``acc_rdata[0]``, for one, is
       driven by ``_20228_`` (``AO32x1``) from ``_20218_``,
       ``rebuffer35636`` and ``load_slew34449``. The placement check then
       fails on every swept cell, while the 33 excepted registers could
       move unseen. New clock, hold and scan enable buffers (findings 2, 4
       and 6) have no entry where ``clock_tree`` would see them.
     - moderate
     - Write the names under ``except`` from the sweep itself and from the
       new clock cells, drop the register patterns, and give the reason of
       each group.
     - sign-off frozen: the 322 swept cells are named from the sweep, the
       register patterns dropped
   * - 10
     - No site count or congestion check is planned. The cones and their
       repair go into the rows around the register file and the scheduler.
       That is the release's most congested area, where trial c overflowed
       global routing at 148% near the store. Taking out decap there also
       raises the local drop, with the top at 1.67% of its 1.9% share.
     - moderate
     - Count the free sites in the window before placing, check global
       routing overflow before detailed routing, and put decap back where
       room remains.
     - sign-off drc and ir on the ECO top: no site count was made, and
       the ECO's global route congestion report was not read; every cell
       was placed within 6.4 um of its start
   * - 11
     - Equivalence may stay undecided. The ECO netlist keeps the release's
       cones for every unchanged register, while the reference is the new
       synthesis, which restructured unchanged logic (37 fewer cells). In
       ``equiv`` an undecided point fails, and the five compare points of
       ``u_sched.busy_count`` were already undecided in the release's
       ``rtl`` check, in a module that the patch changes.
     - moderate
     - State the fallback before the run: a proof of the unchanged
       registers against the release's netlist, recorded beside the
       sign-off, if ``equiv`` leaves them undecided.
     - sign-off equiv passed on the ECO top (trial 1), so the fallback
       was not needed
   * - 12
     - A late feedback is not always dropped. Section 5.3 says that it sets
       ``STALE`` or ``GENERATION``. In simulation at D = 24 and P = 40,
       with no residual returned so that answered tags stayed busy, the
       feedback of the first capture of index 7 was sent 50 cycles
       after that index's third capture, with a true R of 1,619. Its
       generation matched again, so it was accepted, counted in
       ``FB_ACCEPTED`` with R shown as 42, and set no flag. Section 8
       still lists R = D x 32 + 1 without its flag.
     - minor
     - State in section 5.3 that a feedback later than D x 32 is accepted,
       with the R of the newest capture, when its index was captured an
       even number of times since. Add ``STALE`` to the row of section 8.
     - interface, sections 4.2, 5.3 and 8 corrected; ECO bench fb_observe
       (a late feedback after two recaptures, R of the newest capture)
   * - 13
     - The ECO has no model or bench patch, and the release's bench fails
       on the patched RTL. Its regs test reads 0x0028 as unmapped and
       reports "access to unmapped 0x0028 answered OKAY". No case of section
       5.3 is tested: R = -7 (0xFFFF_FFF9), R = 768 (0x0000_0300), R = 769,
       each cause, a drop and a clear at one edge, an accept and a
       ``FB_ROUND_MAX`` write at one edge. In simulation an unsigned compare
       in ``FB_ROUND_MAX`` passed every case except a negative R followed
       by a positive one with no write between. A clear that ignored the
       drop at its edge was caught only by the same-edge case.
     - serious
     - Patch the model and the bench: 0x0034 as the unmapped address in
       regs, flags per feedback kind in fb_errors, register reads in
       roundtrip_max and roundtrip_late, and a test that sweeps the write's
       dac_clk edge over the drop's and the accept's. The patch is written
       by someone other than the RTL's author.
     - ECO bench patch: regs, fb_errors, roundtrip_max, roundtrip_late
       and fb_observe with its same-edge sweeps, each seen to fail on a
       broken copy of the RTL
   * - 14
     - The read timing and the reset tests are not stated fully enough to
       verify. A read samples the register at the edge that ends the cycle
       in which the crossing launches it, a varying number of dac_clk
       cycles after the address phase. Drops closer than 32 cycles can
       change bits 11:8 of ``FB_DROP_CAUSE`` in every cycle, so "before or
       after it" does not bound a read that meets several changes. No test
       yet reads the new registers in the first access after each reset.
     - minor
     - State that a read returns the value held after one dac_clk edge
       between the address phase and the completion, and let the bench
       accept any value the model held in that window. Read all three
       registers in the first access after each reset, with feedback of
       pre-reset captures arriving after a dac_clk reset.
     - interface, section 5.3 states the read window; ECO bench regs and
       reset runs read the registers in the first access after each reset
   * - 15
     - Section 13.3 names only the sign-off of the ECO top. It does not say
       that the build runs the own checks on it (scan shift, chains, the
       four-state reset, BIST on the final netlist, flat timing with the
       tile, skew, SLVT, IR drop, band, pins, census and stand-alone
       constraints). Nor does it say that power and area are reported
       beside release 1.1's, or that the 1.2 hand-off is written from the
       ECO top. Pending rows are keyed by configuration name, so those of
       ``dem_top`` do not cover the ECO's configuration.
     - moderate
     - List these in section 13.3, with the pending rows that the ECO's
       configuration carries over.
     - specification, section 13.3; the ECO's sign-off and own checks run
       in make signoff


7 Review of the release 2.0 spare cells and ECO method
======================================================

The spare cells of release 2.0 and the ECO method for later changes were
reviewed apart from the plan. The reviewer had no part in the plan and was
given the statement of work, the sections of the Carmel-DEM specification
on spare cells and the ECO method (sections 13 and 14), and the RTL fold
of release 1.2's registers (commit ``2888a75``). The cases were worked on
the built layouts of both levels and on the flow's spare, clock tree and
ECO scripts, in read-only timing sessions, with trial edits timed on
placement estimates and written nowhere. Rows P1 to P5 of Table 5 were
found while the plan was made and tried, before the review, and rows R1 to
R9 are the review's findings. Run 18 is the set of trials of release 2.0.

The review found no fault in the reach of the built layouts (10.84 um at
worst in the tile, 19.23 um at the top), the clock arrivals of the spare
flops against each level's range, the scan chains, the names, masters and
ties of the spares, their area, or the RTL fold. It made no ECO run, timed
no edit on extracted wires, ran no hold check at the top's ports with a
spare driving ``sel_*``, and estimated the IR drop of the tile's spare
flops (about 0.404% against 0.5%) without an IR run. The fold was read
against the specification and the interface document, with no gate-level
or formal check.

P1 to P5, R5 and R6 are fixed in the flow, CI or the specification. They
and R9 are covered by a check, CI, run 18 or the sign-off of release 2.0.
R8 needs no test. R1 to R4 and R7 change the ECO method only and stay open
until an ECO run applies it.

.. list-table:: Table 5. Findings of the spare cell and ECO method review, with the run or test that covers each
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Channel cells out of reach. Release 1.2's top had 2,093 cells in the
       five horizontal channels, spread over the whole array width
       (x = 30 to 270 um). A buffer under the middle of a west tile is
       about 85 um from the west strip, so groups in the strips alone
       leave it far beyond the 20 um reach.
     - serious
     - Seven groups along each channel, 34.1 um apart.
     - check-spares-top (reach at most 20 um), run 18
   * - P2
     - East strip spare flops on leaves of their own. With every spare flop
       on the dac_clk root net, the tree builder gave the east strip's
       spares leaves of their own, because the output registers ask
       15 ps of late latency and the spares did not. R5 measured them
       6.7 to 16.6 ps ahead of ``u_out_regs``.
     - minor
     - A spare flop with a dac_clk register within 20 um leaves the tree
       build and joins that register's leaf once the tree stands, so it
       arrives with it. Only the channels' spare flops, with no register
       near, are built into the tree.
     - run 18 (trials 2 and 3), check-skew of release 2.0
   * - P3
     - Spare clock power against the power goal. The goal of 77.8 mW
       leaves 0.80 mW for the spread of the trials and 0.03 mW for each
       tile. In run 18's first trial, with every spare flop on the root
       net, each tile drew 4.811 mW against 4.597 mW, 0.21 mW more, with
       14 more clock buffers. The top took 116 more clock buffers in the
       channels and the east strip.
     - moderate
     - The spare flops on their neighbours' leaves (P2), the tile's tree
       from four buffer sizes (tile 4.619 mW, clock tree 1.06 mW against
       1.15 to 1.23), and BUFx6f leaves at the top, a BUFx12f where an SRAM
       pin loads a leaf (top without tiles 39.995 mW against 40.862 in
       trial 5). Found because the tree builder gave 349 of the top's 560
       tree cells a BUFx12f.
     - sign-off power goal of release 2.0
   * - P4
     - Tied spare flops fail the layout check. The flow's layout check
       fails on unconstrained endpoints and on flops left out of the
       chains, and by plan the tied spare flops are both.
     - moderate
     - The check reads the spare list and exempts exactly the listed
       spares by name, with the reason printed beside the count, and still
       fails on any other pin or flop. The timer reported no unconstrained
       spare pin, since the inputs are constant, so the exemption counts
       0 pins and 32 unchained flops in the tile and 56 at the top.
     - CI step spare-list-bad-input (a list without ``spare_g00_sdfh`` is
       refused by name)
   * - P5
     - CI's ECO step fails on folded sources. The function-eco step of CI
       patched a copy of the sources with release 1.2's RTL patch, which
       fails on sources that already hold the change.
     - moderate
     - The fold commit ``2888a75`` removed the step from CI and from
       ``make signoff``, together with ``eco/`` and the ECO top's
       configuration. The ECO build's ``eco-src`` now refuses an empty
       ``eco/``.
     - CI on ``2888a75`` (10 steps passed)
   * - R1
     - A tile fix can be routed on M6 in the band. The routed tile holds
       its M6 obstruction over the band (y = 19.456 to 38.848 um), but
       its final DEF is written without it. The ECO method reroutes in a
       scratch session read from that DEF, holding only the clock nets and
       the top's 328 band nets, none of which are in the tile. A fix wire
       at group g15 (78.2, 22.1 um) or g25 (78.2, 36.2 um) could then run
       on M6 inside the band.
     - serious
     - In the ECO method, the scratch session re-creates the tile's M6
       band obstruction before routing, and the ECO run scans the tile for
       M6 wires in the band.
     - open until the first metal-only ECO run of the tile
   * - R2
     - Freeing a tie input strands others. The tie nets are routed as
       trunks from pin to pin, and 702 of the 800 tie pin vias of the tile
       and 1,270 of the 1,400 of the top lie mid-trunk. In
       ``spare_g15_tie_1`` the tie cell reaches its other 14 loads only
       through the via of ``spare_g15_sdfh/SE``, the pin that a fix flop
       frees to join a chain, so cutting that branch leaves ``D``, ``SI``
       and 12 gate inputs floating. The database also refuses to
       disconnect a pin of a ``dont_touch`` spare, which the method did
       not handle.
     - moderate
     - In the method, only the freed pin's via (its pin access) is
       removed and the tie trunk is kept. Every remaining tie pin is
       checked to still reach its tie cell. ``dont_touch`` is cleared on
       the cell and the tie net for the edit and set again after it.
     - open until the first metal-only ECO run
   * - R3
     - The zero-overflow rule fails on the start database. The tile's
       final global route leaves 8 gcell edges over capacity (M2 to M4, in
       the band beside g13 and g23) and the top's leaves 2. An ECO's
       incremental report carries them, so every ECO run would stop,
       whatever its fix.
     - moderate
     - In the method, an ECO adds no overflowing edge against the start
       database's report, and leaves none on a gcell of a touched net.
     - open until the first ECO run
   * - R4
     - The timing cost of a spare is not budgeted. The tile's worst D pin
       has +26.7 ps at SS. Spares of group g33, 3 um from it, cost
       24.6 ps (``INVx2``), 34.0 ps (``XOR2x2``) and 36.0 ps (``AO22x1``
       as a 2:1 select), and an ``INVx2`` 11.3 um away in the densest
       window cost 37.3 ps. 49 tile endpoints have less than 36 ps at SS,
       so a select fix on any of them fails setup, and a metal-only ECO
       cannot size.
     - moderate
     - The specification gives the cost of each type at SS as measured
       here (``INVx2`` about 25 to 37 ps, ``XOR2x2`` 34 ps, ``AO22x1`` as
       a select 36 ps, on placement estimates). A fix on an endpoint with
       less slack than that goes to a functional ECO.
     - open until an ECO run
   * - R5
     - East strip spare flops on leaves of their own. Groups e00 to e07
       hung on five leaves that clocked spares only. At SS they arrived
       at 435.7 to 445.6 ps, within 41.65 ps of the port registers' mean
       but 6.7 to 16.6 ps ahead of ``u_out_regs``, without the 15 ps late
       offset. No failure was shown, since the worst ``sel_*`` hold at FF
       is +26.1 ps.
     - minor
     - As P2.
     - run 18 (trial 2)
   * - R6
     - Spare clock power is missing from the power goal. At TT, 18 top
       leaf buffers that clock only 28 spare flops drew 118 uW, the 56 top
       spare flops 84 uW, and the 32 spare flops of each tile 48 uW
       against the planned 30. About 0.34 mW was unbudgeted, 43% of the
       0.80 mW spread. The planned block sum of 8 x 0.03 + 0.06 mW is
       0.30 mW, not the 0.32 mW stated.
     - minor
     - The nearest-register clock cut the tiles' part (P3), and the sum is
       corrected to 0.30 mW. The goal stays at 77.8 mW as the
       configuration sets it, and sign-off judges it.
     - sign-off power goal of release 2.0
   * - R7
     - The spare section and the ECO method disagree on ``dont_touch``.
       The ECO method's repair rounds take every spare as ``dont_touch``,
       while the spare section and the flow leave the 88 spare flops (32
       in the tile, 56 at the top) without it, so a functional ECO's
       repair could size them.
     - minor
     - The ECO method states that the spare flops are not ``dont_touch``
       in the flow, and that an ECO session sets it on them before any
       repair, when the tree exists.
     - open until an ECO run
   * - R8
     - The tie fanout limit has no source. The spare section cited a
       fanout limit of 40, but the kit's Liberty gives ``TIELOx1`` no
       ``max_fanout`` or ``max_capacitance``, the library sets no default
       fanout, and the locked limits hold none.
     - minor
     - The claim is dropped. 12 and 15 loads of a constant carry no
       electrical risk.
     - no test needed
   * - R9
     - ``make check-spares`` seemed to run only in CI, on the tile's global
       placement, so the top and both final layouts were never checked,
       although the top's worst reach (19.23 um) is close to the limit.
     - minor
     - None. The review read an earlier tree. ``check-spares-tile`` and
       ``check-spares-top`` run among the own checks of ``make signoff``
       on both final layouts.
     - ``make signoff`` of release 2.0
