===================================
Runs 2, 4, 7 and 8: tile layout
===================================

Run 2 placed the tile (commit b1b6ab3, D = 16 then, 18 chains) on a 1:2
outline at 54% of the synthesized area plus scan growth. Setup at
placement was +7.9 ps with ideal clocks. Every near-critical path ended in
the correlation bank's accumulators, starting at ``u_input.psum_req_q``,
``u_input.psum_index_q`` (26 cells), the residual copies or the snapshot
read register.

Run 4 took the tile at D = 24 with 19 chains through clock tree, routing
and the whole sign-off run (commit 8b6591b). Its first whole sign-off run
failed in three places, each mended before the second run.

.. table:: Table 1. Tile sign-off, first and second whole run

   ==============  ==========================================  ==========================
   Check           First run                                   Second run
   ==============  ==========================================  ==========================
   structure       ``scan_in[18]``, ``scan_out[18]`` unread     pass
   electrical      19 ``scan_out`` ports driven by latches     pass (28 of 28)
   ir              1.019% VDD, 1.000% VSS (limit 0.5%)         pass, 0.39%
   slack           pass                                        pass, +20.3 ps setup SS
   bench           pass                                        mbist run fails
   ==============  ==========================================  ==========================

The flow still stitched 18 chains after the package moved to 19, which
left the last scan port open; the chain count is now read from the
package. The lockup latches that end the chains drove the scan outputs
directly, so the stitch script puts a buffer on every scan output.

The drop was worst at the tile's east edge inside the M6 band (7.13 mV at
112.4, 31.6 um). The band has no M6 straps, so cells there draw their
current over the M5 straps alone. The sign-off drop was recomputed for
three M5 pitches on a copy of the layout:

.. table:: Table 2. Static drop against the M5 strap pitch

   =========  ===========
   M5 pitch   Drop
   =========  ===========
   5.4 um     1.02%
   2.7 um     0.48%
   1.8 um     0.38%
   =========  ===========

The grid now uses 1.8 um, which leaves margin under the tile's 0.5% share.
Denser M5 raised the clock insertion from 200 to 225 ps at SS.

The bench failure of the second run came from a change of the bench made
while the run read it (a renamed run), not from the tile.

Run 7 rebuilt the tile from committed files (commit 60a09cb, with the
finished bench and the stitch script that keeps synchronizer stages
together) and ran the whole sign-off with ``--record``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS dem_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

.. table:: Table 3. Routed tile, run 7 (sign-off figures)

   ==========================  =====================
   Figure                      Value
   ==========================  =====================
   die                         114.156 x 58.320 um
   placed cells                23,629
   utilization                 59.6%
   setup WNS, SS               +33.1 ps
   hold WNS, FF                +12.1 ps
   clock latency, SS           214.5 ps
   clock skew                  12.2 ps
   clock slew, TT              27.6 ps
   static drop                 0.40% (2.78 mV)
   power, workload             4.36 mW
   wire length                 111,806 um
   router markers              0
   DRC violations              0 (27,469 stock markers)
   ==========================  =====================

.. image:: pictures/dem_tile.png
   :width: 600

The ECO stage was tried on a copy only, because nothing failed. Flat timing
with the top is in the top's record.

Run 8 rebuilt the tile on a new machine from a clean build folder (commit
ce15712, whose tile sources equal those of run 7) with ``make views-tile``
at the pinned four threads, and ran the whole sign-off again with
``--record``. Every figure of Table 3 came out the same: the layout
repeats. Global routing left an overflow of 3 tracks on 3 gcell edges,
which detailed routing resolved with no violation.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
         all      27 of 30 caught (2 others proved equivalent)
         control  19 of 20 caught
   PASS  coverage     lines 97.5%, branches 96.2% (the tile's own RTL)
   PASS  ir           drop/VDD 0.398% (at most 0.5), drop/VSS 0.37%
   SIGNOFF PASS dem_tile: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The four surviving tile mutants are listed with the reasons in the
README's status.
