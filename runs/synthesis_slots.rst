First synthesis and the slot count
==================================

The first synthesis of the whole block ran at the slow corner (SS, 0.63 V,
100 C) with LVT, RVT and SLVT cells allowed, once with 16 predecode slots and
once with 8. It ran on the RTL of commit ``35ede65``.

=========  ======  =========  ===============  =========================
``SLOTS``  cells   registers  area (um2)       slack by the layout estimate
=========  ======  =========  ===============  =========================
16         39,276  10,053     30,864           +8 ps
8          37,175   9,717     30,545           +3 ps
=========  ======  =========  ===============  =========================

The area includes the 25,281 um2 of the 20 macros. Both counts lie below the
planned size of about 50,000 cells, and 16 slots comes nearer to it, so
``SLOTS`` stays at 16 and the throughput target stays at 0.9 lines a cycle
(``FIGURE lines_per_kcycle`` of at least 900). The plan's estimate of about
55,000 cells at 16 slots was high mainly in the predecoder, where the upper
20 bits of each target are shared by all slots of a line, and in the fill
buffer, which needs no reset on its data.

A later synthesis of the same RTL, which the run record RTL freeze gives,
counted 38,663 cells at 16 slots, and that measured count is the block's
size. The 50,000 cells remain the planned size in the block's limits, which
synthesis may reach 1.5 times.

The synthesis log lines of both runs are kept in ``tools/logs.rst``.

This record covers finding 5 of the design review (the slot count).
