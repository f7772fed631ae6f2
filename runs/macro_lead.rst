================
Macro clock lead
================

The specification planned the macros' clocks about 50 ps ahead of their bank
input registers at FF. The clock report of the layout signed off at commit
``7582bcb`` measured 81 to 102 ps over the mean of the registers and at least
77 ps over the earliest (the run record Checks of the routed block). The tree
stage's own report of the same build gave 29 to 53 ps.

Cause
=====

The tree stage hangs each macro's clock buffer on the ungated net of the
register tree that arrives the lead plus the buffer earlier than the
registers' leaf, and moves the tap one level at a time until the lead reads
35 to 80 ps. It reads these arrivals on estimated wires. Extraction then adds
about 40 ps to the registers' side, whose leaves are long and loaded, and
little to each macro's own short branch. For a third of the macros the tap is
already the root net of the tree, so an earlier tap does not exist, and a
later tap would leave the lead near 50 ps only if the stage knew the
extraction's share in advance.

Decision
========

The measured lead became the specification's value (section Macro inputs and
hold, commit ``985ada2``): 70 to 110 ps over the mean of a macro's input
registers and at least 50 ps over the earliest, at FF on the extracted
layout. The larger lead helps the macros' 50 ps hold and takes the same time
from the paths into the macros, which have the slack to give. The read path
out of the macros gains it. ``make clock-report`` holds the lead to that
range and prints the worst slack of both path sets.

On the layout of commit ``d48ed75`` (flow unchanged since ``92f753c``, chains
stitched by clock leaf) the report gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Macro arrival at FF (ps)
     - Lead over the mean (ps)
     - Lead over the earliest (ps)
   * - bank 0, ways 0 and 1
     - 112.6 to 113.8
     - 100.8 to 102.0
     - 96.0 to 97.3
   * - banks 1 to 7
     - 121.1 to 138.9
     - 79.7 to 100.1
     - 76.8 to 95.0
   * - region table, ways 0 to 3
     - 136.9 to 140.1
     - 82.2 to 85.4
     - 76.6 to 79.8

.. list-table:: Worst slack of the macro paths (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Paths
     - Setup at SS
     - Hold at FF
   * - registers to macro inputs
     - +113.1
     - +46.0
   * - macro read to registers
     - +171.2
     - +95.7

The report ended with ``PASS: clock report, port registers within 5% of the
period or 30 ps of the mean, macros lead their input registers by 70 to 110
ps and their earliest by at least 50 ps``. Run with ``CLOCK_LEAD_MAX=90`` on
the same layout it missed 10 bounds, for example ``u_buffer.u_bank4.u_way0.u_macro:
leads its input registers by 100.1 ps, outside 70 to 90 ps``, and exited
non-zero.

Not done
========

The tap choice was not changed, so the stage still aims at 50 ps on
estimated wires. The report times the macro paths in the func mode only.
