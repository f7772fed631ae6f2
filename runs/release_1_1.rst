===========
Release 1.1
===========

Release 1.1 of Comrie-BTBP is commit ``b29b34c``. It builds the macro
clock lead inside the clock tree, holds every port buffer at its pin,
repairs hold once on the extracted wires of the routed block, and judges
the timing models with the constraints' driving cells at SS and FF. It was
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
     - 40 min (2,414 s)
     - ``SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, then ``signoff: OPEN, the sign-off passed
       and these checks are listed in signoff/own_pending: hold-buffers``
   * - ``signoff run --release``
     - 32 min (1,926 s)
     - ``SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
   * - ``make views``
     - 2.7 min (164 s)
     - ``views-layout: PASS``, ``views-timing: PASS`` (models within
       1.64 ps at SS and 1.42 ps at FF with the driving cells, the
       standalone SDCs giving up at most 45.5 ps of reconvergence credit),
       and the MBIST pattern and its replay PASS

Every own check but one passed in the ``make signoff`` run: floorplan, scan
shift through the 16 chains, SLVT share, clock report, four-state run, bank
bypass watch and lockup report. The hold cell count failed as listed::

   FAIL: 1153 hold buffers, above 1000

The layout of the clone is the one that run 17 of the run table judged: its
final DEF has the same checksum (``ec60f942...``) as that of the build in
which run 17 was recorded, and the record check found each of the 15
recorded figures equal to its value in ``runs/signoff.csv``.

CI (``.ci/run``, which calls ``make ci``) passed from a fresh clone of
commit ``b29b34c`` with an empty ``HOME`` in 466 s, beside the release
run.

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS, func and mbist
     - +22.8 ps
     - +33.1 ps
   * - setup slack at SS, shift
     - +730.6 ps
     - +744.3 ps
   * - hold slack at FF, every mode
     - +5.8 ps
     - +4.4 ps
   * - hold cells in the finished layout
     - 4,790
     - 1,153 (open, at most 1,000 aimed at)
   * - cells placed, sign-off count
     - 49,305
     - 45,899
   * - standard-cell area
     - 7,761.65 um2
     - 7,540.21 um2
   * - wire length
     - 589,793 um
     - 598,386 um
   * - power (estimate)
     - 139.55 mW
     - 139.71 mW
   * - static IR drop (estimate)
     - 1.54%
     - 1.20%
   * - SLVT share
     - 4.5%
     - 10.6%
   * - utilization, sign-off's figure
     - 55.2%
     - 54.9%
   * - macro clock lead at FF
     - 79.7 to 102.0 ps
     - 86.3 to 97.0 ps
   * - timing models against flat timing with the driving cells
     - up to 20.2 ps at SS (not judged)
     - 1.64 ps at SS, 1.42 ps at FF
   * - throughput, MBIST cycles
     - 999 lines per 1,000 cycles, 5,380
     - 999 lines per 1,000 cycles, 5,380
   * - DRC markers counted, stock-rule markers
     - 0, 85,959
     - 0, 85,223

What is open
============

The hold cell count stays above the 1,000 aimed at, with its figure and
cause in ``signoff/own_pending`` and the run record Hold buffers. The
SLVT share rose from 4.5% to 10.6%, within the 35% limit; the port buffers,
which buffering gives in SLVT, are no longer resized, and the cause of the
rest of the rise was not traced. The release views were not timed at the
top of a chip.
