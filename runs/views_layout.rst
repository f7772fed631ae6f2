==============
Layout views
==============

The layout views are the files that the chip team needs to place, route and
test the hardened ``btbp`` block: the stream, the routed netlist and its
parasitics, the LEF abstract, the pin order and the scan description. You
write them with ``make views-layout`` on a finished build. The target reads
``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds`` and
the stitch report of the build, rebuilds nothing once those are up to date,
writes into ``$(BUILD)/views`` and then checks what it wrote. This record
covers the first runs of the target, on the build of 20 December 2026, 17:32
UTC.

What the target writes
======================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``btbp.gds``, ``btbp.v``, ``btbp.spef``
     - Copies of the filled stream, the routed netlist and the extracted
       parasitics of the build.
   * - ``btbp.lef``
     - Abstract with the outline, every pin shape, the obstructions of every
       layer and the keep-out as a rectangle of its own on M1 to M4 and V1 to
       V4.
   * - ``btbp_pins.txt``
     - Pin order. Every pin shape with its edge, place in order, direction,
       layer, centre along the edge and box, in um from the lower left die
       corner. West and east run from bottom to top, north and south from left
       to right, and the M9 supply straps follow as their own group from left
       to right.
   * - ``btbp_scan_chains.txt``
     - Scan description traced from ``btbp.v``. It has a table of the chains
       (ports, length, lockups, inverters, polarity at ``scan_out`` and the
       clock of each segment), a table of the lockup latches with the flop
       that each follows, and every flop in chain order with its clock and
       the polarity of the bit at its scan input.
   * - ``layout.log``, ``scan_description.log``, ``check_*.log``
     - Logs of the steps and of the three checks.

Each check prints PASS or FAIL, and the target fails if any of them fails,
after all three have run. A check also fails when a file is missing or a line
cannot be read.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - What it compares
   * - abstract
     - The LEF against ``final.def``: size and origin, every pin with its
       direction, layers and boxes, the keep-out box on M1 to M4 in both the
       layout's blockages and the LEF, and for every layer that the layout
       routes on, whether the LEF obstructions (or a pin of that layer) cover
       every wire point of the DEF.
   * - pins
     - The pin order file against the pin order that it computes from
       ``final.def`` on its own: the same shapes on each edge, in the same
       order, with the same direction, layer, centre and box.
   * - scan
     - The scan description against ``reports/scan_chains.txt``: 16 chains in
       both, lengths within 5% of the shortest, each chain from
       ``scan_in[n]`` to ``scan_out[n]`` with the reported length, lockup
       count and first and last flop, one lockup at every change of clock,
       and every scan flop of the netlist in a chain.

The 16 chains, the 5% and the keep-out box (x from 268.14 to 294.30 um, y
from 0 to 26.16 um) are set in ``scripts/views_layout.mk``.

The keep-out in the abstract
============================

The floorplan obstructs M1 to M4 and V1 to V4 over the keep-out and out to
the die edges. The abstract writer keeps those obstructions, but it merges
them with the grown shapes of the wires nearby and drops the cut layers. In
its LEF the keep-out on M1 is split between a strip along the south die edge
and a rectangle that reaches west to x = 176.958 um, and on M2 to M4 it is
split among many more. No single rectangle shows the keep-out, and a reader
cannot tell it from the wiring.

``flow/btbp/views.tcl`` therefore appends each obstruction of the block to
the OBS section of the written LEF, as one rectangle on its own layer. The
written LEF was edited rather than a blockage added to a scratch copy of the
database, because the database already holds these obstructions and the
writer would merge another copy in the same way.

.. list-table:: Keep-out in the abstract, check run on the same database
   :header-rows: 1
   :widths: 40 30 30

   * - LEF
     - Keep-out rectangle on M1 to M4
     - abstract check
   * - as the abstract writer wrote it
     - none of the four
     - FAIL, 4 problems
   * - with the obstructions appended
     - all four
     - PASS

