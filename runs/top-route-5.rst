top-route-5: the core inputs' hold for flat timing, and the crossings' zigzag
=============================================================================

Two trials on the placed strip of top-route-4 run 2 and the bank of bank-route-3 with its views, ORFS called stage
by stage (six threads, four for run 1's detailed routing), each for one question that the release run depends on.

Run 1: a hold margin on the core inputs
---------------------------------------

Top-route-4 run 2 missed flat hold at FF by 4.1 ps on the ``dsp_payload`` inputs into the dispatch lanes' payload
registers, while the top's own sign-off had +5.0 ps there. Both count the inputs' minimum delay of zero from the
register nearest a mean clock arrival: sign-off and the flow from the spine's registers, flat timing from every
register of the strip, where the bank flops make the reference 8 to 10 ps earlier at FF. From the tree step on, the
flow's repairs now hold the inputs timed from ``clk`` to a minimum input delay 12 ps below zero
(``TOP_INPUT_HOLD_MARGIN``, ``flow/scripts/top_post_cts.tcl``); sign-off and flat timing keep the zero. The run
started from the tree step.

=========================================  =====================  =====================
Figure                                     top-route-4, run 2     run 1
=========================================  =====================  =====================
Hold buffers inserted at the tree step     2,441                  3,010
Hold buffers inserted at global route      228                    241
Global routing overflow                    0                      0
Detailed routing                           0 violations           0 violations
Flat hold, FF func, ``dsp_`` inputs        -4.1 ps                +8.9 ps
Flat hold, FF func, ``ld_``, ``fl_``       +5.8, +3.4 ps          +13.0, +12.2 ps
Flat hold, FF func, worst                  -4.1 ps                +0.4 ps (``scan_in[42]``)
Flat setup, SS func                        +30.8 ps               +17.0 ps
Flat skew, SS / FF                         50.7 / 36.0 ps         51.0 / 35.4 ps
Hold-buffer share, both levels             4.37%                  4.71%
=========================================  =====================  =====================

Flat timing passes at SS and FF in ``func`` (``scripts/flat_timing.sh``). The worst flat hold moved to the core
scan inputs, whose minimum delay counts from the same reference: ``scan_in[42]`` into the SI pin of a lane 3
register at +0.4 ps. The margin therefore covers the core chains' ``scan_in`` too (``TOP_INPUT_HOLD_PORTS``); the
last chain's input shifts on ``pclk`` and is left out by the constraints' own rule. That setting was not run in
this trial.

The flow's final report has one slew miss, 180.8 ps at ``u_bank0/wr_payload[33]`` against the views' 150 ps bound.
Its crossing net runs 187 um where the repeater is 77 um from the pin, 72 um of it on M7: the global router had
routed it over ``u_bank1`` in a zigzag of M6 rows joined by M7 jogs, and the crossing nets are kept from repair.

Run 2: crossings guided straight
--------------------------------

The global router counts 6 of the 8 or 9 M6 tracks in a gcell over a bank (``flow/scripts/top_fastroute.tcl``), and
the outer banks' pins stand up to 21 in 2 um of edge, so where they are densest it routes the crossings over the
inner bank in zigzags. In run 1, 222 of the 456 crossing nets have an M7 jog over the inner bank (147 nets with more
than 5 um of M7 guide in top-route-4 run 2, 169 in run 1). A new step before detailed routing
(``top_crossing_guides.tcl``, trial) gives each such net guides of its own: one straight M6 run over the inner bank
in the least used gcell row within three rows of its pin's, counting the M6 use of every net's guides at the bank's
middle column, with the row changes on M5 in the outer channel and in the spine. 125 of the 222 runs moved off their
pin's row, and no row over an inner bank carries more than 6 nets, as before.

Run 2 starts from run 1's global route.

========================================================  =====================  =====================
Figure                                                    run 1                  run 2
========================================================  =====================  =====================
Detailed routing                                          0 violations           0 violations
Flow's final report, slew misses                          1 (180.8 ps)           none
Slowest functional bank input, SS (views' bound 150 ps)   180.8 ps               102.0 ps (``gnt_valid[0]``)
Crossing ``u_bank0/wr_payload[33]``: wire, of it M7       187 um, 72 um          80 um, none
Flow's final report, worst setup                          -0.9 ps                +2.0 ps
Flat setup SS, hold FF (func)                             +17.0, +0.4 ps         +21.2, -1.6 ps
Flat skew, SS / FF                                        51.0 / 35.4 ps         51.2 / 35.8 ps
Budget check, spine's side (SS)                           not run                PASS in every group
========================================================  =====================  =====================

The slowest functional bank input of run 2 is in line with the straight crossings (the worst slews of run 1 after
the zigzag were 142.7 ps on ``u_bank3/tag_near_tag[6]`` and 121.4 ps on ``u_bank0/wr_payload[32]``). The flat
hold miss of run 2 is ``scan_in[42]`` into the same lane 3 register's SI pin, at -1.6 ps: run 2 keeps run 1's
placement and repairs, which did not yet hold the scan inputs to the margin. ``scan_en`` reaches the inner banks
with up to 200 ps of slew; it is no functional input, and its bound there is the cells' own.

The guides step is now part of the default flow (``flow/scripts/top_pre_route.tcl`` before detailed routing), with
the core scan inputs under the hold margin. Both come together for the first time in the release run.
