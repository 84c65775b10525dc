NUM_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
TILE := $(BUILD)/qr_tile
TOP := $(BUILD)/pre_top

export NUM_THREADS PLATFORM_DIR

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: eco-src synth-eco check-eco-fault eco-pre_top views-eco check-lef-eco check-floorplan-eco all signoff own-checks check-tools FORCE tile top clock-report-qr_tile clock-report-pre_top synth-qr_tile synth-pre_top place-qr_tile place-pre_top cts-qr_tile route-qr_tile final-qr_tile cts-pre_top route-pre_top final-pre_top views-qr_tile views-pre_top handoff pictures equiv-qr_tile check check-design check-power tile-vectors check-early check-floorplan-fault check-start-fault check-spare-fault clean

all: tile top

include tools/tools.mk
-include tools/scan.mk tools/flat.mk tools/coupling.mk
include scripts/handoff.mk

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

# the stages' inputs: the make include only starts the tools, while a stage's hook shapes its results
FLOW_COMMON := flow/common.tcl flow/content_sum.sh
hook = $(wildcard tools/hooks/$(1).tcl)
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
	@$(call sum,$@,$(TILE_FLOW) $(call hook,1_floorplan) flow/tile_floorplan.tcl flow/scan_swap.tcl flow/spares.tcl $<)
$(TILE)/1_floorplan.odb: $(TILE)/sums/1_floorplan.sum | $(TILE)/logs
	$(TILE_ENV) $(call layout,qr_tile,flow/tile_floorplan.tcl,1_floorplan)

$(TILE)/sums/2_power_grid.sum: $(TILE)/1_floorplan.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,2_power_grid) flow/tile_power.tcl $<)
$(TILE)/2_power_grid.odb: $(TILE)/sums/2_power_grid.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/tile_power.tcl,2_power_grid)

$(TILE)/sums/3_global_place.sum: $(TILE)/2_power_grid.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,3_global_place) flow/global_place.tcl flow/spare_place.tcl flow/scan_stitch.tcl $<)
$(TILE)/3_global_place.odb: $(TILE)/sums/3_global_place.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/global_place.tcl,3_global_place)

$(TILE)/sums/4_place.sum: $(TILE)/3_global_place.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,4_place) flow/place.tcl $<)
$(TILE)/4_place.odb: $(TILE)/sums/4_place.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/place.tcl,4_place)

place-qr_tile: $(TILE)/4_place.odb

# qr_tile: clock tree, routing and finish
$(TILE)/sums/5_cts.sum: $(TILE)/4_place.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,5_cts) flow/cts.tcl flow/scan_order.tcl $<)
$(TILE)/5_cts.odb: $(TILE)/sums/5_cts.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/cts.tcl,5_cts)

$(TILE)/sums/6_route.sum: $(TILE)/5_cts.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,6_route) flow/route.tcl flow/clock_nets.tcl $<)
$(TILE)/6_route.odb: $(TILE)/sums/6_route.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/route.tcl,6_route)

$(TILE)/sums/7_final.sum: $(TILE)/6_route.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,7_finish) flow/finish.tcl $<)
$(TILE)/7_final.odb: $(TILE)/sums/7_final.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/finish.tcl,7_final)
$(TILE)/7_final.def $(TILE)/7_final.v $(TILE)/7_final.spef: $(TILE)/7_final.odb

$(TILE)/sums/8_eco.sum: $(TILE)/7_final.odb FORCE
	@$(call sum,$@,$(TILE_FLOW) $(call hook,8_eco) flow/eco.tcl $<)
$(TILE)/8_eco.odb: $(TILE)/sums/8_eco.sum
	$(TILE_ENV) $(call layout,qr_tile,flow/eco.tcl,8_eco)
$(TILE)/8_eco.def $(TILE)/8_eco.v $(TILE)/8_eco.spef: $(TILE)/8_eco.odb

# GDS: the cells' own layouts merged into the routed DEF
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define stream
	klayout -b -r flow/stream_gds.py -rd in_def=$(1) -rd top=$(2) -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(KIT_LEFS) $(3)" -rd cells="$(KIT_GDS)" -rd blocks="$(4)" -rd empty="$(5)" > $(@D)/logs/stream_gds.log 2>&1 \
	  || { tail -20 $(@D)/logs/stream_gds.log; exit 1; }
	tail -1 $(@D)/logs/stream_gds.log
endef

$(TILE)/8_eco.gds: $(TILE)/8_eco.odb flow/stream_gds.py
	$(call stream,$(TILE)/8_eco.def,qr_tile,,,)

