=======================================
Runs 10 to 12: closure at RTL freeze
=======================================

The RTL is frozen at commit ``7907593``, and both outlines are fixed
figures of the floorplan settings. Run 10 tried the top's closure changes
on trial layouts. Run 11 rebuilt both levels from a clean checkout with
``make signoff`` and failed at each level, and run 12 did the same after
the fixes and ended in SIGNOFF PASS at both.

Run 10: trials of the top
=========================

The trials rebuilt the top to routing as variants of the flow
(``FLOW_VARIANT`` x1 to x4) from the working tree, while the commits
between ``4868b64`` and ``b3edeb8`` took shape. x1 and x2 ran on the
tile's views of run 8, x3 and x4 on the tile rebuilt with its new
``sel_data`` budget. x4 repeated x3 at six threads in place of eight and wrote
the same routed DEF, byte for byte.
Their figures are the flow's own, and none of them was signed off.

West selection in the M6 band
-----------------------------

In run 8 each west tile drove its 82 selection bits through a BUFx2 at the
port, and repair cut the 125 um crossing into 4 to 16 nets. Repair prices
a signal wire at the platform's mean of 32 ohm/um, against 11.9 on M6, so
it buffered the crossing many times over. Its buffers could stand only in
the horizontal channels, and the routes followed them there. The band
check (``tests/check_band.py``) found no connection with more than a trace
of its length in the band.

Three changes were tried in turn.

1. Repair kept off the 328 nets, the tile's buffers unchanged (x2). Every
   connection became one net, but 44 of them crossed on M6 in the
   horizontal channel below their row.
2. The same with the nets held to M5 and M6 by the router's layer range
   (x1). 17 connections still crossed in the channel. Their receiving
   gates stood at the foot of the row, next to the row's lower output
   pins, so the straight way east was the channel's M6.
3. The receiving gates placed in the east strip at band height, and the
   tile's ``sel_data`` given a load budget of 27 fF with an 80 ps edge
   (x3). The tile then drives each port with a BUFx12 to BUFx24, and every
   connection crosses wholly in the band.

.. table:: Table 1. West selection connections, band check

   =======  =====  ===========  ======  ======  ========================
   Layout   Nets   Least share  Median  Failed  Setup / hold FF (flow)
   =======  =====  ===========  ======  ======  ========================
   run 8    4-16   0.0%         0.0%    328     +44.5 / +9.4 ps
   x2       1      0.0%         79.2%   44      +24.7 / +8.6 ps
   x1       1      0.0%         79.6%   17      +11.5 / +8.1 ps
   x3       1      74.3%        88.5%   0       +44.7 / +9.6 ps
   =======  =====  ===========  ======  ======  ========================

The check asks at least 70% of each connection's routed length on M6 inside
the band over its row's east tile. Run 8's routed top fails it on all 328
connections. A copy of run 12's routed top with its M6 wires moved to M4
fails it on all 328 as well, with the commands of the band case of
``make own-checks-negative`` run by hand; the whole negative target was
not run in this session.

Repair buffers by cause
-----------------------

The census of run 8 (``runs/top_layout.rst``) put the top chains' scan
hops first, 3,503 hold buffers on 2,491 of the 3,741 hops between two
leaves of the dac_clk tree. The chains were stitched in serpentine order
before the tree existed. Since x3, each run of a top chain between lockup
latches is put in order leaf by leaf right after the tree is built, with
its flops and ends kept. Hops between leaves fell from 3,884 to 2,265.

.. table:: Table 2. Added cells of the top by net group

   =========================  ======  ======  =====================
   Group                      Run 8   x3      Change
   =========================  ======  ======  =====================
   selection, west tiles      2,572   0       planned crossing
   selection, east tiles      762     46      stronger tile drivers
   scan hops, top chains      3,715   2,750   leaf order
   scan hops, tiles           1,372   1,307
   capture and tag broadcast  1,547   1,566
   residual fan-out           1,376   1,504
   test controls              781     886
   clock tree                 511     541
   AHB, TAP and SRAM          1,537   1,458
   data ports                 1,717   2,554
   other                      2,362   2,469
   total                      18,252  15,081
   =========================  ======  ======  =====================

x3 has no ECO stage, and run 8's figures include its ECO's 151 cells.
The data ports' group grew by 837 cells, almost all hold buffers in front
of the input registers of ``sample_*`` and ``fb_*``, whose minimum input
delay is 0. Its cause was not traced in this run.

Run 11: first clean sign-off
============================

``make signoff`` was started from a clean clone at commit ``3c5f972``.
While it built, a sign-off of slack, electrical, clocks and IR on the same
layout built in the working tree found two misses, and the run was
stopped before its sign-offs.

* The port ``fb_valid`` met its logic with no buffer between (electrical,
  port buffers). Timing-driven placement had taken its port buffer away.
  The top's database now holds the router's setting that keeps every
  port's buffer (commit ``d9b83c1``).
