=======================
Comrie-BTBP integration
=======================

Comrie-BTBP is delivered as one hardened block, ``btbp``, which you place
once in each core of the CPU. It is a flat ASAP7 layout with 20 fakeram
macros, in two speed grades of the core clock ``clk``: 1.25 GHz (800 ps)
and 1.125 GHz (888.9 ps). One layout serves both, with the same function,
outline, pins and clocks. The configuration clock ``cfg_clk`` runs at
4.0 ns (250 MHz), asynchronous to ``clk``.
This guide describes the files that you receive and what the block expects
of the chip around it. The behaviour at the ports is given in the
Comrie-BTBP interface, and the way the block is built in the Comrie-BTBP
specification. Every measured figure is listed once, with the run that
produced it, in the table under Measured figures.

Building the views
==================

The block you receive is release 2.1 (commit ``0ba6757``), the layout of
ECO 2 on the release
2.1 base. The base is release 2.0 built again with spare cells (see Spare
cells), and ECO 2 adds the register ``LOOKUP_OFF`` (0x020) in the metal
layers alone, from those spares (see Register LOOKUP_OFF). Everything this
section says of release 2.0 holds for both release 2.1 layouts. Release 2.0
is one layout that serves two speed grades: 1.25 GHz, to whose constraints it is built, and 1.125 GHz. It is a
drop-in for release 1.4 at either grade: the function at every port, the
outline, the keep-out, the pins and their order, the corners and the
uncertainties are unchanged, and only the period and the port budgets on
``clk`` differ between the grades (see Clocks and Port budgets). The scan
chains were stitched again, so their order and polarity differ from release
1.4's (see Scan). Release 1.4 (commit ``0f301af``) and the earlier releases
rebuild from their own commits, as the Comrie-BTBP README describes under
Rebuilding a release. At commit ``8528529``, ``make finish eco-finish``
builds release 1.1 under ``build/btbp`` and applies the ECO of release 1.2
to it under ``build/btbp_eco1``, and ``make views`` writes the views of
release 1.2 into ``build/btbp_eco1/views``.

On the main branch ``L2_GAP`` is part of the RTL. ``make finish`` runs
every stage from the RTL to the filled, routed layout and streams the GDS
under ``build/btbp``. A stage reruns only when the content of its inputs
has changed. You then write the hand-off views with ``make views``, which
writes every view into ``build/btbp/views`` and checks that the abstract's
size and pins and the pin order file equal release 1.2's. The abstract's
obstructions follow the wiring inside the core and are left out of that
comparison. The views come from three parts and the comparison, and each
can also be run alone:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it writes
   * - ``views-layout``
     - The GDS, routed netlist and SPEF, copied from the finished build, and
       the abstract, pin order file and scan description. It then checks the
       abstract against the layout (size, pins, and the keep-out on each of
       M1 to M4), the pin order file against the layout, and the scan
       description against the chain report of the stitch.
   * - ``views-timing``
     - The Liberty models at SS, TT and FF, one set for both speed grades,
       and the standalone constraints of the three modes for each grade. It
       then runs the checks of ``views-timing-check``.
   * - ``views-timing-check``
     - Nothing new in the views. For each grade it times every port of each
       mode at each corner with the standalone constraints and with the
       flow's own at that grade, and every slack must agree within 0.5 ps.
       It compares the SS and FF models with the routed netlist and SPEF
       port by port, with the driving cell and load of the func constraints
       of each grade, within 2 ps: the setup and hold requirement of every
       input and the clock-to-output times of every output. It also checks
       that every clock-to-output time of the FF model is shorter than that
       of the SS model.
   * - ``views-mbist``
     - The MBIST pattern, recorded from a run of the RTL and replayed on the
       routed netlist.
   * - ``views-release``
     - The text of the abstract's size and pins in pin order
       (``abstract_pins.txt``), compared with the copy of release 1.2's that
       is committed with the run records. It fails on any difference.

