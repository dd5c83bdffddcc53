# Bauxite-IQ

Bauxite-IQ is the banked 128-entry integer issue queue of a wide out-of-order mobile core, in ASAP7 at 850 MHz.
Rename dispatches up to four micro-ops a cycle over a valid/credit link into four identical bank partitions
(`iq_bank`, 32 entries in two halves, tags and ready bits in flops, an age matrix per half, the 92-bit payload in
four `fakeregfile_32x46` macros). The spine (`bauxite_iq`) merges the eight nominations into six issue ports,
drives the eight wakeup tag buses, and holds dispatch steering, credits, flush, the issue crossbar and the APB
registers. The strip is five times longer than it is tall: banks 0 and 1 west of the spine, banks 2 and 3 east as
their mirror images.

![bauxite_iq routed](doc/images/bauxite_iq_route.png)

The routed strip, signal layers M2 to M7 (release-1): banks 0 and 1, the 103.7 um spine, banks 2 and 3. The
routed bank is in `doc/images/iq_bank_route.png`.

Release 1.0 is the layout of run release-1: `make signoff` from a clean checkout of commit 0f1da95, with the
sign-off figures recorded at commit b51c580. Both levels are routed to GDS with no routing, DRC or LVS violation,
and `signoff run --release` gives SIGNOFF PASS at both levels.
Of the project's own checks on the final layouts, flat timing closes setup and hold at SS and FF in both modes on
every bank-to-spine and spine-to-bank path, and the one miss is the flat clock skew at SS, 100.8 ps against 100 ps.
It is listed in `signoff/pending` with its cause. The flow at the head of the repository has moved on towards
release 1.1 (section Towards release 1.1) and no longer builds release 1.0; commit 0f1da95 does.

## Targets and results

Every figure is from release-1 (sign-off of both levels and `make own` on its layouts), at the corners named.

| Target | Specification | Measured |
|---|---|---|
| Core clock, bank, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.176 ns | setup +3.9 ps |
| Hold, bank, every corner | met | +5.3 ps at FF |
| Core clock, strip (its own sign-off, banks by their views) | 1.176 ns | setup +24.1 ps at SS |
| Hold, strip, every corner | met | +7.0 ps at FF |
| Flat timing of the strip, SS and FF, both modes | met | setup +12.3 ps (SS), hold +6.7 ps (FF); every bank-to-spine and spine-to-bank group met |
| Flat insertion delay from `clk` | at most 595 ps | 454.1 ps at SS, 303.6 ps at FF |
| Flat skew over all flops and macro clock pins | at most 100 ps | **100.8 ps at SS** (missed), 83.5 ps at FF |
| Bank latency, published against flat | within 15 ps | within 4.3 ps at SS and 1.1 ps at FF, all four banks |
| Hold-buffer area, both levels | under 10% of cell area | 4.7% of the strip (bank 4.0%, top 6.9%) |
| SLVT share of cells | at most 28% | 12.1% of the strip (bank 16.4%, top 0.4%) |
| Bank utilization | 52% | 52.11% at the floorplan, 57.64% routed |
| Channels between partitions | at most 12 um | outer 8.0 um; the spine has none of its own |
| Strip shape | about 5:1 | 392.688 x 69.930 um, 5.6:1 |
| Scan shift through every chain | every chain | pass: 8 chains in the bank, 44 in the strip |
| No unknown control output after reset (Icarus, four-state) | none | pass at both levels |
| Routing, DRC, LVS | clean | clean at both levels |
| Static IR drop | 1% bank, 2% top | bank 0.92%; top 1.65%, fed over the whole M9 straps |
| Electrical rules (slew, capacitance, port buffers) | met | met at both levels |
| Bank views against flat timing | reported | 128 rows of bank, pin group, corner and check; none differs by more than 10 ps |
| Sustained issue rate | at least 3.96 a cycle | 4.0025 (`+test=workload`) |
| Peak issue | 6 a cycle | 6 (`+test=peak`) |
| Bank cells | about 21,000 (estimate) | 12,689 synthesized, 14,996 placed, at `ENTRIES` = 32, the largest accepted |
| Mutants, coverage, gate-level simulation | pass | pass at both levels (gate-level 24 of 24) |

Figures that rest on the payload macro's typical-only view (10% derate) are estimates. The record of the run, with
the hold buffers by bank and direction, the latency of each instance and the budgets against the flat strip, is
`runs/release-1.rst`. The hand-off notes are `doc/integration.rst`.

Closed in this release: the wakeup setup miss of the bank (budgets split at the compares), the bank's macro-input
hold, the strip's slew, capacitance and `scan_out` port buffers, and the flat setup miss on `fl_rob`. Open: the
flat skew at SS (0.8 ps over), from the lane 2 dispatch register, which is clocked one trunk net early for the
`dsp_` input budget, and from `u_bank1`, whose clock pin the top tree reaches 20 to 30 ps after the other banks'.
A review of the split budgets found that the bank's port delays keep no reserve for clock derate beyond the
common point, so the budgets alone do not guarantee flat closure, and that the far tags' budget row is inconsistent
(Bauxite-IQ design review, rows 16 to 18); flat timing closes on release-1 regardless. Known weaknesses: IR drop is 2.03% (VDD) and 1.96% (VSS) if the chip grid feeds the M9 straps at points every
21.6 um instead of along their length (first-pass trial); bank mutant 97 survives but needs a reset shorter than
the specified 36 cycles; the same bank RTL synthesized twice differed by 14 cells; a flush does not clear a
tag-slot hold, so a younger latency-1 uop can lose two cycles (performance only); the `BANK_EN` and reset-state
synchronizers have no reset and need `pclk` running during reset. The release-1 manifest names its commit "with
uncommitted changes" because the bank's `--record` run had rewritten `runs/signoff.csv` in the clone before the
manifest was written; the manifest script now names the changed files.

