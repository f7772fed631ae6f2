ECO 2, LOOKUP_OFF in metal
==========================

Release 2.1 makes the register ``LOOKUP_OFF`` (0x020) in the metal layers of
the release 2.1 base, from its spare cells. The base is release 2.0's RTL,
constraints and flow, built to 800 ps with 53 spare clusters added after
global placement (the specification's Spare cells section). This record
gives the spare plan, the spares that ECO 2 took, the nets that it
rerouted, the frozen figures and the timing of the changed paths. The
builds are those of commit ``1662698``, the release candidate, whose base
final DEF has the MD5 sum ``c7d9804b75a67267b5021c24ddf228c4`` (SHA-256
``a30d566a...`` in the finish stage's log) in the working tree and in a
clean clone alike. Run 37 judged an earlier base (commit ``84d9a36``, MD5
``2444f58c...``, 1,783 hold cells), on which the ECO took the same 41
spares; where that layout's figures differ they are given beside.

Spare plan
----------

The base holds 53 clusters of 22 gates, 2 flops and 2 tie cells: 2 in each
of the eight bank channels and the two footprint table channels, and 33 at
the points of the 30 um grid where two rows run. At placement they cover
136.0 um\ :sup:`2`, 1.94% of the 7,008 um\ :sup:`2` of standard cells then
placed (``place.log``, ``spares:`` line). A first plan with one cluster in
the middle of each channel (44 clusters, 1.62%) left banks 1 and 5 with 2
free flops within 40 um after a trial ECO, and ``make spare-plan`` failed
on it::

   spare plan: FAIL, fewer than 20 gates and 4 flops free near: bank 1 control, bank 5 control

With two clusters a channel, the count after ECO 2 on the ECO layout is:

==============================  ========  ======
Unit (centre of its registers)  Gates     Flops
==============================  ========  ======
register block                  109       12
lookup response registers       39        4
install queue                   80        8
compactor                       80        8
trackers                        100       10
L2 queue                        100       10
bank 0 to 7 control             51 to 79  5 to 8
==============================  ========  ======

Near the lookup response registers ECO 2 took every AND2 within 40 um, so a
later change there that needs AND gates must build them from NAND2 and
inverters, or reach further.

Spares taken
------------

``scripts/eco_lookup_off.py`` found the nets on the base by function and
structure. The register block's nets came from truth tables over its 16
sources: the write strobe (``net3797``), the read enable (``_24763_``), the
inverted core reset (``net4555`` and ``net4586``, the nearer taken), the
word's high bits at zero (``_24764_``) and word bit 3 (``_14042_``). The
hit OR tree has 16 leaves, one way select for each way of each bank. After
the tree was moved onto the unbuffered selects, 19 nets depend on a bank
select, still reach the hit register and have loads that reach only
payload registers: 17 are 0 with no bank selected and got an AND2 with
``off_n``, and 2 (an OR2 and an inverted select pair) are 1 and got an OR2
with ``off``. The script refuses any other case, for instance a net on the
hit register's output that feeds the port and other logic, which stopped
its first version on the inverter shared by the port and the hit counter.

41 spares were taken (``reports/eco_spares.tsv`` in the ECO's build; a
copy of run 38's, with each spare's name, cell, place and connections, is
``eco_lookup_off_spares.tsv``):

========================================  ==========================================  =========================
Function                                  Spares                                      Clusters
========================================  ==========================================  =========================
``off`` register, decode and next state   flop, 5 AND2, NAND2, INV, AOI22             x3y3 (flop), x6y1, x6y0
read of bit 0                             NAND2, NOR2, OR2                            x6y0
payload masks                             17 AND2, 2 OR2                              x1y3, x2y3, x3y3, x4y3,
                                                                                      x3y2, x3y4, bank1a
``response_off`` and the hit output       flop, INV, AND2                             x1y3, x2y3
``off_n`` trunk and branches              7 BUFx2                                     x2y3, x3y3, x4y3, bank7b
========================================  ==========================================  =========================

The ``off`` flop stands at (107.2, 107.2) um in the spine, beside the bank
selects. A first build placed it by its data input, in the register block
at (197.2, 47.3) um, and its long ``off_n`` wire to the masks missed setup
at 800 ps by 9.9 ps. A second build in the spine still missed by 4.1 ps,
because the flop's own output drove 26.5 fF at a slew of 333 ps; its QN now
drives one buffer beside it, and branches of at most four masks each.
A third choice, a mask at the hit register's input and a register of its
own for the hit counter, missed by 56.0 ps on the hit's L3 path, so the RTL
patch now keeps the hit register for the counter and masks the output with
``response_off``.

Routing
-------

The edit list changes the pins of 93 nets (41 new, 52 existing, 13 of them
the tie nets of the rows whose spares were taken), with 239 pin
connections. In a scratch copy of the edited database every other wire was
held as a special wire and the 93 nets were routed alone at the clock
tree's double spacing. The router applies no end-of-line or corner rule
against special wires, so the spliced layout had markers at the ends of
held wires, which the sign-off's routing check found in a trial (60
markers, for instance ``Lef58EolKeepOut/M2: _10291_ and net4383``). A last
pass of the router on the whole block mended the 17 markers that it
counted (12 on this base), and moved 3 unchanged nets beside them
(``_29788_``, ``net6901`` and ``scan_en_tree_0_13``; on run 37's base 18,
``clknet_0_clk`` among them). Only wires moved: the clock tree's cells,
places and sinks are frozen.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO layout
   * - cells added, removed, moved
     - 0
     - 0, 0, 0
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 130
     - 96 (the 93 of the edit list and the 3 that the repair moved;
       run 37's base: 111)
   * - base layers, ports, pins, pin order, outline, clock tree
     - unchanged
     - unchanged (frozen check, 6 of 6 items)

The figures are those of ``signoff run --only frozen`` on
``btbp_1g25-eco2`` at commit ``1662698`` (82 s, 6 of 6 items passed, the
figures above). On run 37's layout the whole sign-off of
``btbp_1g25-eco2`` read::

   PASS  frozen       6 of 6 items passed, 376 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS btbp_1g25-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run with ``--only equiv,structure,frozen`` on that layout before the
whole sign-off had shown the same: equivalence with the
resynthesized patch passed (6 of 6 items, 210 s), with the two new
registers matched to their spare flops, and the structure check passed with
no entry for the spares. The whole sign-offs of this release's layouts,
runs 38 and 39 (``release_2_1.rst``), passed the frozen check at both
grades with the same figures.

Changed paths
-------------

``make eco-paths`` runs ``scripts/eco_paths.tcl`` on the base and on the
ECO layout, one layout, grade and corner a session in OpenROAD, on the
flow's extracted wires (func mode, worst slack in ps; the lines are in
``reports/eco_paths.txt`` of the ECO's build). It fails when a session
fails or prints fewer than its seven groups, as it did with the timer
replaced by ``false``:

============================================  =======  =======  =======  =======
Paths                                         Base     ECO      Base     ECO
                                              800 ps   800 ps   888.9    888.9
============================================  =======  =======  =======  =======
compare tags to payload, setup                  114.3     25.7    203.2    114.6
compare tags to hit register, setup             122.8    119.1    211.7    208.0
bank selects to payload, setup                  230.1    194.9    319.0    283.8
hit register to ``lkp_rsp_hit``, setup          316.6    277.9    374.5    335.8
register block to ``read_data[0]``, setup       669.3    612.0    839.3    782.0
new flops to any endpoint, setup                   --    101.3       --    190.2
any start to the new flops, setup                  --    976.0       --   1146.0
compare tags to payload, hold                    96.5    107.0     96.5    107.0
hit register to ``lkp_rsp_hit``, hold            81.4     98.6     81.4     98.6
register block to ``read_data[0]``, hold         39.6     63.2     39.6     63.2
new flops to any endpoint, hold                    --     59.8       --     59.8
============================================  =======  =======  =======  =======

The payload masks cost the L3 path 89 ps at SS, because a mask stands up
to 37 um from its select and drives the select's buffer tree through an
AND2x2. The path keeps 25.7 ps at 800 ps (run 37's layout: 34.2 ps). The
whole block reads +13.7 ps of setup at 800 ps (base +15.0 ps, on paths
that the ECO does not touch), +53.6 ps at 888.9 ps (base +54.9 ps) and
+5.0 ps of hold (base +5.0 ps) in the flow's timing.

Picture
-------

.. image:: ../doc/btbp_eco2.png
   :width: 600
   :alt: The changed wires in orange and the spares taken in red over the macros and the spare clusters

``make eco-picture`` draws the changed nets' wires (orange) and the spares
taken (red) over the macros and the other spare clusters (green).

Not checked
-----------

The ECO routes its changed nets alone, but the router's repair pass moves a
few unchanged nets, which ``nets_rerouted`` counts. The spare flops have no
scan input, so ``off`` and ``response_off`` are on no scan chain and are
not tested by scan. The locked testbench never reaches 0x020, so on the
ECO's RTL and netlist it judges ``off`` at 0 alone; the directed case
``lookup_off_tb`` judges ``off`` at 1.
