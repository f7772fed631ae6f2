==================
Macro clock check
==================

Each macro is clocked through its own gate, which opens in exactly the
cycles in which the macro is accessed (Comrie-BTBP specification, section
Macro clocks and inputs). From release 1.4 the two ways of a prefetch-buffer
bank share the bank's input registers again. Address and write enable load
for an access of either way and write data for a write of either way, so a
write to one way moves the other way's pins while that way's clock stays
stopped. The footprint-table ways have no hold registers any more, so their
pins follow the request slots outside MBIST.

You run the check with ``make macro-clock-rtl`` and ``make
macro-clock-netlist``. The clock monitor (``tests/macro_clock_monitor.sv``)
is bound into both macro models, so it runs unchanged on the RTL and on a
netlist. On the RTL the enable monitor (``tests/macro_enable_monitor.sv``)
is bound into the bank and the footprint table as well, because only the
RTL has those modules. ``scripts/macro_clock.mk`` runs the locked
testbench once for each test in ``MACRO_CLOCK_TESTS`` (``workload``,
``mbist`` and ``core_reset`` by default).

Rules
=====

The clock monitor samples ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in``
at each rising edge of the testbench's core clock and counts the rising
edges at the macro's own clock pin between two falling edges. It judges a
cycle 1 ps after the falling edge, when all 20 monitors have sampled, so
that each prefetch-buffer way can see the other way of its bank. The ways
are paired by the bank and way numbers in the instance path, which the RTL
and the flat netlist (``\u_buffer.u_bank3.u_way1.u_macro``) both contain.

.. list-table:: Rules of the check
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - A cycle fails when
   * - clock
     - a macro gets an edge while ``ce_in`` is low, none while it is high,
       or ``ce_in`` or the clock pin is unknown
   * - input
     - a prefetch-buffer macro's ``addr_in`` or ``we_in`` changed and
       neither macro of its bank has ``ce_in`` high, or its ``wd_in``
       changed and neither macro of its bank has ``ce_in`` and ``we_in``
       high
   * - enable (RTL)
     - a macro's ``ce_in`` differs from the access that the logic asked of
       its way, as given below

The enable of prefetch-buffer way ``w`` in cycle t+1 must equal, at cycle
t, ``!logic_rst && (mbist_cmd.active ? (mbist_cmd.read || mbist_cmd.write)
: (lookup_claim || reading || (writing && write_way == w)))``. The enable
of footprint-table way ``k`` in cycle t must equal ``read || write`` of the
MBIST command registered at t-1 while that command is active, and otherwise
``issue && (!issue_write || issue_writeback_way == k)`` at t. The monitor
registers the command from the table's ``mbist_cmd`` input itself, cleared
in reset as the collars do, rather than taking the collar's registers.

Two kinds of input movement are counted and reported but never fail a run.
These are the pins of a prefetch-buffer way that move for the other way's
access alone, and the pins of a footprint-table way that move in a cycle
without an access of that way. Each is reported as toggled pins per 1,000
cycles, summed over the group's macros, for the power figure.

The judged run starts at the first rising edge with ``rst_n`` high, so the
clear after the power-on reset and every later core reset are judged. The
39 power-on cycles before it are left out, because ``ce_in`` and the gated
clocks are unknown until the synchronized reset reaches the enables. Cycles
with ``scan_en`` or ``test_mode`` set are left out too, since the test
enable opens every gate. ``core_reset`` has 5 such cycles and is allowed no
more. The input and enable rules also skip the cycle after one.

A run fails unless the simulator exits with 0 within its time limit, the
log holds the test's closing line and ``BENCH PASS``, all 20 macros are
seen and paired and the monitor prints ``MACRO CLOCK PASS``. On the RTL the
enable monitor must also cover all 20 enables and see the MBIST clear, the
workload must exercise every kind of access, and the March must read the
macros. The ``mbist`` run also fails unless every macro is accessed while
``mbist_en`` is high, and ``core_reset`` unless ``rst_n`` is low in a
judged cycle.

Results
=======

The RTL of commit ``7858ff9`` and its first routed netlist passed every
run, with no clock mismatch, no input change outside a bank access and no
enable mismatch. The RTL target took 13 s, as with release 1.3's monitor on
the same RTL (its runs took 2 to 7 s, and 3 to 10 s on a loaded machine),
and the netlist runs took 5, 4 and 8 s. The nine other bench
tests (``bank_loop``, ``refill``, ``regions``, ``cfg_reset``,
``registers``, ``predecode``, ``mbist_fault``, ``random`` and
``footprint``) passed on the RTL in 1 to 3 s each. The netlist's figures
below equal the RTL's. The duties are those of release 1.3:

.. list-table:: Share of cycles with ``ce_in`` high
   :header-rows: 1
   :widths: 34 22 22 22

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

