# =============================================================================
# config.mk
# OpenROAD-flow-scripts settings for the dte block
# =============================================================================

DTE_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DTE_FLOW := $(DTE_ROOT)/flow
DTE_KIT   = $(FLOW_HOME)/platforms/asap7

export PLATFORM        = asap7
export DESIGN_NAME     = dte
export DESIGN_NICKNAME = dte

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The RTL list is design.json's, without the simulation models of the macros.
DTE_RTL := $(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' $(DTE_ROOT)/design.json)
export VERILOG_FILES      ?= $(addprefix $(DTE_ROOT)/,$(DTE_RTL))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(DTE_ROOT)/constraints/flow.sdc

# Map at the slow corner with LVT first, so flops and clock buffers are LVT.
# The stock adder map and the ABC area script give slower logic at this clock.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# SRAM macros are black boxes with the kit's abstract views.
export ADDITIONAL_LEFS = $(DTE_KIT)/lef/fakeram7_64x256.lef \
                         $(DTE_KIT)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(DTE_KIT)/lib/NLDM/fakeram7_64x256.lib \
                         $(DTE_KIT)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Analysis corners for every stage after synthesis
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Outline fixed at RTL freeze, from the synthesized cell area at 44%
# utilization and 1.4:1 (outline.tcl derives it when these are unset). The
# core is inset 1.08 um on every side.
export DIE_AREA           = 0 0 321.408 230.310
export CORE_AREA          = 1.080 1.080 320.328 229.230
export DTE_UTILIZATION    = 44
export DTE_ASPECT_RATIO   = 1.4
export PRE_FLOORPLAN_TCL  = $(DTE_FLOW)/outline.tcl
export FOOTPRINT_TCL      = $(DTE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DTE_FLOW)/scan_insert.tcl

export MACRO_PLACEMENT_TCL = $(DTE_FLOW)/macro_place.tcl

# Soft placement blockage across each macro channel mouth, in um deep
export DTE_MOUTH_DEPTH     = 8

export PDN_TCL      = $(DTE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DTE_FLOW)/pdn_stacks.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL  = $(DTE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(DTE_FLOW)/supply_connect.tcl
# Repair works 20% inside the slew limit and 20 ps inside hold, because
# placement wires read faster than their extraction (run signoff-b11: 37
# pins up to 394 ps against 320 ps at SS, hold -5.6 ps at FF after a repair
# to 10 ps).
export HOLD_SLACK_MARGIN      = 20
export SLEW_MARGIN            = 20

# Scan enable tree built with the chains (specification, section 11.1)
export DTE_SCAN_EN_LEAF_PINS  = 24
export DTE_SCAN_EN_LEAF_SPAN  = 50
export DTE_SCAN_EN_FANOUT     = 12

# Every stage estimates wires with the project's layer values.
export LAYER_PARASITICS_FILE = $(DTE_FLOW)/rc.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# LVT buffers, with a BUFx12 at each root (set in the pre-tree hook) and
# another beside each clock pin, ahead of the root. Clock gates are split
# to 24 registers a copy before the tree, and each SRAM clock pin is moved
# one buffer up the tree after it. A gate whose enable still misses after
# the setup repair gets BUFx4 ahead of its clock pin, 25 ps a buffer, up to
# 15 ps of slack. Early port registers get BUFx4 ahead of their clock pin
# until they are 10 ps inside the port skew limit, and a clock net with a
# load pin over 55 ps at SS gets a second driver. The resets are timed by
# a maximum delay alone and have no port budget. Neither has scan_en, which
# func holds at 0 and shift times with a 2 ns input delay against each clock.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export DTE_CTS_ROOT_BUF       = BUFx12_ASAP7_75t_L
export DTE_CTS_PORT_BUF       = BUFx12_ASAP7_75t_L
export DTE_CTS_SRAM_LEVELS    = 1
export DTE_CTS_GATE_SINKS     = 24
export DTE_CLOCK_BUFFER       = BUFx4_ASAP7_75t_L
export DTE_CTS_GATE_MARGIN    = 15
export DTE_CTS_GATE_STEP      = 25
export DTE_CTS_CLOCK_SLEW     = 55
export DTE_CTS_PORT_MARGIN    = 10
export DTE_UNBUDGETED_PORTS   = core_rst_n fabric_rst_n scan_en

export PRE_CTS_TCL            = $(DTE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL           = $(DTE_FLOW)/cts_repair.tcl

# Timing is repaired in the post-tree hook, once the SDC has been read again
# with the tree built. SDC_FILE is no longer set by then.
export SKIP_CTS_REPAIR_TIMING = 1
export DTE_SDC_FILE           = $(DTE_ROOT)/constraints/flow.sdc
export SETUP_SLACK_MARGIN     = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# M8 and M9 carry the supply mesh only.
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL  = $(DTE_FLOW)/global_route.tcl

export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                    DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L \
                    DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Leaf clock nets lose the clock rule ahead of the detailed router.
export PRE_DETAIL_ROUTE_TCL = $(DTE_FLOW)/route_rules.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

# The stock drop analysis knows no macro power and is replaced by the
# project's own in the post-report hook. The layer values, M8 and M9
# included, are set again ahead of it.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
export PRE_FINAL_REPORT_TCL  = $(DTE_FLOW)/rc.tcl
export POST_FINAL_REPORT_TCL = $(DTE_FLOW)/final_report.tcl
export DTE_RAM_POWER_MW      = 4.0
export DTE_REGFILE_POWER_MW  = 1.0

# -----------------------------------------------------------------------------
# Threshold swaps
# -----------------------------------------------------------------------------

# LVT cells of the routed layout are swapped for their SLVT twins, which
# have the same outline and pins (vt_swap.tcl), until every endpoint has
# 3 ps of setup slack and 1.5 ps of hold slack at every corner where a swap
# can give it. A register clock pin slower than 58 ps at the worst corner
# has its driver swapped where that brings it within 58 ps, 2 ps inside the
# 60 ps that sign-off allows at typical. A pin over the libraries' maximum
# transition of 320 ps has its driver swapped where that brings it to
# 300 ps. The timer runs on 4 threads.
# These settings are read by flow.mk, not by ORFS.
export DTE_VT_SETUP_MARGIN = 3
export DTE_VT_HOLD_MARGIN  = 1.5
export DTE_VT_CLOCK_SLEW   = 58
export DTE_VT_SLEW         = 300
export DTE_VT_THREADS      = 4

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Clock gates take buffers in front of their clock pin until the enable has
# 15 ps of slack at the slow corner, and clock nets with a load pin slower
# than 55 ps there (about 50 ps at typical) get a second driver, a buffer
# or a gate copy.
# Registers on port paths are brought 10 ps inside the port skew limit:
# early ones by buffers ahead of their clock pin, late ones behind a gate
# delay chain by taking chain buffers out, late ones behind no gate by
# moving them beside a register clock net whose loads are within the limit.
export DTE_ECO_GATE_MARGIN    = 15
export DTE_ECO_GATE_STEP      = 25
export DTE_ECO_CLOCK_SLEW     = 55
export DTE_ECO_PORT_MARGIN    = 10
# A slow clock net's one far load more than 40 um from its driver gets a
# clock buffer halfway (repeat_far_clock_loads in eco_edits.tcl).
export DTE_ECO_REPEAT_LENGTH  = 40
export DTE_ECO_SETUP_MARGIN   = 25
# Scan enable nets with a pin slower than 280 ps at the slow corner, 40 ps
# inside the SDC's 320 ps, are split after the slew repair: the wire load
# that edited nets are timed with has no resistance.
export DTE_ECO_SIGNAL_SLEW    = 280
# Other slow nets from a buffer with at least 8 loads are split the same way.
export DTE_ECO_SIGNAL_SPLIT   = 8
# The unchanged nets stay as fixed wiring and only the changed nets are
# routed, in at most 8 passes a phase (run route-7: 50 minutes at 6
# threads, 19 violations left against held wires). A phase that leaves
# violations frees the held nets at its markers for the next. Routing the
# whole die again (full) took about 3 hours (route-4), and keeping the
# unchanged nets' wires as ordinary wiring (incremental) made the router's
# first pass four times slower than that (route-5).
export DTE_ECO_ROUTE          = held
export DTE_ECO_ROUTE_PASSES   = 8
export DTE_ECO_ROUTE_PHASES   = 3
