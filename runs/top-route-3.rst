top-route-3: the flat skew, the crossing nets and the ECO stages
================================================================

Release-1 missed one of the project's own checks: the flat skew over every flop and macro clock pin was 100.8 ps at
SS against 100 ps (83.5 ps at FF). This record holds the trials that found the cause and the fix, run from the
release-1 build's placement with the bank of release-1 and its views unchanged, six threads a stage (run 1
routed with eight threads, run 2 with six, run 3 with twelve), from the flow of commits 0686577 and later. No trial met every check, so the
changes are flow settings that are off by default (``TOP_BANK_PIN_BALANCE = 1`` for run 1; with
``TOP_CROSSING_BUFFER = BUFx6f_ASAP7_75t_L`` for run 2; with ``TOP_CROSSING_REPAIR = 1`` for run 3), and release-1
stays the layout of record. A clean-checkout
run of 0686577 was started and stopped after its bank, once run 2 had shown the result.

Cause
-----

The extremes of the skew were the dispatch registers of lane 2 at 321.2 ps nominal and the macros of ``u_bank1`` at
422.0 ps. The first are hung one trunk net high for the ``dsp_`` input budget, within the 44 ps that the tree step
allows them. The second came from the top tree: the tree builder clustered the clock pins of ``u_bank0`` and
``u_bank1`` onto one leaf buffer, ``clkbuf_leaf_3_clk`` at x = 73.5 um in the outer channel, whose net then runs
across ``u_bank1`` to that bank's pin on its spine-facing edge at x = 144.5 um, beside the buffer that drives the
leaf. The bank pins' late arrivals at SS on release-1 were 181.4, 208.5, 189.5 and 177.7 ps.

Attempt 1: bank clock pins (``flow/scripts/top_post_cts.tcl``)
--------------------------------------------------------------

After the tree is built, each bank pin that arrives more than half a buffer (half of the smallest delay of the bank
pins' drivers, 30.5 ps) after the mean of the other three gets buffers of its own beside the pin, fed from the tree
net above its driver that, with the number of buffers in series, brings it nearest that mean; one buffer more or
less is then tried while it brings the pin nearer. At the tree step, with placement parasitics:

=========================  ==========  ==========  ==========  ==========
Bank clk pin (ps, SS)      u_bank0     u_bank1     u_bank2     u_bank3
=========================  ==========  ==========  ==========  ==========
Before                     211.9       233.4       213.7       210.9
After                      211.9       205.7       213.7       210.9
=========================  ==========  ==========  ==========  ==========

``u_bank1/clk`` is now driven by two BUFx24 from ``clknet_1_0_0_clk``, the net whose buffer stands at the bank's
edge. The trunk step that follows then found the spine 21.6 ps after the banks (14.5 on release-1), since the bank
mean fell.

Run 1 (attempt 1 alone), routed with no violation and flat timing on the routed strip (``scripts/flat_timing.sh``):

==========================================  ===============  ===============
Figure                                      release-1        run 1
==========================================  ===============  ===============
Flat skew, nominal, SS                      100.8            79.9
Flat skew, nominal, FF                      83.5             60.6
Flat insertion, largest late arrival, SS    454.1            428.9
Flat insertion, largest late arrival, FF    303.6            277.2
Flat setup, worst, SS func                  +12.3            +16.1
Flat hold, worst, FF func                   +6.7             +5.7
Bank pin arrivals, SS                       181.4, 208.5,    182.4, 174.8,
                                            189.5, 177.7     184.9, 163.2
Bank latency against published, worst       4.3 SS, 1.1 FF   3.6 SS, 0.9 FF
Hold-buffer share, both levels              4.68%            4.72%
Slew misses in the flow's final report      0                1
==========================================  ===============  ===============

Run 1 left one slew miss: ``wire7985/A`` at 338.3 ps against 320 ps at SS. Its net is ``rd_payload[150]`` of
``u_bank3``, which runs from the bank's pin at x = 324.4 um over ``u_bank2`` to the buffer at x = 246.5 um, on the
spine side of ``u_bank2``. The same pin read 350.2 ps after global routing and its repair, so the repair had
reported it fixed: it had buffered the net along the wire, over the inner bank where no cell can stand, and
legalization moved the buffer to the spine side, so the bank's own output drove the whole crossing. Release-1 had
no such pin by chance of placement.

The ECO stage on run 1
----------------------

``make do-top-eco`` on run 1 repaired that pin (12 new cells, 14 resized, 31 nets routed again with the other nets
held), but the variant's final report then showed 7 slew misses up to 526.0 ps on three ``B2`` pins behind one of
the new buffers, and its gate failed on setup at FF, 261.62 ps before and 261.40 ps after. The ECO stage cannot
place a buffer over a bank either, so it is no fix for a crossing net; it stays a separate stage and is not part of
``make signoff``.

The bank's ECO stage (``make do-bank-eco``), run for the first time on the release-1 bank, found nothing to repair
(hold +5.32 ps at FF, no endpoint below the 5 ps margin) and then stopped in detailed routing on an empty guide set
(DRT-0626). It now routes nothing when no net lost its wires, and its gate compares the figures at the 0.01 ps that
its figures file keeps (an unchanged database had failed on 3.8876 against 3.89). Run again, the stage passed at
every corner with the figures unchanged: setup +3.89 ps SS, +92.17 ps TT, +106.69 ps FF; hold +23.08, +17.57 and
+5.32 ps. Its bad-input cases (``tests/cases/eco_bad_inputs.sh``): the new setup-loss case (the ECO must gain 1 ps)
and the hold-margin and missing-database cases fail as expected; the unrepaired case is skipped, since the release-1
bank has no hold miss to leave unrepaired.

Attempt 2: repeaters for the crossing nets (``flow/scripts/top_crossing.tcl``)
------------------------------------------------------------------------------

Before the placement's repair, every output net of an outer bank whose loads lie beyond the inner bank gets a
BUFx6f in the middle of the outer channel, at the pin's height (the specification's channel plan had counted one
repeater a net there): 248 nets of ``u_bank0`` and 239 of ``u_bank3``. Run 2, attempts 1 and 2, from the placement's
repair on:

