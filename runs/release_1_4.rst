===========
Release 1.4
===========

Release 1.4 is commit ``0f301af``. It is a new build from the RTL and a
drop-in for release 1.3: the function at every port, the outline, keep-out,
pins and pin order, the clocks and the limits are unchanged, and the locked
testbench, model and limits are those that release 1.3 passed. The two ways
of a prefetch-buffer bank share the bank input registers again, each way
keeps its own enable register and clock gate, and the footprint-table ways
pass their request slots' values to the macros (Comrie-BTBP specification,
section Macro clocks and inputs). This takes the utilization at placement
from 55.27% back to 54.40% at the frozen outline (``area_recovery.rst``).
The hold stage now repairs only the nets of pins that miss on the extracted
wires (``hold_buffers.rst``).

Release run
===========

From a fresh clone of commit ``0f301af`` with an empty ``build/`` (run 30
in ``runs/README.rst``):

* ``make signoff`` rebuilt the block to GDS and ran the whole sign-off and
  every own check in 4,405 s, with its sign-off run on 4 threads and, for
  its first minutes, beside the CI run and ``make views``. The sign-off
  gave SIGNOFF PASS (29 items, the record included, in func, shift and
  mbist at SS, TT and FF), and every own check passed, so the target ended
  PASS. The layout is the one of the recorded run 29 (final DEF
  ``5f12823c...``, GDS ``bf81f6d3...``).
* ``signoff run signoff/btbp.toml --release`` gave SIGNOFF PASS (29
  items) in 1,836 s on 12 threads, with the same figures: power 85.6 mW, setup
  +48.6 ps, hold +0.6 ps, 999 lines per 1,000 cycles, the March in 5,380
  cycles.
* ``make views`` wrote and checked every hand-off view in 131 s, beside
  the sign-off run of ``make signoff``, and the abstract's size and 933
  pins and the pin order equal release 1.2's (``runs/release_1_2_pins.txt``).
* ``make ci`` (``.ci/run`` with an empty ``HOME``, in a fresh clone of
  commit ``0f301af``) passed in 392 s, beside the flow stages of ``make
  signoff``.

The release run's verdict lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  macros       11 of 11 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 370 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        54 of 54 items passed, 381 s
   PASS  crossings    10 of 10 items passed, 386 s
   PASS  corners      14 of 14 items passed, 387 s
   PASS  bench        16 of 16 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 455 s
   PASS  coverage     4 of 4 items passed, 725 s
   PASS  rtl          7 of 7 items passed, 730 s
   PASS  routing      6 of 6 items passed, 921 s
   PASS  gatesim      24 of 24 items passed, 1134 s
   PASS  power        4 of 4 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1669 s
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  mutants      2 of 2 items passed, 1770 s
   PASS  clocks       24 of 24 items passed, 1826 s
   PASS  constrained  26 of 26 items passed, 1826 s
   PASS  exceptions   3 of 3 items passed, 1826 s
   PASS  sdc          30 of 30 items passed, 1828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lines_per_kcycle=999 bench_mbist_cycles=5380 synth_cells=35251 die_area_um2=62456 core_area_um2=60287 cell_area_um2=7285.3 wire_length_um=6.0163e+05 power_mw=85.574 period_ns=0.8889 setup_slack_ns=0.048585 hold_slack_ns=0.000589 timed_endpoints=69317 exceptions=16 excepted_endpoints=4950 max_delays_ns=14.4
   SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The worst paths of the recorded run 29, which the release run read again::

   setup/func/SS  0.048585 ns (at least 0), u_install.u_predecode.stage_displacement[183]$_DFF_P_/QN to u_install.u_compactor.stage_first[28]$_DFF_P_/D
   hold/func/FF   0.000589 ns (at least 0), u_footprint.u_region_table.slot[172]$_DFFE_PP_/QN to u_footprint.u_tracker.tracker_region[2][0]$_DFFE_PP_/SI
   setup/shift/SS 0.73616 ns (at least 0), mbist_en to u_mbist.u_sync_mbist_en.first$_DFF_P_/D
   drop/VSS       0.79057 % (at most 3), 5.53 mV at clkbuf_7_10__f_clk (107.568, 133.38)

Own checks of ``make signoff`` on that layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan (keep-out, macros, pins, grid, scan)
     - PASS
   * - utilization at placement
     - PASS, 54.40% (cells 6,940, taps 262, macros 25,281 um2 over
       59,711 um2)
   * - area split
     - PASS, the parts add up to the check's 7,201.9 um2
   * - directed cases
     - PASS, footprint table issue case
   * - scan shift through every chain
     - PASS, 16 chains of 620 or 621 flops
   * - SLVT share
     - PASS, 6.7% of 42,893 cells
   * - hold cells
     - PASS, 779 against at most 1,000
   * - clock report
     - PASS, macro lead 78.7 to 86.2 ps at FF
   * - four-state run, bank bypass watch, lockup report
     - PASS
   * - macro clock check on the RTL and the routed netlist
     - PASS, workload, March and core reset runs, the enable rule on the
       RTL

Before and after
================

