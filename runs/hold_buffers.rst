============
Hold buffers
============

Release 1.0 held 4,790 hold buffers, 9.7% of its 49,305 placed cells. The
count by the pin each protects (``make hold-buffers`` on that layout)::

   class                         buffers   share
   input port to port buffer        2944   61.5%
   D pin fed from a port             582   12.2%
   D pin fed by logic               1025   21.4%
   scan input fed by a flop          221    4.6%
   scan input fed from a port         14    0.3%
   other                               4    0.1%
   total                            4790

The release 1.0 record said that most of the 1,025 on D pins fed by logic
sat behind the fill port. The count shows otherwise: 998 of them reach no
input port, and most protect the banks' write data registers
(``ram_wdata``) and the install queue. The fill buffer's own registers are
in the two port classes.

Causes found
============

**The macro buffers loaded the root of the tree.** The clock stage of
release 1.0 hung a buffer for each macro on the tree net that gave the
lead, and all twenty ended on the root net ``clknet_0_clk``. Its driver then
carried 136.6 fF and 21 loads, and the first stage of every clock path took
102 to 116 ps at FF, where a tree built without them took 31 ps. Every
register arrived about 70 ps later, and the 5% derates count on the whole
latency.

**Hold was repaired on estimated wires.** The tree stage repaired hold on
placement estimates and the route stage again on global routes. Both read
the clock tree slower than extraction did (mean arrival at FF 261 ps at the
tree stage and 249 ps at global route, against 227 ps extracted; the
``l0_addr`` capture clock 280 ps at global route against 251 ps). Repair
therefore put in far more delay than the extracted paths needed. On the
layout with the macro lead built in the tree, the finished report read::

   fill_data[5] -> u_install.u_fill_buffer.g_entry[1].data[5]   4 buffers, 63 ps, slack +29.5 ps
   lkp_addr[10] -> u_buffer.u_lookup.l0_addr[10]                 6 buffers, 93 ps, slack +49.8 ps

Without the buffers those paths miss by 33.8 and 42.9 ps.

**The input hold need itself.** The least input delay of 0 counts from the
mean arrival, which the constraints take from a reference register. The
launch takes that register's early clock, the capture register its late
clock, and the timer gives a port delay with a reference pin no
reconvergence credit. At FF a register at the mean therefore needs about
0.1 x 227 ps of derate, the 8 ps uncertainty and its hold time of about
6 ps, less the port buffer's 10 ps, so about 27 ps.

Clocking the input registers early
==================================

Meeting that need with the clock would put the input registers about 27 ps
ahead of the mean at FF. A level of the tree is slower at SS by the ratio of
the mean arrivals (379 against 227 ps), so that is about 45 ps at SS, where
the port registers must stay within 44.4 ps of the mean. Three attempts
were made on the way there, each on the layout of its time.

#. **Own taps.** The input registers of each clock leaf got a buffer of
   their own, and the gated ones a copy of their clock gate, fed from an
   earlier net of the tree and stepped a net or a size at a time toward the
   need. The copies' long wires on the upper nets made the whole tree later:
   at the tree stage the mean arrival at FF went from 261.0 to 303.9 ps and
   the fill buffer registers from 260 to 329 to 374 ps. The attempt was
   stopped at the tree stage.
#. **The tree builder's skew.** Each input register's clock pin was asked
   for its hold need at FF, scaled to SS and capped, as a latency that the
   tree builder builds as skew. The fill buffer registers then arrived
   20 ps ahead of the mean at FF (30 ps at SS), and the port classes fell,
   but the next stage and the banks' write data registers took the misses:

   .. list-table::
      :header-rows: 1
      :widths: 40 15 15 15 15

      * - Request
        - D from a port
        - D from logic
        - other classes
        - total
      * - none (macro lead only)
        - 3,166
        - 729
        - 349
        - 4,244
      * - up to 18 ps at SS
        - 1,892
        - 3,958
        - 435
        - 6,285
      * - up to 38 ps at SS
        - 1,356
        - 4,532
        - 509
        - 6,397
      * - up to 38 ps, within the next stage's hold and own setup
        - 2,353
        - 3,853
        - 530
        - 6,736

   The largest new groups were ``u_install.u_predecode.stage_displacement``
   (the stage after the fill buffer) and the banks' ``ram_wdata``.
#. **A trunk of their own for the macros.** One buffer at the centre of
   the macros, on the root net, took the twenty macro buffers off the upper
   nets. The macros then arrived 2 to 56 ps after their registers, and the
   finished layout held 12,002 hold buffers.

Fixes
=====

