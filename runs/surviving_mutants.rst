Surviving mutants of release 2.0
================================

The mutant run of release 2.0 left five mutants alive against the locked
testbench, while both draws passed their bars (28 of 30 and 17 of 20 caught).
Each was applied by hand at its one instance in a copy of the RTL and run
against the project's own checks. Four differ at the ports and are now
caught, two by checks that already existed and two by new directed cases.
One is equivalent. No RTL, testbench or model file was changed.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Change
     - Effect
     - Caught by
   * - 6 (all)
     - ``issue_slot`` of the footprint table takes ``slot_valid[1]`` while the
       table is free, because the free condition is inverted where it meets
       the slot 0 test.
     - With both slots full and slot 0 not yet read, the table issues slot 1
       and never reads slot 0, so the oldest request waits for good.
     - ``footprint_issue_tb`` and ``footprint_mbist_tb``, both failing.
   * - 12 (all)
     - ``ce_in`` of macro ``u_buffer.u_bank5.u_way0`` is held at 1.
     - The macro clock is still gated by the collar's enable, so in mission
       mode the macro sees no extra edge. With ``test_mode`` or ``scan_en``
       set, the gate is open in every cycle and the way is accessed in every
       cycle, so it also takes the writes meant for way 1.
     - The RTL macro clock check, in all three runs.
   * - 93 (control)
     - In bank 0, ``entry_bypassed[1]`` loads the override term in every
       cycle and not only at slot 1's compare.
     - None at any port. See the proof below.
     - Equivalent.
   * - 109 (control)
     - The register front end holds its request level for one ``cfg_clk``
       cycle instead of until the core's done level returns.
     - The transfer still ends with ``reg_ack`` on time, because a second
       request starts as the first done level comes back. The core performs
       every access twice, about nine ``clk`` cycles apart, and a counter
       clear loses the events in between.
     - New case ``counter_clear_tb``.
   * - 111 (control)
     - The predecoder's ``in_ready`` is its ``out_ready`` alone, so F1 takes
       a line only when F2 can take one.
     - An empty F1 no longer fills behind a stalled F2, so the install path
       holds one line less and ``fill_ready`` falls one line early.
     - New case ``install_stall_tb``.

New cases
---------

``counter_clear_tb`` samples a lookup in every cycle and clears
``EVENT_LOOKUPS`` through the register port in four rounds, each at another
phase of the two clocks. The request crosses two synchronizer flops, so the
core clears the counter at the third ``clk`` edge after the ``cfg_clk`` edge
that starts the transfer. The case counts the responses at the port and
expects the counter to keep those from that edge on, one edge either way.

