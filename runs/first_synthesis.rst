=====================================
Run 1: first synthesis and sizing
=====================================

The tile was synthesized at 0.833 ns against the slow corner (SS, 0.63 V,
100 C) with LVT, RVT and SLVT cells, registers kept by name and polarity.
The specification sets the queue depth D within 8..24 to come nearest the
planned 27,000 cells a tile, so the count was taken at both ends.

.. table:: Table 1. Tile cells against the queue depth

   =====  ======  =========  ==========  =====================
   D      Cells   Registers  Area (um2)  Timing by estimate
   =====  ======  =========  ==========  =====================
   16     18,798  3,966      2,792       met by 1 ps
   24     20,130  4,590      3,041       met by 8 ps
   =====  ======  =========  ==========  =====================

Both counts lie below the plan, which assumed about 14,000 cells for the
correlation bank; the bank came out at 14,391 at D = 16 and the rest of the
tile smaller than planned. D = 24 is the value nearest 27,000 and was set in
the package.

The top's own logic synthesized to 17,328 cells at D = 24 with 6,314
registers, against the plan's 15,000 and the ceiling of 30,000. Its
scanned registers (all but the TAP's) number 6,284.

Both chain counts were then set together from the register counts, since
the tile's count is frozen in its views and every chain must lie within 4
flops of every other.

.. table:: Table 2. Chain counts

   =====  =========  ======  ===============
   Level  Flops      Chains  Flops a chain
   =====  =========  ======  ===============
   tile   4,590      19      241 or 242
   top    6,284      26      241 or 242
   =====  =========  ======  ===============

The estimates of the plan (18 tile and 16 top chains) would have left
chains of 255 in the tile at D = 24.

The SLVT share was 13.0% of the tile's cells after synthesis. Synthesis
reported the latest tile path from ``u_input.psum_index_q`` to the
accumulators (drain decode and 24-bit add), which the later layout runs
confirmed.
