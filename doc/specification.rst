=========================
Comrie-BTBP specification
=========================

The design
==========

Comrie-BTBP is the instruction-footprint prefetcher of the server CPU front
end. Each of the 128 cores has one instance. The block predecodes every line
that the I-cache fills, keeps the first two branches of each 32-byte fetch
block in a banked prefetch buffer, answers one lookup from the fetch unit in
each cycle, and replays the line footprints of 2 KB code regions to L2 as
prefetches.

Each prefetch buffer entry carries the I-cache way that held its line, as a
way hint for the fetch unit. The idea follows the way pointers kept in BTB
entries in *Design and Evaluation of a History-Based Tag-Comparison Cache*,
section 2.2. Here the way is only a hint, because the I-cache still checks
its tag, so a stale hint costs energy and nothing is invalidated.

The block is one flat level, ``btbp``, in ASAP7 with 20 fakeram macros. It
closes at 1.25 GHz and at 1.125 GHz, two speed grades of one layout, at the
SS corner (0.63 V, 100 C), with hold also closed at FF. It must scan one line and install two entries per cycle. With a
lookup in each cycle the workload run must show at least 0.9 lines a cycle
(``FIGURE lines_per_kcycle`` of at least 900).

What is seen at the ports and registers, with the rules that verification
needs, is given in the Comrie-BTBP interface. This document describes how
the block is built.

Data flow
=========

The block has three paths that meet only in the arrays and the counters:

* The install path takes a fill line, classifies its 16 slots, forms up to
  two entries and writes them into the prefetch buffer.
* The lookup path reads one bank in each cycle and answers four cycles after
  the request.
* The footprint path records which lines of each region are fetched, stores
  the footprints in the footprint table and replays them to L2.

A register port on ``cfg_clk`` holds the enables, thresholds, status and
counters. The MBIST controller tests all macros and clears them after each
core reset.

.. list-table:: Units and cell estimates
   :header-rows: 1
   :widths: 18 24 44 14

   * - Unit
     - Group module
     - Function
     - Cells
   * - fill buffer
     - ``btbp_install_path``
     - two-line input buffer, so that ``fill_ready`` comes from a flop and a
       line can be taken in each cycle
     - 2,000
   * - predecoder
     - ``btbp_install_path``
     - classifies ``SLOTS`` slots and sign-extends their offsets (F1)
     - 12,000
   * - compactor
     - ``btbp_install_path``
     - keeps the first two branches of each fetch block and counts the rest
       (F2), and forms their targets (F3)
     - 3,000
   * - install queue
     - ``btbp_install_path``
     - eight entries in flops, two in and up to two out per cycle
     - 4,000
   * - bank (eight)
     - ``btbp_buffer``
     - bank input registers, collars, two-entry write buffer, tag-checked
       install sequencer, wait limit, lookup way compare
     - 8 x 1,500
   * - lookup
     - ``btbp_buffer``
     - input registers, address distribution, eight-to-one response mux and
       response registers
     - 3,000
   * - trackers
     - ``btbp_footprint``
     - four region trackers, region entry, victim choice, request buffer
     - 2,500
   * - footprint table
     - ``btbp_footprint``
     - four 256x64 macros, tag compare, write-back, way choice
     - 2,000
   * - replay and L2 queue
     - ``btbp_footprint``
     - replay queue, scanner, filter and 16-entry L2 queue
     - 3,500
   * - registers
     - ``btbp_register_block``
     - four-phase port, crossing, configuration, status and counters
     - 4,000
   * - MBIST
     - ``btbp_mbist``
     - controller for the test and the clear, a collar on each macro
     - 3,000
   * - scan, clock gates, repair
     - inserted by the flow
     -
     - 4,000

The estimates add up to about 55,000 cells with 16 slots and about 49,000
with 8, against a planned size of about 50,000 cells. The parameter
``SLOTS`` takes only 16 or 8, so that each pass covers whole fetch blocks.
The first synthesis counted the real figure, and ``SLOTS`` was set to
whichever of the two came nearer 50,000. With 8 slots a line takes two
passes and the throughput target becomes 0.45 lines a cycle.

The design synthesizes to 38,663 cells at 16 slots (the run record RTL
freeze), and that measured count is its size. ``SLOTS`` is 16, which came
nearer 50,000 in the first synthesis (the run record First synthesis and the
slot count). The 50,000 cells stay the planned size in the block's limits,
which synthesis may reach 1.5 times.

Install path
------------

The install path runs one line a cycle through these stages:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Stage
     - Work
   * - F0
     - Fill buffer, two lines. ``fill_ready`` is registered from the free
       space, the reset and the busy state of the arrays.
   * - F1
     - Classify each slot by its encoding and sign-extend its word offset
       to 26 bits.
   * - F2
     - Find the first two branches of each fetch block and count the rest.
       Add the low 13 bits of each slot's address to its offset.
   * - F3
     - Add the upper 13 bits for the two kept records of each fetch block,
       take the top 20 target bits from the line address or its neighbour,
       and write the entries into the install queue.
   * - install queue
     - Eight entries in flops. Up to two entries enter and up to two leave
       per cycle.
   * - write buffer
     - Two entries in each bank.
   * - bank
     - Tag-checked install: read the set, then write one way.

The stages end in these registers:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Register
     - Bits
     - Contents
   * - predecoder stage
     - ``SLOTS`` x 29, and the pass
     - kind and 26-bit word offset of every slot
   * - compactor stage
     - 4 x 34, and the pass
     - for each kept record: kind, slot, a direct flag, the upper 13 offset
       bits, the low 13 target bits and their carry
   * - install queue entry
     - 8 x 152
     - the install entry without the two zero bits under each target

F2 finds the two branches in a tree of halves. Each pair, then each half of
the fetch block, passes on its first and second branch, so every record
goes through three levels of 2:1 muxes. Only the kept records reach F3,
which forms their full targets (four adders for 16 slots). The top 20 target
bits are shared by all slots of a line, because a 26-bit offset can change
them by one at most. F3 selects the line's upper address bits, or those
bits plus or minus one, from the carry and the sign of the offset. The
target of an indirect branch and of a missing record is zero. Entries reach
the queue in the same cycle as they did when F2 formed all 16 targets, so
no port sees a different latency.

Each stage stalls in place when the next one is full, so the queue's eight
entries absorb bank conflicts and are not spent as skid. Ready signals come
from registered state wherever possible.

