# ----------------------------------------------------------------------------
# config.mk  ORFS settings for the mdu block on ASAP7
# ----------------------------------------------------------------------------

export PLATFORM         = asap7
export DESIGN_NAME      = mdu
export DESIGN_NICKNAME  = mdu

export YOSYS_EXE       ?= $(shell command -v yosys)
export OPENROAD_EXE    ?= $(shell command -v openroad)
export OPENSTA_EXE     ?= $(shell command -v sta)

# Set by the Makefile. The work folder is relative, so these rules
# name the stage results the way ORFS does.
LANES                  ?= 2
MDU_RESULTS             = $(WORK_HOME)/results/asap7/mdu/$(or $(FLOW_VARIANT),base)

# ============================================================================
# Libraries
# ============================================================================

# The first Vt gives the flops, ties, taps and hold buffers. SLVT is
# left to the mapper and the repair for critical paths.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

MACRO_NAMES             = fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS              = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# ============================================================================
# Synthesis
# ============================================================================

MDU_RTL                ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES    = $(MDU_RTL)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE         = constraints/func.sdc

# The stock full-adder map and the area script of ABC both missed the
# period on multiplier pipelines. ABC's speed script with no adder map
# meets it at about a quarter more area.
export ADDER_MAP_FILE   =
export SYNTH_ARGS       = -noabc
export ABC_AREA         = 0
export SYNTH_REPEATABLE_BUILD = 1

# ============================================================================
# Floorplan
# ============================================================================

# The outline is sized in floorplan.tcl from the synthesized cell area,
# with every flop counted as its scan twin. The core of release 1.1's
# frozen RTL, sized so, is kept from then on.
export MDU_UTILIZATION  = 53
export MDU_ASPECT       = 2
export MDU_CORE_WIDTH   = 131.166
export MDU_CORE_HEIGHT  = 262.440
export MDU_CORE_MARGIN  = 2.16
export MDU_PLL_KEEPOUT  = 30
export MDU_HOLD_BUFFERS = 5

export PRE_FLOORPLAN_TCL    = flow/floorplan.tcl
export POST_FLOORPLAN_TCL   = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
# The signal pins stand where release 1.2 has them, placed in the floorplan
# step, so the pin placer finds none left to place.
export FOOTPRINT_TCL        = flow/pins_release.tcl
export TAPCELL_TCL          = flow/tapcell.tcl
export PDN_TCL              = flow/pdn.tcl

export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY_LB_ADDON = 0.20

# Seven chains on clk and one on pclk. The resets are the asynchronous
# ports whose first flops no chain may end on.
export POST_GLOBAL_PLACE_TCL  = flow/place_gp_post.tcl
export MDU_CORE_CHAINS        = 7
export MDU_ASYNC_PORTS        = rst_n presetn

# Spare islands on a grid of 6 x 10 cells (flow/spare_cells.tcl), kept
# MDU_SPARE_CLEARANCE um from the clock's way in and the stall register.
# Every point of the rows lies within MDU_SPARE_DISTANCE um (Manhattan)
# of a spare of each kind.
# The placement stages drop MACRO_PLACE_HALO, so the islands keep a copy.
export MDU_SPARE_HALO         = $(MACRO_PLACE_HALO)
export MDU_SPARE_COLUMNS      = 6
export MDU_SPARE_ROWS         = 10
export MDU_SPARE_CLEARANCE    = 5
export MDU_SPARE_DISTANCE     = 28

export PRE_RESIZE_TCL         = flow/scan_enable.tcl

# Cells added by repair get their supplies before each database is saved.
export POST_DETAIL_PLACE_TCL  = flow/connect.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The port budgets follow the built tree, so the SDC is read again
# after CTS and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1

# Most flops sit behind the stall gates. Each gate is cloned for every
# group of at most MDU_GATE_SINKS of its flops before the tree is built
# (cts_pre.tcl).
export MDU_GATE_SINKS      = 24
export MDU_GATE_CELL       = ICGx4_ASAP7_75t_SL

