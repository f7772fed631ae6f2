=========================
Comrie-BTBP design review
=========================

Before any design work, the plan of the block was reviewed by readers who
had only the requirements and the plan. They worked concrete cases through
it step by step, recomputed its budgets, and reported only faults that they
could show with a failing case. The plan was then fixed, and the
Comrie-BTBP specification and interface carry each fix. The changed plan was reviewed again in the
same way, and three more cases were found. A third review took the changed
clock plan of release 1.1 (the macro lead built by the tree, port buffers
held at their pins, hold at the inputs met after the port buffer). A fourth
took the L2 request spacing of release 1.2 and its ECO plan, a fifth the
macro clock gates and held macro inputs of release 1.3, a sixth the
shared bank input registers of release 1.4, and a seventh the plan of the
1.25 GHz speed grade. An eighth took the RTL change of release 2.0 that
the speed grade asked for.

Bench runs are named by their plusargs.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A loop inside one fetch block looks up one bank in each cycle.
       Lookups always win, so that bank's buffered install is never
       written. The oldest-first queue stops behind it, the stall reaches
       the fill port, and ``fill_ready`` stays low for the whole loop
       (0 lines a cycle against 0.9).
     - high
     - The queue sends entries past a bank that has no room. An install
       that has waited ``INSTALL_WAIT`` cycles (8 after reset) is dropped
       and counted.
     - ``test=bank_loop``
   * - 2
     - The banks could take two installs a cycle, no more than arrive, so
       each conflict cycle was lost for good. A cycle model with one-entry
       write buffers gave 0.74 lines a cycle with random lookups.
     - medium
     - Each bank has a two-entry write buffer. The banks can take about
       3.5 installs a cycle.
     - ``test=workload``, with ``FIGURE lines_per_kcycle`` of at least 900
   * - 3
     - Installs wrote a random way without a tag check. A refilled block was
       then stored in both ways one time in four, and way 0 answered with
       the old way hint.
     - medium
     - An install reads the set first and overwrites the way whose tag
       matches. Only a miss takes the LFSR way.
     - ``test=refill``
   * - 4
     - Trackers did not keep the table way of their region. The write-back
       either stored the region in a second way or needed a third table
       access per region entry.
     - medium
     - Each tracker keeps its table way and a flag that its read has
       returned. The write-back goes to that way.
     - ``test=regions``
   * - 5
     - The sizing rule (nearest to 50,000 cells) chose 12 or 13 slots. These
       need two passes a line, which gives at most 0.5 lines a cycle against
       a scaled target of 0.68 to 0.73. The unit estimates also added up to
       52,600 cells and not 50,000.
     - high
     - ``SLOTS`` is 16 or 8 only. The estimates are restated as about
       55,000 cells at 16 and 49,000 at 8, and the outline follows the
       measured area. Synthesis later measured 38,663 cells at 16 slots,
       which is the block's size.
     - the run record First synthesis and the slot count
   * - 6
     - The kit's behavioural macro models OR each write into the stored
       word. The clear after reset then leaves unknowns, March C- fails all
       20 macros, and replacement merges entries.
     - high
     - The project has its own macro models in ``tb/macros/``. They
       overwrite the word, hold unknowns at power-up and give unknown read
       data in a cycle without ``ce_in``.
     - ``test=mbist`` on the RTL and the netlists with those models, and
       the four-state run ``tb/btbp_four_state_tb.sv``
   * - 7
     - Resets were synchronous behind a synchronizer. For two or three
       cycles after ``rst_n`` fell, ``fill_ready`` stayed high and a line was
       taken into logic that was being reset. After release, lookups in the
       synchronizer's window were lost without notice.
     - high
     - The first fix cleared the port handshake flops asynchronously. It
       is replaced by the fix of case 10 below. The interface states the
       first working edge of each port after release.
     - ``test=core_reset``, ``test=cfg_reset``
   * - 8
     - A core reset during an open register transfer either acknowledged a
       write that the reset had erased or performed the access twice,
       depending on its phase against ``cfg_clk``.
     - medium
     - The core starts no access in reset and keeps its done level and
       read data while the synchronized request is high. A transfer then
       completes once, and the interface states the outcome.
     - ``test=core_reset``, with transfers across core resets at several
       phases
   * - 9
     - The plan put the macro pins on a short edge, but the macro abstract
       has all signal pins on the long edge. A script written from the text
       would turn the macros by 90 degrees, and eight of them would then
       need 672 um in a 288 um core.
     - medium
     - The text is corrected and the orientations are fixed: north row
       way 0 MY and way 1 R0, south row way 0 R180 and way 1 MX.
     - the floorplan check ``scripts/check_floorplan.tcl`` in CI

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Port outputs that a reset cleared asynchronously (``fill_ready``,
       ``l2_req_valid`` and ``lkp_rsp_valid`` on ``clk``, ``reg_ack`` on
       ``cfg_clk``) could change inside the setup window of a neighbour
       that was not in reset.
     - high
     - Reset assertion is synchronized too. The port handshake flops are
       cleared at one clock edge and the logic behind them one edge later.
       Outputs change only after a clock edge, and no transfer is accepted
       into logic in reset. This replaces the fix of case 7.
     - ``test=core_reset``, ``test=cfg_reset``
   * - 11
     - A region that waited for the footprint table could be entered again
       and get two trackers, and later two table ways with one tag.
     - medium
     - The tracker is allocated in the first cycle of the region entry, so
       later lines of the region match it. The request buffer holds the
       victim's write-back and the pending read.
     - ``test=regions``
   * - 12
     - No outcome was defined for a footprint hit while an earlier footprint
       is being replayed.
     - medium
     - A four-entry queue of hit footprints stands in front of the replay
       scanner. A footprint that finds it full is dropped and counted. The
       table and the trackers never wait for replay.
     - ``test=regions`` (exactly three of seven hits dropped with L2 held
       off), ``test=footprint`` (queue depths)

