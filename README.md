# Bauxite-IQ

Bauxite-IQ is the banked 128-entry integer issue queue of a wide out-of-order mobile core, in ASAP7 at 850 MHz.
Rename dispatches up to four micro-ops a cycle over a valid/credit link into four identical bank partitions
(`iq_bank`, 32 entries in two halves, tags and ready bits in flops, an age matrix per half, the 92-bit payload in
four `fakeregfile_32x46` macros). The spine (`bauxite_iq`) merges the eight nominations into six issue ports,
drives the eight wakeup tag buses, and holds dispatch steering, credits, flush, the issue crossbar and the APB
registers. The strip is five times longer than it is tall: banks 0 and 1 west of the spine, banks 2 and 3 east as
their mirror images.

![bauxite_iq placed](doc/images/bauxite_iq_place.png)

The design is **not signed off**. Both levels are placed at full size on the designed floorplan; clock trees,
routing, GDS and the whole sign-off run are still to come. Open items stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.176 ns | bank placed WNS -30 ps, TNS -761 ps (ideal clocks) | runs/bank-place-1 |
| Core clock, top | 1.176 ns | placed WNS -8 ps, TNS -166 ps with scan (ideal clocks), slew misses open | runs/top-place-1 (top-place-2) |
| Sustained issue rate | at least 3.96 a cycle | 4.0025 | function-1, `+test=workload` |
| Peak issue | 6 a cycle | 6 | function-1, `+test=peak` |
| Bank utilization | 52% | 52.00% at the floorplan, 54.1% placed | runs/bank-place-1 |
| Bank outline | from 52% at RTL freeze | 68.256 x 69.120 um (trial) | runs/bank_outline.txt |
| Bank cells | about 21,000 (estimate) | 12,581 at `ENTRIES` = 32, the largest accepted | runs/bank-place-1 |
| SLVT share | at most 28% of cells | bank 26.4% placed | runs/bank-place-1 |
| Channels between partitions | at most 12 um | outer 8.0 um; inner channels merged into a 56.1 um spine span | runs/top-place-1 |
| Insertion delay, flat skew, bank latency agreement | 595 ps, 100 ps, 15 ps | not measured: no clock tree yet | |
| Hold, hold-buffer area | met at SS and FF, under 10% | not measured: no clock tree yet | |
| Static IR drop | 1% bank, 2% top | not measured: no routed grid yet | |
| Mutants, control logic | 70% | bank passes; top 60% (12 of 20) | function-1 |
| Coverage | 90% lines and branches | passes at both levels | function-1 |

Figures that rest on the payload macro's typical-only view (10% derate) are estimates.

## Using it

Needed on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog and KLayout, all as installed on the build machine, and
`make`. ORFS is found at `$FLOW_HOME` (default /opt/orfs/flow).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement
with `scripts/check_floorplan.tcl` (utilization, keep-outs, pin sides, macro orientation, chains, routing layers,
supplies; its failure on a bad flow setting is part of the run), `signoff run --early` on the placed bank, and the
top's synthesis with `signoff run --early` on its netlist.

Other targets: `make bench` (function checks of both levels), `make bank-place`, `make top-place`,
`make bank-abstract` (the bank's LEF and Liberty views, one corner a session).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `iq_pkg` holds the sizes |
| models/ | the project's behavioural model of the payload macro |
| tb/ | the top-level testbench, the reference model and the rename model |
| constraints/ | SDC of each level, modes `func` and `shift` |
| flow/ | ORFS settings of each level and the Tcl hooks (floorplan, pins, grid, scan, placement, clock tree) |
| designs/, signoff/ | design descriptions and sign-off configurations; the limits files are the specification's |
| scripts/ | the project's own checks |
| doc/ | the specification, the interface and the design review; the layout images are made by the image scripts in flow/scripts |
| runs/ | the run table and the records of runs that decided something |
| tests/cases/ | inputs that the project's own checks are tested on |