The queue keeps a credit count for each bank, equal to the free entries of
that bank's write buffer (2 after reset). It sends an entry only to a bank
with a credit, and gets the credit back when the bank releases the entry.
In each cycle it sends the oldest entry whose bank has a credit, and then
the oldest other entry for a different bank with a credit. A bank without
credit therefore never stops the queue, and entries for one bank still
leave in the order in which they arrived. Both send ports are registered.

The choice of the two entries starts from flops. The queue holds, beside
the age order of the entries, these registers:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Register
     - Bits
     - Set while
   * - ``wait_for``
     - 8 x 8
     - entry j is valid, older than entry i and bound for the same bank
   * - ``ready``
     - 8
     - entry i is valid, waits for no entry and its bank has a credit
   * - ``credit``
     - 8 x 2
     - the bank's write buffer has that many free entries

Both ``wait_for`` and ``ready`` are written one cycle ahead, from the
entries that leave, the credits that are spent or returned and the entries
that arrive. An arriving entry waits for every entry of its bank that stays
in the queue. When two entries arrive in one cycle, the first is the older,
and the second also waits for the first if both go to one bank. The ready
entries are the candidates for the pick, and the issue clock gates are
enabled by one or two ready entries.

An install costs two bank cycles, a read of the set and a write of one way.
The bank starts them only in cycles that no lookup claims. A bank knows one
cycle ahead, from the lookup input registers, that a lookup will claim the
next cycle. To keep the cost at two cycles, the reads of both write-buffer
entries may run back to back before the first write (read A, read B,
write A, write B).

This creates a hazard. B's read can happen before A's write reaches the
macro, so B would compare against stale contents. When A is older, has
chosen its way and has the same set, B's compare replaces the stored valid
bit and tag of that way with A's. This must hold for any interleaving of
lookups. As a result two installs of one block end in one way.

An entry that waits in the write buffer for ``INSTALL_WAIT`` cycles (8 after
reset) without its write having started is dropped. It releases its credit
and is counted. If the other entry's compare had used the way that the
dropped entry had chosen, the other entry reads its set again. The limit
exists for a loop that looks up one bank in each cycle. That bank then has
no free cycle at all, and without the limit its full write buffer would
stop the queue and the fill port.

Each entry keeps an age, set to 0 when the entry arrives and counting up to
255, where it stays. The bank decides one cycle ahead whether an entry has
reached the limit. In each cycle it compares the age that the entry will
have in the next cycle with ``INSTALL_WAIT`` and registers the result, so
the schedule of the write buffer sees a flop and not a compare. An entry has
expired when it is valid and that flop is set. This gives exactly the drops
of a compare of the current age in the same cycle:

* an arriving entry has age 0 in the next cycle, which no limit above 0
  reaches,
* an entry at the saturated age of 255 has reached every limit,
* ``INSTALL_WAIT`` = 0 never drops an entry.

A write of ``INSTALL_WAIT`` takes effect one cycle after the core register
has loaded it. In the cycle after the write the bank still judges the
entries by the old limit. The register port has no fixed latency, so
software cannot tell the extra cycle apart.

Lookup
------

The lookup has a fixed latency of four cycles and always wins its bank:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - L0
     - Input registers at the west edge capture ``lkp_valid`` and
       ``lkp_addr``. The bank that the address selects learns that it is
       claimed for the next cycle.
   * - L1
     - Bank, set and tag cross the spine. The bank input registers load the
       set, and the tag waits at each bank's compare register.
   * - L2
     - Both ways of one bank are read. At the same edge the selected bank
       loads the tag into its compare register.
   * - L3
     - Macro read data, two-way tag compare, way select (way 0 wins),
       eight-to-one bank mux, into the response registers.

Each bank has its own 14-bit compare register beside its comparators. It is
clocked through its own clock gate, only at the edge before a compare: the
read edge of a lookup that selects the bank (``l1_select``, the claim one
cycle later with the arrays free) and the read edge of the bank's install
read. A lookup and an install read never use a bank in the same cycle, so
the register holds either the lookup's tag or the tag of the entry being
installed. The tag therefore crosses the spine in the L1 cycle, which has
slack, and the L3 cycle starts at registers inside the bank.

L3 is the critical cycle of the block. Its budget is given under Timing
budgets below, and the floorplan is arranged around it.

Footprint
---------

Fetched lines are captured at the west edge and carried east in one
register stage to the trackers. Each of the four trackers holds a region
(37 bits), the footprint of the current visit (32 bits), an age, the table
way of its region (2 bits), a flag that its table read has returned, and a
flag that its read is still pending. A line outside all trackers is a
region entry. In that same cycle the victim tracker is taken over for the
new region, and a table request with the victim's write-back and the new
region's read goes into a two-entry request buffer. Allocating the tracker
at once makes later lines of the region match it while the read waits.
Fewer than four reads can be pending at once, so a victim always exists.

The table serves one access a cycle, in request order, with the write-back
before the read. A read compares the tag with all four ways. A hit passes
the stored footprint to a four-entry replay queue. The scanner takes one
footprint at a time and emits its lines in ascending order, one a cycle,
through the filter of the last 16 accepted lines into the 16-entry L2
queue. The head of the L2 queue is a register that drives ``l2_req_valid``
and ``l2_req_addr``, and ``l2_req_ready`` reaches only the head logic. The
scanner waits for L2, and the table and trackers do not wait for the
scanner.

L2 request spacing
------------------

The register ``L2_GAP`` (0x014, field ``gap`` [3:0]) holds the transfers at
the L2 request port at least ``gap`` + 1 cycles apart, so that software can
space out each core's prefetches while the shared L2 is loaded. The rules
seen at the port are given in the Comrie-BTBP interface, sections L2
request port and Register map.

The L2 queue keeps a 4-bit count of the cycles since ``l2_req_valid`` was
last high, set to 15 by the core reset and saturating there. When the
output register is empty this count is the distance from the last
transfer, up to 15. The head loads a line only when ``gap_open`` is high:

* with ``l2_req_valid`` high, ``gap`` must be 0, because a transfer in the
  same cycle would start a gap,
* with ``l2_req_valid`` low, the count must be at least ``gap``.

