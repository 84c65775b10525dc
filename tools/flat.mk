# flat timing of both levels, one corner a session

FLAT := $(BUILD)/flat
FLAT_THREADS := 2
FLAT_SDC ?= constraints/pre_top_func.sdc

# inputs come from the sign-off runs of both levels, or with FLAT_INPUTS=placed from the placed
# databases, with estimated wires and an ideal clock because the placed top has no clock tree
FLAT_INPUTS ?= signoff
ifeq ($(FLAT_INPUTS),placed)
FLAT_TOP_NETLIST := $(FLAT)/placed/pre_top.v
FLAT_TILE_NETLIST := $(FLAT)/placed/qr_tile.v
FLAT_TOP_SPEF_SS := $(FLAT)/placed/pre_top.spef
FLAT_TOP_SPEF_FF := $(FLAT)/placed/pre_top.spef
FLAT_TILE_SPEF_SS := $(FLAT)/placed/qr_tile.spef
FLAT_TILE_SPEF_FF := $(FLAT)/placed/qr_tile.spef
FLAT_IDEAL_CLOCK := 1
endif
FLAT_TOP_NETLIST ?= $(BUILD)/signoff/pre_top/layout/final.v
FLAT_TILE_NETLIST ?= $(BUILD)/signoff/qr_tile/layout/final.v
FLAT_TOP_SPEF_SS ?= $(BUILD)/signoff/pre_top/parasitics/SS.spef
FLAT_TOP_SPEF_FF ?= $(BUILD)/signoff/pre_top/parasitics/FF.spef
FLAT_TILE_SPEF_SS ?= $(BUILD)/signoff/qr_tile/parasitics/SS.spef
FLAT_TILE_SPEF_FF ?= $(BUILD)/signoff/qr_tile/parasitics/FF.spef
FLAT_NO_PARASITICS ?=
FLAT_IDEAL_CLOCK ?=

# $(call flat_timing,CORNER,SDC,FOLDER) runs one session, whose exit status is the verdict
flat_timing = FLAT_CORNER=$(1) FLAT_SDC=$(2) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(1)) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF_$(1)) \
  FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) FLAT_IDEAL_CLOCK=$(FLAT_IDEAL_CLOCK) \
  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) -no_splash -exit -log $(3)/flat.log scripts/flat_timing.tcl > /dev/null

.PHONY: flat-timing-SS flat-timing-FF flat-placed-inputs check-flat-fault

flat-timing-SS flat-timing-FF: flat-timing-%:
	rm -rf $(FLAT)/$* && mkdir -p $(FLAT)/$*
	$(call flat_timing,$*,$(FLAT_SDC),$(FLAT)/$*) || { tail -40 $(FLAT)/$*/flat.log; exit 1; }
	grep -q "^FLAT TIMING PASS $*:" $(FLAT)/$*/flat.rpt
	tail -1 $(FLAT)/$*/flat.rpt

# each level's placed database as a netlist and a SPEF of estimated wires, without rebuilding the layout
flat-placed-inputs:
	mkdir -p $(FLAT)/placed
	for level in qr_tile pre_top; do \
	  test -f $(BUILD)/$$level/4_place.odb || { echo "$(BUILD)/$$level/4_place.odb is missing"; exit 1; }; \
	  printf '%s\n' \
	    'foreach lib {$(SS_LIBS) $(SRAM_LIB)} { read_liberty $$lib }' \
	    "read_db $(BUILD)/$$level/4_place.odb" \
	    'source $(PLATFORM_DIR)/setRC.tcl' \
	    "estimate_parasitics -placement -spef_file $(FLAT)/placed/$$level.spef" \
	    "write_verilog $(FLAT)/placed/$$level.v" > $(FLAT)/placed/$$level.tcl; \
	  $(LAYOUT_TOOL) -threads $(FLAT_THREADS) -no_splash -exit -log $(FLAT)/placed/$$level.log \
	    $(FLAT)/placed/$$level.tcl > /dev/null || { tail -20 $(FLAT)/placed/$$level.log; exit 1; }; \
	done

# the check must fail on a clock cut to 300 ps, and for its slack, not for an input it could not read
check-flat-fault:
	rm -rf $(FLAT)/fault && mkdir -p $(FLAT)/fault
	sed 's/-period 1000 \[get_ports clk\]/-period 300 [get_ports clk]/' $(FLAT_SDC) > $(FLAT)/fault/pre_top_func.sdc
	grep -q -- "-period 300 \[get_ports clk\]" $(FLAT)/fault/pre_top_func.sdc
	! $(call flat_timing,SS,$(FLAT)/fault/pre_top_func.sdc,$(FLAT)/fault)
	grep -q "^FLAT TIMING FAIL SS:" $(FLAT)/fault/flat.rpt
	grep -q "^FAIL setup: slack -" $(FLAT)/fault/flat.rpt
	@echo "flat timing fails on a 300 ps clock, as it must"
