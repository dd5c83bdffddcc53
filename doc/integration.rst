Bauxite-IQ integration notes
============================

Bauxite-IQ is delivered as one hard block, the strip ``bauxite_iq``, which holds four placed instances of the
hardened bank ``iq_bank`` and the spine logic between them. It sits between rename to the north and register read
to the south, with banks 0 and 1 to the west of the spine and banks 2 and 3 mirrored to the east. What is seen at
the ports and registers is specified in the Bauxite-IQ interface, and the design behind it in the Bauxite-IQ
specification.

The figures below come from release 1.2, run release-1.2, in which both levels were built from a clean checkout and
signed off, and the project's own checks were run on the final layouts. A table that names another run gives
figures that release-1.2 did not measure again.

Outline
-------

``flow/scripts/top_die.tcl`` computes the outline from the bank outline and the channel and spine widths of the
top-level flow settings. The values below are those of run top-route-2. The strip is placed unrotated, with its
north edge toward rename.

=========================================  ==========================================================================
Parameter                                  Value (top-route-2)
=========================================  ==========================================================================
Bank outline                               68.256 x 69.120 um
Outer channels (bank 0 to 1, bank 2 to 3)  8.0 um
Spine                                      103.5 um, 103.664 um after rounding, x = 144.512 to 248.176 um
Width grid                                 0.432 um, the least common multiple of the site and the M3 and M5 pitches
Die                                        392.688 x 69.930 um, 5.6 times as long as it is tall
Core                                       (0, 0.270) to (392.688, 69.660) um, one 0.27 um row of margin north and
                                           south
Banks, lower left corner and orientation   ``u_bank0`` (0, 0.288) R0, ``u_bank1`` (76.256, 0.288) R0,
                                           ``u_bank2`` (248.176, 0.288) MY, ``u_bank3`` (324.432, 0.288) MY
Bank clock pins                            y = 34.764 um, x = 68.160, 144.416, 248.272 and 324.528 um
Routing layers                             signals on M2 to M7 (banks on M2 to M5), power on M8 and M9
=========================================  ==========================================================================

The die width is 4 x 68.256 + 2 x 8.0 + 103.5 = 392.524 um, rounded up to the width grid, and the spine takes the
rounding. The spine is sized for 45% of its rows and fills the whole gap between the inner banks, so the strip has no
inner channels (Bauxite-IQ specification, section Strip sizes). The banks stand on the first M4 track above the
lower row of margin.

Pins
----

Every signal pin lies within the span of the spine, between x = 144.73 and 247.91 um, on every second track of M3,
M5 and M7. Pins are 0.12 um deep. Over the banks, the top layers carry the outer banks' nets and the supply via
stacks, so no pin may be added there. The table gives each group from the routed database of top-route-2, west to
east.

====================  =====  ====  ==========  ================================  ============================
Group                 Edge   Pins  Layers      x (um)                            Order
====================  =====  ====  ==========  ================================  ============================
``crd_count``         north  24    M3 M5 M7    144.73-146.31, 246.32-247.89      banks 0 and 1, then 2 and 3
``wk_``               north  72    M3 M5 M7    146.46-151.45, 241.21-246.18      buses 0 to 3, then 4 to 7
``dsp_``              north  540   M3 M5 M7    151.57-189.85, 202.81-241.06      lanes 0 and 1, then 2 and 3
``fl_``               north  10    M3 M5 M7    190.02-191.29
``rst_n``             north  1     M5          191.39
``apb_`` inputs       north  43    M3 M5 M7    191.57-197.53
``pclk``              north  1     M3          197.65
``presetn``           north  1     M5          197.82
``apb_`` outputs      north  34    M3 M5 M7    197.97-202.62
``scan_`` of banks    south  64    M3 M5 M7    144.73-148.43, 244.19-247.91      chains 0 to 15, then 16 to
                                                                                 31
``iss_``              south  762   M3 M5 M7    148.54-193.62, 198.99-244.09      ports 0 to 2, then 3 to 5
``ld_``               south  18    M3 M5 M7    193.76-194.75, 197.92-198.87      west bits, then east bits
``scan_en``           south  1     M3          194.84
``scan_`` of spine    south  24    M3 M5 M7    194.94-197.82                     chains 32 to 37, ``clk``,
                                                                                 then 38 to 43
``clk``               south  1     M5          196.38
====================  =====  ====  ==========  ================================  ============================