The layout and timing parts depend on the finished layout, and make
brings it up to date before they write anything. Every deliverable lands in
the views folder. The layout and MBIST parts leave their logs there
(``layout.log``, ``check_abstract.log``, ``check_pins.log``,
``check_scan.log``, ``scan_description.log`` and ``mbist.log``), and the
timing part keeps one log for each session in the folder's ``timing``,
with the time of every session in ``times.txt``. Each part ends with a
PASS or FAIL line and fails when one of its checks fails. The timing part
gives one line for each grade and mode of the standalone constraints (for
example ``PASS: views sdc 1g25 func``) and one for each model comparison,
named by its corner, constraints and grade.

The layout is built to the 1.25 GHz constraints, but the timing part reads
the committed constraints at each grade in turn, with the grade set for
every session, so both sets of standalone constraints are written and
checked in every run. ``views-timing-check`` can be run alone once the
views are written. It reads them as they stand, which lets you check a
standalone file again after you have changed it.

Deliverables
============

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``btbp.gds``
     - Stream of the filled layout. The kit's cells are merged in, and the
       fakeram macros are empty cells (see What the views leave out).
   * - ``btbp.v``
     - Routed netlist, flat, with the scan chains, lockup latches and clock
       tree.
   * - ``btbp.spef``
     - Extracted parasitics of the routed block, one set for every corner.
   * - ``btbp.lef``
     - Abstract with the die outline, every signal pin, the M9 supply pins,
       the block's wiring as obstructions, and the keep-out as an
       obstruction of its own on M1 to M4 and the vias V1 to V4.
   * - ``btbp_ss.lib``, ``btbp_tt.lib``, ``btbp_ff.lib``
     - Liberty timing models of the cell ``btbp`` at SS (0.63 V, 100 C), TT
       and FF, in ps and fF. The same models serve both speed grades.
   * - ``constraints/btbp_func.sdc``, ``btbp_shift.sdc``, ``btbp_mbist.sdc``
     - Standalone constraints of each mode at 1.125 GHz (grade ``1g125``),
       with every port delay resolved to a number at each corner.
   * - ``constraints/btbp_1g25_func.sdc``, ``btbp_1g25_shift.sdc``,
       ``btbp_1g25_mbist.sdc``
     - Standalone constraints of each mode at 1.25 GHz (grade ``1g25``),
       written in the same way.
   * - ``btbp_pins.txt``
     - Pin order file. It lists every pin shape by edge, in order along the
       edge, with its direction, layer, the centre along the edge and its
       box in um from the lower left die corner.
   * - ``btbp_scan_chains.txt``
     - Scan description, traced from the routed netlist.
   * - ``btbp_mbist.pat``
     - MBIST pattern, one passing run of the memory test cycle by cycle.

Outline and pins
================

The die is 294.30 x 212.22 um and the core 289.98 x 207.90 um, set in by
2.16 um on each side. The abstract has the size of the die. The signal
pins stand on all four edges, grouped by port so that each group lies next
to the logic that serves it. Adjacent pins alternate between the two layers
of their edge. The spans below are those that the run record Layout views
gives for its build, and the exact place of each pin is in the pin order
file.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 10 38 8 26 18

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Layers
   * - north
     - ``fill_*``
     - 565
     - x from 178.0 to 290.0
     - M5, M7
   * - west
     - ``lkp_*``, ``fetched_*``, ``clk``
     - 203
     - y from 88.3 to 123.9
     - M4, M6
   * - east
     - ``l2_*``
     - 44
     - y from 47.1 to 64.2
     - M4, M6
   * - south
     - ``reg_*``, ``scan_*``, ``test_mode``, ``mbist_*``, ``cfg_clk``,
       ``rst_n``, ``cfg_rst_n``
     - 119
     - x from 198.4 to 245.6
     - M5, M7

The block routes signals on M1 to M7 and uses M8 and M9 for power only.

A keep-out of 24 x 24 um at the southeast core corner (x from 268.14 to
292.14 um, y from 2.16 to 26.16 um) is reserved for the core's droop and
thermal monitor. The block has no cells there and its rails are cut. No
wire or via of the block below M5 enters the keep-out or the strip between
it and the die corner. The abstract marks that whole area (x from 268.14 to
294.30 um, y from 0 to 26.16 um) as an obstruction on M1 to M4 and the vias
V1 to V4, so that your router keeps out of it as the block does. From M5
up the block's wiring and supply straps may cross it.

Supply and IR drop
==================