``install_stall_tb`` sets ``INSTALL_WAIT`` to 0, claims bank 0 with a lookup
in every cycle and offers lines whose only entry goes to bank 0, one line
six cycles after the last was taken. The path must take exactly 14 lines
before ``fill_ready`` stays low (two in the fill buffer, one in each of the
predecoder and compactor stages, eight in the install queue and two in the
bank's write buffer). It then releases the bank and checks the counters and
a lookup hit for each of the 20 lines. The gap matters, because with lines
offered back to back F1 is already full when the queue stops, and the
mutant then takes 14 lines as well.

Both cases are listed in ``CASES_LISTED`` and take about a second each.

Equivalence of mutant 93
------------------------

``entry_bypassed[1]`` is read in one place only: when the older slot 0
drops (``drop[0]`` with ``oldest`` = 0) while slot 1 is decided, where a set
flag makes slot 1 read its set again. Let *T* be such a cycle and *Tc* the
compare of slot 1. Between *Tc* and *T*, ``entry_pending[1]`` cannot change
(slot 1 is issued, so it is not read again, and the only clear is the drop
at *T*), and ``drop[0]`` is low. Slot 0 has been valid since before slot 1
was read, and it was not waiting when slot 1 was read, so it is not waiting
later either. The read target has therefore been slot 1 in every cycle
from *Tc* - 2 on, so ``read2_slot`` = 1 in cycle *T* - 1. The mutant's flag
at *T* is then the override of *T* - 1, which is
``entry_pending[1] && !drop[0]`` with the same values as at *Tc*, and so
equals the flag that the design stored at the compare. In any other cycle
the flag can only act on an empty slot 1, whose state is reset when an
entry arrives, so no port can see it.

The argument is also proved by k-induction on bank 0 alone, with the model
in ``formal/bank_bypass`` and the target ``make bypass-proof``, which works
in ``build/formal``. The model reads ``rtl/btbp_pkg.sv``,
``rtl/btbp_clock_gate.sv`` and ``rtl/btbp_bank.sv`` as they stand, so it
follows every change to the bank. The two way macros with their collars are
replaced by free read data. The clock gate cell is modelled as a latch and an
AND gate, which the proof tool turns into a load enable of the register it
clocks. Only the compare tag register keeps its gate in the model, because
the address and write data registers drive nothing but the macros that were
cut. Every other input is free, and arrivals are limited by the install
queue's credit rule (at most one arrival a cycle, and only with a credit).

A check module is bound into the bank. Its shadow flag follows the mutant's
rule on the design's state, and it asserts that the shadow equals
``entry_bypassed[1]`` in every cycle where the flag is read with slot 1
valid. Three auxiliary assertions carry the induction: an entry that is not
issued has no pending flag, and while slot 1 is decided behind a valid
slot 0, slot 0 is not waiting, both read slots are 1 and both flags equal
``entry_pending[1]``. The inverted variant (define ``BYPASS_INVERTED``)
loads the complement of the override at slot 1's compare and leaves the
auxiliary assertions out. It must fail on the flag check, which shows that
the check is reached. The target passes only when the proof ends in a
k-induction proof and the variant in that failure. Any other outcome, a
missing status, a crash or a time-out fails it (120 s in the proof's
options, 300 s around each run).

On this tree's RTL the target gave the following, in 3 to 4 s over three
runs.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 40 14

   * - Run
     - Mode
     - Depth
     - Outcome
     - Time
   * - ``prove``
     - k-induction
     - 24
     - ``successful proof by k-induction``, induction successful when
       tried in step 20
     - 1 s
   * - ``inverted``
     - bounded
     - 24
     - ``flag_equal`` fails at step 5
     - 1 s

::

   [build/formal/bank_bypass_prove] summary: successful proof by k-induction.
   [build/formal/bank_bypass_prove] DONE (PASS, rc=0)
   [build/formal/bank_bypass_inverted] summary:   failed assertion btbp_bank.\u_bypass_check.flag_equal at bypass_check.sv:72.20-72.69 step 5
   [build/formal/bank_bypass_inverted] DONE (FAIL, rc=2)
   bypass proof: PASS, k-induction proof of the mutant's flag, inverted flag fails at step 5 (3 s)

The release 2.0 proof, run from a rewritten copy of the bank outside the
project, gave the same depth and failing step. The target was seen to fail
on each of these bad inputs.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Verdict
   * - Inversion removed from the variant
     - ``bypass proof: FAIL, inverted ended with exit 0 and status PASS, a
       pass or an error where a failure was expected``
   * - Auxiliary assertions removed
     - ``bypass proof: FAIL, prove ended with exit 4 and status UNKNOWN``
       (basecase passed, induction failed)
   * - Shadow loads the inverted override in every cycle
     - ``bypass proof: FAIL, prove ended with exit 2 and status FAIL``
       (``shadow_pending`` at step 5)
   * - ``BYPASS_PROOF_TIMEOUT=0.5``
     - ``bypass proof: FAIL, prove timed out after 0.5 s, inverted timed out
       after 0.5 s``
   * - ``sby`` not on the path
     - ``bypass proof: FAIL, prove ended with exit 127 and status missing,
       inverted ended with exit 127 and status missing, ...``

The bank bypass check (``bank-bypass``) asserts the same invariant in
simulation. Run by hand with the mutant's RTL, all 12 runs passed with the
same counts as the design (394 cycles with a bypass flag held and 136
entries read again in the refill run).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Mutant
     - Check
     - Design
     - Mutant
   * - 6
     - ``make cases``
     - ``PASS: cases on rtl, 4 passed``
     - ``footprint issue: cycle 294: 2 results missing after the two
       requests``, then ``FAIL: cases ..., failing: footprint_issue_tb
       footprint_mbist_tb``
   * - 12
     - ``make macro-clock-rtl``
     - ``PASS: macro clock on the RTL, runs workload mbist core_reset``
     - ``macro clock: mismatch at edge 43 ..., u_bank5.u_way0.u_macro,
       ce_in 1, 0 clock edges``, then ``FAIL: macro clock on the RTL,
       failing runs: workload mbist core_reset``
   * - 93
     - ``make cases``, bank bypass runs, ``make bypass-proof``
     - all pass
     - all pass with the same counts, ``successful proof by
       k-induction``
   * - 109
     - ``make cases``
     - ``counter clear: round 0, ... counter 30, 29 to 31 expected``
     - ``counter clear: round 0, ... counter 21, 29 to 31 expected``, then
       ``FAIL: case counter_clear_tb``
   * - 111
     - ``make cases``
     - ``install stall: ... 14 lines taken, 14 expected``
     - ``install stall: ... 13 lines taken, 14 expected``, then
       ``FAIL: case install_stall_tb``

Not checked
-----------

The mutants were applied by hand from their descriptions. For mutant 6 the
inverted free condition was taken to act in the slot 0 branch only, which
leaves ``issue_slot`` equal to ``slot_valid[1]`` while the table is free.
For mutant 109 the stuck value was taken to be the hold path after the
``finish`` branch. The sign-off mutant run itself was not repeated.

The proof of mutant 93 covers bank 0 alone, with the macros and their
collars cut out, free read data and the install queue reduced to its credit
rule, and the effect on an empty slot 1 rests on the argument above. The
proof's own limit of 120 s was never reached, because each run ends in about
a second, so only the limit around each run was seen to act. ``make
signoff`` runs ``make bypass-proof`` among its own checks; ``make ci`` does
not, because CI installs no formal tools.