The north edge carries 726 pins and the south edge 870, each on 3,327 slots. Positions are pin centres.

Power
-----

The strip carries its own M8 and M9 mesh over the whole outline. The banks take their supply from it through
stacked vias onto their M5 straps, and the spine and channels through stacks onto their own M5 straps. The spine has
no M6 straps.

=====  ===========  =====  ================  ===========================================================
Layer  Direction    Width  Pitch, each net   Position (top-route-2)
=====  ===========  =====  ================  ===========================================================
M8     horizontal   1.12   4.32              full width, 16 straps a net, VDD from y = 3.51 um and VSS
                                             from y = 1.35 um
M9     vertical     1.6    21.6              18 straps a net, VDD from x = 14.04 um and VSS from
                                             x = 11.44 um, from y = 0.261 to 69.669 um
=====  ===========  =====  ================  ===========================================================

Widths, pitches and positions are in um, positions at strap centres. M8 repeats at the pitch of the banks' M5 supply
pins, so every crossing gets a via stack. The supply pins of the strip are the M9 straps over their whole length.
The ends of the M8 straps at the west and east die edges are pins as well (16 a net on each edge), but the grid is
designed to be fed through M9.

Static IR drop is limited to 3% of the supply on each rail, counted from the strip's supply with an ideal source
there. It is shared as 2% for the top level, from the M9 mesh to the bank pins and the spine's cells, and 1% within
a bank. The top share assumes that the chip grid reaches every M9 strap, and the chip grid's own drop to the strip
lies outside the 3%.

=============  ==========  ==========================================  ============
Level          Share       Measured, worst rail                        Run
=============  ==========  ==========================================  ============
Bank           1%          0.93%                                       release-1.2
Top            2%          1.67%                                       release-1.2
=============  ==========  ==========================================  ============

Sign-off feeds each rail along the whole length of its 18 M9 straps, which is what the top share assumes of the chip
grid. The assumption is optimistic. Fed at points every 21.6 um along the straps instead, the same grid on the first
pass's layout read 2.03% (VDD) and 1.96% (VSS), and fed every 43.2 um it read 2.30% and 2.55% (trial recorded with
top-route-2). The top share therefore holds only when the chip grid reaches the M9 straps along their length, or
at points closer than 21.6 um. Each payload macro is assumed to draw 1.2 mW, an estimate. Power on the sustained
workload at the typical corner is 29.1 mW a bank and 131.1 mW for the strip (release-1.2), of which about
116.3 mW is drawn by the payload macros.

Clocks
------

``clk`` enters at the middle of the south edge and ``pclk`` near the middle of the north edge. The four bank clock
pins are fed by a structure of their own, built after the power grid and kept from the tree builder: a BUFx16f root
near the spine's centre, two BUFx16f halves, each driving one outer bank's pin buffer across the inner bank on its
side and the other inner bank's across the spine over 177.6 um, and a BUFx12f beside each bank pin. The long nets
run on M6 along the pins' row under guides of their own, with double spacing at the default width (Bauxite-IQ
specification, section Clocking; the first build of release 1.1, release-1.1-rc1, had double width on M6 and M7
and failed drc on it).
The tree builder connects the root to the top tree and balances the
spine's registers against the bank pins plus the bank's published latency. No spine register is clocked early.

===========================================================  ========  ========  ========  =======  ============
Quantity (ps)                                                SS        TT        FF        Limit    Run
===========================================================  ========  ========  ========  =======  ============
Insertion from ``clk``, largest late arrival                 455.9               287.5     595      release-1.2
Skew over every flop and macro clock pin, flat               51.9                41.1      100      release-1.2
Bank pins, late arrival from ``clk``, four banks             198.5 to            125.8 to           release-1.2
                                                             201.7               129.1
Bank latency, ``clk`` pin to flops and macro pins, mean      212.3     159.2     129.6              release-1.2
Bank latency, minimum and maximum                            205.2,    152.1,    121.0,             release-1.2
                                                             250.6     192.4     160.2
Published bank latency against the flat figure, worst        0.6                 1.8       15       release-1.2
===========================================================  ========  ========  ========  =======  ============

The bank latency is the published one, written from the routed bank of release-1.2 with the bank's own derates, as
late arrivals. Release 1.0's flat skew was 100.8 ps at SS, from the lane 2 dispatch register, then clocked one trunk
net early, and from ``u_bank1``'s clock pin, which that release's tree reached 20 to 30 ps after the other banks'
pins (runs top-route-3 and top-route-4).

