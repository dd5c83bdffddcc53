Bauxite-IQ specification
========================

Bauxite-IQ is the 128-entry integer issue queue of one performance core, built in ASAP7 for 850 MHz (1.176 ns)
at the slow corner. It is a strip of four identical hardened banks and a top level, the spine, between rename to
the north and register read to the south. Rename dispatches up to four micro-ops (uops) a cycle, at most one per
bank. Each bank holds ``ENTRIES`` entries in two halves, with source tags and ready bits in flops, an age matrix
per half and the 92-bit payload in two copies of two ``fakeregfile_32x46`` macros, one copy per half. Each half
nominates its oldest ready entry every cycle. The spine grants up to six nominations to issue ports bound at
dispatch, drives eight 8-bit tag buses for wakeup and sends granted uops to register read four cycles after
selection.

What is seen at the ports and registers is given in the Bauxite-IQ interface. The planned and measured sizes of
both levels are compared in section ENTRIES and size.

Levels, clocks, modes and names
-------------------------------

==========================  ===============================================================================
Item                        Name
==========================  ===============================================================================
Top level                   ``bauxite_iq``, the strip and its sign-off level, with the spine logic
Bank partition              ``iq_bank``, hardened once, instances ``u_bank0`` to ``u_bank3``
Package                     ``iq_pkg``, sizes and the age comparison ``rob_older``
Core clock                  ``clk``, 1.176 ns in ``func``, 10 ns in ``shift``
APB clock                   ``pclk``, 10 ns, asynchronous to ``clk``
Resets                      ``rst_n`` (core), ``presetn`` (APB), both active low
Modes                       ``func`` (functional), ``shift`` (scan shift, ``scan_en`` high)
Wrappers                    ``iq_clock_gate``, ``iq_sync``, ``iq_reset_sync``, ``iq_payload_ram``
Sizing parameter            ``ENTRIES`` per bank, 32 planned, 24 to 32 accepted, even
==========================  ===============================================================================

Every clock gate is an ``iq_clock_gate``, every single-bit synchronizer an ``iq_sync``, each reset synchronizer an
``iq_reset_sync`` and each payload macro an ``iq_payload_ram``. Banks route on M1 to M5 and the top on M1 to M7.
M8 and M9 carry power.

Pipeline
--------

A uop moves through the cycles below. D is the cycle in which it is presented on ``dsp_`` and S the cycle in
which its half nominates it. S is D+2 at the earliest.

=======  ===============================================  ===============================================
Cycle    Spine                                            Bank
=======  ===============================================  ===============================================
D        lanes compared with the staged tag buses of      none
         D-1, captured in the dispatch register
D+1      sources compared with the staged buses of D,     free entry chosen, sources compared with the
         one lane steered per bank, port bound,           near buses of D+1 and far buses of D, entry and
         ``wr_`` driven                                   both payload copies written at the end of D+1
S        nominations and pairwise age bits registered     each half nominates its oldest ready entry that
         at the end of S                                  was not nominated in S-1 and is not granted
S+1      merge grants per port, ``gnt_`` driven,          issued bit set, read address registered
         tag driven or put in the line at its first
         free bus cycle
S+2      issue stage                                      payload read, entry freed at the end of S+2
S+3      crossbar selects ``rd_``, issue-port register    ``rd_`` valid, ``fr_count`` reports the free
         loaded
S+4      ``iss_`` and the uop's credit on ``crd_count``   none
=======  ===============================================  ===============================================

A tag driven in cycle t sets the ready bits of its consumers in the banks of its own side at the end of t, and in
the far side's banks, through the spine's staging register, at the end of t+1. A same-side consumer of a one-cycle
producer granted in S+1 is therefore nominated in S+2. A tag of latency L is driven in S+L, from the port's delay
line when L is more than one. Load-return tags are registered in the spine and driven on the side's load-return bus
one cycle after ``ld_``.

Credits. A bank frees an entry at the end of S+2 and counts it on ``fr_count`` in S+3. The spine adds the count to
the bank's credit register, so the credit appears on ``crd_count`` in S+4 with the uop on ``iss_``. An entry freed
by a read and by a flush in one cycle is counted once. The spine ignores ``fr_count`` until its banks are out of
reset.

Flush. A flush presented in cycle F acts as follows.

=======  ==========================================================================================
Cycle    Action
=======  ==========================================================================================
F        ``fl_valid`` and ``fl_rob`` registered in the spine. Lanes of F enter the dispatch register.
F+1      Banks clear every entry younger than the registered flush at the end of F+1. The spine drops
         younger lanes in the dispatch register, younger nominations registered in F, younger uops
         in the issue pipeline and delayed tags due from F+1 on, and masks younger uops on ``iss_``.
F+2      The spine keeps the flush and drops younger nominations registered at the end of F+1,
         since a bank can still nominate a flushed entry in F+1. Cleared entries appear on
         ``fr_count``.
F+3      Credits of cleared entries appear on ``crd_count``. Dropped lanes return theirs within the
         bound of the Bauxite-IQ interface, section Dispatch and credits.
=======  ==========================================================================================

Lanes presented in F+1 or later belong to the new path and are kept. A tag freed by a flush in F is given by rename
only to lanes from F+3 on, and the load unit presents no tag of a flushed load after F, as the Bauxite-IQ
interface requires in section Flush.

Units
-----

==================  ======  =========================================================================
Unit                Level   Contents
==================  ======  =========================================================================
Entry array         bank    valid, issued and ready bits on the bank clock, and source and
                            destination tags, destination valid, ROB index, port and latency behind
                            one clock gate per entry, opened by that entry's write
Wakeup              bank    8-bit compares of both sources with four near and four far tags, and the
                            same compares for the entry being written
