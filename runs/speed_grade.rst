=======================
1.25 GHz speed grade
=======================

Release 2.0 adds a 1.25 GHz grade (``clk`` at 800 ps) to the 1.125 GHz
grade (888.9 ps), with one RTL tree and one layout at release 1.4's outline
and pins. The grade's limits scale every port budget on ``clk`` by 0.9 and
keep the corners, uncertainties and goals. This record starts from the
timing of release 1.4's routed layout at 800 ps, sorts the misses into
classes, and gives the fixes with their expected and measured gains.

Release 1.4 at 800 ps
=====================

Release 1.4's layout (commit ``0f301af``, built for 888.9 ps) was timed with
the 800 ps constraints by the sign-off's slack and crossings checks, which
extract the parasitics afresh::

    signoff run signoff/btbp_1g25.toml --only slack,crossings -D layout=REL14 -j 12

.. code-block:: text

    PASS  crossings    10 of 10 items passed, 125 s
    FAIL  slack        52 of 54 items passed, 334 s
      fail setup/func/SS: -0.040315 ns (at least 0), u_install.u_predecode.stage_displacement[183]$_DFF_P_/QN
           to u_install.u_compactor.stage_first[28]$_DFF_P_/D; 192 of 22897 endpoints miss, by 2.748 ns in all
      fail setup/mbist/SS: -0.040315 ns (at least 0), same path; 192 of 22897 endpoints miss, by 2.748 ns in all

Hold at FF, shift mode and every item of the crossings check pass. The
crossings from ``cfg_clk`` into ``clk`` keep +520.7 ps against the new
1,430 ps bound (see below).

The endpoints were then listed with ``scripts/path_classes.tcl`` in
OpenROAD, on the sign-off's own extracted wires (``SS.spef``) and with the
800 ps constraints (``BTBP_GRADE=1g25``), and sorted by
``scripts/path_classes.py``. This timing reads the constraints after the
wires, as the sign-off does, and gives 191 endpoints below 0 ps, worst
-40.3 ps, where the sign-off counts 192. The func and mbist tables are the
same, endpoint for endpoint, because the two modes have the same
constraints: the March runs at speed on the same clock.

.. list-table:: Release 1.4 at 800 ps, func mode, SS, endpoints below +150 ps by class
   :header-rows: 1
   :widths: 30 7 7 8 48

   * - Class
     - Miss
     - Listed
     - Worst (ps)
     - Histogram: <-40, <-30, <-20, <-10, <0, <10, <20, <30, <40, <50, >=50 ps
   * - predecoder to compactor (install path F2 to F3)
     - 88
     - 185
     - -40.3
     - 1, 16, 19, 32, 20, 14, 9, 9, 8, 9, 48
   * - event counters
     - 24
     - 141
     - -33.6
     - 0, 3, 6, 6, 9, 10, 13, 7, 10, 7, 70
   * - wait limit into the banks
     - 15
     - 271
     - -31.0
     - 0, 1, 0, 2, 12, 4, 3, 16, 34, 33, 166
   * - collar compare into the fail flags
     - 3
     - 21
     - -28.1
     - 0, 0, 1, 1, 1, 2, 2, 2, 3, 2, 7
   * - rest of the install path (install queue head)
     - 59
     - 631
     - -20.9
     - 0, 0, 3, 19, 37, 49, 53, 50, 73, 46, 301
   * - clock gate enables
     - 2
     - 255
     - -14.8
     - 0, 0, 0, 1, 1, 4, 2, 8, 7, 90, 142
   * - the rest (replay scan line into the L2 queue)
     - 0
     - 578
     - +2.1
     - 0, 0, 0, 0, 0, 2, 0, 0, 0, 2, 574
   * - footprint table read and compare
     - 0
     - 611
     - +18.7
     - 0, 0, 0, 0, 0, 0, 1, 13, 18, 5, 574
   * - L3 read into the response registers
     - 0
     - 114
     - +19.3
     - 0, 0, 0, 0, 0, 0, 1, 5, 41, 42, 25
   * - ``fill_*`` inputs
     - 0
     - 1,120
     - +49.5
     - 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1,119
   * - ``l2_req_ready`` to the queue head
     - 0
     - 5
     - +63.6
     - all at or above +50
   * - scan ports (func mode)
     - 0
     - 6
     - +73.3
     - all at or above +50
   * - ``fetched_*`` inputs
     - 0
     - 41
     - +104.2
     - all at or above +50
   * - crossings from ``cfg_clk``
     - 0
     - 0
     - +520.7
     - none within +150

The lookup inputs and outputs, the fill port's ``fill_ready`` and the L2
request outputs keep more than 150 ps. The worst path of each class breaks
down as follows. Launch is the late clock arrival at the launching
register (for a port, at the register that the budget counts from), and
capture the early arrival at the capturing register, both in ps after the
clock edge. The credit is the clock reconvergence pessimism given back on
the common part of the two clock paths. Cells include the launching
register's clock-to-output time, and wire is the delay on the nets.