The supply pins are the M9 straps of the block's grid. They are 1.6 um
wide and run the full height of the core. ``VDD`` has 13 straps at
x = 18.36 um and every 21.6 um after, and ``VSS`` has 14 straps at
x = 7.56 um and every 21.6 um after, in the same build. You join them
along their length from the chip's grid above.

The specification allows a static drop of 3% on each rail, measured at TT
with the activity of the workload run. The block is flat, so the whole 3% is
its share. The sign-off measures the drop with ideal supplies at the M9 pin
shapes. The drop of your grid down to the straps adds to it, and the sum
must stay within the drop that your chip allows at the block. The power and
the drop that the block measured are under Measured figures. Both are
estimates, because the macros have typical-only views and their power comes
from those views and the specification's figures of 3.0 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeram_256x64``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Clock
     - Period
     - Edge
     - What the block expects
   * - ``clk``
     - 800 ps or 888.9 ps
     - west
     - Rising-edge clock for all logic but the register port front end.
   * - ``cfg_clk``
     - 4.0 ns
     - south
     - Clock of the register port front end, asynchronous to ``clk``.

The block was closed at both speed grades, 1.25 GHz (``clk`` at 800 ps)
and 1.125 GHz (888.9 ps), with 27 ps of setup and 8 ps of hold uncertainty
on both clocks in every mode. Only the period and the port budgets on
``clk`` differ between the grades. It has its own clock tree, and you drive each
clock pin with one net. The crossings between the two clocks are inside the
block and are closed there. In scan shift both pins take one 5.0 ns clock
in phase (see Scan).

The port budgets count from the mean arrival of the clock at the block's
registers, not from the pin. Your registers that talk to a port must
therefore see their edge when the block's registers do, which means that
the clock reaches the block's pin earlier by the block's insertion delay.
The Liberty models carry that delay in their arcs, because they count from
the clock pin. The latency and skew of the block's tree are under Measured
figures.

Resets
======

Each domain has an active-low reset pin, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``, and each passes a three-stage synchronizer
inside. The clock of the domain must run while its reset pin is low, for at
least 4 cycles, because every flop of the block has a synchronous reset.

The synchronizer gives two resets in each domain, ``port_rst`` from its
second stage and ``logic_rst`` from its third. ``port_rst`` closes the
handshake outputs (``fill_ready``, ``lkp_rsp_valid`` and ``l2_req_valid``
for ``clk``, ``reg_ack`` for ``cfg_clk``) and stops the input registers
from taking a request. ``logic_rst`` clears everything else one edge
later. If *A* is the first edge that samples the pin low, the handshake
outputs are low from edge *A* + 2 and the logic is reset from edge *A* + 3.
The outputs therefore change only after a clock edge, and no transfer is
taken into logic that is in reset. Both resets fall together. If *R* is the
first edge that samples the pin high again, the domain takes new requests
from edge *R* + 3.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What it does
   * - ``rst_n``
     - Returns all ``clk`` state to its reset values, the configuration
       registers and counters included. After release the block clears its
       arrays for 256 cycles from edge *R* + 3, and ``fill_ready`` rises no
       later than 300 cycles after *R*. Lookups from edge *R* + 3 are
       answered, with ``lkp_rsp_hit`` at 0 while the clear runs. Queued L2
       requests are lost. The register port keeps working, and a transfer
       that is open across the reset completes once.
   * - ``cfg_rst_n``
     - Clears ``reg_ack`` from ``cfg_clk`` edge *A* + 2. An open transfer
       ends without an acknowledge, and its access may or may not have been
       performed. The configuration registers and counters keep their
       values, because they are in the ``clk`` domain. The core's traffic
       is not affected.

After power-up, keep ``rst_n`` low until ``cfg_clk`` edge *A* + 3 of the
configuration reset has passed (5 ``cfg_clk`` cycles with ``cfg_rst_n`` low
are enough), because until then the core can take the register front end's
power-up state for an access. After that you can change either pin at any
time and release the two resets in either order. A register request that
you raise while the core is in reset is performed after edge *R* + 3. The
exact edges at which each port stops and starts working are given in the
Comrie-BTBP interface, section Resets.