* Hold in shift mode at SS missed by 2.1 ps, from ``u_xing.ack_q`` to the
  first stage of ``u_ahb``'s acknowledge synchronizer, a path that only
  the shift mode times, because dac_clk and hclk come from one tester clock
  there. ``make handoff`` now runs the ECO a second time on the shift
  mode's constraints (commit ``a84d756``).

The run was started again from a clean clone at commit ``2f1e9a4``. Its
build took 12.6 minutes. Both sign-offs ended in SIGNOFF FAIL, in ways that
the quick checks had not covered.

.. code-block:: text

   dem_tile  FAIL  ir   fail drop/VDD: 0.593 % (at most 0.5), 4.15 mV at
                        rebuffer499 (112.212, 29.43)
             SIGNOFF FAIL dem_tile: 25 passed; failed: ir
   dem_top   FAIL  equiv  fail macros: 1 of 796 macro inputs differ from
                          the synthesised netlist: u_sram_1.u_ram/clk
             FAIL  gatesim  MISMATCH ... SRAM 1 ... (reset_ahb, reset_tap,
                            mbist, dem_off)
             FAIL  rtl      fail macros: u_sram_1.u_ram/clk
             PASS  ir       slack, electrical, clocks and the others passed

* The tile's hot spot lay at its east edge inside the band, where the
  ``sel_data`` port buffers, now sized for 27 fF, draw their current over
  M5 alone. The tile's M5 straps were widened from 0.12 um to 0.312 um at
  the same 1.8 um pitch (commit ``053f45f``; the grid step refuses
  0.24 um).
* The post-tree script joined ``u_sram_1``'s clock pin to
  ``clknet_leaf_2__07293_``, a leaf behind a clock gate, because its search
  traced a leaf's root through clock gates. In run 8 all four SRAMs had
  happened to land on ungated leaves. The script now takes only leaves that
  the dac_clk port reaches through buffers and inverters (commit
  ``d8c0d9e``), and a trial to the clock tree put all four SRAMs on
  ungated leaves.

The top's sign-off was stopped after its IR check, once the cause was
known. The clean clone of this run lay where the locked limits could not be
found beside it, so its lock check did not apply. Run 12 was built in a
clone beside the project, where they are found.

Run 12: clean sign-off
======================

``make signoff HANDOFF_RUN=run12`` ran from a clean clone of commit
``d8c0d9e`` with an empty build folder, beside the project so that the
lock check could compare the limits, at four threads for the layout and
eight jobs for each sign-off. It ended in SIGNOFF PASS on both levels and
then ran the own checks. The wall time of each step is given below.

.. table:: Table 3. Steps of run 12

   ===============================================  ============  ========
   Step                                             Start (UTC)   Minutes
   ===============================================  ============  ========
   both levels to GDS, two ECOs on the top, views,  17:15:45      16.4
   hand-off files
   sign-off of dem_tile                             17:32:11      23.9
   sign-off of dem_top                              17:56:07      56.8
   own checks                                       18:52:55      8.7
   ===============================================  ============  ========