Select              bank    age matrix per half, oldest ready entry, nomination register and mux
Flush compare       bank    ROB-index comparison of every entry with the registered flush
Payload             bank    four macros, read address and enable registers, read tag register
Counts              bank    freed-entry and occupancy registers
Dispatch            spine   dispatch register, window compares, bank steering, port binding, credit
                            counts and protocol-error detection
Merge               spine   nomination and age registers, per-port grant
Tags                spine   delay lines with the first free bus cycle per port, load-return registers,
                            far-side staging, ``wk_`` register
Issue               spine   two stage registers, crossbar, issue-port registers, flush kill
Control             spine   reset synchronizers, bank reset registers, bank enables, withheld credits
APB                 spine   registers, synchronizers and the occupancy and status handshake on ``pclk``
==================  ======  =========================================================================

Bank and spine interface
------------------------

Every bank pin faces the spine. The table gives each group, its width with ``iq_pkg`` at its planned values, and
the cycle in which it is valid. Outputs of the bank are marked out.

=====================  ====  =====  ==============  ==========================================================
Group                  Dir   Width  Valid in        Contents and source
=====================  ====  =====  ==============  ==========================================================
``clk``                in    1      n/a             top clock tree
``rst_n``              in    1      every cycle     synchronous reset from the bank's reset register
``en``                 in    1      every cycle     bank clock-gate enable, registered in the spine
``wr_``                in    133    D+1             valid, port (2), latency (2), ROB index (9), destination
                                                    valid and tag (8), two sources with ready bits (8 each),
                                                    payload (92), from the dispatch register and steering
``nom_``               out   46     S               for each half valid, destination valid and tag, ROB
                                                    index, port, latency, from bank flops through select
``gnt_valid``          in    2      S+1             the half's nomination of S is granted, from the merge
``tag_near_``          in    36     t               the side's four buses of cycle t, valid and tag
``tag_far_``           in    36     t               the far side's four buses of t-1, from staging registers
``fl_``                in    10     F+1             valid and ROB index, the spine's registered flush
``rd_``                out   216    S+3             for each half the payload (92) from the macros and two
                                                    source tags (8 each) from the read tag register
``fr_count``           out   6      t+1             entries freed at the end of t, registered
``occ_count``          out   6      every cycle     valid entries, registered
``scan_en``            in    1      ``shift``       shift enable and clock-gate test enable
``scan_in``            in    8      ``shift``       chain inputs
``scan_out``           out   8      ``shift``       chain outputs
=====================  ====  =====  ==============  ==========================================================

The bank has 511 pins. It chooses the entry for a write itself, in the half with more free entries (half 0 on a
tie) at the lowest free index. The entry index ``e`` is the half times ``ENTRIES/2`` plus that index, and
``e`` is also the payload address. A newly written entry is younger than every valid entry of its half. A free
entry always exists when ``wr_valid`` is high, because rename spends a credit for every lane.

A half nominates its oldest entry that is valid, not issued and has both sources ready, leaving out the entry it
nominated in the previous cycle. The bank registers the nominated index for ``gnt_valid``. In S+2 the granted
entry's copy is read, its source tags are registered for ``rd_`` and its valid bit is cleared. ``rd_`` is undefined
in a cycle that follows no read.

Memories
--------

Each bank holds four ``fakeregfile_32x46`` macros, each 1R1W, 32 words of 46 bits, 6.08 x 16.8 um, with every signal
pin on one long edge on M4. Copy *h* is a low macro (payload bits 45 to 0) and a high macro (bits 91 to 46) and
serves the read port of half *h*. Both copies are written at the end of D+1 at address ``e``, with the write mask
all ones. Read address and enable come from bank flops in S+2 and the data leaves the macro in S+3. The macros stay
at 32 words for every value of ``ENTRIES``.

The macro's Liberty view is typical only (0.7 V, 25 C), so the macro is timed at every corner with a 10% derate
on its delays and on its checks. Its read clock-to-output of 218 ps becomes 240 ps, and the 50 ps setup and hold
of its write pins become 55 ps. Every figure that rests on this view is an estimate. The
project's own behavioural model stands for the macro in simulation and returns X on a read of the address being
written in the same cycle. The interface, section Contention and ordering, shows that this case does not occur.

ENTRIES and size
----------------

``ENTRIES`` is 32 as planned. Any even value from 24 to 32 is accepted, with the macros kept at 32 words and the
issue rate unchanged, since the rate is set by dispatch, nomination and the issue ports rather than by the number of
entries. The design is built at 32, the largest accepted value. Nothing is added to bring it nearer the planned size
and nothing is left out to make it smaller.

The planned sizes were estimates made before the RTL existed: 21,000 cells a bank, 14,000 in the spine, 35,000 unique
and 98,000 as placed. The table gives the measured sizes. Counts are of standard cells, without tap, tie, fill and
decap cells and macros. The synthesized counts are sign-off's, which include the two tie cells of each netlist.

=====================================  ========  ==============================  ==============================
Quantity                               Estimate  Measured                        Run
=====================================  ========  ==============================  ==============================
Bank, synthesized                      21,000    12,577 and 4 macros             bank-route-1
Bank, placed                                     13,390                          bank-route-1
Bank, routed                                     14,972, of them 1,128 hold      own-checks-1
                                                 buffers
Spine, synthesized                     14,000    15,471                          top-route-1
Spine, placed, before hold repair                16,660                          top-route-1
Spine, routed, after hold repair                 20,773, of them 3,557 hold      own-checks-1
                                                 buffers
Unique, synthesized                    35,000    28,048                          bank-route-1, top-route-1
Strip, placed                          98,000    70,220 and 16 macros            bank-route-1, top-route-1
Strip, routed                                    80,661 and 16 macros, of them   own-checks-1
                                                 8,069 hold buffers
=====================================  ========  ==============================  ==============================

