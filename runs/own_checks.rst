=============================
Checks of the routed block
=============================

Three scripts check the routed Comrie-BTBP block beyond what the flow
reports: the share of SLVT cells, the clock latency and skew at both
corners with the macros' lead, and a four-state run of the RTL. With the
scan shift (see the run record Scan shift of the netlist) they are make
targets in ``scripts/checks.mk``, which the Makefile can include. Each one
prints its progress, ends with a ``PASS`` or ``FAIL`` line and exits
non-zero on a failure.

.. list-table:: Targets
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Runs
     - Reads
   * - ``check-vt``
     - ``scripts/check_vt.py``
     - ``build/btbp/final.def`` (or a ``.v``)
   * - ``clock-report``
     - ``scripts/clock_report.tcl`` in the router's Tcl shell
     - ``final.def`` and ``final.spef``
   * - ``four-state``
     - the simulator on ``tb/btbp_four_state_tb.sv``
     - the file list of ``tb/bench.f``
   * - ``scan-shift``
     - ``scripts/scan_shift.py``
     - ``final.v`` and ``reports/scan_chains.txt``

The results below are from the routed build of 20 December 2026, 16:29
UTC, whose stage keys match the flow files of commit ab16b9b. Each target
was run through the Makefile of commit f0a0f22 on a copy of that build in a
separate folder, so that a rerun of the flow could not change the files in
the middle of a check. The build of 16:15 (commit 6c08daa) gave the same
verdicts.

Threshold voltage share
=======================

A cell here is a standard cell of the layout. Fill, decap and tap cells and
the 20 macros are not counted. The specification allows SLVT for at most 35%
of the cells (section Threshold voltages), and ``VT_LIMIT`` or ``--limit``
sets another bound.

.. list-table:: Cells by flavour
   :header-rows: 1
   :widths: 30 35 35

   * - Flavour
     - Cells
     - Share
   * - LVT
     - 14,201
     - 27.0%
   * - RVT
     - 36,888
     - 70.1%
   * - SLVT
     - 1,529
     - 2.9%
   * - total
     - 52,618
     -

The check left out 122,008 fill, decap and tap cells and passed with
``PASS: SLVT is 2.9% of 52618 cells, within 35%``. The netlist
``final.v`` gives the same counts as the DEF.

Two failing inputs were checked. A copy of the netlist with every RVT
buffer, inverter, AO and OA cell renamed to SLVT gave 33,115 SLVT cells and
``FAIL: SLVT is 62.9% of 52618 cells, above 35%``. The real DEF with
``--limit 2.5`` gave ``FAIL: SLVT is 2.9% of 52618 cells, above 2.5%``.
Both exited with 1.

Clock report
============

The report loads the final DEF with the SS and FF libraries and reads the
extracted SPEF at each corner under the functional constraints. The arrival
of the rising edge at each clock pin is taken midway between its early and
late values, as the sign-off takes it. A register is a non-macro
edge-triggered cell, and a port register is one that the ``fill_*``,
``lkp_*``, ``fetched_*``, ``l2_*`` or ``reg_*`` ports reach through logic.

The check fails where either bound is missed.

.. list-table:: Bounds
   :header-rows: 1
   :widths: 40 40 20

   * - Bound
     - Default
     - Setting
   * - distance of any port register from the mean of its clock's registers
     - the larger of 5% of the period and 30 ps (44.4 ps on ``clk``, 200 ps
       on ``cfg_clk``), at both corners
     - ``CLOCK_PORT_SHARE``, ``CLOCK_PORT_FLOOR``
   * - lead of each macro over its earliest input register, at FF
     - 0 ps
     - ``CLOCK_LEAD_MIN``

.. list-table:: Arrival at the clock pins (ps)
   :header-rows: 1
   :widths: 12 10 10 10 10 10 10 14 14

   * - Clock
     - Corner
     - Registers
     - Min
     - Mean
     - Max
     - Skew
     - Port registers off the mean
     - Macros, min to max
   * - ``clk``
     - SS
     - 9,995
     - 333.9
     - 346.9
     - 365.3
     - 31.4
     - 14.5 (1,375)
     - 171.5 to 200.4
   * - ``cfg_clk``
     - SS
     - 58
     - 103.2
     - 104.4
     - 105.9
     - 2.7
     - 1.5 (53)
     -
   * - ``clk``
     - FF
     - 9,995
     - 203.3
     - 217.1
     - 228.5
     - 25.3
     - 9.4 (1,375)
     - 114.1 to 139.1
   * - ``cfg_clk``
     - FF
     - 58
     - 56.1
     - 57.9
     - 60.4
     - 4.4
     - 2.6 (53)
     -

The macro lead is the mean arrival of the registers that feed a macro's
inputs less the macro's own arrival, at FF. The bank macros each have 151
such registers and the region table macros 177.