Results on the build
====================

The build is the routed block of 20 December 2026, 17:32 UTC, copied to
``/var/cache/btbp-work/h4/btbp``. Its stage keys match the committed flow
files of commit 0984d61 when they are computed with the build's own folder,
``build/btbp``. The views scripts ran uncommitted on top of 0984d61. The
last passing run started at 19:34 UTC and took 18.2 s (one at 19:33 took
21.4 s), of which about 16 s is the abstract check reading the 76 MB DEF::

   make BUILD=/var/cache/btbp-work/h4/btbp -o /var/cache/btbp-work/h4/btbp/final.odb \
       -o /var/cache/btbp-work/h4/btbp/final.gds views-layout

The ``-o`` options keep make from rebuilding the block. The stage keys hash
the build folder's path, so a build moved to another folder has keys that no
longer match, and the working tree also held other uncommitted flow changes
at the time. Without the options make would have run every stage again from
synthesis. On a build in its own folder the plain ``make views-layout`` is
enough.

The run ended as follows::

   PASS: scan description of .../views/btbp.v, 16 chains of 10053 flops in .../views/btbp_scan_chains.txt
   PASS: abstract check
   PASS: pins check
   PASS: scan check
   views-layout: PASS, abstract, pins and scan checks

The copies of the stream, netlist and parasitics have the same MD5 sums as the
build's files. The abstract has the size of the die, 294.30 x 212.22 um, and
all 933 pins with their 958 shapes match the DEF.

.. list-table:: Pin order on the build of 17:32 UTC
   :header-rows: 1
   :widths: 14 14 16 56

   * - Edge
     - Shapes
     - Layers
     - Centre along the edge (um)
   * - west
     - 203
     - M4, M6
     - 88.284 to 123.948
   * - north
     - 565
     - M5, M7
     - 177.996 to 290.028
   * - east
     - 44
     - M4, M6
     - 47.052 to 64.208
   * - south
     - 119
     - M5, M7
     - 198.444 to 245.628
   * - supply
     - 27
     - M9
     - 7.560 to 288.360

.. list-table:: Obstructions against the routed wires, same run
   :header-rows: 1
   :widths: 20 30 25 25

   * - Layer
     - Wire points in the DEF
     - LEF rectangles
     - Points uncovered
   * - M1
     - 190,285
     - 31
     - 0
   * - M2
     - 658,734
     - 555
     - 0
   * - M3
     - 512,579
     - 5,609
     - 0
   * - M4
     - 236,315
     - 4,082
     - 0
   * - M5 to M7
     - 183,751
     - 9,716
     - 0
   * - M8, M9
     - 659
     - 66
     - 0

.. list-table:: Scan chains traced from ``btbp.v``, same run
   :header-rows: 1
   :widths: 26 10 34 12 18

   * - Chains
     - Flops
     - Segments and lockup
     - Inverters
     - At ``scan_out``
   * - 0, 1, 2
     - 628
     - ``cfg_clk`` for the first 14, 41 and 3 flops, one ``DLLx1`` lockup
       on ``cfg_clk`` after them, then ``clk``
     - 2 to 6
     - same
   * - 3, 6, 9, 12, 15
     - 629
     - ``clk`` only
     - 4 to 22
     - inverted
   * - 4, 5, 7, 8, 10, 11, 13, 14
     - 628
     - ``clk`` only
     - 0 to 28
     - same

The trace agrees with the chain report in every chain, and its flop counts,
lockups, inverters and polarity agree with those of the trace in the scan
shift script, run on the same netlist at 19:29 UTC. Every one of the 10,053
scan flops is in a chain.

Failing inputs
==============

