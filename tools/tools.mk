# the team's tools: synthesis, layout, equivalence and simulation commands for the Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
# the hand-off load check times the views with the layout tool; OpenROAD's timer passes no clock edge
# through a clock gate whose test enable is held at 1, so it left every gated register untimed in shift
HANDOFF_TIMER := $(LAYOUT_TOOL) -no_init -no_splash -threads 1 -exit
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1; $(EQUIV_TOOL) --version 2>&1 | head -1)

# every tool must answer, or the checks fail before they start
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; done

HOOK_DIR := $(CURDIR)/tools/hooks
export HOOK_DIR

# $(call synthesize,LEVEL): the synthesis script, with the run record as the verdict
define synthesize
	$(SYNTH_TOOL) --run-record $(BUILD)/$(1)/synth/run.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h "\[FLOW-040\]" $(BUILD)/$(1)/synth/synth.log
endef

# scan inputs stay open until the chains are stitched
LAYOUT_ALLOW_1_floorplan := STA-9701
LAYOUT_ALLOW_2_power_grid := STA-9701
# the fast corner's libraries lack a few arcs of the slow ones (XOR and XNOR A to Y); timing takes the rest
# (STA-1122); with both corners loaded, reports that name no corner take the first (STA-1556)
# the router holds no density rule of the technology LEF, which the DRC deck checks (DRT-9890)
# the routed repair looks for antenna rules, which the kit has none of (ANT-9700)
# a timing view leaves out the top's exceptions between its clocks, so it is tighter than the design (LPN-0006)
LAYOUT_ALLOW_5_cts := STA-1122 STA-1556
LAYOUT_ALLOW_6_route := STA-1122 STA-1556 DRT-9890
LAYOUT_ALLOW_7_final := STA-1122 STA-1556 DRT-9890
LAYOUT_ALLOW_8_eco := STA-1122 STA-1556 DRT-9890 ANT-9700
LAYOUT_ALLOW_views_SS := LPN-0006
LAYOUT_ALLOW_views_TT := LPN-0006
LAYOUT_ALLOW_views_FF := STA-1122 LPN-0006
LAYOUT_ALLOW_views_shift_SS := LPN-0006
LAYOUT_ALLOW_views_shift_TT := LPN-0006
LAYOUT_ALLOW_views_shift_FF := STA-1122 LPN-0006
# the metal ECO moves pins onto nets whose start parasitics lack them; those nets are routed and extracted
# again (STA-3192)
LAYOUT_ALLOW_9_irq := STA-1122 STA-1556 DRT-9890 STA-3192
LAYOUT_ALLOW_10_count := STA-1122 STA-1556 DRT-9890 STA-3192
LAYOUT_ALLOW_clock_report := STA-1122 STA-1556
# the tiles' timing views cannot see that the top ties tile_id
LAYOUT_ALLOW_pre_top := STA-3793
LAYOUT_ALLOW_pre_top_eco := STA-3793
layout_allow = $(subst $(space),$(comma),$(strip $(LAYOUT_ALLOW_$(1)) $(LAYOUT_ALLOW_$(2))))

# $(call layout,LEVEL,SCRIPT,STAGE): one stage of the layout in a session of its own; it fails on
# what it would otherwise drop or guess, such as a constraint that matches nothing
define layout
	$(LAYOUT_TOOL) -threads $(NUM_THREADS) -no_splash -exit -log $(BUILD)/$(1)/logs/$(3).log \
	  --run-record $(BUILD)/$(1)/logs/$(3).run.json --no-guess $(if $(call layout_allow,$(1),$(3)),--allow $(call layout_allow,$(1),$(3))) $(2) > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# $(call equivalence,LEVEL,NETLIST,RTL FILES,CLOCKS): the netlist through global placement against the RTL;
# scan is held off and the scan outputs are compared on neither side
define equivalence
	rm -rf $(BUILD)/$(1)/equiv && mkdir -p $(BUILD)/$(1)/equiv/ref $(BUILD)/$(1)/equiv/net
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SS_LIBS) $(SRAM_LIB),--lib $(lib)) $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) \
	  --remove-port scan_out --threads $(NUM_THREADS) -o $(BUILD)/$(1)/equiv/ref/ref.v \
	  --findings $(BUILD)/$(1)/equiv/ref/findings.txt $(3) > $(BUILD)/$(1)/equiv/ref.log 2>&1
	tools/remove_port.py $(2) $(BUILD)/$(1)/equiv/net/net.v scan_out
	cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	  "  - ['net/net.v', 'ref/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SS_LIBS) $(SRAM_LIB),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(4))]" \
	  "constants: {scan_en: 0}" \
	  "$(if $(word 2,$(4)),control_rule: off)" \
	  "hints: ['stages']" \
	  "threads: $(NUM_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: 'report.json'" \
	  "log_file: 'equiv.log'" > $(BUILD)/$(1)/equiv/job.yaml
	cd $(realpath $(BUILD))/$(1)/equiv && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { tail -20 run.log; exit 1; }
	tail -3 $(BUILD)/$(1)/equiv/run.log
