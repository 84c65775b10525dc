NUM_THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
TILE := $(BUILD)/qr_tile
TOP := $(BUILD)/pre_top

export NUM_THREADS PLATFORM_DIR

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: all check-tools FORCE tile top synth-qr_tile synth-pre_top place-qr_tile place-pre_top views-qr_tile pictures equiv-qr_tile check check-design check-early check-floorplan-fault clean

all: tile top

include tools/tools.mk

# sources: packages first, then every module file present
rtl_files = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_TILE := $(call rtl_files,$(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv)))
RTL_TOP := $(call rtl_files,$(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib

FLOW_COMMON := flow/common.tcl flow/content_sum.sh tools/tools.mk
sum = flow/content_sum.sh $(1) $(2) -- $(TOOL_VERSIONS) $(3)

$(BUILD)/%/logs:
	mkdir -p $@
$(BUILD)/%/synth:
	mkdir -p $@

# qr_tile: synthesis
$(TILE)/sums/synth.sum: FORCE
	@$(call sum,$@,tools/synth.tcl constraints/qr_tile_func.sdc $(RTL_TILE),$(RTL_TILE) $(NUM_THREADS))

$(TILE)/synth/synth.v: $(TILE)/sums/synth.sum | $(TILE)/synth
	$(call synthesize,qr_tile)

$(TILE)/synth/synth.v: export DESIGN := qr_tile
$(TILE)/synth/synth.v: export SYNTH_DIR := $(CURDIR)/$(TILE)/synth
$(TILE)/synth/synth.v: export SYNTH_FILES := $(RTL_TILE)
$(TILE)/synth/synth.v: export SYNTH_SDC := constraints/qr_tile_func.sdc
$(TILE)/synth/synth.v: export SYNTH_MACRO_LIBS :=
$(TILE)/synth/synth.v: export SYNTH_BLACKBOXES :=
$(TILE)/synth/synth.v: export SYNTH_PARAMETERS :=
synth-qr_tile: $(TILE)/synth/synth.v

# qr_tile: layout through placement
TILE_ENV = DESIGN=qr_tile STAGE_DIR=$(CURDIR)/$(TILE) FLOW_SDC=constraints/qr_tile_func.sdc SYNTH_NETLIST=$(TILE)/synth/synth.v
TILE_FLOW := $(FLOW_COMMON) flow/qr_tile.tcl constraints/qr_tile_func.sdc

$(TILE)/sums/1_floorplan.sum: $(TILE)/synth/synth.v FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/tile_floorplan.tcl flow/scan_swap.tcl $<)
$(TILE)/1_floorplan.odb: $(TILE)/sums/1_floorplan.sum | $(TILE)/logs
	$(TILE_ENV) $(call layout,qr_tile,flow/tile_floorplan.tcl,1_floorplan)

$(TILE)/sums/2_power_grid.sum: $(TILE)/1_floorplan.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/tile_power.tcl $<)
$(TILE)/2_power_grid.odb: $(TILE)/sums/2_power_grid.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/tile_power.tcl,2_power_grid)

$(TILE)/sums/3_global_place.sum: $(TILE)/2_power_grid.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/global_place.tcl flow/scan_stitch.tcl $<)
$(TILE)/3_global_place.odb: $(TILE)/sums/3_global_place.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/global_place.tcl,3_global_place)

$(TILE)/sums/4_place.sum: $(TILE)/3_global_place.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/place.tcl $<)
$(TILE)/4_place.odb: $(TILE)/sums/4_place.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/place.tcl,4_place)

place-qr_tile: $(TILE)/4_place.odb

# qr_tile: placed views for the top, timed without the driving cells, which would enter every arc
$(TILE)/views/view.sdc: constraints/qr_tile_func.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TILE)/sums/views.sum: $(TILE)/4_place.odb $(TILE)/views/view.sdc FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/tile_views.tcl $(TILE)/4_place.odb $(TILE)/views/view.sdc)
$(TILE)/views/qr_tile_SS.lib: $(TILE)/sums/views.sum
	VIEW_CORNER=SS VIEW_SDC=$(TILE)/views/view.sdc $(TILE_ENV) $(call layout,qr_tile,flow/tile_views.tcl,views_SS)
	VIEW_CORNER=TT VIEW_SDC=$(TILE)/views/view.sdc $(TILE_ENV) $(call layout,qr_tile,flow/tile_views.tcl,views_TT)
	VIEW_CORNER=FF VIEW_SDC=$(TILE)/views/view.sdc $(TILE_ENV) $(call layout,qr_tile,flow/tile_views.tcl,views_FF)
$(TILE)/views/qr_tile.lef $(TILE)/views/qr_tile_TT.lib $(TILE)/views/qr_tile_FF.lib: $(TILE)/views/qr_tile_SS.lib

views-qr_tile: $(TILE)/views/qr_tile_SS.lib

# qr_tile: the netlist through global placement, proved against the RTL
equiv-qr_tile: $(TILE)/3_global_place.odb
	$(call equivalence,qr_tile,$(TILE)/3_global_place.v,$(RTL_TILE),clk)

tile: place-qr_tile views-qr_tile $(TILE)/qr_tile_placed.png

# pre_top: synthesis, with the tiles as boxes
$(TOP)/sums/synth.sum: FORCE
	@$(call sum,$@,tools/synth.tcl constraints/pre_top_func.sdc $(RTL_TOP),$(RTL_TOP) $(NUM_THREADS))