The bank is 40% under its estimate. The basis of the estimate is not recorded, so the difference cannot be split
exactly by cause, but the synthesized bank shows where its cells go (the synthesis report counts 12,581 with the
macros). It has 1,671 flops, 33 clock gates and 10,873 other cells. The wakeup logic is the largest part: its
512 compares of an 8-bit source tag with a bus take most of the 4,228 XOR2 and 1,233 AND4 cells. Two choices keep
the rest small. The 38 static bits of an entry are loaded through the entry's own clock gate, so none of the 1,216
field flops needs a hold multiplexer, and the 92-bit payload is held in the macros rather than in flops.

The spine comes out 10% over its estimate at synthesis. Placement repair adds about 1,190 cells, and the clock tree
and the repairs after it add 4,113, of which 3,557 are hold buffers and 254 clock buffers. Hold buffers of both
levels together are 4.9% of the strip's standard-cell area, within the 10% limit (own-checks-1). The routed strip
has 80,661 standard cells, 18% under the 98,000 planned, and 72,592 without its hold buffers.

The specification's sign-off limits set ``cells`` to 42,000 for the bank and 28,000 for the top level, and
sign-off accepts a synthesized netlist of up to 1.5 times that, buffers and ties aside, which is 63,000 and 42,000
cells. It counted
11,193 such cells in the bank (bank-route-1) and 14,055 in the spine (top-route-1), 18% and 33% of those ceilings
and 27% and 50% of the settings themselves.

RTL freeze
----------

The RTL is frozen at commit f5ad9dc, on which both levels were signed off. Its synthesized logic is that of
commit 2e72c1b, from which both levels were routed, since the later commits touch only simulation assertions. The bank outline that 52%
utilization fixes for this RTL is 68.256 x 69.120 um (die), with a core of 67.824 x 68.580 um, and the top's
floorplan is built on it. A later RTL change needs a reason from a report, a
review or a failing test, and one that moves the bank's floorplan utilization by more than half a point needs a
new outline at both levels. The open candidate is the wakeup compare in row 15 of the Bauxite-IQ design review.

After own-checks-1 the spine's RTL was changed at the causes of three flat misses at SS. The near tags reached
the bank pins 724 to 781 ps after their launch clock against the wakeup row's 520 ps, one flush register drove all
four banks (-80.4 ps) and the lane steering missed the dispatch payload row (-94.0 ps). The merge now registers the
per-port age order and bus-cycle needs with the nominations and grants per port through a one-hot select, each bank
has its own reset and flush registers, and the steering select is registered in D. Ports and behaviour are
unchanged cycle for cycle.

The bank's wakeup was changed for row 15 of the Bauxite-IQ design review. Each entry now ORs its far-bus hits into
the held ready bit on a kept net, and its four near-bus hits on kept nets of their own, so that synthesis cannot
balance the early far hits into the late near-hit tree. Cell area rose by 0.4% (12,679 cells synthesized), which
moves the bank's floorplan utilization by less than half a point, so the outline stands. The wakeup setup miss at
SS went from -62.3 ps (bank-route-1) to -35.1 ps (bank-route-2); the worst path is now the dispatch-write bypass.

The RTL has not changed since. For release-1 the bank's port budgets were split at the compares (section Timing
across the boundary), the bank's repair aims at 15 ps of setup, and each payload macro input still short of 15 ps
of hold after repair at the tree gets a buffer of its own. None of these moves the bank's utilization by half a
point, so the outline stands.

Clocking
--------

``clk`` enters at the middle of the south edge. The four bank clock pins, at mid-height of each bank's
spine-facing edge, are fed by a structure of their own, built after the power grid and kept from the tree builder
(``flow/scripts/top_strip_clock.tcl``). A BUFx12f stands beside each pin, away from the bank: in the outer channel
for the outer banks, on the spine side for the inner banks. Two BUFx16f halves near the spine's centre each drive
one outer bank's pin buffer across the inner bank on its side and the other inner bank's across the spine, so
both branches of each half's net are 177.6 um long with the same load, and a BUFx16f root midway between the halves
feeds both. Every bank pin therefore sees the same cells, wire and load, and the strip's mirror symmetry keeps the
halves alike. The long nets run on M6 along the pins' row, under guides of their own, with double spacing at the default
width, and no repair may touch them. The tree builder connects the root to its own tree and
balances the spine's registers against the bank pins plus the bank's published latency. On release-1, where the
tree builder had clustered the bank pins with nearby sinks, an inner bank's pin came 27 ps after the others and the
flat skew read 100.8 ps. With the structure the four pins arrived within 1.0 ps of each other at SS and 1.1 ps at
FF, each branch from the root's input taking 99.1 to 100.2 ps at SS and 63.4 to 64.5 ps at FF (top-route-4, run 2).
On release-1.2 the pins arrive at 198.5 to 201.7 ps at SS and 125.8 to 129.1 ps at FF, and the flat skew over every
flop and macro clock pin is 51.9 ps at SS and 41.1 ps at FF. A rule that doubles the width on M6 and M7 breaks the
width rules M6.W.3 and M7.W.3 where the nets jog in the non-preferred direction (release-1.1-rc1, 9 markers); the
rule therefore keeps the default width on every layer with the double spacing (top-route-6), and release-1.1 and
release-1.2 are drc clean with it.
Each bank has one tree, from its ``clk`` pin through the bank's root clock gate to its flops and its macro clock
pins. The macros' ``rclk`` and ``wclk`` are sinks of the register tree and are balanced with the flops beside them,
with no separate macro tree. The bank publishes in its Liberty view the latency from ``clk`` to its flops and macro
clock pins at each corner. The view is written from constraints without a driving cell on ``clk``, one corner to a
session, so that the driving cell's delay is not counted into every arc.

