# ----------------------------------------------------------------------------
# layout.mk  QP step ECO: patch routed into the released layout
# ----------------------------------------------------------------------------

ECO_VARIANT    := qpstep
ECO_SRC        ?= build/eco/src
ECO_RESULTS    := $(WORK)/results/asap7/mdu/$(ECO_VARIANT)
ECO_REPORTS    := $(WORK)/reports/asap7/mdu/$(ECO_VARIANT)
ECO_LOGS       := $(WORK)/logs/asap7/mdu/$(ECO_VARIANT)
ECO_OUT        := build/mdu/$(ECO_VARIANT)

# The released build that the ECO starts from
ECO_BASE_ODB   ?= build/mdu/final.odb
ECO_BASE_SYNTH ?= build/mdu/synth.v
ECO_BASE_SDC   ?= $(WORK)/results/asap7/mdu/base/6_final.sdc

# The router's result depends on its thread count, so that is pinned for
# every step of the stage.
ECO_CORES      := 4
ECO_ORFS        = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)

.PHONY: eco-layout eco-synth eco-cone eco-route eco-final eco-build eco-own-checks eco-reset-x \
        eco-views eco-view-check eco-picture

eco-layout:
	$(MAKE) eco-synth
	$(MAKE) eco-cone
	$(MAKE) eco-route
	$(MAKE) eco-final

# ============================================================================
# ECO build on a finished release build
# ============================================================================

# The patched sources and the ECO's layout are made again only when the
# content of their inputs changes: the released database, netlist and
# constraints that the ECO starts from, the patch and the ECO's scripts, and
# the sources that are patched and synthesized. The digest is rewritten only
# when it differs. The released build must be finished first (make gds).
ECO_DIGEST  := $(ECO_OUT)/inputs.sha256
ECO_INPUTS   = $(ECO_BASE_ODB) $(ECO_BASE_SYNTH) $(ECO_BASE_SDC) Makefile \
               $(sort $(shell find eco flow constraints $(ECO_SOURCES) -type f -not -path '*/__pycache__/*'))

$(ECO_DIGEST): FORCE
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_SYNTH) $(ECO_BASE_SDC); do \
	  test -f $$file || { echo "eco-build: $$file is missing, run make gds"; exit 1; }; done
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco-build: ECO inputs changed"; fi

$(ECO_OUT)/final.gds: $(ECO_DIGEST)
	$(MAKE) eco-src
	$(MAKE) eco-layout
	touch $@

eco-build: $(ECO_OUT)/final.gds

# ============================================================================
# Own checks, views and view check on the ECO's database
# ============================================================================

# The base's own checks on the ECO's final database and patched RTL, in
# folders of their own. The chains, floorplan and placed tree are the
# release's, which the ECO keeps. The patched sources are read as they are,
# since the ECO's sign-off reads them at the same time; eco-reset-x makes
# them again first, for a fault planted in the released RTL.
ECO_OWN_OUT := build/eco/own
ECO_CHECKS   = FINAL_ODB=$(ECO_OUT)/final.odb CHECK_ODB=$(ECO_OUT)/final.odb OWN_OUT=$(ECO_OWN_OUT) \
               CHECK_STEM=check_floorplan_qpstep RESET_X_DESIGN=$(ECO_SRC)/design.json

eco-own-checks:
	@test -f $(ECO_SRC)/design.json || { echo "eco-own-checks: $(ECO_SRC) is missing, run make eco-src"; exit 1; }
	$(MAKE) -k scan-shift net-slack clock-report check-floorplan check-vt reset-x $(ECO_CHECKS)

eco-reset-x: eco-src
	$(MAKE) reset-x $(ECO_CHECKS)

eco-views:
	$(MAKE) views VIEW_ODB=$(ECO_OUT)/final.odb VIEW_GDS=$(ECO_OUT)/final.gds VIEWS=$(ECO_OUT)/views

eco-view-check:
	$(MAKE) view-check VIEW_ODB=$(ECO_OUT)/final.odb VIEWS=$(ECO_OUT)/views VIEW_CHECK_OUT=build/eco/view_check

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

