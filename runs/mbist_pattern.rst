==========================
MBIST pattern of the views
==========================

The memory test of Comrie-BTBP starts on the rise of ``mbist_en`` and ends
with ``mbist_done`` and ``mbist_fail`` (the Comrie-BTBP interface, MBIST
pins). A tester needs that run as a pin sequence, so the hand-off views hold
``btbp_mbist.pat``, a cycle pattern of one passing run. You write it with
``make views-mbist``, which ``make views`` runs as one of its parts::

   make views-mbist

The target takes ``build/btbp/final.v`` as it stands and builds no stage.
It works in two steps, and it fails if either one fails.

1. ``scripts/mbist_pattern.py write`` runs the simulator on the RTL with
   ``tests/mbist_record_tb.sv``. The testbench drives the pins cycle by
   cycle, decides each step from the outputs that it sees, and writes the
   value of every driven input and watched output in each cycle. The script
   turns that record into ``views/btbp_mbist.pat``.
2. ``scripts/mbist_pattern.py check`` reads the pattern, replays it on the
   routed netlist with ``tests/mbist_replay_tb.sv``, and compares every
   strobe. The netlist runs with the kit's cell models, made as for the scan
   shift (the run record Scan shift of the netlist), and the macro models of
   ``tb/macros``.

Both steps print their progress, and the log of the target is
``views/mbist.log``. The work files (record, vectors, cell models and the
simulator logs) are in ``build/btbp/mbist_pattern``.

The run in the pattern
======================

The testbench holds every input that it does not list at 0, keeps
``scan_en`` and ``test_mode`` at 0, and runs the sequence below. The cycle
numbers are those of the current pattern.

.. list-table:: Sequence
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Step
   * - 1 to 32
     - ``rst_n`` and ``cfg_rst_n`` low with both clocks running. The
       outputs are strobed from cycle 4, the first cycle in which the RTL
       shows all three known, when the core reset has taken effect.
   * - 33
     - Both resets rise.
   * - 293
     - ``fill_ready`` rises, so the clear after the reset has finished.
   * - 302
     - ``mbist_en`` rises, after 8 more cycles.
   * - 5,681
     - ``mbist_done`` rises with ``mbist_fail`` at 0. This is the done
       strobe, 5,380 cycles after the rise of ``mbist_en``.
   * - 5,698
     - ``mbist_en`` falls, after 16 cycles with static results.
   * - 5,701
     - ``mbist_done`` is 0 again. The pattern ends at cycle 5,705.

The cycles are counted as in the bench's ``FIGURE mbist_cycles``, from the
edge that first samples ``mbist_en`` high to the edge that raises
``mbist_done``. The testbench stops with a failure if the clear does not end
within 400 cycles of the release, if ``mbist_done`` does not rise within
20,000 cycles, if ``mbist_fail`` is 1, or if the results do not stay static
and then fall with ``mbist_en``.

Pattern format
==============

The file is plain text. Lines that begin with ``#`` are comments. The first
six lines describe the format, and comments inside the vectors mark the
steps of the sequence. A header of keyword lines comes first, then one line
for each cycle, then ``end``.

.. list-table:: Header
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Meaning
   * - ``pattern btbp_mbist``
     - Name of the pattern.
   * - ``period 889ps``
     - Length of one cycle. The 888.9 ps of ``clk`` is rounded to whole
       picoseconds, as in the bench.
   * - ``clk rise 445ps fall 889ps``
     - ``clk`` is low in the first half of each cycle, rises at 445 ps and
       falls at the end of the cycle.
   * - ``cfg_clk drive 222ps``
     - ``cfg_clk`` is driven as data from its column, at 222 ps, so that its
       edges never coincide with those of ``clk`` or of the other inputs.
   * - ``drive 0ps``
     - The other inputs of the line are applied at the start of the cycle.
   * - ``strobe 845ps``
     - The outputs are compared at 845 ps, after the rising edge of the
       same cycle.
   * - ``inputs ...``
     - Order of the input columns: ``cfg_clk rst_n cfg_rst_n scan_en
       test_mode mbist_en``.
   * - ``outputs ...``
     - Order of the output columns: ``fill_ready mbist_done mbist_fail``.
   * - ``hold 0 ...``
     - Inputs held at 0 for the whole pattern: ``fill_*``, ``lkp_valid``,
       ``lkp_addr``, ``fetched_*``, ``l2_req_ready``, ``reg_req``,
       ``reg_wr``, ``reg_addr``, ``reg_wdata`` and ``scan_in``.
   * - ``cycles 5705``
     - Number of vector lines.
   * - ``vectors``
     - Start of the vector lines.

A vector line holds the cycle number, one digit for each input and one code
for each output. An output code is ``L`` for an expected 0, ``H`` for an
expected 1 and ``X`` where the output is not strobed. For example, the done
strobe reads::

   # cycle 5681: done strobe, mbist_done 1 and mbist_fail 0, 5380 cycles after the rise of mbist_en
   5681 011001 LHL

``cfg_clk`` is high for three cycles and low for three, a period of
5.33 ns. That is slower than its 4.0 ns, which does no harm because the
register port is only reset here. Every output is strobed in every cycle
from cycle 4, with the values of the RTL run, so the pattern fixes the exact
cycle of each change of ``fill_ready``, ``mbist_done`` and ``mbist_fail``.

The replay check
================

