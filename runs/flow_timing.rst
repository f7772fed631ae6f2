Flow timing against the sign-off
================================

Release 1.4's layout was signed off with a worst hold slack of +0.6 ps at
FF, on the path from ``u_footprint.u_region_table.slot[172]`` to the scan
input of ``u_footprint.u_tracker.tracker_region[2][0]``. The flow's final
report read +4.9 ps as its worst hold slack, and +5.6 ps on that path.

Cause
-----

The difference comes from the extraction. The flow's final SPEF was written
by the router's own extractor, and the sign-off extracts with OpenROAD's
extractor from the same rules file, with the platform's via resistances on
each cut layer. The router's extraction carries 102.0 pF of wire
capacitance against the sign-off's 94.5 pF and splits the nets differently,
and on the clock tree it reads less delay. On the path above, the capture
clock reaches ``tracker_region[2][0]/CLK`` 6.0 ps later with the sign-off's
SPEF (231.8 ps against 237.8 ps) and the launch clock 2.2 ps later, so the
hold slack falls by 5.1 ps.

Each cause was taken in turn on release 1.4's layout, with everything else
held, on the path above:

.. list-table:: Hold slack of slot[172] to tracker_region[2][0]/SI at FF
   :header-rows: 1

   * - Timing
     - Slack (ps)
     - Change (ps)
   * - Flow as released (router's SPEF, kit libraries, SS and FF in one session)
     - +5.64
     -
   * - Sign-off's SPEF in place of the router's
     - +0.53
     - -5.11
   * - Sign-off's copies of the register libraries
     - +0.53
     - 0.00
   * - One corner a session
     - +0.53
     - 0.00
   * - OpenROAD's timer with the sign-off's analysis settings
     - +0.59
     - +0.06
   * - Sign-off report
     - +0.59
     -

The flow's worst hold of +4.9 ps was on another path (``l2_req_ready`` to
``u_footprint.u_l2_queue.l2_req_valid``), which is why the gap between the
two worst figures is 4.3 ps.

The sign-off reads copies of the SEQ libraries in which each ICG cell's
falling clock-to-GCLK arc has lost its ``when`` condition (ten lines in each
library). This changed no slack on the paths compared here.

The remaining setup differences came from the router's timer. It times
inputs of a gate that carry one signal as switching together, which made
some AO33x2 stages 4.3 ps slower (``u_install.u_install_queue.credit[0]``
read 13.4 ps worse), and the constraints' mean-arrival helper takes another
branch in the router and picked another reference pin, which moved the
shift-mode budgets of ``scan_out[*]`` by up to 47.9 ps.

Fix
---

The stages after routing now extract with OpenROAD's extractor and the
sign-off's settings (``flow/btbp/extract.tcl``). The threshold and hold
stages read that SPEF for their own timing. The final timing runs in
OpenROAD, one mode and one corner a session (``flow/btbp/timing.tcl``),
with on-chip variation, recovery and removal checks and clock gating
checks, and writes the worst 1,000 endpoints of each path group to
``reports/timing``. The register libraries are read from run-time copies in
the build folder, written by ``scripts/liberty_copies.py``, which drops the
same condition and fails unless it finds exactly ten such arcs in each
library.

``scripts/compare_timing.py`` takes the flow's timing folder and a sign-off
output folder and prints, for each mode, the worst 20 setup endpoints at SS
and the worst 20 hold endpoints at FF of either side, side by side. It fails
when a difference exceeds 1 ps or an endpoint is missing on one side.

Comparison
----------

Largest difference on the worst 20 paths, in ps, and the number of paths
over 1 ps, on release 1.4's layout at 888.9 ps against the sign-off run of
that layout:

.. list-table::
   :header-rows: 1

   * - Timing
     - func setup
     - func hold
     - mbist setup
     - mbist hold
     - shift setup
     - shift hold
   * - Flow as released
     - 20.72 (26)
     - 5.05 (21)
     - 20.72 (26)
     - 5.05 (21)
     - 53.46 (21)
     - 5.05 (22)
   * - Sign-off's SPEF
     - 13.40 (6)
     - 0.69 (0)
     - 13.40 (6)
     - 0.69 (0)
     - 46.86 (12)
     - 0.69 (1)
   * - and the library copies
     - 13.40 (6)
     - 0.69 (0)
     - 13.40 (6)
     - 0.69 (0)
     - 46.86 (12)
     - 0.69 (1)
   * - and one corner a session
     - 13.40 (6)
     - 0.73 (0)
     - 13.40 (6)
     - 0.73 (0)
     - 47.88 (22)
     - 0.73 (1)
   * - Fixed flow
     - 0.00 (0)
     - 0.00 (0)
     - 0.00 (0)
     - 0.00 (0)
     - 0.00 (0)
     - 0.00 (0)