With ``test_mode`` at 1 both resets come straight from their pins, past the
synchronizers. The paths from ``rst_n`` and ``mbist_en`` to their
synchronizers are bounded to 800 ps and the path from ``cfg_rst_n`` to
2.0 ns, with no hold check. In shift mode the reset bound is 4.0 ns.

Port budgets
============

The budget of a port is the largest delay outside the block (input delay
for an input, output delay for an output), counted from the mean clock
arrival at the block's registers. The smallest outside delay is 0 for every
port. The inside time is the period less the budget and the 27 ps of
setup uncertainty, as the specification derives it. At 1.25 GHz every
budget on ``clk`` is 0.9 of its 1.125 GHz value, and the MBIST status keeps
half the period.

.. list-table::
   :header-rows: 1
   :widths: 36 12 13 13 13 13

   * - Ports
     - Clock
     - Budget at 1.25 GHz
     - Inside at 1.25 GHz
     - Budget at 1.125 GHz
     - Inside at 1.125 GHz
   * - ``fill_valid``, ``fill_addr``, ``fill_way``, ``fill_data``
     - ``clk``
     - 441 ps
     - 332 ps
     - 490 ps
     - 372 ps
   * - ``fill_ready``
     - ``clk``
     - 360 ps
     - 413 ps
     - 400 ps
     - 462 ps
   * - ``lkp_valid``, ``lkp_addr``, ``fetched_*``, ``lkp_rsp_*``
     - ``clk``
     - 279 ps
     - 494 ps
     - 310 ps
     - 552 ps
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_req_ready``
     - ``clk``
     - 360 ps
     - 413 ps
     - 400 ps
     - 462 ps
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 400 ps
     - 373 ps
     - 444 ps
     - 418 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 2.0 ns
     - 1,973 ps
     - 2.0 ns
     - 1,973 ps
   * - ``scan_in``, ``scan_out``
     - shift clock
     - 2.5 ns
     - 2,473 ps
     - 2.5 ns
     - 2,473 ps

``rst_n``, ``cfg_rst_n`` and ``mbist_en`` are asynchronous, and
``test_mode`` and ``scan_en`` are static outside shift. The table of every
port, with its meaning, is in the Comrie-BTBP interface, section Ports.

The block was closed with every input driven by a ``BUFx4_ASAP7_75t_R``
cell and every output loaded with 5 fF. The standalone constraints carry
that driving cell and load. The Liberty models carry no driving cell, so
that your own driver is timed once, in your netlist. Every port has its
buffer within 3.2 um of the pin, with at most 0.4 fF of wire between them,
so the pin capacitance of the models is the load that your driver sees.

The standalone constraints give each port delay as a number from the clock
edge at the pin. Each grade has its own three files, with the period of
``clk``, the port budgets and the bound of the crossings into ``clk`` of
that grade. The 1.125 GHz files keep the names that the views had before
the second grade (``btbp_func.sdc``), and the 1.25 GHz files carry the
grade in their name (``btbp_1g25_func.sdc``). The shift files of the two
grades hold the same constraints, because shift mode does not depend on the
grade. Each file holds a table, ``btbp_arrival``, with the early and late
arrival of each clock at a reference register, the register nearest the
mean arrival of its clock, for SS, TT and FF. An input's late delay is its
budget plus the late arrival, and an output's late delay is its budget less
the early arrival. The early delays are the early arrival for an input and
0 less the late arrival for an output. You set ``btbp_corner`` to ``ss``,
``tt`` or ``ff`` before you read a file, and the file stops with an error
if it is not set. The mean arrivals that the clock report measured are
under Measured figures. The arrivals of the current build are the ones in
the files, and they are the same in both grades.

MBIST
=====

The memory test runs at speed on ``clk`` under the mbist mode, which has the
functional constraints. To run it:

#. Release ``rst_n`` and wait for the clear to finish. ``fill_ready`` rises,
   and ``STATUS.clear_done`` reads 1.
#. Keep the fill, lookup and fetched ports idle, and raise ``mbist_en``.
   It is asynchronous and must stay static during the test.
#. Wait for ``mbist_done``. The block runs March C- on all 20 macros with a
   solid and a checkerboard background and then clears every word to zero,
   so the prefetch buffer and footprint table are empty afterwards. The
   test must finish within 20,000 ``clk`` cycles.
