release-1: both levels from a clean checkout, signed off
========================================================

``make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1`` was run in a fresh clone of commit 7556308, with
``build/`` a link to an empty folder under /var/cache. It built the bank from synthesis to GDS, signed it off while
its views and the strip were built, signed off the strip, and ran ``make own`` on the final layouts of both levels.
The flow ran at eight threads for the bank, six for the top and fourteen for the top's detailed routing, and the
whole run took 123 minutes of wall time on the 15-core build machine, while other jobs shared it.

What changed since the second pass
----------------------------------

Bank port budgets
  The near tags, the dispatch sources and their valid bit meet in the ready bits' compares. Timed flat on the
  layouts of own-checks-2, the spine delivered them 65 ps (tags), 47 ps (tag valid bits) and 91 ps (sources) inside
  their 826 ps budget, while the bank alone missed its 350 ps share by 35 ps. These pins now have shares of their
  own (400, 380 and 400 ps, and 500 ps for ``nom_``), with each row's sum unchanged (Bauxite-IQ specification,
  section Timing across the boundary). On the routed bank of bank-route-2 the new budgets gave +18.2 ps on the near
  tags, +22.6 ps on the sources, +24.7 ps on the valid bits and +11.9 ps on ``nom_`` at SS. This is the third
  attempt at the wakeup miss, after the far-hit folding of bank-route-2 and its two variants judged at the tree.

Bank repair margin
  A trial build with the new budgets (commit eab2657) repaired setup to +0.06 ps after global routing and lost 8 ps
  in detailed routing, so sign-off found -5.4 ps on a near tag into a ready flop (11 endpoints). Repair now aims at
  15 ps (``SETUP_SLACK_MARGIN``).

Bank macro inputs
  The first clean-checkout build of these settings (commit 7556308) closed the bank's setup at +1.8 ps but missed
  hold at FF by 2.9 ps on two payload macros' ``wen_in`` (``wr_valid`` through two hold buffers). The macros are
  clocked 46 ps after the reference register and need 50 ps of hold, and repair had stopped at +4 ps there after
  global routing. After the flow's repair at the tree, every macro input still short of a 15 ps hold margin, with
  four times that in setup, now gets a buffer of its own (51 in this build). That build ran to its
  end: its top signed off with setup +20.7 ps and hold +7.7 ps, and failed only on one slew pin at 327.5 ps
  against 320 ps, and its own checks all passed.

Top electrical rules
  Every repair of the top aims 30% below the slew limit and 20% below the capacitance limit, since routed wires
  over the banks came out longer than global routing's estimate (top-route-2: 18 pins up to 425 ps, one at
  23.4 fF). The stitcher now buffers each ``scan_out`` port, because the chains are joined after the flow's port
  buffering. A first version marked those buffers dont_touch, which stopped repair from buffering the last flops'
  other loads (RSZ-3006), and was dropped. The top also repairs setup to 10 ps, since flat timing counts the top's
  port budgets from a later reference than the top's own sign-off (own-checks-2: -1.2 ps flat against +4.3 ps).

A trial strip with these settings, built on the banks of bank-route-2, routed with no violations and signed off
with every check passing except the level check (its bank was not a pass) and the record: setup +16.0 ps at SS,
hold +7.7 ps at FF, no slew, capacitance or port-buffer miss, IR drop 1.66%. It placed 1,065 more hold buffers
than top-route-2 (2,989 at the tree against 1,924), probably because hold repair must then keep 10 ps of setup on
every path that it delays.

Hand-off
  ``make`` now writes the SDC of each mode, resolved on the routed design, and a manifest of every file with its
  size, digest, run and commit. ``make own`` also reports the bank's budgets against the flat strip
  (``scripts/boundary_budgets.tcl``) and compares the bank views with flat timing (``scripts/view_compare.sh``),
  and the flat check counts each group's endpoints and attributes the hold buffers by bank and direction.

Sign-off
--------

