===========================
Bench cases that must occur
===========================

The testbench counted several cases and printed the counts, but passed
when a case never occurred. On the bench of commit ``0984d61`` two of them
never did in any of the 12 runs. The bench holds back a region entry whose
victim tracker was allocated less than ``FETCH_GAP`` cycles before, and
this never fired, so the model's victim rule was never met near a pending
read. In the ``cfg_reset`` run all six interrupted writes were performed,
so the case in which the configuration reset ends a write before the core
sees it was never reached. The run also restored ``REPLAY_MIN`` to 3 after
a round that left 2, which would have hidden the next round's write.

Each such place now fails the run when its case is missing:

.. list-table:: Cases and their checks
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Case
     - Seen on the RTL
   * - ``refill``
     - drop tests in each bank end with both entries written, only the
       younger, and neither, each at least once
     - 7, 21 and 12 of 40 in every bank
   * - ``footprint``
     - the newcomer keeps its tracker beside its pending read, and the
       second region is taken over instead (region entries 6, then 7)
     - 6, then 7
   * - ``footprint``
     - a new task holds a sixth region back behind a fresh victim, which it
       then takes over, and the victim's line is replayed when it enters
       again
     - held back 12 cycles, one replayed line checked at the L2 port
   * - ``core_reset``
     - transfers across a core reset were performed before it and after
       it, for writes and for reads
     - writes 22 and 12, reads 23 and 11
   * - ``cfg_reset``
     - interrupted writes were performed and not performed. Two new rounds
       assert the reset two and three edges before the request.
     - 6 performed, 2 not
   * - every run
     - a sweep looks up at least one filled block
     - 154 blocks or more

An entry that is written while the younger one is dropped cannot occur in
the drop tests, since the younger entry arrives eight cycles later, so that
outcome is printed and not required. Every run also prints how often region
entries were held back, by reason.

Four-state run
==============

The four-state run held ``l2_req_ready`` high from power-up, so the queue
cleared ``l2_req_valid`` in its first cycle and a missing reset of that flop
went unseen. The testbench now holds ``l2_req_ready`` low across the reset
and until the clear after it has finished, checks that ``l2_req_valid`` is
0 at that point, and then drives the random traffic as before. Until then
no footprint can be replayed, so the value comes from the reset alone.

Bank bypass flag
================

The mutant run leaves three survivors::

   survivor 21 (all): rtl/btbp.sv:97: scan_en stuck at 0 in 'scan_en | test_mode', in the logic of u_install.u_compactor.clock_test_enable
   survivor 94 (control): rtl/btbp_bank.sv:184: u_buffer.u_bank0.comparing[1] stuck at 1 as the condition of 'if (comparing[s]) begin', in the logic of u_buffer.u_bank0.entry_bypassed
   survivor 108 (control): rtl/btbp_reg_port.sv:44: the value after 'request <= 1'b0;' stuck at 0, in the logic of u_registers.u_reg_port.request

Mutant 94 loads the bypass flag of slot 1 from the override term in every
cycle instead of only at its compare. The flag is read only when the older
entry in slot 0 is dropped. Between the compare and that drop both entries
are valid and have been read, so the read target is the free slot, which is
1, and the override term equals the pending flag of slot 1, which does not
change in that time. The mutant therefore holds the same value wherever the
flag is read, and no test can tell it apart. The state is reachable, but the
difference is not.

The bench may not reach inside the design, so the invariant is checked by
``tests/bank_bypass_tb.sv``. Its top ``btbp_bypass_check`` holds the
testbench and watches all eight banks: while a decided entry is younger than
a valid entry that is not dropping, its bypass flag equals its pending
flag, and for slot 1 the compare slot is 1 and the override term equals the
flag. ``make bank-bypass`` runs it with every run that ``design.json`` lists,
and ``make signoff`` runs that target with the other own checks::

   make bank-bypass

It passed all 12 runs of ``design.json``. The ``refill`` run must hold a
flag up to a drop, or the check fails. There the flag was held in 394
cycles and 136 entries were read again after a drop::

   bypass check: 394 cycles with a bypass flag held, 136 entries read again after a drop
   BENCH PASS