Clock plan of release 1.1
=========================

The reader had the requirements and the sections Clocks and resets and
Timing budgets of the specification. Cases that the plan already met, but
did not say, were fixed in the text.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The input delays seem to come from one mean taken on a first tree.
       The SS mean of about 400 ps used at FF, where the registers arrive at
       about 227 ps, would show 162 ps of hold slack that is not there.
     - high
     - None needed in the design: the constraints are read again on the
       kept tree and after routing, and their reference pin gives the mean
       arrival at each corner. The specification now says so.
     - Sign-off timing at SS, TT and FF in every mode (release run)
   * - 14
     - Hold is said to close at FF and setup at SS only.
     - medium
     - The flow repairs with both corners loaded, and the sign-off times
       setup and hold at SS, TT and FF in every mode. The text says so.
     - Sign-off timing (release run)
   * - 15
     - ``port_rst`` taken from the second stage alone falls one edge before
       ``logic_rst`` on release, so a port could take a transfer while the
       logic behind it is still in reset.
     - medium
     - The RTL already drives ``port_rst`` from the second or the third
       stage; the table named only the second. The table is corrected.
     - ``test=core_reset``, ``test=cfg_reset``
   * - 16
     - Shift paths from ``cfg_clk`` flops to ``clk`` flops would miss hold
       by about 160 ps with both clocks in phase.
     - medium
     - None needed: a lockup latch joins the domains wherever a chain
       passes between them (Scan and MBIST). The clock plan now names it.
     - ``make lockup-report``, sign-off shift timing
   * - 17
     - The input hold miss may count the derate twice, if the launch from
       the outside delay is not derated.
     - low
     - None: the launch counts from the reference register's early clock
       arrival, which is derated, as the path reports of the clock stage
       show (the run record Port hold buffers).
     - Sign-off hold at FF
   * - 18
     - The window of the port registers, "44.4 ps about the mean", can be
       read as 22.2 ps each side.
     - low
     - The text gives it as 44.4 ps on each side of the mean.
     - ``make clock-report``, sign-off clocks
   * - 19
     - The 2,208 macro input bits leave out the four footprint macros
       (296 bits), and the lead bound names only bank registers, while the
       MBIST collar registers also drive macro pins.
     - low
     - The count is 2,504 bits. The clock report takes every register that
       drives a macro input, collar registers included, and holds each
       macro's lead over their mean and earliest arrival.
     - ``make clock-report``
   * - 20
     - The clock table reads as if ``clk`` did not drive the macros and
       MBIST.
     - low
     - Reworded.
     - none needed

L2 request spacing of release 1.2
=================================