.. list-table:: Macro lead at FF (ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macros
     - Macro arrival
     - Lead over the mean
     - Lead over the earliest
   * - bank 0 and 1, ways 0 and 1
     - 114.1 to 124.6
     - 94.0 to 101.3
     - 85.7 to 96.5
   * - banks 2 to 7
     - 120.9 to 137.8
     - 81.3 to 101.6
     - 77.3 to 97.7
   * - region table, ways 0 to 3
     - 135.8 to 139.1
     - 83.5 to 86.8
     - 77.9 to 81.2

The report passed with ``PASS: clock report, port registers within 5% of
the period or 30 ps of the mean, macros lead by at least 0 ps``. It ran in
the router's shell in about 10 s. As a cross-check it also ran in OpenROAD
on the build of 16:15, in about 90 s, and the two agreed within 0.5 ps on
every figure there.

The macros lead the mean of their registers by 81 to 102 ps and the
earliest register by at least 77 ps, where the specification plans about
50 ps (section Macro inputs and hold). The clock tree stage's
own report of the same build gives 6.3 to 52.6 ps. That figure is taken at
the tree stage on estimated wires, and its register side is the arrival at
the leaf buffer's output, which differed from the registers' pins by under
1 ps for the registers sampled in the extracted layout. The extra lead helps the macros' hold and costs
the register to macro setup paths the same time, which this report does not
time.

The failing run set ``CLOCK_LEAD_MIN=95``, ``CLOCK_PORT_SHARE=1`` and
``CLOCK_PORT_FLOOR=5``. It reported 18 missed bounds (both corners of
``clk`` and 16 macros) and exited non-zero::

   clock report: clk at slow: a port register is 14.5 ps from the mean, above 8.9 ps
   clock report: clk at fast: a port register is 9.4 ps from the mean, above 8.9 ps
   clock report: u_buffer.u_bank1.u_way0.u_macro: leads its earliest input register by 86.9 ps, below 95 ps
   ...
   clock report: u_footprint.u_region_table.u_region_way3.u_macro: leads its earliest input register by 77.9 ps, below 95 ps
   FAIL: clock report, 18 bounds missed

Four-state run
==============

The ``four-state`` target writes a file list from ``tb/bench.f`` with
``tb/btbp_four_state_tb.sv`` in place of the main testbench, and runs the
simulator on it with the top ``btbp_four_state_tb``. The run on commit
f0a0f22 passed::

   four_state: clear done at cycle 272
   four_state: 1104 cycles, 369 lines, 965 responses to 968 lookups
   BENCH PASS
   PASS: four-state run

It fails when the simulator exits non-zero or the log holds no ``BENCH
PASS`` line. A copy of the project whose top drives ``mbist_fail`` with an
unknown value failed it: ``four_state: 1098 errors``, ``BENCH FAIL``, exit
status 2. A copy without the reset of ``l2_req_valid`` still passed, because
the bench holds ``l2_req_ready`` high from the start and the queue clears the
flop in the first cycle, so the run does not show a reset that a ready input
can stand in for.

Not covered
===========

* The skew of all registers is reported but has no bound. Only the port
  registers are held to the sign-off's rule.
* The clock report reads the functional constraints only. Shift and MBIST
  modes were not reported.
* Register to macro setup with the measured lead was not timed.
* The threshold share counts instances, not area or leakage.

Floorplan and scan targets
==========================

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
design. On the build of commit ``ab16b9b`` it ended ``CHECK PASS``:
utilization 54.84% (cells 7,204, taps 262 and macros 25,281 um2 over the
59,711 um2 of core outside the keep-out), the keep-out blocked and empty of
cells and of wires and vias below M5, every macro in its planned orientation
with its pins facing a 10 um channel, 931 pins on their edges, signals on M1
to M7 and supply pins on M9, and 16 chains of 628 to 629 flops.

It was seen to fail on bad copies of a placed design: a bank macro flipped
from MY to R0 (macros FAIL, pins not facing the channel), one cell moved into
the keep-out (keep-out FAIL), an M2 via in the keep-out and a signal pin on
M8 (keep-out and layers FAIL), a pin moved off its edge (pins FAIL), and a
netlist stitched into unbalanced chains of 63 to 183 flops (scan FAIL). Each
ended ``CHECK FAIL`` with exit status 1.

Flow checks in CI
=================

``make ci-flow`` fails on an unconstrained endpoint, a misplaced macro or a
floating supply pin (from the placement stage's checks) and on a constraint
that matches nothing (from the logs). A copy of the project with
``set_load 5 [get_ports no_such_port]`` added to the func SDC failed it at
the synthesis log's warning that nothing is named ``no_such_port``, with exit
status 2.
