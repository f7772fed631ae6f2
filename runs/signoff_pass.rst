Second whole sign-off run: PASS
===============================

The second whole sign-off ran on the layout that ``make finish`` rebuilt at
commit ``6f5e715`` (RTL frozen at ``35ede65``), in all three modes at the
SS, TT and FF corners, with ``--record``. It ended::

   SIGNOFF PASS btbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in the run that writes
``runs/signoff.csv``.

``make signoff`` then ran in a clean clone of commit ``7582bcb``: it rebuilt
every stage from the RTL to the GDS, ran the whole sign-off and the
project's own checks, and ended::

   SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: PASS, sign-off and check-floorplan scan-shift check-vt clock-report four-state

It took 38 minutes, and its figures equal those below, since the flow runs
at a pinned thread count and gives the same layout. The record check held
17 figures to ``runs/signoff.csv``. The project's own checks passed on the same build:
``check-floorplan``, ``scan-shift`` (16 chains), ``check-vt`` (SLVT 2.9% of
52,618 cells), ``clock-report`` and ``four-state``.

===============================  =====================================
Figure                           Value
===============================  =====================================
setup slack, SS (func, mbist)    +35.7 ps
setup slack, SS (shift)          +729.8 ps
hold slack, FF (all modes)       +6.1 ps
clock latency at SS              353 ps
clock skew                       33 ps
port skew                        18 ps
clock slew at TT                 26.5 ps
power (workload run, TT)         139.8 mW, of which macros 118.5 mW
static IR drop                   11.1 mV, 1.59% of the supply
utilization (whole core)         55.7%
standard-cell area               8,051 um2 (52,618 cells placed)
router markers                   0
drc                              0 counted markers; 86,975 in 14 rules
                                 that stock blocks also break
lvs                              0 opens, 0 shorts, every port labelled
coverage                         100% of lines and branches
mutants                          29 of 30, 18 of 20 in control logic
===============================  =====================================

Lines from the report::

   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 132 of the die's 660 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 13 pin shapes on M9; VSS over its 14 pin shapes on M9

What the run leaves unchecked, as its notes say: paths through the macros
rest on typical-only timing views, so they and the power and IR figures are
estimates; the fakeram macros are black boxes in the GDS and in lvs; the drc
deck sampled 132 of 660 windows; glitch power is left out; 284 of 32,877
compare points of the rtl check rest on 20,000 random cycles rather than a
proof; the shift mode is not searched for crossings.

The differences from the first run are the fixes listed in
``signoff_first.rst``: the bench's power-up checks, the listed latches,
unread inputs and crossings, the kept scan port buffers, the port budgets of
every mode, and the GDS.