No dispatch lane is clocked early. On release-1 the lane 2 dispatch register hung one trunk net above the spine's
other registers for its ``dsp_`` input hold; it took 22.8 ps of the flat skew at SS (100.8 ps, 78.0 ps without it)
and 12.6 ps at FF, and bought no hold: its ``dsp_`` hold ended at +15.3 ps with 115 hold buffers, the other lanes
at +16.0 to +19.8 ps with 270 to 358, about 15 um2 apart, while ``dsp_`` setup at SS keeps 117 to 185 ps
(top-route-4). The ``dsp_`` hold is therefore met by data-path delay within the hold-buffer limit, and the lanes
stay on the spine's balanced tree. Flat timing counts the core inputs from the register nearest the mean clock over
the whole strip, a bank flop, which at FF is clocked 8 to 10 ps before the spine's own reference; the top's
repairs therefore hold the core inputs (``dsp_``, ``fl_``, ``ld_``) to a minimum input delay 12 ps below the zero
that sign-off uses.

The payload macros' clock pins stay sinks of the bank's register tree. On release-1's bank they arrive 16.0 to
32.4 ps after the mean of the bank's flops at SS, and 612 of the bank's 1,214 hold buffers stand in front of macro
inputs. Clocked at the flops' mean, the macros would need about 180 to 194 fewer hold buffers (about 14 um2, 0.6%
of the bank's cell area), the ``rd_`` outputs would gain 16 to 32 ps of setup, the macro inputs would lose as much
(their worst setup is +61.6 ps on ``wen_in``), and the bank's clock spread at SS would fall from 41 to about 24 ps
(estimates, bank-route-3). None of the bank's binding setup paths, the wakeup compares and the flush count, runs
through a macro, and the flat skew is met with about 50 ps to spare, so release 1.1 keeps the tree builder's
placement of the macro clock pins; the move is an area saving for a later bank revision.

The tree builder leaves the flush count's registers on an early branch, about 40 ps before the bank's mean clock
arrival, at the end of the longest input path (``fl_`` through the ROB compares and the occupancy count). Where the
bank's ECO finds no sizing move left for such an end, its second pass puts a BUFx2 of its own in front of that
register's clock pin, kept only where the register's paths out keep 10 ps of setup and its input keeps its hold
margin. In release-1.2 this is one register, ``occ_count[4]``, whose end it moves from -0.09 ps to +24.2 ps
(estimated before the final route) while its paths out keep 80.3 ps.

The bank is hardened once and banks 2 and 3 are its mirror images (MY). Mirroring about the vertical axis keeps the
clock pin at mid-height of the spine-facing edge and leaves every row and wire of the tree unchanged, so one
published latency serves both orientations. The bank's clock nets are routed on M3 and M4, two layers below the
top's M6 signals over the inner banks, to keep the inner and outer instances within the agreement limit.

=========================================================  ===============
Target                                                     Limit
=========================================================  ===============
Insertion delay from the ``clk`` port                      595 ps
Flat skew over every flop and macro clock pin              100 ps
Bank latency against flat extraction, each instance        15 ps
=========================================================  ===============

Each must hold at both the slow and the fast corner. Their split between the levels is derived in section Insertion
and skew below.

Resets
------

What a reset does at the ports, and each reset's minimum length, are given in the Bauxite-IQ interface, section
Clocks and resets. Inside the block, ``rst_n`` enters an ``iq_reset_sync`` on ``clk`` and ``presetn`` an
``iq_reset_sync`` on ``pclk``. Each has two flops with asynchronous assertion and synchronous release. Every other
flop resets synchronously from the synchronized reset of its own domain, because no ASAP7 scan flop has an
asynchronous reset.

The spine registers the synchronized core reset once for each bank, and that register drives the bank's ``rst_n``.
A bank therefore leaves reset one cycle after the spine and sees its reset as an ordinary synchronous input. Only
state that needs it is reset: valid, issued and ready bits, counts, pointers, credit registers and pipeline valid
bits. Fields behind a valid bit, and the age matrix of an invalid entry, are left as they are.

The core reset state reaches ``pclk`` through an ``iq_sync``, so that an APB access to a core-domain register can
complete with ``apb_pslverr`` during a core reset. ``BANK_EN`` reaches ``clk`` through one ``iq_sync`` a bit.
The credit counts start at zero. Once the spine and a bank are both out of reset, the spine returns that bank's
``ENTRIES`` credits once, or withholds them if the bank is disabled.

Scan
----

The block is full scan, apart from the two flops of each reset synchronizer, whose asynchronous clear has no scan
equivalent. Each bank has 8 chains and the spine 12, 44 in all, of about 200 flops each. A bank's chains use
``scan_in`` and ``scan_out`` bits ``8b`` to ``8b+7`` of the top, and the spine's use bits 32 to 43. The spine's
``pclk`` flops form a chain of their own, so no chain mixes the two clocks. Chains are stitched after placement and
their order is published with the layout. The RTL ties ``scan_out`` to zero.

Scan flops have an inverting output, so a chain with an odd number of flops inverts its data. ``scan_en`` drives the
test enable of every clock gate, the bank root gates and the per-entry gates included, so every gate is open
during shift. In ``shift`` mode both ``clk`` and ``pclk`` run at 10 ns.

Floorplan
---------

The strip is 392.688 um long and 69.930 um tall, 5.6 times longer than it is tall. From west to east it holds bank 0
(R0), bank 1 (R0), the spine, bank 2 (MY) and bank 3 (MY). An outer channel separates the two banks of each side, and
the spine fills the whole gap between the inner banks. The outer banks reach the spine over the inner ones.

=====================  ===========  ===========================  ==========  ====================================
Region                 Orientation  West edge                    Width (um)  Contents
=====================  ===========  ===========================  ==========  ====================================
bank 0                 R0           0                            W           bank
outer channel 0-1                   W                            8.0         repeaters and clock buffers for
                                                                             bank 0, tap cells
