release-1.2: both levels from a clean checkout, signed off
==========================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.2`` built and signed off both levels in a fresh clone, with
``build/`` a link to an empty folder under /var/cache. The clone was made at commit 5ded59b, the derated macro
checks, and ``make bank-final`` built the bank there from synthesis through its ECO stage, then one pass. That
bank missed setup at SS by 0.12 ps, so the ECO stage became two passes (commits 19dce32 and fd424c0). The first
pass's folders were renamed from ``eco`` to ``eco1``, the name that the two-pass flow gives them, and the second
pass ran at fd424c0. ``make signoff`` then ran at commit c62ac34. The bank's inputs (its RTL, constraints, flow
settings and the first pass's script path) are the same at all three commits, so a clean checkout of the last one
is expected to rebuild this bank, but no such rebuild was made. The bank ran at eight threads, its second ECO pass
at fourteen, the top at six and its detailed routing at fourteen. The bank's flow and first ECO pass took 133 minutes, the second pass 53 minutes, and ``make signoff`` after them (views, strip, both sign-offs and ``make own``) 74 minutes, on the 15-core build machine.

What the release is built from
------------------------------

Release 1.1's flow and layout choices, with these changes:

* the merge grants the oldest nomination bound to each port, and a tag whose bus cycle an earlier grant owns
  waits in the delay line for the first free cycle, by the third cycle after its grant (design review, row 22);
* the APB handshake to the core registers is four-phase, so that a core reset cannot complete an access (row 23);
* the payload macro's setup and hold checks are derated by 10% at both levels, and a typical-only bank view's
  checks at the top (row 24);
* the bank's ECO stage runs a second pass with a clock buffer of its own for a register whose end stays below
  zero (Bauxite-IQ specification, section Clocking).

Bank closure
------------

