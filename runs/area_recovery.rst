=============
Area recovery
=============

Release 1.3 placed at 55.27% against the floorplan target of 54% within one
point, at the outline frozen at RTL freeze. Release 1.4 takes the area back
at that outline and keeps each macro's clock gate. This record gives the
area split that chose the recoveries, the attempts judged at placement, and
their cost in power.

Area split
==========

``scripts/area_split.py`` (``make area-split``) reads a build folder's
synthesized netlist and its floorplan, global placement and placement DEF
with the kit's LEF sizes. It splits the area that the utilization check
counts (cells and taps, macros apart) into the synthesized cells of each
unit and the flow's changes: the swap to scan flops, resizing, cells that
the flow removed and cells that it added, by kind. The parts must add up to
the check's figure within 1 um2, and to the check's own log line, or the
script fails. The netlist is flat, so a gate without a register's name is
given to the unit that most of its loads belong to; the totals are exact,
and the split of such gates between neighbouring parts is approximate.

Release 1.2's placement is release 1.1's layout, built at release 1.2's
commit ``8528529``. Release 1.3 is the layout of commit ``d304717``, and
release 1.4 the layout built from the RTL of commit ``7858ff9`` with the
release flow.

.. list-table:: Area at placement (um2)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - buffer banks: input registers and their gates
     - 624.9
     - 1,046.1
     - 607.6
   * - buffer banks: collars
     - 762.3
     - 465.5
     - 479.4
   * - buffer banks: macro clock gates
     - 0
     - 5.8
     - 5.8
   * - buffer banks: bank logic
     - 1,362.9
     - 1,379.4
     - 1,385.8
   * - footprint table: hold registers
     - 0
     - 122.2
     - 0
   * - footprint table: collars and macro clock gates
     - 121.1
     - 159.2
     - 123.4
   * - footprint table: table logic
     - 232.5
     - 209.0
     - 213.3
   * - other units (lookup, trackers, replay, L2 queue, install, registers,
       MBIST, resets)
     - 3,636.1
     - 3,621.7
     - 3,621.9
   * - rebuffers of timing-driven global placement
     - 302.3
     - 300.7
     - 333.1
   * - other cells added by the flow (port buffers, slew buffers, scan
       stitch, ties)
     - 143.7
     - 149.8
     - 169.2
   * - tap and edge cells
     - 262.2
     - 262.2
     - 262.2
   * - cells and taps, as the check counts them
     - 7,447.8
     - 7,721.6
     - 7,201.9
   * - utilization at placement
     - 54.81%
     - 55.27%
     - 54.40%

Between releases 1.2 and 1.3 the area grew by 273.8 um2 (0.46 points).
Release 1.3 has 1,268 more flops than release 1.2 (462.3 um2 placed): the
per-way input registers of the buffer ways (1,080 flops and 32 clock gates
more than the shared bank registers) and the hold registers of the
footprint-table ways (324 flops), less 144 command flops that left the
collars. The scan flop swap adds 0.073 um2 to each flop, which the groups
include. The flow's own additions hardly changed (712.7 against 708.2 um2).

Recoveries
==========

The recoveries were taken largest first, each judged at placement before
any routing.

.. list-table:: Recoveries judged at placement
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Change
     - Expected (um2)
     - Area (um2)
     - Utilization
     - Placed setup slack, decision
   * - release 1.3, for reference
     -
     - 7,721.6
     - 55.27%
     - +41.0 ps
   * - 1: shared bank input registers, one enable register and gate a way
     - -421
     - with 2
     - with 2
     - built with 2
   * - 2: footprint-table pins from the request slots, no hold registers
     - -122
     - with 1
     - with 1
     - built with 1
   * - 1 and 2 together (RTL commit ``7858ff9``)
     - -543
     - 7,201.9
     - 54.40%
     - +54.6 ps, kept
   * - 3: global placement keeps none of its repairs
       (``-keep_resize_below_overflow 0``)
     - -300 at most
     - 7,164.7
     - 54.34%
     - +38.5 ps, not kept
   * - 4: power recovery after the setup repair at placement
       (``repair_timing -recover_power 100``)
     - unknown
     - 7,194.8
     - 54.39%
     - +22.5 ps, not kept

Changes 1 and 2 are one RTL commit, measured together. The shared
registers of change 1 came out 438.5 um2 below release 1.3's per-way
registers, and change 2 removed the 122.2 um2 of hold registers and 37.6 um2
of collar muxes. Synthesis fell from 37,144 to 35,251 cells.

Change 3 was the largest of the flow's own additions. The placer's timing
passes had kept 4,660 rebuffer cells (333.1 um2) on the change 1 and 2
netlist. Without them, the repair after global placement put back 1,508
slew and load buffers (163.9 um2) and 454 scan enable buffers, so the area
fell by only 37.2 um2 while the placed setup slack lost 16 ps: most of the
rebuffers serve slew and load, not only timing. Change 4 resized 1,764
cells down and 2,427 up for a saving of 7.1 um2 and lost 32 ps of placed
setup slack. Neither is kept.

Power
=====

The sign-off's power of the workload run at TT, split by
``scripts/power_split.py`` on the recorded runs of the release 1.3 and
release 1.4 layouts (runs 25 and 29 in ``runs/README.rst``), in mW:

.. list-table:: Power split
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Release 1.3
     - Release 1.4
     - Change
   * - macro clock pins
     - 13.895
     - 13.895
     - 0
   * - macro input pins (enable and write enable)
     - 0.107
     - 0.131
     - +0.024
   * - macro output nets
     - 0.266
     - 0.278
     - +0.012
   * - macro leakage
     - 2.578
     - 2.578
     - 0
   * - clock network
     - 4.895
     - 4.773
     - -0.122
   * - registers
     - 5.544
     - 5.325
     - -0.219
   * - logic
     - 4.740
     - 4.594
     - -0.146
   * - timer's figure
     - 32.025
     - 31.574
     - -0.451
   * - sign-off power (timer and 54 mW of planned macro power)
     - 86.025
     - 85.574
     - -0.451
   * - macro bus pins by the Liberty, in no figure
     - 0.514
     - 0.869
     - +0.355

The timer charges no power on the macros' address and write data pins,
which the Liberty prices at 0.013 pJ a toggle. Counted by hand from the
workload run's activity, those pins cost 0.355 mW more in release 1.4,
because a write to one way of a bank moves the other way's pins while its
clock stays stopped (10,361 cycles of the workload run), and the footprint
pins follow the request slots. The 1,388 registers that left save 0.34 mW of
register and clock network power, so the two nearly cancel, and both are
small beside the 2 mW allowed over release 1.3. Design review case 39 asked
for this figure.

What was not run
================

The split of gates without a register's name between units is an estimate
(see above). Changes 1 and 2 were not built apart. Changes 3 and 4 were
judged at placement only, as the plan asked, and were not routed.