The layout stages themselves took seconds to a minute each (the tile's
clock tree stage 24 s, the top's 47 s); most of the build is synthesis,
the GDS merges, the ECOs and the timing views.

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

   dem_tile  PASS  lock   2 of 2 items passed
             PASS  ir     drop/VDD 0.27514 % (at most 0.5), 1.93 mV at
                          rebuffer480 (112.536, 24.03)
             PASS  goals  die_area_um2 6657.6 (at most 6660)
   dem_top   PASS  slack  setup/func/SS 0.046646 ns, fb_data[55] to
                          u_in_regs.fb_data_q[55]; hold/func/FF and
                          hold/shift/FF 0.009406 ns, ahb_haddr[7] to
                          u_ahb.xaddr_q[7]
             PASS  ir     drop/VDD 1.6689 % (at most 1.9), 11.7 mV at
                          u_sram_2.u_ram
             PASS  equiv  6 of 6 items passed
             PASS  goals  5 of 5 items passed

.. table:: Table 4. Sign-off figures, run 9 against run 12

   =============================  ================  ================
   Figure                         Run 9             Run 12
   =============================  ================  ================
   tile setup at SS               +33.1 ps          +30.5 ps
   tile hold, worst corner        +12.1 ps          +12.7 ps
   tile static drop, VDD          0.40%             0.28%
   tile power, workload, TT       4.36 mW           4.60 mW
   tile cell area                 3,723.8 um2       3,767.6 um2
   top setup at SS                +52.5 ps          +46.6 ps
   top hold, every mode           +8.4 ps           +9.4 ps
   top static drop, VDD           1.69%             1.67%
   top power, workload, TT        76.57 mW          77.45 mW
   top cell area                  4,935.3 um2       4,624.9 um2
   top wire length                391,294 um        368,140 um
   port register skew, dac_clk    16.9 ps           12.0 ps
   clock slew, top                44.6 ps           40.7 ps
   =============================  ================  ================

The tile's drop fell below run 9's with the wider M5 straps, although its
power rose by 0.24 mW with the ``sel_data`` loads of 27 fF. The top lost
6 ps of setup, which is still met with margin.

.. table:: Table 5. Added cells of the top by net group, run 8 against run 12

   =========================  ======  ======
   Group                      Run 8   Run 12
   =========================  ======  ======
   selection, west tiles      2,572   27
   selection, east tiles      762     392
   scan hops, top chains      3,715   2,056
   scan hops, tiles           1,372   1,222
   capture and tag broadcast  1,547   1,582
   residual fan-out           1,376   1,310
   test controls              781     771
   clock tree                 511     553
   AHB, TAP and SRAM          1,537   1,412
   data ports                 1,717   1,962
   other                      2,362   2,551
   total                      18,252  13,838
   =========================  ======  ======

Synthesis wrote 17,804 cells for the top in run 12 against 17,231 in run
8, on the tile's new timing view. The flow removed 288 of them and added
13,838, which gives the 31,354 logic cells of the routed top. The 25 hold
buffers of the west selection stand at the receivers, after the shift
mode's ECO. Every one of the 328 connections holds at least 81.5% of its
length in the band (median 88.8%).

The layout pictures of both levels are ``pictures/dem_top.png`` and
``pictures/dem_tile.png``, drawn from run 12 with ``make runs-pictures``.

.. image:: pictures/dem_top.png
   :width: 500

Release run
-----------

After run 12, ``signoff run --release`` ran once on each level in the
same clone, the tile first, with the figures of ``runs/signoff.csv`` that
run 12 had just recorded.

.. code-block:: text

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   PASS  record  18 of 18 items passed
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS  record  19 of 19 items passed

Both release runs ended in SIGNOFF PASS, with nothing open: the record
check found every main figure within 2% of run 12's, and the tile's run
took 27 minutes, the top's 63. The flat timing miss of the own checks is
outside the sign-off and stays open.

Own checks
----------

Every own check passed but one, so ``make signoff`` itself ended with
exit status 2. Table 6 lists them.

.. table:: Table 6. Own checks, run 12

   ======================  ======  ===============================================
   Check                   Result  Figure
   ======================  ======  ===============================================
   check-scan-tile         pass    every tile chain shifts on the routed netlist
   check-scan-top          pass    every chain of the top, tiles included
   check-reset             pass    four-state reset simulation
   check-flat-timing       FAIL    hold at FF -7.1 ps on 5 ends, every mode;
                                   setup at SS +25.0 ps
   check-skew              pass    29.4 ps (dac_clk, both levels flat)
   check-utilization-tile  pass    53.7% at the floorplan
   check-utilization-top   pass    79.4% final, macros included
   check-slvt              pass    7.3% of 222,530 cells
   check-chains            pass    241 to 242 (tile), 240 to 243 (top)
   check-ir-drop           pass    1.94% together, 2.43% at 1.25 times the power
   check-latency           pass    8 cycles, spread 0
   check-mbist             pass    BIST through the TAP on the final netlist
   check-band              pass    81.5% least share in the band
   ======================  ======  ===============================================

The five hold misses of the flat timing all end at scan output ports of the
top's own chains, for example ``u_xing.err_q`` through
``scan_out_buffer_168`` to ``scan_out[168]``, which arrives at 273.2 ps at
FF. The constraints take the port's outside register at the mean clock
arrival of the port registers. Flat, that mean falls among the tiles'
registers (u_tile_1's ``cap_tag_out[2]`` at 279.9 ps), which outnumber the
top's and are clocked later than the top's own chain ends (228.1 ps). The
sign-off times the tiles through their views and finds the same port with
+39.0 ps of hold. The miss stays listed. Commit ``de68ed7`` asks 30 ps more hold on ``scan_out[152]`` to
``scan_out[177]`` in the top's layout constraints only, so that repair
delays those ports, and leaves the sign-off modes as they are. A trial
build of its scripts in the working tree (``make handoff
HANDOFF_RUN=trial13``, whose tile came out byte for byte as run 12's)
passed the flat timing check with +9.2 ps of hold at FF and +25.0 ps of
setup at SS in every mode. The trial was not signed off, and no clean run
of that commit was made in this session, because it would not have ended
before the session's landing.

The pin order in ``doc/pins`` was written from run 12 after the run, and
``check-pins`` passed on it there, but the comparison is not yet one of
the own checks.

Run 13, the clean ``make signoff`` of commit ``644c748``, which holds
``de68ed7``, passed every own check, the flat timing (+9.2 ps of hold at
FF) and ``check-pins`` among them. It is recorded with release 1.0 in
``release_1_0.rst``.
