=====================
Comrie-BTBP interface
=====================

This document gives everything that can be seen at the ports and registers
of the block ``btbp``. You can write a testbench and a reference model from it
alone. How the block is built is described in the Comrie-BTBP specification.

The block has two clocks. ``clk`` runs everything but the register port front
end, which runs on ``cfg_clk`` (4.0 ns, 250 MHz). The block comes in two speed
grades of ``clk``, 1.125 GHz (888.9 ps) and 1.25 GHz (800 ps), with the same
function at every port and the same edge table; only the port budgets on
``clk`` differ.
The two clocks are asynchronous. Signals are active high unless the name
ends in ``_n``.

Ports
=====

The budget is the largest external delay of the port (input delay for inputs,
output delay for outputs), given for each speed grade. At 1.25 GHz every
budget on ``clk`` is 0.9 of its 1.125 GHz value, and the MBIST status keeps
half the period. Budgets count from the mean clock arrival at the
registers. The smallest input and output delay of each port is 0.
Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R``
cell, and each output drives a load of 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 5 6 9 8 8 38

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - At 1.125 GHz
     - At 1.25 GHz
     - Meaning
   * - ``clk``
     - 1
     - in
     - west
     -
     -
     -
     - Core clock.
   * - ``cfg_clk``
     - 1
     - in
     - south
     -
     -
     -
     - Configuration clock, asynchronous to ``clk``.
   * - ``rst_n``
     - 1
     - in
     - south
     - async
     -
     -
     - Core domain reset, active low. Synchronized inside.
   * - ``cfg_rst_n``
     - 1
     - in
     - south
     - async
     -
     -
     - Configuration domain reset, active low. Synchronized inside.
   * - ``fill_valid``
     - 1
     - in
     - north
     - ``clk``
     - 490 ps
     - 441 ps
     - An I-cache line is offered.
   * - ``fill_addr``
     - 48
     - in
     - north
     - ``clk``
     - 490 ps
     - 441 ps
     - Byte address of the line. Bits 5:0 must be 0.
   * - ``fill_way``
     - 3
     - in
     - north
     - ``clk``
     - 490 ps
     - 441 ps
     - I-cache way that holds the line.
   * - ``fill_data``
     - 512
     - in
     - north
     - ``clk``
     - 490 ps
     - 441 ps
     - The line. Slot *i* (0 to 15) is bits 32\ *i*\ +31 to 32\ *i*.
   * - ``fill_ready``
     - 1
     - out
     - north
     - ``clk``
     - 400 ps
     - 360 ps
     - The block takes a line at the next edge if ``fill_valid`` is high.
   * - ``lkp_valid``
     - 1
     - in
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - A lookup is requested.
   * - ``lkp_addr``
     - 43
     - in
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Fetch-block address (byte address bits 47:5).
   * - ``lkp_rsp_valid``
     - 1
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - A response is shown.
   * - ``lkp_rsp_hit``
     - 1
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - The fetch block was found.
   * - ``lkp_rsp_way``
     - 3
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Way hint, the I-cache way of the line when it was installed.
   * - ``lkp_rsp_more``
     - 2
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Number of further branches after the two records, saturated at 3.
   * - ``lkp_rsp_br0_type``
     - 3
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Kind of the first branch.
   * - ``lkp_rsp_br0_offset``
     - 3
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Slot of the first branch in the fetch block.
   * - ``lkp_rsp_br0_target``
     - 48
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Target byte address of the first branch.
   * - ``lkp_rsp_br1_type``, ``lkp_rsp_br1_offset``, ``lkp_rsp_br1_target``
     - 3, 3, 48
     - out
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - The same for the second branch.
   * - ``fetched_valid``
     - 1
     - in
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - A line was fetched.
   * - ``fetched_addr``
     - 42
     - in
     - west
     - ``clk``
     - 310 ps
     - 279 ps
     - Line address (byte address bits 47:6).
   * - ``l2_req_valid``
     - 1
     - out
     - east
     - ``clk``
     - 400 ps
     - 360 ps
     - A prefetch request is offered.
   * - ``l2_req_addr``
     - 42
     - out
     - east
     - ``clk``
     - 400 ps
     - 360 ps
     - Line address of the request.
   * - ``l2_req_ready``
     - 1
     - in
     - east
     - ``clk``
     - 400 ps
     - 360 ps
     - L2 takes the request at the next edge if ``l2_req_valid`` is high.
   * - ``reg_req``
     - 1
     - in
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - Register request level.
   * - ``reg_wr``
     - 1
     - in
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - 12
     - in
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - 32
     - in
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - Write data.
   * - ``reg_ack``
     - 1
     - out
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - Acknowledge level.
   * - ``reg_rdata``
     - 32
     - out
     - south
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_en``
     - 1
     - in
     - south
     - shift
     - 2.5 ns
     - 2.5 ns
     - Scan shift enable. Low in functional and MBIST use.
   * - ``test_mode``
     - 1
     - in
     - south
     - static
     -
     -
     - Test mode. Low in functional and MBIST use.
   * - ``scan_in``
     - 16
     - in
     - south
     - shift
     - 2.5 ns
     - 2.5 ns
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - south
     - shift
     - 2.5 ns
     - 2.5 ns
     - Scan chain outputs.
   * - ``mbist_en``
     - 1
     - in
     - south
     - async
     -
     -
     - Starts the memory test on its rise. Synchronized inside.
   * - ``mbist_done``
     - 1
     - out
     - south
     - ``clk``
     - 444 ps
     - 400 ps
     - The memory test has finished.
   * - ``mbist_fail``
     - 1
     - out
     - south
     - ``clk``
     - 444 ps
     - 400 ps
     - The memory test found a fault.