cts-qr_tile: $(TILE)/5_cts.odb
route-qr_tile: $(TILE)/6_route.odb
final-qr_tile: $(TILE)/8_eco.odb $(TILE)/8_eco.gds

# qr_tile: routed views of both modes for the top and the chip, timed without the driving cells, which
# would enter every arc
$(TILE)/views/view_%.sdc: constraints/qr_tile_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TILE)/sums/views.sum: $(TILE)/8_eco.odb $(TILE)/views/view_func.sdc $(TILE)/views/view_shift.sdc FORCE
	@$(call sum,$@,$(TILE_FLOW) flow/views.tcl $(TILE)/8_eco.odb $(TILE)/8_eco.spef $(TILE)/views/view_func.sdc $(TILE)/views/view_shift.sdc)
$(TILE)/views/qr_tile_SS.lib: $(TILE)/sums/views.sum
	VIEW_MODE=func MODE_SDC=constraints/qr_tile_func.sdc VIEW_CORNER=SS VIEW_SDC=$(TILE)/views/view_func.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_SS)
	VIEW_MODE=func MODE_SDC=constraints/qr_tile_func.sdc VIEW_CORNER=TT VIEW_SDC=$(TILE)/views/view_func.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_TT)
	VIEW_MODE=func MODE_SDC=constraints/qr_tile_func.sdc VIEW_CORNER=FF VIEW_SDC=$(TILE)/views/view_func.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_FF)
	VIEW_MODE=shift MODE_SDC=constraints/qr_tile_shift.sdc VIEW_CORNER=SS VIEW_SDC=$(TILE)/views/view_shift.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_shift_SS)
	VIEW_MODE=shift MODE_SDC=constraints/qr_tile_shift.sdc VIEW_CORNER=TT VIEW_SDC=$(TILE)/views/view_shift.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_shift_TT)
	VIEW_MODE=shift MODE_SDC=constraints/qr_tile_shift.sdc VIEW_CORNER=FF VIEW_SDC=$(TILE)/views/view_shift.sdc $(TILE_ENV) $(call layout,qr_tile,flow/views.tcl,views_shift_FF)
$(TILE)/views/qr_tile.lef $(TILE)/views/qr_tile_TT.lib $(TILE)/views/qr_tile_FF.lib $(foreach corner,SS TT FF,$(TILE)/views/qr_tile_shift_$(corner).lib): $(TILE)/views/qr_tile_SS.lib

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

# pre_top: layout through placement, on the routed tile's views
TOP_ENV = DESIGN=pre_top STAGE_DIR=$(CURDIR)/$(TOP) FLOW_SDC=constraints/pre_top_func.sdc SYNTH_NETLIST=$(TOP)/synth/synth.v TILE_VIEWS=$(CURDIR)/$(TILE)/views
TOP_FLOW := $(FLOW_COMMON) flow/pre_top.tcl constraints/pre_top_func.sdc $(TILE)/views/qr_tile.lef $(TILE)/views/qr_tile_SS.lib $(TILE)/views/qr_tile_FF.lib

$(TOP)/sums/1_floorplan.sum: $(TOP)/synth/synth.v $(TILE)/views/qr_tile_SS.lib FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,1_floorplan) flow/top_floorplan.tcl flow/scan_swap.tcl flow/spares.tcl $<)
$(TOP)/1_floorplan.odb: $(TOP)/sums/1_floorplan.sum | $(TOP)/logs
	$(TOP_ENV) $(call layout,pre_top,flow/top_floorplan.tcl,1_floorplan)

$(TOP)/sums/2_power_grid.sum: $(TOP)/1_floorplan.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,2_power_grid) flow/top_power.tcl $<)
$(TOP)/2_power_grid.odb: $(TOP)/sums/2_power_grid.sum
	$(TOP_ENV) $(call layout,pre_top,flow/top_power.tcl,2_power_grid)

$(TOP)/sums/3_global_place.sum: $(TOP)/2_power_grid.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,3_global_place) flow/global_place.tcl flow/spare_place.tcl flow/scan_stitch.tcl $<)
$(TOP)/3_global_place.odb: $(TOP)/sums/3_global_place.sum
	$(TOP_ENV) $(call layout,pre_top,flow/global_place.tcl,3_global_place)

$(TOP)/sums/4_place.sum: $(TOP)/3_global_place.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,4_place) flow/place.tcl $<)
$(TOP)/4_place.odb: $(TOP)/sums/4_place.sum
	$(TOP_ENV) $(call layout,pre_top,flow/place.tcl,4_place)