bank 1                 R0           W + 8.0                      W           bank
spine                               2W + 8.0                     Ws          spine logic with its clock and hold
                                                                             buffers, fan-in of the top pins
bank 2                 MY           2W + 8.0 + Ws                W           bank
outer channel 2-3                   3W + 8.0 + Ws                8.0         as outer channel 0-1, for bank 3
bank 3                 MY           3W + 16.0 + Ws               W           bank
=====================  ===========  ===========================  ==========  ====================================

The bank is W = 68.256 um wide and 69.120 um tall, and the spine is Ws = 103.664 um wide, so the strip is
``4W + Ws + 16.0`` um long. The banks stand on the M4 track grid at y = 0.288 um, one row above the die's south edge.
The die width is a multiple of 0.432 um, the least common multiple of the 54 nm site and the M3 and M5 pitches, and
the east banks are placed from the east edge, so a mirrored bank keeps its rows and vertical tracks on the top's
grid. The spine's rows stop 1 um short of each inner bank (the macro row halo), and that halo is the only gap between
a bank and the spine. Both outer channels are within the 12 um limit.

Bank. In design orientation a bank faces the spine with its east edge. Every bank pin is on that edge on M4, in
three groups ordered as the spine is: dispatch and control to the north (``wr_``, ``fl_``, ``rst_n``, ``en``,
``fr_count``, ``occ_count``), select and wakeup in the middle (``clk``, ``nom_``, ``gnt_valid``, ``tag_near_``,
``tag_far_``) and read data and scan to the south (``rd_``, ``scan_``). The four macros stand in one column on the
far (west) edge, placed MY so that their pin edge faces the logic. Copy 0 is to the south with half 0's entries
and copy 1 to the north with half 1's. The entry array and wakeup logic sit against the pin edge. Half 1's read
data crosses the bank from the north macros to the south pins within its payload share.

Spine. Dispatch and APB sit to the north, merge and tags in the middle and the issue crossbar and issue-port
registers to the south.

Channels. The outer channels hold the outer banks' clock pin buffers and a tap cell at each end of every row;
a soft blockage keeps the spine's logic out of them during global placement. Each spine net into an outer bank gets
a repeater (BUFx12f) at the inner bank's spine edge, at the height of its pin, before global placement, and the
repeater drives the crossing alone (``flow/scripts/top_crossing.tcl``); the 228 of a side take 4,104 of about
16,700 free sites in a 4 um strip along the edge (top-route-4, run 2). The outer banks' outputs are driven across by the bank's own BUFx6f
drivers. No cell can stand over a bank, so a repair buffer on a crossing would be moved to an edge by legalization
and leave the whole wire to one driver, as in run top-route-3.

Top pins. Top-level pins sit over the spine only, on M3, M5 and M7, so that M6 over the inner banks is left to the
outer banks' nets and the supply via stacks. Dispatch, flush, credits, wakeup export, APB, ``rst_n``, ``pclk`` and
``presetn`` are on the north edge. Issue ports, load returns, scan and ``clk`` are on the south edge. Issue ports 0
to 2, the west ``ld_`` bits and the scan bits of banks 0 and 1 sit on the west half of the span, ports 3 to 5, the
east ``ld_`` bits and the scan bits of banks 2 and 3 on the east half. The spine's scan bits are split between the
halves and ``clk`` is at the centre.

Strip sizes
^^^^^^^^^^^

Spine width. The spine is sized from its standard-cell area after the clock tree, the hold buffers and the repairs
at global routing, at a utilization at which its crossbar routes, about 45%. The first pass placed the spine in
56.1 um at 62% and reached 77% after hold repair, and its detailed routing did not converge (top-route-1).

=============================================  =====================  ========================================
Quantity                                       Value                  Source
=============================================  =====================  ========================================
Spine cells after global-route repair          20,773, 2,879.4 um²    top-route-1
Of them hold buffers                           3,557, 259.3 um²       top-route-1
Allowance for growth of the spine RTL          10%
Planned spine cell area ``As``                 3,167 um²              1.1 x 2,879.4
Height of the rows, 257 rows of 0.27 um        69.39 um               core area
Width of the rows at 45%                       101.4 um               As / (0.45 x 69.39)
Spine width ``Ws`` with two 1 um row halos     103.4 um               set 103.5, 103.664 after die rounding
=============================================  =====================  ========================================

Placement spreads the spine's cells at a target density of 0.40, just above their share of the rows before the clock
tree, so that the clock tree and hold buffers are added to an even placement. In run top-route-2 the spine's rows,
7,052 um² between the halos, were 36.7% full after placement and 42.2% after the repairs at global routing, with
21,643 cells of 2,978.8 um², of them 3,174 hold buffers.

M6 over an inner bank. A bank obstructs M1 to M5, so over an inner bank the only horizontal layer of the top (M2 to
M7) is M6, and it carries the outer bank's 511 nets. M6 has 1,080 tracks over the bank's 69.12 um at its 64 nm
pitch. The grid's 512 via stacks from M8 down to the bank's M5 straps touch 112 of them with their M6 landings,
which leaves 968 tracks straight through. The outer bank's nets need 53% of those, so the bank keeps its outline and
the strip its height.

The global router counts M6 in gcells of 0.57 um, 8 or 9 tracks each. Above a macro obstruction on M5 it halves M6
for fat M5 to M6 vias (OpenROAD issue "GRT: update congestion estimation in GCells when fat vias are necessary"),
which leaves 4 a gcell, 484 over the bank's 121 gcell rows, fewer than the 511 nets at any strip length. No
top-level net can reach a bank's M5, so no such via is needed there. The top's routing settings scale M6 by 1.5 (a
layer adjustment of -0.5), which gives 6 tracks a gcell over the banks, and halve it again in the three gaps between
the banks, which gives 6 of 9 there too. Each gap region starts at a bank's east edge and stops 0.6 um short of the
next bank, because the router halves the gcells from the one that holds a bank's west edge to the one before its
east edge. The other layers keep three quarters of their tracks (adjustment 0.25). The router then counts 726 M6
tracks over an inner bank, fewer in the gcell columns that hold via stacks, and the 511 nets take 70% of them. The
gcell row along the die's north edge is not halved over the banks, so it is counted at 1.5 times its tracks there.