The shift clock is applied to both clock pins at 5.0 ns in scan shift.

Protocols
=========

Fill port
---------

A line transfers at a ``clk`` edge at which ``fill_valid`` and ``fill_ready``
are both high. ``fill_ready`` comes from a flop and does not depend on
``fill_valid`` in the same cycle, so you can hold ``fill_valid`` high and the
block takes one line a cycle while it has room. You can drop ``fill_valid`` at
any time. ``fill_ready`` is low while the core domain is in reset, while the
arrays are busy (the clear after reset and the memory test) and when the fill
buffer is full.

A line whose ``fill_addr[5:0]`` is not zero is still taken, with those bits
treated as zero. It sets ``STATUS.misaligned`` and counts in
``EVENT_MISALIGNED``.

Lookup port
-----------

A lookup has a fixed latency of four cycles and is never stalled. When
``lkp_valid`` is high at edge *n*, the block samples ``lkp_addr`` at that edge
and shows the response in the cycle after edge *n* + 3, so that you sample it
at edge *n* + 4. Outside a core reset each sampled lookup gets one response,
in order, and ``lkp_rsp_valid`` is high only in response cycles. You can
request a lookup in each cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - What happens
   * - *n*
     - ``lkp_valid`` and ``lkp_addr`` are sampled.
   * - *n* + 1
     - Bank, set and tag are loaded into the bank input registers.
   * - *n* + 2
     - Both ways of the bank are read.
   * - *n* + 3
     - The result is loaded into the response registers.
   * - *n* + 4
     - You sample ``lkp_rsp_*``.

On a miss ``lkp_rsp_hit`` and all other response fields are 0. On a hit
``lkp_rsp_hit`` is 1 and the fields carry the way hint, the more count and
the two branch records of the entry that matched. When ``lkp_rsp_valid`` is
low the other response outputs have no meaning.

From release 2.1, ``LOOKUP_OFF.off`` switches the answers off. While
``off`` is 1, every response reports a miss, with ``lkp_rsp_hit`` and all
other response fields at 0. ``lkp_rsp_valid`` and the latency stay as they
are, and installs, footprint recording and replay, the memory test and the
event counters work as with ``off`` at 0. ``EVENT_LOOKUP_HITS`` still counts
the lookups that the arrays found, so you can measure the hit rate with the
answers switched off. With ``off`` at 0 the block behaves as release 2.0.

A lookup sampled at edge *n* is answered with the value that ``off`` holds
in the cycle before edge *n* + 3, when its result is loaded into the
response registers. A write to ``LOOKUP_OFF`` that the core performs in the
cycle ending at edge *w* loads the register at edge *w* and takes effect in
the next cycle. The first lookup that it affects is therefore the one
sampled at edge *w* - 2, whose response you sample at edge *w* + 2. The
lookup sampled at edge *w* - 3 still gets the old value. When a write sets
``off`` at edge *w1* and a later write clears it at edge *w2*, the lookups
sampled at edges *w1* - 2 to *w2* - 3 are answered as misses, which is
*w2* - *w1* responses if a lookup is sampled at every edge. Because the
register port has no fixed latency, you know *w* only to within the
handshake (see Where requests meet).

Fetched-line stream
-------------------

The fetch unit reports each line that it fetches. A line is taken at each
``clk`` edge at which ``fetched_valid`` is high. There is no back-pressure.
Lines are ignored while the core domain is in reset, while the arrays are
busy and while ``CONTROL.footprint_en`` is 0.

L2 request port
---------------

A request transfers at a ``clk`` edge at which ``l2_req_valid`` and
``l2_req_ready`` are both high. Both ``l2_req_valid`` and ``l2_req_addr`` come
from flops. Once ``l2_req_valid`` is high it stays high, with
``l2_req_addr`` unchanged, until the request transfers. The only exception is
a core reset, which withdraws the request. ``l2_req_ready`` may stay low for
any number of cycles.

