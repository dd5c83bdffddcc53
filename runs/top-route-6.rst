top-route-6: the strip clock rule at the default width
======================================================

Release-1.1's strip failed drc on 9 width markers (M6.W.3, M7.W.3) where the strip clock structure's nets jog on M6
and M7 in the non-preferred direction at the double width of their non-default rule. This trial routed the strip
again from release-1.1-rc1's global route (eight threads) with the seven structure nets moved, before detailed
routing, to a rule with the default width on every layer and the double spacing kept; the crossing guides and the
clock guides were applied as in the flow. It is a trial on the release's database, not a build of the flow.

=============================================  ====================  ====================
Figure                                         release-1.1-rc1       trial
=============================================  ====================  ====================
Detailed routing                               0 violations          0 violations
drc, M6.W.3 and M7.W.3 (same 56 windows)       3 and 6 markers       none
Flat skew, SS / FF                             55.6 / 46.7 ps        55.9 / 47.4 ps
Flat insertion, SS / FF                        466.5 / 299.5 ps      466.6 / 300.1 ps
Flat setup SS, hold FF (func)                  +38.9, +8.0 ps        +39.2, +8.2 ps
=============================================  ====================  ====================

drc ran with ``signoff run signoff/bauxite_iq.toml --only drc`` on the trial's GDS and release-1.1-rc1's bank; its only
failures were the two pending rows, under which nothing failed any more. Flat timing (``scripts/flat_timing.sh``,
``func``) passed at SS and FF. The flow now builds the structure with that rule
(``flow/scripts/top_strip_clock.tcl``); the strip has not yet been built with it from a clean checkout, so the
pending rows stay until it is.
