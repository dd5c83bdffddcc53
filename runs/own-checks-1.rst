own-checks-1: the project's own layout checks, on bad inputs and on the final layouts
=====================================================================================

Four scripts check what the sign-off command does not: flat timing of the whole strip, scan shift through every
chain, the four-state reset check, and the layout metrics of both levels. Each was first seen to fail on bad
inputs. The scan and reset cases run in every CI run on the placed bank; the other two need a clock tree or a
routed top, so their cases are run by hand with the commands below.

Bad inputs
----------

==========================================  ====================================================================
Case                                        Failure
==========================================  ====================================================================
``tests/cases/scan_bad_inputs.sh``          a flop left off its chain: ``... src2_q[4]$_DFF_P_ ... is on no
                                            chain``; scan enable tied low: ``chain 5 length 209 ... 257 bits
                                            compared 133 wrong fail``; a missing netlist
``tests/cases/xcheck_bad_inputs.sh``        the flop behind ``occ_count[0]`` fed back on itself:
                                            ``xcheck: 42.336 ns: occ_count = 00000x``; a missing netlist
``tests/cases/metrics_bad_inputs.sh``       hold buffers added to a copy of the bank: ``hold-buffer area is
                                            30.89% of the strip's standard-cell area``; cells swapped to SLVT:
                                            ``SLVT cells are 77.63%``; a bank moved: ``channel u_bank0 to u_bank1
                                            is 12.320 um wide``; databases of the wrong level; a missing database
``tests/cases/flat_bad_inputs.sh``          the bank netlist left out: ``bauxite_iq does not link``; u_bank2's
                                            clock left open; u_bank2's SPEF left out: ``no parasitics given for
                                            u_bank2``; a published maximum raised by 50 ps: ``u_bank3 max latency
                                            247.2 ps against 292.9 ps published, -45.7 ps, limit 15 ps``; an
                                            unreadable latency line
==========================================  ====================================================================

The metrics and flat cases were run on the bank's routed database and the top after its clock tree, before the
top was routed.

Findings on the way
-------------------

- The bank views counted the macro clock pins twice, 1,687 sinks for 1,679, since ``all_registers`` already
  returns them. The latency files were written again with each pin once; the figures moved by 0.1 ps.
- With ``scan_en`` held at 1, OpenSTA disables the clock arc of every ICG, so the gated flops, 8,025 of 9,197
  ``clk`` sinks, get no clock in shift mode and drop out of timing. The flat check fails such a run rather than
  report its clean slack. Its shift run leaves ``scan_en`` free, which times the functional and the scan paths
  together at the 10 ns shift period. Sign-off times the ICGs itself.
- In mid-placement netlists the scan stitcher leaves the RTL's tie cell on each ``scan_out`` net, which the chain
  trace reports as a second driver. Placement repair removes it, so ``3_place`` and later netlists are clean.

On the final layouts
--------------------

The checks ran on the routed bank of bank-route-1 and the routed strip of top-route-1 (``make own``; flat timing at
four threads, about two minutes a corner and mode).

Scan shift passed: the bank's 8 chains of 208 and 209 flops (8 s), and the strip's 44 chains, 32 through the
banks and 12 in the spine, chain 43 on ``pclk`` alone with 48 flops, 9,211 flops in all (92 s). The four reset
flops of the synchronizers are off the chains by design. The four-state check passed at both levels: every flop
and macro unknown at power-up, and none of ``iss_valid``, ``wk_valid``, ``crd_count``, ``apb_pready`` and
``apb_pslverr`` (``nom_valid``, ``fr_count``, ``occ_count`` at the bank) unknown in 400 ``clk`` cycles after
reset.

Layout metrics (strip: the bank counted four times):

==========================================  ========  ========  ========  ==========  ======
Quantity                                    Bank      Top       Strip     Limit       Result
==========================================  ========  ========  ========  ==========  ======
Standard cells                              14,972    20,773    80,661
Hold buffers                                1,128     3,557     8,069
Hold-buffer share of standard-cell area     3.6%      9.0%      4.9%      under 10%   pass
SLVT share of standard cells                32.2%     13.7%     27.5%     <= 28%      pass
Bank utilization, floorplan / final         52.00% /
                                            58.14%
Widest channel                                                  8.0 um    12 um       pass
==========================================  ========  ========  ========  ==========  ======

Flat timing of the strip, both final netlists with each bank's SPEF by its instance path:

==========================  ==========  ==========  ==========  ==========  ========
Quantity                    SS func     FF func     SS shift    FF shift    Limit
==========================  ==========  ==========  ==========  ==========  ========
Setup WNS (ps)              -94.0       met         -4,458.5    -4,227.9    0
Setup TNS (ps)              -7,213.7                                        0
Hold WNS (ps)               -6.7        -20.0       met         -17.5       0
Insertion from ``clk``      469.3       318.2       469.3       318.2       595
Skew, all sinks             74.1        69.8        74.1        69.8        100
Bank latency against views  +4.6 worst  +1.4 worst                          15
==========================  ==========  ==========  ==========  ==========  ========

The setup misses at SS are all spine-to-bank paths, worst into ``u_bank3`` (-94.0 ps) and ``u_bank0`` (-80.4 ps):
the near wakeup tags, which reach the outer banks across the inner ones and then meet the bank's own 62 ps miss
of bank-route-1. Bank-to-spine paths have 77 ps or more. Hold at FF misses by -20.0 ps at worst and -419.5 ps in
all. By group, -11.5 ps from ``u_bank2`` into the spine and -4.7 ps from the spine into ``u_bank1``; the rest lie
inside the spine, where the top's own sign-off also finds its worst hold (a scan path of the dispatch register).

The shift runs' setup misses are the run's own doing: with ``scan_en`` left free, its 5 ns input delay meets the
1,176 ps bound of the ``clk`` to ``pclk`` crossing into the apb flops. The held enable of sign-off has no such
path. This is a weakness of the check, listed, not a miss of the design.
