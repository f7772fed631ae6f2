===========
Macro power
===========

The block's power is estimated by the sign-off at TT in the functional
mode, with the activity of the workload run (``test=workload``, clk at
0.889 ns). The release 1.2 figures below come from the sign-off run of
release 1.2's layout (release commit ``8528529``, configuration
``btbp-eco1``), and the release 1.3 figures from the recorded sign-off run
of the layout built at commit ``c671839`` (run 25 in ``runs/README.rst``).
They split the timer's instance power into the 20 macros, the clock
network, the registers and the logic, and the macros further into their
clock pins, input pins, output nets and leakage.

Split
=====

``scripts/power_split.py`` makes the split from a sign-off output folder
and the Liberty files that the sign-off's power script lists::

   python3 scripts/power_split.py build/signoff/btbp-eco1 --config signoff/btbp.limits.toml

The script prints the split, the macros' internal power by pin and the
macros' activity. It exits with 1 if the parts differ from the sum of
``power/instances.tsv`` by more than 0.1%, if that sum differs from the
report's internal, switching and leakage figures, if the macros' per-pin
power differs from their internal power by more than 0.1%, if an instance
cannot be classified, or if an input is missing or a line cannot be read.
With ``--config`` it also checks the power that the sign-off adds to the
macros against ``[power] macro_mw``.

The clock network is every instance that the sign-off's clock report lists
on a clock net (clock buffers and clock gates), so it holds the clock nets'
switching. Registers are the flip-flops and the two lockup latches. Logic
is everything else, hold cells included.

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Release 1.2
     - Release 1.3
   * - macro clock pins
     - 60.52
     - 13.90
   * - macro input pins
     - 0.13
     - 0.11
   * - macro output nets
     - 1.32
     - 0.27
   * - macro leakage
     - 2.58
     - 2.58
   * - clock network
     - 6.47
     - 4.90
   * - registers
     - 8.26
     - 5.54
   * - logic
     - 6.45
     - 4.74
   * - total, instance power
     - 85.72
     - 32.03
   * - added to the macros by ``[power] macro_mw``
     - 54.00
     - 54.00
   * - sign-off figure ``power_mw``
     - 139.72
     - 86.03

The clock network, register and logic rows equal the sign-off's
``clock_power_mw``, ``sequential_power_mw`` and ``combinational_power_mw``.
The four macro rows sum to 64.54 mW in release 1.2 and 16.85 mW in release
1.3, and the sign-off's ``macro_power_mw`` (118.54 and 70.85 mW) is that
plus the 54.00 mW added.

Release 1.3
===========

Each macro is now clocked only in a cycle with an access (Comrie-BTBP
specification, section Macro clocks and inputs). In the workload the
prefetch-buffer ways see 0.544 clock edges a cycle (``ce_in`` high in
27.2% of the cycles) and the footprint-table ways 0.121 (6.1%), against
2.000 before, so the macros' clock pins fall from 60.52 to 13.90 mW. A
macro without a clock edge keeps its read data, which therefore toggles
4.96 times a cycle in a prefetch-buffer way instead of 23.9, and the held
inputs bring its write data from 26.8 toggles a cycle to 1.37. The clock
network loses the macros' last stage but gains the new gates.

The register row fell from 8.26 to 5.54 mW. These registers loaded in
every cycle before and are now clocked only when they load:

.. list-table:: Registers gated in release 1.3, workload power (mW)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Registers
     - Flops (1.2, 1.3)
     - Release 1.2
     - Release 1.3
   * - prefetch-buffer bank input registers and collars: one input set a
       way, address per access and write data per write, and the MBIST
       command and compare registers only around a test, a clear or a
       reset
     - 1,416, 2,384
     - 2.54
     - 0.66
   * - footprint-table collars, with the new hold registers
     - 76, 368
     - 0.11
     - 0.02
   * - event counters, only in a cycle with an event, a clear or a reset
     - 384, 384
     - 0.55
     - 0.14
   * - footprint table's request slots, only when their contents change
     - 236, 236
     - 0.33
     - 0.02

The figures come from the sign-off's instance power, summed over the
flops of each group. Registers that stay on the free-running clock load
in most cycles (the write buffer's ages, the lookup response, the lookup
pipeline), with one exception: each bank's replacement LFSR (16 flops,
0.17 mW for the eight) steps only when a compare chooses a random way. Its
enable comes from the macros' read data through the tag compare, late in
the cycle, so a gate there would put the read path on a clock gate's
enable, whose clock runs ahead of the registers; it was left free.

Why the macros show 118.5 mW
============================

A count from the macros' Liberty with the workload's activity gives about
70 mW (60.52 mW for the clock pins, 6.76 mW for the input pins and
2.58 mW of leakage). The sign-off's 118.54 mW is not a higher reading of
the same tables. It holds a second, separate estimate of the macros.

