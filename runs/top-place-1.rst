top-place-1 and top-place-2: placement of the strip
===================================================

The spine RTL was synthesized with ``iq_bank`` as a hardened macro (15,497 cells including the four banks) and
placed on the strip with ``make top-place`` (six threads). The bank views came from the placed bank of
bank-place-1, with a trial clock tree built in the view session only (latency 210 ps at SS, 251 ps at the other
corner), so the top's figures rest on an estimated bank latency.

The die is 345.168 x 69.930 um (4.9:1). Banks 0 and 1 (R0) and 2 and 3 (MY) sit at y = 0.288 um on the M4 track
grid, at x = 0, 76.256, 200.656 and 276.912 um. The outer channels are 8.0 um. The spine and its two inner
channels take 56.1 um: the spine's cells fill 62% of those rows, so the spine could not be held to the planned
32 um and the inner channels are counted in its width. Soft blockages keep spine logic out of the outer channels;
without them about 400 spine cells went there and 715 nets crossed each inner bank instead of 511. Pins sit over
the spine span only (x 144.8 to 200.3 um), 726 north and 870 south, on M3, M5 and M7 every second track, with
``clk`` at x = 172.593 um on the south edge.

Placed timing at the slow corner, ideal clocks::

    worst slack max 41.66
    worst slack min 4.23
    tns max 0.00

The worst setup path is ``scan_en`` into ``u_bank0``. The wakeup path from ``g_side[0].u_merge.slot_port`` to
``u_bank0/tag_near_tag`` arrives at 824 ps, well past the spine share of 520 ps that the bank's 826 ps input delay
assumes. It meets at the top only because the bank's view is timed by its own Liberty arcs; flat timing will
show whether the bank's 350 ps share holds.

Still open after this run:

* 42 slew misses at SS, up to 40 ps over the 320 ps limit, 39 of them on dispatch payload nets to the outer east
  bank, whose ``wr_payload`` pins load 10.1 to 10.8 fF each. ``repair_design`` does not buffer them.
* A global route of 10 iterations left 5,244 overflow, all on M6 over the inner banks. The router halves M6
  capacity above a macro's M5 obstruction, so the figure overstates the real 47% use; detailed routing is the test.
* The via cut pitches of the M8/M9 grid have not been through DRC.

``signoff run signoff/bauxite_iq.toml --early`` on the placed database passed lock, placement (taps), constrained,
exceptions and sdc.

top-place-2: the spine with scan
--------------------------------

The scan scripts were made to serve both levels: flops with an asynchronous reset (the four of the reset
synchronizers) stay off the chains, chains can be numbered from an offset, the flops of a second clock take the
last chain alone, and no chain ends on a synchronizer's first stage. The top swaps 2,527 flops and stitches them
after the main global placement, since all its pins are placed by then::

    scan_swap: 2527 flops swapped to scan flops, 4 asynchronous-reset flops left off the chains
    scan_stitch: chain 32, 225 flops
    ...
    scan_stitch: chain 42, 226 flops
    scan_stitch: chain 43, 48 flops

Chain 43 holds the APB clock's flops. The bank rebuilt with the changed scripts gave the same database figures as
bank-place-1 (WNS -29.97 ps, TNS -760.62 ps) and passed the floorplan and scan check. Placed timing of the top at
the slow corner, ideal clocks::

    tns max -166.49
    wns max -8.44
    worst slack min 4.45

The worst paths start at ``scan_en``, which the flow leaves free so that shift paths get hold repair; in the
sign-off modes it is held by case analysis, so these paths are not functional ones. The slew misses to the outer
east bank remain. The spine's chains are not yet traced by a check of the project's own at this level.
