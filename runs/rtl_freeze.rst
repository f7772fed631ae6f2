RTL freeze
==========

The RTL is frozen at commit ``35ede65``. No file under ``rtl/`` has changed
since. From here on an RTL change needs a reason from a report, a review or
a failing test, and the change and its reason are recorded here.

At the freeze:

* the bench passes all 12 runs on the RTL, and on the synthesized and routed
  netlists from three random starts and from all ones;
* coverage is 99.7% of lines and 99.7% of branches (bars 90%), with one
  written exclusion in ``signoff/btbp.toml``;
* 29 of 30 mutants over all modules and 18 of 20 in control logic are
  caught (bars 26 and 14);
* synthesis gives 38,663 cells, of which 10,053 are registers.

Outline
-------

The outline that 54% utilization gives is fixed with the RTL. Utilization
is counted as the plan defines it: cells, taps and macros over the core less
the keep-out.

==========================  =========================
Item                        Value
==========================  =========================
standard cells, placed      7,204 um2
tap cells                   262 um2
macros                      25,281 um2
core                        289.98 x 207.90 um
core less keep-out          59,711 um2
utilization at placement    54.84%
die                         294.30 x 212.22 um
==========================  =========================

After the clock tree, hold repair and routing the standard-cell area is
8,111 um2 (the sign-off's figure on the routed layout, without fill, decap
and taps).