``gap_open`` is decoded from flops alone and joins ``load`` beside
``waiting != 0``. No flop of the spacing is in the fan-out of
``l2_req_ready``, and its path ends at the same flops as without spacing
(``waiting``, ``read_pointer``, ``l2_req_valid`` and the clock-gate enables
of ``l2_req_addr``). The worst setup path at SS ran from ``l2_req_ready``
into ``u_l2_queue.waiting[4]`` in release 1.0 and again in release 1.2, so
no counter compare may stand behind that input. The count starts from
``l2_req_valid`` rather than from the transfer for the same reason. With
``gap`` = 0 the queue behaves as it did before the register existed.

Register port
-------------

The front end on ``cfg_clk`` captures a request into a level flop. The level
crosses into ``clk`` through a two-flop synchronizer. The core performs the
access once, loads the read data into a held register and raises its done
level, which crosses back through a second synchronizer. ``reg_ack``
follows the synchronized done level. Address, write data and read data stay
stable while the handshake is open, so they cross without synchronizers as
a qualified crossing.

The core's done level and read-data register are not cleared by a core
reset while the synchronized request is high. Together with the rule that
the core starts no access while in reset, this makes a transfer that is
open across a core reset complete once.

The configuration registers are flops of the core domain, cleared by the
core reset. ``L2_GAP`` takes four of them for ``gap``, reset to 0, and the
read path has a case for its word (0x005, byte address 0x014).

The event counts of each cycle are registered once in the register block
before they are added to the counters. The sums of the bank events (writes
and drops of eight banks, up to 8 in a cycle) are formed in one cycle, and
the 32-bit additions run in the next. Each counter is clocked only in a
cycle in which its registered count is not zero, in a clear and in a reset.
The count registers themselves are clocked only while an event is present
or held.

Each counter therefore adds the events of a cycle one cycle later. A write
to a counter sets it to the registered count of that cycle, that is to the
events of the cycle before the write, and the events of the write's own
cycle are added in the next. No event is lost or counted twice across a
write. A core reset clears the counters and the registered counts, so the
events of the last reset cycle are not counted.

MBIST and clear
---------------

The MBIST controller runs on ``clk`` and drives one command to all 20
collars from its output register. A collar gives the macro pins to the
controller while the command is active and holds a sticky fail flag. Each
access keeps the cycle it had in release 1.2, whether it comes from the
controller or the logic. The controller runs the March test on all macros
in parallel, because all of them are 256 words deep.

A collar compares the read data in the cycle after the macro's read edge, in
slices of 32 bits (four in a buffer way, two in a footprint-table way). The
expected word repeats every two bits, so the collar registers only the
pattern bits of even and odd positions, and each slice reduces its even and
odd data bits before it compares them with these two bits. The mismatch of
each slice is registered at the end of the compare cycle, and the sticky
fail is set from the slice flags one cycle later. A read therefore sets the
fail at the second edge after its read edge. The slice flags and the fail are
on the collar's gated test clock, which also runs while a flag is set.

The fail is cleared in the cycles of the first March element, which only
writes. A clear also drops the slice flags, so no read before or during a
clear can set the fail after it. The controller samples the fails in its
done phase, after the final clear of 256 cycles, which leaves far more than
the five cycles that the last read of the March needs through the collar.
``mbist_done`` and ``mbist_fail`` keep their cycles at the pins.

After each core reset the controller writes zero to all words of the 20
macros (256 cycles), then sets ``clear_done``. The arrays are busy until
then, and again from the rise of ``mbist_en`` until ``mbist_done``.

Sizes and formats
=================

.. list-table:: Arrays
   :header-rows: 1
   :widths: 22 22 28 28

   * - Array
     - Organization
     - Macros
     - Reach
   * - prefetch buffer
     - 8 banks x 2 ways x 256 sets = 4,096 entries
     - 16 x ``fakeram_256x128``
     - 4,096 fetch blocks of 32 B, 128 KB of code
   * - footprint table
     - 4 ways x 256 sets = 1,024 regions
     - 4 x ``fakeram_256x64``
     - 1,024 regions of 2 KB, 2 MB of code

Each entry fills its macro word:

.. list-table:: Word formats (most significant field first)
   :header-rows: 1
   :widths: 22 10 68

   * - Word
     - Bits
     - Fields
   * - prefetch buffer
     - 128
     - valid 1, tag 14, way hint 3, more 2, ``br0`` 54, ``br1`` 54
   * - branch record
     - 54
     - kind 3, offset 3, target 48
   * - footprint table
     - 64
     - valid 1, tag 29, footprint 32, spare 2 (zero)
   * - install entry
     - 156
     - fetch block 43, way hint 3, more 2, ``br0`` 54, ``br1`` 54

The fetch block address has 43 bits. Three select the bank and eight the
set, and the other 32 fold to the 14-bit partial tag. The region address has
37 bits, of which eight select the set and 29 form the tag. The bank is the
low three bits of the fetch block, so the two fetch blocks of a line always
go to different banks. The indexing and the tag fold are given in the
Comrie-BTBP interface, section Prefetch buffer.

The flops of the main storage are estimated as follows.

.. list-table:: Flop storage
   :header-rows: 1
   :widths: 40 30 30

   * - Storage
     - Size
     - Flops
   * - fill buffer
     - 2 x (512 + 48 + 3)
     - 1,126
   * - install queue
     - 8 x 156
     - 1,248
   * - bank write buffers
     - 8 x 2 x 156
     - 2,496
   * - bank input registers
     - 16 x (1 + 1 + 8 + 128)
     - 2,208
   * - L2 queue and filter
     - 2 x 16 x 42
     - 1,344

With the predecoder stages, trackers, counters and control, the block has
about 10,000 flops.

Throughput
----------

A line forms at most two entries, so the banks must take up to two installs
a cycle. An install needs two bank cycles. With a lookup in each cycle, one
of the eight banks is claimed per cycle and seven bank cycles remain, which
is room for 3.5 installs a cycle. The margin of 1.75 over demand, the two
write-buffer entries per bank and the eight queue entries let the banks
catch up after conflicts.

With lookups on one bank in each cycle, that bank drains only through the
wait limit. Its two write-buffer entries are dropped and refilled about once
per ``INSTALL_WAIT`` + 4 cycles, which is about 0.17 entries a cycle at the
reset value. Sequential code sends each bank one entry every four lines
(0.25 a cycle) when each fetch block holds a branch. For the length of such
a loop the fill rate can then fall to about 0.67 lines a cycle. A limit of 4
or less keeps the full rate, at the cost of more drops.

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 16 14 56

   * - Clock
     - Period
     - Pin edge
     - Drives
   * - ``clk``
     - 888.9 ps or 800 ps
     - west
     - all logic except the register front end, the macros and MBIST
       included
   * - ``cfg_clk``
     - 4.0 ns
     - south
     - the register port front end

