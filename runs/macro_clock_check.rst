==================
Macro clock check
==================

From release 1.3 each macro is clocked through its own gate and its inputs
hold between accesses (Comrie-BTBP specification, section Macro clocks and
inputs). ``make macro-clock-rtl`` and ``make macro-clock-netlist`` check both
rules in simulation. A monitor (``tests/macro_clock_monitor.sv``) is bound
into both macro models, so it runs unchanged on the RTL and on a netlist, and
``scripts/macro_clock.mk`` runs the locked testbench once for each test in
``MACRO_CLOCK_TESTS`` (``workload``, ``mbist`` and ``core_reset`` by default).

Rules
=====

The monitor samples ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` at each
rising edge of the testbench's core clock and counts the rising edges at the
macro's own clock pin between two falling edges. A cycle fails when:

* the macro gets an edge while ``ce_in`` is low, none while it is high, or
  ``ce_in`` or the clock pin is unknown,
* address or write enable changed in a cycle that does not end in an access,
* write data changed in a cycle that does not end in a write.

The judged run starts at the first rising edge with ``rst_n`` high, so the
clear after the power-on reset and every later core reset are judged. The 39
power-on cycles before it are left out, because ``ce_in`` and the gated
clocks are unknown until the synchronized reset reaches the enables (a probe
that judged them failed only edges 1 to 4, with ``ce_in`` unknown). Cycles
with ``scan_en`` or ``test_mode`` set are left out too, since the test enable
opens every gate; ``core_reset`` has 5 such cycles and is allowed no more.

A run fails unless the simulator exits with 0 within its time limit, the
log holds the test's closing line and ``BENCH PASS``, all 20 macros are seen
and the monitor prints ``MACRO CLOCK PASS``. The ``mbist`` run also fails
unless every macro is accessed while ``mbist_en`` is high, and ``core_reset``
unless ``rst_n`` is low in a judged cycle.

Results
=======

On the RTL of commit ``6a10f60`` and on the routed netlist of commit
``ec5cceb`` (the same RTL) every run passed in 1 to 8 s, with no mismatch
and no input change outside an access. The figures below are the netlist's
and equal the RTL's. The workload window's share of cycles with ``ce_in``
high is the one that the power figures use:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - Prefetch buffer
     - Footprint table
     - Cycles judged
   * - ``workload``, 8,000-cycle window
     - 31.6%
     - 5.8%
     - 14,063 in all
   * - ``mbist``
     - 67.2%
     - 61.1%
     - 9,217
   * - ``core_reset``
     - 53.1%
     - 45.8%
     - 45,482, 942 of them in core reset

Failing inputs
==============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - RTL before the gates (commit ``4d7ea74``)
     - every run fails: in the workload 216,539 clock mismatches and 159,677
       input changes without an access
   * - release 1.2's routed netlist
     - every run fails with the same counts
   * - a footprint-table collar that shows the request slot's write data in
       a read
     - the workload run fails with 2,855 write data changes without a write
   * - an extra macro edge in the first cycle of a core reset
     - ``core_reset`` fails with 312 mismatches, the others pass
   * - a macro edge dropped in March reads
     - ``mbist`` fails with 40 mismatches, the others pass
   * - a 2 s time limit, a test-mode allowance of 0, a misspelled test name,
       an empty test list
     - each fails

What is not checked
===================

The netlists run without cell delays, so a glitch that needs real delays is
not seen; the enable timing of the gates is left to static timing (the clock
report and the sign-off). Inputs are compared once a cycle, so a value that
changes and returns within a cycle is not counted, and read data is not
checked. Only seed 1 was run, and the nine other bench runs were checked on
the RTL alone (all passed). Where each gate stands and that it drives only
its macro's clock pin are checked by the clock report, not here: on the
release 1.3 layout the farthest gate stood 2.4 um from its pin, within the
report's bound of 10 um, and a bound of 0.5 um failed it.