From release 1.2, ``L2_GAP`` spaces the transfers out. With ``gap`` = *g*,
two transfers at edges *t1* < *t2* always satisfy *t2* - *t1* >= *g* + 1.
The gap counts from the edge of a transfer, whether or not the next request
waited for ``l2_req_ready``. With *g* = 0 the port behaves as in release 1.1,
and a new request can be offered in the cycle after a transfer.

The gap holds a request back before it is offered, never after:

* A line is loaded into the request flops only when the next transfer could
  keep the gap. With *g* > 0, ``l2_req_valid`` is low after the edge *t1*
  of a transfer and rises at edge *t1* + *g* at the earliest, so the next
  transfer is at edge *t1* + *g* + 1 or later.
* Once ``l2_req_valid`` is high it stays high with its address until the
  request transfers, whatever is written to ``L2_GAP`` meanwhile.
* A write to ``L2_GAP`` in the middle of a gap applies from the next core
  cycle to the gap in progress, counted from the last transfer. A larger
  value holds back a request that is not yet offered, and a smaller value or
  0 lets it be offered at once if the new gap has already passed. A request
  that is already offered is not withdrawn, so it keeps the gap that was in
  force when it was offered. All later pairs keep the new gap. Because the
  register port's latency is not fixed, the edge at which a write is
  performed is known only to within the handshake (see Where requests
  meet).
* A core reset clears the spacing state. The first request after the reset
  is offered as soon as it is queued, without a gap from a transfer before
  the reset, and the port accepts nothing while the core is in reset.

Register port
-------------

The register port uses a four-phase level handshake on ``cfg_clk``:

#. You raise ``reg_req`` with ``reg_wr``, ``reg_addr`` and (for a write)
   ``reg_wdata``, and hold them stable.
#. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid and stable while ``reg_ack`` is high.
#. You drop ``reg_req``.
#. The block drops ``reg_ack``. You can start the next request once
   ``reg_ack`` is low.

The request crosses to ``clk`` and the acknowledge crosses back through
two-flop synchronizers, so the latency is not fixed. While neither domain is
in reset, ``reg_ack`` rises within 8 ``cfg_clk`` cycles of the edge that
first samples ``reg_req`` high, and falls within 8 cycles of the edge that
first samples it low. The value of ``reg_rdata`` after a write has no
meaning. ``cfg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low.

MBIST pins
----------

``mbist_en`` must stay static during a test. In this section *M* is the
first ``clk`` edge that samples ``mbist_en`` high, *D* the first that samples
``mbist_done`` high, and *F* the first that samples ``mbist_en`` low after
the test.

On the rise of ``mbist_en`` the block runs March C- on all 20 macros, first
with a solid background and then with a checkerboard, and finally clears
all words to zero. It then raises ``mbist_done`` and shows the result on
``mbist_fail``. Both outputs come from flops and stay static until
``mbist_en`` falls, when both return to 0. Both are sampled 0 from edge
*F* + 4. The arrays are busy from the rise of ``mbist_en`` until
``mbist_done`` rises. Fetched lines sampled from edge *D* - 1 are recorded,
and ``fill_ready`` is sampled high from edge *D* + 1. The test must finish
within 20,000 ``clk`` cycles of the rise of ``mbist_en``. The testbench
prints the count as ``FIGURE mbist_cycles N``.

Raise ``mbist_en`` only after the clear that follows a core reset has
finished (``STATUS.clear_done`` = 1), and hold it low while ``rst_n`` is low.

The test clears the footprint table but not the trackers. Each tracker keeps
its region and the footprint of its current visit, and writes it back when
it is next replaced, as in normal operation.

Because ``mbist_en`` passes a synchronizer, the ports act on it a few
edges late. Fetched lines that the block samples at the first three ``clk``
edges at which ``mbist_en`` is high (*M* to *M* + 2) are still handled.
``fill_ready`` is sampled low from edge *M* + 5 until the test ends, so a
line can still be taken at edge *M* + 4. Lookups sampled from edge *M* + 3
are answered as misses; those sampled up to *M* + 2 read the stored
contents.

A region entry made by those fetched lines, or by lines just before them,
can leave its requests in the table's request buffer when the arrays turn
busy. These requests are kept through the test and served in order after
it, with the first access at edge *D* + 1, and ahead of every region entry
made after the test. No tracker waits beyond that.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Request in the buffer when the arrays turn busy
     - Outcome
   * - Read of a new region, already issued
     - Completes in the first cycle of the test. On a hit the footprint is
       replayed, and its L2 requests can be offered during the test.
   * - Read of a new region, not yet issued
     - Served after the test. It sees the cleared table and any write-back
       served before it, usually a miss that gives the tracker way 0.
   * - Write-back of a replaced tracker, not yet issued
     - Stored after the test in the tracker's way. A later entry into that
       region hits and replays the footprint.
   * - Write-back of a replaced tracker, already issued
     - Stored before the test, then cleared by it like every other word.

