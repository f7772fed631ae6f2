====================================
Timing views: models and constraints
====================================

``make views-timing`` writes the Liberty models of the block at SS, TT and
FF and a standalone SDC for each of the func, shift and mbist modes, then
checks both against the routed netlist. Its rules are in
``scripts/views_timing.mk``. Every router session runs with 4 threads and
one corner loaded, and logs to ``build/btbp/views/timing/``.

The figures below come from one run on 20 December 2026 at 19:40 UTC, with
the scripts of this record on top of commit ``011c421`` and the constraints
of commit ``e3a2c9c``, which time ``clk`` and ``cfg_clk`` as related clocks
in shift mode. The layout is a copy of the routed build finished at 17:32
UTC, the one signed off at commit ``6f5e715``. Its finishing stage key
matches the flow files of commit ``0984d61``. Because the constraints have
changed since that layout, make would lay the block out again before the
views, so the run kept the copied layout with
``make -o BUILD/final.odb BUILD=... views-timing``. It ended::

   PASS: views sdc func, every port slack at ss, tt, ff within 0.5 ps of the flow's (largest 0.001 ps); the numbers give up at most 33.5 ps of reconvergence credit
   PASS: views sdc shift, every port slack at ss, tt, ff within 0.5 ps of the flow's (largest 0.001 ps); the numbers give up at most 33.5 ps of reconvergence credit
   PASS: views sdc mbist, every port slack at ss, tt, ff within 0.5 ps of the flow's (largest 0.001 ps); the numbers give up at most 33.5 ps of reconvergence credit
   PASS: model, 1790 port figures of the SS model within 2.0 ps of the flat netlist (largest 0.80 ps, 10 bound or clock sides left out); FF clock-to-output below SS on 210 outputs
   views-timing: PASS, models and constraints in /var/cache/btbp-work/h2/btbp/views, logs in /var/cache/btbp-work/h2/btbp/views/timing

The 39 sessions took 126 s together, and the target 2 minutes 5 seconds.
No session took more than 7 s.

Standalone constraints
======================

The committed constraints set the port budgets from the mean clock arrival
through ``at_mean_arrival`` from the sign-off installation, which the chip
team does not have. For each mode and corner,
``scripts/write_views_sdc.tcl`` reads the committed SDC on the routed,
extracted layout as the flow does, has the timer write it back with every
variable and procedure resolved, and reads the early and late clock arrival
at each reference register that ``at_mean_arrival`` chose. It then turns
every ``-reference_pin`` delay into a number from the clock edge and writes
one file a mode, with the arrivals in a table that ``btbp_corner`` selects.
The file sources nothing. It is built from the timer's own reading of the
constraints, so it follows any change in ``constraints/`` without depending
on their text, and it stops with an error where a reference pin appears
outside a port delay, or where two corners differ in more than the arrivals.

The timer takes an input's late delay from the late arrival and an output's
late delay from the early one, and the early delays the other way round.
``at_mean_arrival`` picks a different register at each corner.

.. list-table:: Reference arrivals, func mode (all three modes alike)
   :header-rows: 1
   :widths: 10 14 38 19 19

   * - Corner
     - Clock
     - Reference register
     - Early (ps)
     - Late (ps)
   * - SS
     - ``clk``
     - ``u_buffer.u_bank2.entry_payload[211]``
     - 318.7
     - 374.4
   * - TT
     - ``clk``
     - ``u_install.u_install_queue.g_entry[2].data[143]``
     - 243.1
     - 282.3
   * - FF
     - ``clk``
     - ``u_install.u_fill_buffer.g_entry[1].data[214]``
     - 200.2
     - 233.7
   * - SS
     - ``cfg_clk``
     - ``u_registers.u_reg_port.reg_rdata[13]``
     - 94.0
     - 114.8
   * - TT
     - ``cfg_clk``
     - ``u_registers.u_reg_port.reg_rdata[27]``
     - 67.5
     - 80.9
   * - FF
     - ``cfg_clk``
     - ``u_reset_cfg.u_sync_reset.second``
     - 54.0
     - 63.3

