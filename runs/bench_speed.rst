=====================================
Run 9: the bench at speed, signed off
=====================================

Run 9 found why the bench was slow, fixed it in the RTL without changing
the netlists, and ran the whole sign-off of both levels again on the
layouts of run 8.

Cause
=====

In the sign-off runs of run 8 the bench's ten runs took 76 s together,
against the 40 s of the test plan. A sampling profile of the workload run
(``perf`` on the sign-off's compiled bench, 32,000 samples) put 7.4% in the
reference model and nearly all the rest in the tiles' sequential blocks.
The code generated for those blocks showed the cause: the split tree
passed ``random_offset()``, ``stage_offset()`` and ``count_offset()``
straight into part selects of its port connections, and the simulator
evaluated these constant functions, with their loops, on every clock of
every tile. The generated code held about 106,000 inlined calls of
``node_random_bits`` and 80,000 of ``node_capacity``.

Fix
===

Commit ``7907593`` gives each of those offsets a local parameter of the
generate block, so that the simulator folds it once. The logic is
unchanged: synthesis wrote the same netlist, byte for byte, for both
levels (compared with ``cmp`` against run 8's), so the layout stages were
not redone. ``make handoff`` then streamed the GDS files again and wrote
the views anew; the tile's and the top's DEF, netlist, LEF and Liberty
files have the same SHA-256 as the inputs of run 8's sign-off. The GDS
files, streamed out again, differ in their bytes from run 8's; their
content was not compared, and the sign-off's lvs and drc checks passed on
them.

.. table:: Table 1. Bench run time, sign-off of the top

   ==================  ==============  ==============
   Run                 Run 8 (s)       Run 9 (s)
   ==================  ==============  ==============
   workload            9.5             1.9
   reset_dac           8.4             1.2
   reset_ahb           6.4             1.5
   reset_tap           8.8             1.9
   roundtrip_max       8.0             1.2
   roundtrip_late      5.0             1.4
   fb_errors           7.2             1.1
   regs                9.4             2.7
   mbist               8.7             1.6
   dem_off             7.0             1.8
   all ten, sign-off   76.4            13.0 (11.4 in the tile's)
   ==================  ==============  ==============

The per-run figures are the simulator's wall times in the sign-off's run
logs; the sums are the sign-off's own ``rtl_simulation_s``. The runs
themselves, their cycle counts and their checks are unchanged.

Sign-off
========

Both whole sign-offs were run with ``--record``, the tile first, on commit
``7907593``. The recorded figures in ``signoff.csv`` came out equal to
run 8's, so that file did not change.

.. code-block:: text

   dem_tile
   PASS  bench        13 of 13 items passed, 1698 s
   PASS  coverage     3 of 3 items passed        lines 96.7%, branches 95.7%
   PASS  mutants      2 of 2 items passed        all 27 of 30, control 19 of 20
   SIGNOFF PASS dem_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

   dem_top
   PASS  bench        15 of 15 items passed, 728 s
   PASS  coverage     3 of 3 items passed        lines 99.0%, branches 98.0%
   PASS  mutants      2 of 2 items passed        all 29 of 30, control 15 of 20
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

The bench's note of run 8 ("the runs took 76 s in all; over 40 s makes
gatesim and mutants slow") is gone. The surviving mutants are the same ten
as in run 8. ``make own-checks`` passed every check on this commit; its
first attempt ran beside the tile's sign-off and its IR-drop sum failed as
unable to run, since the sign-off had emptied its report folder, and it
passed when run again after both sign-offs.

The layout pictures of run 8 stand for this run, since the layouts are the
same.