Commit ``afa2aa8`` builds the macro lead inside the tree: each macro clock
pin is asked to arrive 160 ps ahead of the tree at SS, and the tree builder
builds that as skew. The lead is 85.7 to 96.8 ps at FF on the extracted
layout (the clock report), inside the specification's 70 to 110 ps. The
tree is built twice, so that the kept tree is built with the constraints'
input delays counted from the mean arrival. The finished layout then held
4,244 hold buffers.

Commit ``61481c0`` moves hold repair to a stage of its own on the routed
block (``flow/btbp/hold.tcl``), and commits ``fe73e95`` and ``6248885``
set its merge margin. Nothing is repaired for hold before
routing. The stage extracts the wires, reads the constraints again on them,
and repairs hold with the kit's hold buffers (``HB1xp67`` to ``HB4xp67``,
12 to 44 ps each at FF), which no other stage uses. Only the new cells are
legalized and routed. Repair still times its new cells on estimates, so the
stage extracts again and takes off each cell whose loads keep more than
14 ps of hold slack at SS and FF without it. It then stands one larger cell
in for a chain of small ones where the loads keep the merge margin, and
repairs again only where a miss is left.

.. list-table:: Hold stage on the same placed and clock tree database
   :header-rows: 1
   :widths: 60 20 20

   * - Hold repair
     - Hold cells
     - Worst hold, flow (ps)
   * - at the tree and at global route (release 1.0 method)
     - 4,244
     - +4.2
   * - at global route only
     - 4,918
     - +4.2
   * - on extracted wires, plain buffers
     - 3,443
     - +6.5
   * - on extracted wires, the kit's hold buffers
     - 2,310
     - +6.9
   * - the same, spare cells taken off (margin 14 ps)
     - 1,427
     - +4.5
   * - the same, chains merged (margin 14 ps)
     - 1,365
     - +4.5
   * - the same, chains merged (margin 5 ps)
     - 1,076
     - +1.1
   * - the same, chains merged (margin 8 ps)
     - 1,085
     - +1.5
   * - the same, chains merged (margin 10 ps), kept
     - 1,153
     - +4.5
   * - margin 14 ps with one tree build instead of two
     - 2,277
     - +5.0

Taking cells off with a margin of 8 ps left a miss of 8.5 ps, which the
repair after it mended with 719 new cells (1,840 in all), so the removal's
own estimate is off by up to about 16 ps there. The merge's is off by up to
4 ps. The sign-off's slack check on the layout merged at 5 ps failed at FF
in all three modes, 2.5 ps below the flow's own reading::

   fail hold/func/FF: -0.001358 ns (at least 0), lkp_addr[16] to u_buffer.u_lookup.l0_addr[16]$_DFF_P_/D; 10 of 22985 endpoints miss, by 0.005454 ns in all

A last repair aimed at 4 ps of hold on that layout put back 1,247 cells
(2,323 in all, hold +10.5 ps), because repair again timed its cells on
estimates. The merge margin went to 10 ps instead.

Result
======

The whole sign-off recorded at commit ``6248885`` gave SIGNOFF PASS (28
passed), and ``make signoff`` passed every own check but the hold buffer
count, which ended the run OPEN (run 17 of the run table)::

   SIGNOFF PASS btbp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL: 1153 hold buffers, above 1000
   signoff: OPEN, the sign-off passed and these checks are listed in signoff/own_pending: hold-buffers

.. list-table:: Release 1.0 against the layout of ``6248885``
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.0 (``26eb5ec``)
     - ``6248885``
   * - hold cells, finished layout
     - 4,790
     - 1,153
   * - of them between an input port and its port buffer
     - 2,944
     - 0
   * - on D pins fed from a port
     - 582
     - 693
   * - on D pins fed by logic
     - 1,025
     - 279
   * - on scan inputs (fed by a flop, from a port)
     - 221, 14
     - 157, 8
   * - other
     - 4
     - 16
   * - placed cells, sign-off count
     - 49,305
     - 45,899
   * - standard-cell area (um2)
     - 7,761.65
     - 7,540.21
   * - wire length (um)
     - 589,793
     - 598,386
   * - power, total (mW, estimate)
     - 139.55
     - 139.71
   * - power, macros
     - 118.54
     - 118.54
   * - power, clock network
     - 5.53
     - 6.47
   * - power, registers
     - 8.21
     - 8.25
   * - power, logic
     - 7.27
     - 6.45
   * - setup slack, SS, func and mbist (ps)
     - +22.8
     - +33.1
   * - hold slack, FF, every mode (ps)
     - +5.8
     - +4.4
   * - mean clock arrival at SS and FF (ps)
     - 348.7, 219.0
     - 382.0, 230.3
   * - macro lead over the input registers, FF (ps)
     - 79.7 to 102.0
     - 86.3 to 97.0

