# scan shift simulation of the stitched netlists

.PHONY: check-scan-qr_tile check-scan-pre_top check-scan-fault

SCAN_NETLIST_qr_tile ?= $(TILE)/3_global_place.v
SCAN_NETLIST_pre_top ?= $(TOP)/3_global_place.v
SCAN_THREADS := 2
SCAN_CELLS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(wildcard $(PLATFORM_DIR)/verilog/stdcell/empty.v)
SCAN_TRACE = python3 scripts/scan_shift.py $(foreach model,$(SCAN_CELLS),--cells $(model))

SCAN_ARGS_qr_tile = --chains clk:0-23 --hold "rst_n=1'b1"
SCAN_ARGS_pre_top = --chains clk:0-231 --chains hclk:232-239 --hold "rst_n=1'b1" --hold "hresetn=1'b1" \
  --block qr_tile=$(SCAN_NETLIST_qr_tile) --macro models/fakeram_256x128.sv

SCAN_SIM = $(SIM_TOOL) sim -nospecify --top scan_tb --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS)

# $(call scan_shift,LEVEL,NETLIST,FOLDER): trace every chain, then shift a random sequence through all of them
define scan_shift
	rm -rf $(3) && mkdir -p $(3)
	$(SCAN_TRACE) --level $(1) --netlist $(2) --out $(3) $(SCAN_ARGS_$(1)) > $(3)/trace.log 2>&1 \
	  || { cat $(3)/trace.log; exit 1; }
	cat $(3)/trace.log
	$(SCAN_SIM) -f $(3)/files.f > $(3)/run.log 2>&1 || { tail -20 $(3)/run.log; exit 1; }
	grep "^SCAN SHIFT PASS $(1):" $(3)/run.log || { tail -20 $(3)/run.log; exit 1; }
endef

# a netlist of a layout stage comes with that stage's database
scan_stage = $(filter $(BUILD)/%.odb,$(1:.v=.odb))

check-scan-qr_tile: $(call scan_stage,$(SCAN_NETLIST_qr_tile)) $(SCAN_NETLIST_qr_tile)
	$(call scan_shift,qr_tile,$(SCAN_NETLIST_qr_tile),$(BUILD)/scan/qr_tile)

check-scan-pre_top: $(call scan_stage,$(SCAN_NETLIST_qr_tile) $(SCAN_NETLIST_pre_top)) $(SCAN_NETLIST_pre_top) $(SCAN_NETLIST_qr_tile)
	$(call scan_shift,pre_top,$(SCAN_NETLIST_pre_top),$(BUILD)/scan/pre_top)

# the first SI pin of the tile is moved to tile_id[0] in a copy. The trace must name the cut chain, and
# the bench of the intact netlist must fail on the copy too, or a blind bench would pass behind the trace
SCAN_FAULT := $(BUILD)/scan/fault
check-scan-fault: $(call scan_stage,$(SCAN_NETLIST_qr_tile)) $(SCAN_NETLIST_qr_tile)
	rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	sed '0,/\.SI([^)]*)/s//.SI(tile_id[0])/' $(SCAN_NETLIST_qr_tile) > $(SCAN_FAULT)/qr_tile.v
	! cmp -s $(SCAN_NETLIST_qr_tile) $(SCAN_FAULT)/qr_tile.v
	! $(SCAN_TRACE) --level qr_tile --netlist $(SCAN_FAULT)/qr_tile.v --out $(SCAN_FAULT)/trace \
	  $(SCAN_ARGS_qr_tile) > $(SCAN_FAULT)/trace.log 2>&1
	grep "^scan: chain [0-9]* starts at the input port tile_id\[0\]" $(SCAN_FAULT)/trace.log
	grep -q "^SCAN SHIFT FAIL qr_tile:" $(SCAN_FAULT)/trace.log
	$(SCAN_TRACE) --level qr_tile --netlist $(SCAN_NETLIST_qr_tile) --out $(SCAN_FAULT)/bench \
	  $(SCAN_ARGS_qr_tile) > $(SCAN_FAULT)/bench.log 2>&1 || { cat $(SCAN_FAULT)/bench.log; exit 1; }
	sed 's|^$(SCAN_NETLIST_qr_tile)$$|$(SCAN_FAULT)/qr_tile.v|' $(SCAN_FAULT)/bench/files.f > $(SCAN_FAULT)/bench/cut.f
	grep -qx "$(SCAN_FAULT)/qr_tile.v" $(SCAN_FAULT)/bench/cut.f
	! $(SCAN_SIM) -f $(SCAN_FAULT)/bench/cut.f > $(SCAN_FAULT)/run.log 2>&1
	grep "^SCAN SHIFT FAIL qr_tile: 1 of 24 chains" $(SCAN_FAULT)/run.log
	@echo "scan shift check fails on a cut chain, as it must"
