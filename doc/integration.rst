=========================
Comrie-BTBP integration
=========================

Comrie-BTBP is delivered as one hardened block, ``btbp``, placed once in each
core of the CPU. It is a flat ASAP7 layout of about 44,000 cells and 20
fakeram macros, with a core clock ``clk`` of 888.9 ps and a configuration
clock ``cfg_clk`` of 4.0 ns. This document tells you what you get with the
block and what the block expects of the chip around it. The behaviour at the
ports is given in the Comrie-BTBP interface, and how the block is built in
the Comrie-BTBP specification.

Deliverables
============

You write the views with ``make views`` on a finished build. The target
reads the routed, filled layout and puts every file in ``build/btbp/views/``.
It rebuilds no stage of the layout, and it takes about half a minute.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``btbp.lef``
     - Abstract of the block, with its outline, every pin and the routing
       obstructions on M1 to M9.
   * - ``btbp_ss.lib``, ``btbp_tt.lib``, ``btbp_ff.lib``
     - Liberty timing models of the cell ``btbp`` at SS (0.63 V, 100 C), TT
       and FF, in ps and fF.
   * - ``btbp.v``
     - Routed netlist, scan chains and clock tree included.
   * - ``btbp.spef``
     - Extracted parasitics of the routed block. The flow extracts one set,
       which serves every corner.
   * - ``btbp.gds``
     - Stream of the filled layout.
   * - ``btbp_pins.txt``
     - Table of every pin shape with its name, direction, edge, layer and
       centre (x and y in um from the lower left die corner).
   * - ``btbp_scan_chains.txt``
     - Chain report of the scan stitch.
   * - ``constraints/``
     - The func, shift and mbist constraints of the block, as the flow and
       the sign-off read them.

Each timing model is written in a session of its own with one corner
loaded, because with several corners the fast model would carry the slow
clock-to-output times. The models are written from the func constraints
without the driving cell on the inputs, so that no arc counts a driver that
your own netlist already has. The target checks that the abstract has the
size and pins of the layout and that every clock-to-output arc of the FF
model is shorter than the SS one, and prints the figures in
``build/btbp/views/layout.log``.

.. list-table:: Figures of the current views
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - ``lkp_rsp_valid`` clock-to-output
     - 620.5 ps
     - 374.0 ps
   * - ``fill_ready`` clock-to-output
     - 539.4 ps
     - 308.8 ps
   * - ``l2_req_valid`` clock-to-output
     - 526.3 ps
     - 308.9 ps
   * - ``reg_ack`` clock-to-output (``cfg_clk``)
     - 210.7 ps
     - 113.9 ps
   * - ``clk`` insertion delay, latest register
     - 364 ps
     - 229 ps

The clock-to-output times count from the clock pin, so they include the
insertion delay of the block's own clock tree.

Outline and pins
================

The die is 294.30 x 212.22 um and the core 289.98 x 207.90 um, set in from
the die by 2.16 um on each side. The abstract has the size of the die. Signal
pins stand on all four die edges, grouped by port as the specification's
floorplan places the logic behind them.

.. list-table::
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

Adjacent pins alternate between the two layers of their edge. The exact
place of each pin is in ``btbp_pins.txt``.

A keep-out of 24 x 24 um at the southeast core corner (x from 268.14 to
292.14 um, y from 2.16 to 26.16 um) is reserved for the core's droop and
thermal monitor, which you place there. The block has no cells in it, and
its rails are cut there. No wire or via of the block below M5 enters the
keep-out or the strip between it and the die corner. The abstract has no
obstruction over the keep-out, so your monitor and its wiring can use every
layer there, but only M9 supply pins cross it.

The supply pins are the M9 straps of the block's grid, 1.6 um wide, which
run the full height of the core. ``VDD`` has 13 straps at x = 18.36 um and
every 21.6 um after, and ``VSS`` has 14 straps at x = 7.56 um and every
21.6 um after. You join them along their length from the chip's grid above.
The block routes signals on M1 to M7 and uses M8 and M9 for power only.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Clock
     - Period
     - Edge
     - What the block expects
   * - ``clk``
     - 888.9 ps
     - west
     - Rising-edge clock with 27 ps of setup and 8 ps of hold uncertainty.
       In scan shift it runs at 5.0 ns in phase with ``cfg_clk``.
   * - ``cfg_clk``
     - 4.0 ns
     - south
     - Asynchronous to ``clk``. In scan shift it runs at 5.0 ns in phase
       with ``clk``.

The block has its own clock tree, so you drive each clock pin with one net.
The port budgets count from the mean clock arrival at the block's registers,
so your clock tree must be balanced against the insertion delay that the
models give, not against the pin.

Each domain has an active-low reset pin, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. You can change either pin at any time,
because each passes a three-stage synchronizer inside, and the resets that
it gives are synchronous in every flop. The clock of the domain must run while its
reset is low, for at least 4 cycles.

If *A* is the first edge that samples the pin low, the handshake outputs of
the domain (``fill_ready``, ``lkp_rsp_valid`` and ``l2_req_valid``, or
``reg_ack``) are low from edge *A* + 2, and the logic behind them is reset
from edge *A* + 3. If *R* is the first edge that samples the pin high again,
the domain takes new requests from edge *R* + 3. After a
core reset the block clears its arrays for 256 cycles from edge *R* + 3, and
``fill_ready`` rises no later than 300 cycles after *R*. The register port
keeps working through a core reset. The exact behaviour of each port is given
in the Comrie-BTBP interface, section Resets.

