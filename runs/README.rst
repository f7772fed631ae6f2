Runs
====

Each row is one run of the flow that decided something. Setup figures are
at the slow corner (SS, 0.63 V, 100 C) in the functional mode, with 5% OCV
and the 27 ps setup uncertainty; hold figures are at the fast corner with
8 ps. Area is the standard-cell area without the 25,281 um2 of macros,
unless the row says otherwise. A record of each run follows the table.

The RTL is frozen at commit ``35ede65`` (``rtl_freeze.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1, first synthesis at 16 and 8 slots
     - ``35ede65``
     - synthesis
     - +8 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 5,583 at 16 slots, 5,264 at 8
     - ``synthesis_slots.rst``
   * - 2, first placement on the floorplan
     - ``f505236``
     - detailed placement
     - +19.6
     - 0
     - +19.0
     - 0.099 (placer)
     - n/a
     - 7,470, 54% utilization
     - ``placement_first.rst``
   * - 3, first routing
     - ``8d7d8ed``
     - detailed routing
     - -16.9 (global-route wires)
     - -72.5
     - +6.8
     - 0
     - 0 router markers
     - 8,314
     - ``placement_first.rst``
   * - 4, first whole sign-off
     - ``6c08daa``
     - filled and extracted
     - +34.0
     - 0
     - +4.3
     - 0
     - 0 router markers, decks not run
     - 8,111, 55.8% utilization
     - ``signoff_first.rst``
   * - 5, second whole sign-off, PASS
     - ``6f5e715``
     - GDS, whole sign-off
     - +35.7
     - 0
     - +6.1
     - 0
     - 0 counted markers
     - 8,051, 55.7% utilization
     - ``signoff_pass.rst``
   * - 6, ``make signoff`` from a clean clone, PASS
     - ``7582bcb``
     - GDS, whole sign-off, own checks
     - +35.7
     - 0
     - +6.1
     - 0
     - 0 counted markers
     - 8,051, 55.7% utilization
     - ``signoff_pass.rst``
   * - 7, first layout with the chains stitched by clock leaf, whole
       sign-off FAIL (structure: an undriven inverter; constrained: shift
       crossings without a bound)
     - ``179c9b6``
     - GDS, whole sign-off
     - +38.0
     - 0
     - +3.0
     - 0
     - 0 counted markers
     - 7,753, 4,725 hold buffers
     - ``scan_restitch.rst``, ``shift_constraints.rst``
   * - 8, shift crossings bounded, timing checks only, PASS
     - ``9eeadcf``
     - timing on the layout of ``92f753c``
     - +22.8
     - 0
     - +5.8
     - n/a
     - n/a
     - n/a
     - ``shift_constraints.rst``
   * - 9, whole sign-off recorded, PASS
     - ``9eeadcf``
     - GDS, whole sign-off
     - +22.8
     - 0
     - +5.8
     - 0
     - 0 counted markers
     - 7,762, 55.2% utilization, 4,790 hold buffers
     - ``scan_restitch.rst``, ``macro_lead.rst``
   * - 10, release 1.0 from a fresh clone: ``make signoff``, ``--release``
       and ``make views``, all PASS
     - ``26eb5ec``
     - GDS, whole sign-off twice, own checks, views
     - +22.8
     - 0
     - +5.8
     - 0
     - 0 counted markers
     - 7,762, 55.2% utilization, 4,790 hold buffers
     - ``release_1_0.rst``
   * - 11, macro lead built in the tree from the macros' pin latency,
       port buffers held at their pins, flow only
     - ``f50949a``
     - GDS
     - +19.0 (flow)
     - 0
     - +4.2 (flow)
     - 0
     - 0 router markers
     - 4,244 hold cells
     - ``hold_buffers.rst``, ``model_inputs.rst``
   * - 12, input registers on earlier tree nets of their own, stopped at
       the tree stage (the tree became 43 ps later)
     - uncommitted script on ``afa2aa8``
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``hold_buffers.rst``
   * - 13, tree builder's skew asked for the input registers, three runs
     - uncommitted script on ``afa2aa8``
     - GDS
     - +8.2 to +26.7 (flow)
     - 0
     - +3.5 to +5.3 (flow)
     - 0
     - 0 router markers
     - 6,285 to 6,736 hold cells
     - ``hold_buffers.rst``
   * - 14, macro buffers on a trunk of their own, flow only
     - uncommitted script on ``afa2aa8``
     - GDS
     - +37.9 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 router markers
     - 12,002 hold cells, macro lead negative
     - ``hold_buffers.rst``
   * - 15, hold repaired on extracted wires, whole sign-off stopped after
       timing, slack PASS
     - ``61481c0``
     - GDS, sign-off timing
     - +24.0 (flow)
     - 0
     - +7.0
     - 0
     - 0 router markers
     - 1,365 hold cells
     - ``hold_buffers.rst``
   * - 16, hold chains merged at 5 ps, timing checks only, FAIL (hold at FF)
     - ``fe73e95``
     - GDS, sign-off timing
     - +24.0 (flow)
     - 0
     - -1.4
     - 0
     - 0 router markers
     - 1,076 hold cells
     - ``hold_buffers.rst``
   * - 17, hold chains merged at 10 ps, whole sign-off recorded, PASS;
       ``make signoff`` OPEN on the hold cell count
     - ``6248885``
     - GDS, whole sign-off, own checks, views
     - +33.1
     - 0
     - +4.4
     - 0
     - 0 counted markers
     - 7,540, 54.9% utilization, 1,153 hold cells
     - ``hold_buffers.rst``, ``model_inputs.rst``
   * - 18, release 1.1 from a fresh clone: ``make signoff`` (sign-off PASS,
       OPEN on the hold cell count), ``--release`` and ``make views``
     - ``b29b34c``
     - GDS, whole sign-off twice, own checks, views
     - +33.1
     - 0
     - +4.4
     - 0
     - 0 counted markers
     - 7,540, 54.9% utilization, 1,153 hold cells
     - ``release_1_1.rst``
   * - 19, ECO 1 copying the whole changed cones, flow only
     - uncommitted stage before ``4331c5c``
     - ECO routed and extracted
     - -716.5 (flow, ``waiting[3]``)
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``eco_l2_gap.rst``
   * - 20, ECO 1 substituting the changed load at its routed net, flow only
     - uncommitted stage before ``4331c5c``
     - ECO routed and extracted
     - -64.4 (flow, ``wait_limit[3]``)
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``eco_l2_gap.rst``
   * - 21, ECO 1 with nearest nets and isolation buffers, whole sign-off
       stopped after equiv FAIL (``since_valid[3:1]``)
     - ``8cb0386``
     - ECO GDS, sign-off up to equiv
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not recorded
     - not recorded
     - ``eco_l2_gap.rst``
   * - 22, ECO 1 matched by support and exhaustive check, whole sign-off
       of ``btbp-eco1`` recorded, PASS, frozen goals met; mutant 11 then
       answered by a bench test
     - ``c172cec``
     - ECO GDS, whole sign-off, own checks, views
     - +24.2
     - 0
     - +4.4
     - 0
     - 0 counted markers
     - 7,550, 111 cells added, 17 removed, 240 nets rerouted,
       1,153 hold cells
     - ``eco_l2_gap.rst``
   * - 23, release 1.2 from a fresh clone: ``make signoff`` (sign-off PASS
       at ``btbp`` and ``btbp-eco1``, OPEN on the hold cell count of
       both), ``--release`` of ``btbp-eco1`` and ``make views``
     - ``8528529``
     - GDS of both layouts, whole sign-off three times, own checks, views
     - +24.2
     - 0
     - +4.4
     - 0
     - 0 counted markers
     - 7,550, 111 cells added, 17 removed, 240 nets rerouted,
       1,153 hold cells
     - ``release_1_2.rst``
   * - 24, first layout of release 1.3's RTL (commit ``ec5cceb``), whole
       sign-off: FAIL on slack (shift hold into the counters' gates), rtl
       and mutants (memories), record
     - ``ec5cceb``
     - GDS, whole sign-off, own checks
     - +22.1
     - 0
     - -4.6 (shift)
     - 0
     - 0 counted markers
     - 7,933, 2,625 hold cells
     - ``release_1_3.rst``
   * - 25, release 1.3 layout, whole sign-off recorded, PASS, power
       86.0 mW; ``make signoff`` OPEN on utilization (55.27%)
     - ``c671839``
     - GDS, whole sign-off, own checks, views
     - +35.1
     - 0
     - +3.2
     - 0
     - 0 counted markers
     - 7,805, 904 hold cells
     - ``release_1_3.rst``
   * - 26, release 1.3 from a fresh clone: ``make signoff``,
       ``--release``, ``make views``, ``make ci``
     - ``d304717``
     - GDS, whole sign-off twice, own checks, views
     - +35.1
     - 0
     - +3.2
     - 0
     - 0 counted markers
     - 7,805, 904 hold cells
     - ``release_1_3.rst``
   * - 27, release 1.4's RTL at placement (shared bank input registers,
       no footprint hold registers), and two flow settings on it that were
       not kept
     - ``7858ff9``
     - placement
     - +54.6 (placed); +38.5 and +22.5 with the settings
     - 0
     - +7.7 (placed)
     - n/a
     - n/a
     - 6,940 at placement (54.40%); 6,903 and 6,933 with the settings
     - ``area_recovery.rst``
   * - 28, first layout of release 1.4's RTL, whole sign-off: FAIL only
       on record (release 1.3's figures); 1,067 hold cells
     - ``7858ff9``
     - GDS, whole sign-off, own checks
     - +48.6
     - 0
     - +1.2
     - 0
     - 0 counted markers
     - 7,302, 1,067 hold cells
     - ``hold_buffers.rst``
   * - 29, release 1.4 layout, hold repaired only where the extracted
       wires need it, whole sign-off recorded, PASS, power 85.6 mW; every
       own check passed
     - ``9c7663e``
     - GDS, whole sign-off, own checks
     - +48.6
     - 0
     - +0.6
     - 0
     - 0 counted markers
     - 7,285, 779 hold cells
     - ``release_1_4.rst``
   * - 30, release 1.4 from a fresh clone: ``make signoff``,
       ``--release``, ``make views``, ``make ci``
     - ``0f301af``
     - GDS, whole sign-off twice, own checks, views
     - +48.6
     - 0
     - +0.6
     - 0
     - 0 counted markers
     - 7,285, 779 hold cells
     - ``release_1_4.rst``

   * - 31, release 1.4's layout timed at 800 ps by the sign-off's slack
       and crossings checks, endpoints sorted by class
     - ``6d6e6ba``
     - sign-off slack and crossings
     - -40.3 (800 ps)
     - -2,748
     - +0.6
     - n/a
     - n/a
     - 7,285, 779 hold cells
     - ``speed_grade.rst``
   * - 32, build A at 800 ps: every RTL fix but the install path, flow of
       release 1.4; sign-off slack PASS, 1,833 hold cells
     - ``486e9f4`` without its install path
     - GDS, sign-off slack
     - +20.9
     - 0
     - +2.2
     - 0
     - n/a
     - 54.13% at placement, 1,833 hold cells
     - ``speed_grade.rst``
   * - 33, build B at 800 ps: every RTL fix, flow of release 1.4;
       sign-off slack, clocks and electrical PASS
     - ``486e9f4``
     - GDS, sign-off slack, clocks, electrical
     - +27.6
     - 0
     - +1.0
     - 0
     - n/a
     - 53.85% at placement, 894 hold cells
     - ``speed_grade.rst``
   * - 34, flow timing against the sign-off on release 1.4's layout, and
       the threshold stage on it at 800 ps
     - ``6a12cd5``
     - final timing, sign-off slack
     - -41.0 to -14.9 with the stage
     - n/a
     - +0.6
     - n/a
     - n/a
     - 1,369 cells to SLVT
     - ``flow_timing.rst``
   * - 35, build C, the release candidate, flow timing equal to the
       sign-off's
     - ``a76625c``
     - GDS, final timing
     - +28.1
     - 0
     - +2.1
     - 0
     - n/a
     - 6,941, 809 hold cells
     - ``speed_grade.rst``
   * - 36, release 2.0 from fresh clones: ``make signoff`` with both
       grades recorded, ``make signoff`` with ``--release`` of both,
       ``make views``, ``make ci``
     - ``a76625c``, ``8b0183e``
     - GDS, whole sign-off of both grades, own checks, views
     - +28.1 ps (800 ps), +68.0 (888.9 ps)
     - 0
     - +2.1 ps
     - 0
     - 0 counted markers
     - 6,941, 809 hold cells
     - ``release_2_0.rst``
   * - 37, release 2.1's first base and ECO 2: ``make signoff`` with the four
       configurations recorded, ``make views`` of the ECO layout, ``make
       ci`` beside them
     - ``84d9a36``
     - GDS of both layouts, whole sign-off of both at both grades, own
       checks, views
     - +14.0 ps base, +13.6 ps ECO (800 ps)
     - 0
     - +5.0 ps base, +4.9 ps ECO
     - 0
     - 0 counted markers
     - 7,161, 1,783 hold cells (open)
     - ``release_2_1.rst``, ``eco_lookup_off.rst``
   * - 38, release 2.1 with the measured hold merge, from a clean clone:
       ``make signoff`` with the four configurations recorded, ``make
       views`` and ``make views-base``
     - ``1662698``
     - GDS of both layouts, whole sign-off of both at both grades, own
       checks, views
     - +15.0 ps base, +13.7 ps ECO (800 ps); +54.9, +53.6 (888.9 ps)
     - 0
     - +5.0 ps
     - 0
     - 0 counted markers
     - 7,118, 947 hold cells
     - ``release_2_1.rst``, ``eco_lookup_off.rst``
   * - 39, release 2.1 from a fresh clone: ``make signoff`` with
       ``--release`` of the four configurations, ``make views``, ``make
       ci``
     - ``0ba6757``
     - GDS of both layouts, whole sign-off of both at both grades under the
       release bars, own checks, views
     - +15.0 ps base, +13.7 ps ECO (800 ps); +54.9, +53.6 (888.9 ps)
     - 0
     - +5.0 ps
     - 0
     - 0 counted markers
     - 7,118, 947 hold cells
     - ``release_2_1.rst``

``speed_grade.rst`` times release 1.4 at 800 ps by path class and follows
the fixes through the builds at 800 ps, ``flow_timing.rst`` compares the
flow's timing with the sign-off's, and ``surviving_mutants.rst`` gives the
test or proof of each mutant that survived the locked testbench in release
2.0. ``macro_power.rst`` splits the power of releases 1.2 and 1.3,
``area_recovery.rst`` the area of releases 1.2, 1.3 and 1.4 and the power
of releases 1.3 and 1.4, and ``macro_clock_check.rst`` records the check
that each macro is clocked only at an access and only when its way is
asked for.

``release_1_2_pins.txt`` holds the abstract's size and pins in pin order of
release 1.2. ``scripts/abstract_pins.py`` wrote it from the views of a
release 1.2 build whose final DEF and GDS have the checksums that run 23
recorded (``3d27ff47...`` and ``02344c35...``). ``make views`` compares
every new build with it.