The block has two speed grades, 1.125 GHz (``clk`` at 888.9 ps) and
1.25 GHz (800 ps), from one RTL tree and one layout. The layout is built to
the 1.25 GHz constraints and signed off at both. The constraints hold each
grade's period and the scale of its port budgets on ``clk`` in one table,
and the grade is chosen by the variable ``BTBP_GRADE`` (``1g125`` or
``1g25``). At 1.25 GHz every port budget on ``clk`` is 0.9 of its 1.125 GHz
value, because the fetch unit and L2 run on the same clock. The
uncertainties, ``cfg_clk``, the register port and scan shift are the same
in both grades.

The two clocks are asynchronous. In scan shift both clock pins run at
5.0 ns in phase, and a lockup latch joins the two domains wherever a chain
passes from ``cfg_clk`` flops to ``clk`` flops. Register groups that load rarely are clocked through the
clock gate wrapper, which holds an ``ICGx1_ASAP7_75t_R`` cell with its test
enable driven by ``scan_en`` or ``test_mode``.

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Method
   * - register request level
     - ``cfg_clk`` to ``clk``
     - two-flop synchronizer
   * - register done level
     - ``clk`` to ``cfg_clk``
     - two-flop synchronizer
   * - address, write data, read data
     - both
     - held stable while the handshake is open (qualified)
   * - ``mbist_en``
     - pin to ``clk``
     - two-flop synchronizer
   * - ``rst_n``, ``cfg_rst_n``
     - pin to its domain
     - reset synchronizer

The register handshake's address, write flag and write data are first used
at least two ``clk`` periods after the synchronized request that qualifies
them is first sampled. Their paths into ``clk`` are therefore bounded so
that the path with its 5% late derate, the receiving flop's setup time (at
most 30 ps at SS), the 27 ps setup uncertainty and up to 40 ps between the
clocks of the synchronizer and of the data registers fit within two periods
*T*. The bound is (2 *T* - 97 ps) / 1.05, rounded down to 10 ps: 1,600 ps
at 888.9 ps and 1,430 ps at 800 ps. The read data and done level crossing
back into ``cfg_clk`` are bounded at 6,000 ps, two configuration periods
less the 2,000 ps that ``reg_rdata`` has outside.

All flops use synchronous resets, because the ASAP7 scan flops have no
asynchronous reset. There is no asynchronous clear anywhere in the block.
Each domain's reset pin passes through a reset synchronizer with three
stages, which gives two active-high resets:

.. list-table:: Resets of one domain
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Source
     - Clears
   * - ``port_rst``
     - second or third stage
     - the port handshake flops (``fill_ready``, ``lkp_rsp_valid``,
       ``l2_req_valid``, ``reg_ack``), and it stops the input registers
       from taking a request
   * - ``logic_rst``
     - third stage
     - all other logic

On assertion ``port_rst`` rises one edge before ``logic_rst``, so the ports
close one edge before the logic behind them is reset, and the outputs change
only after a clock edge. Both resets fall together on release. With
``test_mode`` = 1 both come straight from the inverted pin. The exact edges
at which each port stops and starts working are given in the Comrie-BTBP
interface, section Resets.

Floorplan
=========

The derivation below was made from the plan's cell estimate. At RTL freeze
the placed cells measured 7,204 um\ :sup:`2` and the taps 262 um\ :sup:`2`,
which give 54.8% on the core of 289.98 x 207.90 um, within one point of the
target, so that core (and the die of 294.30 x 212.22 um) was kept and
frozen. The run record RTL freeze has the figures.

Outline
-------

The core is a rectangle 1.4 times as wide as it is tall, at 54%
utilization. Utilization counts cells, taps and macros over the core area
less the keep-out.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - macro area
     - 16 x 16.72 x 84.0 + 4 x 16.72 x 42.0 = 25,281 um\ :sup:`2`
   * - cell area (estimate, 55,000 cells)
     - about 7,000 um\ :sup:`2`
   * - placed area
     - 32,281 um\ :sup:`2`
   * - core less keep-out at 54%
     - 32,281 / 0.54 = 59,780 um\ :sup:`2`
   * - keep-out
     - 24 x 24 = 576 um\ :sup:`2`
   * - core area
     - 60,356 um\ :sup:`2`
   * - core at 1.4:1
     - 290.7 x 207.6 um, taken as 290 x 208 um
   * - check
     - 32,281 / (60,320 - 576) = 54.0%

Each further 1,000 um\ :sup:`2` of cells adds about 1,850 um\ :sup:`2` of
core, that is about 4.5 um of width and 3.2 um of height. About 10,000 scan
flops of 0.36 um\ :sup:`2` take half of the cell area estimate, so the
measured figure may well come out higher.

Macro rows
----------

Each macro has all its signal pins on M4 along one long edge, at x = 0 in
the macro's view. A ``fakeram_256x128`` has its read data in the lowest 37 um,
its write data above, and the address, enables and clock in the top 6 um.
Each bank is a facing pair of its two way macros with a 10 um channel
between them, so that both pin edges face the channel that holds the bank's
registers and collars.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Row
     - Banks
     - Way 0
     - Way 1
     - Read pins
   * - north, flush with the north edge
     - 0 to 3
     - MY
     - R0
     - at the bottom, toward the spine
   * - south, flush with the south edge
     - 4 to 7
     - R180
     - MX
     - at the top, toward the spine

A bank pair is 16.72 + 10 + 16.72 = 43.4 um wide. Four pairs placed back to
back take 174 um of the 290 um width, on the west side. The two rows take
2 x 84 = 168 um of the 208 um height and leave a spine of 40 um between
them. The spine holds the lookup distribution, the eight-to-one mux and the
response registers. With the response registers in the middle of the
spine, the farthest read pin is about 65 um along and 57 um across, about
120 um of wire, within the 150 um that the L3 budget allows.

A bank channel is 10 x 84 = 840 um\ :sup:`2`. The bank's 1,500 cells, with
about 600 flops, need about 300 um\ :sup:`2`, so the channel is filled to
about 35% and leaves room for the collar compare and timing repair.

The macros sit on the west side because the lookup port is there and the
L3 cycle is the tightest. The keep-out in the southeast corner also takes
room where the L2 and register edges meet.

East region
-----------