## After release 1.0

Run top-route-3 (`runs/top-route-3.rst`) holds three attempts at the flat skew, each from the release-1 placement
and bank, and none gives a layout that meets every check:

| Attempt | Flat skew SS / FF (ps) | Flat setup SS, hold FF (ps) | What failed |
|---|---|---|---|
| 1: buffers of its own for the late `u_bank1` clock pin | 79.9 / 60.6 | +16.1, +5.7 | one slew miss, 338 ps, a `u_bank3` output whose repair buffer legalization had moved across `u_bank2` |
| 2: 1, and a repeater in the outer channel for each outer-bank output | **101.0** / 82.7 | +23.2, **-2.7** | the changed placement made the clock net across `u_bank1` detour in routing, so `u_bank0`'s pin came late |
| 3: 1, and a buffer beside the pin for each bank output over the slew margin after global routing | 80.1 / 61.3 | +17.8, +5.6 | sign-off slew: 1 pin at SS (320.8 ps, a spine net into `u_bank3`), 11 at FF (to 332.6 ps, a dispatch select net) |

The three were flow settings, off by default, and are removed now that the strip clock and the crossings are
built before placement (below); their record stays in `runs/top-route-3.rst`. What limited them is the nets that
cross the inner banks, clock and signal, whose buffers have no place over a bank and whose routed length is known
only after routing.

## Towards release 1.1

The default flow now builds the strip for the skew before placement, and the bank against budgets that add up
(Bauxite-IQ specification, sections Clocking, Floorplan and Timing across the boundary):

* a clock structure of its own from the spine's centre to the four bank pins, alike in cells, wire and load for
  every bank and kept from the tree builder (`flow/scripts/top_strip_clock.tcl`);
* a repeater at the inner bank's spine edge for each of the 456 spine nets into an outer bank, before global
  placement (`flow/scripts/top_crossing.tcl`), and BUFx6f output drivers in the bank, checked at 25 fF;
* port budgets that split each row into a spine limit, a reserve of 40 to 55 ps and the bank share, with a 150 ps
  slew bound at every bank input in the views, held in the top's repair by data checks at the bank pins
  (`flow/scripts/top_budgets.tcl`) and checked on the flat strip by `scripts/boundary_budgets.tcl`.

Runs bank-route-3 and top-route-4 (`runs/`), on six threads, from synthesis:

| Figure | Release 1.0 | This flow (run) |
|---|---|---|
| Flat skew, SS / FF | 100.8 / 83.5 ps | **50.7 / 36.0 ps** (top-route-4, run 2) |
| Bank clock pins, spread at SS | 30.8 ps | 1.0 ps (top-route-4, run 2) |
| Flat setup SS, hold FF | +12.3, +6.7 ps | +30.8, **-4.1 ps** (top-route-4, run 2; `dsp_payload` inputs) |
| Budget check, spine's side | fails in 9 of 10 input groups | passes in every group (top-route-4, run 2) |
| Strip sign-off (checks run: grid, equiv, parasitics, electrical, slack, clocks, routing, lvs, corners, sdc, macros, ir, power) | pass | pass; setup +17.7 ps, hold +5.0 ps (top-route-4, run 2); drc and gatesim not run |
| Bank sign-off | pass, setup +3.9 ps | **fail, setup -7.5 ps** at SS, 28 other checks pass (bank-route-3) |

The routed strip of top-route-4, run 2, is `doc/images/bauxite_iq_route_top_route_4.png` (`make top-image-final`).

So `make signoff` at this commit is expected to fail at the bank; it has not been run from a clean checkout. The
bank ECO stage's new setup step reaches +3.3 ps on that bank but leaves 42 corner-spacing errors from its
incremental route. Open for release 1.1: the bank's setup, the flat hold at FF on the `dsp_` inputs, the strip's drc
and gate-level simulation on the new layout, and the clean-checkout release run. `signoff/pending` lists the three
misses. Design review rows 16 to 18 stay open until that run.

## Release 1.0

| Item | Value |
|---|---|
| Commit of the build | 0f1da95 (`make signoff SIGNOFF_ARGS=--record RUN_NAME=release-1`, clean clone, 123 min) |
| Commit of release 1.0 | b51c580 (the recorded figures, records and pending list; later commits add documents only) |
| Sign-off | `signoff run --release`: SIGNOFF PASS iq_bank (29 passed), SIGNOFF PASS bauxite_iq (30 passed) |
| Hand-off | `build/handoff/`: strip GDS, netlist, SPEF and the SDC of `func` and `shift`; bank GDS, netlist, SPEF, SDC of both modes, LEF, Liberty at SS, TT and FF, published latency; `MANIFEST` |

`make signoff` and then `make` rebuild all of it from a clean clone with the installed tools.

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