place-pre_top: $(TOP)/4_place.odb

# pre_top: clock tree, routing and finish, on the routed tile's views
# the SRAM has one timing view; a run-time copy under its own library name serves the fast corner
$(TOP)/views/fakeram_256x128_FF.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed 's/^library *( *fakeram_256x128 *)/library(fakeram_256x128_fast)/' $< > $@
	grep -q "library(fakeram_256x128_fast)" $@

$(TOP)/sums/5_cts.sum: $(TOP)/4_place.odb $(TOP)/views/fakeram_256x128_FF.lib FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,5_cts) flow/cts.tcl flow/scan_order.tcl flow/top_clock_before.tcl $(TILE)/views/qr_tile_FF.lib $<)
$(TOP)/5_cts.odb: $(TOP)/sums/5_cts.sum
	$(TOP_ENV) $(call layout,pre_top,flow/cts.tcl,5_cts)

$(TOP)/sums/6_route.sum: $(TOP)/5_cts.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,6_route) flow/route.tcl flow/clock_nets.tcl flow/data_nets.tcl $<)
$(TOP)/6_route.odb: $(TOP)/sums/6_route.sum
	$(TOP_ENV) $(call layout,pre_top,flow/route.tcl,6_route)

$(TOP)/sums/7_final.sum: $(TOP)/6_route.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,7_finish) flow/finish.tcl $<)
$(TOP)/7_final.odb: $(TOP)/sums/7_final.sum
	$(TOP_ENV) $(call layout,pre_top,flow/finish.tcl,7_final)
$(TOP)/7_final.def $(TOP)/7_final.v $(TOP)/7_final.spef: $(TOP)/7_final.odb

$(TOP)/sums/8_eco.sum: $(TOP)/7_final.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) $(call hook,8_eco) flow/eco.tcl $<)
$(TOP)/8_eco.odb: $(TOP)/sums/8_eco.sum
	$(TOP_ENV) $(call layout,pre_top,flow/eco.tcl,8_eco)
$(TOP)/8_eco.def $(TOP)/8_eco.v $(TOP)/8_eco.spef: $(TOP)/8_eco.odb

# the fakeram views have no layout in the kit, so they stay empty in the GDS
$(TOP)/8_eco.gds: $(TOP)/8_eco.odb $(TILE)/8_eco.gds flow/stream_gds.py
	$(call stream,$(TOP)/8_eco.def,pre_top,$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef,$(TILE)/8_eco.gds,fakeram_256x128)

cts-pre_top: $(TOP)/5_cts.odb
route-pre_top: $(TOP)/6_route.odb
final-pre_top: $(TOP)/8_eco.odb $(TOP)/8_eco.gds
top: place-pre_top $(TOP)/pre_top_placed.png

# pre_top: routed views for the level above, as the tile's
$(TOP)/views/view_%.sdc: constraints/pre_top_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(TOP)/sums/views.sum: $(TOP)/8_eco.odb $(TOP)/views/view_func.sdc $(TOP)/views/view_shift.sdc $(TILE)/views/qr_tile_shift_SS.lib FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/views.tcl $(TOP)/8_eco.odb $(TOP)/8_eco.spef $(TOP)/views/view_func.sdc $(TOP)/views/view_shift.sdc $(TILE)/views/qr_tile_shift_SS.lib $(TILE)/views/qr_tile_shift_TT.lib $(TILE)/views/qr_tile_shift_FF.lib)
$(TOP)/views/pre_top_SS.lib: $(TOP)/sums/views.sum
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=SS VIEW_SDC=$(TOP)/views/view_func.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_SS)
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=TT VIEW_SDC=$(TOP)/views/view_func.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_TT)
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=FF VIEW_SDC=$(TOP)/views/view_func.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_FF)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=SS VIEW_SDC=$(TOP)/views/view_shift.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_shift_SS)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=TT VIEW_SDC=$(TOP)/views/view_shift.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_shift_TT)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=FF VIEW_SDC=$(TOP)/views/view_shift.sdc $(TOP_ENV) $(call layout,pre_top,flow/views.tcl,views_shift_FF)
$(TOP)/views/pre_top.lef $(TOP)/views/pre_top_TT.lib $(TOP)/views/pre_top_FF.lib $(foreach corner,SS TT FF,$(TOP)/views/pre_top_shift_$(corner).lib): $(TOP)/views/pre_top_SS.lib

views-pre_top: $(TOP)/views/pre_top_SS.lib