On the released data the comparison ended with::

  compare timing: largest difference 53.46 ps, 136 failures
  compare timing: FAIL, a path is missing or differs by more than 1 ps

and with the fixed flow::

  compare timing: largest difference 0.00 ps, 0 failures
  compare timing: PASS, every path within 1 ps

It also failed on a timing file with the worst hold endpoint taken out
(``FAIL missing in flow``), on a missing file and on an unparsed line.

A full build at the 1.25 GHz grade (800 ps) with the fixed flow, from
release 1.4's RTL, was then timed by a sign-off slack run (``slack``
alone, 54 of 54 items passed):

.. list-table:: Full build at 800 ps
   :header-rows: 1

   * - Mode
     - Setup at SS, flow (ps)
     - Setup at SS, sign-off (ps)
     - Hold at FF, flow (ps)
     - Hold at FF, sign-off (ps)
   * - func
     - +28.3
     - +28.3
     - +4.9
     - +4.9
   * - mbist
     - +28.3
     - +28.3
     - +4.9
     - +4.9
   * - shift
     - +732.5
     - +732.5
     - +4.9
     - +4.9

The worst 20 paths of every mode agree to within 0.01 ps, the rounding of
the reports. The hold stage
now reads the sign-off's extraction, and it placed 907 hold cells (release
1.4: 779, at 888.9 ps).

The extractions and the final timing add to the build time. The hold
stage took 171 to 208 s (33 s for release 1.4), the fill stage 44 to 53 s
(9 s), and the six timing sessions 291 to 325 s, three at a time. A whole
build took 13 to 14 minutes. Built twice from the same files, the block's
final DEF was the same.

Both grades
-----------

The layout is built to the 1.25 GHz constraints and signed off at both
grades. Up to release 2.0, ``make compare-timing`` held the flow's timing to
the 1.25 GHz sign-off alone, and the 1.125 GHz comparison was made by hand.

The timing stage now times the finished block at both grades, in the same
sessions of one mode and one corner each, three at a time, with the grade
set by ``BTBP_GRADE``. The 1.25 GHz reports stay in ``reports/timing`` and
the 1.125 GHz reports are written to ``reports/timing_1g125``. The worst
slacks of each grade are in ``reports/final.wns.rpt`` and
``reports/final_1g125.wns.rpt``. ``make compare-timing`` runs
``scripts/compare_timing.py`` once for each grade, against
``build/signoff/btbp_1g25`` at 1.25 GHz and ``build/signoff/btbp`` at
1.125 GHz, names the grade before and after each comparison, and fails if
either grade fails. A missing report or sign-off folder fails its grade in
the same way as a missing path. On a build that was timed before this
change, delete ``reports/timing/timed`` once so that the stage times the
second grade.

On release 2.0's finished build, with only the timing stage run again:

.. list-table:: Flow timing against the sign-off of each grade
   :header-rows: 1

   * - Grade
     - Sign-off folder
     - Setup at SS, func (ps)
     - Hold at FF (ps)
     - Largest difference (ps)
     - Failures
   * - 1.25 GHz (800 ps)
     - ``btbp_1g25``
     - +28.09
     - +2.11
     - 0.00
     - 0
   * - 1.125 GHz (888.9 ps)
     - ``btbp``
     - +67.99
     - +2.11
     - 0.00
     - 0

The check ended with::

  compare-timing: grade 1g25 passed
  compare-timing: grade 1g125 passed
  compare-timing: PASS at grades 1g25 and 1g125

The six sessions of the second grade took 291 s, so the timing stage took
539 s where it took 247 s with one grade.

The check failed at 1.125 GHz when those reports were held to the 1.25 GHz
sign-off folder. In func and mbist, 33 of the 53 setup endpoints compared
were 39.90 to 88.90 ps apart::

  compare timing: largest difference 88.90 ps, 66 failures
  compare-timing: FAIL at grade 1g125

It also failed at that grade with one report file removed, with the
sign-off folder missing, and at 1.25 GHz when that grade was held to the
1.125 GHz folder. With an unknown grade in place of 1g125, every session of
that grade stopped in the constraints, and the timing stage failed with
exit 1 after timing the flow grade, so the check did not run.

Not checked
-----------

Only the slack item of the sign-off was run on the new build. Power, the
electrical limits and the rest of the sign-off were not run, and the views
were not rewritten. The comparison covers the worst 20 endpoints of each
mode at SS for setup and FF for hold, not the TT corner. Setup and hold
repair before routing still time with the router's timer, whose port
budgets and joined inputs differ from the sign-off's as described above.

The comparison of both grades was run on release 2.0's build with the
sign-off folders of its release run. A whole ``make signoff`` with the
comparison of both grades was not run.