While the buffer still holds two such requests after the test, a new region
entry is dropped and counted in ``EVENT_REGION_DROPS``, as at any time the
buffer is full.

The test writes and reads the pattern of each word as follows, cut to the
width of the macro (128 or 64 bits). Bit *i* of the word at address *a* is
``invert ^ (checker & (i[0] ^ a[0]))``, where ``invert`` is 0 for the March
elements marked 0 and 1 for those marked 1, and ``checker`` is 0 for the
solid and 1 for the checkerboard background. The March C- elements are, in
order: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.

The macros are numbered as follows. Way *w* of prefetch buffer bank *b* is
macro 2\ *b* + *w* (0 to 15), and way *k* of the footprint table is macro
16 + *k* (16 to 19). ``STATUS.fail_macro`` gives the lowest number of a macro
that failed.

Scan pins
---------

In the RTL, ``scan_en`` or ``test_mode`` at 1 drives the test enable of
every clock gate, so that the gated clocks run in test. ``test_mode`` = 1
also takes both domain resets straight from their pins, past the
synchronizers. ``scan_in`` is unused in the RTL, and ``scan_out`` is 0
there. The flow replaces the flops with scan flops, connects their scan
enables to ``scan_en``, and stitches the 16 chains, with lengths within 5%
of each other. Hold ``scan_en`` and ``test_mode`` low in functional and
MBIST use.

Encodings
=========

Branch kinds
------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Kind
     - Instructions
   * - 0
     - none
     - no branch (a record that is not present)
   * - 1
     - JUMP
     - B
   * - 2
     - COND
     - B.cond, BC.cond, CBZ, CBNZ, TBZ, TBNZ
   * - 3
     - CALL
     - BL
   * - 4
     - RETURN
     - RET, RETAA, RETAB
   * - 5
     - INDIRECT
     - BR, BRAA, BRAAZ, BRAB, BRABZ
   * - 6
     - INDIRECT_CALL
     - BLR, BLRAA, BLRAAZ, BLRAB, BLRABZ

Code 7 is never produced.

Slot decode
-----------

Each 32-bit slot word ``insn`` is classified by the first row that matches.
A word that matches no row is not a branch. ``sext`` sign-extends the field.

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 18

   * - Form
     - Match
     - Kind
     - Offset field
   * - B
     - ``insn[31:26] == 6'b000101``
     - JUMP
     - ``sext(insn[25:0])``
   * - BL
     - ``insn[31:26] == 6'b100101``
     - CALL
     - ``sext(insn[25:0])``
   * - B.cond, BC.cond
     - ``insn[31:24] == 8'h54`` (bit 4 is 0 for B.cond and 1 for BC.cond)
     - COND
     - ``sext(insn[23:5])``
   * - CBZ, CBNZ
     - ``insn[30:25] == 6'b011010``
     - COND
     - ``sext(insn[23:5])``
   * - TBZ, TBNZ
     - ``insn[30:25] == 6'b011011``
     - COND
     - ``sext(insn[18:5])``
   * - register branches
     - ``insn[31:25] == 7'b1101011`` and ``insn[20:16] == 5'b11111``,
       then by ``opc`` as in the next table
     - see below
     - none

The register branches are told apart by ``opc = insn[24:21]``,
``op3 = insn[15:10]``, ``rn = insn[9:5]`` and ``op4 = insn[4:0]``. The
pointer-authenticated forms are the rows with ``op3[5:1] == 5'b00001``
(``op3[0]`` selects key A or B).

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - ``opc``
     - Forms
     - Match
     - Kind
   * - 0000
     - BR, BRAAZ, BRABZ
     - ``op3 == 0`` and ``op4 == 0``, or ``op3[5:1] == 5'b00001`` and
       ``op4 == 5'b11111``
     - INDIRECT
   * - 0001
     - BLR, BLRAAZ, BLRABZ
     - as for 0000
     - INDIRECT_CALL
   * - 0010
     - RET, RETAA, RETAB
     - ``op3 == 0`` and ``op4 == 0``, or ``op3[5:1] == 5'b00001`` and
       ``rn == 5'b11111`` and ``op4 == 5'b11111``
     - RETURN
   * - 1000
     - BRAA, BRAB
     - ``op3[5:1] == 5'b00001``, any ``op4``
     - INDIRECT
   * - 1001
     - BLRAA, BLRAB
     - ``op3[5:1] == 5'b00001``, any ``op4``
     - INDIRECT_CALL

