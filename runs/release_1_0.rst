===========
Release 1.0
===========

Release 1.0 of Comrie-BTBP is commit ``26eb5ec``. It was
built and judged from a fresh clone of that commit, with ``build/`` a link
to an empty folder, by these commands in turn::

   git clone REPOSITORY rel && cd rel
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_RUN="signoff run -j 12"
   signoff run signoff/btbp.toml --release -j 12 --out build/signoff/btbp_release
   make views

``SIGNOFF_RUN`` only sets the number of cores of the sign-off run, and the
flow keeps its 4 threads from the make include. The clone stood beside the
locked limits, so the lock check compared them in both sign-off runs.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Command
     - Time
     - Verdict
   * - ``make signoff``
     - 33 min (2,003 s)
     - ``SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, then ``signoff: PASS, sign-off and
       check-floorplan scan-shift check-vt clock-report four-state
       bank-bypass lockup-report``
   * - ``signoff run --release``
     - 33 min (1,954 s)
     - ``SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``make views``
     - 2.5 min (153 s)
     - ``views-layout: PASS``, ``views-timing: PASS``, and the MBIST
       pattern and its replay PASS

The layout of the clone is the one that run 9 of the run table judged: its
final DEF has the same checksum as that of the build in which run 9 was
recorded, and the record check of both runs found every figure within 2% of
``runs/signoff.csv``.

Figures
=======

The release run's figures, against the README's targets table:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run
     - README
   * - setup slack at SS, func and mbist
     - +22.8 ps
     - +22.8 ps
   * - setup slack at SS, shift
     - +730.6 ps
     - +730.6 ps
   * - hold slack at FF, every mode
     - +5.8 ps
     - +5.8 ps
   * - throughput, lines per 1,000 cycles
     - 999
     - 999
   * - MBIST cycles
     - 5,380
     - 5,380
   * - SLVT share
     - 4.5% of 49,305 cells
     - 4.5%
   * - utilization at placement
     - 54.78%
     - 54.8%
   * - die area
     - 62,456 um2
     - 62,456 um2
   * - static IR drop, VDD and VSS (estimate)
     - 1.54%, 0.93%
     - 1.54%
   * - power (estimate)
     - 139.6 mW
     - 139.6 mW
   * - cells after synthesis
     - 38,663
     - 38,663
   * - standard-cell area
     - 7,762 um2
     - 7,762 um2
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29/30, 18/20
   * - DRC markers counted, router violations
     - 0, 0
     - clean
   * - scan chains
     - 16 of 628 or 629 flops, shift PASS through each
     - 16 of 628 or 629 flops
   * - macro clock lead over the mean at FF
     - 79.7 to 102.0 ps
     - 79.7 to 102.0 ps

Report lines
============

From the release run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        54 of 54 items passed, 368 s
   PASS  constrained  26 of 26 items passed, 1942 s
   PASS  drc          3 of 3 items passed, 1576 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_lines_per_kcycle=999 bench_mbist_cycles=5380 synth_cells=38663 die_area_um2=62456 core_area_um2=60287 cell_area_um2=7761.6 wire_length_um=5.8979e+05 power_mw=139.55 period_ns=0.8889 setup_slack_ns=0.022829 hold_slack_ns=0.005785 timed_endpoints=69713 exceptions=16 excepted_endpoints=5214 max_delays_ns=14.4
   SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

From the own checks of ``make signoff``::

   PASS: scan shift of build/btbp/final.v, 16 chains
   PASS: SLVT is 4.5% of 49305 cells, within 35%
   PASS: clock report, port registers within 5% of the period or 30 ps of the mean, macros lead their input registers by 70 to 110 ps and their earliest by at least 50 ps
   PASS: four-state run
   PASS: bank bypass, 12 runs
   lockup report: 1 latches timed at fast
   signoff: PASS, sign-off and check-floorplan scan-shift check-vt clock-report four-state bank-bypass lockup-report

and from ``make views``::

   views-layout: PASS, abstract, pins and scan checks
   PASS: views sdc func, every port slack at ss, tt, ff within 0.5 ps of the flow's (largest 0.001 ps); the numbers give up at most 34.4 ps of reconvergence credit
   PASS: model, 1794 port figures of the SS model within 2.0 ps of the flat netlist (largest 0.82 ps, 8 bound or clock sides left out); FF clock-to-output below SS on 210 outputs
   views-timing: PASS, models and constraints in build/btbp/views, logs in build/btbp/views/timing
   PASS: MBIST pattern on build/btbp/final.v, 5705 cycles, 17106 strobes

What was not run
================

The DRC deck checked 132 of the die's 660 windows, as in every run. The
macros are black boxes in the GDS, ASAP7 has no LVS deck, and the power,
IR drop and macro paths rest on typical-only macro views. The views'
timing checks compare only the SS model with the netlist.