#. Read the result on ``mbist_fail``. Both outputs come from flops and stay
   static until ``mbist_en`` falls, when both return to 0.

Hold ``mbist_en`` low while ``rst_n`` is low. The same results can be read
in the ``STATUS`` register at 0x010.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``STATUS`` bits
     - Meaning
   * - [2] ``mbist_done``
     - Follows the pin of the same name.
   * - [3] ``mbist_fail``
     - Follows the pin of the same name.
   * - [8:4] ``fail_macro``
     - Lowest number of a failing macro, valid while ``mbist_fail`` is 1.

Way *w* of prefetch buffer bank *b* is macro 2\ *b* + *w* (0 to 15), and way
*k* of the footprint table is macro 16 + *k* (16 to 19). The data pattern of
the test is given in the Comrie-BTBP interface, section MBIST pins.

Pattern file
------------

``btbp_mbist.pat`` holds one passing run for a tester. It starts with both
resets low, releases them, raises ``mbist_en`` once the clear has finished,
strobes the done and fail results, and drops ``mbist_en`` again. The file is
plain text. Lines that begin with ``#`` are comments, and the comments
inside the vectors mark the steps. A header of keyword lines comes first,
then one vector line per cycle, then ``end``.

.. list-table:: Header
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Meaning
   * - ``pattern btbp_mbist``
     - Name of the pattern.
   * - ``period 889ps``
     - Length of a cycle, the 888.9 ps of ``clk`` in whole picoseconds.
   * - ``clk rise 445ps fall 889ps``
     - ``clk`` is low in the first half of each cycle.
   * - ``cfg_clk drive 222ps``
     - ``cfg_clk`` is driven as data from its column at 222 ps, so that its
       edges never meet those of ``clk`` or of the other inputs.
   * - ``drive 0ps``
     - The other inputs change at the start of the cycle.
   * - ``strobe 845ps``
     - The outputs are compared at 845 ps, after the rising edge of the same
       cycle.
   * - ``inputs``
     - Order of the input columns: ``cfg_clk rst_n cfg_rst_n scan_en
       test_mode mbist_en``.
   * - ``outputs``
     - Order of the output columns: ``fill_ready mbist_done mbist_fail``.
   * - ``hold 0``
     - Inputs held at 0 for the whole pattern: ``fill_*``, ``lkp_valid``,
       ``lkp_addr``, ``fetched_*``, ``l2_req_ready``, ``reg_req``,
       ``reg_wr``, ``reg_addr``, ``reg_wdata`` and ``scan_in``.
   * - ``cycles``
     - Number of vector lines.
   * - ``vectors``
     - Start of the vector lines.

A vector line holds the cycle number, one digit per input and one code per
output. ``L`` expects a 0, ``H`` expects a 1 and ``X`` is not strobed. The
done strobe, for example, reads::

   5681 011001 LHL

Every output is strobed in every cycle once the core reset has taken
effect, so the pattern fixes the exact cycle of each change. That holds on a
tester only if ``rst_n`` and ``mbist_en`` change at 0 ps as stated, so that
their synchronizers take them at a fixed edge. ``cfg_clk`` runs at 5.33 ns
in the pattern, three cycles high and three low, which does no harm because
the register port is only reset there.

Scan
====

The block holds its flops in 16 scan chains, from ``scan_in[n]`` to
``scan_out[n]`` on the south edge. Both domains share the chains, and a
chain that passes from one clock to the other does so through a lockup
latch. The chain lengths lie within 5% of each other. The counts, lengths
and lockups of the current build are under Measured figures.

.. list-table:: Pins in shift
   :header-rows: 1
   :widths: 22 36 42

   * - Pin
     - Functional and MBIST use
     - Scan shift
   * - ``scan_en``
     - 0
     - 1, selects the scan inputs of the flops and opens the clock gates
   * - ``test_mode``
     - 0
     - 1, takes both resets straight from their pins and opens the clock
       gates
   * - ``clk``, ``cfg_clk``
     - their own clocks
     - one 5.0 ns tester clock on both pins, in phase
   * - ``rst_n``, ``cfg_rst_n``
     - as needed
     - 1
   * - other inputs
     - as needed
     - 0

