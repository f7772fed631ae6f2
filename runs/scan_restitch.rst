==================================
Scan chains stitched by clock leaf
==================================

The layout signed off at commit ``7582bcb`` held 8,152 hold buffers among
its cells: 6,077 added at the clock tree and 2,075 after global routing. The
chains were stitched by location at placement, before the tree existed, so
neighbours in a chain hung on different clock leaves and most scan hops
captured on a clock that arrived later than the launching one. Tracing each
hold buffer of that netlist to the pin it protects gave 3,803 on scan inputs
(SI) fed by a flop, 2,920 between an input port and its port buffer, 449 on
D inputs fed from a port and 832 on D inputs fed by logic.

Fix
===

Commit ``179c9b6`` stitches the chains a second time in the clock tree stage,
after the macros are hung on the tree and before timing repair
(``flow/btbp/scan_restitch.tcl``). The stitch by location at placement stays,
so that the placed netlist has its chains for the early checks.

1. The chains are taken apart. The flops keep their functional nets, and the
   lockup latches, the scan output hookups and every buffer or inverter left
   without a load go. The port buffers stay.
2. The flops are grouped by clock leaf, the net at their clock pin, and each
   leaf gets its arrival at FF at its driver.
3. The leaves are ordered over the core in four bands, in a serpentine, and
   16 balanced chains are cut from that order, so each chain covers about a
   quarter of a band.
4. Within a chain the leaves follow each other by falling arrival, so a hop
   between leaves launches on a clock that arrives no earlier than the
   capture clock. The flops of one leaf follow each other by distance.
5. Each domain stays together, a lockup latch joins them, and neither a
   chain nor its first part ends on a synchronizer's first stage, as at
   placement. The chains go to the scan ports in order along the south edge.

The first layout with the re-stitch left one undriven input: the inverter
pair that repair had put on the old hop after a lockup latch lost its driver
when the latch was removed. The structure check reported it::

   fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer6795.A

Commit ``92f753c`` removes dangling inverters as well as buffers, and removes
the latches only once nothing hangs on them. The structure check then passed.

Result
======

The tree stage reports::

   scan stitch: chains taken apart, 66 latches, buffers and inverters left without a load removed
   scan stitch: 10053 flops on 792 clock leaves
   scan stitch: 16 chains of 628 to 629 flops, 1 lockup latches
   scan stitch: 1 hops capture on a leaf that arrives later than the launching one

The one such hop is where the last flop of a part moves to its end to avoid
ending on a synchronizer's first stage. Hold repair at the tree found 1,194
endpoints where it had found 1,945, and inserted 3,576 buffers where it had
inserted 6,051.

.. list-table:: Before and after, on the same RTL and outline
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit ``7582bcb``
     - After the re-stitch
   * - hold buffers, tree stage
     - 6,077
     - 3,581
   * - hold buffers, finished layout
     - 8,152
     - 4,790
   * - hold buffers on scan inputs fed by a flop
     - 3,803
     - 221
   * - cells, without fill, decaps and taps
     - 52,638
     - 49,325
   * - standard-cell area, sign-off (um2)
     - 8,050.93
     - 7,761.65
   * - wire length, sign-off (um)
     - 585,053
     - 589,793
   * - power, sign-off (mW, estimate)
     - 139.76
     - 139.55
   * - hold slack at FF, worst of the three modes (ps)
     - +6.1
     - +5.8

The hold buffer counts come from the finished DEF and netlist of each
layout. The sign-off figures of commit ``7582bcb`` are those of its recorded
run. The new ones are from the whole sign-off recorded at commit
``9eeadcf`` on the layout of the flow of commit ``92f753c``, which gave
SIGNOFF PASS (run 9 of the run table). Hold is met at FF in the three
modes, with +5.8 ps in each, on ``reg_wdata[3]`` into its port register. The
cell count falls by 3,313 and the cell area by 3.6%, while the wire length
grows by 0.8%, since a chain now crosses its quarter band leaf by leaf.

Remaining hold buffers
======================

The step removed 94% of the hold buffers on scan hops but 41% of all, because
most of those that remain protect input ports. Of the 4,790, 2,944 sit
between an input port and its port buffer, 582 on D inputs fed straight from
a port, and 1,025 on D inputs fed by logic, mostly the fill buffer's data
registers behind the fill port. The specification's port budgets set the
least input delay to 0 from the mean clock arrival of the registers, and
the sign-off checks that bound (``input_ns`` of 0 in the locked limits).
At FF the 5% derate then puts the late capture clock of a port register
about 20 ps after the early reference arrival, and the 8 ps hold uncertainty
comes on top, so each input needs two to four buffers of delay. The
remaining 221 scan hops each join two leaves whose arrivals at the tree
stage were within a few ps and changed order once the wires were extracted.
