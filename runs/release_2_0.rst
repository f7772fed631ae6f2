===========
Release 2.0
===========

Release 2.0 is commit ``8b0183e``. It adds to commit ``a76625c`` the
figures recorded from that commit's layout, a run record and a change to
the path class script, none of which the build reads. It is one RTL tree
and one layout at
release 1.4's outline, keep-out, pins and pin order, with the same function
at every port, built to the constraints of a new 1.25 GHz grade and signed
off at both grades: ``signoff/btbp_1g25.toml`` with the 1.25 GHz limits
(``clk`` at 800 ps, every port budget on ``clk`` at 0.9 of its 1.125 GHz
value) and ``signoff/btbp.toml`` with the specification's limits (888.9 ps).
The locked testbench and model are those that release 1.4 passed, and both
configurations include their own locked limits and the shared part
``signoff/btbp_common.toml``. The constraints are one set by mode, with
each grade's period and budget scale in one table of
``constraints/btbp.sdc``.

What changed
============

* Release 1.4's layout was timed at 800 ps first (``speed_grade.rst``): 192
  endpoints missed setup at SS by up to 40.3 ps, all of them logic depth.
  Each failing class was changed at its cause in the RTL: the compactor
  selects branches before their targets are added, the install queue picks
  from registered wait-for and ready flags, the event counts are registered
  before the counters, each write-buffer entry registers whether it has
  reached the wait limit, each collar registers its compare per slice, and
  each bank registers its own compare tag for the L3 cycle. The bound of
  the crossings into ``clk`` follows the period.
* The footprint table no longer issues a request in the cycle after a
  memory test, so a request held across the test is served after the
  collars give the pins back (design review case 40).
* The flow extracts the routed wires with OpenROAD's extractor, as the
  sign-off does, and times the finished block one mode and corner a
  session, so that its worst 20 paths of each mode agree with the
  sign-off's (``flow_timing.rst``). A threshold stage between routing and
  hold repair swaps the cells of paths short of setup to SLVT by a written
  rule (Comrie-BTBP specification, section Threshold voltages).
* Five directed cases run in ``make cases`` and ``make ci``, three of them
  new with this release for surviving mutants and for ``INSTALL_WAIT``
  written while entries wait (``surviving_mutants.rst``).
* ``make views`` writes and checks the standalone constraints of both
  grades, and one set of Liberty models checked with the constraints of
  both.

Release run
===========

From fresh clones with an empty ``build/`` (run 36 in ``runs/README.rst``):

* In a clone of commit ``a76625c``, ``make signoff
  SIGNOFF_FLAGS=--record`` rebuilt the block to GDS in 13 minutes and ran
  the whole sign-off of both configurations on 12 threads and every own
  check. Both sign-offs gave SIGNOFF PASS (28 items
  each, the record written), in func, shift and mbist at SS, TT and FF,
  and every own check passed, so the target ended PASS, 72.7 minutes after
  the flow (1,910 s for each sign-off, the rest the own checks). The
  layout's final DEF is ``f7b07ae3...``, the same as that of the build in
  the working tree that the candidate's figures came from.
* In a clone of commit ``8b0183e``, ``make signoff SIGNOFF_FLAGS=--release``
  rebuilt the layout (final DEF ``f7b07ae3...`` again) and ran both
  sign-offs under the release bars and every own check in 81.4 minutes,
  the flow included. ``btbp`` gave SIGNOFF PASS (29 items, the record
  within 2% of ``runs/signoff.csv``) in 2,013 s and ``btbp_1g25`` SIGNOFF
  PASS (29 items) in 1,964 s, and every own check passed, ``make
  compare-timing`` with a largest difference of 0.00 ps.
* ``make views`` wrote and checked every hand-off view in 456 s, beside the
  sign-off run, with the standalone constraints of both grades within
  0.001 ps of the flow's, the models within 1.11 ps at SS and 0.70 ps at FF
  of flat timing with the constraints of both grades, and the abstract's
  size and 933 pins and the pin order equal to release 1.2's.
* ``make ci`` (``.ci/run`` with an empty ``HOME``, in a fresh clone of
  commit ``a76625c``) passed in 617 s, beside the flow stages of ``make
  signoff``.

