Flow parasitics fitted to the sign-off's extraction (release 1.2)
=================================================================

Cause
-----

Every physical stage loads the platform's ``setRC.tcl`` and repairs on the
parasitics that it gives. That file sets the cuts Via1 to Via4 to 2 ohm
(the technology LEF has 20), TopVia1 to 0.4 ohm (LEF 4) and Metal1's
capacitance to nearly zero, and its layer and Steiner values come from other
designs. Sign-off extracts with OpenRCX, the kit's rules and the LEF's cut
resistances. On release 1.1's final database (run rel11) the global-route
estimate read the worst setup slack at 8.2815 ns as +0.364 ns where sign-off
read +0.052 ns, and over sign-off's 100 worst endpoints it read them 0.34 ns
better in median and up to 0.96 ns better. The finish stage's repair on the
extraction has been closing that gap.

Method
------

``make rc-fit RC_ODB=... RC_SIGNOFF=...`` runs ``flow/rc_fit.tcl`` and
``flow/rc_fit.py`` on a routed database and the sign-off run that read it,
and writes ``flow/rc_fitted.tcl``. The session estimates the database again
with unit resistance and capacitance on one layer and zero on the rest, so
that each net's total in the written SPEF is its global-route length on that
layer. Two more runs give the via resistance of each estimate with the LEF's
cuts and nothing else, and two give each net's Steiner length with the signal
or the clock wire RC. Each net's total C and R of the sign-off's nominal SPEF
is then fitted to its lengths by non-negative least squares, with the via
resistance held at the LEF's. The fit is at the nominal corner, because the
stages scale the capacitance by 1.12 and 0.88 themselves.

The guides come from the final database. It keeps them for 65,438 of its
65,501 nets, exactly the nets that sign-off extracts. The finish stage's
repair changed 4 cells and routed 8 nets again through the incremental global
route, which writes their new guides, so ``6_grt.odb`` was not needed.