The paths from ``rst_n`` and ``mbist_en`` to their synchronizers are bounded
to 800 ps and the path from ``cfg_rst_n`` to 2.0 ns, with no hold check.

Ports
=====

The budget of a port is the largest delay outside the block, counted from
the mean clock arrival at the block's registers. The smallest outside delay
is 0 for every port. The block was closed with each input other than the
clocks driven by a ``BUFx4_ASAP7_75t_R`` cell and each output loaded with 5 fF. The models
carry no driving cell, so your own driver is timed in your netlist.

.. list-table::
   :header-rows: 1
   :widths: 44 16 16 24

   * - Ports
     - Clock
     - Budget
     - Inside the block
   * - ``fill_valid``, ``fill_addr``, ``fill_way``, ``fill_data``
     - ``clk``
     - 490 ps
     - 372 ps
   * - ``fill_ready``
     - ``clk``
     - 400 ps
     - 462 ps
   * - ``lkp_valid``, ``lkp_addr``, ``fetched_*``, ``lkp_rsp_*``
     - ``clk``
     - 310 ps
     - 552 ps
   * - ``l2_req_valid``, ``l2_req_addr``, ``l2_req_ready``
     - ``clk``
     - 400 ps
     - 462 ps
   * - ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 444 ps
     - 418 ps
   * - ``reg_*``
     - ``cfg_clk``
     - 2.0 ns
     - 1,973 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - shift clock
     - 2.5 ns
     - 2,473 ps

``test_mode`` is static. The per-port table, with the meaning of each port,
is in the Comrie-BTBP interface, section Ports.

The constraints in ``constraints/`` place each budget on the register nearest
the mean clock arrival, with procedures that they source from the sign-off
installation. Outside that installation you can apply the budgets above
against the clock directly.

Power and IR drop
=================

The passing sign-off run of the layout built at commit ``6f5e715`` measured
139.8 mW at TT with the activity of the workload run, of which the macros
draw 118.5 mW, and a static drop of 11.1 mV, 1.59% of the supply. Both are
estimates, because the macros have typical-only views. The limit is 3% on each rail. That drop is the
block's own share, measured with the supply at its M9 straps. The drop of
your grid down to the straps adds to it, and the sum must stay within the
drop that your chip allows at the block.

MBIST
=====

The memory test runs at speed on ``clk`` with the functional constraints.
``mbist_en`` is an asynchronous input that must stay static during a test.
Raise it only after the clear that follows a core reset has finished
(``STATUS.clear_done`` = 1), hold it low while ``rst_n`` is low, and keep the
fill, lookup and fetched ports idle during the test. On its rise the block
runs March C- on all 20 macros with two backgrounds and then clears every
word to zero, so the prefetch buffer and footprint table are empty
afterwards. The test must finish within 20,000 ``clk`` cycles, and the
testbench measured 5,380.

When the test ends, the block raises ``mbist_done`` and shows the result on
``mbist_fail``. Both come from flops and stay static until ``mbist_en``
falls. The same results can be read in the ``STATUS`` register at 0x010.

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
*k* of the footprint table is macro 16 + *k* (16 to 19). The pattern is given
in the Comrie-BTBP interface, section MBIST pins.

Scan
====

The block holds 10,053 scan flops in 16 chains of 628 or 629 flops, from
``scan_in[n]`` to ``scan_out[n]`` on the south edge. Both domains share the
chains. Chains 0 to 2 start in the ``cfg_clk`` domain and pass into ``clk``
through one lockup latch each.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Functional and MBIST use
     - Scan shift
   * - ``scan_en``
     - low
     - high, selects the scan inputs and opens the clock gates
   * - ``test_mode``
     - low
     - high, takes both resets straight from their pins past the
       synchronizers and opens the clock gates
   * - ``clk``, ``cfg_clk``
     - their own clocks
     - one 5.0 ns clock on both pins, in phase

One load takes about 3.1 us. The ASAP7 scan flop has only an inverted
output, so the polarity of each chain depends on the flops and inverters
along it. ``btbp_scan_chains.txt`` gives the length, the lockup count and
the first and last flop of each chain, and the full order and polarity are
traced from ``btbp.v``. The run record Scan shift of the netlist describes
the trace and the shift test that passes through every chain.

What the views leave out
========================

The fakeram macros have a typical timing view only. The SS and FF models use
that view with a derate of 10% in place of the 5% on cells and nets, so every
figure that touches a macro is an estimate, and so are the power and the IR
drop. The macros are black boxes in ``btbp.gds``, with only their pins
drawn, and you must supply their layout or leave them black boxes in your
DRC and LVS.

The models describe the func mode, with ``scan_en`` and ``test_mode`` held
at 0. You time the shift and mbist modes from the netlist, the SPEF and the
constraints of those modes. The model writer leaves out path exceptions
given with ``-to`` or ``-through``, which in this block are the bounds of
the crossings between ``clk`` and ``cfg_clk``. Those paths lie inside the
block and are closed there.

Every corner uses the one SPEF of the flow, so the SS and FF models differ in
cell delays only.