The east region is 116 um wide. It holds the fill buffer and predecoder
under the north pins, the compactor and install queue next to the spine, the
footprint table as two facing pairs of ``fakeram_256x64`` macros (each pair
43.4 x 42 um) with the trackers, replay and L2 queue toward the east pins,
and the register block and MBIST controller in the south, west of the
keep-out.

Keep-out
--------

A 24 x 24 um area at the southeast core corner is reserved for the core's
droop and thermal monitor. It is a placement blockage, with no wire or via
below M5, and the supply rails are cut there.

Pins
----

Pins on the north and south edges use the vertical layers M5 and M7 in
turn, and pins on the west and east edges the horizontal layers M4 and M6 in
turn, so that neighbouring pins sit on different layers. The pitch is about
four tracks or more on each edge.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 12 34 10 44

   * - Edge
     - Ports
     - Pins
     - Span
   * - north
     - ``fill_*``
     - 565
     - the 116 um east of the macro row, 0.2 um a pin
   * - west
     - ``lkp_*``, ``fetched_*``, ``clk``
     - 203
     - the 40 um of the spine, 0.2 um a pin
   * - east
     - ``l2_*``
     - 44
     - the 184 um north of the keep-out
   * - south
     - ``reg_*``, ``scan_*``, ``test_mode``, ``mbist_*``, ``cfg_clk``,
       ``rst_n``, ``cfg_rst_n``
     - 119
     - the 92 um between the south macro row and the keep-out

Layers
------

Signals route on M1 to M7. M8 and M9 carry power only.

Spare cells
-----------

From release 2.1 the block carries spare cells, so that a later change of
function can be made in the metal layers alone. They are grouped in
clusters, each of which holds the cells below in two adjacent rows.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 20 35 10

   * - Kind
     - Cell
     - Count
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - 2
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
   * - hold buffer
     - ``HB1xp67_ASAP7_75t_R``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
   * - AND2
     - ``AND2x2_ASAP7_75t_L``
     - 4
   * - OR2
     - ``OR2x2_ASAP7_75t_L``
     - 2
   * - AOI21, OAI21, AOI22, OAI22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 1
   * - flop
     - ``DFFHQNx1_ASAP7_75t_L``
     - 2
   * - tie low
     - ``TIELOx1_ASAP7_75t_L``
     - 1 a row

A cluster thus offers 22 gates and 2 flops. The mix covers two levels of
logic with either polarity, a mux from an AOI22 and an inverter, and a
parity bit. AND2 gates come four to a cluster, because a gate that holds
an existing signal off is the commonest ECO gate (ECO 2 takes 17). The gates
are LVT, like the flops, so that a gate added on a timed path costs as
little delay as the kit allows. The flops have no scan input, so a flop
taken by an ECO is not on a scan chain.

Clusters stand at one third and two thirds of the height of each macro
pair's channel, where the banks' and the footprint table's registers sit,
and at the points of a 30 um grid over the rest of the core. A grid point
counts only where rows run through it and through the row above, which
keeps clusters out of the macros, their halos and the keep-out, and a grid
point within 15 um of a channel cluster is left out. A cluster fills its
two rows to the right of a point a quarter of its width left of its centre,
stepping over taps and fixed cells. The clusters are placed and fixed after
global placement and its repairs, before detailed placement, so that the
logic is legalized around them.

Every input of a spare gate is tied to its row's tie cell, and every output
is left open. The gates and tie cells are marked don't-touch, so that no
repair sizes or removes them. The flops' clock pins join the core clock
``clk`` before the tree is built, so that the tree reaches them and an ECO
that takes a flop changes no clock net. Their data pins are tied low, so
they never toggle, and the cost is their clock pins on the tree (106 sinks
beside 10,118 registers). On the base's sign-off at 1.25 GHz the clock
tree's power reads 6.29 mW against release 2.0's 5.51 mW and the registers'
6.19 mW against 6.02 mW, on the workload run (run 38; run 37, on the first base, read the same). The flops are not don't-touch, because the tree
builder stops at a don't-touch sink.

Cells are named ``spare_CLUSTER_KINDn`` (for example
``spare_bank3a_and2``), tie cells ``spare_CLUSTER_tieR`` and their nets
``spare_CLUSTER_lowR``, where CLUSTER is ``bankNa``, ``bankNb``,
``tableNa``, ``tableNb`` or ``xCyR`` for the grid point in column C and row
R, and R of a tie is the cluster's row, 0 or 1.

The spares must leave, after ECO 2, at least 20 gates and 4 flops free
within 40 um of the centre of the registers of each unit (register block,
lookup response registers, install queue, compactor, each bank's control,
trackers, L2 queue), and take at most 2% of the standard-cell area.
``make spare-plan`` counts them on the ECO layout.

Timing budgets
==============

Setup is checked at SS (0.63 V, 100 C), hold at FF, and power at TT. On-chip
variation is 5% on cells and nets and 10% on the macros. Clock uncertainty
is 27 ps for setup and 8 ps for hold in all modes. The macro timing rests
on a typical-only model, so the macro figures below are estimates.

L3 read cycle
-------------

The L3 cycle starts at the registers on the mean clock. The bank's compare
register feeds both comparators, and the hit then selects the payload
through the bank mux into the response registers in the spine. The budget
below is the worst L3 path of release 2.0's routed layout at SS, with the
sign-off's extraction and 5% derate (``runs/speed_grade.rst``). In
release 1.4 the compare register stood in the spine, and its fan-out to the
eight banks took 71 ps of buffering and wire; the path then had +19.3 ps at
800 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - ps
     - ps at 800 ps
   * - clock of the compare register behind its gate, less the capture
       clock of the response register, with the reconvergence credit
     - 43.0
     - 43.0
   * - compare register clock to output
     - 77.5
     - 120.5
   * - two-way tag compare with the valid bit
     - 221.7
     - 342.2
   * - way select and the hit's fan-out to the payload bits
     - 161.2
     - 503.4
   * - payload select and eight-to-one bank mux
     - 137.0
     - 640.4
   * - setup time and uncertainty (27 ps)
     - 51.6
     - 692.0
   * - margin to 800 ps
     - 108.0
     - 800.0

The margin is 196.9 ps at 888.9 ps.

The read data of a macro reach the comparators 240 ps (218 ps plus 10% for
the typical-only view) after the macro's clock edge, which leads the mean
arrival by the lead given under Macro inputs and hold. On release 2.0's
layout the paths from the macro reads into the response and compare
registers keep 110.7 ps at SS at 800 ps (clock report), about as much as
the register path.