No source latency is set: clock arrivals count from the edge at the ``clk`` port, driven by a BUFx4. Every port
budget of section Port budgets counts from the clock arrival at the register nearest the mean register arrival, as
sign-off's port timing does. The budgets therefore hold when the registers of rename and register read are clocked
at the same time as that register, which is when the chip tree delivers ``clk`` to this port one mean register
arrival earlier than to those registers.
``pclk`` is asynchronous to ``clk``. Both run at 10 ns in ``shift``.

Resets
------

=============  ======  ==========================================================  ============================
Reset          Clock   Path inside the strip                                       Minimum low
=============  ======  ==========================================================  ============================
``rst_n``      clk     two-flop synchronizer, asserted asynchronously and          40 ns and 36 ``clk`` cycles
                       released on ``clk``, then one register a bank in the
                       spine, so the banks leave reset one cycle later
``presetn``    pclk    two-flop synchronizer, asserted asynchronously and          4 ``pclk`` cycles
                       released on ``pclk``
=============  ======  ==========================================================  ============================

The minimum lengths and what each reset does alone are specified in the Bauxite-IQ interface, section Clocks and
resets. Each reset input is timed only for its wire, by a maximum delay of 1.176 ns that ignores clock latency, and
its hold check is removed because the release is resynchronized. The recovery slack of the core synchronizer is
1,167 ps at SS (top-route-2).

Scan
----

The strip has 44 scan chains, all shifted with the one ``scan_en``, which also opens every clock gate. Bank *b*
holds chains ``8b`` to ``8b+7``, the spine chains 32 to 43. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.
Every scan flop has an inverting output, so a chain of odd length inverts its data.

==========  ================================  ============================  ======  ==============
Chains      Flops                             Where                         Clock   Inverts
==========  ================================  ============================  ======  ==============
0 to 31     208 in chain ``8b``, 209 in the   bank *b*                      clk     the 209-flop
            other seven                                                             chains
32 to 42    239 in chains 32, 34, 37 and      spine                         clk     the 239-flop
            40, 240 in the rest                                                     chains
43          48                                spine, the APB registers      pclk    no
==========  ================================  ============================  ======  ==============

The chains hold 9,368 flops (own-checks-2). The four flops of the two reset synchronizers are not on any chain.
The spine's chains are ordered one clock branch after another. The flow reports the order of each chain with the
layout, but the hand-off does not carry that report yet. Shift runs at 100 MHz on both clocks, with every scan port
timed at half the period from its chain's clock.

Modes
-----

==========  ==========  ==========  ==============================  ==============================================
Mode        ``clk``     ``pclk``    Case setting                    Port timing
==========  ==========  ==========  ==============================  ==============================================
``func``    1.176 ns    10 ns       ``scan_en`` = 0                 the budgets of section Port budgets
``shift``   10 ns       10 ns       ``scan_en`` = 1                 every port at half the period
==========  ==========  ==========  ==============================  ==============================================

The strip's SDC selects the mode from ``SIGNOFF_MODE`` (``func`` when it is not set). Without it, as in the flow,
``scan_en`` is left free so that shift paths get hold repair, and its setup paths are cut because the bank views
time it into every scan flop at the functional period. Both modes use 30 ps of setup and 8 ps of hold
uncertainty, 5% early and late derates on cells and nets, and 10% on the payload macro's delays and on its setup
and hold checks. The only exceptions are the
maximum delays of 1.176 ns, with their hold checks removed, on the two reset inputs and on the two crossings between
``clk`` and ``pclk``, which enter synchronizers or are held under a handshake.

Port budgets
------------

Ports are driven by a BUFx2 (clocks by a BUFx4) and outputs load 4 fF. Minimum delays are 0 ps. Margins are the
worst slack of any path from or to the group, timed flat on the netlists and extracted parasitics of both levels in
``func`` (release-1.1 layouts, loaded as the flat check loads them, one query a group).

