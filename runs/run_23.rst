======================================
Run 23: ``make signoff`` with no names
======================================

Run 23 is one ``make signoff``, with no variable on the command line, from
a clean clone of commit ``515315d`` beside the lock, with an empty build
folder, on 2026-12-24 from 20:39 to 22:05 UTC. Commit ``515315d`` lets a
hand-off take the commit's name when no ``HANDOFF_RUN`` is given, and sets
the default thread count to eight, that of run 22; before it, a plain
``make signoff`` stopped at once and asked for a run name. The design, the
constraints and the layout scripts are those of release 2.1 (``75ea13f``,
run 22).

The Makefile named the run ``515315d``, and the manifests, scan chain and
pin order files of ``build/handoff`` carry that name. The layout ran at
eight threads and each sign-off with eight jobs. The hand-off took 11
minutes, the tile's sign-off 14 (partly beside continuous integration of
``4092119``), the top's 36 and the own checks 25; ``make`` exited with 0.
``signoff run --release`` was not run on this run.

.. code-block:: text

   == handoff start 2026-12-24T20:39:26Z
   == handoff end 2026-12-24T20:50:43Z
   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   repair census: PASS 8683 cells added by the layout flow, 840 spares apart, within the bound of 9063
   HANDOFF SDC PASS
   OWN CHECKS PASS
   == own checks end 2026-12-24T22:05:04Z

An excerpt of the top's sign-off (``signoff run signoff/dem_top.toml``),
its timing, power and drop checks and the figures that ``--record`` wrote:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 318 s
   PASS  corners      17 of 17 items passed, 322 s
   PASS  power        5 of 5 items passed, 869 s
   PASS  clocks       44 of 44 items passed, 997 s
   PASS  ir           2 of 2 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=17774 die_area_um2=75815 core_area_um2=74630 cell_area_um2=4365.2
     wire_length_um=3.8438e+05 power_mw=76.873 period_ns=0.833 setup_slack_ns=0.038372
     hold_slack_ns=0.002945 timed_endpoints=57580 exceptions=21 excepted_endpoints=706

Outcome against run 22
======================

* ``runs/signoff.csv``, which each sign-off's ``--record`` wrote again,
  is byte for byte the file of run 22: all 33 figures of both levels are
  equal, among them the top's setup slack of +38.4 ps, hold slack of
  +2.9 ps, power of 76.87 mW and cell area of 4,365.2 um2.
* The census is 8,683 cells, as in run 22.
* The own flat timing gave +26.1 ps setup at SS and +3.1 ps hold at FF
  in func, capture and bist, and the skew through the hierarchy 50.7 ps
  at SS and 30.4 ps at FF, as in run 22.
* ``make runs-pictures`` on this run's layouts wrote both pictures in
  ``runs/pictures`` byte for byte as committed, so the pictures of run 22
  stand for run 23 too.
* ``check-handoff-sdc`` passed with every port within 0.001 ps of the
  project's constraints. Its open timer again read the worst hold of the
  top at SS as -0.7 ps (-0.682), on ``fb_data[108]``, and 0.0 ps on
  ``fb_data[111]``, as in run 22. The cause of that reading is still open.

Run 22's layout was not kept on this machine, so the routed DEFs of the
two runs were not compared file against file; the figures, the census,
the pin order check and the pictures were.