Power is split as the sign-off reports it for the workload run's
activity, at TT. Logic power fell by 0.82 mW with 3,637 fewer hold cells,
and clock power rose by 0.94 mW, because the tree now builds the macro lead
with buffers of its own and arrives later. The hold cells are larger than
the buffers they replace, so the area fell by 2.9% while the cell count
fell by 6.9%.

Open
====

The finished layout holds 1,153 hold cells, more than the 1,000 aimed at
(``signoff/pending``, row ``hold-buffers``). About 600 of them are the
one cell that each input bit of the fill, lookup and fetched ports needs for
the reason above, and clocking those registers earlier within the window of
port registers did not remove them in three attempts. When this run was
made, the row stood in a list of its own, ``signoff/own_pending``, because
the locked pending list then admitted no row of a project's own check.

Not checked: the clock power and the clock latency were not judged against
any bound, and the 157 hold cells on scan inputs were not traced to their
cause.

Release 1.4: repair where the extracted wires need it
=====================================================

Release 1.3 ended with 904 hold cells. The first layout of release 1.4,
whose bank input registers serve both ways of a bank again, held 1,067
with the same flow, about 140 of them at the bank input registers. On the
extracted wires of the routed block, before any repair, none of those
registers' data pins missed hold: the worst was +3.2 ps at FF
(``u_buffer.u_bank7.ram_wdata_n[17]``, launched from the write buffer behind
its own clock gate). The pins that missed were almost all input ports:

.. list-table:: Hold misses on the extracted routed block, before repair
   :header-rows: 1
   :widths: 44 14 21 21

   * - Start, end
     - Pins that miss
     - Worst at FF (ps)
     - Worst at SS (ps)
   * - ``fill_data``, fill buffer data
     - 1,024
     - -33.8
     - -50.7
   * - ``fill_addr``, fill buffer
     - 84
     - -30.7
     - -45.9
   * - ``lkp_addr``, lookup input registers
     - 43
     - -41.3
     - -69.2
   * - ``fill_way``, ``reg_addr``, ``reg_wdata``, ``l2_req_ready``
     - 15
     - -33.3
     - -48.6
   * - scan inputs and other pins inside the block
     - 26 at FF, 7 at SS
     - -32.8
     - -39.4

Repair times its cells on estimated wires, which read some of the paths
that meet on the extracted wires as misses and padded them; the cells that
then left less than the 14 ps trim margin stayed. Commit ``9c7663e`` holds
every signal net for the first repair but the 697 nets that feed one of the
1,254 pins with less than 5 ps of hold slack at SS or FF on the extracted
wires, so the cells stand at the pins that need them. The trim, the merge
and the last repair are unchanged.

.. list-table:: Hold cells of release 1.4's layout
   :header-rows: 1
   :widths: 60 20 20

   * - Hold stage
     - Hold cells
     - Worst hold, flow (ps)
   * - release 1.3's stage on release 1.3's layout
     - 904
     - +3.4
   * - the same stage on release 1.4's layout
     - 1,067
     - +4.9
   * - an explicit hold margin of 0 for the repair
     - 1,067
     - +4.9
   * - every chain whose loads met before repair taken off after it
     - 1,886
     - +7.6
   * - only the nets of pins short of 5 ps repaired, kept
     - 779
     - +4.9

Taking the chains off after repair left misses of 3.3 ps on the extracted
wires, and the last repair, which again timed on estimates, put back more
than it had taken. Holding the other nets during the first repair kept the
flow's worst setup (+41.5 ps) and hold (+4.9 ps) as they were, and the
sign-off's slack, corner, electrical and parasitics checks passed on the
layout.

The hold cell report (``make hold-buffers``) now gives the cells by the
start and end group of their paths. On the layout of commit ``9c7663e``:

.. list-table:: Hold cells by start and end group, release 1.4
   :header-rows: 1
   :widths: 36 36 14 14

   * - Start
     - End
     - Chains
     - Cells
   * - input port ``fill_data``
     - fill buffer, data pins
     - 512
     - 563
   * - input port ``lkp_addr``
     - lookup input registers
     - 43
     - 64
   * - input port ``fill_addr``
     - fill buffer
     - 42
     - 45
   * - footprint table
     - footprint table
     - 14
     - 14
   * - input ports ``reg_addr``, ``reg_wdata``
     - register port
     - 17
     - 17
   * - bank 7
     - bank 7 input registers
     - 8
     - 8
   * - other pairs, mostly scan inputs
     - 
     - 66
     - 68
   * - total
     -
     - 702
     - 779

About 690 of the 779 cells protect input ports, one cell or a chain for
each port bit, for the reason given above. A later swing of the count can
be read from this table: release 1.3's 904 cells had 518 on ``fill_data``
and 25 at the bank input registers, release 1.2's 1,153 had 563 and 205.