Any other ``opc`` (ERET, DRPS and the rest) and any other combination of
``op3``, ``rn`` and ``op4`` is not a branch.

Targets
-------

Slot *i* of a line at line address *L* has the byte address
64\ *L* + 4\ *i*. For JUMP, CALL and COND the target is
(slot byte address + (offset field << 2)) modulo 2\ :sup:`48`, so it wraps
at the top of the 48-bit space. For RETURN, INDIRECT and INDIRECT_CALL the
target is 0.

Compaction and entries
----------------------

A line holds two fetch blocks. Fetch block {*L*, 0} holds slots 0 to 7 and
fetch block {*L*, 1} holds slots 8 to 15. Slot *i* has the record offset
*i* mod 8. For each fetch block the block forms one entry from its branches
in slot order:

* ``br0`` is the first branch and ``br1`` the second. A record that is not
  present is all zero (kind 0, offset 0, target 0).
* ``more`` is the number of further branches, saturated at 3.
* The way hint is the line's ``fill_way``.
* A fetch block with no branch forms no entry.

While ``CONTROL.install_en`` is 0, lines are still taken and scanned but form
no entries.

Prefetch buffer
===============

This section gives what a reference model needs to predict lookups.

Index and tag
-------------

The prefetch buffer has 8 banks of 2 ways by 256 sets. For a fetch block
``fb`` (43 bits), the bank is ``fb[2:0]``, the set is ``fb[10:3]`` and the tag
is a 14-bit fold of the upper bits:

.. code-block:: text

   upper = fb[42:11]                                  (32 bits)
   tag   = upper[13:0] ^ upper[27:14] ^ {10'd0, upper[31:28]}

A stored entry is {valid, tag, way hint, more, ``br0``, ``br1``}. Because the
tag is partial, two fetch blocks of one bank and set can alias. A hit says
only that the partial tag matched. The I-cache checks its tag itself, so no
entry is invalidated, and a fetch block whose new contents have no
branch keeps its old entry.

Install
-------

An install of entry *E* into its bank reads both ways of the set and then
writes one way with {1, tag, way hint, more, ``br0``, ``br1``}. The way is
chosen in this order:

#. a valid way whose tag equals *E*'s tag (way 0 if both match),
#. else the lowest-numbered invalid way,
#. else way ``lfsr[0]`` of the bank's LFSR, which then steps once.

Nothing else steps a bank's LFSR. The LFSR of bank *b* is a 16-bit Fibonacci
register with the polynomial x\ :sup:`16` + x\ :sup:`14` + x\ :sup:`13` +
x\ :sup:`11` + 1 and the reset value ``16'hACE1 ^ b``. It steps at each
compare that takes its way, also when that entry is later dropped or reads
its set again. An entry reads its set again when an older entry of the same
set, still waiting to be written at its read, is dropped after its compare.
One step is:

.. code-block:: text

   lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}

Entries of one bank are written in the order in which their lines were
taken. An entry that waits in its bank's write buffer for ``INSTALL_WAIT``
cycles without being written is dropped and counted in
``EVENT_INSTALL_DROPS``. It changes nothing in the array.

Lookup
------

A lookup compares the tag with both ways of its set. A way hits when it is
valid and its tag matches. If both hit, way 0 answers. A lookup sees the
write of an install only if that write reached the macro before the
lookup's read, that is at an edge before *n* + 2 for a lookup sampled at
edge *n*.

Footprint
=========

Regions and table
-----------------

A region is 2 KB of code (32 lines). For a fetched line ``a`` (42 bits), the
region is ``r = a[41:5]`` and the line's position in the region is ``a[4:0]``.
The footprint table has 4 ways by 256 sets. A region's set is ``r[7:0]`` and
its tag is ``r[36:8]`` (29 bits). A stored entry is {valid, tag, footprint},
where footprint bit *p* says that line *p* of the region was fetched.

Trackers
--------

Four trackers follow the regions in use. Each holds a region, the footprint
of the current visit, an age and the table way of its region. A fetched line
is handled as follows:

* A line in a tracker's region sets its footprint bit and makes that tracker
  the youngest. This holds also for a line that arrives one cycle after the
  line that allocated the tracker.
* A line in no tracker's region is a region entry. In the same cycle the
  victim tracker is taken over for the new region, with a footprint of just
  the entering line, and becomes the youngest. The victim is an invalid
  tracker if there is one, else the oldest tracker whose table read has
  returned (see the latency below). A table request goes into a two-entry
  request buffer. It holds the write-back of the victim (if the victim was
  valid and its read had returned) and the read of the new region with its
  entering line.
