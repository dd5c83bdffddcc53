Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner with 5% derates and
30 ps setup uncertainty. Placement runs have ideal clocks, so hold is not judged there.

===============  ==========  ===============  =========  =========  ====  ==========  ===  =========================
Run              Level       Stage reached    WNS (ps)   TNS (ps)   Hold  Overflow    DRC  Cell area (um2)
===============  ==========  ===============  =========  =========  ====  ==========  ===  =========================
bank-place-1     iq_bank     placement        -30        -761       n/a   0 (trial)   n/a  1988 at the floorplan
top-place-1      bauxite_iq  placement        +42        0          n/a   5244 (M6)   n/a  spine 62% of its rows
top-place-2      bauxite_iq  placement, scan  -8         -166       n/a   not run     n/a  spine 62% of its rows
function-1       both        bench, mutants   n/a        n/a        n/a   n/a         n/a  n/a
check-floorplan  iq_bank     own check        n/a        n/a        n/a   n/a         n/a  n/a
bank-route-1     iq_bank     GDS, sign-off    -62        -2728      -6    0           0    2273 (sign-off)
top-route-1      bauxite_iq  GDS, sign-off    -16        -36        -18   7950 (GRT)  10k  spine 2880
own-checks-1     both        own checks       -94 flat   -7214      -20   n/a         n/a  n/a
bank-route-2     iq_bank     GDS, sign-off    -35        -1228      0     0           0    2261 (sign-off)
top-route-2      bauxite_iq  GDS, sign-off    +4         0          +9    0           0    spine 2982, 36% of rows
own-checks-2     both        own checks       -1 flat    -2         +8    n/a         n/a  n/a
release-1        iq_bank     GDS, sign-off    +4         0          +5    0           0    2250 (sign-off)
release-1        bauxite_iq  GDS, sign-off    +24        0          +7    0           0    spine 3036
release-1        both        own checks       +12 flat   0          +7    n/a         n/a  skew 100.8 ps at SS
top-route-3      bauxite_iq  GDS, flat check  +16 flat   0          +6    0           0    trial 1: skew 79.9, one slew miss
top-route-3      bauxite_iq  GDS, flat check  +23 flat   0          -3    0           0    trial 2: skew 101.0 ps at SS
top-route-3      bauxite_iq  GDS, sign-off    +18 flat   0          +6    0           0    trial 3: skew 80.1, slew misses
bank-route-3     iq_bank     GDS, sign-off    -8         -36        +8    0           0    2291 (sign-off)
top-route-4      bauxite_iq  GDS, part sign.  +31 flat   0          -4    0           0    run 2: skew 50.7 ps at SS
top-route-5      bauxite_iq  GDS, flat check  +17 flat   0          +0    0           0    run 1: input hold margin
top-route-5      bauxite_iq  GDS, flat check  +21 flat   0          -2    0           0    run 2: crossing guides
release-1.1-rc1  iq_bank     GDS, ECO, sign.  +1         0          +8    0           0    2292 (sign-off)
release-1.1-rc1  bauxite_iq  GDS, sign-off    +21        0          +8    0           9    spine, drc fails (M6/M7.W.3)
release-1.1-rc1  both        own checks       +39 flat   0          +8    n/a         n/a  skew 55.6 ps at SS
top-route-6      bauxite_iq  route, drc       +39 flat   0          +8    0           0    clock rule at default width
release-1.1      iq_bank     GDS, ECO, sign.  +1         0          +8    0           0    2292 (sign-off)
release-1.1      bauxite_iq  GDS, sign-off    +22        0          +8    0           0    spine 3113
release-1.1      both        own checks       +38 flat   0          +8    n/a         n/a  skew 55.2 ps at SS
release-1.2      iq_bank     GDS, ECO, sign.  +3         0          +8    0           0    2302 (sign-off)
release-1.2      bauxite_iq  GDS, sign-off    +24        0          +5    0           0    spine 2780
release-1.2      both        own checks       +40 flat   0          +5    n/a         n/a  skew 51.9 ps at SS
===============  ==========  ===============  =========  =========  ====  ==========  ===  =========================