With the macro checks derated, the bank's routed setup at SS was -14.69 ps before its ECO stage, on the flush
count. The first pass repaired hold (1 end below its margin, 3 buffers beside stubborn ends), moved one pin ahead
of a hold buffer, took five registers to SLVT and ended ``repair_timing`` at +0.93 ps estimated, with no move left
for ``occ_count[4]``. Its full reroute left -0.12 ps on that end (``fl_rob[4]`` through the ROB compares and the
occupancy count, 745 ps of data path into a register clocked 41 ps before the bank's mean). A trial second pass
that sized again on the extracted bank found no move either (-0.003 ps estimated) and, through one buffer
removal timed on estimates, cost the wakeup ends about 5 ps. The second pass as committed swaps register flavours
again and puts a BUFx2 in front of ``occ_count[4]``'s clock pin, which moves its end from -0.09 to +24.15 ps while
its paths out keep 80.3 ps and its input hold 33.8 ps.

===================================  ==============  ==============  ==============
ECO gate figure (ps)                 routed          first pass      second pass
===================================  ==============  ==============  ==============
Setup, SS                            -14.69          -0.12           +2.82
Hold, SS                             +12.98          +14.00          +13.27
Setup, FF                            +93.55          +92.09          +93.67
Hold, FF                             +1.34           +7.31           +8.09
===================================  ==============  ==============  ==============

Both passes routed every net again to no violation. The payload macro's write pins, whose 50 ps checks are now
55 ps, got 51 hold buffers of their own after the clock tree.

Sign-off
--------

=====================================  ==============  ==============  ==============
Figure                                 bank            strip           strip,
                                                                       release-1.1
=====================================  ==============  ==============  ==============
Setup WNS at SS (ps)                   +2.8            +23.6           +21.6
Hold WNS at FF (ps)                    +8.1            +4.8            +8.4
Slew, capacitance, port buffers        met             met             met
IR drop, worst rail                    0.93%           1.67%           1.68%
Cells synthesized                      12,689          14,039          16,638
Cells placed                           15,216          19,608          22,242
Standard-cell area (um2)               2,302           2,780           3,113
Power at TT (mW)                       29.1            131.1           132.6
Wire length (um)                       111,173         307,183         319,063
Routing, LVS, DRC                      clean           clean           clean
=====================================  ==============  ==============  ==============

The strip lost 2,599 synthesized cells with the merge's refusal, hold and shadow logic. The bank's figures
against release 1.1: setup +0.6 to +2.8 ps, hold +8.4 to +8.1 ps with its macro checks now 10% larger, 10.7 um2
more cells. With ``--record`` the runs wrote their figures to runs/signoff.csv; the bench figures were renewed
with ``--only design,bench --record`` on the final testbench (commit 81fd326), which flushes more often
(``bench_flushes`` 255 to 267), and the file is committed at 9440e13::

    SIGNOFF PASS iq_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS bauxite_iq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock was not compared in the build's clone, which had no copy of the locked limits beside it; the
``--release`` runs below compared it. The strip's drc passed on the 56 windows of its default draw
(``runs/release-1.2/bauxite_iq_drc.txt``), and the pending list is empty.

``signoff run --release`` then ran on the same build from a checkout of commit 9440e13::

    SIGNOFF PASS iq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bauxite_iq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing
-----------

``make own`` on the layouts of this build (``scripts/flat_timing.sh``, four threads; the reports' heads are in
``runs/release-1.2/``). Worst slack in ps, with the number of endpoints in each group.

=================  ======  ========  ========  ========  ========  ==========  ==========
Group              Ends    Setup SS  Hold SS   Setup FF  Hold FF   Hold shift  Hold shift
                                                                   SS          FF
=================  ======  ========  ========  ========  ========  ==========  ==========
u_bank0 to spine   410     207.4     37.9      361.5     10.9      37.9        10.9
spine to u_bank0   1,794   118.1     76.4      362.2     38.2      97.1        53.9
u_bank1 to spine   410     272.7     34.4      411.0     6.8       34.4        6.8
spine to u_bank1   1,794   137.9     89.1      403.9     31.3      109.8       47.0
u_bank2 to spine   410     287.0     31.9      421.1     4.6       31.9        4.6
spine to u_bank2   1,794   91.5      87.1      397.2     34.6      107.8       50.3
u_bank3 to spine   410     232.5     45.0      376.8     11.4      45.0        11.4
spine to u_bank3   1,794   77.7      66.6      338.2     30.2      87.3        45.9
all paths          n/a     40.0      28.5      257.0     4.6       28.5        4.6
=================  ======  ========  ========  ========  ========  ==========  ==========

Every group closes setup and hold at both corners in both modes. A bank now sends 410 ends to the spine
(438 in release 1.1), since the merge's nomination registers no longer hold the decoded bus-cycle needs and hold
flags. Hold buffers take 589.1 um2 (8,080 buffers: 3,136 in the spine, 1,236 in each bank), 4.93% of the
standard-cell area over both levels by the layout metrics (limit under 10%).

=============================================  ===========  ===========  =======
Clock figure (ps)                              SS           FF           Limit
=============================================  ===========  ===========  =======
Flat skew over every flop and macro clock pin  51.9         41.1         100
Insertion, largest late arrival                455.9        287.5        595
Bank pins, late arrival from ``clk``           198.5-201.7  125.8-129.1
Published bank latency against flat, worst     0.6          1.8          15
=============================================  ===========  ===========  =======

Budgets
-------

``scripts/boundary_budgets.tcl`` on the flat strip at SS passes in every group
(``runs/release-1.2/budgets_slow_func.txt``). The spine meets its limits with 5.0 ps on ``wr_payload``, 26.5 ps
on the near tags, 61.3 ps on their valid bits, 34.2 ps on the dispatch sources, 25.5 ps on the rest of the
dispatch write, 47.7 ps on ``tag_far_`` and 30.6 ps on ``fl_``; the slowest first cell behind a bank input reads
125.7 ps (``wr_payload``) against the 150 ps bound. Every output group keeps its share plus reserve. The
``wr_payload`` arrival moved again between builds (9.9 ps inside its limit in release-1.1, 25.7 ps in
release-1.1-rc1), within the 50 ps reserve behind the limit.

Function
--------

``+test=sustained`` issues 4.0000 uops a cycle over 16,000 cycles; the same test on release 1.1's merge gave
3.7564, and the other mixes 3.85 to 3.93 against 4.0000 now. ``scripts/apb_race.sh`` passes 3,360 cases, of which
124 failed on release 1.1's handshake. Bench, coverage (lines and branches 100% at both levels) and mutants (no
survivor at either level on the final testbench) pass in the sign-off runs above.

Own checks
----------

=============================================  ==================================================================
Check                                          Result
=============================================  ==================================================================
``scripts/scan_shift.sh``                      pass: 8 chains in the bank, 44 in the strip
``scripts/xcheck.sh``                          pass: 0 unknown control outputs after reset
``scripts/flat_timing.sh``                     pass at SS and FF in ``func`` and ``shift``
``scripts/boundary_budgets.tcl``               pass in every group
``scripts/view_compare.sh``                    128 rows; one differs by 9.3 ps (``u_bank3`` payload read, FF
                                               setup, 659 ps of slack), the rest by at most 6.7 ps
``scripts/layout_metrics.tcl``                 every limit met: hold buffers 4.93% of the strip, SLVT 15.55% of
                                               cells (bank 20.34%, top 0.86%), bank utilization 52.25% at the
                                               floorplan and 58.76% routed, outer channels 8.0 um
``scripts/derate_check.tcl``                   pass at SS and FF on the placed bank (``make ci``); fails on the
                                               constraints of release 1.1
=============================================  ==================================================================

The routed pictures of both levels, ``doc/images/bauxite_iq_route.png`` and ``doc/images/iq_bank_route.png``, are
from this build.

Not checked here: a clean rebuild at commit 9440e13, which would run the first ECO pass into ``eco1`` directly; the
port margins of the integration notes, which were measured on release 1.1's layout and not again.
