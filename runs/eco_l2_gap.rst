=========================
ECO 1: L2 request spacing
=========================

Release 1.2 adds the register ``L2_GAP`` (0x014), which holds the transfers
at the L2 request port at least ``gap`` + 1 cycles apart. It is made as an
ECO on the routed and filled database of release 1.1 (commit ``b29b34c``),
which ``make`` still rebuilds from the unchanged RTL, testbench and flow.
The change, its rules and the ECO plan are in the Comrie-BTBP
specification, section ECO 1, and in the interface. The stage is
``flow/btbp/eco_l2_gap.tcl``, run by ``make eco`` into ``build/btbp_eco1``
with its own database, logs and reports, and judged by
``signoff/btbp_eco1.toml`` (name ``btbp-eco1``).

Change
======

The patches in ``eco/`` add four flops for ``L2_GAP`` in the register block,
a 4-bit count of the cycles since ``l2_req_valid`` was last high in the L2
queue, and the term ``gap_open`` beside ``waiting != 0`` in ``load``. The
testbench patch checks every load and transfer of the L2 port against the
gap, with the write's window in the register handshake, and adds the cases
that the change asks for (reset value and read back, spacing at 0, 1, 5 and
15 with ready held high and toggling, writes in mid-gap, core resets in
mid-gap). It also ends ``test=regions`` with a core reset after which every
event counter must read 0 (see What failed on the way). The bench's 12 runs
took 8.2 s in Verilator and 18.8 s in the simulator before that test was
added.

The release 1.1 bench, run unchanged on the patched RTL
(``make -f eco/eco_checks.mk locked-bench``), passes 11 runs as before.
Run ``test=registers`` shows one difference, which ``eco/locked_bench.txt``
lists: the release's bench writes all ones to the then unlisted 0x014 and
expects 0 (``unlisted after a write at 014 reads 0000000f, expected
00000000``). No other run differs.

Cones brought in
================

``scripts/eco_cones.py`` compares the two synthesized netlists at all
13,245 endpoints over random states and found 20 changed endpoints and 8
new flops (``build/btbp_eco1/reports/eco_cones.rpt``):

* the D inputs of ``waiting[4:0]``, ``read_pointer[3:0]`` and
  ``l2_req_valid``,
* the enables of the six clock gates of ``l2_req_addr``,
* the D inputs of ``read_data[3:0]``, which now read ``L2_GAP`` at word
  0x005,
* new: ``l2_gap[3:0]`` and ``since_valid[3:0]``.

The patched cones hold 1,287 gates in the synthesized netlist, 63 of which
depend on the new flops. Five changed nets replace their routed
counterparts: the complement of ``load`` (``_17687_``, which drives the
routed adder of ``waiting``, the gate of ``load`` itself and the clock gate
enables), and four nets of the read-data multiplexer. No endpoint needed its
whole cone. 76 gates were copied, 17 routed gates were left without a load
and removed, and 8 routed gates that drove nothing in release 1.1 (a branch
of the ``cfg_clk`` tree, ``clkbuf_1_0_0_cfg_clk`` and seven below it) were
left as they are. The edited netlist equals the patched one at every
endpoint over a second set of random states.

In the layout, 8 copied inputs moved to a nearer net of the same function,
27 copied inputs whose driver lay more than 20 um away got a buffer beside
the driver, and the new flops went into chains 14 (seven) and 10 (one),
each before a flop whose predecessor is also on an ungated ``clk`` leaf.
The chains hold 628 to 636 flops (at most 5% apart is 31). Each new
flop inverts, so chains 10 and 14 changed their polarity at ``scan_out``:
the scan description of the views lists chains 0, 1, 8, 10 and 11 as
inverted, against 0, 1, 8, 11 and 14 in release 1.1. The views and the
integration guide say so, and a tester program of release 1.1 must take
the new description.

Frozen check
============

