Release 2.1: spare cells and ECO 2
===================================

Release 2.1 is two layouts from one tree. The base is release 2.0's RTL,
constraints and flow, built to the 1.25 GHz constraints with 53 clusters of
spare cells. ECO 2 then adds the register ``LOOKUP_OFF`` in metal only, on
the base's routed database, from 41 of those spares
(``eco_lookup_off.rst``). Both layouts are signed off at both grades, four
configurations: ``btbp_1g25`` and ``btbp`` (the base at 800 and 888.9 ps),
``btbp_1g25-eco2`` and ``btbp-eco2`` (the ECO layout).

Runs
----

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at
commit ``84d9a36`` (later commits change only documents, records, the clock
report's count of unloaded buffers, the ECO's copy of the chain report and
the pending list), with the base built by ``make finish`` (final DEF
``2444f58c...``, built twice with the same checksum) and ECO 2 by ``make
eco-finish``. It wrote the four configurations' rows of ``signoff.csv``.

Results seen in run 37, from the sign-off logs and ``signoff.csv``:

* ``btbp_1g25`` (base, 800 ps): SIGNOFF PASS, 28 items. Setup +14.0 ps at
  SS, hold +5.0 ps at FF, power 89.9 mW (est.), static drop 1.23%, the
  sign-off's utilization 54.25%, cell area 7,161 um2.
* ``btbp`` (base, 888.9 ps): SIGNOFF PASS. Setup +53.9 ps, hold +5.0 ps,
  power 86.7 mW (est.), static drop 1.11%.
* ``btbp_1g25-eco2`` (ECO, 800 ps): SIGNOFF PASS, 29 items, the frozen
  check, equivalence and goals among them. Setup +13.6 ps, hold +4.9 ps,
  power 89.9 mW (est.), synthesis of the patched RTL 33,041 cells and
  10,120 registers, nets rerouted 111, cells added, removed, moved and
  resized 0.
* ``btbp-eco2`` (ECO, 888.9 ps): the run wrote its figures to
  ``signoff.csv`` (setup +53.5 ps, hold +4.9 ps, power 86.7 mW), but the
  machine stopped during or after it, and its result line and the own
  checks that ``make signoff`` runs after the four sign-offs were not seen.
  They are judged by the release run below.

Before run 37 the ECO's own checks that need no sign-off passed on the ECO
layout (spare plan, the LOOKUP_OFF case on the routed netlist, the locked
bench, floorplan, scan shift on 16 chains, four-state, threshold share
9.7%, clock report, bank bypass and macro clock on the RTL and the
netlist), and on the base the utilization check read 54.07% and
``make compare-timing`` 0.00 ps at both grades.

Base against release 2.0
------------------------

The spares cost little at placement, 54.07% utilization against 53.85%, and
the layout meets both grades with less margin than release 2.0: +14.0 ps of
setup at 800 ps against +28.1 ps, with the worst paths elsewhere than the
spares, and +5.0 ps of hold against +2.1 ps. Power on the workload at
1.25 GHz is 89.9 mW (est.) against 88.7 mW, and the static drop 1.23%
against 0.94%.

Hold cells
----------

The hold stage left 1,783 hold cells against release 2.0's 809. It
inserted 2,532, took 701 off by slack and merged only 50 chains into one
cell, where release 2.0's took 474. A copy of the hold stage with added
counts, run on each layout's threshold stage database (release 2.0 rebuilt
from commit ``8b0183e`` beside the base), shows where the two part:

.. list-table::
   :header-rows: 1

   * - at the hold stage
     - release 2.0
     - 2.1 base
   * - worst hold slack before repair, FF
     - -57.2 ps
     - -67.6 ps
   * - register data pins at -40 to -50 ps before repair
     - 1,111
     - 1,087
   * - chains of 1, 2 and 3 cells after the trim
     - 163, 505, 35
     - 127, 101, 505
   * - HB4, HB3, HB2, HB1 cells after the trim
     - 463, 162, 65, 584
     - 7, 616, 57, 1,125
   * - HB4's delay as the merge reads it (mean over the block)
     - 38.5 ps (463 cells)
     - 35.8 ps (7 cells)
   * - chains needing 30 to 40 ps of one cell
     - 490
     - 556
   * - chains merged into one cell
     - 474
     - 50

The misses before repair are the same in kind and number: the fill and
lookup inputs (``fill_data``, ``fill_addr``, ``lkp_addr``) reach fill
buffer entries and lookup address registers clocked about 43 ps after the
mean arrival from which the input budgets count. What changed is the
repair's choice of cells and, through it, the merge: the merge step reads a
size's delay from the cells of that size that the repair happened to use,
so with seven HB4 cells in the block HB4 read 35.8 ps, below what most
chains need, and those chains kept three cells.

Hold stage change after run 37
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge step now measures each size where it would stand: the chain's
last cell, which drives the loads, is given each hold size in turn and
timed on the extracted wires, and the chain keeps that cell at the
smallest size whose delay covers the need (``flow/btbp/hold.tcl``). Run
on the base's threshold stage database in a scratch folder, it merged 488
chains (903 cells off) and left 941 hold cells with +5.0 ps of hold at the
flow's extracted timing. ``make finish`` with it in the flow left 947 hold cells (hold stage log),
and on that build (commit ``ec0a3b1``) ``make hold-buffers`` passed at
947 (733 register pins), the flow's timing read +15.0 ps of setup at
800 ps, +54.9 ps at 888.9 ps and +5.0 ps of hold, ``make eco-finish``
took the same 41 kinds of spare and gave +13.7, +53.6 and +5.0 ps,
``make spare-plan`` and the LOOKUP_OFF case on the ECO's routed netlist
passed, and ``signoff run --only frozen`` on ``btbp_1g25-eco2`` passed
6 of 6 items. The hold-buffers rows leave ``signoff/pending`` with it;
run 37's figures are those of the layout before the change, which commit
``7c61b8c`` builds.

Checks seen failing
-------------------

* ``make spare-plan`` on a first plan of 44 clusters: banks 1 and 5 short of
  free flops.
* ``scripts/eco_lookup_off.py`` on its first version, which assumed one
  inverter on the hit register's output: it stopped where that inverter
  fed both the port and the hit counter.
* The sign-off's routing check on a first splice without the repair pass:
  60 markers at held wire ends.
* The flow's timing of three ECO builds before the last: -9.9, -56.0 and
  -4.1 ps at 800 ps (``eco_lookup_off.rst``).
* ``make hold-buffers`` on both layouts: 1,783 cells, listed as open.
* The clock report on both layouts before it left the spares out: 99
  buffers that drive nothing, all of them spare buffers.

Not run
-------

No release run (``--release``) has been made: the one started from a
clean clone of ``7c61b8c`` was stopped during its flow build, since it
could not end inside the session.
``make views`` passed on the ECO layout in the working tree at ``84d9a36``
(5 min 21 s; timing models within 1.49 ps at SS and 1.20 ps at FF, the
abstract, pins and pin order equal release 1.2's). ``make ci`` passed from a fresh clone of ``84d9a36`` with an
empty ``HOME`` in 1,608 s beside run 37, and from a fresh clone of
``7c61b8c`` with an empty ``HOME`` in 596 s beside only a hold stage
build.
