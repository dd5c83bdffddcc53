check-floorplan-1: the floorplan and scan check on good and bad inputs
======================================================================

``scripts/check_floorplan.tcl`` holds the bank's flow settings and placed database to the floorplan and scan
targets. Its first run on the placed bank failed on two real faults of the flow::

    check_floorplan: FAIL 4394 supply pins unconnected
    check_floorplan: FAIL chain 0 does not reach scan_out[0]

The supply pins belonged to buffers and resized cells that placement repair added after the last
``global_connect``. The placement hook now runs ``global_connect`` after repair. The chain fault was in the
check: the scan ports and some flop outputs pass through buffers that repair inserted, and the trace now follows
buffer trees. On the rebuilt bank every target is met::

    check_floorplan: pass utilization at the floorplan 52.00%
    check_floorplan: pass macros 4, column checked
    check_floorplan: pass 511 signal pins checked
    check_floorplan: pass supply pins connected
    check_floorplan: pass 8 chains hold all 1671 scan flops

On a bad input (the flow settings with M6 as the top routing layer, in tests/cases, and the database before
detailed placement) it fails as it should, and ``make ci`` repeats this on every landing::

    check_floorplan: FAIL MAX_ROUTING_LAYER is M6, expected M5
    check_floorplan: FAIL 57 cells inside a macro keep-out
    check_floorplan: FAIL 4326 supply pins unconnected
