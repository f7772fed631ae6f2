==========================
Timing model at the inputs
==========================

The timing views of release 1.0 were checked only under constraints without
driving cells. With the driving cells of the func constraints, as a chip
team times the boundary, the SS model read setup up to 20.2 ps worse and
hold up to 16.7 ps better than flat timing of the routed netlist and SPEF on
the ``fetched_addr`` inputs, and the check only printed it::

   With the driving cells, groups whose largest difference exceeds 2.0 ps (shown only)
     fetched_addr             20.21
     fetched_valid            10.13
     lkp_valid                 3.59
     lkp_addr                  2.93

Cause
=====

The model holds each input's wire as a lumped pin capacitance, which the
driving cell outside then sees at once, while flat timing sees the wire's
resistance in front of it. The difference grows with the wire between a pin
and its first cell. On the release 1.0 layout (``final.def`` and
``final.spef``) that wire was long on the west inputs:

.. list-table::
   :header-rows: 1
   :widths: 24 22 14 40

   * - Inputs
     - Pin to first cell (um)
     - Wire (fF)
     - First cell and why
   * - ``fetched_addr`` (42)
     - 83.6 to 108.4
     - 14.3 to 22.9
     - Timing-driven placement pulled the port buffers toward the capture
       flops at about x = 180 um; setup repair put inverter pairs ahead of
       38 of them and later removed 10
   * - ``fetched_valid``
     - 114.4
     - 24.2
     - port buffer placed toward its loads, then moved by repair
   * - ``lkp_valid``, ``lkp_addr``
     - up to 80.8
     - up to 14.5
     - port buffers placed toward their loads
   * - ``fill_*``, ``scan_in``
     - up to 48
     - up to 5.3
     - hold buffers on the port side, port buffers moved by
       ``improve_placement``

The outputs' drivers stood 36 to 151 um from their pins.

Fix
===

Commit ``f50949a`` holds every port buffer at its pin. Right after the ports
are buffered, each new buffer is placed at its pin and fixed, and the net
between pin and buffer is marked so that repair neither removes the buffer
nor puts cells on that net. The scan port buffers get the same after the
scan stitch. The buffers are legalized once, then fixed again for the rest
of the flow. Every input and output now has its first cell 2.3 to 3.2 um
from its pin with at most 0.40 fF of wire, except ``cfg_clk`` (the clock
root buffer) and ``test_mode`` (constant in func mode). Hold cells now go
after the port buffer, so no hold cell sits between a pin and its port
buffer (2,944 did).

Commit ``a25ef55`` makes the comparison with the driving cells the judged
one: the setup and hold requirements of every input and the clock-to-output
of every output, flat netlist and SPEF against the model of the same
corner, at SS and at FF, within 2 ps. The bare comparison at SS stays.

Check seen failing
==================

On the release 1.0 layout the new check failed at both corners::

   FAIL: model ss driven, 90 port figures differ from the flat netlist by more than 2.0 ps or are missing
   FAIL: model ff driven, 90 port figures differ from the flat netlist by more than 2.0 ps or are missing

In a copy of the new views with the hold tables of ``fetched_addr[3]``
raised by 5 ps in the FF model, it failed on that port alone::

   check model: ff driven: fetched_addr[3] earliest: flat 123.90 ps, model 128.99 ps
   FAIL: model ff driven, 1 port figures differ from the flat netlist by more than 2.0 ps or are missing

Result
======

On the layout of ``f50949a`` (before the hold stage)::

   PASS: model ss driven, 1792 port figures within 2.0 ps of the flat netlist (largest 1.56 ps, 9 bound or clock sides left out)
   PASS: model ff driven, 1792 port figures within 2.0 ps of the flat netlist (largest 1.27 ps, 9 bound or clock sides left out)
   PASS: model ss bare, 1792 port figures within 2.0 ps of the flat netlist (largest 0.80 ps, 9 bound or clock sides left out)

.. list-table:: Largest model minus flat difference with the driving cells (ps)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - SS setup, 1.0
     - SS setup, new
     - SS hold, 1.0
     - SS hold, new
     - FF hold, 1.0
     - FF hold, new
   * - ``fetched_addr``
     - -20.21
     - 0.13
     - -16.72
     - 0.17
     - -8.90
     - 0.09
   * - ``fetched_valid``
     - -10.13
     - 0.12
     - -9.41
     - 0.17
     - -6.04
     - 0.09
   * - ``lkp_valid``
     - -3.59
     - 0.11
     - -3.15
     - 0.17
     - -3.28
     - 0.08
   * - ``lkp_addr``
     - -2.93
     - 0.12
     - -2.57
     - 0.17
     - -2.70
     - 0.09
   * - ``reg_*`` inputs
     - 0.44
     - 0.79
     - 0.56
     - 1.08
     - 0.50
     - 1.10

A negative setup difference means the model reads setup worse, a negative
hold difference that it reads hold better. The ``reg_*`` figures grew,
because the ``cfg_clk`` root buffer, which the clock tree places, stands
56.6 um from its pin (6.4 fF). They stay inside the 2 ps with 0.44 ps to
spare at SS. The release run repeats the check on the released layout
(``release_1_1.rst``).

Side effects
============

The port buffers keep the size that buffering gave them (``BUFx3`` in SLVT),
because fixed cells are not resized. The ``fill_valid`` setup slack at SS
fell from 54.9 to 13.2 ps on the layout of ``f50949a``.