=================  ====  ============================  ==========  ==========  ==========
Group              Dir   Budget                        Setup, SS   Hold, SS    Hold, FF
=================  ====  ============================  ==========  ==========  ==========
``dsp_``           in    530 ps after ``clk``          129.3       39.9        10.1
``fl_``            in    530 ps after ``clk``          37.5        38.7        12.0
``ld_``            in    590 ps after ``clk``          266.7       73.4        15.0
``crd_count``      out   470 ps before the next clk    483.9       128.6       69.0
``iss_``           out   470 ps before the next clk    437.9       84.8        36.2
``wk_``            out   470 ps before the next clk    263.1       168.9       88.9
``apb_`` inputs    in    5 ns after ``pclk``           4,605.9     36.3        11.3
``apb_`` outputs   out   5 ns before ``pclk``          4,717.3     91.7        44.1
``scan_in``        in    half the period of its clock  205.8       33.3        11.3
``scan_out``       out   half the period of its clock  206.5       96.9        41.6
``rst_n``          in    at most 1.176 ns of wire      1,169.7     n/a         n/a
``presetn``        in    at most 1.176 ns of wire      1,173.2     n/a         n/a
=================  ====  ============================  ==========  ==========  ==========

Margins are in ps. ``scan_en`` has no path in ``func``, where it is held at 0. Every group meets setup and hold
at both corners. The input delay of a port counts from the register whose clock arrival is nearest the mean. In
sign-off that register is one of the spine's, while flat timing takes the mean over every register of the strip,
the banks' included, which comes later at SS and earlier at FF. The top therefore repairs setup to 10 ps, and holds
the inputs timed from ``clk`` 12 ps below their zero minimum delay in its repairs; release 1.0 had 15.3 ps of flat
hold at FF on ``dsp_`` with lane 2 clocked early, and top-route-4, with no lane early and no such margin, -4.1 ps.

Bank port budgets
^^^^^^^^^^^^^^^^^

Each bank is hardened against the port budgets of the Bauxite-IQ specification, section Timing across the boundary.
Every input row splits the period into the spine's limit at the bank pin, a reserve of 40 to 55 ps for the clock
derate beyond the common point, the view's latency error and the input slew, and the bank's share; the port delay
is the limit plus the reserve. Every bank input is held to 150 ps of slew, which the views carry as
``max_transition``, and the outputs are timed with 25 fF. The table sets the spine's side against the strip timed
flat at SS in ``func``, on the routed netlists and parasitics of both levels (release-1.2,
``scripts/boundary_budgets.tcl``, which fails when a group misses).

=============================  ====  ====  =====  =====  =======  ======  ========  ======  ======  =====
Group                          Dir   Pins  Delay  Limit  Arrival  Spine   Required  Bank    Slack   Slew
=============================  ====  ====  =====  =====  =======  ======  ========  ======  ======  =====
``tag_near_`` tags             in    32    776    731    704.5    26.5    769.3     -6.7    91.5    98.1
``tag_near_`` valid bits       in    4     796    751    689.7    61.3    803.0     7.0     155.8   84.6
``wr_src``, ``wr_valid``       in    19    776    736    701.8    34.2    769.8     -6.2    127.4   99.9
``wr_`` of the rest            in    22    826    771    745.5    25.5    844.7     18.7    134.8   100.4
``wr_payload``                 in    92    600    550    545.0    5.0     687.4     87.4    181.1   125.7
``gnt_valid``                  in    2     826    771    488.6    282.4   855.2     29.2    393.2   102.9
``tag_far_``                   in    36    560    515    467.3    47.7    634.2     74.2    206.2   97.6
``fl_``                        in    10    330    290    259.4    30.6    326.5     -3.5    77.7    77.3
``en``                         in    1     500    445    194.9    250.1   842.3     342.3   655.0   66.5
``rst_n``                      in    1     500    445    279.1    165.9   844.7     344.7   575.6   84.9
``nom_``                       out   46    676    540    440.0    110.4   650.4     60.0    229.0   n/a
``rd_``                        out   216   726    490    336.2    344.3   834.3     113.8   522.3   n/a
``fr_count``, ``occ_count``    out   12    876    340    185.3    245.9   585.9     114.7   435.0   n/a
=============================  ====  ====  =====  =====  =======  ======  ========  ======  ======  =====

Times are in ps after the bank's mean register clock, over the four banks, read at the first cell inside the bank
for an input and at the bank's driver for an output; pins are counted for one bank. Delay is the bank's port
delay. For an input, Limit is the latest arrival allowed to the spine (the delay less the reserve), Spine is the
limit less the arrival, Required the latest arrival that the bank accepts flat, and Bank the required time less the
delay. For an output, Limit is the earliest required time allowed to the spine (the bank's share plus the
reserve), Spine is the required time less the limit, and Bank the share less the arrival. Slack is the worst flat
setup slack at the group's pins, and Slew the worst slew at the first cells behind an input group (bound 150 ps).
The inputs that meet in the ready bits' compares need their data up to 6.7 ps before the port delay, which the
reserve pays for. Hold at FF is in the flat table of run release-1.2. The spine's arrivals move from build to build
(``wr_payload`` 524.3 ps in release-1.1-rc1, 540.1 ps in release-1.1, 545.0 ps here; the near tags 716.1, 708.5
and 704.5 ps), so a rebuild of the strip can use up to about 20 ps of a spine column.

