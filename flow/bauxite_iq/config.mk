export DESIGN_NAME = bauxite_iq
export DESIGN_NICKNAME = bauxite_iq
export PLATFORM = asap7

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_BUILD ?= $(PROJECT_ROOT)/build/bauxite_iq
export BANK_VIEWS ?= $(TOP_BUILD)/bank
TOP_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export TOP_SCRIPTS_DIR = $(TOP_SCRIPTS)
export TOP_BANK_SDC = $(PROJECT_ROOT)/constraints/iq_bank.sdc

# sources, package first; the bank is a hardened macro here, known by its Liberty view
TOP_RTL = iq_pkg bauxite_iq iq_reset_sync iq_sync iq_clock_gate iq_dispatch iq_credit iq_merge iq_tag_delay iq_issue \
          iq_apb
export TOP_VERILOG ?= $(foreach name,$(TOP_RTL),$(PROJECT_ROOT)/rtl/$(name).sv)
export VERILOG_FILES = $(TOP_VERILOG)
export SDC_FILE = $(PROJECT_ROOT)/constraints/bauxite_iq.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = iq_bank

# synthesis at the slow corner, adders left to abc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# bank views, one per corner
export ADDITIONAL_LEFS = $(BANK_VIEWS)/iq_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/iq_bank_slow.lib
export BANK_GDS ?= $(PROJECT_ROOT)/build/iq_bank/orfs/results/asap7/iq_bank/eco/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS)
export GDS_ALLOW_EMPTY = fake.*
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/iq_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/iq_bank_fast.lib

# floorplan: bank widths come from the bank view, the rest is set here; the spine runs from bank 1 to bank 2
export TOP_OUTER_CHANNEL = 8
export TOP_SPINE_WIDTH = 103.5
export TOP_DIE_FILE = $(TOP_BUILD)/die.mk
-include $(TOP_DIE_FILE)
export FOOTPRINT_TCL = $(TOP_SCRIPTS)/top_pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 0
# the stock macro placer runs after top_floorplan.tcl, finds every bank fixed and stops; with its default halo it
# rejects banks that stand on the die edge first
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_SCRIPTS)/top_taps.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_SCRIPTS)/top_fastroute.tcl
export GLOBAL_ROUTE_ARGS = -congestion_report_iter_step 10 -verbose
# ASAP7 has no antenna rules and no diode cell
export SKIP_ANTENNA_REPAIR = 1

# placement: the spine's cells are spread nearly evenly, at just above their 35% share of its rows, so that the
# clock tree and hold buffers leave it near 45%
export PLACE_DENSITY = 0.40
export TNS_END_PERCENT = 100

# clock tree and routing, prepared but not yet run
export SKIP_CTS_REPAIR_TIMING = 1
# scan: the spine's flops, 12 chains after the banks' 32, the APB clock's flops on a chain of their own;
# all pins are placed by then, so the chains are stitched after the main global placement
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
# every spine net into an outer bank gets a repeater at the inner bank's spine edge before global placement, which
# drives the crossing alone; nothing can stand over a bank, so a repair buffer there would be legalized to an edge.
# A BUFx6f left 154 ps of slew at the end of a detoured crossing (top-route-4, run 1), over the views' 150 ps bound.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_crossing.tcl
export TOP_CROSSING_REPEATER ?= BUFx12f_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 12
export SCAN_FIRST_CHAIN = 32
export SCAN_OWN_CLOCK = pclk
export SCAN_ORDER = clock
# the chains are stitched after the flow's port buffering, so the stitcher buffers each scan_out itself
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# the clock from the spine's centre to the four bank pins is built after the power grid, kept out of the tree
# builder, and given guides of its own before detailed routing, as are the crossings that the global router routed
# in zigzags over an inner bank (top_crossing_guides.tcl)
export POST_PDN_TCL = $(TOP_SCRIPTS)/top_strip_clock.tcl
export PRE_CTS_TCL = $(TOP_SCRIPTS)/top_strip_clock.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_SCRIPTS)/top_pre_route.tcl
export TOP_CROSSING_ROWS = 3
export POST_CTS_TCL = $(TOP_SCRIPTS)/top_post_cts.tcl
# the repairs from the tree on hold the inputs timed from clk to a minimum delay this far below zero, since flat
# timing counts them from a bank flop clocked up to 10 ps before the spine's own reference at FF (top_post_cts.tcl)
export TOP_INPUT_HOLD_MARGIN ?= 12
export TOP_INPUT_HOLD_PORTS ?= dsp_* fl_* ld_* scan_in*
export HOLD_SLACK_MARGIN = 10
# Flat timing counts the top's port budgets from the mean clock over the banks' registers too, which comes up to
# 17 ps later than the spine's own (own-checks-2), so the top repairs setup to 10 ps
export SETUP_SLACK_MARGIN = 10
# Routed wires came out longer than global route's estimate where they cross the banks (top-route-2: 18 pins up to
# 425 ps of slew against 320 at SS after routing, and one at 23.4 fF against 23.04), so every repair_design of the
# flow aims below the limits by these margins, in percent
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_layer_rc.tcl
