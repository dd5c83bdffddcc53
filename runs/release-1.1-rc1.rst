release-1.1-rc1: both levels from a clean checkout, the strip's drc open
========================================================================

This run was made under the name release-1.1 (its manifest and runs/signoff.csv rows carry that name) and is the
first build of release 1.1. Its strip failed drc, so the release was built again from a clean checkout once the
strip clock rule was mended; that run is release-1.1 (``runs/release-1.1.rst``). This record is kept as it was
written, with the folder of its excerpts renamed.


``make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1`` was run in a fresh clone of commit aab048d, with
``build/`` a link to an empty folder under /var/cache. It built the bank from synthesis to GDS and through its ECO
stage, signed the bank off while its views and the strip were built, signed off the strip, and ran ``make own`` on
the final layouts of both levels. The flow ran at eight threads for the bank and its ECO, six for the top and
fourteen for the top's detailed routing; the whole run took 170 minutes of wall time on the 15-core build
machine.

What the release is built from
------------------------------

The default flow of release 1.0 with the changes of runs bank-route-3, top-route-4 and top-route-5:

* the restated bank port budgets (spine limit, reserve, bank share) and a 150 ps slew bound at the bank inputs;
* BUFx6f bank output drivers, checked at 25 fF;
* the bank's ECO stage on its routed database, every net routed again, as part of ``make bank-final``;
* the strip clock structure to the four bank pins, kept from the tree builder;
* a repeater at the inner bank's spine edge for each of the 456 spine nets into an outer bank, and straight M6
  guides over the inner bank for each of them that global routing zigzags;
* setup data checks at the bank pins that hold the spine to its limits in every repair after the tree;
* a 12 ps hold margin in the top's repairs on the inputs timed from ``clk``.

The bank's flow reproduced bank-route-3's routed bank exactly, and its ECO stage the result recorded there: one pin
moved ahead of a hold buffer, three registers to SLVT, 7 buffers, every net routed again to no violation, setup
-7.53 ps to +0.57 ps at SS.

Sign-off
--------

=====================================  ==============  ==============  ==============  ==============
Figure                                 release-1       release-1.1     release-1       release-1.1
                                       (bank)          -rc1 (bank)     (strip)         -rc1 (strip)
=====================================  ==============  ==============  ==============  ==============
Setup WNS at SS (ps)                   +3.9            +0.6            +24.1           +21.4
Hold WNS at FF (ps)                    +5.3            +8.4            +7.0            +8.5
Slew, capacitance, port buffers        met             met             met             met
IR drop, worst rail                    0.92%           0.93%           1.65%           1.68%
Cells synthesized / placed             12,689 /        12,689 /        16,638 /        16,638 /
                                       14,996          15,124          21,822          22,266
Standard-cell area (um2)               2,250           2,292           3,036           3,115
Power at TT (mW)                       28.8            29.2            130.4           132.6
Routing, LVS                           clean           clean           clean           clean
DRC                                    clean           clean           clean           9 markers
=====================================  ==============  ==============  ==============  ==============

With ``--record`` the runs wrote their figures to runs/signoff.csv::

    SIGNOFF PASS iq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL bauxite_iq (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

The strip's drc found 9 markers of two width rules (``runs/release-1.1-rc1/bauxite_iq_drc.txt``): 3 of M6.W.3 (an M6
wire in the vertical, non-preferred direction may not be an even multiple of the minimum width) and 6 of M7.W.3
(the same for M7 horizontally), all between x = 236.0 and 241.0 um at y = 34.1 to 34.5 um, the row of the strip
clock structure's guided M6 runs beside its east half driver. The structure's non-default rule doubles the width
on M6 and M7 (``flow/scripts/top_strip_clock.tcl``), so every jog and via landing of those nets in the
non-preferred direction is twice the minimum width. The deck ran on 56 of the die's 280 windows, so the rest of the
structure may hold more. The flow's detailed router reported no violation, and the run of top-route-4 that
introduced the structure did not run drc. The markers are listed in ``signoff/pending``; the fix is a rule with the
default width on every layer and double spacing, which needs the strip built again. The strip's ``--release`` run
marks both markers as open under their pending rows and still fails: a release run does not accept open items.
Run top-route-6 routed this strip again with that rule and cleared both rules in the same windows; the flow now
uses it.

