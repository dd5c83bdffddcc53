# Bauxite-IQ

Bauxite-IQ is the banked 128-entry integer issue queue of a wide out-of-order mobile core, in ASAP7 at 850 MHz.
Rename dispatches up to four micro-ops a cycle over a valid/credit link into four identical bank partitions
(`iq_bank`, 32 entries in two halves, tags and ready bits in flops, an age matrix per half, the 92-bit payload in
four `fakeregfile_32x46` macros). The spine (`bauxite_iq`) merges the eight nominations into six issue ports,
drives the eight wakeup tag buses, and holds dispatch steering, credits, flush, the issue crossbar and the APB
registers. The strip is five times longer than it is tall: banks 0 and 1 west of the spine, banks 2 and 3 east as
their mirror images.

![bauxite_iq routed](doc/images/bauxite_iq_route.png)

The routed strip, signal layers M2 to M7 (release-1.1): banks 0 and 1, the 103.7 um spine, banks 2 and 3. The
routed bank is in `doc/images/iq_bank_route.png`.

Release 1.1 is run release-1.1: `make signoff` from a clean checkout of commit 3c3e9d1, with the strip's
sign-off figures recorded at commit 34d238c (the bank's recorded figures were repeated exactly). Both levels sign
off: `signoff run --release` gives SIGNOFF PASS for the bank and for the strip, and the project's own checks all
pass on the final layouts. Flat timing closes setup and hold at SS and FF in both modes on every bank-to-spine and
spine-to-bank path, the flat skew is 55.2 ps at SS against 100 ps, and the bank port budgets hold on both sides.
Release 1.0 (section Release 1.0, commit 0f1da95) missed the flat skew by 0.8 ps.

## Targets and results

Every figure is from run release-1.1 (sign-off of both levels and `make own` on its layouts), at the corners
named; release 1.0's figure follows where it differs.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Core clock, bank, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.176 ns | setup +0.6 ps (after the bank's ECO stage) | +3.9 ps |
| Hold, bank, every corner | met | +8.4 ps at FF | +5.3 ps |
| Core clock, strip (its own sign-off, banks by their views) | 1.176 ns | setup +21.6 ps at SS | +24.1 ps |
| Hold, strip, every corner | met | +8.4 ps at FF | +7.0 ps |
| Flat timing of the strip, SS and FF, both modes | met | setup +37.5 ps (SS), hold +8.4 ps (FF); every bank-to-spine and spine-to-bank group met | +12.3 / +6.7 ps |
| Flat insertion delay from `clk` | at most 595 ps | 465.1 ps at SS, 298.1 ps at FF | 454.1 / 303.6 ps |
| Flat skew over all flops and macro clock pins | at most 100 ps | **55.2 ps at SS**, 46.0 ps at FF | **100.8** / 83.5 ps |
| Bank latency, published against flat | within 15 ps | within 0.7 ps at SS and 1.9 ps at FF, all four banks | 4.3 / 1.1 ps |
| Bank port budgets, spine's side (`scripts/boundary_budgets.tcl`) | every group | every group met; tightest `wr_payload`, 9.9 ps inside its spine limit | 9 of 10 input groups missed |
| Hold-buffer area, both levels | under 10% of cell area | 4.79% of the strip (bank 3.73%, top 7.89%) | 4.7% |
| SLVT share of cells | at most 28% | 14.69% of the strip (bank 19.91%, top 0.68%) | 12.1% |
| Bank utilization | 52% | 52.25% at the floorplan, 58.53% routed | 52.11% / 57.64% |
| Channels between partitions | at most 12 um | outer 8.0 um; the spine has none of its own | same |
| Strip shape | about 5:1 | 392.688 x 69.930 um, 5.6:1 | same |
| Scan shift through every chain | every chain | pass: 8 chains in the bank, 44 in the strip | pass |
| No unknown control output after reset (Icarus, four-state) | none | pass | pass |
| Routing, DRC, LVS | clean | clean at both levels (the first build, release-1.1-rc1, had 9 width markers in the strip, from the clock rule's double width) | clean |
| Static IR drop | 1% bank, 2% top | bank 0.93%; top 1.68%, fed over the whole M9 straps | 0.92%, 1.65% |
| Electrical rules (slew, capacitance, port buffers) | met | met at both levels; bank inputs held to 150 ps of slew | met |
| Bank views against flat timing | reported | 128 rows of bank, pin group, corner and check; one differs by 9.9 ps (a `u_bank3` payload read at FF with 650 ps of slack), the rest by at most 7.1 ps | within 10 ps |
| Sustained issue rate | at least 3.96 a cycle | 4.0025 (`+test=workload`) | same |
| Peak issue | 6 a cycle | 6 (`+test=peak`) | same |
| Bank cells | about 21,000 (estimate) | 12,689 synthesized, 15,124 placed, at `ENTRIES` = 32, the largest accepted | 14,996 placed |
| Mutants, coverage, gate-level simulation | pass | pass at both levels | pass |

Figures that rest on the payload macro's typical-only view (10% derate) are estimates. The record of the run is
`runs/release-1.1.rst`; the hand-off notes are `doc/integration.rst`.

Closed by release 1.1: the flat skew, the bank port budgets that kept no reserve (Bauxite-IQ design review, rows
16 to 18), the slew at bank inputs after crossings that global routing had zigzagged, and the strip clock rule's
width markers of the first build. Nothing is open in `signoff/pending`. The bank closes setup
with 0.6 ps to spare at SS, its wakeup ready bits and flush count within 15 ps on thirty ends, so a change to the
bank's logic or budgets will need closure work again. The spine's arrivals at the bank pins moved by up to 16 ps
between the two clean builds of release 1.1 (`wr_payload` 25.7 ps inside its limit in the first, 9.9 ps in the
second), within the reserve behind each limit but not held by a margin of the flow's own. Known weaknesses: IR drop is 2.03% (VDD) and 1.96% (VSS) if
the chip grid feeds the M9 straps at points every 21.6 um instead of along their length (first-pass trial); bank
mutant 97 survives but needs a reset shorter than the specified 36 cycles; the same bank RTL synthesized twice
differed by 14 cells; a flush does not clear a tag-slot hold, so a younger latency-1 uop can lose two cycles
(performance only); the `BANK_EN` and reset-state synchronizers have no reset and need `pclk` running during
reset; the scan order is reported by the flow but is not part of the hand-off; the top's placement report runs with
`-allow_congestion`; `scan_en` reaches the inner banks with up to 200 ps of slew, within the cells' own limit but
over the 150 ps that the functional inputs are held to; the top's ECO stage is no remedy for a net that crosses a
bank.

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

## Release 1.1

| Item | Value |
|---|---|
| Commit of the build | 3c3e9d1 (`make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1.1`, clean clone, 149 min) |
| Commit of release 1.1 | 34d238c (the strip's recorded figures; the bank's were repeated unchanged); later commits add documents only |
| Sign-off | `signoff run --release`: SIGNOFF PASS iq_bank (29 passed), SIGNOFF PASS bauxite_iq (30 passed) |
| Hand-off | `build/handoff/`: strip GDS, netlist, SPEF and the SDC of `func` and `shift`; bank GDS (from its ECO stage), netlist, SPEF, SDC of both modes, LEF, Liberty at SS, TT and FF, published latency; `MANIFEST` (its copy from this run: `runs/release-1.1/handoff_MANIFEST.txt`) |
| Record | `runs/release-1.1.rst`; the first build, whose strip failed drc, is `runs/release-1.1-rc1.rst` |

A clean clone of commit 3c3e9d1 rebuilds it with `make signoff` and then `make`.

`make signoff` and then `make` rebuild all of it from a clean clone with the installed tools.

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

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement
with `scripts/check_floorplan.tcl` (its failure on a bad flow setting is part of the run), `signoff run --early` on
the placed bank, the scan shift and four-state reset checks on the placed bank with their bad-input cases, and the
top's synthesis with `signoff run --early` on its netlist.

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

The shift mode of the flat check holds the scan flops' SE pins at the value that `scan_en` gives them and leaves
`scan_en` free only into the clock gates, because OpenSTA stops the clock at an ICG whose enable is held at 1.
`scan_en` is bounded there by its own input delay.

`make do-bank-eco` and `make do-top-eco` are the routed-database ECO stages (`flow/eco.mk`): hold repair on the
extracted parasitics of each corner; at the bank a setup step (a gate's pin moved ahead of a hold buffer where hold
allows, register Vt, `repair_timing`); at the top the `scan_out` port buffers and slew and capacitance repair; then
legalization of the new cells only and routing, and a gate on hold at every corner and on the setup lost at any
corner that keeps less than 50 ps. The bank's stage is part of `make bank-final` and `make signoff`: it runs once
for each routed bank, routes every net of the bank again on its global-route guides, and its result
(`results/asap7/iq_bank/eco`) is the bank's layout for the views, the top, sign-off and the hand-off. On release
1.1's bank it moved one pin, took three registers to SLVT and added 7 buffers (runs/bank-route-3.rst). The top's
stage is not part of the flow: on run 1 of top-route-3 it mended one slew miss and left 7 new ones behind its own
buffers, since a buffer cannot stand over a bank.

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