Each check was run by hand on edited copies in
``/var/cache/btbp-work/h4/btbp/scratch`` between 19:30 and 19:33 UTC, with the
same scripts, and each edit made it print FAIL and exit with 1. Since then
the scripts have changed only in catching every unexpected error as a FAIL
and in one unused import.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Check
     - Bad input
     - Result
   * - abstract
     - LEF as the abstract writer wrote it, without the appended obstructions
     - no keep-out rectangle on M1 to M4, 4 problems
   * - abstract
     - LEF without the appended M3 rectangle
     - no keep-out rectangle on M3
   * - abstract
     - LEF with ``clk`` moved up by one M4 track (0.048 um)
     - pin ``clk`` differs from the layout
   * - abstract
     - LEF without the 2,602 M5 obstructions east of x = 150 um
     - 40,615 M5 wire points uncovered, the first at (291.620, 85.488)
   * - abstract
     - LEF with a height of 212.4 um
     - size differs from the die
   * - abstract
     - LEF file missing
     - could not run
   * - pins
     - names of the 10th and 11th west pins swapped
     - both places differ from the layout
   * - pins
     - layer of the 10th west pin changed from M6 to M4
     - that place differs
   * - pins
     - 6th south pin deleted
     - order numbers have a gap, 113 places differ, 118 shapes against 119
   * - scan
     - report without chain 15
     - 15 chains reported, chain 15 not reported
   * - scan
     - report with 0 lockups for chain 0
     - chain 0 lockups differ
   * - scan
     - report with 600 flops for chain 5
     - chain 5 length differs
   * - scan
     - report with another first flop for chain 3
     - chain 3 ends not as reported
   * - scan
     - report with renamed header columns
     - could not run
   * - scan
     - description without the lockup row of chain 0
     - clock changes after flop 14 without a lockup
   * - scan
     - description with the last 40 flops of chain 3 removed
     - lengths 589 to 629, over 5%, and chain 3 length differs
   * - scan
     - description traced from a netlist copy with the scan inputs of flop
       315 of chain 3 and flop 210 of chain 9 swapped
     - chains of 734 and 524 flops ending at each other's ``scan_out``
   * - scan description
     - netlist copy with the scan input of flop 315 of chain 3 tied low
     - FAIL, the chain reaches nothing after flop 314
   * - scan description
     - netlist file missing
     - FAIL

The target itself was seen to fail once, at 19:32 UTC, with the keep-out box
given as ``KEEP_OUT_BOX="268.14 0 294.30 26.20"`` on the command line. The
abstract check found no such box in the layout or the LEF, the target
printed ``views-layout: FAIL: abstract`` and make stopped with exit 2.

A small hand-written netlist of two chains, with lockups in both directions,
a clock through an inverter and a clock gate, escaped names and an inverter
on the scan path, was traced as expected. The trace assumes nothing about the
order of the chains or where the clocks change, so it also serves a stitch
that orders the flops by clock leaf.

Open points
===========

* The Comrie-BTBP integration, section Outline and pins, says that the
  abstract has no obstruction over the keep-out. The abstract writer's own
  merged obstructions already covered it on M1 to M4, and the abstract now
  names it, so that section and the deliverables table (file names and the
  checks) must be brought in line with this record.
* The obstructions of the abstract overlap 905 of the 906 signal pin shapes
  on their own layer. In a trial at 19:34 UTC the router reached four pins
  of the abstract, one on each edge, from a top of 340 x 260 um, and the
  route ended with no violation. The other pins were not tried.
* The abstract also has obstructions on the threshold implant layers, which
  the writer takes from the cells. They are harmless to a router and were not
  removed.
* The VSS straps reach y = 210.860 um and the VDD straps y = 210.069 um. Both
  match the DEF, and neither was compared with the grid's intent.
* The coverage check tests wire points (segment ends and vias), not the
  whole width of each wire, and it does not check that the obstructions leave
  room for the pins.
* The scan description gives the order and polarity, but not the shift
  timing. Hold on the scan paths and the lockup latches are left to the
  timer's shift mode.
* The views folder still holds files of the earlier views script (Liberty
  models, ``constraints/``, ``model/`` and their logs, of 17:44 UTC), which
  this target neither writes nor removes.
