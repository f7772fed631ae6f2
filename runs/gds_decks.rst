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

The first run was ``signoff run signoff/btbp.toml --only drc,lvs``. The drc
deck runs on a sample of 10 um windows, 132 of the die's 660, so a second
run (``--only drc --seed 2 -j 4``) drew another sample of the same GDS.

====================  ===============  =========================  =====================
Item                  Before (no GDS)  First stream                Second draw (seed 2)
====================  ===============  =========================  =====================
lvs                   could not run    PASS, 7 of 7 items, 294 s  not run
lvs opens             n/a              0 of 56,067 nets
lvs shorts            n/a              0
lvs ports             n/a              0 of 933 unlabelled
lvs wells             n/a              0 untied n-wells
lvs devices           n/a              0 shapes over cells
gds/wires, gds/cells  n/a              0 missing, 0 different      0 missing, 0 different
drc                   could not run    PASS, 3 of 3 items, 973 s  PASS, 3 of 3, 1,882 s
drc judged markers    n/a              0 in 258 rules              0 in 258 rules
drc stock markers     n/a              86,975 in 14 rules          88,075 in 14 rules
====================  ===============  =========================  =====================

The deck also marks rules such as GCUT.AUX.1, M2.A.1 and M5.W.5 where a
window's 0.6 um margin cuts through cells and wires. Those markers lie
outside the window proper, and the sign-off does not count them.

The stock markers lie in rules that the kit's own blocks break as well, and
the sign-off notes them without judging them. By rule, in each draw of 132
windows, with the class that the sign-off gives each rule:

=================  =======  =======  ============================================
Rule               First    Seed 2   Class
=================  =======  =======  ============================================
V7.M8.AUX.2        31,518   30,638   via arrays under the supply straps
V4.M5.AUX.2        15,678   15,608   via arrays under the supply straps
V5.M6.AUX.2        12,299   13,449   via arrays under the supply straps
V2.M3.AUX.2        6,419    6,801    via arrays under the supply straps
V6.M7.AUX.2        5,988    5,776    via arrays under the supply straps
LIG.S.4-5          5,593    5,705    the kit's cells and their abutment
M1.S.2             5,569    5,680    the kit's cells and their abutment
M4.S.5             2,646    2,968    wire rules that the technology LEF lacks
M5.S.5             634      816      wire rules that the technology LEF lacks
V0.S.1             282      298      the kit's cells and their abutment
GATE.S.1           187      176      the kit's cells and their abutment
LIG.LISD.S.7       104      116      the kit's cells and their abutment
M4.S.3             44       36       wire rules that the technology LEF lacks
M4.S.4             14       8        wire rules that the technology LEF lacks
=================  =======  =======  ============================================

Unchecked
---------

The drc deck saw two draws of a fifth of the die each, which may overlap, so
at least three fifths of the windows were never checked. The fakeram macros are
black boxes, so only their pins, and spacing and shorts to them, were
checked. ASAP7 has no LVS deck, so no device was extracted, and the lvs
check traces the GDS's metal and vias to the cells' pins only. The whole
sign-off and ``make signoff`` were not run with this GDS.
