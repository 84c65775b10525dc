# hand-off views of each level: GDS, LEF, netlist, SPEF, and for each mode Liberty and SDC at SS, TT and FF

.PHONY: check-handoff check-handoff-fault

HANDOFF := $(BUILD)/handoff
HANDOFF_BUMPS_pre_top := signoff/pre_top.bumps.toml
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# the kit's technology LEF leaves its OVERLAP layer commented out, so a copy with it goes along with a
# level whose outline is not a rectangle
# the handed SDC stands alone: its port budgets hold the mean clock arrival of each corner
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift

# each level's final database and its views; the engine's are the ECO's since release 1.5
HANDOFF_STAGE_qr_tile := $(BUILD)/qr_tile/8_eco
HANDOFF_STAGE_pre_top := $(BUILD)/pre_top_eco/10_count
HANDOFF_RUN_qr_tile := qr_tile
HANDOFF_RUN_pre_top := pre_top_eco
handoff_views = $(dir $(HANDOFF_STAGE_$(1)))views

handoff-%: $$(HANDOFF_STAGE_$$*).gds $$(HANDOFF_STAGE_$$*).def $$(call handoff_views,$$*)/$$*_SS.lib scripts/handoff_lef.py scripts/handoff_sdc.py \
  $$(foreach mode,$$(VIEW_MODES),constraints/$$*_$$(mode).sdc) $$(HANDOFF_BUMPS_$$*)
	rm -rf $(HANDOFF)/$* && mkdir -p $(HANDOFF)/$*
	cp $(HANDOFF_STAGE_$*).gds $(HANDOFF)/$*/$*.gds
	python3 scripts/handoff_lef.py $(call handoff_views,$*)/$*.lef $(HANDOFF_STAGE_$*).def $(HANDOFF)/$*/$*.lef \
	  $(if $(HANDOFF_BUMPS_$*),--bumps $(HANDOFF_BUMPS_$*))
	if grep -q "LAYER OVERLAP" $(HANDOFF)/$*/$*.lef; then \
	  sed '/^#LAYER OVERLAP/,/^#END OVERLAP/s/^#//' $(KIT_TECH_LEF) > $(HANDOFF)/$*/$(basename $(notdir $(KIT_TECH_LEF)))_overlap.lef; \
	  grep -q "^  TYPE OVERLAP ;" $(HANDOFF)/$*/$(basename $(notdir $(KIT_TECH_LEF)))_overlap.lef; fi
	cp $(foreach corner,$(VIEW_CORNERS),$(call handoff_views,$*)/$*_$(corner).lib $(call handoff_views,$*)/$*_shift_$(corner).lib) $(HANDOFF)/$*/
	cp $(HANDOFF_STAGE_$*).v $(HANDOFF)/$*/$*.v
	$(call handoff_spef,$*)
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),python3 scripts/handoff_sdc.py constraints/$*_$(mode).sdc \
	  $(call handoff_views,$*)/$*_$(mode)_$(corner).arrival $(corner) $(HANDOFF)/$*/$*_$(mode)_$(corner).sdc && )) true
	ls $(HANDOFF)/$*

handoff: handoff-qr_tile handoff-pre_top

# parasitics: per corner where the sign-off extracted the routed level per corner after its ECO stage,
# else the one extraction behind the views, with the kit's only RC model
SIGNOFF_SPEF = $(foreach corner,SS TT FF,$(BUILD)/signoff/$(HANDOFF_RUN_$(1))/parasitics/$(corner).spef)
define handoff_spef
	if ls $(call SIGNOFF_SPEF,$(1)) > /dev/null 2>&1 \
	  && [ -z "$$(find $(call SIGNOFF_SPEF,$(1)) ! -newer $(HANDOFF_STAGE_$(1)).odb)" ] \
	  && ! { cmp -s $(word 1,$(call SIGNOFF_SPEF,$(1))) $(word 2,$(call SIGNOFF_SPEF,$(1))) \
	         && cmp -s $(word 1,$(call SIGNOFF_SPEF,$(1))) $(word 3,$(call SIGNOFF_SPEF,$(1))); }; then \
	  for corner in SS TT FF; do cp $(BUILD)/signoff/$(HANDOFF_RUN_$(1))/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef; done; \
	else \
	  cp $(HANDOFF_STAGE_$(1)).spef $(HANDOFF)/$(1)/$(1)_nominal.spef; fi
endef