The reader had the requirements, the interface's L2 request port, register
map and resets, the specification's ECO section and the RTL patch. The
reader also simulated the patched L2 queue against the released one for
200,000 cycles per seed, with random gaps, writes and resets, and found no
difference from the documented rules and none at a gap of 0.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The change alters the next state of every endpoint of
       ``l2_req_ready``, so copying the patched cones would replace the
       whole path from ``l2_req_ready`` into ``waiting[4]``, the worst path
       of release 1.0, with cells that synthesis sized, and no step of the
       plan repairs or times setup.
     - high
     - The cone comparison replaces the changed load at its routed
       counterpart and keeps the routed adder behind it. The stage repairs
       setup with every release cell untouched, aiming at paths that the
       ECO brought below the release's 24 ps. The path is recorded before
       and after.
     - Sign-off setup at SS, run record ECO 1
   * - 22
     - Equivalence of the resynthesized netlist with the RTL does not cover
       the routed ECO netlist. A wiring error that drops ``gap_open`` from
       ``load`` would pass, and the release's bench, which leaves the gap at
       0, would not see it.
     - high
     - The ECO's configuration takes the patched copy as its design, so its
       rtl check proves the routed ECO netlist against the patched RTL and
       equiv compares it with the resynthesized netlist. The cone comparison
       also simulates the edited netlist at every endpoint.
     - Sign-off equiv and rtl of ``btbp-eco1``
   * - 23
     - No test patch is named, so the new logic would run only at a gap of
       0 and its mutants would survive.
     - medium
     - The testbench and model patches test the register and the spacing
       (see the interface), and the release's bench runs unchanged beside
       them.
     - ``test=registers``, ``test=footprint``, ``test=core_reset``,
       sign-off mutants of ``btbp-eco1``, ``make -f eco/eco_checks.mk
       locked-bench``
   * - 24
     - A new flop placed among ``cfg_clk`` flops and inserted into the chain
       there adds two crossings between the clocks without a lockup latch.
     - medium
     - A new flop goes before a flop whose predecessor is also on a leaf of
       the ungated ``clk`` tree, so no chain gains a crossing.
     - ``make -f eco/eco_checks.mk scan-shift lockup-report``
   * - 25
     - The plan writes no chain order, so a shift check that reads the
       release's record expects 628 flops where a chain now holds 629.
     - medium
     - The stage writes the chain report again from the edited chains.
     - ``make -f eco/eco_checks.mk scan-shift``, the views' scan check
   * - 26
     - The edge at which a write to ``L2_GAP`` takes effect cannot be seen,
       because the register port's latency is not fixed, and the text gives
       no bound for a request offered before the write.
     - medium
     - The interface states the window (from ``reg_req`` to ``reg_ack``),
       that a request keeps the gap in force when it was offered, and the
       case in Where requests meet.
     - ``test=footprint``, ``test=registers``
   * - 27
     - The filled database leaves no free site for new cells, and removing
       the fill could count as removed cells.
     - low
     - The stage takes the fill out first and fills again at the end. The
       frozen check held the placement with only the removed cone cells
       listed.
     - Sign-off frozen and placement of ``btbp-eco1``
   * - 28
     - Hold is repaired before the changed nets are routed.
     - low
     - The stage routes, extracts and repairs setup, routes again, extracts
       and then repairs hold.
     - Sign-off hold at FF
   * - 29
     - The nearest leaf of ``clk`` may lie behind a clock gate, which would
       make the count advance only while the gate is open.
     - low
     - Only leaves of the ungated ``clk`` tree are taken.
     - Sign-off clocks, ``test=footprint`` on the routed netlist (gatesim)

Macro clock gates of release 1.3
================================