The release run's verdict lines of ``btbp`` (``btbp_1g25`` gave the same
items, with ``power_mw=88.723``, ``period_ns=0.8`` and
``setup_slack_ns=0.028087``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 79 s
   PASS  size         2 of 2 items passed, 85 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    10 of 10 items passed, 288 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  macros       11 of 11 items passed, 321 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 393 s
   PASS  slack        54 of 54 items passed, 404 s
   PASS  corners      14 of 14 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 469 s
   PASS  coverage     4 of 4 items passed, 483 s
   PASS  bench        16 of 16 items passed, 497 s
   PASS  power        4 of 4 items passed, 953 s
   PASS  routing      6 of 6 items passed, 1083 s
   PASS  rtl          7 of 7 items passed, 1177 s
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1202 s
   PASS  drc          3 of 3 items passed, 1757 s
   PASS  mutants      2 of 2 items passed, 1822 s
   PASS  exceptions   3 of 3 items passed, 2010 s
   PASS  constrained  26 of 26 items passed, 2011 s
   PASS  clocks       24 of 24 items passed, 2011 s
   PASS  sdc          30 of 30 items passed, 2013 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lines_per_kcycle=999 bench_mbist_cycles=5380 synth_cells=32684 die_area_um2=62456 core_area_um2=60287 cell_area_um2=6940.5 wire_length_um=5.7817e+05 power_mw=85.643 period_ns=0.8889 setup_slack_ns=0.067987 hold_slack_ns=0.002109 timed_endpoints=70457 exceptions=16 excepted_endpoints=5284 max_delays_ns=14.4
   SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

An earlier attempt to record and release in one run stopped at once, as the
sign-off allows no record in a release run; the record was then written in
the run above and committed in ``runs/signoff.csv``.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.4, 888.9 ps
     - Release 2.0, 888.9 ps
     - Release 2.0, 800 ps
   * - setup slack at SS, func and mbist
     - +48.6 ps
     - +68.0 ps
     - +28.1 ps
   * - setup slack at SS, shift
     - +736.2 ps
     - +734.9 ps
     - +734.9 ps
   * - hold slack at FF, every mode
     - +0.6 ps
     - +2.1 ps
     - +2.1 ps
   * - power on the workload at TT (estimate)
     - 85.6 mW
     - 85.6 mW
     - 88.7 mW
   * - static IR drop (estimate)
     - 0.79%
     - 0.85%
     - 0.94%
   * - cells after synthesis, registers
     - 35,251, 9,933
     - 32,684, 10,118
     - same layout
   * - cells placed, standard-cell area
     - 42,893, 7,285 um\ :sup:`2`
     - 39,776, 6,941 um\ :sup:`2`
     - same layout
   * - utilization at placement
     - 54.40%
     - 53.85%
     - same layout
   * - hold cells
     - 779
     - 809
     - same layout
   * - SLVT share
     - 6.7%
     - 7.8%
     - same layout
   * - clock latency at SS, skew
     - 368 ps, 31 ps
     - 380 ps, 26 ps
     - same tree
   * - macro clock lead at FF (least over the earliest register)
     - 78.7 to 86.2 ps (73.3 ps)
     - 83.2 to 96.0 ps (76.6 ps)
     - same tree
   * - scan chains
     - 16 of 620 or 621, one lockup
     - 16 of 632 or 633, two lockups
     - same chains
   * - coverage, mutants
     - 100%, 100%; 29/30, 19/20
     - 99.8%, 99.7%; 28/30, 17/20
     - same RTL
   * - throughput, March
     - 999 lines/kcycle, 5,380 cycles
     - 999 lines/kcycle, 5,380 cycles
     - 999 lines/kcycle, 5,380 cycles

The macro input paths have +100.8 ps at SS at 800 ps (``make clock-report``,
registers to macro inputs), and the L3 paths start at the banks' own compare
registers with +108.0 ps at 800 ps (``speed_grade.rst``).

Hold cells
==========

``make hold-buffers`` on the release layout counts 809 hold cells (limit
1,000; release 1.4: 779). The hold stage now times on the sign-off's
extraction, and repair chose the largest hold buffer for most cells
(523 HB4, 104 HB3, 21 HB2, 157 HB1, 4 buffers). By the group where each
chain starts and ends:

.. code-block:: text

   chains  cells      um2  start                                          end                               pins
      512    578    55.62  input port fill_data                           u_install.u_fill_buffer           D
       36     69     6.07  input port lkp_addr                            u_buffer.u_lookup                 D
       43     49     4.65  input port fill_addr                           u_install.u_fill_buffer           D
       15     15     0.89  u_buffer.u_bank6                               u_buffer.u_bank6 input registers  D 14, SI 1
       11     11     0.66  u_install.u_install_queue                      u_install.u_install_queue         SI
       10     10     0.67  input port reg_addr + u_registers.u_reg_port   u_registers.u_reg_port            D
        3      5     0.41  input port fill_way                            u_install.u_fill_buffer           D
       ...
       27     27     1.72  27 more pairs
      702    809    73.54  total

Of the 809, 700 are on D pins fed from input ports, 69 on scan inputs fed
by a flop, 34 on D pins fed by logic and 6 on scan inputs fed from a port.

Power split
===========

``scripts/power_split.py`` splits the 1.25 GHz sign-off's power of release
2.0 and that of release 1.4's layout timed at 800 ps with the same
workload (``signoff run signoff/btbp_1g25.toml --only power`` on release
1.4's build, 88.6 mW):

.. list-table:: Power split at 800 ps, func mode, TT (mW)
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Release 1.4
     - Release 2.0
   * - macro clock pins
     - 15.357
     - 15.357
   * - macro input pins
     - 0.145
     - 0.145
   * - macro output nets
     - 0.306
     - 0.325
   * - macro leakage
     - 2.578
     - 2.578
   * - clock network
     - 5.294
     - 5.510
   * - registers
     - 5.890
     - 6.020
   * - logic
     - 5.074
     - 4.789
   * - instances in all
     - 34.644
     - 34.723
   * - sign-off power, with 54.0 mW of planned macro power
     - 88.6
     - 88.7

Release 2.0's 185 extra registers and their gated clocks cost 0.35 mW in
the registers and the clock network, and the smaller install path gives
0.29 mW back in the logic. The threshold stage swapped no cell, so the
leakage of the standard cells is unchanged (2.65 mW in the sign-off's
leakage figure, macros included).

Answers to the review
=====================

The plan's review cases S1 to S4 and the two findings on release 1.4 are in
the design review, section 1.25 GHz speed grade plan, each with its test or
run, and the review of the RTL change in section Speed grade of release 2.0
(cases 41 to 43, all in the documents and mended).

* S1: the L3 cycle was re-budgeted from release 1.4's path at 800 ps
  (+19.3 ps, 71 ps of it the tag's fan-out across the spine) and each bank
  now registers its own compare tag; the L3 paths of release 2.0 have
  +108.0 ps at 800 ps and pass the sign-off of both grades.
* S2: the crossing bound is (2 *T* - 97 ps) / 1.05, 1,600 ps at 888.9 ps
  and 1,430 ps at 800 ps; the crossings and slack checks of both grades
  pass.
* S3: the collar compare is registered per slice; it has more than 150 ps
  at 800 ps, the mbist mode passes at both grades and the March takes
  5,380 cycles.
* S4: the lead stays (83.2 to 96.0 ps at FF); 809 hold cells.
* Finding 5: the flow's final timing now reads the sign-off's extraction
  and timer settings; ``make compare-timing`` holds the worst 20 setup and
  hold paths of each mode to the 1.25 GHz sign-off within 1 ps (largest
  difference 0.00 ps), and the same comparison at 1.125 GHz gave 0.00 ps.
* Finding 6: fixed in the RTL, with the footprint MBIST case, which fails
  on release 1.4's RTL.

Not run or not covered
======================

The 1.125 GHz grade is signed off on the layout built to the 1.25 GHz
constraints; no layout was built to the 1.125 GHz constraints alone. The
threshold stage made no swap on this layout, so its rule has run only on
release 1.4's routed block. The proof that the surviving bank mutant is
equivalent covers a model of one bank, which is not part of the project.
The fakeram views are typical only, and the macro power is the limits'
planned figure.