==========================================  ===============  ===============
Figure                                      run 1            run 2
==========================================  ===============  ===============
Slew misses found by the placement repair   not kept         183
Slew misses found by the repair after GRT   248              159
Buffers inserted by the repair after GRT    176              72
Slew and capacitance misses after GRT       1 (350.2 ps)     0
Setup after GRT, SS (estimate)              not kept         +22.0
Hold after GRT (estimate)                   not kept         +9.8
==========================================  ===============  ===============

The tree step of run 2 gave the same bank pin balance (``u_bank1`` from 233.4 to 205.7 ps) and did not hang the
lane 2 dispatch branch higher, since its trunk came out one buffer different. Routed (nine iterations to zero
violations, 39.5 min on six threads), the final report has no slew or capacitance miss and setup +24.2 ps, but flat
timing misses twice:

==========================================  ===============  ===============  ===============
Figure                                      release-1        run 1            run 2
==========================================  ===============  ===============  ===============
Flat skew, nominal, SS                      100.8            79.9             **101.0**
Flat skew, nominal, FF                      83.5             60.6             82.7
Flat insertion, largest late arrival, SS    454.1            428.9            439.7
Flat setup, worst, SS func                  +12.3            +16.1            +23.2
Flat hold, worst, FF func                   +6.7             +5.7             **-2.7**
Bank pin arrivals, SS (u_bank0 to 3)        181.4, 208.5,    182.4, 174.8,    197.4, 176.7,
                                            189.5, 177.7     184.9, 163.2     185.1, 169.7
Slew misses in the flow's final report      0                1                0
==========================================  ===============  ===============  ===============

The skew's extremes in run 2 are the macros of ``u_bank0`` (408.4 ps nominal) and the payload registers of issue
port 2 on side 1 (307.4 ps). ``u_bank0``'s pin is fed by ``clkbuf_leaf_3_clk`` in the outer channel, whose input net
runs from ``clkbuf_1_0_0_clk`` at the spine-facing edge of ``u_bank1`` across that bank on M6 and M7; the router
detoured it between 53 and 60 um in y. At the tree step, on placement parasitics, the four pins lay within 8 ps
(205.7 to 213.7 ps); after global routing they read 238.2, 195.1, 200.9 and 192.9 ps, and routed 197.4 to 169.7 ps.
The balance is therefore made on figures that routing does not keep. The hold miss is ``dsp_payload[112]`` into
the lane 1 dispatch register at FF: with the lanes not hung higher, that register is clocked 56 ps after the
register that the flat check takes as the input delay's reference (one in ``u_bank2``), and the spine as a whole
came 18.6 ps after the banks at the tree step against 14.5 ps on release-1.