.. list-table:: Input toggles per 1,000 cycles, summed over 16 and 4 macros
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run
     - Buffer, other way's access alone
     - Buffer, own access
     - Footprint, no access of the way
     - Footprint, own access
   * - ``workload``, window
     - 30,979
     - not counted
     - 5,800
     - not counted
   * - ``workload``, judged run
     - 22,526
     - 35,052
     - 4,244
     - 1,020
   * - ``mbist``
     - 4,876
     - 311,357
     - 62
     - 104,408
   * - ``core_reset``
     - 4,927
     - 23,018
     - 832
     - 3,810

In the workload the buffer pins moved for the other way's access in
10,361 cycles, which is exactly the number of bank writes (5,401 to way 0
and 4,960 to way 1), and 94% of those toggles are write data. The footprint
pins moved without an access of the way in 3,166 cycles. At the Liberty's
0.013 pJ a toggle and the 0.889 ns clock, the window's figures come to about
0.45 mW for the buffer and 0.09 mW for the footprint table. The timer
charges only the ``we_in`` share of this, because it applies no power to
the bus pins.

The enable monitor saw these accesses on the RTL:

.. list-table:: Accesses seen by the enable rule
   :header-rows: 1
   :widths: 28 24 24 24

   * - Kind
     - ``workload``
     - ``mbist``
     - ``core_reset``
   * - lookups (bank cycles)
     - 13,066
     - 2,348
     - 18,720
   * - install reads
     - 10,361
     - 1,446
     - 6,987
   * - writes to way 0 and way 1
     - 5,401 and 4,960
     - 1,276 and 170
     - 4,705 and 2,275
   * - footprint reads and writes
     - 478 and 474
     - 0 and 0
     - 295 and 243
   * - MBIST reads and writes, banks
     - 0 and 2,048
     - 20,480 and 24,576
     - 0 and 163,848
   * - MBIST reads and writes, table
     - 0 and 256
     - 2,560 and 3,072
     - 0 and 20,481

The same monitor on release 1.3's routed netlist passed as well. The
workload's figures show what the release 1.4 change costs in input
movement:

.. list-table:: Workload, toggles per 1,000 cycles over the judged run
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Release 1.3
     - Release 1.4
   * - buffer, other way's access alone
     - 0
     - 22,526
   * - buffer, own access
     - 35,112
     - 35,052
   * - footprint, no access of the way
     - 0
     - 4,244
   * - footprint, own access
     - 1,667
     - 1,020

Failing inputs
==============

Each changed design below was a copy of the RTL of commit ``7858ff9`` with
one change, run with ``make macro-clock-rtl`` and ``BENCH_LIST`` naming the
copy. The forced enable was an extra file in the copy's list.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Input
     - Result
   * - release 1.3's monitor, which required every input to hold between
       the macro's own accesses, on the release 1.4 RTL
     - every run fails, the workload with 13,527 input changes and 12,361
       write data changes without an access
   * - every macro's clock pin tied to the core clock
     - the clock rule fails every run, with 216,539 mismatches in the
       workload, 62,666 in ``mbist`` and 440,203 in ``core_reset``, while
       the input and enable rules pass
   * - ``u_buffer.u_bank2.u_way0.u_collar.macro_ce`` forced to 1
     - the enable rule fails every run (10,115, 2,775 and 21,053
       mismatches, ``enable mismatch at edge 40, bank 2 way 0, ce_in 1
       where 0 was asked``). The clock and input rules see nothing, since
       the clock follows the stuck enable and way 1 always has an access of
       the other way. The bench fails too (115, 15 and 48 errors), because
       way 0 now takes every write to way 1 through the shared write enable
   * - the bank's address gate enable tied to 1
     - the input rule fails every run with 41,842, 6,436 and 45,718 changes
       without a bank access, and the bench passes
   * - the bank's write data gate enabled for every access
     - the write data rule fails every run with 29,440, 26,002 and 32,496
       changes without a bank write, and the bench passes
   * - footprint-table enables high in every cycle without a write to
       another way
     - the enable rule fails every run (51,424, 14,340 and 97,852
       mismatches), while the bench, the clock rule and the input rule pass
   * - the enable monitor left out of the RTL's file list
     - ``mbist`` fails with ``enable rule on 0 ways, 20 expected``

What is not checked
===================

The enable rule runs on the RTL alone. The netlist keeps the same enables
only as far as the equivalence check shows, and its runs judge the clock
and input rules. The netlists run without cell delays, so a glitch that
needs real delays is not seen, and the enable timing of the gates is left
to static timing (the clock report and the sign-off). Inputs are compared
once a cycle, so a value that changes and returns within a cycle is not
counted. A pin that changes to or from an unknown value counts as a
toggle. This happens at the first clear and, on the footprint pins, in up
to five cycles of a run after it, while the request slots still hold
unknown fields. Read data is not checked. Only seed 1 was
run, the nine other bench tests ran on the RTL alone, and the failing
inputs were run on the RTL and not as netlists.
