===========
Release 1.3
===========

Release 1.3 is commit ``d304717``. It is a new build from the RTL and a
drop-in for release 1.2: the function at every port, the outline, keep-out,
pins and pin order, the clocks and the limits are unchanged, and ``L2_GAP``,
which release 1.2 added by an ECO, is part of the RTL. Each macro is
clocked through its own gate, which opens exactly in the cycles in which
the macro is accessed, and the macro inputs hold their values between
accesses (Comrie-BTBP specification, section Macro clocks and inputs). The
limits gained a goal of at most 100 mW on the workload run, against
release 1.2's 139.7 mW.

Release run
===========

From a fresh clone of commit ``d304717`` with an empty ``build/`` (run 26
in ``runs/README.rst``):

* ``make signoff`` rebuilt the block to GDS and ran the whole sign-off and
  every own check in 2,293 s. The sign-off gave SIGNOFF PASS (29 items,
  the record included, in func, shift and mbist at SS, TT and FF), and the
  target ended OPEN on the one item that ``signoff/pending`` lists, the
  utilization at placement. The layout is the one of the recorded run 25
  (final DEF ``a859b390...``, GDS ``a7a0c907...``).
* ``signoff run signoff/btbp.toml --release`` gave SIGNOFF PASS (29
  items) in 2,081 s, with the same figures: power 86.0 mW, setup
  +35.1 ps, hold +3.2 ps, 999 lines per 1,000 cycles, the March in 5,380
  cycles.
* ``make views`` wrote and checked every hand-off view in 210 s, and the
  abstract's size and 933 pins and the pin order equal release 1.2's
  (``runs/release_1_2_pins.txt``).
* ``make ci`` (``.ci/run`` with an empty ``HOME``, in a fresh clone of
  commit ``9871494``, which differs from the release only in the clock
  report, which CI does not run) passed in 582 s, while the release run
  used 12 threads beside it. On the record commit ``5f751b4``, alone on
  the machine, it passed in 482 s.

Own checks of ``make signoff`` on that layout:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan (keep-out, macros, pins, grid, scan)
     - PASS
   * - utilization at placement
     - 55.27% against 54% within 1 point, open
   * - scan shift through every chain
     - PASS, 16 chains of 707 or 708 flops
   * - SLVT share
     - PASS, 6.4% of 44,129 cells
   * - hold cells
     - PASS, 904 against at most 1,000
   * - clock report
     - PASS, macro lead 73.0 to 86.7 ps at FF
   * - four-state run, bank bypass watch, lockup report
     - PASS
   * - macro clock check on the RTL and the routed netlist
     - PASS, workload, March and core reset runs

The clock report as of commit ``9871494``, which also holds each macro's
gate to its pin, passed on the same layout (the build of the main tree,
whose final DEF has the same checksum): the farthest gate stands 2.4 um
from its macro's clock pin.

Before and after
================

The release 1.2 figures come from its release record and the sign-off run
of its layout, the release 1.3 figures from the recorded run 25, whose
layout the release run rebuilt unchanged. Clock arrivals are the
sign-off's means over the registers, each midway between its early and
late value, and the clock report's lead and enable paths are on the
extracted layout.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - power on the workload at TT (``power_mw``, estimate)
     - 139.7 mW
     - 86.0 mW
   * - of it the timer's instance power
     - 85.7 mW
     - 32.0 mW
   * - macros' clock pins
     - 60.5 mW
     - 13.9 mW
   * - clock network
     - 6.5 mW
     - 4.9 mW
   * - registers
     - 8.3 mW
     - 5.5 mW
   * - mean arrival of ``clk``, SS and FF
     - 382.0 ps, 230.4 ps
     - 351.4 ps, 210.4 ps
   * - mean arrival of ``cfg_clk``, SS and FF
     - 148.2 ps, 83.4 ps
     - 107.4 ps, 59.1 ps
   * - macro clock lead over the mean of the input registers, FF
     - 86.4 to 97.0 ps
     - 73.0 to 86.7 ps (at least 71.1 ps over the earliest)
   * - worst enable path of a macro clock gate, func and mbist
     - no gate
     - +173.8 ps setup at SS, +172.0 ps hold at FF
   * - clock buffers without a load
     - 8 (``cfg_clk``)
     - 0
   * - setup slack at SS, hold slack at FF
     - +24.2 ps, +4.4 ps
     - +35.1 ps, +3.2 ps
   * - cells after synthesis, registers
     - 38,583, 10,061
     - 37,144, 11,321
   * - standard-cell area, cells placed
     - 7,550 um2, 45,993
     - 7,805 um2, 44,129
   * - utilization at placement
     - 54.84%
     - 55.27% (open)
   * - hold cells
     - 1,153 (open)
     - 904
   * - SLVT share, static IR drop
     - 10.6%, 1.20%
     - 6.4%, 0.84%
   * - mutants caught, all and control
     - 29/30, 18/20
     - 28/30, 18/20