* If the request buffer is full, the region entry is dropped whole and
  counted in ``EVENT_REGION_DROPS``. No tracker changes, and the next line of
  that region is a new region entry.

The table serves the requests in order, the write-back before the read.
The request of a line sampled at edge *e* makes its first access at edge
*e* + 3 at the earliest, and the table makes one access at each edge while
requests wait. A read made at edge *r* has returned for lines sampled from
edge *r* + 1. A request leaves the request buffer with its read, so a
region entry of a line sampled at the edge of that read or later finds
room. The write-back stores {1, tag, footprint of the visit} in
the victim's way and replaces the footprint that was stored there. The read
compares the tag with all four ways:

* On a hit (valid and tag equal, lowest way first) the tracker keeps that
  way, the hit counts in ``EVENT_TABLE_HITS``, and the stored footprint goes
  to replay.
* On a miss the tracker takes the lowest-numbered invalid way, or else way
  ``lfsr[1:0]`` of the table's LFSR, which then steps once.

The table's LFSR has the same polynomial and step as the bank LFSRs, with
the reset value ``16'h1D2B``. Nothing else steps it.

Replay and L2 queue
-------------------

A stored footprint is replayed without its entering line. If the number of
its other lines is below ``REPLAY_MIN``, or ``CONTROL.replay_en`` is 0, it is
not replayed and nothing is counted. Otherwise it enters a four-entry replay
queue, which holds the footprint being scanned and up to three behind it. A
footprint that finds the queue full, as read from its registers at the start
of the cycle, is dropped and counted in ``EVENT_REPLAY_DROPS``. The table and
the trackers never wait for replay.

The replay scanner takes footprints from the queue in order and emits the
lines of the region in ascending position, one a cycle, skipping the
entering line. Each emitted line passes a filter. If it equals one of the
last 16 lines accepted into the L2 queue, it is dropped and counted in
``EVENT_L2_FILTERED``. Otherwise it is accepted into the 16-entry L2 queue
and into the filter history. The scanner waits while the L2 queue is full.
The L2 queue sends its lines to ``l2_req_*`` in order.

Registers
=========

Register map
------------

Registers are 32 bits wide at byte addresses ``reg_addr[11:0]``, with bits
1:0 ignored. Unlisted addresses read 0 and ignore writes. Unlisted bits read
0 and ignore writes. A write takes effect in the core cycle after the access
is performed, except ``INSTALL_WAIT``, which the banks apply one core cycle
later. Because the register port has no fixed latency in core cycles, no
access can see the difference.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - read only
     - 0x42544250
     - Block identifier ("BTBP" in ASCII).
   * - 0x004
     - ``CONTROL``
     - read/write
     - 0x7
     - [0] ``install_en``, [1] ``footprint_en``, [2] ``replay_en``.
   * - 0x008
     - ``INSTALL_WAIT``
     - read/write
     - 8
     - [7:0] install wait limit in cycles, 0 means never drop.
   * - 0x00C
     - ``REPLAY_MIN``
     - read/write
     - 1
     - [5:0] smallest number of lines that a footprint must have to be
       replayed.
   * - 0x010
     - ``STATUS``
     - read only, bit 0 write 1 to clear
     - 0
     - [0] ``misaligned``, [1] ``clear_done``, [2] ``mbist_done``,
       [3] ``mbist_fail``, [8:4] ``fail_macro``.
   * - 0x014
     - ``L2_GAP``
     - read/write
     - 0
     - [3:0] ``gap``, the least number of idle cycles between two transfers
       at the L2 request port. From release 1.2.
   * - 0x020
     - ``LOOKUP_OFF``
     - read/write
     - 0
     - [0] ``off``, 1 makes every lookup response report a miss. From
       release 2.1.
   * - 0x040 + 4\ *i*
     - ``COUNTER`` *i* (0 to 11)
     - read only, any write clears
     - 0
     - [31:0] event count, wraps at 2\ :sup:`32`.

``STATUS`` fields:

* ``misaligned`` is set by a fill with ``fill_addr[5:0]`` not zero and stays
  set until you write 1 to bit 0.
* ``clear_done`` is set when the clear after a core reset has finished,
  and stays 1 until the next core reset, also through memory tests.
* ``mbist_done`` and ``mbist_fail`` follow the pins of the same names.
* ``fail_macro`` is the lowest failing macro number. It has a meaning only
  while ``mbist_fail`` is 1.

``CONTROL`` fields:

* ``install_en`` = 0 stops new entries. Entries already formed are still
  installed. ``install_en`` applies when a fetch block's entry is formed as
  it leaves the predecoder, so a line still in the fill buffer or the
  predecoder when the write is performed follows the new value.