These are the conditions under which the shift test passed through every
chain of the routed netlist (the run record Scan shift of the netlist). You
must drive both clock pins from the same tester clock, because the shift
mode times them as one clock, the lockup hops included. A load takes as many
cycles as the longest chain has flops, about 3.2 us at 200 MHz for the
longest chains of release 2.0 (see Measured figures).

The ASAP7 scan flop has only an inverted output, and timing repair has put
inverters on some scan paths. The polarity of each chain therefore depends
on what lies along it, and the scan description gives it. Its first table
has one line per chain with the scan input and output, the flop, lockup and
inverter counts, the polarity at ``scan_out`` against the bit given at
``scan_in``, and the runs of flops on each clock. The second lists each
lockup latch with its chain, the flop that it follows and its clock. The
third lists every flop in chain order with its clock, its polarity at SI,
its cell and its instance name. Positions count the flops from 1 at
``scan_in``. Release 1.3 had about 1,270 more flops than release 1.2, and
release 1.4 has 1,388 fewer than release 1.3, and release 2.0 has 185
more than release 1.4, so the chains, their order and their polarity differ
from release to release: take the polarity and the order from the scan
description of the release that you integrate.

What the views leave out
========================

The fakeram macros have a typical timing view only. The models use that
view at every corner, with a derate of 10% in place of the 5% on cells and
nets.
Every figure that touches a macro is therefore an estimate, and so are the
power and the IR drop. The macros are empty cells in ``btbp.gds``. You must
supply their layout or keep them as black boxes in your DRC and LVS.

The DRC deck checks a sample of the die in each run, a fifth of its
windows, and most of the die has not been through DRC in any one run.
ASAP7 has no LVS deck. The LVS traced the GDS's metal and vias to the
cells' pins and extracted no device.

The obstructions of the abstract overlap nearly every signal pin shape on
its own layer. A trial route reached one pin on each edge without a
violation, and the other pins were not tried (the run record Layout
views).

Every corner uses the one SPEF of the flow, and the SS, TT and FF models
differ in cell delays only. A port delay given as a number earns no credit
for clock reconvergence pessimism, so the standalone constraints of either
grade give up to 38.6 ps of reconvergence credit away at an output
against the flow's own timing (``make views`` on the release 2.1 ECO
layout, 31.7 ps on its base; release 1.4's views read 49.6 ps less slack,
release 1.3's 34.1 ps and release 1.2's 50.6 ps). They are pessimistic,
not wrong.

The models describe the func mode, with ``scan_en`` and ``test_mode`` at 0.
They are written once, from the 1.25 GHz func constraints to which the
layout is built, because no arc of a model depends on the clock period or
the port budgets. You read the same models for either grade and give them
the clock and budgets of your grade from its standalone func constraints.
You time the shift and mbist modes from the netlist, the SPEF and the
standalone constraints of those modes. The model writer leaves out path
exceptions given with ``-to`` or ``-through``, which in this block are the
bounds of the crossings between ``clk`` and ``cfg_clk``. Those paths lie
inside the block and are closed there.

The scan views cover shift only. No capture was simulated and no test
patterns come with the block. The MBIST pattern's expected values come from
the RTL of release 1.4, and the pattern is replayed on its routed netlist,
without timing. The at-speed
test therefore rests on the sign-off's mbist mode.

Register LOOKUP_OFF
===================

Release 2.1 adds one read/write register, ``LOOKUP_OFF`` at byte address
0x020, field ``off`` [0], cleared by the core reset. While ``off`` is 1
every lookup response reports a miss, and the event counters go on
counting what the arrays found, so that software can measure the hit rate
of the prefetch buffer with the answers switched off. The rules at the
lookup port, with the first and last response that a write affects, are
in the Comrie-BTBP interface, sections Register map and Lookup port. No
port, pin, budget or clock changes. The register's two flops are not on a
scan chain, so the scan description and the chains are release 2.1's
base's.

Spare cells
===========