The signal fits take only the 3,895 nets on the worst path of each of the 503
endpoints within 1 ns of failing at sign-off. Over every signal net the Steiner
fit gives 0.1607 fF/um, but the critical nets read 0.1682 fF/um, since the
router detours more in the crowded vertical stage where they run. A first
fit over every net of 20 um or more, with each net's resistance weighted by
its capacitance, left the placement estimate's worst slack at +0.451 ns. Left out of the fits are the 1,399 nets that the database marks as
clock (the clock wire fit takes the 503 nets on the estimator's clock RC),
nets under 5 um, and nets more than 4 median deviations out in log ratio
(6 for C and 2 for R in the layer fit). Metal1 and TopMetal1 carry no global route, so they
keep ``setRC.tcl``'s values.

============  ====================  ====================  ===================
wire RC       setRC.tcl (ohm/um)    fitted (ohm/um)       setRC.tcl, fitted
                                                          (fF/um)
============  ====================  ====================  ===================
Metal2        2.535                 0                     0.169, 0.119
Metal3        1.543                 0.100                 0.183, 0.163
Metal4        0.631                 0.464                 0.166, 0.134
Metal5        0.684                 0.366                 0.086, 0.179
signal wire   2.073                 0.974                 0.173, 0.168
clock wire    2.486                 1.097                 0.145, 0.145
============  ====================  ====================  ===================

The cuts are set by ``apply_lef_cut_resistances`` (``flow/lef_cuts.tcl``),
which reads every CUT layer's RESISTANCE from ``$TECH_LEF`` and gives it to
the database and to the estimator. The fitted file calls it, and the ECO's
extraction, the finish stage's repair extraction and the hand-off use it in
place of their own copies. Each of the three gave an extraction of release
1.1's final database equal to sign-off's (``scripts/same_spef.sh``).

Before and after
----------------

``make rc-correlation`` on release 1.1's final database against run rel11's
sign-off. Setup at 8.2815 ns reads the SDC as ``flow/finish.tcl`` does, on
the slow corner with capacitance times 1.12. The same session on sign-off's
slow SPEF reads +0.052 ns, as sign-off did. These figures are in-sample: the fit was made on the same database. The
section below gives them again on release 1.2's own layout.

Per net, global-route estimate over sign-off's nominal extraction, median
(10% to 90%):

=========================  =====  ===================  ===================
nets                       count  setRC.tcl            fitted
=========================  =====  ===================  ===================
signal nets, C             64039  1.74 (1.08 to 3.66)  1.35 (0.91 to 2.73)
signal nets, R             64039  0.69 (0.44 to 1.12)  1.28 (0.96 to 1.88)
signal nets over 10 fF, C  12023  1.19 (0.69 to 1.48)  1.04 (0.87 to 1.28)
signal nets over 10 fF, R  12023  0.89 (0.64 to 1.28)  1.06 (0.91 to 1.21)
clock-tree nets, C         1399   1.32 (1.02 to 1.67)  1.09 (0.92 to 1.37)
clock-tree nets, R         1399   0.88 (0.67 to 1.34)  1.13 (0.98 to 1.28)
=========================  =====  ===================  ===================

Worst slack (ns), and estimate minus sign-off (ns) over the 100 worst
endpoints of sign-off and of the estimate:

=======================  ============  ============  ==================  ======  ==================  ======
estimate, RC             WNS estimate  WNS sign-off  sign-off's, median  max     estimate's, median  max
=======================  ============  ============  ==================  ======  ==================  ======
global route, setRC.tcl  +0.364        +0.052        +0.340              +0.964  -0.284              +0.446
global route, fitted     +0.022        +0.052        +0.089              +0.414  -0.135              +0.242
placement, setRC.tcl     +0.346        +0.052        +0.269              +0.590  -0.284              +0.464
placement, fitted        +0.327        +0.052        +0.305              +0.581  -0.025              +0.509
=======================  ============  ============  ==================  ======  ==================  ======

Note that sign-off's 100 worst endpoints are, by their choice, those that the
estimate reads too well, and the estimate's own 100 worst are those that it
reads too badly, so the truth lies between the two columns.

What still differs
------------------

- The global-route estimate puts a via at every pin and every layer change
  of the guides, 583,501 in all against the router's 446,044. At the LEF's
  20 ohm, its via resistance alone is 1.23 times the extracted total of the
  median critical net, so the fit gives Metal2 no resistance of its own and
  Metal3 only 0.10 ohm/um, and R still reads high.
- Short nets read high in C (1.35 in median over every signal net), because
  a guide runs from gcell centre to gcell centre. Nets over 10 fF read 1.04.
- The placement estimate is about as far from sign-off after the fit as
  before. Steiner trees see neither detours nor via stacks, and the fit moves
  its error from the sign-off's worst endpoints to the estimate's own.
- The figures are of the final database, whose placement and guides come
  after detailed routing and the finish stage's repair. The tree and
  global-route stages see their own, earlier placement.

Repair margins
--------------

A repair that leaves an endpoint at margin m on the estimate leaves it at
m minus (estimate minus sign-off) at sign-off, at the same period. After the
fit, that difference over sign-off's 100 worst endpoints is +0.089 ns in
median, +0.247 ns at the 90th percentile and +0.414 ns at most on the global
route, and +0.305, +0.476 and +0.581 ns on placement. The stages repair at
the ECO's 8.0 ns, so the base keeps a further 0.28 ns at 8.2815 ns, and the
finish stage repairs what is left on the sign-off's own extraction.

- Global-route repair (``flow/route.tcl``): 0.2 ns before, 0.1 ns now. In
  release 1.1 the 0.2 ns stood against 0.34 ns of median optimism, so the
  median endpoint came out about 0.14 ns short of 8.0 ns at sign-off and the
  ECO closed the rest (19 cells). On the fitted estimate, 0.1 ns puts the
  median endpoint at 8.0 ns at sign-off, the 90th percentile still keeps
  0.13 ns at 8.2815 ns, and the few beyond it (up to 0.41 ns) are the finish
  repair's. Covering the 90th percentile at 8.0 ns as well (0.25 ns) would
  repair paths that the base does not need, at a power cost that the goals
  leave little room for.
- Tree repair (``flow/cts.tcl``): 0.1 ns, unchanged. The placement estimate
  reads sign-off's worst endpoints about 0.3 ns better with the fitted wire
  RC as with the kit's, so the fit gives no reason to move this margin, and
  the global-route repair follows on the closer estimate.

The stages' own databases tell the same. The session of
``scripts/rc_correlation.tcl`` was run by hand on run rel11's ``6_grt.odb``
(global route) and ``5_cts.odb`` (placement estimate), and each endpoint's
slack was set against sign-off's on the final database. The 6_grt figures
include the effect of the finish stage's repair, and the 5_cts figures that
of the global-route repair as well, which is why the tree's differences read
smaller there than on the final database.

=======================  ==========  ==================  ======  ======
estimate, RC             database    sign-off's, median  90%     max
=======================  ==========  ==================  ======  ======
global route, setRC.tcl  6_grt.odb   +0.332              +0.631  +0.964
global route, fitted     6_grt.odb   +0.081              +0.247  +0.412
placement, setRC.tcl     5_cts.odb   +0.214              +0.417  +0.578
placement, fitted        5_cts.odb   +0.237              +0.464  +0.586
=======================  ==========  ==================  ======  ======

These are read on the base at 8.2815 ns.

Release 1.2's final database
----------------------------

Run r12 built the layout of release 1.2 with the fitted file, and
``make rc-correlation`` then read its final database against run r12's
sign-off (``build/demura/rc/correlation.rst``). The fit was not redone, so
these figures are out of sample.

=========================  =====  ===================  ===================
nets                       count  setRC.tcl            fitted
=========================  =====  ===================  ===================
signal nets, C             64240  1.74 (1.08 to 3.65)  1.34 (0.91 to 2.72)
signal nets, R             64240  0.69 (0.44 to 1.12)  1.28 (0.96 to 1.88)
signal nets over 10 fF, C  12115  1.19 (0.68 to 1.49)  1.04 (0.87 to 1.28)
signal nets over 10 fF, R  12115  0.89 (0.63 to 1.28)  1.06 (0.91 to 1.21)
clock-tree nets, C         1417   1.31 (1.01 to 1.68)  1.09 (0.91 to 1.36)
clock-tree nets, R         1417   0.88 (0.67 to 1.35)  1.13 (0.98 to 1.29)
=========================  =====  ===================  ===================

=======================  ============  ============  ==================  ======  ==================  ======
estimate, RC             WNS estimate  WNS sign-off  sign-off's, median  max     estimate's, median  max
=======================  ============  ============  ==================  ======  ==================  ======
global route, setRC.tcl  -0.128        +0.124        +0.015              +0.769  -0.537              +0.155
global route, fitted     +0.329        +0.124        +0.086              +0.386  -0.182              +0.295
placement, setRC.tcl     -0.035        +0.124        +0.224              +0.517  -0.481              -0.215
placement, fitted        +0.309        +0.124        +0.302              +0.576  -0.217              +0.448
=======================  ============  ============  ==================  ======  ==================  ======

The per-net ratios are those of the in-sample table to two digits. The
median error over sign-off's 100 worst endpoints is 0.09 ns as before, but
the worst slack still reads 0.205 ns better on the global-route estimate
(+0.329 against +0.124 ns), not within the 0.1 ns that was hoped for.
Sign-off's 14 worst endpoints are all ``mid_rows_v2`` registers of the
vertical stage, which the estimate reads 0.10 to 0.36 ns better. Their paths
run from the weight registers through fan-out trees of 1x and 2x buffers
into the carry-save chain. On sign-off's worst path (to
``gen_plane[4].mid_rows_v2[5]``, +0.133 ns at sign-off, +0.492 ns estimated)
the long nets read 3 to 26% less capacitance on the estimate than in the
extraction, while their resistance agrees within about 15%:

===========================  ==================  ==================
net                          C, sign-off / est.  R, sign-off / est.
===========================  ==================  ==================
``u_vstage.weight[0]``       128.6 / 95.4 fF     575 / 513 ohm
``net2427`` (buffer tree)    103.5 / 92.6 fF     980 / 1000 ohm
``net1784`` (buffer tree)    56.8 / 48.5 fF      698 / 730 ohm
``_015318_`` (carry-save)    35.1 / 28.4 fF      289 / 336 ohm
===========================  ==================  ==================

These nets run through the densest part of the vertical stage. Whether the
missing capacitance is coupling or detour was not measured, but one fitted
value per layer is an average over the design and cannot follow such a
local difference. The flow therefore keeps the
post-route repair on the extraction as its last guard. On run r12 that
repair upsized one fan-out buffer of such a tree and split two nets over
their limits ("Layout of release 1.2").
