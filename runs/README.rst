==================
Carmel-DEM run log
==================

Every run that decided something is listed below, failed ones too, with a
record of its cause and fix where it has one. Figures are from the flow's
own reports (setup at SS, hold at FF, both with the 5% derates and the
specified uncertainty) unless the record names a sign-off run. Area is the
standard-cell area of the level without fill. A dash means the stage did not
produce the figure.

.. table:: Table 1. Runs

   ====  ========  =====  ===========  ========  ========  ========  ========  =====  ===========  ==========================
   Run   Commit    Level  Stage        WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)   Record
   ====  ========  =====  ===========  ========  ========  ========  ========  =====  ===========  ==========================
   1     8aca333   tile   synthesis    +8 (est)  0         -         -         -      3,041        first_synthesis.rst
   2     b1b6ab3   tile   placement    +7.9      0         -         -         -      3,508        tile_layout.rst
   3     b1b6ab3   top    placement    +49.5     0         -         -         -      -            top_layout.rst
   4     8b6591b   tile   sign-off     +20.3     0         +13.1     0         0      3,784        tile_layout.rst
   5     7332c3c   top    routed, ECO  +27.0     0         +7.2      11 edges  0      about 5,050  top_layout.rst
   6     111530a   top    routed, ECO  +45.1     0         +9.9      11 edges  0      -            top_layout.rst
   7     60a09cb   tile   sign-off     +33.1     0         +12.1     -         0      3,724        tile_layout.rst
   7     60a09cb   top    sign-off     -         -         -         -         -      -            top_layout.rst
   8     ce15712   tile   sign-off     +33.1     0         +12.1     3 edges   0      3,724        tile_layout.rst
   8     ce15712   top    sign-off     +52.5     0         +8.4      2 edges   0      4,935        top_layout.rst
   9     7907593   tile   sign-off     +33.1     0         +12.1     3 edges   0      3,724        bench_speed.rst
   9     7907593   top    sign-off     +52.5     0         +8.4      2 edges   0      4,935        bench_speed.rst
   10    4868b64   top    routed (x1)  +11.5     0         +8.1      -         -      -            closure.rst
   10    4868b64   top    routed (x2)  +24.7     0         +8.6      -         -      -            closure.rst
   10    b3edeb8   top    routed (x3)  +44.7     0         +9.6      2 edges   -      -            closure.rst
   11    2f1e9a4   tile   sign-off     -         -         -         -         0      -            closure.rst
   11    2f1e9a4   top    sign-off     -         -         -         -         -      -            closure.rst
   12    d8c0d9e   tile   sign-off     +30.5     0         +12.7     6 edges   0      3,768        closure.rst
   12    d8c0d9e   top    sign-off     +46.6     0         +9.4      2 edges   0      4,625        closure.rst
   13    644c748   tile   sign-off     +30.5     0         +12.7     6 edges   0      3,768        release_1_0.rst
   13    644c748   top    sign-off     +52.1     0         +8.5      4 edges   0      4,642        release_1_0.rst
   14    23b7e3e   top    routed, ECO  -         0         +1.5      -         -      4,230        release_1_1.rst
   14    1c86ea4   top    routed, ECO  +98.1     0         +1.8      -         -      4,255        release_1_1.rst
   15    2d28259   tile   sign-off     +30.5     0         +12.7     6 edges   0      3,768        release_1_1.rst
   15    2d28259   top    sign-off     +98.1     0         +1.8      7 edges   0      4,255        release_1_1.rst
   16    e1648e0   ECO    sign-off     +31.9     0         +1.5      -         0      4,321        release_1_2.rst
   16    dbe8881   ECO    sign-off     +35.8     0         +2.1      -         -      -            release_1_2.rst
   16    67fa9fb   ECO    sign-off     +32.0     0         +2.1      -         0      4,327        release_1_2.rst
   17    032ae2a   tile   sign-off     +30.5     0         +12.7     6 edges   0      3,768        release_1_2.rst
   17    032ae2a   top    sign-off     +98.1     0         +1.8      -         0      4,255        release_1_2.rst
   17    032ae2a   ECO    sign-off     +32.0     0         +2.1      -         0      4,327        release_1_2.rst
   18    7d84c8f   tile   sign-off     +34.8     0         +13.1     -         0      3,821        release_2_0.rst
   18    7d84c8f   top    sign-off     +51.3     0         +2.3      -         0      4,349        release_2_0.rst
   19    5330648   tile   sign-off     +30.6     0         +12.9     -         0      3,792        release_2_0.rst
   19    5330648   top    sign-off     +90.9     0         +0.8      -         0      4,431        release_2_0.rst
   20    5f2a20e   tile   sign-off     +30.6     0         +12.9     -         0      3,792        release_2_0.rst
   20    5f2a20e   top    sign-off     +66.2     0         +2.0      -         0      4,309        release_2_0.rst
   21    9e828c4   tile   sign-off     +30.6     0         +12.9     -         0      3,792        release_2_1.rst
   21    9e828c4   top    sign-off     +49.6     0         +1.9      -         0      4,422        release_2_1.rst
   22    75ea13f   tile   sign-off     +30.6     0         +12.9     -         0      3,792        release_2_1.rst
   22    75ea13f   top    sign-off     +38.4     0         +2.9      -         0      4,365        release_2_1.rst
   23    515315d   tile   sign-off     +30.6     0         +12.9     -         0      3,792        run_23.rst
   23    515315d   top    sign-off     +38.4     0         +2.9      -         0      4,365        run_23.rst
   ====  ========  =====  ===========  ========  ========  ========  ========  =====  ===========  ==========================