The other runs met the case in at most one cycle. A copy of the RTL with the
mutation in every bank passed all 12 runs and the check as well.

Mutant 21 opens the clock gates only through ``test_mode``. It shows only
when ``scan_en`` rises while ``test_mode`` is low, in functional use, where
the gated registers then load in every cycle. The Comrie-BTBP interface
(section Scan pins) requires ``scan_en`` low in functional and MBIST use, so
a test that expects gated registers to load with ``scan_en`` high would
drive a use that the interface forbids. No test was written. A shift of the
netlist with ``test_mode`` low would check the path, but it would not count
for the mutant check, which runs the RTL.

Mutant 108 drops the request level one ``cfg_clk`` cycle after it rises. The
front end then raises it again, and the core performs each access twice.
A temporary watch module counted 304 accesses for the 152 transfers of the
``registers`` run, and 1,029 for 520 in ``core_reset``, where three came
after ``reg_ack`` had risen. Every register write is idempotent, and
the interface leaves the latency free up to 8 ``cfg_clk`` cycles, so two
accesses look the same at the ports as one access at the later time. No
port test can kill it within the interface. A stated bound on when the core
performs an access would make it testable.

Results
=======

The sign-off's bench, coverage and mutant checks::

   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     4 of 4 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 382 s
   figures: bench_lines_per_kcycle=999 bench_mbist_cycles=5380

The four-state run, with the commands of the ``four-state`` target::

   four_state: clear done at cycle 272
   four_state: 1104 cycles, 369 lines, 965 responses to 968 lookups
   BENCH PASS
   PASS: four-state run

.. list-table:: Before and after
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Before
     - After
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - printed counts with no lower bound
     - 6
     - 0
   * - fresh-victim hold-backs over all runs
     - 0
     - 12
   * - interrupted writes not performed (``cfg_reset``)
     - 0 of 6
     - 2 of 8
   * - ``cfg_reset`` and ``footprint`` length (cycles)
     - 5,635 and 2,805
     - 6,760 and 3,057
   * - four-state run, RTL without the ``l2_req_valid`` reset
     - PASS
     - FAIL, 269 errors
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

Failing inputs
==============

Each new check was run once on a copy of the testbench or the RTL in which
its case cannot occur. Each copy failed with the check's own message and
exit status 1:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Copy
     - Failure
   * - drop tests never hold the bank with lookups
     - ``bank 0 drop tests missed an outcome: both 40, the younger 0,
       neither 0``, once per bank
   * - newcomer given 20 cycles before the others are touched
     - ``the newcomer lost its tracker, so the sixth region did not meet
       its pending read``
   * - the same wait before the sixth region of the new task
     - ``the sixth region was not held back, so the victim was not
       allocated within FETCH_GAP cycles``
   * - every transfer raised 12 cycles or more before the core reset
     - ``a transfer across core reset was never performed on one side of
       it``
   * - ``cfg_reset`` without the two new rounds
     - ``interrupted writes were all performed or all lost``
   * - filled blocks cleared before each sweep
     - ``sweep found no filled block to look up``
   * - four-state run on the RTL without the reset of ``l2_req_valid``
     - ``l2_req_valid is x after reset with l2_req_ready held low``, 267
       unknown control outputs from cycle 6, ``BENCH FAIL``
   * - bypass check around the ``refill`` copy whose drop tests never hold
       the bank
     - ``bypass check: the refill run never held a bypass flag to a drop``
   * - bypass check on the RTL with the bypass flag set at every compare
     - ``bank 5 slot 1: bypass flag 1, pending flag 0``, in 5 of 12 runs,
       all of whose other checks passed

The unchanged four-state testbench passed on the RTL without the reset.

Not checked
===========

* The new rounds and tasks did not run on the netlists. The gate-level
  check of the next whole sign-off is their first run there.
* The bypass check is not part of the sign-off, which does not let the bench
  reach inside the design. It is run by hand as shown above.
* All three survivors stay in the sign-off's count, whose bars allow four
  and six. Survivor 94 is answered by the bypass check, and 21 and 108 by
  no test.
* ``design.json`` already lists 12 runs, the most that the sign-off allows,
  so the new cases went into existing runs and ``design.json`` is unchanged.
