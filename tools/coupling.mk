# timing with coupling: each level alone and the flat top, setup at SS and hold at FF, one analysis a session

COUPLING := $(BUILD)/coupling
COUPLING_THREADS := 4
COUPLING_ANALYSES := func-SS func-FF shift-FF
COUPLING_PATHS ?= 10
COUPLING_UNANNOTATED_LIMIT ?= 0

# inputs come from the sign-off runs of both levels and the tile's views
COUPLING_SIGNOFF ?= $(BUILD)/signoff
COUPLING_TOP_RUN ?= pre_top
COUPLING_VIEWS ?= $(TILE)/views
COUPLING_TILE_NETLIST ?= $(COUPLING_SIGNOFF)/qr_tile/layout/final.v
COUPLING_TOP_NETLIST ?= $(COUPLING_SIGNOFF)/$(COUPLING_TOP_RUN)/layout/final.v
COUPLING_TILE_SPEF_SS ?= $(COUPLING_SIGNOFF)/qr_tile/parasitics/SS.spef
COUPLING_TILE_SPEF_FF ?= $(COUPLING_SIGNOFF)/qr_tile/parasitics/FF.spef
COUPLING_TOP_SPEF_SS ?= $(COUPLING_SIGNOFF)/$(COUPLING_TOP_RUN)/parasitics/SS.spef
COUPLING_TOP_SPEF_FF ?= $(COUPLING_SIGNOFF)/$(COUPLING_TOP_RUN)/parasitics/FF.spef

coupling_sdc = constraints/$(if $(filter qr_tile,$(1)),qr_tile,pre_top)_$(2).sdc
coupling_view = $(COUPLING_VIEWS)/qr_tile_$(if $(filter shift,$(1)),shift_)$(2).lib

# $(call coupling_timing,LEVEL,MODE,CORNER,FOLDER[,TILE SPEF,TILE NETLIST]) runs one session, whose exit status is the verdict
coupling_timing = COUPLING_LEVEL=$(1) COUPLING_MODE=$(2) COUPLING_CORNER=$(3) COUPLING_OUT=$(4) \
  COUPLING_SDC=$(call coupling_sdc,$(1),$(2)) COUPLING_TILE_VIEW=$(call coupling_view,$(2),$(3)) \
  COUPLING_TILE_NETLIST=$(or $(6),$(COUPLING_TILE_NETLIST)) COUPLING_TOP_NETLIST=$(COUPLING_TOP_NETLIST) \
  COUPLING_TILE_SPEF=$(or $(5),$(COUPLING_TILE_SPEF_$(3))) COUPLING_TOP_SPEF=$(COUPLING_TOP_SPEF_$(3)) \
  COUPLING_PATHS=$(COUPLING_PATHS) COUPLING_UNANNOTATED_LIMIT=$(COUPLING_UNANNOTATED_LIMIT) \
  $(LAYOUT_TOOL) -threads $(COUPLING_THREADS) -no_splash -exit -log $(4)/coupling.log scripts/coupling_timing.tcl > /dev/null

COUPLING_RUNS := $(foreach level,qr_tile pre_top flat,$(addprefix coupling-$(level)-,$(COUPLING_ANALYSES)))
.PHONY: coupling-timing-qr_tile coupling-timing-pre_top coupling-timing-flat check-coupling-fault $(COUPLING_RUNS)

coupling-timing-qr_tile: $(filter coupling-qr_tile-%,$(COUPLING_RUNS))
coupling-timing-pre_top: $(filter coupling-pre_top-%,$(COUPLING_RUNS))
coupling-timing-flat: $(filter coupling-flat-%,$(COUPLING_RUNS))

# one analysis: coupling-LEVEL-MODE-CORNER; a measured miss whose key stands in signoff/pending is open
# and lets the target pass, and a pending key whose analysis passes fails it, so that its row goes
$(COUPLING_RUNS): coupling-%:
	rm -rf $(COUPLING)/$* && mkdir -p $(COUPLING)/$*
	if $(call coupling_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(word 3,$(subst -, ,$*)),$(COUPLING)/$*); then \
	  grep -q "^COUPLING TIMING PASS" $(COUPLING)/$*/coupling.rpt || exit 1; \
	  tail -1 $(COUPLING)/$*/coupling.rpt; \
	  ! grep -q "^coupling-$*[[:space:]]" signoff/pending || { echo "coupling-$* passes: remove its row from signoff/pending"; exit 1; }; \
	else \
	  grep -E "^(FAIL|COUPLING TIMING)" $(COUPLING)/$*/coupling.log || tail -20 $(COUPLING)/$*/coupling.log; \
	  grep -q "^COUPLING TIMING FAIL" $(COUPLING)/$*/coupling.rpt || exit 1; \
	  ! grep "^FAIL" $(COUPLING)/$*/coupling.rpt | grep -v -q "^FAIL [a-z ]*: slack -" || exit 1; \
	  grep -q "^coupling-$*[[:space:]]" signoff/pending || exit 1; \
	  echo "OPEN coupling-$*: measured and on the pending list"; \
	fi

# the check must fail on a tile whose coupling capacitances are doubled, as if every neighbour were
# at half its spacing, and for its slack; counted once, as at sign-off, the same tile still meets setup
COUPLING_FAULT_NETLIST ?= $(COUPLING_TILE_NETLIST)
COUPLING_FAULT_SPEF ?= $(COUPLING_TILE_SPEF_SS)
check-coupling-fault:
	rm -rf $(COUPLING)/fault && mkdir -p $(COUPLING)/fault
	awk '/^\*CAP/ { section = 1; print; next } /^\*(RES|END)/ { section = 0 } \
	  section && NF == 4 { $$4 = 2 * $$4; doubled++ } { print } END { print doubled > "/dev/stderr" }' \
	  $(COUPLING_FAULT_SPEF) > $(COUPLING)/fault/qr_tile.spef 2> $(COUPLING)/fault/doubled.txt
	test $$(cat $(COUPLING)/fault/doubled.txt) -gt 1000
	! $(call coupling_timing,qr_tile,func,SS,$(COUPLING)/fault,$(COUPLING)/fault/qr_tile.spef,$(COUPLING_FAULT_NETLIST))
	grep -q "^FAIL setup: slack -" $(COUPLING)/fault/coupling.rpt
	grep "^COUPLING TIMING FAIL" $(COUPLING)/fault/coupling.rpt
	@echo "timing with coupling fails on a tile with doubled coupling, as it must"