``scripts/check_views_sdc.tcl`` times every port of each mode at each corner
twice, once with the committed SDC and ``at_mean_arrival`` on the layout
database, and once with only the Liberty files, the routed netlist, the SPEF
and the standalone file. It compares each port's worst setup and hold slack.
A delay given as a number earns no credit for clock reconvergence pessimism,
while a reference pin shares the launching register's clock path, so the two
sessions are compared with that credit off. The tolerance is 0.5 ps. The
arrivals are written to 0.001 ps, so any larger gap means a different
constraint, and a budget changed by 1 ps is caught. The largest gap was
0.001 ps.

With the credit on, as the sign-off times, the standalone files give up
the credit on output paths. At SS the worst port of each output group loses
7 to 29 ps, and the largest loss at any port is 33.5 ps (``scan_out[12]``).
Inputs lose nothing. Some port groups of the func mode:

.. list-table:: Worst port slack of the func mode, standalone and flow's own (ps)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Ports
     - Corner
     - Setup, standalone
     - Setup, flow
     - Hold, standalone
     - Hold, flow
   * - ``fill_valid``
     - SS
     - 48.8
     - 48.8
     - 67.4
     - 67.4
   * - ``fill_ready``
     - SS
     - 184.1
     - 208.4
     - 127.3
     - 151.6
   * - ``lkp_rsp_valid``
     - SS
     - 192.0
     - 211.5
     - 196.4
     - 215.9
   * - ``reg_rdata``
     - SS
     - 1758.6
     - 1765.8
     - 101.6
     - 122.2
   * - ``scan_out``
     - SS
     - 66.6
     - 95.5
     - 45.6
     - 65.1
   * - ``l2_req_addr``
     - FF
     - 344.7
     - 360.6
     - 14.8
     - 30.8

With the new shift constraints, the worst slack of the shift mode on this
layout is 728.2 ps for setup at SS (``mbist_en`` against its 800 ps bound)
and 6.4 ps for hold at FF, read from the port slacks of the same sessions.

Models
======

``flow/btbp/views_timing.tcl`` writes each model in a session of its own,
from the layout database and the SPEF, with the func mode's standalone
constraints less the driving cells. The database is read rather than the
netlist because a model from the netlist alone has no ``VDD`` and ``VSS``
pins. The TT and FF models are byte for byte the ones that the earlier
``make views`` wrote at 17:44 from the committed SDC less its driving cell,
so the port delays, which the model writer does not use, make no
difference. A model written with the driving cells in was also byte for
byte the same, so this router's model writer does not count the clock pin's
driver into the arcs, unlike the writer that ``signoff help closing``
describes. The driving cells stay out all the same.

``scripts/check_model.tcl`` builds an empty wrapper with the ports of the
routed netlist and one instance of the ``btbp`` cell, and times it with the
SS model. It times the flat netlist with the SPEF under the same
constraints, and compares for every port the latest and earliest arrival
that meet setup and hold (inputs) and the latest and earliest
clock-to-output time (outputs). The constraints are those the model was
written with, the func mode's without driving cells. The tolerance is
2 ps. The tables' interpolation over the output load gave at most 0.8 ps,
and 2 ps stays well below one gate delay or any error of corner. Sides
whose worst path is bound by ``set_max_delay -ignore_clock_latency``
(``rst_n``, ``cfg_rst_n``, ``mbist_en`` and ``scan_in[0]`` to
``scan_in[2]``, whose chains start in ``cfg_clk``) are left out, because the
model's arcs hold the clock latency that the bound ignores. So are the two
clock pins.