.. list-table:: Worst path of each class at 800 ps, func, SS
   :header-rows: 1
   :widths: 32 10 10 10 10 10 10 8

   * - Class
     - Slack
     - Launch
     - Capture
     - Credit
     - Cells
     - Wire
     - Stages
   * - predecoder to compactor
     - -40.3
     - 393.7
     - 334.9
     - 27.1
     - 760.0
     - 5.7
     - 30
   * - event counters
     - -33.6
     - 395.6
     - 341.3
     - 9.2
     - 735.2
     - 3.1
     - 23
   * - wait limit into the banks
     - -31.0
     - 396.7
     - 341.3
     - 37.8
     - 756.8
     - 5.5
     - 19
   * - collar compare
     - -28.1
     - 400.7
     - 343.6
     - 57.3
     - 770.3
     - 13.3
     - 16
   * - install queue head
     - -20.9
     - 391.4
     - 343.7
     - 22.2
     - 742.3
     - 3.2
     - 20
   * - clock gate enables (issue gate of the queue)
     - -14.8
     - 394.1
     - 244.0
     - 22.2
     - 597.9
     - 4.3
     - 18
   * - replay scan line into the L2 queue
     - +2.1
     - 397.3
     - 338.7
     - 23.6
     - 709.6
     - 7.9
     - 18
   * - footprint table read and compare
     - +18.7
     - 400.4
     - 337.5
     - 23.6
     - 684.8
     - 9.3
     - 16
   * - L3 (``compare_tag`` to ``lkp_rsp_payload``)
     - +19.3
     - 400.0
     - 351.5
     - 9.2
     - 676.9
     - 13.6
     - 14
   * - ``fill_valid`` input
     - +49.5
     - 395.9
     - 344.1
     - 0
     - 198.9
     - 8.5
     - 7
   * - ``l2_req_ready`` to the queue head
     - +63.6
     - 395.9
     - 338.7
     - 0
     - 266.9
     - 6.8
     - 8

Every failing class is logic depth, not wire: no worst path has more than
14 ps of wire. Each pays about 55 ps between its late launch and early
capture, most of it the 5% derate on the 360 ps clock latency, less the
credit on the shared part of the tree. A clock gate's enable is captured at
the gate, ahead of the registers (244 ps), so those paths have less time.

The L3 cycle fits at 800 ps with +19.3 ps. Its worst path starts at the
spine's ``compare_tag`` register on the mean clock, not at the macro clock,
and 71 ps of it is the tag's fan-out buffering across the spine to the
eight banks; the hit then goes through 41 loads of the way select and the
eight-to-one bank OR. The macro read paths (``rd_out`` into the compare)
keep more than 150 ps because the macro clock leads the registers.

The macro input paths of the buffer banks keep more than 150 ps at 800 ps.
Those of the footprint table's four macros, whose address comes straight
from the request slots through the slot select, have +32.6 ps at SS
(``slot_valid[0]`` to ``u_region_way3.u_macro/addr_in[7]``); they are
listed under footprint table. Hold at FF passes at 800 ps, as it does at
888.9 ps, since no hold check depends on the period.

Plan of fixes
=============

Each fix is at the cause of its class and was judged at synthesis and
placement before any routing.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Class
     - Fix
     - Expected gain
   * - predecoder to compactor
     - The compactor selects the two branches of each fetch block by their
       raw displacement, slot and kind, and the targets are added after the
       F3 register for the four selected records only, not for all sixteen
       slots.
     - the 26-bit add and its upper select, about 250 ps, leave the stage;
       fewer adders
   * - install queue head and its issue gates
     - The queue keeps each entry's bank one-hot and the same-bank and age
       relations in registers written at insertion, and a per-bank credit
       flag, so the pick needs no bank compare and no credit multiplexer.
     - about 100 ps
   * - event counters
     - The 4-bit event counts are registered at the register block before
       the counter add.
     - the event population count, about 180 ps
   * - wait limit
     - Each bank entry registers whether its age reaches the wait limit,
       one cycle ahead, so the expiry is a register.
     - the age compare, about 150 ps
   * - collar compare
     - Each collar registers a mismatch per 16-bit slice and sets the
       sticky fail from those registers a cycle later (review finding S3).
     - the 128-input OR tail, about 120 ps
   * - L3
     - The compare tag is registered in each bank at the L1 to L2 edge,
       beside its comparators, and loaded only for a lookup of that bank
       (review finding S1).
     - the spine fan-out, about 70 ps
   * - the rest, footprint table, ports
     - The flow builds to 800 ps, and the threshold assignment stage puts
       SLVT cells on the paths that still miss, by a written rule.
     - 10 to 30 ps on a path
   * - crossings from ``cfg_clk``
     - The bound follows the period (review finding S2).
     - kept the crossings' margin