Check at global routing. The floorplan is judged by a global route without the allow-congestion option, followed by
the repairs of the global-route stage and their incremental routes, which must also end without overflow.

=============  =====================  =========================  ==========================================
Run            Strip length, spine    M6 model                   Overflow after global routing
=============  =====================  =========================  ==========================================
top-route-1    345.168 um, 56.1 um    halved over the banks,     M2 136, M4 798, M6 7,010, 7,950 in all,
                                      no adjustment              left in place by the allow-congestion
                                                                 option
top-route-2    392.688 um, 103.664    scaled by 1.5, the gaps    none on any layer, and none in the
               um                     halved again               incremental routes after the repairs
=============  =====================  =========================  ==========================================

In top-route-2 the router's count was used to 48.9% on M2, 49.4% on M3, 43.5% on M4, 16.9% on M5, 32.0% on M6 and
2.7% on M7. Its detailed routing left 9,998, 2,730, 2,141, 115, 3, 3 and 0 violations after iterations 0 to 6.

Power grid
----------

A bank carries M1 and M2 rails along its rows and vertical M5 straps across its whole width, the macro column
included, where they land on the macros' M4 supply stripes. The M5 straps are the bank's supply pins. They are
placed symmetrically about the bank's vertical centre line, so that a mirrored bank presents them at the same
offsets and one top-level pattern serves all four banks.

The spine and channels carry M1 and M2 rails and M5 straps. The top carries M8 straps on the 4.32 um pitch of the
spine's M5 straps and of the banks' M5 supply pins, so that every crossing gets a via stack from M8 down to M5, and
M9 straps on a 21.6 um pitch centred on the strip. The M9 straps are the strip's supply pins: the chip grid is
assumed to reach every one of them along its length. The spine has no M6 straps, since pdngen drops a stack whose
M6 landing meets a strap of the other net. Over the banks, M6 and M7 are used for power only at the via stacks,
which take 112 of the 1,080 M6 tracks over a bank.

Static IR drop is limited to 3% of the supply on each rail, shared as 1% within a bank and 2% at the top, because
a bank's drop adds to the drop of the top grid at its pins. Each payload macro is assumed to draw 1.2 mW, 4.8 mW a
bank and 19.2 mW in all, an estimate. The logic's power comes from the sustained-workload simulation.

Derived sizes and margins
-------------------------

Bank outline
^^^^^^^^^^^^

Utilization is the area of the standard cells, tap cells and macros over the core area, read from the bank's
database after tap insertion. The outline is the smallest square-ish core on the row and track grid that gives
52%. Its height is set by the macro column, 4 x 16.8 = 67.2 um, starting on an M4 track and with one row of margin
north and south, 68.580 um of core in a die of 69.120 um (a multiple of 2.16 um, which is both 8 rows of 0.27 um and
45 M4 tracks). The core width follows as ``W = (A + T + M) / (0.52 x 68.580)``, and the die adds four sites of
margin on each side, as a multiple of 0.432 um (eight sites and nine M5 tracks). ``A`` is the standard-cell area
with scan flops, ``T`` the tap and end-cap area and ``M`` the macro area. The figures are from run bank-place-1.

=======================================  ===================  ==========================================
Quantity                                 Value                Source
=======================================  ===================  ==========================================
Cell count at 32 entries                 12,581               synthesis, bank-place-1
Standard-cell area ``A``, scan flops     1,987.9 um²          floorplan database, bank-place-1
Tap and end-cap area ``T``               22.3 um²             floorplan database, bank-place-1
Macro area ``M``, four macros            408.6 um²            6.08 x 16.8 x 4
Core area at 52%                         4,651.5 um²          (A + T + M) / 0.52
Core, width x height                     67.824 x 68.580 um   bank-place-1
Die, width x height                      68.256 x 69.120 um   bank-place-1
Spine cell count                         15,493               synthesis, top-place-1
Spine standard-cell area                 2,149.6 um²          synthesis, top-place-1
=======================================  ===================  ==========================================

The bank at 32 entries has 12,581 cells, well under the estimate of 21,000. ``ENTRIES`` is already at its largest
accepted value, so it stays at 32: the bank comes nearest the planned size there, and nothing is added to reach
it.

Channel widths
^^^^^^^^^^^^^^

An outer channel is sized for one BUFx6f repeater (0.146 um²) for each output of the outer bank that runs to the
spine, 248 for bank 0 and 239 for bank 3 (run top-route-3), at most 36.2 um², a tap cell at each end of its 267
rows, 15.6 um², and four clock buffers, 0.4 um². With 25% added for upsizing, the repair's buffers on the inputs and
hold buffers this is 65.3 um², which at 50% density over the 72.09 um height needs a band 1.81 um wide. A 1.08 um
keep-out from each bank edge leaves room to reach the bank pins, so the channel needs 1.81 + 2 x 1.08 = 4.0 um.
The layout uses 8.0 um (run top-place-1), which leaves room for the outer bank's clock buffers and for the
repeaters of the dispatch payload nets, whose slew misses at placement show that they need more than one buffer.

The spine has no inner channels. Its own width gives the top pins a span of 103.7 um, under half of whose slots
the pins use (section Pin counts).

Pin counts
^^^^^^^^^^

Pins are placed on every second track of a layer. The pitches in the ASAP7 technology LEF are 36 nm on M3, 48 nm on
M4 and M5 and 64 nm on M6 and M7.