# load check of build/handoff as it stands: LEF, links, the models against the netlists, GDS against LEF
HANDOFF_CHECK := $(BUILD)/handoff_check
# the model may read at most 5 ps better than the netlist timed with its parasitics, and at most 25 ps
# worse (the hold arcs at the AHB-Lite ports read 17.5 ps worse on the signed-off views)
HANDOFF_TOLERANCE := 5
HANDOFF_PESSIMISM := 25
# the timer is named with the tools
handoff_check = HANDOFF_DIR=$(1) PLATFORM_DIR=$(PLATFORM_DIR) CHECK_WORK=$(2)/work CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) CHECK_PESSIMISM=$(HANDOFF_PESSIMISM) \
  CHECK_TIMER="$(HANDOFF_TIMER)" $(HANDOFF_TIMER) scripts/check_handoff.tcl > $(2)/check.log 2>&1

check-handoff:
	rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	$(call handoff_check,$(HANDOFF),$(HANDOFF_CHECK)) || { grep -E "^(PASS|FAIL)  |^HANDOFF CHECK|rror" $(HANDOFF_CHECK)/check.log; exit 1; }
	grep -E "^(PASS|FAIL)  |^HANDOFF CHECK" $(HANDOFF_CHECK)/check.log

# the check must fail on a LEF without one of its pins, on a slow view that holds the fast corner, on
# shift constraints whose budgets hold no clock arrival, and on a fast model whose clock-to-output arcs
# carry the early derate themselves, which the constraints then count a second time
HANDOFF_FAULT := $(BUILD)/handoff_fault
check-handoff-fault:
	rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/views $(HANDOFF_FAULT)/run
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF_FAULT)/views/
	rm $(HANDOFF_FAULT)/views/pre_top/pre_top.lef $(HANDOFF_FAULT)/views/pre_top/pre_top_SS.lib
	sed '/^  PIN wo_valid$$/,/^  END wo_valid$$/d' $(HANDOFF)/pre_top/pre_top.lef > $(HANDOFF_FAULT)/views/pre_top/pre_top.lef
	! grep -q "PIN wo_valid" $(HANDOFF_FAULT)/views/pre_top/pre_top.lef
	cp $(HANDOFF)/pre_top/pre_top_FF.lib $(HANDOFF_FAULT)/views/pre_top/pre_top_SS.lib
	rm $(HANDOFF_FAULT)/views/pre_top/pre_top_shift_FF.sdc
	sed 's/-clock \(h*clk\) -\(max\|min\) [0-9.-]*/-clock \1 -\2 0/' $(HANDOFF)/pre_top/pre_top_shift_FF.sdc \
	  > $(HANDOFF_FAULT)/views/pre_top/pre_top_shift_FF.sdc
	! cmp -s $(HANDOFF)/pre_top/pre_top_shift_FF.sdc $(HANDOFF_FAULT)/views/pre_top/pre_top_shift_FF.sdc
	rm $(HANDOFF_FAULT)/views/pre_top/pre_top_FF.lib
	perl -pe 'if (/timing_type : (\w+)/) { $$arc = $$1 eq "rising_edge" } if (/^\s*cell_(rise|fall)\(/) { $$table = 1 } elsif (/^\s*\w+_transition\(/) { $$table = 0 } \
	  s/(\d+\.?\d*)/sprintf("%.2f", $$1 * 0.95)/ge if $$arc && $$table && /^\s*(values\()?"/' \
	  $(HANDOFF)/pre_top/pre_top_FF.lib > $(HANDOFF_FAULT)/views/pre_top/pre_top_FF.lib
	! cmp -s $(HANDOFF)/pre_top/pre_top_FF.lib $(HANDOFF_FAULT)/views/pre_top/pre_top_FF.lib
	! $(call handoff_check,$(HANDOFF_FAULT)/views,$(HANDOFF_FAULT)/run)
	grep -E "^(PASS|FAIL)  |^HANDOFF CHECK" $(HANDOFF_FAULT)/run/check.log
	grep -q "^FAIL  gds_pre_top_pins: .* 1 labels without a LEF pin \['wo_valid'\]" $(HANDOFF_FAULT)/run/check.log
	grep -q "^FAIL  liberty_pre_top_SS: library pre_top_FF" $(HANDOFF_FAULT)/run/check.log
	grep -qE "^FAIL  (model_func_output_setup_SS|session_model_func_SS)" $(HANDOFF_FAULT)/run/check.log
	grep -qE "^FAIL  netlist_budgets_shift_FF" $(HANDOFF_FAULT)/run/check.log
	grep -q "^FAIL  model_func_output_derate_FF" $(HANDOFF_FAULT)/run/check.log
	grep -q "^HANDOFF CHECK FAIL" $(HANDOFF_FAULT)/run/check.log
	@echo "hand-off load check fails on a missing LEF pin, a view of the wrong corner, shift budgets without the clock's arrival and a derate counted twice, as it must"
