release-1.1: both levels from a clean checkout, signed off
==========================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1`` was run in a fresh clone of commit 3c3e9d1, with
``build/`` a link to an empty folder under /var/cache. It built the bank from synthesis to GDS and through its ECO
stage, signed the bank off while its views and the strip were built, signed off the strip, and ran ``make own`` on
the final layouts of both levels. The flow ran at eight threads for the bank and its ECO, six for the top and
fourteen for the top's detailed routing; the whole run took 149 minutes of wall time on the 15-core build
machine, and ``make signoff`` ended without error.

This is the second clean-checkout build of release 1.1. The first, release-1.1-rc1 (``runs/release-1.1-rc1.rst``),
failed the strip's drc on 9 width markers from the strip clock rule's double width on M6 and M7.

What the release is built from
------------------------------

The flow of release-1.1-rc1 with one change: the strip clock structure's non-default rule keeps the default width
on every layer and doubles the spacing (``flow/scripts/top_strip_clock.tcl``; run top-route-6). Everything else is
as recorded there:

* the restated bank port budgets (spine limit, reserve, bank share) and a 150 ps slew bound at the bank inputs;
* BUFx6f bank output drivers, checked at 25 fF;
* the bank's ECO stage on its routed database, every net routed again, as part of ``make bank-final``;
* the strip clock structure to the four bank pins, kept from the tree builder;
* a repeater at the inner bank's spine edge for each of the 456 spine nets into an outer bank, and straight M6
  guides over the inner bank for each of them that global routing zigzags;
* setup data checks at the bank pins that hold the spine to its limits in every repair after the tree;
* a 12 ps hold margin in the top's repairs on the inputs timed from ``clk``.

The bank's inputs did not change, and its flow and ECO stage reproduced release-1.1-rc1's bank exactly: the 23
recorded figures in runs/signoff.csv came out equal to the last digit (setup +0.572 ps at SS, hold +8.38 ps at
FF, 2291.5 um2). The strip's placement and routing differ from release-1.1-rc1 from the clock structure onward.

Sign-off
--------

=====================================  ==============  ===============  ==============
Figure                                 bank (both      strip,           strip,
                                       builds)         release-1.1-rc1  release-1.1
=====================================  ==============  ===============  ==============
Setup WNS at SS (ps)                   +0.6            +21.4            +21.6
Hold WNS at FF (ps)                    +8.4            +8.5             +8.4
Slew, capacitance, port buffers        met             met              met
IR drop, worst rail                    0.93%           1.68%            1.68%
Cells synthesized                      12,689          16,638           16,638
Cells placed                           15,124          22,266           22,242
Standard-cell area (um2)               2,292           3,115            3,113
Power at TT (mW)                       29.2            132.6            132.6
Wire length (um)                       110,820         319,271          319,063
Routing, LVS                           clean           clean            clean
DRC                                    clean           9 markers        clean
=====================================  ==============  ===============  ==============

The bank's figures are those of release-1.1-rc1, which this build repeated.

