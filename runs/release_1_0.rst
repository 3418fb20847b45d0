===================================
Run 13: release 1.0, clean sign-off
===================================

Run 13 is the sign-off of release 1.0. ``make signoff HANDOFF_RUN=run13``
ran from a clean clone of commit ``644c748`` with an empty build folder,
beside the project so that the lock check could compare the limits, at
four threads for the layout and eight jobs for each sign-off. It rebuilt
both levels from their sources to GDS, wrote the hand-off of both levels,
signed off each level with ``--record`` and ran the own checks. It ended
with exit status 0: SIGNOFF PASS on ``dem_tile`` and on ``dem_top``, and
every own check passed. ``signoff run --release`` then ran once on each
level in the same clone, the tile first.

Commit ``644c748`` differs from run 12's ``d8c0d9e`` in the top's layout
constraints (``de68ed7``: 30 ps more hold asked on the top chains' scan
outputs, ``scan_out[152]`` to ``scan_out[177]``), in the own checks, which
now include ``check-pins``, and in documents. The RTL is the frozen one of
``7907593``, and the tile's scripts are those of run 12.

Steps
=====

.. table:: Table 1. Steps of run 13 and of the release runs

   ===============================================  ============  ========
   Step                                             Start (UTC)   Minutes
   ===============================================  ============  ========
   both levels to GDS, two ECOs on the top, views,  20:46:34      12.1
   hand-off files
   sign-off of dem_tile                             20:58:38      20.0
   sign-off of dem_top                              21:18:35      56.4
   own checks                                       22:14:59      2.4
   release sign-off of dem_tile                     22:19:23      19.1
   release sign-off of dem_top                      22:38:29      46.8
   ===============================================  ============  ========

``make signoff`` took 90.8 minutes in all. A continuous integration run
of the same commit ran beside the build for its first ten minutes and was
stopped there, because its two top mutant proofs held 42 GB of the
machine's 47; nothing else ran during the sign-offs and the own checks.
The build and the own checks took less time than in run 12 (16.4 and 8.7
minutes); the cause of that difference was not looked into. The
tile came out byte for byte as in run 12 (its routed DEF and its figures
are the same), and the top's routed DEF is the same byte for byte as that
of the trial build of ``de68ed7``'s scripts recorded with run 12.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

   dem_tile  PASS  lock   2 of 2 items passed
             PASS  ir     drop/VDD 0.27514 % (at most 0.5), 1.93 mV at
                          rebuffer480 (112.536, 24.03)
             PASS  goals  1 of 1 items passed (die_area_um2 6657.6,
                          at most 6660)
   dem_top   PASS  lock   2 of 2 items passed
             PASS  slack  setup/func/SS 0.052076 ns, fb_data[87] to
                          u_in_regs.fb_data_q[87]; hold/func/FF, shift,
                          capture and bist 0.008507 ns,
                          u_engine_1.sum_word_q[26] QN to
                          u_engine_1.sum_word_q[30] SI
             PASS  ir     drop/VDD 1.6641 % (at most 1.9), 11.6 mV at
                          u_sram_2.u_ram
             PASS  goals  5 of 5 items passed (die_area_um2 75815,
                          at most 76000)
             PASS  power  77.29 mW on the run test=workload, mode func,
                          corner TT

.. table:: Table 2. Sign-off figures, runs 9, 12 and 13

   =============================  ================  ================  ================
   Figure                         Run 9             Run 12            Run 13
   =============================  ================  ================  ================
   tile setup at SS               +33.1 ps          +30.5 ps          +30.5 ps
   tile hold, worst corner        +12.1 ps          +12.7 ps          +12.7 ps
   tile static drop, VDD          0.40%             0.28%             0.28%
   tile power, workload, TT       4.36 mW           4.60 mW           4.60 mW
   tile cell area                 3,723.8 um2       3,767.6 um2       3,767.6 um2
   top setup at SS                +52.5 ps          +46.6 ps          +52.1 ps
   top hold, every mode           +8.4 ps           +9.4 ps           +8.5 ps
   top static drop, VDD           1.69%             1.67%             1.66%
   top power, workload, TT        76.57 mW          77.45 mW          77.29 mW
   top cell area                  4,935.3 um2       4,624.9 um2       4,641.6 um2
   top wire length                391,294 um        368,140 um        373,467 um
   port register skew, dac_clk    16.9 ps           12.0 ps           12.6 ps
   clock slew, top                44.6 ps           40.7 ps           47.1 ps
   =============================  ================  ================  ================

The top's worst hold moved from an AHB input to a scan shift path inside
the top's engine (``sum_word_q[26]`` to the scan input of
``sum_word_q[30]``), 0.9 ps thinner than in run 12; it is the same in
every mode, because the path is timed at FF in each. The layout
constraints of ``de68ed7`` are read by every stage of the top, so its
placement and clock tree came out a little different from run 12's: the
dac_clk insertion at the port registers fell from 408.3 to 394.3 ps at SS,
and the clock slew rose to 47.1 ps, within the 60 ps limit.

``runs/signoff.csv`` holds the figures that run 13 recorded.

