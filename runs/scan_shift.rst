==========================
Scan shift of the netlist
==========================

The routed Comrie-BTBP block holds 10,053 scan flops in 16 chains of 628 or
629 flops. Chains 0 to 2 start in the ``cfg_clk`` domain and pass into
``clk`` through one lockup latch each. The ASAP7 scan flop (SDFH) has only
QN, so every flop inverts, and timing repair has put pairs of inverters on
some scan paths as well. This record covers the shift test of the routed
netlist, ``build/btbp/final.v``, and its runs on the current build.

Running the test
================

You run the test with ``make scan-shift`` once ``scripts/checks.mk`` is
included, or directly::

   python3 scripts/scan_shift.py --netlist build/btbp/final.v \
       --chains build/btbp/reports/scan_chains.txt --work build/btbp/scan_shift

The script works in two steps, and it fails if either one finds a fault.

1. It traces every chain in the netlist from ``scan_in[n]`` through buffers,
   inverters, lockup latches and the SI and QN pins of the flops to a scan
   output, and compares the flop count, the lockups and the first and last
   flop with the chain report of the stitch.
2. It runs the simulator on the netlist with ``tests/scan_shift_tb.sv``. The
   chain lengths come from the chain report and the inversion of each chain
   from the trace, so nothing about the chains is typed into the testbench.

.. list-table:: Shift conditions
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Value
   * - ``test_mode``, ``scan_en``
     - 1 throughout
   * - ``clk``, ``cfg_clk``
     - one 5.0 ns clock on both pins, in phase
   * - ``rst_n``, ``cfg_rst_n``
     - 1
   * - other inputs
     - 0
   * - ``scan_in[n]``
     - a lone 1 in zeros and a lone 0 in ones (each at bit n + 1, so that
       every chain differs), then a 32-bit LFSR with a seed of its own

Each chain is shifted for 2,532 cycles, four times the longest chain plus
16. From cycle L on, ``scan_out[n]`` must equal the input bit of L cycles
earlier, inverted where the chain inverts. The first L outputs come from the
unknown start state and are not compared.

The cell models are made at run time in the work folder. Only the RVT
Verilog models ship with the kit, so the LVT and SLVT cells are renamed
copies. Every register output in those copies has 20 ps of delay, so that
no flop depends on the order in which the simulator evaluates the
zero-delay clock buffers ahead of it. The macros use the project's models
in ``tb/macros``.

Results on the current build
============================

The build is the routed block of 20 December 2026, 16:29 UTC. Its
synthesis, placement and finishing keys match the flow files of commit
ab16b9b, and the make targets of commit f0a0f22 ran the checks of commit
8b5ed3d on a copy of it. The build of 16:15 (commit 6c08daa) gave the same
verdicts once the trace fix described below was in.

.. list-table:: Chains traced and shifted
   :header-rows: 1
   :widths: 10 12 12 14 12 14 16

   * - Chain
     - Flops
     - Lockups
     - Inverters
     - Inverts
     - Bits checked
     - Mismatches
   * - 0 to 2
     - 628
     - 1
     - 2 to 6
     - no
     - 1,905
     - 0
   * - 3, 6, 9, 12, 15
     - 629
     - 0
     - 4 to 22
     - yes
     - 1,904
     - 0
   * - 4, 5, 7, 8, 10, 11, 13, 14
     - 628
     - 0
     - 0 to 28
     - no
     - 1,905
     - 0

Every chain ended at its own scan output, as the chain report gives it, and
all 30,475 compared bits matched. The run ends as follows::

   16 passed, 0 failed
   SCAN SHIFT PASS
   PASS: scan shift of .../final.v, 16 chains

The whole test takes about 5 s.

The first run on the build of 16:15 failed in the trace. Chain 11 ends through a
``CKINVDCx20`` inverter that repair put between its last flop and
``scan_out[11]``, and the trace followed only cells named ``INV``, ``BUF``
and ``HB``. The simulation of the same run passed on all 16 chains. The
trace now follows ``CKINV`` cells too (commit 0d4bc6e).

.. list-table:: Before and after the trace fix
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Trace
     - Simulation
   * - before 0d4bc6e
     - chain 11 reaches nothing after its last flop
     - 16 passed
   * - after
     - 16 chains as reported
     - 16 passed

Failing inputs
==============

With ``--fault swap``, ``cut`` or ``enable`` the script writes a copy of the
netlist with one fault into its work folder and runs both steps on the copy.
Each of the three was run on both builds, with the same figures, and each
failed as it should.

.. list-table:: Faults put into netlist copies
   :header-rows: 1
   :widths: 22 38 40

   * - Fault
     - Trace
     - Simulation
   * - SI pins of a flop in chain 3 and one in chain 9 swapped
     - chain 3 ends at ``scan_out[9]`` with 734 flops, chain 9 at
       ``scan_out[3]`` with 524
     - chains 3 and 9 fail (1,395 and 1,445 mismatches from cycle 629)
   * - SI pin of flop 315 of chain 3 tied low
     - chain 3 reaches nothing after 314 flops
     - chain 3 fails (930 mismatches from cycle 633)
   * - SE pin of the same flop tied low
     - passes, because the chain is whole
     - chain 3 fails (1,904 mismatches from cycle 629)

Each run ends with ``SCAN SHIFT FAIL``, the simulator's exit 1 and
``FAIL: scan shift of .../final_FAULT.v``, and the script exits with 1. The
last fault shows that the simulation sees faults that the trace does not.

What the test leaves out
========================

* Shift timing. The simulation runs without delays, so hold on the scan
  paths and the lockup latches' timing are left to the timer's shift mode.
* Capture. No pattern is loaded into the logic and captured with
  ``scan_en`` at 0.
* The lockup latches are checked only with both clocks in phase.
* The order of the flops inside a chain. Only the count and the first and
  last flop are compared with the chain report.