Attempt 3: attempt 1, and a repair of the crossing outputs after global routing (``flow/scripts/top_post_grt.tcl``)
-------------------------------------------------------------------------------------------------------------------

Attempt 2 changed the placement, so run 3 keeps release-1's placement and attempt 1's tree (its tree database is
bit for bit run 1's, sha1 9ba3565) and mends only the nets that need it, after global routing and its repairs: each
net driven by a bank output whose slew at a load is over the flow's margined limit (224 ps, 30% under 320 ps) gets a
BUFx6f beside the bank pin, outside the bank's halo, and the changed nets are routed again. The same eleven nets as
in run 1 were found, five of ``u_bank0`` and six of ``u_bank3``, 226.8 to 350.2 ps (``u_bank3`` ``rd_payload[150]``);
after the repair they read 80.5 to 104.3 ps at the new buffer and 62.5 to 142.9 ps after it. Detailed routing took
ten iterations to zero violations (19.5 min on twelve threads). Sign-off was run on the strip with the release-1
bank (``signoff run signoff/bauxite_iq.toml -j 8``, not recorded).

==========================================  ===============  ===============
Figure                                      release-1        run 3
==========================================  ===============  ===============
Flat skew, nominal, SS                      100.8            80.1
Flat skew, nominal, FF                      83.5             61.3
Flat insertion, largest late arrival, SS    454.1            428.4
Flat insertion, largest late arrival, FF    303.6            277.2
Flat setup, worst, SS func                  +12.3            +17.8
Flat hold, worst, FF func                   +6.7             +5.6
Bank pin arrivals, SS (u_bank0 to 3)        181.4, 208.5,    182.4, 174.8,
                                            189.5, 177.7     184.3, 162.5
Hold-buffer share, both levels              4.68%            4.72%
Sign-off electrical, slew at SS             met              1 pin, 320.8 ps
Sign-off electrical, slew at FF             met              11 pins, to 332.6 ps
==========================================  ===============  ===============

The flat checks pass at both corners in ``func`` and ``shift``. Sign-off gives SIGNOFF FAIL on one check: 29 pass,
among them routing, DRC, LVS, IR drop, slack and the recorded figures, and electrical fails. At SS the one pin is
``_20160_/Y``, an AO221x2 in the spine that drives ``u_bank3``'s ``wr_payload`` input straight across ``u_bank2``
(117 um); it read 257.9 ps after global routing, so the flow's own repair had left it over its margined limit. This
is the other direction of the crossing: 152 nets from the spine into bank inputs are over 224 ps after global
routing, among them ``gnt_valid`` and the flush, where a buffer in series costs setup on the wakeup and flush
budgets; that repair was written and counted but not run. At FF the eleven pins are loads of one 50-load select net
of the dispatch steering (``net3979``), which release-1's repairs had kept within the limit.

What this leaves
----------------

Three attempts are recorded here, and none gives a layout that meets every check. The flat skew stays pending with
its best figure on a layout that passes sign-off, 100.8 ps (release-1); attempts 1 and 3 reached 79.9 ps and 80.1 ps
on layouts with slew misses. All three are flow settings, off by default (``TOP_BANK_PIN_BALANCE``,
``TOP_CROSSING_BUFFER``, ``TOP_CROSSING_REPAIR``), and the default flow rebuilds release-1. What limits them: the
clock and signal nets that cross the inner banks have no place for a buffer over the bank, their routed length is
only known after routing, and each change to the tree or the crossing nets moves the repairs elsewhere. The next
step is to size both directions of the crossing at the boundary itself, a stronger driver on each bank output and
a repeater in the spine at the inner bank's edge for each net into an outer bank, so that no repair depends on
where legalization can put a buffer, and then balance the bank pins on that layout.
