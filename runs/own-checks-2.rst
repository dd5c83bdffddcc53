own-checks-2: the project's own checks on the layouts of bank-route-2 and top-route-2
=====================================================================================

``make own`` on the routed bank of bank-route-2 and the routed strip of top-route-2, flat timing at three threads
(``FLAT_THREADS=3``, about two minutes a corner and mode). The shift runs now hold the scan flops' SE pins at the
value that ``scan_en`` gives them and report the paths into the SI pins as a group of their own, so they judge real
scan paths (the bad input ``fast_scan_links`` in ``tests/cases/flat_bad_inputs.sh`` fails them with -13.5 ps of hold).

Flat timing by bank and direction
---------------------------------

Worst slack in ps over every path of the group, from the flat netlist of both levels with each bank's own SPEF.
Hold buffers are those of both levels together (``scripts/layout_metrics.tcl``).

=================  =========  ========  =========  ========  ==========  ==========
Group              Setup SS   Hold SS   Setup FF   Hold FF   Hold shift  Hold shift
                                                             SS          FF
=================  =========  ========  =========  ========  ==========  ==========
u_bank0 to spine   170.9      84.8      370.1      30.4      84.8        30.4
spine to u_bank0   22.1       99.8      373.1      42.9      101.9       49.2
u_bank1 to spine   210.1      93.0      402.3      32.9      93.0        32.9
spine to u_bank1   67.0       57.7      422.2      10.9      59.9        17.2
u_bank2 to spine   186.2      92.0      421.6      30.2      92.0        30.2
spine to u_bank2   74.7       36.5      404.1      12.5      38.7        18.8
u_bank3 to spine   144.5      100.2     366.6      45.6      100.2       45.6
spine to u_bank3   36.4       77.7      361.1      27.2      79.8        33.5
all paths          -1.2       22.2      240.0      8.0       22.2        8.0
scan paths (SI)    n/a        n/a       n/a        n/a       27.9        8.0
=================  =========  ========  =========  ========  ==========  ==========

Every bank-to-spine and spine-to-bank path closes setup and hold at SS and FF. The one miss is a top input, not a bank
path: ``fl_rob[6]`` at its 530 ps budget through two hold buffers, an INVx2 driving 20 fF with 160 ps of slew and
the dispatch lane's drop logic, -1.2 ps (2 endpoints, -1.8 ps in all). The top's own sign-off times the same path
at +4.3 ps, because there the budget counts from the spine's mean register clock, and flat from the mean over all
registers, the banks' included, which is later.

Clock and latency
-----------------

=============================================  ==========  ==========  ========
Figure                                         SS          FF          Limit
=============================================  ==========  ==========  ========
Insertion, largest late arrival (ps)           437.2       287.7       595
Skew, nominal (ps)                             63.0        56.7        100
Bank latency against published, worst (ps)     4.1         1.0         15
=============================================  ==========  ==========  ========

Each bank's minimum, maximum and mean latency lies within those figures of the published ones in all four
instances (SS published 205.3, 242.6 and 212.6 ps; u_bank3, the worst, 209.4, 246.7 and 216.6 ps).

Layout metrics and the rest
---------------------------

=====================================  ==============  ==============  ==============
Figure                                 own-checks-1    own-checks-2    Limit
=====================================  ==============  ==============  ==============
Hold-buffer area, strip                4.9%            4.5%            under 10%
Hold-buffer area, bank / top           3.6% / 9.0%     3.4% / 7.8%     reported
SLVT cells, strip                      27.5%           19.3%           at most 28%
SLVT cells, bank / top                 32.2% / 13.7%   26.2% / 0.4%    reported
Bank utilization, floorplan / final    52.00% / 58.1%  52.15% / 57.9%  52% target
Outer channels                         8.0 um          8.0 um          at most 12 um
Scan shift                             8 and 44 pass   8 and 44 pass   every chain
Four-state reset                       pass            pass            pass
=====================================  ==============  ==============  ==============

``make own`` exits non-zero for the flat setup miss above; every other own check passes. Not run again here: the
bad-input cases of the metrics and flat scripts, which need a tree or a routed top (their last run is own-checks-1,
and ``fast_scan_links`` was run on the first pass's layouts).