The check reads the pattern strictly before it simulates. It fails on a
missing file, a line that it cannot read, a header that differs from what
the replay applies, cycle numbers out of order, a cycle count that does not
match, a missing ``end`` line, a pattern without a done strobe (``H`` on
``mbist_done`` after the rise of ``mbist_en``, with ``mbist_fail`` strobed
in the same cycle) and a done strobe more than 20,000 cycles after the rise.
It also fails if an input of the netlist is neither in the pattern nor held.

The replay then fails on any strobe whose output differs from the expected
value, an X or Z included, on a simulator that ends without the verdict line
or with a non-zero exit, on a replay that compares fewer cycles or strobes
than the pattern holds, and on a run longer than the time limit (1,800 s by
default, ``--timeout``). With ``--ram-fault TEXT`` the macros whose
instance path contains ``TEXT`` read bit 3 as 1, through the fault hook of
the macro models that the bench's ``mbist_fault`` run uses.

Results
=======

The runs were made on 20 December 2026 between 19:26 and 19:31 UTC, with
the scripts of this record on top of commit 0984d61 (RTL frozen at
35ede65). The netlist is the routed block of 20 December 2026, 17:32 UTC,
in a copy of the build in a folder of its own. Its stage keys match the
flow files of commit 0984d61.

.. list-table:: Figures
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - RTL run
     - Netlist replay
   * - cycles in the pattern
     - 5,705
     - 5,705
   * - strobes
     - 17,106
     - 17,106 compared, 0 mismatches
   * - ``mbist_done`` first 1
     - cycle 5,681
     - cycle 5,681
   * - MBIST cycles from the rise of ``mbist_en`` (limit 20,000)
     - 5,380
     - 5,380
   * - time of the step
     - about 1 s
     - 2 to 3 s

The whole target takes 4 to 8 s. The bench's own ``+test=mbist`` run of
the same commit printed ``FIGURE mbist_cycles 5380`` and ``BENCH PASS``,
the same count as the pattern. The check ends as follows::

   mbist replay: 5705 cycles, 17106 strobes, 0 mismatches, 0 of them unknown
   mbist replay: mbist_done first 1 in cycle 5681
   mbist pattern: the netlist raised mbist_done in cycle 5681, 5380 cycles after the rise of mbist_en
   PASS: MBIST pattern on .../final.v, 5705 cycles, 17106 strobes

Failing inputs
==============

Each input below was made by hand in a scratch folder from the pattern or
the netlist of the passing run, and each run exited with 1 and a ``FAIL``
line.

.. list-table:: Runs that must fail
   :header-rows: 1
   :widths: 34 50 16

   * - Input
     - What the check reported
     - Time
   * - ``--ram-fault u_bank5`` (macros 10 and 11)
     - ``mbist_fail is 1, expected 0`` from cycle 5,681 to 5,700, 20
       mismatches
     - 3.1 s
   * - ``--ram-fault u_region_way3`` (macro 19)
     - the same 20 mismatches
     - 2.6 s
   * - expected ``mbist_fail`` edited to ``H`` at the done strobe
     - ``cycle 5681: mbist_fail is 0, expected 1``, 1 mismatch
     - 2.5 s
   * - done strobe moved one cycle earlier
     - ``cycle 5680: mbist_done is 0, expected 1``, 1 mismatch
     - 2.0 s
   * - ``mbist_done`` masked from cycle 5,681 on
     - ``no strobe of mbist_done at 1 after the rise of mbist_en``
     - 0.3 s
   * - resets held high in cycles 1 to 32
     - all 17,106 strobes mismatched, all of them X
     - 23.3 s
   * - pattern cut after 3,000 lines
     - ``no end line, the pattern is cut short``
     - 0.3 s
   * - extra word on one vector line
     - ``line 2022 cannot be read``
     - 0.3 s
   * - netlist cut after 5 MB
     - the simulator's parse error, exit 1, ``no summary from the
       testbench``
     - 0.6 s
   * - ``--timeout 1``
     - ``timeout after 1 s``, simulator killed
     - 1.4 s

The write step failed as it should with a simulator that exits at once
(``no verdict, exit 1``). The bench's ``+test=mbist_fault
+ram_fault=u_bank5`` run of the same commit reported failing macro 10 after
5,380 cycles, so the fault hook acts alike on the RTL and on the netlist.

What the check leaves out
=========================

* Timing. The replay runs the cell models without their timing blocks, so
  the at-speed run is left to the timer's ``mbist`` mode.
* The expected values come from the RTL. A fault that the RTL and the
  netlist share passes the replay. The record's own checks (clear before
  ``mbist_en``, done within 20,000 cycles, static results, fall with
  ``mbist_en``) are the only judgement of the RTL here.
* Exact cycles. Every output is compared in every cycle, which holds on a
  tester only if ``rst_n`` and ``mbist_en`` change at 0 ps as stated, so
  that their synchronizers take them at a fixed edge.
* Register port. ``STATUS`` and ``fail_macro`` are not read, and
  ``cfg_clk`` runs at 5.33 ns instead of 4.0 ns.
* Faults. Only the models' stuck bit 3 was tried, in one bank pair and one
  footprint way. Address and coupling faults were not injected.
* A replay that compares fewer cycles than the pattern is caught by the
  counts, but was not provoked apart from the crash and the timeout.
* The target depends on ``final.v`` and not on ``final.odb``. The stage
  keys hold the path of the build folder, so a dependence on ``final.odb``
  would lay out a copied build again. The target therefore also runs on a
  stale ``final.v``.