# release 1.5: the SCALED interrupt and revision 2, made on metal and vias alone on the routed top of
# release 1.4, which make builds as before and leaves as the start; the changed sources are a copy of
# the tree with eco/'s patches
ECO := $(BUILD)/pre_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/irq.patch eco/irq_tb.patch eco/count.patch eco/count_tb.patch
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_TOP))

$(ECO)/sums/src.sum: FORCE
	@$(call sum,$@,$(ECO_PATCHES) $(RTL_TOP) $(wildcard model/*.py) $(wildcard tb/*.sv))
$(ECO_SRC)/patched: $(ECO)/sums/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
$(ECO_RTL) $(ECO_SRC)/tb/pre_top_tb.sv: $(ECO_SRC)/patched

eco-src: $(ECO_SRC)/patched

# the patched RTL, synthesized as the top, for equivalence with the changed layout
$(ECO)/sums/synth.sum: $(ECO_SRC)/patched FORCE
	@$(call sum,$@,tools/synth.tcl constraints/pre_top_func.sdc $(ECO_RTL),$(RTL_TOP) $(NUM_THREADS))

$(ECO)/synth/synth.v: export DESIGN := pre_top
$(ECO)/synth/synth.v: export SYNTH_DIR := $(CURDIR)/$(ECO)/synth
$(ECO)/synth/synth.v: export SYNTH_FILES := $(ECO_RTL)
$(ECO)/synth/synth.v: export SYNTH_SDC := constraints/pre_top_func.sdc
$(ECO)/synth/synth.v: export SYNTH_MACRO_LIBS := $(SRAM_LIB)
$(ECO)/synth/synth.v: export SYNTH_BLACKBOXES := qr_tile
$(ECO)/synth/synth.v: export SYNTH_PARAMETERS :=
$(ECO)/synth/synth.v: $(ECO)/sums/synth.sum | $(ECO)/synth
	$(call synthesize,pre_top_eco)

synth-eco: $(ECO)/synth/synth.v

# the change on release 1.4's routed top, by its spares and the revision's ties; the changed nets alone
# are routed
ECO_ENV = DESIGN=pre_top STAGE_DIR=$(CURDIR)/$(ECO) START_DIR=$(CURDIR)/$(TOP) FLOW_SDC=constraints/pre_top_func.sdc \
  TILE_VIEWS=$(CURDIR)/$(TILE)/views
ECO_ENV_COUNT = DESIGN=pre_top STAGE_DIR=$(CURDIR)/$(ECO) START_DIR=$(CURDIR)/$(ECO) FLOW_SDC=constraints/pre_top_func.sdc \
  TILE_VIEWS=$(CURDIR)/$(TILE)/views

$(ECO)/views/fakeram_256x128_FF.lib: $(TOP)/views/fakeram_256x128_FF.lib
	mkdir -p $(@D)
	cp $< $@

$(ECO)/sums/9_irq.sum: $(TOP)/8_eco.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/irq_eco.tcl $(TOP)/8_eco.odb $(TOP)/8_eco.spef)
$(ECO)/9_irq.odb: $(ECO)/sums/9_irq.sum $(ECO)/views/fakeram_256x128_FF.lib | $(ECO)/logs
	$(ECO_ENV) $(call layout,pre_top_eco,flow/irq_eco.tcl,9_irq)
	cat $(ECO)/9_irq_spares.txt
	@echo "changed nets: $$(wc -l < $(ECO)/9_irq_nets.txt)"
$(ECO)/9_irq.def $(ECO)/9_irq.v $(ECO)/9_irq.spef $(ECO)/9_irq_nets.txt $(ECO)/9_irq_spares.txt: $(ECO)/9_irq.odb

# the counters' capture with DONE, on release 1.5's routed top by one spare; the changed nets alone are
# routed
$(ECO)/sums/10_count.sum: $(ECO)/9_irq.odb FORCE
	@$(call sum,$@,$(TOP_FLOW) flow/count_eco.tcl $(ECO)/9_irq.odb $(ECO)/9_irq.spef)
$(ECO)/10_count.odb: $(ECO)/sums/10_count.sum
	$(ECO_ENV_COUNT) $(call layout,pre_top_eco,flow/count_eco.tcl,10_count)
	cat $(ECO)/10_count_spares.txt
	@echo "changed nets: $$(wc -l < $(ECO)/10_count_nets.txt)"
$(ECO)/10_count.def $(ECO)/10_count.v $(ECO)/10_count.spef $(ECO)/10_count_nets.txt $(ECO)/10_count_spares.txt: $(ECO)/10_count.odb

$(ECO)/10_count.gds: $(ECO)/10_count.odb $(TILE)/8_eco.gds flow/stream_gds.py
	$(call stream,$(ECO)/10_count.def,pre_top,$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef,$(TILE)/8_eco.gds,fakeram_256x128)

# the reference for equivalence: the patched RTL's netlist with the spares that both changes left unused
$(ECO)/spares_used.txt: $(ECO)/9_irq_spares.txt $(ECO)/10_count_spares.txt
	cat $^ > $@
$(ECO)/reference.v: $(ECO)/synth/synth.v $(ECO)/10_count.odb $(ECO)/spares_used.txt scripts/eco_reference.py
	python3 scripts/eco_reference.py $(ECO)/synth/synth.v $(ECO)/10_count.v $(ECO)/spares_used.txt $@ --report $(ECO)/logs/reference.txt
	head -2 $(ECO)/logs/reference.txt

eco-pre_top: $(ECO)/10_count.odb $(ECO)/10_count.gds $(ECO)/reference.v

# the stages must stop when an island lacks a kind of spare that the change asks for, when the router
# lays a net outside the change again, as it does once those nets are no longer held, and when a start
# net named in a change has another driver
ECO_FAULT := $(BUILD)/eco_fault
ECO_FAULT_ENV = DESIGN=pre_top START_DIR=$(CURDIR)/$(TOP) FLOW_SDC=constraints/pre_top_func.sdc TILE_VIEWS=$(CURDIR)/$(TILE)/views
check-eco-fault: $(TOP)/8_eco.odb $(ECO)/9_irq.odb $(ECO)/views/fakeram_256x128_FF.lib
	rm -rf $(ECO_FAULT) && mkdir -p $(ECO_FAULT)/spare/logs $(ECO_FAULT)/spare/views $(ECO_FAULT)/held/logs $(ECO_FAULT)/held/views
	cp $(ECO)/views/fakeram_256x128_FF.lib $(ECO_FAULT)/spare/views/
	cp $(ECO)/views/fakeram_256x128_FF.lib $(ECO_FAULT)/held/views/
	sed -e 's|^source \[file dirname \[info script\]\]/common.tcl|source $(CURDIR)/flow/common.tcl|' \
	  -e 's/^  any_next      sequencer ao22 /  any_next      sequencer oai22/' flow/irq_eco.tcl > $(ECO_FAULT)/spare/irq_eco.tcl
	test $$(diff flow/irq_eco.tcl $(ECO_FAULT)/spare/irq_eco.tcl | grep -c '^>') -eq 2
	! $(ECO_FAULT_ENV) STAGE_DIR=$(CURDIR)/$(ECO_FAULT)/spare $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit \
	  -log $(ECO_FAULT)/spare/logs/9_irq.log $(ECO_FAULT)/spare/irq_eco.tcl > /dev/null 2>&1
	grep "FLOW ERROR: spares missing for any_next (oai22 in sequencer)" $(ECO_FAULT)/spare/logs/9_irq.log
	sed -e 's|^source \[file dirname \[info script\]\]/common.tcl|source $(CURDIR)/flow/common.tcl|' \
	  -e '/^  \$$net setSpecial$$/d' flow/irq_eco.tcl > $(ECO_FAULT)/held/irq_eco.tcl
	test $$(diff flow/irq_eco.tcl $(ECO_FAULT)/held/irq_eco.tcl | grep -c '^[<>]') -eq 3
	! $(ECO_FAULT_ENV) STAGE_DIR=$(CURDIR)/$(ECO_FAULT)/held $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit \
	  -log $(ECO_FAULT)/held/logs/9_irq.log $(ECO_FAULT)/held/irq_eco.tcl > /dev/null 2>&1
	grep "FLOW ERROR: .* nets outside the change lost their start wiring" $(ECO_FAULT)/held/logs/9_irq.log
	mkdir -p $(ECO_FAULT)/driver/logs $(ECO_FAULT)/driver/views
	cp $(ECO)/views/fakeram_256x128_FF.lib $(ECO_FAULT)/driver/views/
	sed -e 's|^source \[file dirname \[info script\]\]/common.tcl|source $(CURDIR)/flow/common.tcl|' \
	  -e 's/^  net1046  INVx4_ASAP7_75t_R /  net1046  INVx2_ASAP7_75t_R /' flow/count_eco.tcl > $(ECO_FAULT)/driver/count_eco.tcl
	test $$(diff flow/count_eco.tcl $(ECO_FAULT)/driver/count_eco.tcl | grep -c '^>') -eq 2
	! $(ECO_FAULT_ENV) START_DIR=$(CURDIR)/$(ECO) STAGE_DIR=$(CURDIR)/$(ECO_FAULT)/driver $(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash \
	  -exit -log $(ECO_FAULT)/driver/logs/10_count.log $(ECO_FAULT)/driver/count_eco.tcl > /dev/null 2>&1
	grep "FLOW ERROR: net net1046 is driven by INVx4_ASAP7_75t_R in the start" $(ECO_FAULT)/driver/logs/10_count.log
	@echo "the ECO stages stop on a missing spare, on a net outside the change laid again and on a start net with another driver, as they must"

# the ECO's views, by the flow's view script on the ECO's database
$(ECO)/views.tcl: flow/views.tcl
	mkdir -p $(@D)
	sed -e 's|^source \[file dirname \[info script\]\]/common.tcl|source $(CURDIR)/flow/common.tcl|' -e 's/8_eco/10_count/g' $< > $@
	grep -q "10_count" $@

$(ECO)/sums/views.sum: $(ECO)/10_count.odb $(ECO)/views.tcl $(TOP)/views/view_func.sdc $(TOP)/views/view_shift.sdc $(TILE)/views/qr_tile_shift_SS.lib FORCE
	@$(call sum,$@,$(TOP_FLOW) $(ECO)/views.tcl $(ECO)/10_count.odb $(ECO)/10_count.spef $(TOP)/views/view_func.sdc $(TOP)/views/view_shift.sdc $(TILE)/views/qr_tile_shift_SS.lib $(TILE)/views/qr_tile_shift_TT.lib $(TILE)/views/qr_tile_shift_FF.lib)
$(ECO)/views/pre_top_SS.lib: $(ECO)/sums/views.sum
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=SS VIEW_SDC=$(TOP)/views/view_func.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_SS)
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=TT VIEW_SDC=$(TOP)/views/view_func.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_TT)
	VIEW_MODE=func MODE_SDC=constraints/pre_top_func.sdc VIEW_CORNER=FF VIEW_SDC=$(TOP)/views/view_func.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_FF)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=SS VIEW_SDC=$(TOP)/views/view_shift.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_shift_SS)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=TT VIEW_SDC=$(TOP)/views/view_shift.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_shift_TT)
	VIEW_MODE=shift MODE_SDC=constraints/pre_top_shift.sdc VIEW_CORNER=FF VIEW_SDC=$(TOP)/views/view_shift.sdc $(ECO_ENV) $(call layout,pre_top_eco,$(ECO)/views.tcl,views_shift_FF)
$(ECO)/views/pre_top.lef $(ECO)/views/pre_top_TT.lib $(ECO)/views/pre_top_FF.lib $(foreach corner,SS TT FF,$(ECO)/views/pre_top_shift_$(corner).lib): $(ECO)/views/pre_top_SS.lib

views-eco: $(ECO)/views/pre_top_SS.lib

# a metal-only change keeps the engine's abstract: its LEF must be release 1.4's, byte for byte
LEF_BASE := $(BUILD)/handoff_base
check-lef-eco: handoff-pre_top $(TOP)/views/pre_top_SS.lib scripts/handoff_lef.py
	rm -rf $(LEF_BASE) && mkdir -p $(LEF_BASE)
	python3 scripts/handoff_lef.py $(TOP)/views/pre_top.lef $(TOP)/8_eco.def $(LEF_BASE)/pre_top.lef --bumps $(HANDOFF_BUMPS_pre_top)
	cmp $(TOP)/views/pre_top.lef $(ECO)/views/pre_top.lef
	cmp $(LEF_BASE)/pre_top.lef $(HANDOFF)/pre_top/pre_top.lef
	@echo "the ECO's LEF and handed LEF are release 1.4's, byte for byte"

# clock trees of a routed level: skew, insertion delay and slew at the sinks, and the coupling on the
# nets above the leaves and at the leaves, from a new extraction of the stage's database
CLOCK_STAGE ?= 8_eco
clock-report-qr_tile:
	CLOCK_STAGE=$(CLOCK_STAGE) $(TILE_ENV) $(call layout,qr_tile,scripts/clock_report.tcl,clock_report)
	sed '/^class/,$$d' $(TILE)/logs/clock_report_$(CLOCK_STAGE).txt
clock-report-pre_top:
	CLOCK_STAGE=$(CLOCK_STAGE) $(TOP_ENV) $(call layout,pre_top,scripts/clock_report.tcl,clock_report)
	sed '/^class/,$$d' $(TOP)/logs/clock_report_$(CLOCK_STAGE).txt

# pictures of the placed and routed levels, named as the runs record keeps them
PICTURES := $(TILE)/qr_tile_placed.png $(TOP)/pre_top_placed.png $(TILE)/qr_tile_routed.png $(TOP)/pre_top_routed.png
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$@ PICTURE_RESOLUTION=$(if $(findstring pre_top,$@),0.4,0.1) \
	  PICTURE_LEFS="$(if $(findstring pre_top,$@),$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef)" \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/logs/picture.log 2>&1
$(filter %_placed.png,$(PICTURES)): %_placed.png: $$(dir $$*)4_place.odb
	$(call picture,$(<:.odb=.def))
$(filter %_routed.png,$(PICTURES)): %_routed.png: $$(dir $$*)8_eco.odb
	$(call picture,$(<:.odb=.def))

# the top's units coloured by module, with the nets that cross the west square's east edge (x = H) by
# unit pair
PYTHON_EXE ?= python3
$(TOP)/pre_top_units.png: $(TOP)/8_eco.odb scripts/unit_map.py
	$(PYTHON_EXE) scripts/unit_map.py $(TOP)/8_eco.def \
	  --boundary $$(sed -n 's/^DIEAREA//p' $(TOP)/8_eco.def | tr -d '();' | awk '{for (i = 2; i <= NF; i += 2) if ($$i > h) h = $$i; print h / 1000}') \
	  --png $@ \
	  --lefs $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef > $(TOP)/logs/unit_map.txt

# the ECO's changed nets over the top's wiring, from the sequencer's island to the register port's; the
# highlight needs the viewer's own session
$(ECO)/pre_top_eco_routed.png: $(ECO)/9_irq.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/9_irq.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef" \
	  PICTURE_NETS=$(ECO)/9_irq_nets.txt PICTURE_AREA="125 125 300 195" \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(ECO)/logs/picture.log 2>&1

# the counters' capture ECO: its changed nets beside the sequencer's island
$(ECO)/pre_top_eco_count.png: $(ECO)/10_count.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO)/10_count.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.04 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(TILE)/views/qr_tile.lef" \
	  PICTURE_NETS=$(ECO)/10_count_nets.txt PICTURE_AREA="135 155 200 195" \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(ECO)/logs/picture_count.log 2>&1

pictures: $(PICTURES) $(TOP)/pre_top_units.png $(ECO)/pre_top_eco_routed.png $(ECO)/pre_top_eco_count.png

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
	cp $(TILE)/1_floorplan.def $(BUILD)/flow/fault/1_floorplan.def
	! PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=qr_tile CHECK_DEF=$(BUILD)/flow/fault/qr_tile.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/flow/fault/check.log 2>&1
	grep -q "^FAIL  pin_sides" $(BUILD)/flow/fault/check.log
	@echo "floorplan check fails on a misplaced pin, as it must"
	$(MAKE) --no-print-directory check-start-fault
	$(MAKE) --no-print-directory check-spare-fault

# and on a tile one of whose spare cells has left its island for the south-west corner
check-spare-fault: $(TILE)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/flow/fault
	sed '/^    - spare_control_nand2_0 /s/( [0-9]* [0-9]* )/( 2160 2160 )/' $(TILE)/$(CHECK_STAGE).def > $(BUILD)/flow/fault/spare.def
	! cmp -s $(TILE)/$(CHECK_STAGE).def $(BUILD)/flow/fault/spare.def
	cp $(TILE)/1_floorplan.def $(BUILD)/flow/fault/1_floorplan.def
	! PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=qr_tile CHECK_DEF=$(BUILD)/flow/fault/spare.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/flow/fault/spare.log 2>&1
	grep "^FAIL  spare_islands" $(BUILD)/flow/fault/spare.log
	@echo "floorplan check fails on a scattered spare island, as it must"

# and on a tile sized the old way, from the synthesized area before the scan swap and without the taps
FAULT_START := $(BUILD)/flow/fault/start
check-start-fault: $(TILE)/synth/synth.v
	rm -rf $(FAULT_START) && mkdir -p $(FAULT_START)/logs
	sed -e 's|^source \[file dirname \[info script\]\]/common.tcl|source $(CURDIR)/flow/common.tcl|' \
	  -e '/^source $$flow_dir\/scan_swap.tcl/d' -e 's/^  if {$$utilization <= $$core_utilization} break/  break/' \
	  -e 's/^save_stage 1_floorplan/source $$flow_dir\/scan_swap.tcl\n&/' flow/tile_floorplan.tcl > $(FAULT_START)/floorplan.tcl
	test $$(diff flow/tile_floorplan.tcl $(FAULT_START)/floorplan.tcl | grep -c '^[<>]') -eq 6
	DESIGN=qr_tile STAGE_DIR=$(FAULT_START) FLOW_SDC=constraints/qr_tile_func.sdc SYNTH_NETLIST=$(TILE)/synth/synth.v \
	  $(call layout,flow/fault/start,$(FAULT_START)/floorplan.tcl,1_floorplan)
	! PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=qr_tile CHECK_DEF=$(FAULT_START)/1_floorplan.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FAULT_START)/check.log 2>&1
	grep "^FAIL  start_utilization" $(FAULT_START)/check.log
	@echo "floorplan check fails on a tile sized the old way, as it must"

# sign-off of every level, from a clean checkout through GDS: the command on the tile and on the ECO's
# top, then the project's own checks on the routed levels; every step runs, and any failure fails the
# target. Since release 1.5 the top is the ECO's, made on release 1.4's routed top, which make builds first
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moves the figures
SIGNOFF_FLAGS ?=
# the tile first, since the top's check of its levels reads the tile's own verdict
signoff: final-qr_tile views-qr_tile final-pre_top views-pre_top eco-pre_top views-eco pictures handoff
	@status=0; \
	signoff run signoff/qr_tile.toml --out $(BUILD)/signoff/qr_tile $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/pre_top_eco.toml --out $(BUILD)/signoff/pre_top_eco $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k -j 4 own-checks || status=1; \
	exit $$status

own-checks: CHECK_STAGE := 8_eco
own-checks: SCAN_NETLIST_qr_tile := $(TILE)/8_eco.v
own-checks: SCAN_NETLIST_pre_top := $(ECO)/10_count.v
own-checks: FLAT_TOP_NETLIST := $(BUILD)/signoff/pre_top_eco/layout/final.v
own-checks: FLAT_TOP_SPEF_SS := $(BUILD)/signoff/pre_top_eco/parasitics/SS.spef
own-checks: FLAT_TOP_SPEF_FF := $(BUILD)/signoff/pre_top_eco/parasitics/FF.spef
own-checks: COUPLING_TOP_RUN := pre_top_eco
own-checks: check-floorplan-qr_tile check-floorplan-eco check-scan-qr_tile check-scan-pre_top flat-timing-SS flat-timing-FF \
  coupling-timing-qr_tile coupling-timing-pre_top coupling-timing-flat check-coupling-fault check-lef-eco check-handoff check-handoff-fault

# the floorplan targets on the ECO's top
check-floorplan-eco: $(ECO)/10_count.odb
	PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(CURDIR)/$(TILE)/views DESIGN=pre_top CHECK_DEF=$(ECO)/10_count.def \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(ECO)/logs/check_floorplan.log 2>&1 \
	  || { grep -E "^(FAIL|PASS)|CHECK|Error" $(ECO)/logs/check_floorplan.log; exit 1; }
	grep -E "^FAIL|CHECK" $(ECO)/logs/check_floorplan.log

# the test command: sources and bench, the tile through its ECO stage and the top through global
# placement on the tile's views, the tile's proof, both levels' constraints, the floorplan checks,
# the scan shift of both levels, and the faults that the project's own checks must catch
check: check-tools check-design check-xcheck check-power equiv-qr_tile check-early
	$(MAKE) --no-print-directory check-floorplan-qr_tile check-floorplan-fault CHECK_STAGE=3_global_place
	$(MAKE) --no-print-directory check-scan-qr_tile check-scan-fault
	$(MAKE) --no-print-directory check-scan-pre_top
	$(MAKE) --no-print-directory check-floorplan-pre_top CHECK_STAGE=4_place
	$(MAKE) --no-print-directory flat-placed-inputs check-flat-fault FLAT_INPUTS=placed
	$(MAKE) --no-print-directory check-coupling-fault COUPLING_FAULT_NETLIST=$(TILE)/8_eco.v COUPLING_FAULT_SPEF=$(TILE)/8_eco.spef

SIGNOFF_CORES ?= 4
check-design: $(ECO_SRC)/patched
	signoff run signoff/pre_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/pre_top.check
	signoff run signoff/pre_top_eco.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/pre_top_eco.check

check-early: $(TILE)/3_global_place.odb $(TOP)/synth/synth.v
	signoff run signoff/qr_tile.toml --early $(TILE)/3_global_place.def --out $(BUILD)/signoff/qr_tile.early
	signoff run signoff/pre_top.toml --early $(TOP)/synth/synth.v --out $(BUILD)/signoff/pre_top.early

FORCE:

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/flow
