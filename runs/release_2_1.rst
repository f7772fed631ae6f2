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

Release 2.1 is commit ``0ba6757``. It adds to commit ``1662698`` run 38's
figures in ``signoff.csv`` and the script of the README's targets tables,
which the build doesn't read; both commits build the same layouts (base
final DEF MD5 ``c7d9804b75a67267b5021c24ddf228c4``, in the working tree
and in both clean clones).

Run 38 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14`` in a
clean clone of ``1662698`` with an empty ``build/`` link, after a first
``make signoff SIGNOFF_FLAGS="--release --record"`` in the same clone had
built both layouts and run the own checks, while the sign-off refused each
configuration at once (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``; the own checks passed
but ``compare-timing``, which had no sign-off timing to read). Run 38 took
62 min and ended ``signoff: PASS, sign-off of btbp_1g25 btbp
btbp_1g25_eco2 btbp_eco2 and the own checks of the base and the ECO``:

* ``btbp_1g25`` (base, 800 ps): SIGNOFF PASS, 28 passed. Setup +15.0 ps
  at SS, hold +5.0 ps at FF, power 89.8 mW (est.), static drop 1.23%,
  cell area 7,118 um2, 41,207 cells placed.
* ``btbp`` (base, 888.9 ps): SIGNOFF PASS, 28 passed. Setup +54.9 ps,
  hold +5.0 ps, power 86.6 mW (est.), static drop 1.11%.
* ``btbp_1g25-eco2`` (ECO, 800 ps): SIGNOFF PASS, 29 passed, the frozen
  check (140 s), equivalence with the resynthesized patch and goals among
  them. Setup +13.7 ps, hold +5.0 ps, power 89.8 mW (est.), synthesis of
  the patched RTL 33,041 cells and 10,120 registers; cells added, removed,
  moved and resized 0, nets rerouted 96.
* ``btbp-eco2`` (ECO, 888.9 ps): SIGNOFF PASS, 29 passed. Setup +53.6 ps,
  hold +5.0 ps, power 86.6 mW (est.), the same frozen figures.

The own checks of both layouts passed: utilization at placement 54.07%,
the area split, the directed cases, scan shift on 16 chains, SLVT 9.9% of
41,207 cells, 947 hold cells, the clock report (macro lead 76.3 to
90.7 ps at FF), the four-state run, the bank bypass watch, the lockup
report, the macro clock check on the RTL and the routed netlist, ``make
compare-timing`` at 0.00 ps at both grades on both layouts, the bank
bypass proof on the base, and on the ECO the locked bench on the patched
RTL and model, the spare plan and the LOOKUP_OFF case on the routed
netlist.

Sign-off excerpts of run 38 (the last lines of each log)::

   SIGNOFF PASS btbp_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btbp_1g25-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btbp-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

In the same clone ``make views`` wrote and checked the ECO layout's views
and ``make views-base`` the base's: Liberty at SS, TT and FF, both grades'
standalone SDCs, the MBIST pattern (5,705 cycles, 17,106 strobes on the
routed netlist), timing models within 1.49 ps at SS and 1.20 ps at FF of
flat timing with the driving cells, and the abstract's size and pins and
the pin order equal to release 1.2's (933 pins).

Run 39 is the release run: ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_THREADS=14`` in a fresh clone of ``0ba6757`` with an empty
``build/`` link. It rebuilt both layouts (base final DEF MD5
``c7d9804b...``, ECO final DEF ``0131158c...``, both equal to run 38's)
and ended ``signoff: PASS, sign-off of btbp_1g25 btbp btbp_1g25_eco2
btbp_eco2 and the own checks of the base and the ECO`` in 4,539 s. The
record check compared each configuration with run 38's figures::

   SIGNOFF PASS btbp_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btbp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btbp_1g25-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS btbp-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

No ``[[fault]]`` is listed for these configurations, so the release-only
faults check is not applicable. ``make views`` in that clone wrote and
checked the ECO layout's views in 195 s: timing models within 1.49 ps at
SS and 1.20 ps at FF of flat timing with the driving cells, the MBIST
pattern of 5,705 cycles and 17,106 strobes on the routed netlist, and the
abstract's size and pins and the pin order equal to release 1.2's
(``views-release: PASS``). ``make ci`` from a fresh clone of ``0ba6757``
with an empty ``HOME`` passed in 305 s, alone on the machine; it runs the
directed case ``lookup_off_tb`` on the patched RTL among the six cases of
``make cases-eco``.

Run 37, on the first base
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 37 is ``make signoff SIGNOFF_FLAGS=--record`` in the working tree at
commit ``84d9a36``, on the first base (final DEF MD5 ``2444f58c...``),
before the hold stage's change; its figures were replaced in
``signoff.csv`` by run 38's. Results seen in run 37:

* ``btbp_1g25``: SIGNOFF PASS, 28 items. Setup +14.0 ps, hold +5.0 ps,
  power 89.9 mW (est.), static drop 1.23%, cell area 7,161 um2.
* ``btbp``: SIGNOFF PASS. Setup +53.9 ps, hold +5.0 ps, power 86.7 mW.
* ``btbp_1g25-eco2``: SIGNOFF PASS, 29 items. Setup +13.6 ps, hold
  +4.9 ps, nets rerouted 111.
* ``btbp-eco2``: the run wrote its figures (setup +53.5 ps, hold +4.9 ps),
  but the machine stopped during or after it, and its result line and the
  own checks after it were not seen.

On that base ``make hold-buffers`` failed at 1,783 hold cells, the cause
given below.

Base against release 2.0
------------------------

The spares cost little at placement, 54.07% utilization against 53.85%, and
the layout meets both grades with less margin than release 2.0: +15.0 ps of
setup at 800 ps against +28.1 ps, with the worst paths elsewhere than the
spares (a counter of the register block), and +5.0 ps of hold against
+2.1 ps. Power on the workload at 1.25 GHz is 89.8 mW (est.) against
88.7 mW, and the static drop 1.23% against 0.94%. The hold stage leaves
947 hold cells against release 2.0's 809.

Hold cells
----------

On the first base (run 37) the hold stage left 1,783 hold cells against
release 2.0's 809. It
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
* ``make hold-buffers`` on both layouts of the first base: 1,783 cells,
  listed as open until the hold stage's change.
* The directed case ``lookup_off_tb`` on the base's RTL, which is release
  2.0's (``make cases CASES_FROZEN=tests/cases/lookup_off_tb.sv`` at
  ``7f4c69b``): 299 errors, ``FAIL: cases on rtl, failing:
  lookup_off_tb``; it passes on the patched copy and on the ECO's routed
  netlist.
* ``make eco-paths`` with the timer replaced by ``false``: 0 of 7 groups in
  each session.
* ``scripts/targets_table.py`` on run 38's build before it read the ECO's
  utilization from the base's check and took the frozen check's ``n/a``:
  it stopped on each.
* The clock report on both layouts before it left the spares out: 99
  buffers that drive nothing, all of them spare buffers.

Not run
-------

``make views-base`` ran in run 38's clone, not in run 39's. ``make
views`` ran on the ECO layout in the working tree at ``84d9a36`` (run 37's
layouts) too. The DRC deck runs on 132 of the die's 660 windows in each
sign-off (the sign-off's own sampling). The spare flops have no scan
input, so no scan test reaches ``off`` or ``response_off``.