* ``footprint_en`` = 0 makes the block ignore fetched lines.
* ``replay_en`` = 0 keeps new footprints out of replay. Footprints already
  queued are still replayed.

``L2_GAP`` lets software space out each core's prefetch requests while the
shared L2 is loaded. Release 1.1 has no such register, and 0x014 reads 0
there. The rules are given under L2 request port.

``LOOKUP_OFF`` lets software measure how often the prefetch buffer would
answer a lookup without the fetch unit using the answers. With ``off`` set,
``EVENT_LOOKUPS`` and ``EVENT_LOOKUP_HITS`` go on counting, and every
response reports a miss. Release 2.0 has no such register, and 0x020 reads
0 there. The rules are given under Lookup port.

Counters
--------

Each counter adds the number of its events in each core cycle. An event of
core cycle *c* is in its counter from cycle *c* + 2, which no register
access can see, because the register port's handshake takes several core
cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 10 28 56

   * - *i*
     - Address
     - Name
     - Counts
   * - 0
     - 0x040
     - ``EVENT_FILL_LINES``
     - lines taken at the fill port
   * - 1
     - 0x044
     - ``EVENT_INSTALLS``
     - entries written into the prefetch buffer, summed over the banks
   * - 2
     - 0x048
     - ``EVENT_INSTALL_DROPS``
     - entries dropped by the install wait limit, summed over the banks
   * - 3
     - 0x04C
     - ``EVENT_LOOKUPS``
     - lookup responses (one for each sampled lookup)
   * - 4
     - 0x050
     - ``EVENT_LOOKUP_HITS``
     - responses to lookups that the arrays found, also while
       ``LOOKUP_OFF.off`` masks them. While ``off`` is 0 these are the
       responses with ``lkp_rsp_hit`` = 1.
   * - 5
     - 0x054
     - ``EVENT_REGION_ENTRIES``
     - region entries, including those that are dropped
   * - 6
     - 0x058
     - ``EVENT_REGION_DROPS``
     - region entries dropped because the request buffer was full
   * - 7
     - 0x05C
     - ``EVENT_TABLE_HITS``
     - footprint table reads that hit
   * - 8
     - 0x060
     - ``EVENT_REPLAY_DROPS``
     - footprints dropped because the replay queue was full
   * - 9
     - 0x064
     - ``EVENT_L2_REQUESTS``
     - transfers at the L2 request port
   * - 10
     - 0x068
     - ``EVENT_L2_FILTERED``
     - replayed lines dropped by the filter
   * - 11
     - 0x06C
     - ``EVENT_MISALIGNED``
     - fills with ``fill_addr[5:0]`` not zero

Resets
======

Each domain has a reset pin. The clock of the domain must run while
its reset pin is low, for at least 4 cycles. In the text below, *A* is the
first edge of the domain's clock that samples the pin low, and *R* is the
first edge that samples it high again. When the pin changes inside the
setup window of an edge, *A* or *R* can be one edge later.

After power-up, keep ``rst_n`` low until ``cfg_clk`` edge *A* + 3 of the
configuration reset has passed (5 ``cfg_clk`` cycles with ``cfg_rst_n`` low
are enough), because until then the core can take the register front end's
power-up state for an access. After that you can change either pin at any
time and release the two resets in either order.

Assertion works the same way in both domains. From edge *A* + 2 the
handshake outputs of the domain are low (``fill_ready``, ``lkp_rsp_valid``
and ``l2_req_valid`` for ``clk``, ``reg_ack`` for ``cfg_clk``). The logic
behind them is reset from edge *A* + 3. The outputs therefore change only
after a clock edge, and no transfer is accepted into logic that is in reset.

Core reset alone
----------------

A low ``rst_n`` returns all ``clk`` state to its reset values, the registers
and counters included. The register port keeps working.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Behaviour
   * - lookup
     - Lookups presented at edge *A* - 1 or later get no response. From edge
       *R* + 3 each lookup is sampled and answered four edges later, with
       ``lkp_rsp_hit`` = 0 while the clear runs.
   * - fill
     - A line that transfers at edge *A* + 2 or earlier (``fill_ready`` high
       in the cycle before) is a real transfer and is lost in the reset.
       After release the clear runs for 256 cycles from edge *R* + 3, and
       then ``fill_ready`` rises, no later than 300 cycles after *R*.
   * - fetched
     - Lines are ignored until the clear has finished. Lines sampled from
       edge *R* + 259, two edges before ``fill_ready`` is first sampled
       high, are recorded.
   * - L2
     - A request that transfers at edge *A* + 2 or earlier is a real
       transfer. Queued requests are lost. After release ``l2_req_valid``
       stays low until a footprint is replayed.
   * - register
     - A transfer that is open across the core reset completes once.
       Either the core performed it before the reset, or it performs it
       after edge *R* + 3 on the reset registers. A request raised while the
       core is in reset is performed after edge *R* + 3.
   * - MBIST
     - ``mbist_done`` and ``mbist_fail`` are 0 from edge *A* + 3.