Macro inputs and hold
---------------------

The macros require 50 ps of hold on their inputs at every corner. The clock
tree builds each macro's clock ahead of its bank input registers. On the
extracted layout at FF the macro clock leads the mean arrival of its input
registers by 70 to 110 ps, and the earliest of them by at least 50 ps. The
data then meets hold with the clock-to-output time of the registers alone,
and no delay cells are needed on the 2,504 input bits. The input path
(register and up to 84 um of channel wire) gives up the lead and
the macro's 50 ps setup and still has more than 100 ps of slack at SS at
800 ps (100.8 ps on release 2.0's layout, from the clock report), and the
read path out of the macro gains the same lead. A smaller lead would not
buy time elsewhere: cut by 30 ps at FF it breaks the macro's hold over the
earliest register, and a shallower tree returns only the derate on the
part of the tree that it removes.

The lead is asked of the tree builder as a latency of -160 ps at SS on each
macro clock pin, which the builder turns into skew inside the tree, through
the macro's clock gate, and then removes. The gates therefore hang on
branches of the tree near them, and no upper net of the tree carries a long
wire to a macro. The builder also buffers the gated net, and the flow then
connects the macro pin to its gate's output again, so that the gate alone
drives it. The clock report of the routed block measures the lead at the
macro pin and holds it to the range above. It also reports the worst
enable path of the macro gates, whose clock arrives ahead of the registers
that drive their enables, and counts buffers without a load, which must be
none.

The tree is built twice. The first tree lets the constraints count the input
delays from the mean clock arrival, as the sign-off does, while the tree that
is kept is built. The constraints are read again on the kept tree and after
routing, and their reference register gives the mean arrival at each corner.
The flow repairs setup and hold with the SS and FF corners loaded together.

Ports
-----

The inner budget is the period less the outside delay and the setup
uncertainty. It still has to cover the flop's clock-to-output or setup time
and the derate.

.. list-table::
   :header-rows: 1
   :widths: 26 11 11 11 11 30

   * - Port
     - Outside at 1.125 GHz
     - Inside at 1.125 GHz
     - Outside at 1.25 GHz
     - Inside at 1.25 GHz
     - How it is met
   * - ``fill_*`` inputs
     - 490 ps
     - 372 ps
     - 441 ps
     - 332 ps
     - fill buffer flops within about 60 um of the north pins
   * - ``fill_ready``
     - 400 ps
     - 462 ps
     - 360 ps
     - 413 ps
     - from a flop in the fill buffer
   * - ``lkp_valid``, ``lkp_addr``, ``fetched_*``
     - 310 ps
     - 552 ps
     - 279 ps
     - 494 ps
     - captured in flops next to the west pins
   * - ``lkp_rsp_*``
     - 310 ps
     - 552 ps
     - 279 ps
     - 494 ps
     - from the response registers in the spine, up to about 90 um of wire
   * - ``l2_req_valid``, ``l2_req_addr``
     - 400 ps
     - 462 ps
     - 360 ps
     - 413 ps
     - from the head register of the L2 queue
   * - ``l2_req_ready``
     - 400 ps
     - 462 ps
     - 360 ps
     - 413 ps
     - reaches only the head logic of the L2 queue
   * - ``reg_*``
     - 2.0 ns
     - 1,973 ps
     - 2.0 ns
     - 1,973 ps
     - on ``cfg_clk`` (4.0 ns), captured and driven by flops
   * - ``mbist_done``, ``mbist_fail``
     - 444 ps
     - 418 ps
     - 400 ps
     - 373 ps
     - from flops, half the period outside
   * - scan ports
     - 2.5 ns
     - 2,473 ps
     - 2.5 ns
     - 2,473 ps
     - in shift (5.0 ns), half the period outside

The tightest input is ``fill_valid``, which must reach the load enables of
both fill buffer entries (1,126 flops) within 332 ps at 1.25 GHz.

Each port has a buffer at its pin, with at most 0.4 fF of wire between them,
so that the timing model of the block sees the same load at the pin as the
routed wires do. The buffer and the net between it and the pin are kept out
of timing repair.

Hold on the inputs counts from the mean clock arrival with a smallest
outside delay of 0. A register that captures an input at the mean arrival
therefore misses hold at FF by the 5% early and late derates on the whole
clock latency (about 22 ps at a mean of 227 ps), the 8 ps uncertainty and
its hold time, less the port buffer's delay. A hold cell after the port
buffer makes that up. Hold is repaired once, on the extracted wires of the
routed block, with the kit's hold buffers (12 to 44 ps each at FF), so one
cell serves an input bit and both fill buffer entries behind it. Clocking the input registers ahead of the mean would
need about 25 ps at FF and about 40 ps at SS, against the window of 44.4 ps
on each side of the mean that port registers must stay in at every corner, and it moves the hold
misses to the next stage, whose paths from the fill buffer and the lookup
input registers are short. Hold on the scan chains is repaired in the flow
too.

Threshold voltages
------------------

Flops and the clock tree use LVT cells, the rest RVT. Repair at placement
and routing may take SLVT cells where a path needs them,
and a threshold stage after routing takes more where setup is short. SLVT
cells must stay at or below 35% of all standard cells (fill, decap and tap
cells and the macros are not counted), which ``make check-vt`` checks on the
finished block.

The threshold stage runs on the routed block before hold repair, on the
wires extracted as the sign-off extracts them, with SS, FF and TT loaded.
Each round takes every endpoint whose setup slack at SS is below the margin
and swaps the cells of its worst path to the SLVT cell of the same
footprint, so that the wires stay as routed. The register that launches the
path may be swapped too, because its clock-to-output delay is the largest
single stage of the short paths. The stage never swaps clock tree cells or
any cell that drives a clock, clock gates, latches, hold cells, macros or
cells marked don't-touch. After each round, every FF hold path that has
fallen below the hold stage's need margin and lost more than 0.5 ps is
traced, and the swaps on it are undone, so that hold repair gets no new
work from the stage. Rounds stop when the worst setup slack gains less than
the minimum gain, or after the last round.

.. list-table:: Threshold stage settings
   :header-rows: 1

   * - Setting
     - Value
   * - Setup margin at SS
     - 10 ps
   * - Hold need margin at FF
     - 5 ps
   * - Hold loss that undoes a swap
     - 0.5 ps
   * - Rounds
     - 6 at most
   * - Minimum gain of a round
     - 0.5 ps

The margin covers the load that hold cells add later. The stage comes
before hold repair because SLVT cells are faster on short paths too, so
hold repair then sees the final cells. You can find the swaps, the rounds
and the TT leakage before and after in ``reports/vt.rpt``.

.. list-table:: Threshold stage at 800 ps
   :header-rows: 1

   * - Layout
     - Endpoints below margin
     - Cells swapped
     - Worst setup at SS
     - SLVT share
     - TT leakage
   * - Release 1.4's routed block
     - 289
     - 1,369
     - -41.0 ps to -14.9 ps
     - 6.9% to 10.1%
     - +12.2 uW
   * - Release 1.4's RTL built to the 1.25 GHz grade
     - 0
     - 0
     - +28.3 ps
     - 12.6%
     - no change
   * - Release 2.0
     - 0
     - 0
     - +29.1 ps
     - 7.8%
     - no change

On the blocks built to the 1.25 GHz grade, repair at routing had already
met setup by more than the margin, so the stage made no swaps.

Power
=====

Macro clocks and inputs
-----------------------

The fakeram views charge the macro's clock pin on every edge, whether
``ce_in`` is high or not, so each macro is clocked through its own clock
gate, which opens in exactly the cycles in which the macro is accessed. One
gate serves one macro, because a write enables one way of a bank. The gate
is the clock gate wrapper's cell with its test enable on ``scan_en`` or
``test_mode``, so it is open in scan and capture like every other gate. The
flow places each gate beside its macro's clock pin and sizes it up to
``ICGx4_ASAP7_75t_L`` for the pin's 25 fF.

The macros' other inputs are driven as follows:

.. list-table:: Macro inputs
   :header-rows: 1
   :widths: 22 78

   * - Macro
     - Inputs
   * - buffer way (16)
     - The bank input registers serve both ways of the bank. They take the
       next cycle's write enable, address and write data from the bank, or
       from the MBIST command while that is active. Address and write enable
       load for an access of either way and write data for a write to either
       way, each group behind a clock gate. They hold the complement,
       because the kit's flops have only an inverted output, which then
       drives the pins of both ways. Each way's collar registers its own
       enable in every cycle.
   * - footprint-table way (4)
     - The table drives the inputs from its request slots in the cycle of
       the access. The collar registers the MBIST command and gives the pins
       to MBIST while it is active.

A macro samples its inputs only at a clock edge, so its inputs may move
while its clock is stopped. They move in these cycles without an access of
the macro:

.. list-table:: Input moves without an access
   :header-rows: 1
   :widths: 22 30 48

   * - Macro
     - Pins
     - Cycles
   * - buffer way
     - address, write enable, write data
     - a write to the other way of the bank. Lookups, install reads and
       MBIST access both ways, so every other move of these pins comes with
       an access of the macro.
   * - footprint-table way
     - address, write enable, write data
     - any cycle in which a request slot loads or is freed, the issue choice
       changes, or MBIST starts or ends, and a write to another way

Over the workload window these moves cost about 0.45 mW in the buffer ways
(about 31,000 pin toggles per 1,000 cycles, nearly all write data) and
0.09 mW in the footprint-table ways, at the Liberty's 0.013 pJ a toggle, as
measured by the macro clock check. Keeping each way's pins still would cost
about 1,400 registers.

The gate's enable is the macro's ``ce_in``: the enable register of a buffer
way, and the combined enable of a footprint-table way. In scan shift the
gates are open, so the macros are clocked and written with scan data, and
their contents are undefined until the clear after the next core reset.


The macros draw 54 mW at the planned macro power figures (16 x 3.0 mW and
4 x 1.5 mW). The grid is sized for about 100 mW in all, which leaves about
46 mW for logic and clock. At 0.7 V this is about 143 mA, and the 3% limit
allows 21 mV of static drop on each rail. The limit is checked at TT with
the activity of the workload run. The block is flat, so the whole 3% is its
share.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 25 75

   * - Layer
     - Use
   * - M1, M2
     - rails under the cell rows
   * - M5, M6
     - straps spaced for routing, and the macro grid that reaches the
       macros' M4 supply pins
   * - M8, M9
     - main straps sized for about 100 mW. The M9 straps are the block's
       supply pins, which the core's grid joins along their length.

The rails are cut in the keep-out, and no via lands there below M5.

Scan and MBIST
==============

Scan
----

The flow replaces the flops with scan flops and stitches 16 chains by
location over all flops of both domains. With about 10,000 flops each chain
holds about 625, and the lengths must lie within 5% of each other. A chain
that passes between the domains gets a lockup latch. In shift mode both
clock pins run at 5.0 ns in phase, so one load takes about 3.1 us. Clock
gates are transparent in test through their test enable. ``test_mode`` takes
both resets straight from their pins. The scan ports stand in the RTL with
the outputs tied low, and are listed as inserted.

MBIST
-----

The test runs at speed on ``clk`` (the ``mbist`` mode) and must meet the
core clock with the collars in place. Functional mode meets the same limits
with the collars present.

.. list-table:: MBIST cycle count
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Cycles
   * - March C-, 10 operations x 256 words, solid background
     - 2,560
   * - March C-, checkerboard background
     - 2,560
   * - closing clear, 256 words
     - 256
   * - synchronizer, command and compare stages (estimate)
     - about 10
   * - total
     - about 5,390

The total is about a quarter of the 20,000 cycles allowed. The pattern,
the macro numbering and the result pins are given in the Comrie-BTBP
interface, section MBIST pins.

Release history
===============

The register ``L2_GAP`` came in release 1.2, made by an ECO on the routed
database of release 1.1, and is part of the RTL from release 1.3.

Release 1.3 clocks each macro through its own gate and holds the macro
inputs between accesses (section Macro clocks and inputs), to bring the
power on the workload run to at most 100 mW.

Release 1.4 keeps the gates and lets the macro inputs move between
accesses again: the two ways of a bank share their input registers, and the
footprint-table ways lose their hold registers. This brings the utilization
at placement back within the floorplan target at the frozen outline.

Release 2.0 adds the 1.25 GHz grade at the same outline, pins and function.
It moves work out of the cycles that missed at 800 ps: each bank registers
its own compare tag (section Lookup), each write-buffer entry registers
whether it has reached the wait limit, each collar registers its compare
per slice, the event counts are registered before the counters, and the
install path selects branches before it adds their targets (section
Install path). The footprint table no longer loses a request held across a
memory test. The layout is built to the 1.25 GHz constraints and signed
off at both grades.

ECO 2 (release 2.1)
===================

Release 2.1 adds the register ``LOOKUP_OFF`` (0x020, field ``off`` [0]).
While ``off`` is 1 every lookup response reports a miss, and the block
otherwise works as with ``off`` at 0, the event counters included. Software
can then measure the hit rate of the prefetch buffer from ``EVENT_LOOKUPS``
and ``EVENT_LOOKUP_HITS`` while the fetch unit gets no answers. The rules
seen at the ports, with the first and last response that a write affects,
are given in the Comrie-BTBP interface, sections Lookup port and Register
map.

The change is made as an ECO in metal, from spare cells, on the routed
database of the release 2.1 base, which is release 2.0 with spare cells
(section Spare cells). The RTL, testbench and reference model of release 2.0 stay as they
are. The RTL change is a patch that make applies to a copy of the sources.
The testbench and the reference model are not patched, and the released
testbench runs on the patched RTL unchanged.

Logic
-----

The register block gains one flop for ``off``, cleared by the core reset
and loaded with bit 0 of the write data on a write to word 0x008 (byte
address 0x020), and the read path a case for that word. The flop leaves the
register block as ``lookup_off`` and passes through the top and the prefetch
buffer to the lookup pipeline.

The payload is masked as it is loaded into the response registers in the
spine, at the end of the L3 cycle, and the hit at the output:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Register
     - Reset
     - Loads
   * - ``array_hit`` (was ``lkp_rsp_hit``)
     - none
     - the merged hit of the banks, unmasked
   * - ``lkp_rsp_payload``
     - none
     - 0 while ``lookup_off`` is 1, else the merged payload
   * - ``response_off`` (new)
     - none
     - ``lookup_off``

``lkp_rsp_hit`` is ``array_hit`` and not ``response_off``, so the hit and
the payload of one response are masked by the same value of ``lookup_off``.
``EVENT_LOOKUP_HITS`` still counts ``lkp_rsp_valid`` and ``array_hit``, so
the counter goes on counting what the arrays found while the response is
masked, at the same cycle as before. With ``off`` at 0 every response
register loads what it loaded in release 2.0. ``lkp_rsp_valid``, the lookup
event, the banks, the install path, the footprint path and MBIST are
unchanged.

Because the mask acts where the response is loaded, a write already changes
the responses of lookups that are in the pipeline, as the Comrie-BTBP
interface gives under Lookup port.

Verification
------------

The directed case ``lookup_off_tb`` runs on the patched copy with the
other directed cases, and on a netlist with the kit's cell models. It
checks the reset value, the field and the ignored bits, then runs two
trials from a core reset with the same traffic at the same clock phases:
lookups of installed entries in every cycle, lines installed, regions
fetched and replayed to L2, and three pairs of writes that set and clear
``off`` in one trial and keep it at 0 in the other. Every response to
which ``off`` applies must be a miss with all fields 0, and every other
response must equal the other trial's. The lookups at both ends of each
masked run must be hits in the other trial, and the L2 transfers and all
12 counters must be equal. A core reset with ``off`` set must clear it.
The case predicts the edge at which the register loads from the port, as
the third ``clk`` edge after the ``cfg_clk`` edge that samples ``reg_req``,
with the request raised away from the ``clk`` edges. On the RTL it also
finds that edge from inside and holds the two equal. On a netlist it uses
the predicted edge alone.

Layout
------

ECO 2 is made by ``make eco-finish`` on the base's routed database with no
cell added, removed, moved or resized. ``scripts/eco_lookup_off.py`` finds
the nets that the change needs by their function and structure, never by
name, because the names of buffers and repaired gates change from layout
to layout:

* the write strobe, the read enable, the core reset and the parts of the
  word decode, by truth tables over the register block's 16 sources (the
  address, ``done``, the synchronized request, ``access_write`` and the
  reset inputs);