.. list-table:: Clock-to-output in the wrapper, 5 fF, no driver (ps)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Output
     - SS
     - TT
     - FF
   * - ``lkp_rsp_valid``
     - 667.5
     - 497.8
     - 401.8
   * - ``lkp_rsp_hit``
     - 639.3
     - 463.6
     - 368.1
   * - ``fill_ready``
     - 586.0
     - 423.6
     - 333.0
   * - ``l2_req_valid``
     - 571.5
     - 417.8
     - 332.7
   * - ``reg_ack``
     - 240.1
     - 167.8
     - 127.4
   * - ``mbist_done``
     - 543.4
     - 397.5
     - 316.7

These count from the clock pin and include the block's clock tree. They
are larger than the arc values in the earlier integration notes (620.5 ps
for ``lkp_rsp_valid``), which were read at the smallest load of the tables.

The same comparison with the ``BUFx4_ASAP7_75t_R`` driving cells is shown
but not judged. The model holds an input's wire as a lumped pin
capacitance, so the driver is slower in the wrapper on long input nets.

.. list-table:: Largest gap with the driving cells, SS (ps)
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Pin capacitance (fF)
     - Setup side, model less flat
     - Hold side, model less flat
   * - ``fetched_addr``
     - 14.3 to 23.0
     - 19.7 tighter
     - 15.7 looser
   * - ``fetched_valid``
     - 23.4
     - 8.8 tighter
     - 9.7 looser
   * - ``lkp_addr``
     - up to 13.3
     - 2.9 tighter
     - 2.6 looser
   * - ``lkp_valid``
     - 9.9
     - 2.1 tighter
     - 1.8 looser

A top timed with the model therefore reads hold into ``fetched_addr`` up to
16 ps better than flat timing does. The flat hold slack of ``fetched_addr``
at FF is 43.7 ps in the func mode.

Failing inputs
==============

Each check was run by hand on bad inputs in a scratch copy of the views,
with the flow's timings of the good run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Verdict
   * - func file with the fill ports' late input delay 491 for 490
     - ``FAIL: views sdc func, 1692 port slacks differ from the flow's by more than 0.5 ps``
       (564 ports at three corners, each 1.00 ps short), the other modes
       passed
   * - mbist file with the SS and FF arrival rows swapped
     - ``FAIL: views sdc mbist, 3590 port slacks differ ...``
   * - shift file with the ``mbist_en`` bound 700 for 800
     - ``FAIL: views sdc shift, 3 port slacks differ ...``, 100 ps at each
       corner
   * - one standalone timing missing
     - ``FAIL: views sdc, the comparison could not run: missing or empty: ...``
   * - a standalone file read without ``btbp_corner``
     - the session stops with ``set btbp_corner to ss, tt or ff first``
   * - the TT model in place of the SS one
     - ``FAIL: model, 1766 port figures differ by more than 2.0 ps or are missing``
   * - the SS model in place of the FF one
     - ``FAIL: model, 210 of 210 outputs are not faster in the FF model than in the SS one``
   * - a flat timing table with a broken line
     - ``FAIL: model, the comparison could not run: ... cannot read the line: ...``

Every failing run exited with 1.

What is not checked
===================

Only the SS model is compared with the netlist. The TT and FF models are
checked only for their order against SS. The model's ports bound by a
``set_max_delay`` and its behaviour under the driving cells are shown but
not judged, and the shift and mbist modes have no model. The standalone
files are checked in the router's timer alone. Another timer may read the
Tcl in them (``dict``, ``lassign``, ``expr``) differently, and the shift
file names every D pin that its crossing bounds end on, 758 kB of them. The
layout of this run predates the scan restitch of commit ``179c9b6``, so the
figures change with the next build.

On the layout of commit ``d48ed75`` (flow unchanged since ``92f753c``), with
the constraints of that commit, ``make views`` passed all three parts. The
standalone constraints gave up at most 34.4 ps of reconvergence credit, and
the model check compared 1,794 port figures within 0.82 ps.