===================================  =====  ========  ==========  ======  =====  ======
Edge                                 Pins   Layer     Span (um)   Tracks  Slots  Used
===================================  =====  ========  ==========  ======  =====  ======
Bank, spine-facing edge              511    M4        72.09       1,501   750    68%
Top north, spine                     726    M3 M5 M7  103.7       6,654   3,327  22%
Top south, spine                     870    M3 M5 M7  103.7       6,654   3,327  26%
Top south, west half                 435    M3 M5 M7  51.8        3,327   1,663  26%
Top south, east half                 435    M3 M5 M7  51.8        3,327   1,663  26%
===================================  =====  ========  ==========  ======  =====  ======

The top span is the 103.664 um spine. Its slots are 1,439 on M3, 1,079 on M5 and 809 on M7.
Pins keep clear of the spine's M5 straps, which the margin below 50% allows for.

The bank's 511 pins are: ``clk``, ``rst_n`` and ``en`` (3), ``wr_`` (133), ``nom_`` (46), ``gnt_valid`` (2),
``tag_near_`` and ``tag_far_`` (72), ``fl_`` (10), ``rd_`` (216), ``fr_count`` and ``occ_count`` (12) and ``scan_``
(17). The top's 1,596 pins are, on the north edge, ``dsp_`` (540), ``fl_`` (10), ``crd_count`` (24), ``wk_`` (72),
``apb_`` (77) and the three other clock and reset pins, and on the south edge ``iss_`` (762), ``ld_`` (18),
``scan_`` (89) and ``clk``. By group, the bank's north pins number 157, its middle 121 and its south 233.

Over an inner bank the top routes the outer bank's 511 nets horizontally on M6 (section Strip sizes).

Timing across the boundary
^^^^^^^^^^^^^^^^^^^^^^^^^^

Each path that crosses the boundary is split at the bank pin. Both sides count from the bank's mean register
clock, which is the arrival at the bank's ``clk`` pin plus the bank's published mean latency. The spine is held to
a limit at the pin and the bank to its share, and a reserve lies between them, so that on every row the spine
limit, the reserve and the bank share add up to the 1176 ps period. On an input the spine limit is the latest
arrival at the pin. On an output the bank presents the data by its share, and the spine has the rest of the period
from the pin. The spine limit is a late arrival with derate, and the capturing side's share also holds the setup
time and the 30 ps of setup uncertainty. The strip also holds the slew at every bank input to 150 ps at SS, which
the bank views carry as each pin's ``max_transition``.

===========================  ====  ====  ============================  =====  =======  ====  ====  ============
Bank ports                   Dir   Pins  Path (cycle)                  Spine  Reserve  Bank  Sum   Port delay
===========================  ====  ====  ============================  =====  =======  ====  ====  ============
``tag_near_`` tags           in    32    wakeup, near tags (S+1)       731    45       400   1176  776
``tag_near_`` valid bits     in    4     wakeup, near-tag valid (S+1)  751    45       380   1176  796
``gnt_valid``                in    2     wakeup, grant (S+1)           771    55       350   1176  826
``wr_src``, ``wr_valid``     in    19    dispatch sources (D+1)        736    40       400   1176  776
``wr_port``, ``wr_lat``,     in    22    dispatch write (D+1)          771    55       350   1176  826
``wr_rob``, ``wr_dst``
``wr_payload``               in    92    dispatch payload (D+1)        550    50       576   1176  600
``tag_far_``                 in    36    far tags, spine register      515    45       616   1176  560
``fl_``                      in    10    flush, spine register         290    40       846   1176  330
``en``, ``rst_n``            in    2     spine register                445    55       676   1176  500
``nom_``                     out   46    nomination (S)                636    40       500   1176  676
``rd_``                      out   216   payload (S+3)                 686    40       450   1176  726
``fr_count``, ``occ_count``  out   12    bank register                 836    40       300   1176  876
``scan_in``, ``scan_out``    both  16    half the period               n/a    n/a      n/a   n/a   50%
``scan_en``                  in    1     ``shift`` only                n/a    n/a      n/a   n/a   50% in shift
===========================  ====  ====  ============================  =====  =======  ====  ====  ============

All figures are in ps. The spine column is the time that the spine is held to at the pin, counted from the
launching clock edge. An input delay is the spine limit plus the reserve, and an output delay is the period less
the bank share. Both count from the register whose clock arrival is nearest the bank's mean. Minimum delays are 0
ps, and hold across the boundary is closed in the flat run. ``scan_en`` is held low in ``func`` by case analysis.

The wakeup rows cover the nomination register, merge and tag drive in the spine to the outer bank's
pins, then the compare and ready update in the bank. The nomination row covers the bank's ready and age flops,
select and nomination mux, then the crossing, age compares and nomination register in the spine. The bank share of
the payload row includes the macro's read at 218 ps, derated by 10% to 240 ps. The dispatch payload leaves the
dispatch register through the lane steering alone. Its wider bank share makes room for the hold buffers in front of
the macros, which need 50 ps of setup and 50 ps of hold in the macro's view, 55 ps each after the 10% derate, at
every corner (bank-cts-1). The far tags leave the spine's
staging registers, and the outer bank's copy crosses the inner bank on M6 and M7 with channel repeaters, so they
have a spine limit of their own. ``fl_``, ``en`` and ``rst_n`` leave registers at the spine's edge. ``en`` drives
the bank's root clock gate, whose clock arrives one bank insertion earlier than at the registers, and the bank's own
timing counts this against its 676 ps.

