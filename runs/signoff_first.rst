First whole sign-off run
========================

The whole sign-off ran once on a saved copy of the routed and filled layout
of the flow at commit ``6c08daa`` (RTL as of ``f2766fe``), in all three modes
(func, shift, mbist) at the SS, TT and FF corners. No GDS was written yet.
The verdict was SIGNOFF FAIL, with 21 checks passed.

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, placement,
macros, grid, routing, power, ir, parasitics, corners, slack, clocks,
constrained, exceptions, goals. Not applicable: frozen, antenna (the kit has
no antenna rules), rebuilt, levels, faults.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, SS (func, mbist)    +34.0 ps
setup slack, SS (shift)          +731.6 ps
hold slack, FF (all modes)       +4.3 ps
clock latency at SS              356 ps
clock skew                       31 ps
port skew                        15.7 ps
clock slew at TT                 25.9 ps
power (workload run, TT)         139.9 mW, of which macros 118.5 mW
static IR drop                   10.8 mV, 1.54% of the supply
utilization (sign-off's, whole   55.8%
core)
router markers                   0
===============================  =====================================

Power and IR drop are estimates: the macros have a typical timing view
only, and their power comes from their Liberty and the specification's
figures of 3.0 and 1.5 mW per macro.

Failed classes, with their cause and fix:

* gatesim: every run failed at cycle 4 with "reg_ack rose without a
  request". Netlist runs start from random flops, and the bench judged
  ``reg_ack`` before the configuration reset had acted; it also released that
  reset after fewer than four ``cfg_clk`` edges. The bench now holds the
  configuration reset for six edges and judges ``reg_ack`` only after it.
* structure: the three scan lockup latches and the 26 register-port input
  bits that no register holds (address bits 1:0, write data bits 31:8) were
  not listed. Both are listed now, with their reasons.
* crossings: no entry was listed. Entries now cover the two reset
  synchronizers, the ``mbist_en`` synchronizer, the request and done levels of
  the register handshake, and the held address, write data and read data.
* electrical: three ``scan_in`` ports had lost their input buffers to
  repair. The flow now keeps the scan port buffers (commit ``ab16b9b``).
* sdc: the configuration gave no budget, driver or load for the scan and
  MBIST ports, nor any port budget in shift mode. All ports now have them.
* drc, lvs: no GDS. The finish stage now streams one.
* record: ``runs/signoff.csv`` had no row yet.
