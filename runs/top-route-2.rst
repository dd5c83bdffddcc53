top-route-2: the strip rebuilt for routing, power and hold
==========================================================

The top level was built again from synthesis to GDS on the routed bank of bank-route-2, with the spine's RTL after
the freeze, the new strip floorplan, the new power grid and the reworked clock tree. The bank's views were written
by ``make bank-abstract`` with the views script that re-measures every arc. The flow ran from a copy of the sources
taken at commit 332578c (floorplan, grid and tree hooks as committed in a450fd7 and 2a80d9a), six threads a stage
and twelve for detailed routing. It was restarted once from the clock tree, after the top's CTS repair spent itself
on ``scan_en`` into the banks' scan flops at -139 ps; the flow now takes that input out of setup repair (f76e365).
Sign-off: ``signoff run signoff/bauxite_iq.toml -j 6``.

Floorplan and routing
---------------------

The first pass put the spine and its two inner channels in 56 um, 62% full, and its detailed routing stopped with
10,572 violations on M2 to M4 there. The spine is now sized for 45% of its rows (Bauxite-IQ specification, Spine
width) and spans 103.664 um between the inner banks, with no inner channels. The router's halving of M6 over the
banks is given back by a layer adjustment of -0.5 and regions between the banks (specification, M6 over an inner
bank), so the wrapper that forced ``-allow_congestion`` and the early stop of detailed routing are gone.

==========================================  ===========================  ===========================
Figure                                      top-route-1                  top-route-2
==========================================  ===========================  ===========================
Die (um)                                    345.168 x 69.930             392.688 x 69.930
Spine span (um)                             56.1 with inner channels     103.664
Global-route overflow                       7,950 (M6 7,010)             0 on every layer
Layer use after global route                not comparable               M2 49%, M3 49%, M4 43%,
                                                                         M6 32%
Detailed-route violations by iteration      10,572 after the second,     9,998, 2,730, 2,141, 115,
                                            stopped                      3, 3, 0 (28.5 min)
LVS shorts                                  377                          0
==========================================  ===========================  ===========================

Power grid
----------

The first pass read 34.2% drop on VDD and 27.3% on VSS. ``check_power_grid`` found every shape connected, so the
drop was not an open. The strip had no supply pins of its own, so the only sources were the M8 strap ends on its
two short edges, and pdngen had dropped every other M5-M8 via stack in the spine where a stack's M6 landing met an
M6 strap of the other net. The grid now takes its supply on the M9 straps as pins, has M8 on the 4.32 um pitch of
the M5 straps so that every crossing gets a stack, and has no M6 straps in the spine. The maps of the first pass
(``doc/images/bauxite_iq_ir_top_route_1_VDD.png`` and ``_VSS.png``, 0 to 240 mV and 0 to 191 mV, written by
``scripts/ir_drop_map.py`` from sign-off's voltage files) show the drop rising from the two edges to the spine.

===============  ===========  ==========================
Rail             top-route-1  top-route-2
===============  ===========  ==========================
VDD              34.2%        1.66%, worst in u_bank0
VSS              27.3%        1.66%, worst in u_bank3
===============  ===========  ==========================

Sign-off feeds each rail over the whole length of its 18 M9 straps. That is the integration's assumption, and it is
optimistic: fed at points every 21.6 um along the straps instead, the same grid on the first pass's layout read
2.03% and 1.96%, over the 2% share, and every 43.2 um 2.30% and 2.55%. Three or four cuts a level in the bank stacks
would take 0.2 to 0.3 points off, at 40 to 80 more M6 tracks over each bank.

Clock tree and hold
-------------------

The stock tree gave each clock-gate branch of the spine and its free registers a delay chain of their own from the
root, so registers on different branches shared almost no clock path and every hold check between them paid the
whole 5% derate. The scan chains, ordered in bands across the spine, crossed branches at nearly every link. The tree
hook now merges the delay chains into one trunk balanced against the banks' published latency, takes delay
buffers out while the spine is later than the banks, and hangs the dispatch lanes one trunk net higher. The chains
are ordered branch by branch. The hook reported the spine 77.5 ps after the banks before and 17.2 ps after.

=========================================  ===========  ===========
Figure                                     top-route-1  top-route-2
=========================================  ===========  ===========
Hold buffers in the spine                  3,557        3,182
Their share of the spine's cell area       9.0%         7.8%
Hold buffers over the strip                4.9%         4.5%
Hold at FF, sign-off (ps)                  -17.5        +8.6
Setup at SS, sign-off (ps)                 -16.3        +4.3
=========================================  ===========  ===========

Sign-off
--------

Slack, routing, DRC, LVS, IR drop, power, equivalence, crossings, gate-level simulation (24 runs), bench, coverage
and mutants pass. What fails::

    fail capacitance/func/SS: 1 pins over; worst _25135_/Y 23.4 fF (at most 23.04)
    fail slew/func/SS: 18 pins over; worst _26022_/Y 0.4254 ns (at most 0.32), _20265_/Y 0.4087 ns
    fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_out[32], scan_out[33], ...
    fail iq_bank: build/signoff/iq_bank/report.json says FAIL

The electrical misses are left to the routed-database ECO stage (``make do-top-eco``), and the level check fails
while the bank's own setup misses stand. The stage buffered the 11 ports and repair_design added 159 more cells
(170 in all, 14.4 um²) with setup and hold unchanged, but its detailed route stopped twice after two iterations
(6,157 and then 411 violations) with ``DRT-1231: Pin u_credit.g_bank[3].withheld[5]$_SDFF_PP0_/D does not have
access point``, on a net that the repair did not touch. The stage now releases the named net and routes again; that
retry was started too late to finish in this pass. The record check compares against the first pass until the release run
records this one.

Figures (sign-off): 16,638 cells synthesized, 21,668 placed, standard-cell area 2,982 um², power 130.6 mW of which
115.5 mW in the payload macros (an estimate, typical view only), worst setup +4.3 ps at SS, worst hold +8.6 ps at FF.
