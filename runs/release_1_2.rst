===========
Release 1.2
===========

Release 1.2 of Comrie-BTBP is commit ``8528529``. It is release 1.1 with
ECO 1, the register ``L2_GAP`` that spaces the requests at the L2 port,
made on the routed and filled database of release 1.1 (record ECO 1: L2
request spacing). The RTL, testbench, model and flow of release 1.1 are
unchanged, so ``make`` still rebuilds release 1.1, and the change is the
patches in ``eco/`` and the ECO stage. Release 1.2 was built and judged
from a fresh clone of that commit, with ``build/`` a link to an empty
folder, by these commands in turn::

   git clone REPOSITORY rel && cd rel
   ln -s EMPTY_FOLDER build
   make signoff SIGNOFF_RUN="signoff run -j 12"
   signoff run signoff/btbp_eco1.toml --release -j 12 --out build/signoff/btbp_eco1_release
   make views

``SIGNOFF_RUN`` only sets the number of cores of the sign-off runs, and
the flow keeps its 4 threads from the make include. The clone stood beside
the locked limits, so the lock check compared them in every sign-off run.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Command
     - Time
     - Verdict
   * - ``make signoff``
     - 75 min (4,506 s)
     - ``SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults`` and ``SIGNOFF PASS btbp-eco1: 30 passed;
       not applicable: antenna, rebuilt, levels, faults``, then
       ``signoff: OPEN, both sign-off runs passed and these checks are
       listed in signoff/pending: hold-buffers hold-buffers-eco1``
   * - ``signoff run signoff/btbp_eco1.toml --release``
     - 29 min (1,760 s)
     - ``SIGNOFF PASS btbp-eco1: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``make views``
     - 2.6 min (156 s)
     - release 1.1's ``views-layout: PASS``, then for release 1.2
       ``views-layout: PASS``, ``views-timing: PASS`` (models within
       1.64 ps at SS and 1.42 ps at FF with the driving cells, the
       standalone SDCs giving up at most 50.6 ps of reconvergence credit),
       the MBIST pattern and its replay PASS, and ``views-release: PASS,
       size, pins and pin order equal release 1.1's (933 pins)``

Both sign-off runs of ``make signoff`` compared their 15 figures with
``runs/signoff.csv`` and found each equal (record: 17 of 17 items passed).
The ECO's frozen check passed with its goals: no cell moved, 111 cells
added (at most 142), 17 removed (at most 63) and 240 nets rerouted (at
most 615).

Every own check passed on both layouts but the listed one: floorplan
(ECO layout 54.84% with the clock tree and hold cells left out), scan
shift through the 16 chains, SLVT share (10.6% on both), clock report,
four-state run, bank bypass watch and lockup report, and on the ECO the
release's bench on the patched RTL (12 runs, the one listed difference
seen). The hold cell count failed on both as listed::

   FAIL: 1153 hold buffers, above 1000

CI (``.ci/run``, which calls ``make ci``) passed from a fresh clone of
commit ``8528529`` with an empty ``HOME`` in 453 s, after the release
runs.

Layouts
=======

The release 1.1 layout of the clone has release 1.1's DEF checksum
(``ec60f942...``), and the ECO layout has the checksum of the layout that
run 22 judged (``3d27ff47...``; GDS ``02344c35...``).

Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack at SS, func and mbist
     - +33.1 ps
     - +24.2 ps, from ``l2_req_ready`` into ``waiting[4]``
   * - setup slack at SS, shift
     - +744.3 ps
     - +744.3 ps
   * - hold slack at FF, every mode
     - +4.4 ps
     - +4.4 ps
   * - hold cells in the finished layout
     - 1,153 (open)
     - 1,153 (open), none added by the ECO
   * - cells placed, sign-off count
     - 45,899
     - 45,993
   * - standard-cell area
     - 7,540.21 um2
     - 7,550.30 um2
   * - wire length
     - 598,386 um
     - 600,793 um
   * - power (estimate)
     - 139.71 mW
     - 139.72 mW
   * - static IR drop (estimate)
     - 1.20%
     - 1.20%
   * - SLVT share
     - 10.6%
     - 10.6%
   * - scan chains
     - 16 of 628 or 629 flops
     - 16 of 628 to 636 flops
   * - throughput, MBIST cycles
     - 999 lines per 1,000 cycles, 5,380
     - 999 lines per 1,000 cycles, 5,380
   * - mutants caught, all and control
     - 29/30, 18/20
     - 29/30, 18/20
   * - DRC markers counted, stock-rule markers
     - 0, 85,223
     - 0, 85,283

What is open
============

The hold cell count stays above the 1,000 aimed at on both layouts, with
its figure and cause in ``signoff/pending``; the ECO added no hold cell.
The ECO took 41 ps or more from the path behind ``l2_req_ready``, which is
now the worst setup path (record ECO 1). Chains 10 and 14 changed their
polarity at ``scan_out``, which the scan description of the views gives.
The release views were not timed at the top of a chip.
