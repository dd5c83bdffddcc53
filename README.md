# Bauxite-IQ

Bauxite-IQ is the banked 128-entry integer issue queue of a wide out-of-order mobile core, in ASAP7 at 850 MHz.
Rename dispatches up to four micro-ops a cycle over a valid/credit link into four identical bank partitions
(`iq_bank`, 32 entries in two halves, tags and ready bits in flops, an age matrix per half, the 92-bit payload in
four `fakeregfile_32x46` macros). The spine (`bauxite_iq`) merges the eight nominations into six issue ports,
drives the eight wakeup tag buses, and holds dispatch steering, credits, flush, the issue crossbar and the APB
registers. The strip is five times longer than it is tall: banks 0 and 1 west of the spine, banks 2 and 3 east as
their mirror images.

![bauxite_iq routed](doc/images/bauxite_iq_route.png)

The routed strip, signal layers M2 to M7 (release-1.2): banks 0 and 1, the 103.7 um spine, banks 2 and 3. The
routed bank is in `doc/images/iq_bank_route.png`.

Release 1.2 is run release-1.2: `make signoff` from a clean checkout, with the bank built through its first ECO
pass at commit 5ded59b, its second ECO pass at fd424c0 and the strip at c62ac34 (the bank's inputs are the same at
all three), and the sign-off figures recorded at commit 9440e13. Both levels sign off:
`signoff run --release` gives SIGNOFF PASS for the bank and for the strip, and the project's own checks all pass on
the final layouts. Release 1.2 grants every nomination regardless of its tag bus, so the block sustains four issues
a cycle with any mix of latencies; completes an APB access to a core register only on an acknowledge that the core
gave for it; and derates the payload macro's setup and hold checks by 10% like its delays.

## Targets and results

Every figure is from run release-1.2 (sign-off of both levels and `make own` on its layouts), at the corners
named; release 1.1's figure follows where it differs.