The near tags, their valid bits and the dispatch sources meet in the ready bits' compares. An even 350 ps split of
the wakeup and dispatch cycles left the bank alone 35 ps short on the dispatch-write bypass and 32 ps short on the
near-tag compare, and a 480 ps share left it 5 ps short on ``nom_`` (own-checks-2). These pins therefore have bank
shares of 400, 380 and 400 ps, and ``nom_`` has 500 ps. On the routed bank of bank-route-2 those shares give 18.2 ps
of slack on the near tags, 22.6 ps on the dispatch sources, 24.7 ps on the valid bits and 11.9 ps on ``nom_``.

``scripts/boundary_budgets.tcl`` checks the spine's side on the strip timed flat at SS in ``func``. It reads the port
delays, the reserves and the slew bound from the bank's constraints. It fails when an input group arrives after its
spine limit or exceeds the slew bound, or when the required time at an output group's driver in the bank is earlier
than the bank share plus the reserve. The arrival and slew are taken at the first cell behind the pin, so the bank's
wire from the pin, at most 2.3 ps on release-1, counts against the spine. Release-1, built before these budgets,
fails the check in every input group but ``en``:

===========================  ===  =====  =====  ======  =====  ======
Group                        Dir  Limit  Flat   Margin  Slew   Result
===========================  ===  =====  =====  ======  =====  ======
``tag_near_`` tags           in   731    738.7  -7.7    194.6  miss
``tag_near_`` valid bits     in   751    763.1  -12.1   222.8  miss
``gnt_valid``                in   771    624.9  146.1   236.4  miss
``wr_src``, ``wr_valid``     in   736    712.3  23.7    315.9  miss
``wr_`` of the rest          in   771    818.7  -47.7   351.8  miss
``wr_payload``               in   550    551.3  -1.3    319.4  miss
``tag_far_``                 in   515    468.7  46.3    377.6  miss
``fl_``                      in   290    282.2  7.8     222.0  miss
``en``                       in   445    187.2  257.8   73.1   pass
``rst_n``                    in   445    303.9  141.1   171.0  miss
``nom_``                     out  540    598.3  58.3    n/a    pass
``rd_``                      out  490    764.0  274.0   n/a    pass
``fr_count``, ``occ_count``  out  340    660.5  320.5   n/a    pass
===========================  ===  =====  =====  ======  =====  ======

Times are in ps after the bank's mean register clock, over the four banks. For an input, Flat is the latest arrival
and the margin is the limit less that arrival. For an output, the limit is the bank share plus the reserve, Flat is
the earliest required time at the bank's driver, and the margin is that time less the limit.

The reserve covers what flat timing costs beyond the bank's own check: the derate of the top's clock tree beyond the
common point, the skew of the capturing register against the bank's mean, the error of the bank's published latency,
and the slew at the bank's inputs above the 9 to 15 ps that the ``BUFx2`` driving cell of the bank's constraints
gives them. All were measured on release-1 at every input pin of the four banks.

* Clock terms: the routed bank was timed alone at SS in ``func`` with each pin given the slew that the strip
  delivers there, and its slack at the first cell behind the pin was set against the flat required time less the
  input delay. The largest difference in the group is the first column below.
* Slew: the routed bank alone was timed with a 150 ps input transition in place of the driving cell. The loss of
  worst slack in the group is the second column.
* The published latency was within 4.3 ps of flat at SS on release-1, and 5 ps is kept for it.

========================  ===========  ===============  ====  =====  =======
Input group               Clock terms  Slew at 150 ps   View  Sum    Reserve
========================  ===========  ===============  ====  =====  =======
``tag_near_`` tags        15.4         20.2             5     40.6   45
``tag_near_`` valid bits  14.8         21.4             5     41.2   45
``gnt_valid``             10.2         35.2             5     50.4   55
``wr_src``, ``wr_valid``  14.5         15.1             5     34.6   40
``wr_`` of the rest       15.4         34.1             5     54.5   55
``wr_payload``            15.2         28.9             5     49.1   50
``tag_far_``              14.2         23.9             5     43.1   45
``fl_``                   12.2         19.7             5     36.9   40
``en``                    28.2         20.8             5     54.0   55
``rst_n``                 9.3          33.0             5     47.3   55
========================  ===========  ===============  ====  =====  =======

All figures are in ps. ``en`` feeds the bank's root clock gate, whose clock arrives one bank insertion before the
registers'. Outputs keep 40 ps, taken from the spine's share after the pin. On release-1 the strip delivered up to
378 ps of slew at the bank pins (``tag_far_``), which the bound of 150 ps now forbids. An outer bank's inputs are
driven across the inner bank by a repeater at the spine's edge, and the inner banks' by the spine's repair against
the views' ``max_transition``. The slew bound leaves the bank's own constraints and sign-off unchanged.

Insertion and skew
^^^^^^^^^^^^^^^^^^

=========================================================  ======  ======
Quantity                                                   Share   Limit
=========================================================  ======  ======
Insertion, ``clk`` port to the bank clock pins (top)        300
Insertion, bank clock pin to flops and macro pins (bank)   250
Insertion, ``clk`` port to every register                  550     595
Skew over spine flops and bank pins with latency (top)     35
Skew over a bank's flops and macro clock pins (bank)       50
Published bank latency against flat extraction             15      15
Flat skew over every flop and macro clock pin              100     100
=========================================================  ======  ======

All figures are in ps. The spine's flops are balanced to the full 550 ps. The 45 ps left within 595 ps is the
margin for the bank's latency error and for a longer top tree at the slow corner. The two skew shares and the
latency error add to the flat limit of 100 ps.

IR drop
^^^^^^^

=========================  =======  ===============================================
Level                      Share    Basis
=========================  =======  ===============================================
Bank                       1%       from the bank's M5 supply pins to its cells
Top                        2%       from the M9 mesh to the bank pins and spine cells
Total on each rail         3%       the two drops add at a bank's cells
=========================  =======  ===============================================

The bank run takes an ideal supply at its M5 pins, and the top run
carries every bank's current at those pins, so each level's figure is checked against its own share.