=====================================  ==============  ==============  ==============  ==============
Figure                                 bank-route-2    release-1       top-route-2     release-1
                                       (bank)          (bank)          (strip)         (strip)
=====================================  ==============  ==============  ==============  ==============
Setup WNS at SS (ps)                   -35.1           +3.9            +4.3            +24.1
Hold WNS at FF (ps)                    +0.1            +5.3            +8.6            +7.0
Slew, capacitance, port buffers        met             met             19 pins, 11     met
                                                                       ports
IR drop, worst rail                    0.92%           0.92%           1.66%           1.65%
Cells synthesized / placed             12,675 /        12,689 /        16,638 /        16,638 /
                                       15,011          14,996          21,882          21,822
Standard-cell area (um2)               2,261           2,250           2,982           3,036
Power at TT (mW)                       28.9            28.8            130.6           130.4
=====================================  ==============  ==============  ==============  ==============

Both levels route with no violation and are DRC and LVS clean. With ``--record`` the runs wrote their figures to
runs/signoff.csv, and each failed only on the project's pending list, whose rows for the items fixed here were
still in the clone (the bank's two slack rows, and so the strip's level check)::

    SIGNOFF FAIL iq_bank (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
      fail pending/setup/func/SS: nothing fails under the pending row iq_bank:slack:setup/func/SS: remove the row
    SIGNOFF OPEN bauxite_iq (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures and the pending list without those rows were committed (b51c580), and ``signoff run
--release`` was then run at both levels on the same build from a checkout of that commit::

    SIGNOFF PASS iq_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bauxite_iq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The manifest of this build names commit 0f1da95 "with uncommitted changes": the bank's sign-off, run alongside
the views, had already written runs/signoff.csv in the clone.

Flat timing
-----------

``make own`` on the layouts of this build (``scripts/flat_timing.sh``, four threads). Worst slack in ps, with the
number of endpoints in each group, and the hold buffers that serve each group, over both levels.

=================  ======  ========  ========  ========  ========  ==========  ==========  =======  ========
Group              Ends    Setup SS  Hold SS   Setup FF  Hold FF   Hold shift  Hold shift  Hold     Area
                                                                   SS          FF          buffers  (um2)
=================  ======  ========  ========  ========  ========  ==========  ==========  =======  ========
u_bank0 to spine   438     159.3     82.3      366.5     28.0      82.3        28.0        2        0.15
spine to u_bank0   1,794   31.5      88.7      351.1     32.8      89.6        37.6        657      47.90
u_bank1 to spine   438     185.8     101.0     395.1     41.5      101.0       41.5        22       1.60
spine to u_bank1   1,794   83.3      87.7      407.8     20.2      88.6        25.0        657      47.90
u_bank2 to spine   438     230.8     90.6      421.9     32.8      90.6        32.8        15       1.09
spine to u_bank2   1,794   65.5      37.2      403.3     12.8      38.1        17.6        657      47.90
u_bank3 to spine   438     149.6     95.6      384.3     42.1      95.6        42.1        0        0.00
spine to u_bank3   1,794   38.4      97.4      355.7     39.3      98.2        44.2        657      47.90
all paths          n/a     12.3      20.2      258.4     6.7       21.0        6.7         7,729    563.55
=================  ======  ========  ========  ========  ========  ==========  ==========  =======  ========

Every group closes setup and hold at both corners in both modes. The spine-to-bank buffers all sit inside the
banks on paths from their input ports (657 in each bank), and the bank-to-spine ones in the spine. Of the rest,
2,404 serve scan paths and 2,560 the strip's input ports. Hold buffers take 563.6 um2, 4.68% of the 12,037 um2
of standard cells over both levels (limit under 10%).

Clock latency of each bank, late arrivals from its ``clk`` pin, in ps:

======  ===========  ===========================  ===========================  ========================
Corner  Bank         Minimum, published and flat  Maximum, published and flat  Mean, published and flat
======  ===========  ===========================  ===========================  ========================
SS      ``u_bank0``  200.8, 202.2                 241.8, 243.2                 209.6, 211.0
SS      ``u_bank1``  200.8, 204.6                 241.8, 245.7                 209.6, 213.4
SS      ``u_bank2``  200.8, 203.0                 241.8, 244.0                 209.6, 211.8
SS      ``u_bank3``  200.8, 205.1                 241.8, 246.1                 209.6, 213.9
FF      ``u_bank0``  118.3, 117.6                 151.2, 150.6                 127.7, 127.0
FF      ``u_bank1``  118.3, 119.2                 151.2, 152.2                 127.7, 128.6
FF      ``u_bank2``  118.3, 118.4                 151.2, 151.3                 127.7, 127.7
FF      ``u_bank3``  118.3, 119.4                 151.2, 152.3                 127.7, 128.7
======  ===========  ===========================  ===========================  ========================

The largest difference is 4.3 ps (SS, ``u_bank3``) against the 15 ps limit.

==================================  ==========  ==========  ========
Clock figure (ps)                   SS          FF          Limit
==================================  ==========  ==========  ========
Insertion, largest late arrival     454.1       303.6       595
Skew, nominal                       100.8       83.5        100
Bank clock pin arrival, late        177.7 to    125.0 to
                                    208.5       151.5
==================================  ==========  ==========  ========

The skew misses at SS by 0.8 ps (own-checks-2: 63.0 ps). The earliest registers are the dispatch register of
lane 2 (321.2 ps nominal), which hangs one trunk net above the spine's other registers so that the ``dsp_``
budget holds, and the latest are the payload macros of ``u_bank1`` (422.0 ps), whose clock pin the top tree
reaches 20 to 30 ps after the other banks' at both corners. Balancing ``u_bank1``'s branch against the other three
would take most of that back, and is the fix for the next pass. The miss stands in the pending list.

Bank budgets against the flat strip
-----------------------------------

``scripts/boundary_budgets.tcl`` at SS in ``func``, in ps after each bank's mean register clock, over the four
banks::

    group                dir   pins  budget  arrival  required   driver  receiver    setup
    tag_near_tag         in      32     776    738.7     750.5     37.3     -25.5     39.0
    tag_near_valid       in       4     796    763.1     779.3     32.9     -16.7     38.4
    wr_src,wr_valid      in      19     776    712.3     761.7     63.7     -14.3    129.5
    wr_rest              in      22     826    818.7     826.8      7.3       0.8     31.5
    wr_payload           in      92     600    551.3     630.1     48.7      30.1    110.4
    gnt_valid            in       2     826    624.9     804.2    201.1     -21.8    209.2
    tag_far,fl,en,rst_n  in      48     300    468.7     312.9   -168.7      12.9     43.1
    nom                  out     46     500    486.5     598.3     13.5      98.3    149.6
    rd                   out    216     450    347.4     764.0    102.6     314.0    447.0
    counts               out     12     300    249.1     660.5     50.9     360.5    494.2

The spine now keeps every new share (driver margin 13 to 64 ps). Flat, the bank side of several inputs needs its
data 14 to 26 ps before the budget: the required time at the first cell inside the bank carries the derate of the
top's tree and the later clock of the capturing flop, which the bank's own constraints leave out. Every group
closes with setup to spare, 31.5 ps at the least. The far tags still reach the banks 169 ps after their 300 ps
budget, which the banks absorb.

Bank views against flat timing
------------------------------

``scripts/view_compare.sh`` timed every bank pin group through the bank's Liberty views and flat, at SS and FF,
setup and hold: 128 rows, and none differs by more than 10 ps.

Excerpts of the flat reports are in ``runs/release-1/``: the summary of each corner and mode, the worst setup
path into ``u_bank0`` at SS (31.5 ps) and the worst hold path into ``u_bank0`` at FF (32.8 ps). ``make own`` writes
the whole reports, with the worst path of every group, into
``build/own/flat/`` (``FLAT_CORNER=slow SIGNOFF_MODE=func sta -exit scripts/flat_timing.tcl`` for one of them).