With ``--record`` the runs wrote their figures to runs/signoff.csv (the strip's four changed figures are in commit
34d238c; the bank's file was unchanged)::

    SIGNOFF PASS iq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bauxite_iq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The strip's drc passed (``runs/release-1.1/bauxite_iq_drc.txt``): no marker of a judged rule in the 56 of the die's
280 windows that the deck ran on, the windows of its default draw. The M6.W.3 and M7.W.3 markers of
release-1.1-rc1 are gone with the double width, and the pending list is empty.

``signoff run --release`` then ran on the same build from checkouts of commits 3c3e9d1 (bank) and 34d238c (strip,
with its recorded figures)::

    SIGNOFF PASS iq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bauxite_iq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing
-----------

``make own`` on the layouts of this build (``scripts/flat_timing.sh``, four threads; the reports' heads are in
``runs/release-1.1/``). Worst slack in ps, with the number of endpoints in each group.

=================  ======  ========  ========  ========  ========  ==========  ==========
Group              Ends    Setup SS  Hold SS   Setup FF  Hold FF   Hold shift  Hold shift
                                                                   SS          FF
=================  ======  ========  ========  ========  ========  ==========  ==========
u_bank0 to spine   438     206.5     43.6      362.3     13.4      43.6        13.4
spine to u_bank0   1,794   75.4      71.6      340.9     34.6      95.4        52.1
u_bank1 to spine   438     241.0     57.7      414.4     19.2      57.7        19.2
spine to u_bank1   1,794   81.2      82.2      396.9     32.2      106.1       49.8
u_bank2 to spine   438     210.6     43.9      420.5     9.8       43.9        9.8
spine to u_bank2   1,794   84.4      90.5      397.4     33.8      114.3       51.4
u_bank3 to spine   438     154.3     40.9      371.1     9.6       40.9        9.6
spine to u_bank3   1,794   64.0      70.3      343.3     33.2      94.2        50.8
all paths          n/a     37.5      29.9      286.4     8.4       29.9        8.4
=================  ======  ========  ========  ========  ========  ==========  ==========

Every group closes setup and hold at both corners in both modes. Hold buffers take 586.4 um2 (8,041 buffers: 3,369
in the spine, 1,168 in each bank), 4.78% of the standard-cell area over both levels (limit under 10%).

=============================================  ===========  ===========  =======
Clock figure (ps)                              SS           FF           Limit
=============================================  ===========  ===========  =======
Flat skew over every flop and macro clock pin  55.2         46.0         100
Insertion, largest late arrival                465.1        298.1        595
Bank pins, late arrival from ``clk``           204.1-206.2  130.1-132.3
Published bank latency against flat, worst     0.7          1.9          15
=============================================  ===========  ===========  =======

The four bank pins arrive within 2.2 ps of each other at both corners (3.7 ps in release-1.1-rc1); ``u_bank1``'s
pin is the latest. The flat skew is 0.4 ps lower than in release-1.1-rc1, 44.8 ps inside the limit at SS.

Budgets
-------

``scripts/boundary_budgets.tcl`` on the flat strip at SS passes in every group
(``runs/release-1.1/budgets_slow_func.txt``; the table is in the Bauxite-IQ integration notes, section Bank port
budgets). The spine meets its limits with 9.9 ps on ``wr_payload``, 19.0 ps on the near tags' valid bits, 22.5 ps
on the near tags, 32.9 ps on the dispatch sources, 30.1 ps on the rest of the dispatch write, 40.3 ps on
``tag_far_`` and 30.0 ps on ``fl_``; the slowest first cell behind a bank input reads 117.8 ps (``wr_payload``)
against the 150 ps bound. Every output group keeps its share plus reserve, ``nom_`` with 35.2 ps.

The tightest group moved between the two builds: ``wr_payload`` arrives 15.8 ps later than in release-1.1-rc1
(9.9 ps inside its limit against 25.7 ps), and the near tags 7.6 ps earlier (22.5 against 14.9 ps). The two builds
differ only in the strip clock structure's rule, so placement and routing of the spine move these arrivals by up
to 16 ps from build to build; behind each spine limit stand the reserve of 40 to 55 ps and the bank's own share.

Own checks
----------

=============================================  ==================================================================
Check                                          Result
=============================================  ==================================================================
``scripts/scan_shift.sh``                      pass: 8 chains in the bank, 44 in the strip
``scripts/xcheck.sh``                          pass: 0 unknown control outputs after reset
``scripts/flat_timing.sh``                     pass at SS and FF in ``func`` and ``shift``
``scripts/boundary_budgets.tcl``               pass in every group
``scripts/view_compare.sh``                    128 rows; one differs by 9.9 ps (``u_bank3`` payload read, FF
                                               setup, 650 ps of slack), the rest by at most 7.1 ps
``scripts/layout_metrics.tcl``                 every limit met: hold buffers 4.79% of the strip, SLVT 14.69% of
                                               cells (bank 19.91%, top 0.68%), bank utilization 52.25% at the
                                               floorplan and 58.53% routed, outer channels 8.0 um
=============================================  ==================================================================

The routed strip's picture, ``doc/images/bauxite_iq_route.png``, is from this build (``flow/scripts/top_image.tcl``
on its 6_final.odb); the bank's, ``doc/images/iq_bank_route.png``, is release-1.1-rc1's, whose bank this build
repeated exactly.