# The tree is ten levels deep at 12,800 sinks, and its LVT buffers put
# the last leaves 443 ps after the clock port at the slow corner. SLVT
# buffers and gates take about an eighth off every level.
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export PRE_CTS_TCL         = flow/cts_pre.tcl
export POST_CTS_TCL        = flow/cts_post.tcl
export MDU_SDC             = constraints/func.sdc

# On top of the SDC's 8 ps hold uncertainty. The routed block's worst
# hold came out 9 ps under the flow's estimate, and the block leaves at
# least 5 ps to the top.
export HOLD_SLACK_MARGIN   = 15

# ============================================================================
# Routing and finishing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl

# At the end of detailed routing the clock is trimmed on extracted
# parasitics (flow/route_clock.tcl), and before the fillers go in timing is
# repaired once more on the trimmed block's extraction, where it misses
# these margins (ps). Each routes again only the nets of changed cells.
export POST_DETAIL_ROUTE_TCL = flow/route_clock.tcl
export PRE_FILLCELL_TCL     = flow/eco.tcl
export MDU_ECO_HOLD_MARGIN  = 8
export MDU_ECO_SETUP_MARGIN = 0
export MDU_ECO_SLEW_MARGIN  = 10
# Load split ahead of the repair (flow/eco_split.tcl): a net of at least
# MIN_LOADS loads on a path within SLACK ps whose slowest load is more
# than WIRE ps after its driver gets a BUFFER for each GROUP loads or
# fewer.
export MDU_ECO_SPLIT_SLACK     = 15
export MDU_ECO_SPLIT_WIRE      = 30
export MDU_ECO_SPLIT_GROUP     = 24
export MDU_ECO_SPLIT_MIN_LOADS = 16
export MDU_ECO_SPLIT_BUFFER    = BUFx6f_ASAP7_75t_L
# Goal of the clock tree trim on the routed block (flow/clock_balance.tcl),
# in ps of spread at SS, where the clock report's limit is 60, and its
# number of rounds. Its own timing of a delayed branch reads 5 to 7 ps
# early until the branch is routed, so a second round delayed branches that
# were already inside the window.
export MDU_ECO_CLOCK_SPREAD = 50
export MDU_ECO_CLOCK_ROUNDS = 1
export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl

# The stock timing reports take about seven minutes a stage at this size,
# and sign-off times the routed block itself.
export SKIP_REPORT_METRICS  = 1

# ============================================================================
# Stage dependencies on the project's own scripts
# ============================================================================

# ORFS does not see a parameter change, so each lane count leaves a stamp
# that synthesis depends on.
$(MDU_RESULTS)/lanes_$(LANES).stamp:
	mkdir -p $(@D)
	rm -f $(MDU_RESULTS)/lanes_*.stamp
	touch $@

$(MDU_RESULTS)/1_1_yosys_canonicalize.rtlil: $(MDU_RESULTS)/lanes_$(LANES).stamp

$(MDU_RESULTS)/2_1_floorplan.odb:       flow/floorplan.tcl flow/scan_swap.tcl
$(MDU_RESULTS)/3_3_place_gp.odb:        flow/place_gp_post.tcl flow/scan_stitch.tcl flow/spares.tcl \
                                        flow/spare_cells.tcl
$(MDU_RESULTS)/3_4_place_resized.odb:   flow/scan_enable.tcl
$(MDU_RESULTS)/3_5_place_dp.odb:        flow/connect.tcl
$(MDU_RESULTS)/4_1_cts.odb:             flow/cts_pre.tcl flow/cts_post.tcl flow/scan_restitch.tcl \
                                        constraints/func.sdc constraints/mdu_common.tcl
$(MDU_RESULTS)/5_1_grt.odb:             flow/grt_pre.tcl
$(MDU_RESULTS)/5_2_route.odb:           flow/route_clock.tcl flow/clock_balance.tcl flow/eco_lib.tcl \
                                        flow/extract.tcl
$(MDU_RESULTS)/5_3_fillcell.odb:        flow/eco.tcl flow/eco_lib.tcl flow/eco_split.tcl flow/extract.tcl
$(WORK_HOME)/logs/asap7/mdu/$(or $(FLOW_VARIANT),base)/6_report.log: flow/final_rc.tcl