The sign-off adds a fixed power to each macro instance from ``[power]
macro_mw`` of its configuration, a key documented as "added to each
instance of this macro". The limits give the specification's planned
macro figures there, for the static drop::

   # macro power estimates for the static drop
   [power]
   macro_mw.fakeram_256x128 = 3.0
   macro_mw.fakeram_256x64 = 1.5

That is 16 x 3.0 + 4 x 1.5 = 54.00 mW. The instance power in
``power/instances.tsv`` sums to 85.72 mW, of which the macros hold
64.54 mW, and the report reads ``power_mw`` 139.72 and ``macro_power_mw``
118.54, both exactly 54.00 mW higher. The Liberty power and the planned
figures estimate the same macros, so the sign-off's total counts the macros
twice. The static drop check uses the same power.

.. list-table:: From the Liberty count to the sign-off's macro figure (mW)
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Macros
   * - Liberty count: clock pins, every input pin, leakage
     - 69.86
   * - less the input tables inside ``bus()`` groups, which the timer does not apply
     - -6.63
   * - plus the read data nets' switching, charged to the macros
     - +1.32
   * - timer's instance power
     - 64.54
   * - plus ``[power] macro_mw``
     - +54.00
   * - sign-off ``macro_power_mw``
     - 118.54

**Clock pins.** Each macro's clock pin has one table for each edge and no
condition on ``ce_in``::

   pin(clk)   {
       ...
           rise_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")
           fall_power(fakeram_256x128_energy_template_clkslew) {
               values ("1.345, 1.345")

The activity gives every macro clock pin 2.000 edges per cycle, which is
the free-running core clock::

   set "::so::activity(u_buffer.u_bank0.u_way0.u_macro.clk)" {2.24967e+09 0.49943}

The timer charges 1.345 pJ on each edge, so 2.69 pJ per cycle and
3.026 mW per macro, 60.52 mW for the 20. Both macro types have the same
clock energy. The charge is the same in an idle cycle, although ``ce_in``
is high in only 27.2% of the cycles of a prefetch-buffer way and 6.1% of a
footprint-table way.

**Input pins.** Every input table holds 0.013 pJ a toggle. The timer
applies those of the scalar pins ``ce_in`` and ``we_in`` (0.13 mW), and
none of those inside ``bus(addr_in)`` and ``bus(wd_in)``. With one macro
in the timer alone, a toggle rate of 1e9 per second on ``ce_in`` or
``we_in`` raised its internal power by 13.0 uW, and the same rate on
``addr_in[3]`` or ``wd_in[3]`` changed nothing. On the release's layout,
the timer was given the sign-off's inputs and the activity of one pin
group of all 20 macros was set to zero at a time:

.. list-table:: Timer's macro power by pin group, release 1.2 (mW)
   :header-rows: 1
   :widths: 40 30 30

   * - Pin group
     - Timer
     - Liberty and activity
   * - ``clk``
     - 60.516
     - 60.516
   * - ``ce_in``
     - 0.085
     - 0.085
   * - ``we_in``
     - 0.046
     - 0.046
   * - ``addr_in``
     - 0
     - 0.31
   * - ``wd_in``
     - 0
     - 6.32
   * - ``rd_out``, switching of the read data nets
     - 1.315
     - 1.315 (``switching_w``)

By the Liberty the bus pins would add 6.63 mW, nearly all of it write
data, which toggles 26.8 times a cycle in each prefetch-buffer way while
``we_in`` is high in 11.0% of the cycles. The two conditions on the write data tables (``we_in`` and
``!we_in``) hold the same energy and together cover every cycle, so they
change nothing.

**Output nets.** The read data nets' switching, 1.32 mW, is charged to the
macros, because they drive those nets. The macro model turns the read data
unknown at every clock edge with ``ce_in`` low, and the simulator gives
the unknowns values, so read data toggles 23.9 times a cycle in each
prefetch-buffer way (0.19 a bit). Even one toggle a bit in every cycle
would give under 8 mW, far from the 54 mW.

**Activity.** The macros' clock pins carry exactly the core clock's rate
(2.000 edges per cycle at 0.889 ns), and every macro pin was annotated, as
the sign-off's item ``annotated`` reports (100% of 196,513 pins). The
activity is not the cause.

Model and silicon
=================

These figures rest on the typical-only fakeram views, whose energies are
placeholders and not characterised. A compiled SRAM gates its internal
clock on its enable, so it draws little clock power in a cycle with the
enable low. Part of a saving from gating the macros' clocks therefore
exists in the model only, where every edge costs 1.345 pJ. The saving on
the clock tree's last stage, which drives the macros' clock pins, and on
the input toggles that gating holds back is made on silicon too.

Not checked
===========

The script splits the macros by the Liberty and the activity. The timer's
own figures by pin group were taken for release 1.2 only. The register
groups of release 1.3 were summed from the instance power by flop name and
clock source, outside the script. The macro tables
are flat in slew, so the script takes the mean of a table and
notes where a table varies. Conditions (``when``) are evaluated with the
pins taken as independent. Whether ``[power] macro_mw`` should stay in the
power figure was not decided here. Glitches are not counted by the
sign-off.