The layout holds 53 clusters of spare cells for later changes in metal,
two in each macro pair's channel and the rest on a 30 um grid (the
Comrie-BTBP specification, section Spare cells). Each cluster has 22 gates
(inverters, buffers, a hold buffer, NAND2, NOR2, four AND2, OR2, AOI21,
OAI21, AOI22, OAI22 and XOR2) and two flops on the ``clk`` tree, with its
inputs tied low and its outputs open. ECO 2 took 41 of them (the run record
ECO 2, LOOKUP_OFF in metal lists them by name and place). ``make spare-plan``
counts, for each unit, the spares still free within 40 um of its
registers after ECO 2: at least 20 gates and 4 flops are left near every
unit.

Measured figures
================

Setup figures are at SS (0.63 V, 100 C) with 5% on-chip variation and
27 ps of uncertainty, hold figures at FF with 8 ps, and power and IR drop
at TT with the activity of the workload run. The figures are those of
release 2.1's ECO layout, the one that the views describe. Unless a row
says otherwise, they come from the two whole sign-offs of that layout in
run 38 of the run table (``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of commit ``1662698``, which builds the same layouts as the
release commit ``0ba6757``), one for each grade, and from ``make views``
and the project's own checks on the same layout. The base's figures differ
only where the README's targets tables show it. The figures of earlier
releases are in their run records.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Value
     - Run record
   * - cells after synthesis of the patched RTL
     - 33,041, of which 10,120 registers (base: 32,684 and 10,118)
     - run 38
   * - cells placed in the finished layout (sign-off count)
     - 41,207, among them the 1,272 cells of the spare clusters, tie cells
       included
     - run 38
   * - standard-cell area
     - 7,118 um\ :sup:`2`
     - run 38
   * - utilization at placement
     - 54.07% against the planned 54%
     - Release 2.1
   * - hold cells
     - 947
     - Release 2.1
   * - setup slack, func and mbist
     - +13.7 ps at 1.25 GHz, +53.6 ps at 1.125 GHz
     - run 38
   * - setup slack, shift
     - +733.2 ps
     - run 38
   * - hold slack, all modes
     - +5.0 ps
     - run 38
   * - clock latency at SS
     - 382 ps
     - run 38
   * - clock skew
     - 30 ps
     - run 38
   * - port skew
     - 16 ps
     - run 38
   * - mean arrival of ``clk`` at the registers, SS, TT and FF
     - 381.8 ps, 285.1 ps, 230.7 ps
     - run 38
   * - mean arrival of ``cfg_clk`` at the registers, SS, TT and FF
     - 141.4 ps, 101.9 ps, 80.4 ps
     - run 38
   * - macro clock lead over the mean of the input registers, FF
     - 76.3 to 90.7 ps, at least 74.1 ps over the earliest register
     - clock report, Release 2.1
   * - worst enable path of the macro clock gates, func and mbist
     - +115.8 ps setup at SS at 1.25 GHz, +168.3 ps hold at FF
     - clock report, Release 2.1
   * - power
     - 89.8 mW at 1.25 GHz and 86.6 mW at 1.125 GHz (limit 100 mW), of
       which 54.0 mW is the planned macro figures that the sign-off adds
       (estimate)
     - run 38
   * - static IR drop
     - 8.7 mV, 1.24% of the supply at 1.25 GHz (estimate)
     - run 38
   * - scan flops and chains
     - 10,118 in 16 chains of 632 or 633; the two flops of ``LOOKUP_OFF``
       are on no chain
     - run 38, scan description of the views
   * - lockup latches
     - two, on ``cfg_clk``: in chain 8 after its first 51 flops and in
       chain 12 after its first 7
     - scan description of the views
   * - chains inverted at ``scan_out``
     - chains 0, 3, 4, 9, 11 and 15
     - scan description of the views
   * - lockup hops in shift, worst hold at FF
     - +18.7 ps into a latch, +2,358.2 ps out of one
     - lockup report
   * - timing models against flat timing, with the driving cells
     - within 1.49 ps at SS and 1.20 ps at FF, with the func constraints of
       either grade
     - views
   * - MBIST cycles from the rise of ``mbist_en``
     - 5,380 (limit 20,000)
     - run 38
   * - MBIST pattern
     - 5,705 cycles, 17,106 strobes replayed on the netlist without a
       mismatch
     - views

The clock arrivals are the sign-off's, each midway between its early and
late value, and the same in both grades.