endef
comma := ,
space := $(subst ,, )

# four-state check: no control output of pre_top is unknown after both resets
XCHECK_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
check-xcheck:
	mkdir -p $(BUILD)/xcheck
	printf '%s\n' $(RTL_TOP) models/fakeram_256x128.sv tb/xcheck_tb.sv > $(BUILD)/xcheck/files.f
	$(SIM_TOOL) sim -f $(BUILD)/xcheck/files.f -v $(XCHECK_CELLS) -nospecify --top xcheck_tb --timescale 1ns/1ps \
	  --threads 2 > $(BUILD)/xcheck/run.log 2>&1 || { tail -20 $(BUILD)/xcheck/run.log; exit 1; }
	tail -1 $(BUILD)/xcheck/run.log | grep -q "^XCHECK PASS" || { tail -20 $(BUILD)/xcheck/run.log; exit 1; }
	@echo "four-state check passes"

# rebalancer unit: SCALED under random freezes, then the unit with its flags shifting at a frozen edge,
# which the unit's assertion must catch
POWER_UNIT := rtl/tile/qr_schedule_pkg.sv rtl/common/cg_clock_gate.sv rtl/tile/qr_rsqrt_seed.sv rtl/top/pre_power_rsqrt.sv \
  rtl/top/pre_power_totals.sv
POWER_SIM = $(SIM_TOOL) sim -f $(1) -v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -nospecify \
  --top pre_power_tb --seed 1 --threads 2
check-power:
	mkdir -p $(BUILD)/unit/power/fault
	printf '%s\n' $(POWER_UNIT) rtl/top/pre_power.sv tb/unit/pre_power_tb.sv > $(BUILD)/unit/power/files.f
	$(call POWER_SIM,$(BUILD)/unit/power/files.f) > $(BUILD)/unit/power/run.log 2>&1 || { tail -20 $(BUILD)/unit/power/run.log; exit 1; }
	tail -1 $(BUILD)/unit/power/run.log | grep -q "^UNIT PASS" || { tail -20 $(BUILD)/unit/power/run.log; exit 1; }
	sed 's/(product_valid_q & product_tag_q.scale & ~frozen) | run_start/(product_valid_q \& product_tag_q.scale) | run_start/' \
	  rtl/top/pre_power.sv > $(BUILD)/unit/power/fault/pre_power.sv
	! cmp -s rtl/top/pre_power.sv $(BUILD)/unit/power/fault/pre_power.sv
	printf '%s\n' $(POWER_UNIT) $(BUILD)/unit/power/fault/pre_power.sv tb/unit/pre_power_tb.sv > $(BUILD)/unit/power/fault/files.f
	! $(call POWER_SIM,$(BUILD)/unit/power/fault/files.f) > $(BUILD)/unit/power/fault/run.log 2>&1
	grep -q "SCALED flags changed at a frozen edge" $(BUILD)/unit/power/fault/run.log
	@echo "rebalancer unit passes, and fails with its flags shifting while frozen"

# tile 0's port traffic in the engine's edge run, the vectors of the tile's replay bench; the whole engine
# runs in two states from one random start, since the hub's data registers have no reset
STDCELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tile-vectors:
	mkdir -p $(BUILD)/unit/replay
	printf '%s\n' $(RTL_TOP) models/fakeram_256x128.sv tb/pre_top_tb.sv tb/unit/qr_tile_recorder.sv > $(BUILD)/unit/replay/record.f
	$(SIM_TOOL) sim -f $(BUILD)/unit/replay/record.f $(foreach cells,$(STDCELLS),-v $(cells)) -nospecify --top pre_top_tb \
	  --timescale 1ns/1ps --seed 1 --threads 2 --two-state=random:1 +test=edge +period_ns=1 \
	  +record=$(BUILD)/unit/replay/edge_tile0.hex > $(BUILD)/unit/replay/record.log 2>&1 || { tail -20 $(BUILD)/unit/replay/record.log; exit 1; }
	grep "^BENCH" $(BUILD)/unit/replay/record.log | tail -1 | grep -q "^BENCH PASS" || { tail -20 $(BUILD)/unit/replay/record.log; exit 1; }
	test $$(wc -l < $(BUILD)/unit/replay/edge_tile0.hex) -gt 1000
	cp $(BUILD)/unit/replay/edge_tile0.hex tests/cases/tile_replay/edge_tile0.hex