The reader had the requirements and the change with its plan: a clock gate
for each macro, the bank input registers moved into the collars with the
MBIST mux ahead of them, hold registers on the footprint-table pins, and the
macro lead asked of the tree at the gate. The reader worked a read and a
write of one macro in consecutive cycles, a lookup in the first cycle after
a core reset, MBIST entry and exit, scan shift and capture with the new
gates, the enable paths against a leading gate clock, and a bank draining
through the wait limit. Those cases passed but for the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - The plan kept the collar's command registers and put the MBIST mux
       ahead of the bank input registers, so read as written a command
       would reach a buffer way one edge late: the write of a March step
       lands one edge after today's, the compare checks the write edge's
       output and every buffer way fails.
     - high
     - The mux takes the controller's output register directly, the same
       cycle's fields as the command registers' inputs, so every access
       keeps its edge; the compare registers load at the same edge as
       before.
     - ``test=mbist``, ``test=mbist_fault``, ``make macro-clock-rtl``
       over the March
   * - 31
     - The enable paths lose time: a lookup from the port now ends at a
       clock gate's enable, whose clock arrives ahead of the registers by
       the gate's delay, with a mux more, and the macro gate's clock leads
       by the macro lead.
     - medium
     - The clock report gives the worst enable path of the macro gates at
       SS and FF, and the sign-off times every gate's enable in each mode.
     - ``make clock-report``, sign-off slack in func and mbist
   * - 32
     - The moved and added registers do not fit the outline at the planned
       utilization: one register set a way instead of one a bank, and hold
       registers on the footprint table.
     - medium
     - The registers hold the complement, which saves the inverter after
       each flop. The remaining growth is the cost of holding each macro's
       inputs at the frozen outline, and the utilization item is open in
       the pending list with its figure.
     - ``make check-utilization``
   * - 33
     - The plan had no step for ``L2_GAP``, which release 1.3 must carry.
     - medium
     - ``L2_GAP`` is part of the RTL, and the locked testbench tests it.
     - ``test=footprint``, ``test=registers``
   * - 34
     - The plan had no step for other registers that load rarely and are
       clocked in every cycle.
     - medium
     - The power split of the routed block lists the registers' share, and
       the record names what was gated.
     - ``runs/macro_power.rst``
   * - 35
     - The clock check covered only the workload run, not the March or a
       core reset in mid-traffic.
     - low
     - The check runs over the workload, the March and the core reset
       runs.
     - ``make macro-clock-rtl``, ``make macro-clock-netlist``
   * - 36
     - The collar adds toggles in scan, where the open gates shift the
       collar registers and clock the macros.
     - low
     - The specification states that the held inputs apply outside scan,
       and that the arrays are undefined after scan until the clear.
     - Specification, section Macro clocks and inputs
   * - 37
     - A footprint-table read would drive, and the hold registers would
       take, the write data of the slot in flight.
     - low
     - The write data pins show the slot's data only in a write, and the
       write data hold register loads only at a write.
     - ``make macro-clock-rtl``

Shared macro inputs of release 1.4
==================================

The reader had the requirements and the change with its plan: the bank
input registers shared by the two ways of a bank again, behind their clock
gates with MBIST ahead of them, each way with its own enable register and
clock gate, and the footprint-table ways without hold registers. The reader
worked a write to one way followed by a lookup of both ways, writes to the
two ways of a bank in consecutive cycles, a lookup meeting an install on one
bank, MBIST entry and exit and the clear after a core reset, scan shift and
capture, a core reset in mid-traffic with an access in the first cycle after
it, the footprint pins following the request slots, the timing of the shared
registers that drive two macros, and the area and power budget. The reader
also ran release 1.3's bank and footprint table in lockstep with the changed
ones over four random seeds of 120,000 cycles, comparing every enable, the
pins at every macro clock edge, the outputs and every memory word, and found
no difference. Those cases passed but for the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - The specification still said that a macro's inputs hold their values
       in every cycle without an access. After a write to way 1, way 0's
       address, write enable and write data show that write in the next
       cycle while its enable is low (10,361 cycles of the workload run, one
       for each bank write).
     - low
     - The section Macro clocks and inputs lists the pins that move without
       an access and in which cycles, with the measured cost, and the macro
       clock check's input rule allows exactly these moves.
     - ``make macro-clock-rtl``, ``make macro-clock-netlist``
   * - 39
     - The power figure of 0.11 mW for the macro input pins counts only the
       enable and write enable, because the timer charges nothing on bus
       pins. Counting every pin at the Liberty's 0.013 pJ a toggle, the
       workload run gives 0.54 mW on release 1.3 and 0.92 mW on release 1.4.
     - low
     - None needed: the difference is well within the 2 mW allowed over
       release 1.3. The power record gives both figures.
     - area recovery record, section Power
   * - 40
     - The footprint table's first access after a memory test was lost. Each
       collar holds the MBIST command one cycle after ``arrays_busy`` falls,
       and the table issued a request held in a slot from before the test in
       that cycle, while the pins still showed the test's last write. A held
       write-back was then dropped without a trace, while one held behind it
       was stored, and a later entry into the dropped region missed and
       replayed nothing. A held read took the word that the last write read
       out, which gave the right miss only because that word's valid bit is
       0. No tracker could hang, because every read that is issued gives a
       result in the next cycle. This dated from release 1.2.
     - low
     - The table issues nothing in the cycle after ``arrays_busy`` falls (one
       flop), so held requests reach the macros after the collars have given
       the pins back. Held write-backs are stored and held reads see the
       cleared table. The interface, section MBIST pins, gives the outcome
       of each kind of held request.
     - the footprint MBIST case, run by ``make cases``: three memory tests
       with reads and write-backs held in both slots, each region read back
       through its replayed L2 requests and the counters. On release 1.4's
       RTL it misses the four lines of the region written back from slot 0
       and reads 4 table hits where 5 are due.

