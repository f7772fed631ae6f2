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

The endpoints were then listed with the flow's timer on the sign-off's own
extracted wires (``scripts/path_classes.tcl`` with ``BTBP_GRADE=1g25``, the
sign-off's ``SS.spef``) and sorted by ``scripts/path_classes.py``. This
timer finds 211 endpoints below 0 ps, worst -41.0 ps, where the sign-off
finds 192 and -40.3 ps. The difference between the two timers is finding 5
of the review of release 1.4 and is treated in its own section below. The
func and mbist tables are the same, endpoint for endpoint, because the two
modes have the same constraints: the March runs at speed on the same clock.

.. list-table:: Release 1.4 at 800 ps, func mode, SS, endpoints below +150 ps by class
   :header-rows: 1
   :widths: 30 7 7 8 48

   * - Class
     - Miss
     - Listed
     - Worst (ps)
     - Histogram: <-40, <-30, <-20, <-10, <0, <10, <20, <30, <40, <50, >=50 ps
   * - predecoder to compactor (install path F2 to F3)
     - 91
     - 185
     - -41.0
     - 2, 22, 16, 36, 15, 12, 11, 6, 8, 9, 48
   * - rest of the install path (install queue head)
     - 72
     - 639
     - -34.2
     - 0, 2, 5, 21, 44, 43, 53, 49, 73, 41, 308
   * - event counters
     - 24
     - 141
     - -34.1
     - 0, 3, 6, 6, 9, 10, 14, 7, 9, 7, 70
   * - wait limit into the banks
     - 17
     - 270
     - -31.3
     - 0, 1, 0, 8, 8, 5, 5, 39, 27, 31, 146
   * - collar compare into the fail flags
     - 4
     - 21
     - -28.7
     - 0, 0, 1, 2, 1, 2, 2, 2, 4, 1, 6
   * - clock gate enables
     - 3
     - 257
     - -23.8
     - 0, 0, 1, 1, 1, 6, 1, 6, 30, 75, 136
   * - the rest (replay scan line into the L2 queue)
     - 0
     - 599
     - +1.3
     - 0, 0, 0, 0, 0, 2, 0, 0, 0, 2, 595
   * - footprint table read and compare
     - 0
     - 612
     - +12.7
     - 0, 0, 0, 0, 0, 0, 11, 17, 5, 9, 570
   * - L3 read into the response registers
     - 0
     - 115
     - +18.7
     - 0, 0, 0, 0, 0, 0, 1, 6, 43, 39, 26
   * - ``fill_*`` inputs
     - 0
     - 1,120
     - +32.5
     - 0, 0, 0, 0, 0, 0, 0, 0, 2, 1, 1,117
   * - ``l2_req_ready`` to the queue head
     - 0
     - 6
     - +50.1
     - all at or above +50
   * - scan ports (func mode)
     - 0
     - 15
     - +60.4
     - all at or above +50
   * - ``fetched_*`` inputs
     - 0
     - 42
     - +90.9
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
     - -41.0
     - 393.7
     - 334.8
     - 27.2
     - 760.7
     - 5.7
     - 30
   * - install queue head (to ``credit``)
     - -34.2
     - 394.1
     - 341.9
     - 22.3
     - 753.4
     - 5.1
     - 23
   * - event counters
     - -34.1
     - 395.5
     - 341.3
     - 9.2
     - 735.5
     - 3.1
     - 23
   * - wait limit into the banks
     - -31.3
     - 396.7
     - 341.3
     - 37.9
     - 757.1
     - 5.5
     - 19
   * - collar compare
     - -28.7
     - 400.6
     - 343.6
     - 57.2
     - 770.9
     - 13.3
     - 16
   * - clock gate enables (issue gate of the queue)
     - -23.8
     - 394.1
     - 244.0
     - 22.3
     - 607.0
     - 4.3
     - 18
   * - replay scan line into the L2 queue
     - +1.3
     - 397.3
     - 338.7
     - 23.6
     - 710.2
     - 7.9
     - 18
   * - footprint table read and compare
     - +12.7
     - 400.4
     - 337.5
     - 23.6
     - 690.8
     - 9.3
     - 16
   * - L3 (``compare_tag`` to ``lkp_rsp_payload``)
     - +18.7
     - 400.0
     - 351.4
     - 9.2
     - 677.6
     - 13.6
     - 14
   * - ``fill_valid`` input
     - +32.5
     - 408.8
     - 340.6
     - 0
     - 197.5
     - 14.4
     - 6
   * - ``l2_req_ready`` to the queue head
     - +50.1
     - 408.8
     - 338.7
     - 0
     - 267.7
     - 6.8
     - 8

Every failing class is logic depth, not wire: no worst path has more than
14 ps of wire. Each pays about 55 ps between its late launch and early
capture, most of it the 5% derate on the 360 ps clock latency, less the
credit on the shared part of the tree. A clock gate's enable is captured at
the gate, ahead of the registers (244 ps), so those paths have less time.

The L3 cycle fits at 800 ps with +18.7 ps. Its worst path starts at the
spine's ``compare_tag`` register on the mean clock, not at the macro clock,
and 71 ps of it is the tag's fan-out buffering across the spine to the
eight banks; the hit then goes through 41 loads of the way select and the
eight-to-one bank OR. The macro read paths (``rd_out`` into the compare)
keep more than 150 ps because the macro clock leads the registers.

The macro input paths of the buffer banks keep more than 150 ps at 800 ps.
Those of the footprint table's four macros, whose address comes straight
from the request slots through the slot select, have +32.1 ps at SS
(``slot_valid[0]`` to ``u_region_way3.u_macro/addr_in[7]``); they are
listed under footprint table.

With the flow's timer, 4 hold endpoints on ``l2_req_ready`` read -0.6 ps
at FF, which the sign-off reads as met. That is the disagreement of
finding 5.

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