The release 1.3 figures come from its recorded run 25, the release 1.4
figures from the recorded run 29, whose layout the release run rebuilt
unchanged. Clock arrivals are the sign-off's means over the registers,
each midway between its early and late value, and the clock report's lead
and enable paths are on the extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - utilization at placement
     - 55.27% (open)
     - 54.40%
   * - cells after synthesis, registers
     - 37,144, 11,321
     - 35,251, 9,933
   * - standard-cell area, cells placed
     - 7,805 um2, 44,129
     - 7,285 um2, 42,893
   * - power on the workload at TT (``power_mw``, estimate)
     - 86.0 mW
     - 85.6 mW
   * - of it the timer's instance power
     - 32.0 mW
     - 31.6 mW
   * - macro bus pins by the Liberty, in no figure
     - 0.51 mW
     - 0.87 mW
   * - setup slack at SS, hold slack at FF
     - +35.1 ps, +3.2 ps
     - +48.6 ps, +0.6 ps
   * - setup slack in shift mode
     - +725.2 ps
     - +736.2 ps
   * - hold cells
     - 904
     - 779
   * - mean arrival of ``clk``, SS and FF
     - 351.4 ps, 210.4 ps
     - 368.2 ps, 220.7 ps
   * - macro clock lead over the mean of the input registers, FF
     - 73.0 to 86.7 ps (at least 71.1 ps over the earliest)
     - 78.7 to 86.2 ps (at least 73.3 ps over the earliest)
   * - worst enable path of a macro clock gate, func and mbist
     - +173.8 ps setup at SS, +172.0 ps hold at FF
     - +110.0 ps setup at SS, +166.0 ps hold at FF
   * - scan chains
     - 16 of 707 or 708 flops
     - 16 of 620 or 621 flops
   * - SLVT share, static IR drop
     - 6.4%, 0.84%
     - 6.7%, 0.79%
   * - mutants caught, all and control
     - 28/30, 18/20
     - 29/30, 19/20

The power split is in ``area_recovery.rst``. The 1,388 registers that left
save 0.34 mW of register and clock network power. The timer charges no
power on the macros' address and write data pins; priced by the Liberty
they cost 0.36 mW more than in release 1.3, because a write to one way of a
bank moves the other way's pins and the footprint pins follow the request
slots. The macro clock check counts those moves on the workload run
(``macro_clock_check.rst``).

The worst gate enable path runs from ``arrays_busy`` into a
footprint-table gate, whose enable the table drives in the cycle of the
access, with 110 ps of setup slack at SS. The macro lead is measured over
the bank input registers, which now serve both ways of a bank.

Findings of the review of release 1.3
=====================================

Utilization. Closed: 54.40% at placement, within 54% and one point and
below the 54.5% aimed at.

Mutant 101 (the enable register of one buffer way's collar stuck at 1).
The macro clock check has an enable rule on the RTL (``make
macro-clock-rtl``, ``tests/macro_enable_monitor.sv``) that holds each
macro's enable to the access that the logic asked of its way. It fails on
that change (10,115 mismatches on the workload run) and passes on the RTL.
On release 1.4's RTL the locked bench fails on that change as well,
because the stuck way now takes every write to the other way through the
shared write enable.

Mutant 13 (the footprint table's issue rule). It is not equivalent: in the
sign-off's mutated design the inverted constant is the ``issue = 0`` taken
while ``arrays_busy`` is high, so the table reads and writes its macros
during a clear or March. At the block's ports this shows only when a
request is in the table as a memory test starts, which the interface
leaves open and the bench never does. The directed case
``tests/cases/footprint_issue_tb.sv`` (``make cases``, in ``make ci`` and
``make signoff``) drives the table through a clear with requests held from
before it, and fails on the mutated RTL (served while busy at cycles 283
and 285) and passes on the RTL. The locked bench cannot change, so the
sign-off's mutant figure keeps 13 as a survivor.

Hold cells. 779, with the table of cells by start and end group in
``hold_buffers.rst`` and in the hold cell report of ``make signoff``.

Surviving mutants
=================

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Mutant
     - Why the bench passes
   * - 13
     - the footprint table's issue rule allows an access while the arrays
       are busy
     - the bench never holds a request in the table when a memory test
       starts; the directed case of ``make cases`` fails on it
   * - 96
     - ``comparing[1]`` stuck at 1 in the bypass flag of bank 0
     - the survivor of release 1.1, which ``make bank-bypass`` shows never
       changes an output (``runs/bench_cases.rst``)

What failed on the way
======================

The first layout of the new RTL (run 28) held 1,067 hold cells, about 140
of them at the bank input registers, whose data pins met hold on the
extracted wires before repair. Taking off after repair every chain whose
loads had met before it left misses of 3.3 ps, and the repair after it gave
1,886 cells. Holding every other net during the first repair gave 779. That
run's sign-off failed only the record item, which still held release 1.3's
figures until run 29 recorded the new ones. Two flow settings meant to take
back the cells that the flow adds at placement saved 37 and 7 um2 for 16
and 32 ps of placed setup slack, and were not kept (``area_recovery.rst``).

Not checked
===========

The worst hold slack at sign-off is +0.6 ps, on a scan path at FF, while
the flow's own timing reads +4.9 ps: the margin is thin. Power and IR drop
rest on the typical-only fakeram views, and the bus pin power that the
timer leaves out is counted by hand. The footprint table's first access
after a memory test is lost when a request was held from before it (design
review case 40), which no test covers. The macro clock check runs without
cell delays, and the gates' enable timing rests on static timing. The DRC
deck checked a sample of the die. The replacement LFSR of each bank still
loads on the free-running clock. Scan chain order and polarity differ from
release 1.3's, as the integration guide says.