The bounds come from the patched cones' synthesized size. Of the 1,287
gates in the changed cones, 63 depend on the new flops, and with the 8 new
flops that is 71 cells of new logic. The goals allow as many again for
isolation and repair buffers (``cells_added`` at most 142), at most one old
gate removed for each new gate that takes over its function
(``cells_removed`` at most 63), and three nets for each cell added or
removed (``nets_rerouted`` at most 3 x (142 + 63) = 615). No cell may move
(``cells_moved`` at most 0). The ``except`` list of ``signoff/btbp_eco1.toml``
names the 17 removed gates and the 8 new flops, with the reason.

Whole sign-off of ``btbp-eco1`` at commit ``c172cec`` (run 22 of the run
table; ``SIGNOFF PASS btbp-eco1: 29 passed``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Frozen check's figure
     - Goal
     - ECO layout
     - Verdict
   * - ``cells_moved``
     - at most 0
     - 0
     - PASS
   * - ``cells_added``
     - at most 142
     - 111 (76 copied gates, 8 flops, 27 isolation buffers)
     - PASS
   * - ``cells_removed``
     - at most 63
     - 17
     - PASS
   * - ``nets_rerouted``
     - at most 615
     - 240
     - PASS
   * - ``cells_resized``
     - none set
     - 0
     - n/a

Ports, pins, pin order, outline, placement and clock tree showed 0 changes
beyond the ``except`` list, and every name in that list matched a change.

Timing, size and power against release 1.1
==========================================

Release 1.1's figures are those of its release run (record Release 1.1);
the ECO's come from run 22, the ECO's own checks on the same layout and
``make views``. Both layouts were built on 21 December 2026; the release
1.1 layout of that build has the release's DEF checksum (``ec60f942...``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - ECO 1 layout
   * - setup slack at SS, func and mbist
     - +33.1 ps
     - +24.2 ps, ``l2_req_ready`` into ``waiting[4]``
   * - setup slack at SS, shift
     - +744.3 ps
     - +744.3 ps
   * - hold slack at FF, every mode
     - +4.4 ps
     - +4.4 ps
   * - hold cells in the finished layout
     - 1,153 (open)
     - 1,153 (open), none added
   * - cells placed, sign-off count
     - 45,899
     - 45,993 (111 added, 17 removed)
   * - registers, scan chains
     - 10,053, 16 of 628 or 629
     - 10,061, 16 of 628 to 636
   * - standard-cell area
     - 7,540.21 um2
     - 7,550.30 um2 (+10.09)
   * - wire length
     - 598,386 um
     - 600,793 um (+2,407)
   * - power (estimate)
     - 139.71 mW
     - 139.72 mW
   * - static IR drop (estimate)
     - 1.20%
     - 1.20%
   * - SLVT share
     - 10.6%
     - 10.6%
   * - utilization, sign-off's figure; the plan's
     - 54.9%; 54.8%
     - 54.9%; 54.84%
   * - throughput, MBIST cycles
     - 999 lines per 1,000 cycles, 5,380
     - 999 lines per 1,000 cycles, 5,380
   * - DRC markers counted, stock-rule markers
     - 0, 85,223
     - 0, 85,283
   * - timing models against flat timing with the driving cells
     - 1.64 ps at SS, 1.42 ps at FF
     - 1.64 ps at SS, 1.42 ps at FF
   * - reconvergence credit given up by the standalone SDCs
     - 45.5 ps
     - 50.6 ps

The worst setup path of release 1.1 (+33.1 ps) is untouched by the ECO.
The ECO's worst path runs from ``l2_req_ready`` into ``waiting[4]``, at
+24.2 ps at sign-off and +22.9 ps in the stage's final report. In release
1.1's sign-off (the release run of release 1.2, which judged both layouts)
the worst path into ``waiting[4]`` had +65.2 ps and came from the replay
scanner, so the path from ``l2_req_ready`` had at least that: the ECO took
41 ps or more from it. The sign-off's path shows why: ``l2_req_ready``'s
port buffer now drives an isolation buffer (``eco_isolation_0``, 27 ps),
because the copied gate that reads it was placed more than 20 um away,
and three copied gates (``eco_cell_2``, ``eco_cell_0``, ``eco_cell_12``,
about 100 ps together) form ``load`` with ``gap_open`` before the release's
sized adder. The stage's setup repair, which aims at paths below 20 ps and
may change only the ECO's cells, found none after the second route. The
path meets at SS, but the ECO did add delay behind the ready input: placing
the gates that read a port next to its buffer, without isolation, is the
fix for a later ECO on this path.

Sign-off excerpt
================

The check lines of run 22, ``signoff run -j 8 signoff/btbp_eco1.toml
--record`` at commit ``c172cec`` (38 min)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 72 s
   PASS  size         2 of 2 items passed, 89 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 196 s
   PASS  frozen       7 of 7 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 302 s
   PASS  grid         7 of 7 items passed, 364 s
   PASS  crossings    10 of 10 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  bench        16 of 16 items passed, 465 s
   PASS  coverage     4 of 4 items passed, 524 s
   PASS  parasitics   3 of 3 items passed, 654 s
   PASS  electrical   19 of 19 items passed, 654 s
   PASS  slack        54 of 54 items passed, 660 s
   PASS  corners      14 of 14 items passed, 660 s
   PASS  rtl          7 of 7 items passed, 937 s
   PASS  macros       11 of 11 items passed, 1167 s
   PASS  routing      6 of 6 items passed, 1410 s
   PASS  gatesim      24 of 24 items passed, 1552 s
   PASS  power        4 of 4 items passed, 1684 s
   PASS  ir           2 of 2 items passed, 1904 s
   PASS  drc          3 of 3 items passed, 2119 s
   PASS  mutants      2 of 2 items passed, 2241 s
   PASS  exceptions   3 of 3 items passed, 2274 s
   PASS  constrained  26 of 26 items passed, 2275 s
   PASS  clocks       24 of 24 items passed, 2275 s
   PASS  sdc          30 of 30 items passed, 2276 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_lines_per_kcycle=999 bench_mbist_cycles=5380 synth_cells=38583 die_area_um2=62456 core_area_um2=60287 cell_area_um2=7550.3 wire_length_um=6.0079e+05 power_mw=139.72 period_ns=0.8889 setup_slack_ns=0.024191 hold_slack_ns=0.004432 timed_endpoints=69764 exceptions=16 excepted_endpoints=5262 max_delays_ns=14.4
   SIGNOFF PASS btbp-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks of the ECO
=====================

Each check that the ECO added was seen to fail on a bad input:

* ``scripts/eco_cones.py``, given the patched netlist in place of the
  release's, found 27 endpoints at which the routed netlist differs and
  stopped with a failure.
* ``make -f eco/eco_checks.mk locked-bench`` failed on a fault planted in
  the patched RTL, on an empty list of differences, on a list that left out
  the one difference, on a list with a malformed row and on a run that
  timed out.
* ``make -f eco/eco_checks.mk check-floorplan`` failed with the clock tree
  and hold cells counted (55.42% against the target), which the finished
  layout holds and the plan's figure leaves out.
* ``make -f eco/eco_views.mk views-release`` failed on release 1.1 views
  with one pin shape moved by 1 nm (``abstract differ``), with two pins
  swapped in the pin order file (``pin-order differ``) and on empty
  abstracts (``abstract(no pins)``), and passed on the real views (933
  pins). Run on the views of this record's build, 21 December 2026.

What failed on the way
======================

Each row of the run table from 19 on is one of these runs.

#. Copying the whole changed cones (run 19) rebuilt the path from
   ``l2_req_ready`` into ``waiting`` from synthesized cells: a ripple of
   full adders behind an unsized ``INVx1`` with 24.5 fF, and setup at SS in
   the flow was -716.5 ps on ``waiting[3]``. The release's routed path had
   +75.1 ps. The comparison now replaces the first changed net at its
   routed counterpart and keeps the routed adder.
#. With the substitution (run 20), the path from ``l2_req_ready`` came to
   +3.2 ps, but ``wait_limit[3]`` into the banks fell to -64.4 ps: a copied
   gate of the read-data multiplexer, placed between the register block and
   the new flops, hung a 90 um wire on the routed net of ``wait_limit[3]``
   (18.4 fF against 2.8). Repair with the release's cells and nets both
   untouched changed nothing. Placing new cells by the release's cells
   first, taking the nearest net of the same function and a buffer beside
   each far driver restored the path (+24.3 ps, as in release 1.1).
#. A new flop stitched into a chain far from its neighbours hung its scan
   input on ``credit[9]``'s output net and cost that path 28 ps (run 20).
   New flops now go before the nearest suitable flop in any chain.
#. The first whole sign-off of the ECO layout (run 21) failed equiv:
   ``since_valid[3:1]`` differed from the resynthesized netlist. A copied
   gate had been moved to a "nearer net of the same function" that agreed
   with the wanted net on all 32,768 random states but differed in rare
   ones. Matches now need the same registers, ports and macros behind both
   nets and, for 16 or fewer of them, the same value on every combination,
   and the final comparison uses other random states. The run was stopped
   after equiv.
#. The whole sign-off of the current layout (run 22) passed, but its
   mutants check left a survivor that release 1.1's draw did not hold: the
   draw follows each expression's text, and the patched register block
   drew mutant 11, which keeps the event counters from clearing in a core
   reset. Only the region drop counter is above 0 when a run resets the
   core, and no run read it after a reset. ``test=regions`` now ends with a
   core reset after its burst of region drops and reads every counter as 0.
   A copy of the patched RTL with that counter left out of the reset failed
   the run (``COUNTER 6 after a core reset ... reads 00000004``), and the
   sign-off's design, bench, coverage, mutants and gatesim checks, run again
   on their own, caught mutant 11 in ``test=regions``: 29 of 30 mutants
   caught over all modules and 18 of 20 in control logic, as in release 1.1,
   with the same three survivors. The layout did not change.

Not checked, and weaknesses
===========================

* The sign-off's mutants check leaves the three survivors of release 1.1
  (the scan enable in a clock gate's test enable, a bank bypass flag, and a
  register access repeated inside one open transfer), with their reasons in
  the run record Bench cases that must occur.
* The rtl check proves all but 282 of 32,901 compare points; those, the
  footprint replay entries, rest on 20,000 random cycles, as in release 1.1.
* The reset value of ``since_valid`` (15) is not observable at the ports.
  A probe built the patched RTL with reset values of 14, 7 and 0 and ran
  every bench run on each: all passed. After a core reset the block clears
  its arrays for far longer than 15 cycles, and no line reaches the L2
  queue before a footprint is replayed, so the count has saturated before
  any request can be loaded. These are equivalent mutants; no test can
  catch them.
* The MBIST pattern of release 1.2 is recorded on the RTL of release 1.1
  and replayed on the ECO's netlist. The ECO does not change the MBIST
  path, and the replay on the routed netlist is what checks release 1.2.
* The comparison of the abstract with release 1.1 leaves out its
  obstructions, which follow the wiring inside the core. Size, pins, pin
  shapes and the pin order file are compared whole.
* The cone comparison is a simulation over random states with an
  exhaustive check only where 16 or fewer registers, ports and macros feed
  a net. The proof that the routed ECO netlist implements the patched RTL
  is the sign-off's equiv and rtl checks of ``btbp-eco1``.
* Release 1.1 carries 8 cells that drive nothing: a branch of the
  ``cfg_clk`` tree, ``clkbuf_1_0_0_cfg_clk``, and seven buffers below it.
  The cone sweep found them. The frozen placement keeps them, so release
  1.2 carries them too.
* The ECO took 41 ps or more from the path behind ``l2_req_ready`` (an
  isolation buffer and three copied gates, see Timing, size and power),
  which is now the block's worst setup path at +24.2 ps.
* The ECO's setup repair may change only cells that the ECO added; paths
  through release cells alone keep release 1.1's sizes. Hold is repaired by
  the hold stage's method, which found nothing to repair.
* The DRC deck samples part of the die in each run, as for release 1.1.
* The ECO stage repeats three short pieces of the release flow (the timing
  of extracted wires, the final fill and extraction, and a trace through
  buffers to a chain's source) instead of sharing them, because sharing
  them would change the flow files of release 1.1, which stay as they are.