The power split and its cause are in the record Macro power: of release
1.2's 118.5 mW charged to the macros, 54.0 mW is the planned macro power
that the sign-off adds to each macro from the limits (``[power]
macro_mw``), 60.5 mW the clock pins, 2.6 mW leakage and 1.3 mW the read
data nets; the timer applies no power to the bus input pins. In release 1.3
the macros' clock pins see 0.544 edges a cycle in a prefetch-buffer way and
0.121 in a footprint-table way, against 2.000, and the gated registers are
named in that record.

The gates' enables come from registers, so their worst paths have wide
margins: the setup path runs from ``arrays_busy`` into a footprint-table
gate, the hold path from a collar's enable register into its own macro's
gate. The clock report read the same paths with the func and the mbist
constraints. The eight ``cfg_clk`` buffers that drove nothing in release
1.1 and 1.2 are gone: the clock stage now removes every buffer left without
a load after the tree, and the clock report counts such buffers on the
finished layout (8 on release 1.2's, 0 here).

Utilization
===========

The utilization at placement is 55.27%, against the planned 54% within one
point, and ``signoff/pending`` lists it. Each way of a prefetch-buffer bank
now has its own input registers (a write enables one way, so a shared set
would move the other way's pins), and each footprint-table way has hold
registers for its pins, about 1,270 flops more at the frozen outline. The
registers hold the complement, so that the kit's inverted flop output
drives the macro pin without an inverter, which saved 128 um2 (55.51% to
55.29% at the time). The rest is the storage that holds each macro's
inputs. The outline is fixed for the drop-in, so the item stays open.

Hold cells
==========

The first layouts of the new RTL held 2,625 hold cells. Asking the
registers behind the input ports to arrive 15 ps early at SS gave 1,065 on
that RTL, 30 ps gave 1,121, and on the final RTL (counters and request
slots gated) 15 ps gave 3,262, as the misses moved into the predecode stage
that the fill buffer feeds. Without it the final RTL gave 904, so the early
clock was taken back. The count follows small changes in the tree, and it
has no margin to its bound of 1,000.

What failed on the way
======================

The first whole sign-off of the new layout (run 24) failed four items.
Slack missed hold by up to 4.6 ps in shift mode at FF on four paths from
``cfg_clk`` registers into the event counters' new gates; in shift mode
``scan_en`` holds every gate open, so the shift constraints now treat those
enables like the crossings into D pins. The RTL comparison could not read
the counters and the request slots, which a gate per element had turned
into memories, and the mutant proofs failed on the same cells, which left
25 of 30 mutants caught; both are packed arrays now. The record item
compared against release 1.1's figures until run 25 recorded the new ones.
Earlier, the locked testbench file list failed the lock check after a
collar module had been added in a file of its own; both collars are one
module now.

Surviving mutants
=================

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - No.
     - Mutant
     - Why the bench passes
   * - 13
     - an index constant inverted in the footprint table's issue rule
       (``slot_valid[0] && !slot[0].read_issued``)
     - not analysed in full; the bench's footprint checks compare the L2
       requests without their cycle, and a changed index can delay a
       table read without changing which lines are requested
   * - 30
     - address bit 5 inverted on one footprint-table way's functional
       input
     - the bit is inverted for every write and read of that way, so the
       way stores each region one set away and finds it there
   * - 95
     - ``comparing[1]`` stuck at 1 in the bypass flag of bank 0
     - the survivor of release 1.1, which ``make bank-bypass`` shows never
       changes an output (``runs/bench_cases.rst``)
   * - 101
     - the enable register of one buffer way's collar stuck at 1
     - the macro reads its held address in every cycle, or rewrites its
       last word, and no output uses those reads; the macro clock check
       does not see it either, since the clock still follows ``ce_in``,
       and only the power would show it

The bench is locked, so no test was added for 13 or 101.

Not checked
===========

Power and IR drop rest on the typical-only fakeram views. A compiled SRAM
gates its internal clock on its enable, so part of the macro saving exists
in the model only; the macros' share of the clock tree and the input
toggles are saved on silicon too. The macro clock check runs without cell
delays, and the gates' enable timing rests on static timing. The DRC deck
checked a sample of the die. The replacement LFSR of each bank still loads
on the free-running clock, because its enable comes late from the macros'
read data.
