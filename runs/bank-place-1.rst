bank-place-1: first placement of iq_bank
========================================

The full bank RTL at ``ENTRIES`` = 32 was synthesized, floorplanned and placed with ``make bank-place`` (eight
threads). The outline follows from 52% utilization and is derived in ``runs/bank_outline.txt``.

Synthesis gave 12,581 cells with LVT mapping, 1,671 flops and 33 clock gates, well under the planned 21,000 cells.
``ENTRIES`` is already at its largest accepted value, so it stays at 32 and the bank is smaller than planned.
Utilization at the floorplan is 52.00% (1987.9 um2 of cells, 22.3 um2 of taps, 408.6 um2 of macros), and 54.1%
after placement repair.

Placed timing at the slow corner, with scan flops, clock gates, 5% derates, 30 ps setup uncertainty and ideal
clocks, from the repair step's own report::

    worst slack max -29.97
    tns max -760.62

Every miss ends on a source ready flop of ``u_wakeup``, from ``tag_near_tag`` (826 ps input delay, the 350 ps bank
share of the wakeup row). The path is the dispatch-write bypass: the written source is compared with all eight
buses, the hits are ORed, and the result fans out to the ready inputs of 32 entries::

    826.00  826.00 ^ input external delay
     23.99  853.42 ^ input263/Y (BUFx4f_ASAP7_75t_SL)
     33.70  942.51 v _16493_/Y (XNOR2x2_ASAP7_75t_SL)
     52.34 1089.37 v _16539_/Y (OR3x2_ASAP7_75t_SL)
     33.93 1152.63 v _17180_/Y (OA21x2_ASAP7_75t_SL)
                   -29.97   slack (VIOLATED)

The flow's own placement report (``3_detailed_place.rpt``), which estimates wires with the platform's stock
clock-wire model rather than the bank's, gives WNS -90 ps and TNS -7,001 ps on the same database. The figure of
record is -30 ps, within the 59 ps (5%) that the trial allows. The fix planned for the next RTL change is to
decode the bypass hit per entry from the write select, so that the fan-out to 32 entries leaves the path.

Global placement overflow peaked at 0.81% of tiles. A trial global route overflowed nowhere, with M2 48%, M3 48%,
M4 43% and M5 7.5% used. The SLVT share of cells is 26.4%, against the limit of 28%, so repair after the clock tree
needs watching. The fast corner shows -6 ps of hold on macro ``wdata_in`` pins before the tree; hold repair runs
after the tree. Shift mode is not timed by OpenSTA in the flow, because the root clock gate's test enable blocks
the clock there; sign-off times it.

``signoff run signoff/iq_bank.toml --early`` on the placed database passed lock, placement (taps), exceptions,
constrained and sdc. The tree, routing and the whole sign-off run were not run.