Views
-----

``make`` writes the hand-off into ``build/handoff/`` from the final databases of both levels.

=================================================  ==========================================================================
File                                               Contents
=================================================  ==========================================================================
``bauxite_iq/bauxite_iq.gds``                      the strip with the banks merged
``bauxite_iq/bauxite_iq.v``, ``.spef``             the strip's netlist (banks as instances) and parasitics
``bauxite_iq/bauxite_iq_func.sdc``, ``_shift``     the strip's constraints of each mode, resolved on the routed design
``iq_bank/iq_bank.gds``, ``.v``, ``.spef``         the bank's layout, netlist and parasitics
``iq_bank/iq_bank_func.sdc``, ``_shift``           the bank's constraints of each mode with its port budgets
``iq_bank/iq_bank.lef``                            the bank's abstract
``iq_bank/iq_bank_slow.lib``, ``_typ``, ``_fast``  the bank's timing views at SS, TT and FF
``iq_bank/iq_bank_*_latency.txt``                  the published clock latency at each corner (sinks, minimum, maximum, mean)
``MANIFEST``                                       every file with its size, SHA-256 digest, run and commit
=================================================  ==========================================================================

ASAP7 has one extraction rule set, so each SPEF serves the slow and the fast corner. The mode SDCs are written by
``write_sdc`` after the project's constraints are read on the routed design, so they carry the port delays with
the reference register that the budgets count from, and need neither the sign-off procedures nor a mode variable.
The order of the flops in each scan chain is reported by the flow (``scan_chains.txt`` with each level's reports),
and is not part of the hand-off.

The views leave out the following.

* The payload macro ``fakeregfile_32x46`` has a Liberty view at the typical corner only (0.7 V, 25 C). It is timed
  at every corner with a 10% derate on its delays and checks, and its power and the IR drop rest on the assumed 1.2 mW a macro. Every figure
  of a path through a macro, of the ``rd_`` outputs and of the macro's hold is therefore an estimate.
* The bank's Liberty view is a timing model of its boundary paths, written from the routed bank and its parasitics,
  one corner to a session, with the bank's clock latency as clock-tree arcs. Every arc is measured under the bank's
  own derates, early and late, over a range of input slews and output loads. Timed against the flat strip on the
  layouts of release-1.2 (``scripts/view_compare.sh``), one of the 128 rows of bank, pin group, corner and check
  differs by 9.3 ps (a ``u_bank3`` payload read at FF, with 659 ps of slack) and the rest by at most 6.7 ps. The
  flat figure is the one of record.
* The bank's LEF blocks M1 to M5 over the bank, with signal pins on M4 and supply pins on M5.
* The strip has no LEF or Liberty view of its own yet. It is timed flat from the netlists and SPEF of both levels.
* One extraction rule set serves every corner, since ASAP7 has one. Crosstalk is not analysed, and ASAP7 has no
  antenna rules.
* Power uses activity from a simulation without cell delays, so glitch power is left out.

Status
------

Both levels of run release-1.2 are signed off, and the project's own checks pass on its layouts. The weaknesses
that bear on integration are listed here; nothing is open in the project's pending list.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Figure
     - Run
   * - The spine's tightest bank input group, ``wr_payload``, inside its spine limit at SS (25.7 and 9.9 ps in the
       two builds of release 1.1)
     - 5.0 ps
     - release-1.2
   * - Bank setup at SS after its ECO stage, the wakeup ready bits next; ``occ_count[4]``'s register is clocked
       behind a buffer of its own
     - +2.8 ps
     - release-1.2
   * - Hold at FF, the strip's worst timed flat
     - +4.6 ps
     - release-1.2
   * - Static IR drop of the top level when the M9 straps are fed at points every 21.6 um instead of along their length
     - 2.03% (VDD), 1.96% (VSS), on the first pass's layout
     - top-route-2 record
   * - ``BANK_EN`` and the core reset-state synchronizers have no reset, so ``pclk`` must run while ``presetn`` is low
     - n/a
     - interface review