Own checks
==========

.. table:: Table 3. Own checks, run 13

   ======================  ======  ===============================================
   Check                   Result  Figure
   ======================  ======  ===============================================
   check-scan-tile         pass    19 chains of 241 to 242 flops shift on the
                                   routed netlist
   check-scan-top          pass    178 chains of 240 to 243 flops, tiles included
   check-reset             pass    four-state reset simulation
   check-flat-timing       pass    hold at FF +9.2 ps, setup at SS +25.0 ps,
                                   every mode
   check-skew              pass    32.7 ps (dac_clk at SS, both levels flat)
   check-utilization-tile  pass    53.7% at the floorplan
   check-utilization-top   pass    79.5% final, macros included
   check-slvt              pass    7.5% of 223,132 cells
   check-chains            pass    241 to 242 (tile), 240 to 243 (top)
   check-ir-drop           pass    1.94% together, 2.42% at 1.25 times the power
   check-latency           pass    8 cycles, spread 0
   check-mbist             pass    BIST through the TAP to a pass on all four
                                   SRAMs, on the final netlists
   check-band              pass    82.0% least share in the band, 88.8% median
   check-pins              pass    205 tile pins and 1,370 top pins as committed
   ======================  ======  ===============================================

The flat timing miss of run 12 (hold at FF -7.1 ps on five scan outputs
of the top's own chains) is closed: with the hold margin of ``de68ed7``,
the same check gives +9.2 ps. The sign-off modes are unchanged.

The repair census (``make repair-census``, run in the same clone after the
own checks) counts 14,492 cells added by the top's flow, against 13,838
in run 12. The data ports' group grew from 1,962 to 2,447 cells, mostly
hold buffers in front of the input registers, and the top chains' scan
hops from 2,056 to 2,118. Its cause was not traced.

Hand-off
========

``make signoff`` wrote the hand-off of both levels into ``build/handoff``
from the layouts that it signed off, each folder with a manifest naming
run 13 and commit ``644c748``. The pin order files of both levels equal the
committed ones in ``doc/pins`` apart from the run named in their first
line. The hand-off is not committed; ``make signoff HANDOFF_RUN=NAME``
writes it again from the sources.

Release runs
============

``signoff run --release`` ran once on each level in the same clone, on
the layouts of run 13, the tile first, with the figures of
``runs/signoff.csv`` that run 13 had just recorded, and nothing else on
the machine.

.. code-block:: text

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   PASS  record  18 of 18 items passed
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS  record  19 of 19 items passed

Both release runs ended in SIGNOFF PASS with nothing open, and the record
check found the main figures of both levels as run 13 recorded them.
The top's mutant check passed its bars again; its search for proofs of
the survivors did not run to an end, since the proof process was killed
(exit status -9) during constant folding and the search for unused
differences was refused as too large. The cause of the kill was not looked
into.

Skipped, not applicable or not judged
=====================================

The sign-off lists what it did not apply or judge, with its reason. In
run 13 and the release runs:

* ``frozen``, ``rebuilt`` and ``faults``: the configuration freezes
  nothing, lists no rebuilt view and no fault, so these checks have
  nothing to judge at either level.
* ``antenna``: ASAP7 has no antenna rules.
* ``macros`` and ``levels`` at the tile: the tile holds no macro.
* ``record`` in run 13: ``--record`` wrote the figures and compared none;
  the release runs compared them.
* ``lvs``: ASAP7 has no LVS deck, so the sign-off traced the GDS's metal
  and vias to the cells' pins and extracted no device. The SRAMs are black
  boxes taken as their LEF pins, and the tiles were traced to their pins
  at the top.
* ``drc``: the deck ran on 36 of the tile's 72 windows and on 157 of the
  top's 784, drawn by the sign-off; 95,541 markers (tile) and 256,878
  (top) lie in rules that stock blocks break too, and are not judged.
* ``equiv`` and ``rtl``: compared with ``scan_en`` and ``test_mode`` at 0,
  so the scan outputs are not compared (the own scan shift checks cover
  them). At the top, 5 of 20,388 compare points (``u_sched.busy_count``)
  rest on 20,000 random cycles and are not proven.
* ``mutants`` at the top: the survivors were not tried for equivalence,
  because the proof had not finished after 15 minutes (run 13) and its
  process was killed (the release run). The ten surviving
  mutants are listed in the README with their reasons.
* ``crossings``: shift mode only shifts chains and was not searched; the
  resets ``dac_rst_n`` and ``trst_n`` are listed with a reason and not
  verified.
* ``power`` and ``ir``: activity comes from a run without cell delays, so
  glitch power is left out, and the SRAMs' power is the 3 mW each that the
  configuration states, so the top's power and drop are estimates.
* ``slack``: paths that touch an SRAM are estimates, since its view is
  typical only.

Pictures
========

``pictures/dem_top.png`` and ``pictures/dem_tile.png`` are drawn from run
13 with ``make runs-pictures`` in the same clone. The tile's picture is the
same file as run 12's.

.. image:: pictures/dem_top.png
   :width: 500