The bank's figures were committed (169f894) and ``signoff run --release`` run on the same build from a checkout of
that commit, then the strip's with its pending rows (af33caf)::

    SIGNOFF PASS iq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL bauxite_iq (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

Flat timing
-----------

``make own`` on the layouts of this build (``scripts/flat_timing.sh``, four threads; the reports' heads are in
``runs/release-1.1-rc1/``). Worst slack in ps, with the number of endpoints in each group.

=================  ======  ========  ========  ========  ========  ==========  ==========
Group              Ends    Setup SS  Hold SS   Setup FF  Hold FF   Hold shift  Hold shift
                                                                   SS          FF
=================  ======  ========  ========  ========  ========  ==========  ==========
u_bank0 to spine   438     211.2     45.3      365.2     17.6      45.3        17.6
spine to u_bank0   1,794   79.5      71.6      336.8     34.8      95.6        52.5
u_bank1 to spine   438     247.1     58.2      415.7     18.9      58.2        18.9
spine to u_bank1   1,794   84.7      82.4      394.9     32.7      106.4       50.5
u_bank2 to spine   438     210.7     42.3      419.5     8.0       42.3        8.0
spine to u_bank2   1,794   78.1      89.9      391.9     35.1      114.0       52.8
u_bank3 to spine   438     151.1     60.0      369.7     22.3      60.0        22.3
spine to u_bank3   1,794   57.7      67.7      346.0     31.1      91.7        48.8
all paths          n/a     38.9      29.8      287.6     8.0       29.8        8.0
=================  ======  ========  ========  ========  ========  ==========  ==========

Every group closes setup and hold at both corners in both modes. Hold buffers take 588.1 um2 (8,065 buffers: 3,393
in the spine, 1,168 in each bank), 4.79% of the standard-cell area over both levels (limit under 10%).

=============================================  ===========  ===========  =======
Clock figure (ps)                              SS           FF           Limit
=============================================  ===========  ===========  =======
Flat skew over every flop and macro clock pin  55.6         46.7         100
Insertion, largest late arrival                466.5        299.5        595
Bank pins, late arrival from ``clk``           205.0-208.7  130.7-134.4
Published bank latency against flat, worst     0.7          1.9          15
=============================================  ===========  ===========  =======

The four bank pins arrive within 3.7 ps of each other at both corners, against 1.0 ps on top-route-4's run 2;
``u_bank3``'s pin is the latest. The flat skew rose from 51.0 ps on top-route-5 to 55.6 ps at SS.

Budgets
-------

``scripts/boundary_budgets.tcl`` on the flat strip at SS passes in every group
(``runs/release-1.1-rc1/budgets_slow_func.txt``; the table is in the Bauxite-IQ integration notes, section Bank port
budgets). The spine meets its limits with 14.9 ps on the near tags, 25.0 ps on their valid bits, 31.9 ps on the
dispatch sources, 25.7 ps on ``wr_payload``, 40.6 ps on ``tag_far_`` and 23.9 ps on ``fl_``; the slowest first cell
behind a bank input reads 117.8 ps (``wr_payload``) against the 150 ps bound. Every output group keeps its share
plus reserve, ``nom_`` with 31.9 ps.

Own checks
----------

=============================================  ==================================================================
Check                                          Result
=============================================  ==================================================================
``scripts/scan_shift.sh``                      pass: 8 chains in the bank, 44 in the strip
``scripts/xcheck.sh``                          pass: 0 unknown control outputs after reset
``scripts/flat_timing.sh``                     pass at SS and FF in ``func`` and ``shift``
``scripts/boundary_budgets.tcl``               pass in every group
``scripts/view_compare.sh``                    128 rows; one differs by 10.5 ps (``u_bank3`` payload read, FF
                                               setup, 647 ps of slack), the rest by at most 8.8 ps
``scripts/layout_metrics.tcl``                 every limit met: hold buffers 4.80% of the strip, SLVT 14.71% of
                                               cells (bank 19.91%), bank utilization 52.25% at the floorplan and
                                               58.53% routed, outer channels 8.0 um
=============================================  ==================================================================

``make signoff`` ended with an error, from the strip's sign-off alone; every own check ran and passed.