# Same flow settings as the release, on the copy's RTL
eco-synth:
	@test -f $(ECO_SRC)/rtl/mdu_rate.sv || { echo "eco-synth: $(ECO_SRC) is missing, run make eco-src"; exit 1; }
	$(ECO_ORFS) MDU_RTL="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth
	@mkdir -p $(ECO_OUT)
	cp -p $(ECO_RESULTS)/1_2_yosys.v $(ECO_OUT)/synth.v

# ============================================================================
# Patch
# ============================================================================

# Registers whose inputs change between the released and the patched
# netlist, and the patched netlist's gates back from them to nets that the
# layout already has
eco-cone:
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_SYNTH) $(ECO_RESULTS)/1_2_yosys.v; do \
	  test -f $$file || { echo "eco-cone: $$file is missing"; exit 1; }; done
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	MDU_ECO_BASE_ODB=$(ECO_BASE_ODB) MDU_ECO_CELLS=$(ECO_RESULTS)/eco_layout_cells.txt \
	  openroad -no_init -no_splash -threads 1 -exit eco/cells.tcl > $(ECO_LOGS)/eco_cells.log 2>&1
	$(ECO_ORFS) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(ECO_RESULTS)/eco_liberty.txt
	python3 eco/cone.py --base $(ECO_BASE_SYNTH) --new $(ECO_RESULTS)/1_2_yosys.v \
	  --layout $(ECO_RESULTS)/eco_layout_cells.txt --liberty $$(cat $(ECO_RESULTS)/eco_liberty.txt) \
	  --out $(ECO_RESULTS)/eco_patch.tcl --report $(ECO_REPORTS)/eco_cone.rpt

# ============================================================================
# Layout
# ============================================================================

# The patch goes into the released database, the new cells are placed with
# every other cell locked, and only the nets that they change are routed.
eco-route:
	@test -f $(ECO_RESULTS)/eco_patch.tcl || { echo "eco-route: no patch, run make eco-cone"; exit 1; }
	rm -f $(ECO_RESULTS)/5_*.odb $(ECO_RESULTS)/6_*
	MDU_ECO_BASE_ODB=$(ECO_BASE_ODB) MDU_ECO_BASE_SDC=$(ECO_BASE_SDC) \
	  MDU_ECO_PATCH=$(ECO_RESULTS)/eco_patch.tcl \
	  $(ECO_ORFS) run RUN_SCRIPT=eco/edit.tcl RUN_LOG_NAME_STEM=5_2_eco_edit
	@test -f $(ECO_RESULTS)/5_2_route.odb || { echo "eco-route: no routed database, see $(ECO_LOGS)/5_2_eco_edit.log"; exit 1; }
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/5_1_grt.sdc

# The release's post-route repair (flow/eco.tcl) and fill, then the flow's
# own final report and GDS
eco-final:
	@test -f $(ECO_RESULTS)/5_2_route.odb || { echo "eco-final: no routed database, run make eco-route"; exit 1; }
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) run RUN_SCRIPT=eco/fill.tcl RUN_LOG_NAME_STEM=5_3_eco_fill
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-final: no filled database, see $(ECO_LOGS)/5_3_eco_fill.log"; exit 1; }
	$(ECO_ORFS) do-6_report
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-gds
	@mkdir -p $(ECO_OUT)
	cp -p $(ECO_RESULTS)/6_final.odb $(ECO_OUT)/final.odb
	cp -p $(ECO_RESULTS)/6_final.v $(ECO_OUT)/final.v
	cp -p $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/final.gds

# The ECO's final database colored by unit as in make picture, with the
# cells that the ECO added and removed marked against the released cells
eco-picture:
	@test -f $(ECO_RESULTS)/eco_base_cells.txt || { echo "eco-picture: no released cell list, run make eco-route"; exit 1; }
	@mkdir -p build/eco/picture
	MDU_PICTURE_ODB=$(ECO_OUT)/final.odb MDU_PICTURE_BOXES=build/eco/picture/boxes.txt \
	  MDU_PICTURE_BASE_CELLS=$(ECO_RESULTS)/eco_base_cells.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/floorplan_picture.tcl
	klayout -zz -rd boxes=build/eco/picture/boxes.txt -rd png=runs/eco_qpstep.png \
	  -r scripts/floorplan_picture.py