1.25 GHz speed grade plan
=========================

The reader had the requirements, the plan of the 1.25 GHz grade, its limits
and release 1.4, and hunted faults against the budgets, at limits and at
mode changes, by reading only. The port budgets and their inside figures
were confirmed. The path figures were the project's recorded ones. Two
findings on release 1.4 from its own review are listed after them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan counted 120 ps of L3 margin at 800 ps from a budget that
       starts at the macro clock. The real paths start at registers on the
       mean clock: the spine's ``compare_tag`` fed the comparators of all
       eight banks and the hit returned through the bank mux, so L3 could
       fail at 800 ps with no stage to spare.
     - high
     - L3 was timed on release 1.4's layout at 800 ps (+18.7 ps, 71 ps of
       it the tag's fan-out across the spine) and re-budgeted from that
       path. Each bank now registers its own compare tag at the L1 to L2
       edge beside its comparators.
     - the path classes of release 1.4 at 800 ps and the L3 paths of the
       release 2.0 sign-off in both grades (``runs/speed_grade.rst``)
   * - S2
     - The bound of the crossings from ``cfg_clk`` into ``clk`` (1,600 ps)
       was derived as two core periods less setup, uncertainty and derate.
       At 800 ps it equals two whole periods, so a held address could pass
       its bound and still be captured a period late.
     - medium
     - The constraints compute the bound from the grade's period,
       (2 *T* - 97 ps) / 1.05: 1,600 ps at 888.9 ps and 1,430 ps at
       800 ps. The specification gives the derivation.
     - crossings and slack of the sign-off of both grades
   * - S3
     - The collar compare (``expected`` to 128 XORs and a 128-bit OR into
       the sticky fail) was left out of the plan's path classes. It read
       -28.7 ps at 800 ps on release 1.4's layout, in mbist and func alike.
     - medium
     - Each collar registers a mismatch flag per 32-bit slice and sets the
       fail from the flags a cycle later.
     - mbist-mode slack of the sign-off at 800 ps, and the March within
       20,000 cycles on the locked testbench
   * - S4
     - The plan put the macro input paths at about 10 ps after the lead at
       800 ps and offered a shallower tree as a lever. A lead cut by 30 ps
       at FF breaks the macro's 50 ps hold over the earliest register, and
       a shallower tree returns only the derate on what it removes.
     - low
     - The lead stays as it is. The macro input paths were timed: those of
       the buffer banks keep more than 150 ps at 800 ps and those of the
       footprint table, whose address comes from the request slots, 32.1 ps
       on release 1.4's layout. The threshold stage and the RTL are the
       levers.
     - the clock report's lead range and the hold cell count of release
       2.0, and the macro input paths in ``runs/speed_grade.rst``
   * - 1.4/5
     - Hold at sign-off was +0.6 ps on release 1.4 (region table slot to a
       tracker's scan input, FF) where the flow read +4.9 ps.
     - medium
     - The router's extraction read the clock tree faster. The flow now
       extracts and times the finished block as the sign-off does, and its
       worst 20 paths of every mode agree with the sign-off's within 1 ps.
     - ``make compare-timing``, run by ``make signoff``;
       ``runs/flow_timing.rst``
   * - 1.4/6
     - The footprint table lost its first access after a memory test when a
       request was held from before it.
     - low
     - Fixed in the RTL; see case 40.
     - the footprint MBIST case of ``make cases``

Speed grade of release 2.0
==========================

The reader had the requirements, the Comrie-BTBP specification and
interface, and the RTL change that adds the 1.25 GHz grade: a compare
register in each bank loaded at the read edge, a registered wait-limit flag
per write-buffer entry, registered slice mismatch flags in the collars,
event counts held for a cycle before the counter adds, the compactor's tree
of halves with the targets finished after F3, registered ``wait_for`` and
``ready`` flags in the install queue, and the footprint table held for one
cycle after ``arrays_busy`` falls. The reader worked a lookup meeting an
install of the same entry at every offset, lookups in consecutive cycles
included, MBIST entry and exit with and without a faulty macro, the clear
of the collar fail, core and configuration resets in mid-traffic with
accesses in the first cycles after them, the counters across clears and
resets, ``INSTALL_WAIT`` written while entries wait, scan capture by
inspection of the clock gates and the reset of each new register, and the
register and area count against the frozen outline.

Every run of the locked bench passed on the changed RTL (the twelve of the
sign-off, ``test=workload +period_ns=0.8``, ``test=random +seed=7`` and
``test=core_reset +seed=3``), as did the directed cases, the four-state
run, the macro clock check on the RTL and the bank bypass check. The
footprint MBIST case failed on release 1.4's RTL as stated in case 40. The
reader also ran release 1.4's RTL in lockstep with the changed RTL at
800 ps, about 1,000,000 cycles over nine seeds (one with 8 slots and one
from a random start state), with random fills, lookups, bank loops,
fetched lines, register traffic, at least 15 core resets, 24 configuration
resets and 36 memory tests, 16 of them with a stuck bit. Every port was
compared in every cycle. Each counter matched release 1.4's value one
cycle earlier, plus after a clear the events of the cycle before the
write, and the faulty collar set its fail exactly one edge after release
1.4's. Apart from the cycles of the first reset of the random start, the
copies differed only where ``INSTALL_WAIT`` was written, and not at all
when release 1.4's banks were given the limit one cycle late. In 168
lookups, a lookup saw an install exactly when its write reached the macro
at edge *n* + 1 or earlier. The lockstep failed on a copy whose banks
loaded the lookup tag one edge late.

Synthesis of both trees with the flow's script at 800 ps gave 10,118
registers against 9,933, which is the 185 flops that the change adds (98
compare tag bits, 16 wait-limit flags, 52 collar flops, 18 held counts, 72
queue flags and one hold flop, less 72 compactor bits), and cells of
4,953 um\ :sup:`2` against 5,371 um\ :sup:`2`. On the frozen core one
point of utilization is 597 um\ :sup:`2`, so the measured 53.85% leaves
about 690 um\ :sup:`2` to 55%. Layout timing, scan shift on a netlist and
equivalence were not run. Those cases passed but for the findings below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 41
     - The interface, section Counters, still says that an event is added
       one core cycle after it happens. With the held counts it is added
       one cycle later than in release 1.4: an event of cycle *c* is in its
       counter from cycle *c* + 2. After a write that clears a counter in
       cycle *k*, the counter also keeps the events of cycle *k* - 1, which
       the row of Where requests meet for an event in the cycle of a
       clearing write does not allow.
     - low
     - The interface gives two cycles and lets the row cover the cycle
       before the write as well. No register access can see either cycle,
       so the RTL stays.
     - ``test=registers``, ``test=bank_loop`` (counters read after quiet
       cycles)
   * - 42
     - The interface, section Register map, says that a write takes effect
       in the core cycle after the access. The banks judge the entries by
       the old ``INSTALL_WAIT`` for one more cycle. With the limit written
       from 0 to 2 while bank 6 held an entry of age 2, release 1.4 dropped
       the entry in the first cycle with the new value and the changed RTL
       in the next.
     - low
     - The interface states that the banks apply ``INSTALL_WAIT`` one core
       cycle later than other registers take effect, which no access can
       see, as the specification does.
     - the install wait case, run by ``make cases``: ``INSTALL_WAIT``
       written while a bank loop holds entries
   * - 43
     - The specification's Clocks table gives ``clk`` at 888.9 ps only,
       and the Ports table gives the inner budgets of that grade. At
       800 ps, with the 1.25 GHz budgets and 27 ps of uncertainty, the fill
       inputs have 800 - 441 - 27 = 332 ps, not 372 ps, ``fill_ready`` and
       the L2 port 413 ps, the lookup port 494 ps and the MBIST status
       373 ps. The text names 372 ps for ``fill_valid`` into its 1,126 load
       enables, 40 ps more than the fast grade leaves.
     - low
     - Both tables give each grade, and the text gives 332 ps for
       ``fill_valid``.
     - Sign-off setup of the 1.25 GHz configuration in each mode