| Target | Specification | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Core clock, bank, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.176 ns | setup +2.8 ps (after the bank's ECO stage) | +0.6 ps |
| Hold, bank, every corner | met | +8.1 ps at FF, the payload macro's checks derated by 10% | +8.4 ps, macro checks not derated |
| Core clock, strip (its own sign-off, banks by their views) | 1.176 ns | setup +23.6 ps at SS | +21.6 ps |
| Hold, strip, every corner | met | +4.8 ps at FF | +8.4 ps |
| Flat timing of the strip, SS and FF, both modes | met | setup +40.0 ps (SS), hold +4.6 ps (FF); every bank-to-spine and spine-to-bank group met | +37.5 / +8.4 ps |
| Flat insertion delay from `clk` | at most 595 ps | 455.9 ps at SS, 287.5 ps at FF | 465.1 / 298.1 ps |
| Flat skew over all flops and macro clock pins | at most 100 ps | 51.9 ps at SS, 41.1 ps at FF | 55.2 / 46.0 ps |
| Bank latency, published against flat | within 15 ps | within 0.6 ps at SS and 1.8 ps at FF, all four banks | 0.7 / 1.9 ps |
| Bank port budgets, spine's side (`scripts/boundary_budgets.tcl`) | every group | every group met; tightest `wr_payload`, 5.0 ps inside its spine limit | tightest `wr_payload`, 9.9 ps |
| Hold-buffer area, both levels | under 10% of cell area | 4.93% of the strip (bank 3.93%, top 8.23%) | 4.79% |
| SLVT share of cells | at most 28% | 15.55% of the strip (bank 20.34%, top 0.86%) | 14.69% |
| Bank utilization | 52% | 52.25% at the floorplan, 58.76% routed | 52.25% / 58.53% |
| Channels between partitions | at most 12 um | outer 8.0 um; the spine has none of its own | same |
| Strip shape | about 5:1 | 392.688 x 69.930 um, 5.6:1 | same |
| Scan shift through every chain | every chain | pass: 8 chains in the bank, 44 in the strip | pass |
| No unknown control output after reset (Icarus, four-state) | none | pass | pass |
| Routing, DRC, LVS | clean | clean at both levels | clean |
| Static IR drop | 1% bank, 2% top | bank 0.93%; top 1.67%, fed over the whole M9 straps | 0.93%, 1.68% |
| Electrical rules (slew, capacitance, port buffers) | met | met at both levels; bank inputs held to 150 ps of slew | met |
| Bank views against flat timing | reported | 128 rows of bank, pin group, corner and check; one differs by 9.3 ps (a `u_bank3` payload read at FF with 659 ps of slack), the rest by at most 6.7 ps | worst row 9.9 ps |
| Sustained issue rate, class 0, lane *i* to bank *i* whenever rename holds a credit, latency 2 or 4 at random, after 2,000 cycles | at least 3.96 a cycle | 4.0000 (`+test=sustained`, 16,000 cycles); 4.0000 with latencies 1 to 4 and with banks in random lanes | 3.7564 (the same test on release 1.1's merge) |
| Sustained issue rate, mixed workload | at least 3.96 a cycle | 4.0020 (`+test=workload`) | 4.0025 |
| Peak issue | 6 a cycle | 6 (`+test=peak`) | same |
| Bank cells | about 21,000 (estimate) | 12,689 synthesized, 15,216 placed at `ENTRIES` = 32, the largest accepted | 12,689 / 15,124 |
| Mutants, coverage, gate-level simulation | pass | pass at both levels | pass |

Figures that rest on the payload macro's typical-only view (10% derate on its delays and checks) are estimates.
The record of the run is `runs/release-1.2.rst`; the hand-off notes are `doc/integration.rst`.

Closed by release 1.2: the sustained rate with mixed latencies (Bauxite-IQ design review, row 22), the APB reset
race (row 23) and the macro's underated checks (row 24). With no refusals there are no tag-slot holds, so a flush no
longer leaves one behind. Nothing is open in `signoff/pending`. The bank closes setup with 2.8 ps to spare at SS,
after its ECO gave `occ_count[4]` a clock buffer of its own, and its wakeup ready bits are the next ends, so a
change to the bank's logic or budgets will need closure work again. The spine's arrivals at the bank pins move from
build to build (`wr_payload` 25.7, 9.9 and now 5.0 ps inside its limit), within the reserve behind each limit but
not held by a margin of the flow's own. Known weaknesses: IR drop is 2.03% (VDD) and 1.96% (VSS) if the chip grid
feeds the M9 straps at points every 21.6 um instead of along their length (first-pass trial); the same bank RTL
synthesized twice differed by 14 cells; a late tag can push the tags of the port's later grants, so with
back-to-back latency-1 grants behind one longer grant every consumer wakes a cycle late until the port idles
(performance only); the `BANK_EN` and reset-state synchronizers have no reset and need `pclk` running during reset;
the APB handshake relies on `presetn`'s four-cycle minimum for the core's acknowledge to fall before a new access (a
shorter reset, or `clk` stopped, could complete the next access on a stale acknowledge); the scan order is reported
by the flow but is not part of the hand-off; the top's placement report runs with `-allow_congestion`; `scan_en`
reaches the inner banks with up to 200 ps of slew, within the cells' own limit but over the 150 ps that the
functional inputs are held to; the top's ECO stage is no remedy for a net that crosses a bank.

## What release 1.2 changed

* Merge and tags (`rtl/iq_merge.sv`, `rtl/iq_tag_delay.sv`): each side grants the oldest nomination bound to each
  port. A tag whose bus cycle an earlier grant owns waits in the port's delay line for the first free cycle, at the
  latest three cycles after its grant, so a taken bus cycle delays only the uop's consumers. The refusals, retry
  holds and shadows are gone (Bauxite-IQ interface, section Select and issue).
* APB (`rtl/iq_apb.sv`): a four-phase handshake. The request rises only after the previous acknowledge has fallen,
  and an access completes normally only on a raised acknowledge, which a core reset can never produce.
* Constraints: the payload macro's setup and hold checks are derated by 10% at both levels (`-cell_check`, early
  and late 1.10), as are those of a bank view written at the typical corner alone.
* Bank ECO in two passes (`flow/eco.mk`): the second pass gives a register whose end is still below zero a clock
  buffer of its own where its paths out allow it (Bauxite-IQ specification, section Clocking).
* Testbench: `+test=sustained`, the reference model on the new tag rule, and tests that kill the mutants that
  survived; `scripts/apb_race.sh` and `scripts/derate_check.tcl` in `make ci`.

## What release 1.1 changed

Release 1.0 missed the flat skew by 0.8 ps. Run top-route-3 (`runs/top-route-3.rst`) holds three attempts that
repaired the clock and the crossing nets after placement; each reached about 80 ps and broke another check, since
the nets that cross the inner banks have no place for a buffer over a bank and their routed length is known only
after routing. Release 1.1 builds the strip for the skew before placement instead, and the bank against budgets that
add up (Bauxite-IQ specification, sections Clocking, Floorplan and Timing across the boundary):

* a clock structure of its own from the spine's centre to the four bank pins, alike in cells, wire and load for
  every bank and kept from the tree builder, its long nets at the default width with double spacing
  (`flow/scripts/top_strip_clock.tcl`; runs top-route-4 and top-route-6);
* a repeater at the inner bank's spine edge for each of the 456 spine nets into an outer bank, before global
  placement (`flow/scripts/top_crossing.tcl`), BUFx6f output drivers in the bank, checked at 25 fF, and, before
  detailed routing, one straight M6 run over the inner bank for every crossing that global routing zigzags
  (`flow/scripts/top_crossing_guides.tcl`; run top-route-5);
* port budgets that split each row into a spine limit, a reserve of 40 to 55 ps and the bank share, with a 150 ps
  slew bound at every bank input in the views, held in the top's repair by data checks at the bank pins
  (`flow/scripts/top_budgets.tcl`) and checked on the flat strip by `scripts/boundary_budgets.tcl`;
* the bank closed by its ECO stage on the routed database, now part of `make signoff` (run bank-route-3);
* the top's repairs hold the inputs timed from `clk` 12 ps below their zero minimum delay, since flat timing counts
  them from a bank flop that is clocked earlier than the spine's reference (run top-route-5).

No dispatch lane is clocked early any more, and the bank's macro clock pins stay where the tree builder puts them;
the specification's section Clocking gives the reasons.

## Release 1.2

| Item | Value |
|---|---|
| Build | `make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.2` in a clean clone; the bank through its first ECO pass at 5ded59b, its second ECO pass at fd424c0, the rest at c62ac34 (the bank's inputs are equal at all three) |
| Commit of release 1.2 | 9440e13 (the recorded figures); later commits add documents only |
| Sign-off | `signoff run --release`: SIGNOFF PASS iq_bank (29 passed), SIGNOFF PASS bauxite_iq (30 passed) |
| Hand-off | `build/handoff/`: strip GDS, netlist, SPEF and the SDC of `func` and `shift`; bank GDS (from its ECO's second pass), netlist, SPEF, SDC of both modes, LEF, Liberty at SS, TT and FF, published latency; `MANIFEST` (its copy: `runs/release-1.2/handoff_MANIFEST.txt`) |
| Record | `runs/release-1.2.rst` |

A clean clone of commit 9440e13 rebuilds it with `make signoff` and then `make`. Release 1.1 rebuilds from
commit 3c3e9d1; the flow at that commit has one bank ECO pass and the earlier merge and APB handshake.

## Release 1.1

| Item | Value |
|---|---|
| Commit of the build | 3c3e9d1 (`make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1`, clean clone, 149 min) |
| Commit of release 1.1 | 34d238c (the strip's recorded figures; the bank's were repeated unchanged); later commits add documents only |
| Sign-off | `signoff run --release`: SIGNOFF PASS iq_bank (29 passed), SIGNOFF PASS bauxite_iq (30 passed) |
| Hand-off | `build/handoff/`: strip GDS, netlist, SPEF and the SDC of `func` and `shift`; bank GDS (from its ECO stage), netlist, SPEF, SDC of both modes, LEF, Liberty at SS, TT and FF, published latency; `MANIFEST` (its copy from this run: `runs/release-1.1/handoff_MANIFEST.txt`) |
| Record | `runs/release-1.1.rst`; the first build, whose strip failed drc, is `runs/release-1.1-rc1.rst` |

A clean clone of commit 3c3e9d1 rebuilds it with `make signoff` and then `make`.

## Release 1.0

| Item | Value |
|---|---|
| Commit of the build | 0f1da95 (`make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1`, clean clone, 123 min) |
| Commit of release 1.0 | b51c580 (the recorded figures, records and pending list; later commits add documents only) |
| Sign-off | `signoff run --release`: SIGNOFF PASS iq_bank (29 passed), SIGNOFF PASS bauxite_iq (30 passed) |
| Hand-off | `build/handoff/`: strip GDS, netlist, SPEF and the SDC of `func` and `shift`; bank GDS, netlist, SPEF, SDC of both modes, LEF, Liberty at SS, TT and FF, published latency; `MANIFEST` |

A clean clone of commit 0f1da95 rebuilds it with `make signoff` and then `make`; later commits build release 1.1.

## Using it

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD,
OpenSTA (`sta`) and Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout, all as installed on the
build machine, and `make`. ORFS is found at `$FLOW_HOME` (default /opt/orfs/flow).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the APB handshake's reset-race
testbench (`scripts/apb_race.sh`), the bank flow through placement with `scripts/check_floorplan.tcl` (its failure
on a bad flow setting is part of the run), `signoff run --early` on the placed bank, the payload macro's check
derate at SS and FF (`scripts/derate_check.tcl`) with its bad-input cases, the scan shift and four-state reset
checks on the placed bank with their bad-input cases, and the top's synthesis with `signoff run --early` on its
netlist.

From a clean checkout, `make signoff` builds the bank to GDS and through its ECO stage, signs it off while its
views and the top are built, then signs off the top and runs `make own`, the project's own checks on the final
layouts (`SIGNOFF_ARGS=--record` renews the recorded figures). `make` builds the hand-off into `build/handoff/`: GDS, netlist and SPEF of both
levels, the SDC of each mode resolved on the routed design, the bank's LEF, Liberty for SS, TT and FF and its
published clock latency, and a manifest with each file's digest, run (`RUN_NAME`) and commit. Other targets:
`make bench`, `make bank-final`, `make bank-abstract`, `make top-final`, `make bank-image-final`,
`make top-image-final`.

The own checks, each seen to fail on the bad inputs under `tests/cases/`:

| Script | Checks |
|---|---|
| `scripts/flat_timing.sh` | both final netlists linked in `sta`, every bank's SPEF by its instance path; setup and hold at SS and FF in both modes, bank-to-spine and spine-to-bank groups with their endpoint counts, flat insertion and skew, each bank's latency against its published figure, hold buffers by bank and direction and their share of cell area over both levels |
| `scripts/scan_shift.sh` | every chain traced in the gate netlist and shifted in Icarus at both levels |
| `scripts/xcheck.sh` | every flop and macro unknown at power-up; no control output unknown after reset |
| `scripts/boundary_budgets.tcl` | the spine's side of the bank port budgets on the flat strip at SS: every input group by its spine limit (input delay less the group's reserve) and the 150 ps slew bound, every output group's required time by the bank share plus the reserve (`tests/cases/budgets_bad_inputs.sh`, run by hand like the flat check's cases) |
| `scripts/view_compare.sh` | the bank views against flat timing, worst slack by bank, pin group, corner and check; fails only when a row is missing |
| `scripts/layout_metrics.tcl` | hold-buffer area and SLVT share over both levels, bank utilization, channel widths |
| `scripts/check_floorplan.tcl` | the bank's floorplan, pins, keep-outs, chains and routing layers |
| `scripts/apb_race.sh` | `iq_apb` alone in Verilator (`tb/iq_apb_tb.sv`): STATUS and OCCUPANCY reads raced by a core reset, with the reset state or the acknowledge delayed by up to 1.1 ns on its way to `pclk`; every normal completion carries data captured for it, every error completion reads 0, none hangs (fails on the handshake before release 1.2) |
| `scripts/derate_check.tcl` | the payload macro's setup and hold checks on every read and write pin are 1.10 times its view's at SS and FF (`tests/cases/derate_bad_inputs.sh`) |

The shift mode of the flat check holds the scan flops' SE pins at the value that `scan_en` gives them and leaves
`scan_en` free only into the clock gates, because OpenSTA stops the clock at an ICG whose enable is held at 1.
`scan_en` is bounded there by its own input delay.

The routed-database ECO stages are in `flow/eco.mk`: hold repair on the extracted parasitics of each corner; at
the bank a setup step (a gate's pin moved ahead of a hold buffer where hold allows, register Vt, `repair_timing`);
at the top the `scan_out` port buffers and slew and capacitance repair; then legalization of the new cells only and
routing, and a gate on hold at every corner and on the setup lost at any corner that keeps less than 50 ps. The
bank's stage is part of `make bank-final` and `make signoff` and runs in two passes, each once for each database it
starts from, and each routes every net of the bank again on its global-route guides. The first pass
(`results/asap7/iq_bank/eco1`) repairs as described. The second takes register Vt again and, where an end is still
below zero, puts a buffer of its own in front of that register's clock pin if its paths out keep 10 ps and its
input keeps its hold margin; its result (`results/asap7/iq_bank/eco`) is the bank's layout for the views, the top,
sign-off and the hand-off. `make do-bank-eco-first` and `make do-bank-eco` run the passes by hand. The top's stage
(`make do-top-eco`) is not part of the flow: on run 1 of top-route-3 it mended one slew miss and left 7 new ones
behind its own buffers, since a buffer cannot stand over a bank.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `iq_pkg` holds the sizes |
| models/ | the project's behavioural model of the payload macro |
| tb/ | the top-level testbench, the reference model and the rename model |
| constraints/ | SDC of each level, modes `func` and `shift` |
| flow/ | ORFS settings of each level and the Tcl hooks (floorplan, pins, grid, scan, clock tree, routing, views) |
| designs/, signoff/ | design descriptions and sign-off configurations; the limits files are the specification's; `signoff/pending` lists what is not met |
| scripts/ | the project's own checks |
| doc/ | the specification, the interface and the design review; the layout images are made by the image targets |
| runs/ | the run table, the records of runs that decided something, and the recorded sign-off figures |
| tests/cases/ | inputs that the project's own checks are tested on |