* the 16 leaves of the OR tree in front of the hit register (one way
  select of each way of each bank);
* every net that depends on a bank select, still reaches the hit register
  and has loads that reach only payload registers (19 on the base). The
  OR tree is first moved onto the unbuffered way selects, so that their
  buffers carry the payload side alone.

The logic is then built from spares:

.. list-table:: Spares of ECO 2
   :header-rows: 1
   :widths: 40 20 40

   * - Function
     - Spares
     - Cells
   * - ``off`` register, write decode and next state
     - 1 flop, 8 gates
     - DFFHQNx1, four AND2, NAND2, INV, AOI22, AND2 for the reset
   * - read of bit 0
     - 3 gates
     - NAND2, NOR2, OR2 into ``read_data[0]``
   * - payload mask
     - 19 gates
     - an AND2 with ``off_n`` on each net that is 0 with no bank selected,
       an OR2 with ``off`` on each net that is 1
   * - ``response_off`` and the hit output
     - 1 flop, 2 gates
     - DFFHQNx1 loaded with ``off`` (INV), AND2 ahead of the port buffer
   * - ``off_n`` distribution
     - 4 buffers
     - one BUFx2 for each group of at most eight AND2 masks, one back to
       the register block

Each gate takes the free spare of its kind nearest to the centroid of the
drivers and loads of its nets. The ``off`` flop stands instead beside the
bank selects that its masks follow, so that the long wire is on its data
input, and ``response_off`` beside the hit port's buffer. The flops join no
scan chain, because the spare flops have no scan input, so the chains, the
scan description and the scan shift check are those of the base.

The stage takes the wires off every net whose pins changed. In a scratch
copy of the database every other wire is held as a special wire, and the
changed nets alone are routed, with the clock tree's double spacing
because the router applies no end-of-line rule against special wires.
Their routes are spliced into the edited layout. A last pass of the router
on the whole block then mends the few markers left against the ends of
held wires, which can move an unchanged net beside them. The ECO's
sign-off configurations hold the result to the base with ``[frozen]``
(base layers, ports, pins, pin order, outline and clock tree) and to no
cell added, removed or moved. The run record ECO 2, LOOKUP_OFF in metal
gives the spares taken, the nets rerouted and the timing.

Status of the figures
=====================

The figures in this document, other than the frozen outline and the
measured size, are estimates made before the RTL. Measured figures are kept
in the run records under ``runs/``. The macro timing and power figures
rest on a typical-only macro model and on the planned macro power figures,
and stay estimates after sign-off.
