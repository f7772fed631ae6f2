GDS and the drc and lvs decks
=============================

The routed and filled layout of the 16:29 build (``build/btbp/final.def``,
174,646 components, 56,067 nets, 933 ports) was streamed to GDS for the
first time, and the sign-off's drc and lvs checks were run on it. Both passed
on the first stream, so nothing in the flow was changed.

Stream
------

``make finish`` now ends with the GDS, and ``make gds`` writes it alone.
``scripts/def2gds.py`` runs in KLayout 0.30.8 (``klayout -zz -r``) and
takes about 15 s and 0.7 GB. It does the following:

* reads the DEF with the kit's ASAP7 technology file, so that the layer map
  and reader settings are the kit's
* gives the technology, cell and fakeram LEF files with full paths, because
  the reader counts relative paths from the DEF's folder and drops the vias
  with only a warning when they are not found there
* empties the LEF views and merges the kit's LVT, RVT and SLVT cell GDS into
  them, so that every cell stays an instance under the top cell ``btbp``
* leaves out the placer's blockages and regions, for which the kit's map has
  no layer (the reader had put the keep-out box on an invented layer 31)
* writes no timestamps, so that the same DEF gives the same file

Wires and vias are on datatype 0, pin shapes on 251 and pin labels on 2,
with the die outline on 235. The sign-off reads datatypes 0 and 251 as metal,
so the pins need no copy to another datatype. The fakeram macros have no
GDS on this machine. The script keeps them as empty cells and fails on any
other master that stays empty, and the sign-off takes the two fakeram
masters as black boxes drawn by their LEF pins.

The judged file was 84 MB, with SHA-256 ``ea583dd7bfae...``. A second
stream of the same DEF gave the same checksum.

Results
-------

Both runs used ``signoff run signoff/btbp.toml --only drc,lvs`` (the second
``--only drc --seed 2 -j 4``). The drc deck runs on a sample of 10 um
windows, 132 of the die's 660, and a seed draws another sample.

==========================  =================  ========================
Item                        Before (no GDS)    First stream
==========================  =================  ========================
lvs                         could not run      PASS, 7 of 7 items, 294 s
lvs opens                   n/a                0 of 56,067 nets
lvs shorts                  n/a                0
lvs ports                   n/a                0 of 933 unlabelled
lvs wells                   n/a                0 untied n-wells
lvs devices                 n/a                0 shapes over cells
gds/wires, gds/cells        n/a                0 missing, 0 different
drc                         could not run      PASS, 3 of 3 items, 973 s
drc judged markers          n/a                0 in 258 rules
drc stock markers           n/a                86,975 in 14 rules
==========================  =================  ========================

The stock markers lie in rules that the kit's own blocks break as well, and
the sign-off notes them without judging them. By rule, in the 132 windows,
with the class that the sign-off gives each rule:

=================  =======  ============================================
Rule               Markers  Class
=================  =======  ============================================
V7.M8.AUX.2        31,518   via arrays under the supply straps
V4.M5.AUX.2        15,678   via arrays under the supply straps
V5.M6.AUX.2        12,299   via arrays under the supply straps
V2.M3.AUX.2        6,419    via arrays under the supply straps
V6.M7.AUX.2        5,988    via arrays under the supply straps
LIG.S.4-5          5,593    the kit's cells and their abutment
M1.S.2             5,569    the kit's cells and their abutment
M4.S.5             2,646    wire rules that the technology LEF lacks
M5.S.5             634      wire rules that the technology LEF lacks
V0.S.1             282      the kit's cells and their abutment
GATE.S.1           187      the kit's cells and their abutment
LIG.LISD.S.7       104      the kit's cells and their abutment
M4.S.3             44       wire rules that the technology LEF lacks
M4.S.4             14       wire rules that the technology LEF lacks
=================  =======  ============================================

Unchecked
---------

The drc deck saw a fifth of the die in the first run. The fakeram macros are
black boxes, so only their pins, and spacing and shorts to them, were
checked. ASAP7 has no LVS deck, so no device was extracted, and the lvs
check traces the GDS's metal and vias to the cells' pins only. The whole
sign-off and ``make signoff`` were not run with this GDS.