Run 16 is the set of trials of release 1.2's functional ECO of the top
(level ECO, ``signoff/dem_top_eco.toml``); its rows are trials 1, 3 and
4, signed off in part (trials 1 and 3) and whole (trial 4). Run 17 is
the sign-off of release 1.2 from a clean checkout.

Run 7 of the top failed two sign-off checks (ir and exceptions) and its
slack figures were not kept; its record gives the failures. Runs 7 and 8
of the tile are the same layout. Rows 7 to 9 give the sign-off run's own
setup (SS) and hold (worst corner) figures; the overflow is that of global
routing, and DRC counts the sign-off deck's judged markers. Runs 7 and 8
ended in SIGNOFF PASS for the tile, and run 8 in SIGNOFF PASS for the top.
Run 9 signed off the layouts of run 8 again, after an RTL change that left
both netlists the same byte for byte and cut the bench's time from 76 s to
13 s; both levels ended in SIGNOFF PASS. ``signoff.csv`` holds the figures
written by the sign-off command's ``--record``; runs 8 and 9 wrote the
same figures, and runs 12 and 13 wrote theirs in turn.

Run 10 routed trial variants of the top (x1 to x3) without sign-off, with
the flow's own figures at the final stage. Run 11 failed its tile's ir and
its top's equiv, gatesim and rtl checks, and its slack figures were not
kept. Run 12 is the clean ``make signoff`` that ended in SIGNOFF PASS on
both levels. All three are recorded in ``closure.rst``.

Run 13 is the sign-off of release 1.0: a clean ``make signoff`` of commit
``644c748`` that ended in SIGNOFF PASS on both levels with every own check
passing, followed by ``signoff run --release`` on each level. It is
recorded in ``release_1_0.rst``.

Run 14 is the set of trial builds of the top that cut its added cells at
their causes, trials a to r; two of them were built from commits and are
listed above with their sign-off slack (``--only``), and all are in table 1
of ``release_1_1.rst``. Run 15 is the sign-off of release 1.1: a clean
``make signoff`` of commit ``2d28259`` that ended in SIGNOFF PASS on the
tile and SIGNOFF OPEN on the top (its power goal open), followed by
``signoff run --release`` on each level. ``signoff.csv`` now holds run
15's figures.

Run 18 is the set of trial builds of release 2.0, which decided how the
spare flops are clocked and how both clock trees are built; its first trial
was signed off whole and listed above, the others were judged with
``--only`` and are in table 1 of ``release_2_0.rst``. Run 19 is the first release
run of 2.0: a clean ``make signoff`` of commit ``5330648`` that ended in
SIGNOFF PASS on both levels with every own check passed but the census,
followed by ``signoff run --release`` on each level. Trial 9, after run 19,
changed the top's clock leaves for the census and is in table 1 of
``release_2_0.rst``. Run 20 is the release run of 2.0: a clean ``make
signoff`` of commit ``5f2a20e`` that ended in SIGNOFF PASS on both levels
with every own check passed, followed by ``signoff run --release`` on each
level. ``signoff.csv`` now holds run 20's figures.

Run 21 is the first release run of 2.1: a clean ``make signoff`` of
commit ``9e828c4``, whose AHB slave loads the access fields as the request
rises, that ended in SIGNOFF PASS on both levels with every own check
passed but the census (9,097 cells against 9,063), followed by ``signoff
run --release`` on each level. Trial 10, after run 21, raised the skew
limit of the top's clock tree and is in table 6 of ``release_2_1.rst``.
Run 22 is the release run of 2.1: a clean ``make signoff`` of commit
``75ea13f`` that ended in SIGNOFF PASS on both levels with every own check
passed, followed by ``signoff run --release`` on each level.
``signoff.csv`` now holds run 22's figures.

Run 23 is a clean ``make signoff`` of commit ``515315d`` with nothing on
the command line, the first since a hand-off takes the commit's name when
none is given (``run_23.rst``). It ended in SIGNOFF PASS on both levels
with every own check passed, and its ``--record`` wrote ``signoff.csv``
byte for byte as run 22 had.