$(TOP)/synth/synth.v: export DESIGN := pre_top
$(TOP)/synth/synth.v: export SYNTH_DIR := $(CURDIR)/$(TOP)/synth
$(TOP)/synth/synth.v: export SYNTH_FILES := $(RTL_TOP)
$(TOP)/synth/synth.v: export SYNTH_SDC := constraints/pre_top_func.sdc
$(TOP)/synth/synth.v: export SYNTH_MACRO_LIBS := $(SRAM_LIB)
$(TOP)/synth/synth.v: export SYNTH_BLACKBOXES := qr_tile
$(TOP)/synth/synth.v: export SYNTH_PARAMETERS :=
$(TOP)/synth/synth.v: $(TOP)/sums/synth.sum | $(TOP)/synth
	$(call synthesize,pre_top)

synth-pre_top: $(TOP)/synth/synth.v

# pre_top: layout through placement, on the placed tile's views
TOP_ENV = DESIGN=pre_top STAGE_DIR=$(CURDIR)/$(TOP) FLOW_SDC=constraints/pre_top_func.sdc SYNTH_NETLIST=$(TOP)/synth/synth.v TILE_VIEWS=$(CURDIR)/$(TILE)/views
TOP_FLOW := $(FLOW_COMMON) flow/pre_top.tcl constraints/pre_top_func.sdc $(TILE)/views/qr_tile.lef $(TILE)/views/qr_tile_SS.lib

$(TOP)/sums/1_floorplan.sum: $(TOP)/synth/synth.v $(TILE)/views/qr_tile_SS.lib FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/top_floorplan.tcl flow/scan_swap.tcl $<)
$(TOP)/1_floorplan.odb: $(TOP)/sums/1_floorplan.sum | $(TOP)/logs
	$(TOP_ENV) $(call layout,pre_top,flow/top_floorplan.tcl,1_floorplan)

$(TOP)/sums/2_power_grid.sum: $(TOP)/1_floorplan.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/top_power.tcl $<)
$(TOP)/2_power_grid.odb: $(TOP)/sums/2_power_grid.sum
	$(TOP_ENV) $(call layout,pre_top,flow/top_power.tcl,2_power_grid)

$(TOP)/sums/3_global_place.sum: $(TOP)/2_power_grid.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/global_place.tcl flow/scan_stitch.tcl $<)
$(TOP)/3_global_place.odb: $(TOP)/sums/3_global_place.sum
	$(TOP_ENV) $(call layout,pre_top,flow/global_place.tcl,3_global_place)

$(TOP)/sums/4_place.sum: $(TOP)/3_global_place.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/place.tcl $<)
$(TOP)/4_place.odb: $(TOP)/sums/4_place.sum
	$(TOP_ENV) $(call layout,pre_top,flow/place.tcl,4_place)

place-pre_top: $(TOP)/4_place.odb
top: place-pre_top $(TOP)/pre_top_placed.png

# pictures of the placed levels, named as the runs record keeps them
PICTURES := $(TILE)/qr_tile_placed.png $(TOP)/pre_top_placed.png
$(PICTURES): %_placed.png: $$(dir $$*)4_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(<:.odb=.def) PICTURE_PNG=$@ PICTURE_RESOLUTION=$(if $(findstring pre_top,$@),0.4,0.1) \
	  PICTURE_LEFS="$(if $(findstring pre_top,$@),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1

pictures: $(PICTURES)

# floorplan and scan targets of a level, on the placed design by default
CHECK_STAGE ?= 4_place
check-floorplan-%: $$(BUILD)/%/$$(CHECK_STAGE).odb
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(CURDIR)/$(TILE)/views DESIGN=$* CHECK_DEF=$(BUILD)/$*/$(CHECK_STAGE).def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/$*/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|PASS)|CHECK|Error" $(BUILD)/$*/logs/check_floorplan.log; exit 1; }
	grep -E "^FAIL|CHECK" $(BUILD)/$*/logs/check_floorplan.log

# the check must fail on a tile whose reset pin was moved to the west edge
check-floorplan-fault: $(TILE)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/flow/fault
	sed '/^    - rst_n + NET/,/PLACED/s/PLACED ( [0-9]* /PLACED ( 42 /' $(TILE)/$(CHECK_STAGE).def > $(BUILD)/flow/fault/qr_tile.def
	! PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=qr_tile CHECK_DEF=$(BUILD)/flow/fault/qr_tile.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/flow/fault/check.log 2>&1
	grep -q "^FAIL  pin_sides" $(BUILD)/flow/fault/check.log
	@echo "floorplan check fails on a misplaced pin, as it must"

# the test command: sources and bench, the tile through global placement, its proof, both levels'
# constraints and the tile's floorplan
check: check-tools check-design check-xcheck equiv-qr_tile check-early
	$(MAKE) --no-print-directory check-floorplan-qr_tile check-floorplan-fault CHECK_STAGE=3_global_place

check-design:
	signoff run signoff/pre_top.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/pre_top.check

check-early: $(TILE)/3_global_place.odb $(TOP)/synth/synth.v
	signoff run signoff/qr_tile.toml --early $(TILE)/3_global_place.def --out $(BUILD)/signoff/qr_tile.early
	signoff run signoff/pre_top.toml --early $(TOP)/synth/synth.v --out $(BUILD)/signoff/pre_top.early

FORCE:

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/flow