Crossing bound
==============

The synchronized request of the register handshake qualifies the held
address, write flag and write data, which are first used at least two
``clk`` periods after the request is first sampled. The bound into ``clk``
must therefore leave, within two periods, the path's 5% late derate, the
receiving flop's setup time (at most 30 ps at SS), the 27 ps setup
uncertainty and up to 40 ps between the clock of the synchronizer's first
stage and those of the data registers, which gives (2 T - 97 ps) / 1.05,
rounded down to 10 ps. That is 1,600 ps at 888.9 ps, the bound of every
earlier release, and 1,430 ps at 800 ps, where 1,600 ps would have been
two whole periods. The constraints compute it from the grade's period.

Builds at 800 ps
================

Each build below is the whole flow run to the 1.25 GHz constraints. The
first two timed the RTL fixes with the flow of release 1.4, whose final
timing read the router's own extraction, and were then timed by the
sign-off's slack check. The third is the release candidate, with the flow
that extracts and times the finished block as the sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Build
     - Cells (synthesis)
     - Utilization at placement
     - Setup at SS, sign-off
     - Hold at FF, sign-off
     - Hold cells
     - SLVT
   * - A: all fixes but the install path
     - 33,898
     - 54.13%
     - +20.9 ps
     - +2.2 ps
     - 1,833
     - 10.1%
   * - B: every RTL fix, flow of release 1.4
     - 32,704
     - 53.85%
     - +27.6 ps
     - +1.0 ps
     - 894
     - 7.8%
   * - C: every RTL fix, extraction and timing as the sign-off
     - 32,704
     - 53.85%
     - +28.1 ps (flow)
     - +2.1 ps (flow)
     - 809
     - 7.8%

Build A kept release 1.4's install path. Its 1,833 hold cells were almost
all on ``fill_data``: the fill buffer's gated clock landed later at SS than
in release 1.4, so each bit needed about 44 ps (against 36 to 39 ps on
release 1.4's routed block), and repair stacked three small hold buffers
on each. Build B, with the new install path, needed 894 and build C 809;
the placement and tree differ between the builds, and where the fill
buffer's clock landed in each was not traced further. A repair
restricted to the two largest hold buffers was tried on build A's routed
block: it removed 1,165 cells that left more than 14 ps and cost 35 ps of
setup, and was not kept.

The threshold stage of build C found no endpoint below its 10 ps margin,
since repair at routing had met setup by 29.1 ps, and swapped no cell. On
release 1.4's routed block it had taken the worst path from -41.0 to
-14.9 ps with 1,369 swaps (``runs/flow_timing.rst``).

Release 2.0 by class
--------------------

Build C, timed by ``scripts/path_classes.tcl`` on its own extracted wires,
which now equal the sign-off's:

.. list-table:: Build C at 800 ps, func mode, SS, endpoints below +150 ps by class
   :header-rows: 1
   :widths: 34 8 8 12 12

   * - Class
     - Listed
     - Worst (ps)
     - Release 1.4 (ps)
     - Gain (ps)
   * - clock gate enables
     - 195
     - +28.1
     - -14.8
     - 42.9
   * - ``fill_*`` inputs
     - 1,120
     - +35.9
     - +49.5
     - -13.6
   * - event counters
     - 109
     - +39.7
     - -33.6
     - 73.3
   * - the rest
     - 184
     - +43.8
     - +2.1
     - 41.7
   * - rest of the install path
     - 517
     - +47.2
     - -20.9
     - 68.1
   * - ``l2_req_ready`` to the queue head
     - 10
     - +50.6
     - +63.6
     - -13.0
   * - predecoder to compactor
     - 21
     - +60.5
     - -40.3
     - 100.8
   * - footprint table read and compare
     - 421
     - +86.0
     - +18.7
     - 67.3
   * - wait limit into the banks
     - 14
     - +102.4
     - -31.0
     - 133.4
   * - L3 read into the response registers
     - 103
     - +108.0
     - +19.3
     - 88.7
   * - scan ports (func mode)
     - 12
     - +114.5
     - +73.3
     - 41.2
   * - collar compare into the fail flags
     - 0
     - above +150
     - -28.1
     - more than 178

The worst clock gate enable is now the fill buffer's entry gate, fed from
``fill_valid`` through two gates. The fill inputs and ``l2_req_ready`` lost
13 to 14 ps to the 0.9 budget scale, as they must, and keep 35.9 and
50.6 ps. Every class that failed gained more than its miss, and each gain
is at the cause that the plan named.

The L3 path now starts at the bank's own compare register and has
+108.0 ps at 800 ps. The macro input paths of the footprint table have
+102.6 ps at SS (``slot[115]`` to ``u_region_way2.u_macro/addr_in[1]``),
and those of the buffer banks more than 150 ps.
