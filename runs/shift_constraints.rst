==========================
Shift-mode clock crossings
==========================

In shift mode the tester drives ``clk`` and ``cfg_clk`` from one 5.0 ns
clock in phase (Comrie-BTBP integration, Scan). The constraints of commit
``0984d61`` still kept the asynchronous crossing bounds in that mode: a
4000 ps ``set_max_delay -ignore_clock_latency`` each way between the clocks
and a cut hold check. The scan hops between the domains, the lockup latches
among them, were therefore timed against neither tree's latency, and had no
hold check at all.

Fix
===

Commit ``e3a2c9c`` drops every exception between the two clocks in shift
mode, so that they are related clocks there and each hop gets its setup and
hold check with the real latencies. One exception stays in that mode. The
functional crossings end on the flops' D inputs, and every flop is a scan
flop whose D input is not captured while ``scan_en`` is 1, so the paths from
one clock to the D inputs of the other clock's flops were cut. The whole
sign-off on the first re-stitched layout (run 7 of the run table) then
failed its constrained check, which wants every crossing bounded::

   fail crossings/shift: clk to cfg_clk: no bound on the paths to u_registers.u_reg_port.reg_rdata[0]$_DFFE_PP_/D, ... and 31 more; cfg_clk to clk: no bound on the paths to u_registers.u_registers.control[0]$_SDFFE_PP1P_/D, ... and 433 more

Commit ``9eeadcf`` gives those D-input paths a 4000 ps bound without
latency and without a hold check, below the 5000 ps shift period, in place
of the cut. The SI inputs, the lockup latches and the scan ports stay fully
timed. The constrained, exceptions, slack and sdc checks then passed in all
three modes (run 8), and so did the whole sign-off (run 9). The bounds on the static
pins (``rst_n``, ``cfg_rst_n``, ``mbist_en``) are port bounds, not crossings,
and are unchanged. The functional and MBIST modes keep their crossing bounds.

The first trial timed the layout of ``0984d61`` with the shift constraints
and no exception at all between the clocks. Hold at FF then failed on the
functional crossings into ``clk``, which launch on the early ``cfg_clk``
tree (about 58 ps at FF) and capture on the late ``clk`` tree (about
217 ps)::

   u_registers.u_sync_request.first$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  248.44  104.77 -143.67 (VIOLATED)
   u_registers.u_registers.control[0]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_L)  247.48  114.25 -133.23 (VIOLATED)

These D inputs capture nothing in shift, which is why only they are cut. With
that cut the same layout met hold at FF with +6.4 ps and setup at SS with
+728.2 ps in shift mode, and its three lockup latches took their data with
+16.1 to +26.3 ps of hold at FF.

Lockup hops of the new layout
=============================

The chains stitched by clock leaf (the run record Scan chains stitched by
clock leaf) cross the domains once, in chain 7, through ``scan_lockup_7``.
``make lockup-report`` times each hop in and out of every lockup latch, and
the worst hop between the domains each way, with the shift constraints at
SS and at FF, one corner a session. On the layout of the flow of commit
``92f753c`` with the constraints of commit ``9eeadcf`` it gave, in ps:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 14

   * - Hop
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - last ``cfg_clk`` flop to ``scan_lockup_7``
     - 2,395.5
     - 55.8
     - 2,431.2
     - 22.7
   * - ``scan_lockup_7`` to the first ``clk`` flop
     - 2,570.2
     - 2,286.2
     - 2,556.8
     - 2,344.9
   * - worst ``clk`` to ``cfg_clk``: setup on ``u_sync_done.first`` against
       its 4000 ps bound, hold from ``scan_in[7]`` to the first flop
     - 3,843.5
     - 226.1
     - 3,924.6
     - 142.1
   * - worst ``cfg_clk`` to ``clk``: setup on a read data register against
       its 4000 ps bound, hold out of ``scan_lockup_7``
     - 3,074.7
     - 2,286.2
     - 3,555.0
     - 2,344.9

The latch is transparent while its clock is low, so the hop out of it has
half a period of hold. The report fails when it finds no latch or a hop with
no timed path.

What was not checked
====================

The report covers SS and FF. TT is judged only by the sign-off's timing check.

On the floorplan database, which holds no chain and no lockup latch, with an
empty parasitics file, the report stopped with the timer's error on that
file and exit status 1. A database without latches but with valid
parasitics was not tried, so the report's own ``FAIL: lockup report, no
lockup latch found`` was not seen.
