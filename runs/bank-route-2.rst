bank-route-2: the wakeup's far hits folded early
================================================

The bank was built again from synthesis to GDS with the wakeup change of row 15 of the Bauxite-IQ design review
(``make bank-final``, eight threads), and signed off with ``signoff run signoff/iq_bank.toml -j 4``.

Cause and fix
-------------

In bank-route-1 the worst path was an entry's own compare against a near bus: 87 ps of input buffers, 72 ps of
compare and 148 ps for an AO33, OR5 and OR4 that ORed the hits of all eight buses before the ready flop. The far
buses come from spine registers at 300 ps, but synthesis maps every input as if it arrived at once, so it balanced
the far hits into the same tree. Each entry now ORs its far hits into the held ready bit on a kept net
(``early1``, ``early2``), and its four near hits on kept nets of their own. The late path after the compare is an
OR4, OR3 and the write mux.

Three variants were taken to the clock tree before one was routed. Keeping the near hits as well as the early term
gave the best routed result. Keeping only the early term gave fewer cells but failed global routing after repair
(GRT-0116), and a variant that also split the dispatch-write bypass into kept halves lost 5 ps at the clock tree.

================================  ==============  ==============  ==============
Variant (setup WNS at SS, ps)     After the tree  Global route    Sign-off
================================  ==============  ==============  ==============
bank-route-1, all hits in one OR  -60.3           -60.3           -62.3
early term and near hits kept     -32.3           -31.5           -35.1
early term kept                   -27.1           -39.2           congested
early, near and bypass halves     -37.1           not run         not run
================================  ==============  ==============  ==============

The same RTL synthesized twice gave 12,693 and 12,679 cells, and the second netlist placed and built a tree 20 ps
worse. Results of this bank move by about that much from run to run, so the table ranks the variants only
roughly. The routed database is that of the first run; its finishing steps were run on it again after the
synthesis had been repeated, and sign-off's equivalence check passes between the routed netlist and the
synthesized one.

Sign-off
--------

27 checks pass, among them DRC, LVS, IR drop (0.92% against 1%), power, gate-level simulation (24 runs), bench,
coverage and mutants. Slack fails on two items::

    fail setup/func/SS: -0.035106 ns, tag_near_tag[2] to u_wakeup.ready2[5]$_DFF_P_/D; 63 of 3605 endpoints miss
    fail output_setup/func/SS: -0.004724 ns, g_half[1].u_select.nominated[0]$_DFF_P_/QN to nom_dst[15]; 2 of 282

The worst path is now the dispatch-write bypass: ``wr_src2`` is compared with the near tags, the hits are ORed
(AO33, OR3, OR3x2) and the result fans out to all 32 entries through a BUFx12f before each entry's write mux
(ns)::

    0.8260    1.0500 ^ input external delay
    0.0425    1.0925 ^ tag_near_tag[2] (in), input276 (BUFx12f)
    0.0767    1.1692 v XNOR2x2, AND4x1, AND4x1 (8-bit compare)
    0.1200    1.2892 v AO33x2, OR3x1, OR3x2 (hits, fan-out 4)
    0.0713    1.3606 v place2750 (BUFx12f, fan-out 8), OA21x2 into u_wakeup.ready2[5]
              1.3259   data required time
             -0.0351   slack (VIOLATED)

Hold passes at every corner (0.13 ps at FF), so the two ``wen_in`` misses of bank-route-1 are gone, but with no
margin for the 4 to 6 ps by which flat timing finds a block's inner hold worse.

=================================  ==============  ==============
Figure                             bank-route-1    bank-route-2
=================================  ==============  ==============
Setup WNS at SS (ps)               -62.3           -35.1
Setup TNS at SS (ps)               -2,728          -1,228
``nom_`` output setup (ps)         -7.5            -4.7
Hold WNS at FF (ps)                -5.6            +0.1
Cells synthesized                  12,577          12,675
Cells placed and routed            14,972          15,011
Standard-cell area (um2)           2,273           2,261
IR drop                            not recorded    0.92%
Power (mW)                         29.0            28.9
=================================  ==============  ==============

Still open: the bypass path, which would need either its compare for each entry (4.1% more area in a trial of
bank-route-1) or the bypass split per half of the entries ahead of its fan-out, and the thin hold margin at FF.