As a result, a write that is open across a core reset leaves either the
reset value or the written value, and a read that is open across it returns
either the old value or the reset value.

Configuration reset alone
-------------------------

A low ``cfg_rst_n`` clears ``reg_ack`` from ``cfg_clk`` edge *A* + 2 and drops
the request level inside the block. The configuration registers and
counters keep their values, because they are in the ``clk`` domain. An open
transfer ends without an acknowledge. Its access may or may not have been
performed. The core sees the request fall and ends the transfer. Drop
``reg_req`` when you assert ``cfg_rst_n``. ``reg_wr``, ``reg_addr`` and
``reg_wdata`` are then free.

The first request taken after release is one raised at ``cfg_clk`` edge
*R* + 3 or later. It is performed as a new access and does not receive the
acknowledge of the transfer that the reset ended. The core's traffic is not
affected by a configuration reset.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address
or resource. Where the order is free, either outcome is correct and a model
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A lookup and an install on one bank or set
     - The lookup always wins the bank and is not delayed. The install
       uses bank cycles that no lookup claims. The lookup sees the install
       only if the install's write reached the macro before the lookup's
       read. Otherwise the order is free.
   * - A lookup of a block whose install is still queued
     - The order is free. The lookup returns the stored contents, which are
       the new entry if its write came before the lookup's read, and the
       old contents (or a miss) if not.
   * - Lookups on one bank in each cycle
     - Installs to that bank wait. An install that waits ``INSTALL_WAIT``
       cycles is dropped and counted, so the fill port keeps taking lines.
   * - Two installs of one block
     - The block ends in one way. It holds the younger entry, or the older
       one if the younger was dropped.
   * - A refill of a block already stored
     - The tag check finds the stored way and overwrites it, so the block
       stays in the same way and the lookup returns the new way hint.
   * - A region entry while the table is busy
     - The request waits in the two-entry request buffer. A third region
       entry that finds the buffer full is dropped whole and counted.
   * - Two lines of a new region while the table is busy
     - The first line allocates the tracker at once. The second line
       matches that tracker and only sets its bit, so the region gets one
       tracker and one table request.
   * - Two regions of one set whose reads both miss
     - Both trackers can choose the same table way. Their write-backs go to
       that way in order, and the later one wins.
   * - A footprint hit while another footprint is being replayed
     - The new footprint waits in the four-entry replay queue. If the queue
       is full it is dropped and counted. The table and the trackers do
       not wait.
   * - A line emitted while the L2 queue is full
     - The scanner waits. Footprints behind it wait in the replay queue.
   * - An event in the cycle of a write that clears its counter, or in the
       cycle before it
     - The order is free. The event may be counted or lost.
   * - A misaligned fill in the cycle of a write that clears
       ``STATUS.misaligned``
     - The order is free. The bit may stay set or be cleared.
   * - A write to ``L2_GAP`` while L2 requests flow (from release 1.2)
     - The core performs the write once, after ``reg_req`` is first sampled
       high and before ``reg_ack`` rises, and the new value applies from
       the next core cycle. A request offered before ``reg_req`` is raised
       keeps the old gap to the transfer before it, and a request offered
       after ``reg_ack`` rises keeps the new one. For a request offered in
       between the order is free, and either gap is correct.
   * - A write to ``LOOKUP_OFF`` while lookups flow (from release 2.1)
     - The core performs the write once, after ``reg_req`` is first sampled
       high and before ``reg_ack`` rises, and it first affects the lookup
       sampled two edges before the edge at which the register loads (see
       Lookup port). A lookup whose response is shown before ``reg_req`` is
       raised gets the old value, and a lookup sampled after ``reg_ack``
       rises gets the new one. For the lookups in between the order is
       free, and either answer is correct.
   * - A register access during a core reset
     - Completes once, before or after the reset (see Resets).
   * - A register access during a configuration reset
     - Ends without an acknowledge. The access may or may not be performed.
   * - A lookup during the clear or the memory test
     - Answered in four cycles with ``lkp_rsp_valid`` = 1 and
       ``lkp_rsp_hit`` = 0.
   * - A fill during the clear or the memory test
     - Not taken, because ``fill_ready`` is low. The line waits at the port.
   * - A fetched line during the clear or the memory test
     - Ignored.
   * - Fill, install or footprint traffic still inside the block when
       ``mbist_en`` rises
     - The test and the ports work as stated, but whether such entries and
       footprints are lost or stored after the final clear is free. Run
       the memory test with the ports idle.
