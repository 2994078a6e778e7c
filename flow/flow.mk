FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS = 12

export FLOW_DIR
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export VT_LIST = RVT LVT
export MAX_ROUTING_LAYER = M7
export FLOW_THREADS

RTL_FILES = $(sort $(wildcard rtl/*.v))
FLOW_SCRIPTS = flow/setup.tcl
OPENROAD = openroad -no_init -exit -threads $(FLOW_THREADS)
TIMED = /usr/bin/time -f '%C: %e s, %M kB'

# The platform overwrites DONT_USE_CELLS from the design's settings, so the list goes on the command
# line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_WORK = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/cotillion_mc/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/cotillion_mc/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)'

# A stage's inputs are recorded by content, and the record is rewritten only when that changes, so a
# stage reruns after a real edit and not after a touch.
define record_inputs
	@mkdir -p $(@D)
	@{ sha1sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "openroad $(1) -> $(FLOW_DIR)/logs/$(2).log"
	@$(TIMED) $(OPENROAD) $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	@tail -1 $(FLOW_DIR)/logs/$(2).log
endef

.PHONY: synth floorplan place timing ci-flow check-floorplan FORCE

# synthesis
$(FLOW_DIR)/synth.inputs: FORCE
	$(call record_inputs,$(RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc,$(SYNTH_DONT_USE))

$(FLOW_DIR)/1_synth.odb: $(FLOW_DIR)/synth.inputs
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(ORFS) clean_synth > /dev/null
	$(TIMED) $(ORFS) synth > $(FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_DIR)/1_synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_DIR)/1_synth.odb

# OpenROAD stages
# Each stage restarts from the database of the one before it.
define stage
$(FLOW_DIR)/$(1).inputs: $(FLOW_DIR)/$(2).odb FORCE
	$$(call record_inputs,$(FLOW_DIR)/$(2).odb flow/$(3).tcl $(FLOW_SCRIPTS) constraints/func.sdc $(4),$(VT_LIST) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call run_stage,flow/$(3).tcl,$(1))
endef

$(eval $(call stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call stage,2_2_macro_place,2_1_floorplan,macro_place))
$(eval $(call stage,2_3_pin_place,2_2_macro_place,pin_place))
$(eval $(call stage,2_4_pdn,2_3_pin_place,pdn))
$(eval $(call stage,2_5_scan_replace,2_4_pdn,scan_replace))
$(eval $(call stage,3_1_global_place,2_5_scan_replace,global_place,flow/spare_cells.tcl))
$(eval $(call stage,3_2_scan_stitch,3_1_global_place,scan_stitch))
$(eval $(call stage,3_3_repair,3_2_scan_stitch,repair))
$(eval $(call stage,3_place,3_3_repair,detail_place))

floorplan: $(FLOW_DIR)/2_5_scan_replace.odb

place: $(FLOW_DIR)/3_place.odb

# reports
$(FLOW_DIR)/reports/cells_%.txt: $(FLOW_DIR)/%.odb flow/cell_report.tcl
	@mkdir -p $(@D)
	STAGE=$* $(OPENROAD) flow/cell_report.tcl > $(FLOW_DIR)/logs/$*_cells.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$*_cells.log; exit 1; }

TIMING_VIEWS = func_SS func_FF shift_SS shift_FF
TIMING_REPORTS = $(foreach view,$(TIMING_VIEWS),$(FLOW_DIR)/reports/3_place_$(view).txt)

$(FLOW_DIR)/reports/3_place_%.txt: $(FLOW_DIR)/3_place.odb flow/timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	STAGE=3_place MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(TIMED) $(OPENROAD) flow/timing.tcl > $(FLOW_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/timing_$*.log; exit 1; }
	@grep -E "^(wns|tns|worst slack)" $@

timing: $(TIMING_REPORTS) $(FLOW_DIR)/reports/cells_1_synth.txt $(FLOW_DIR)/reports/cells_3_place.txt

# continuous integration: through global placement and the scan chains
ci-flow: $(FLOW_DIR)/3_2_scan_stitch.odb
	@for mode in func shift; do \
		STAGE=3_2_scan_stitch MODE=$$mode $(OPENROAD) flow/ci_checks.tcl > $(FLOW_DIR)/logs/ci_checks_$$mode.log 2>&1; \
		status=$$?; grep FLW $(FLOW_DIR)/logs/ci_checks_$$mode.log; \
		[ $$status -eq 0 ] || { tail -5 $(FLOW_DIR)/logs/ci_checks_$$mode.log; exit 1; }; \
	done
	$(call check_floorplan,3_2_scan_stitch)

define check_floorplan
	@STAGE=$(1) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/check_floorplan_$(1).log 2>&1; \
	status=$$?; grep -E "^(pass|FAIL|info)|ERROR" $(FLOW_DIR)/logs/check_floorplan_$(1).log; exit $$status
endef

check-floorplan: $(FLOW_DIR)/3_place.odb
	$(call check_floorplan,3_place)

# clock tree and global route
# Both read the slow and fast corners, so that hold is repaired at FF.
POST_PLACE_SCRIPTS = flow/setup.tcl flow/corners.tcl flow/clock_report.tcl

define post_place_stage
$(FLOW_DIR)/$(1).inputs: $(FLOW_DIR)/$(2).odb FORCE
	$$(call record_inputs,$(FLOW_DIR)/$(2).odb flow/$(3).tcl $(POST_PLACE_SCRIPTS) constraints/func.sdc $(4),$(VT_LIST) $(MAX_ROUTING_LAYER)$(5))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).inputs
	$$(call run_stage,flow/$(3).tcl,$(1))
endef

# Each scan chain is ordered by clock leaf after the tree (flow/scan_reorder.tcl); SCAN_REORDER=0
# keeps the stitching order, and the stage's recorded inputs name the step only when it is on
SCAN_REORDER ?= 1
export SCAN_REORDER
CTS_EXTRA = $(if $(filter 1,$(SCAN_REORDER)),flow/scan_reorder.tcl)
CTS_VARS = $(if $(filter 1,$(SCAN_REORDER)), SCAN_REORDER=1)

$(eval $(call post_place_stage,4_cts,3_place,cts,$(CTS_EXTRA),$(CTS_VARS)))
$(eval $(call post_place_stage,5_1_global_route,4_cts,global_route))

.PHONY: cts global-route cts-timing global-route-timing

cts: $(FLOW_DIR)/4_cts.odb

global-route: $(FLOW_DIR)/5_1_global_route.odb

CTS_TIMING_REPORTS = $(foreach view,$(TIMING_VIEWS),$(FLOW_DIR)/reports/4_cts_$(view).txt)

# The timing script is the placement one, run with the tree's own latencies.
$(FLOW_DIR)/reports/4_cts_%.txt: $(FLOW_DIR)/4_cts.odb flow/timing.tcl flow/propagated_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	STAGE=4_cts MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(TIMED) $(OPENROAD) flow/propagated_timing.tcl > $(FLOW_DIR)/logs/timing_4_cts_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/timing_4_cts_$*.log; exit 1; }
	@grep -E "^(wns|tns|worst slack)" $@

cts-timing: $(CTS_TIMING_REPORTS) $(FLOW_DIR)/reports/cells_4_cts.txt

GLOBAL_ROUTE_TIMING_REPORTS = $(foreach view,$(TIMING_VIEWS),$(FLOW_DIR)/reports/5_1_global_route_$(view).txt)

$(FLOW_DIR)/reports/5_1_global_route_%.txt: $(FLOW_DIR)/5_1_global_route.odb flow/global_route_timing.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(TIMED) $(OPENROAD) flow/global_route_timing.tcl > $(FLOW_DIR)/logs/timing_5_1_$*.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/timing_5_1_$*.log; exit 1; }
	@grep -E "^(wns|tns|worst slack)" $@

global-route-timing: $(GLOBAL_ROUTE_TIMING_REPORTS) $(FLOW_DIR)/reports/cells_5_1_global_route.txt

# detailed route, fill and GDS
$(eval $(call post_place_stage,5_2_route,5_1_global_route,detail_route))

# timing ECO
# Each round repairs on the sign-off command's own extraction of the database before it, so that it
# sees the slack that sign-off will see. The second round repairs what the first one's new wires
# and cells left, and its result must meet timing on its own extraction.
SIGNOFF ?= signoff

define extraction
$(FLOW_DIR)/extraction_$(1)/parasitics/SS.spef: $(FLOW_DIR)/$(1).odb
	@mkdir -p $(FLOW_DIR)/logs
	-$(TIMED) $(SIGNOFF) run signoff/cotillion_mc.toml --only parasitics -D design_file=design.json -D flow=$(FLOW_DIR) -D layout=$(1) \
		--out $(FLOW_DIR)/extraction_$(1) -j $(FLOW_THREADS) > $(FLOW_DIR)/logs/extraction_$(1).log 2>&1
	@tail -3 $(FLOW_DIR)/logs/extraction_$(1).log
	test -s $(FLOW_DIR)/extraction_$(1)/parasitics/SS.spef && test -s $(FLOW_DIR)/extraction_$(1)/parasitics/FF.spef
endef

# one ECO round: from the database $(2) to $(1)
eco_round = echo "openroad flow/eco.tcl -> $(FLOW_DIR)/logs/$(1).log"; \
	ECO_FROM=$(2) ECO_TO=$(1) ECO_EXTRACTION=$(FLOW_DIR)/extraction_$(2)/parasitics $(TIMED) $(OPENROAD) flow/eco.tcl \
		> $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(1).log; exit 1; }; \
	tail -1 $(FLOW_DIR)/logs/$(1).log

$(eval $(call extraction,5_2_route))

$(FLOW_DIR)/5_3_eco.inputs: $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/extraction_5_2_route/parasitics/SS.spef FORCE
	$(call record_inputs,$(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/extraction_5_2_route/parasitics/SS.spef flow/eco.tcl $(POST_PLACE_SCRIPTS) constraints/func.sdc constraints/shift.sdc,$(VT_LIST) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.inputs
	@mkdir -p $(FLOW_DIR)/logs
	@$(call eco_round,5_3_eco,5_2_route)

$(eval $(call extraction,5_3_eco))

# The second round runs only where the first one's result misses on its own extraction. Otherwise
# it is a copy of the first, and so is that extraction.
$(FLOW_DIR)/5_4_eco.inputs: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/extraction_5_3_eco/parasitics/SS.spef FORCE
	$(call record_inputs,$(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/extraction_5_3_eco/parasitics/SS.spef flow/eco.tcl flow/eco_check.tcl $(POST_PLACE_SCRIPTS) constraints/func.sdc constraints/shift.sdc,$(VT_LIST) $(MAX_ROUTING_LAYER))

$(FLOW_DIR)/5_4_eco.odb: $(FLOW_DIR)/5_4_eco.inputs
	@mkdir -p $(FLOW_DIR)/logs
	@if STAGE=5_3_eco EXTRACTION=$(FLOW_DIR)/extraction_5_3_eco/parasitics $(OPENROAD) flow/eco_check.tcl \
			> $(FLOW_DIR)/logs/5_3_eco_check.log 2>&1; then \
		tail -1 $(FLOW_DIR)/logs/5_3_eco_check.log; \
		echo "5_4_eco is 5_3_eco, which needs no second round"; \
		cp $(FLOW_DIR)/5_3_eco.odb $@; \
		rm -rf $(FLOW_DIR)/extraction_5_4_eco; \
		cp -r $(FLOW_DIR)/extraction_5_3_eco $(FLOW_DIR)/extraction_5_4_eco; \
	else \
		tail -1 $(FLOW_DIR)/logs/5_3_eco_check.log; \
		$(call eco_round,5_4_eco,5_3_eco); \
	fi

$(eval $(call extraction,5_4_eco))

$(FLOW_DIR)/reports/5_4_eco_check.txt: $(FLOW_DIR)/extraction_5_4_eco/parasitics/SS.spef flow/eco_check.tcl
	@mkdir -p $(@D)
	STAGE=5_4_eco EXTRACTION=$(FLOW_DIR)/extraction_5_4_eco/parasitics $(TIMED) $(OPENROAD) flow/eco_check.tcl \
		> $(FLOW_DIR)/logs/5_4_eco_check.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_4_eco_check.log; exit 1; }
	cp $(FLOW_DIR)/logs/5_4_eco_check.log $@
	@tail -1 $@

.PHONY: eco
eco: $(FLOW_DIR)/reports/5_4_eco_check.txt

$(FLOW_DIR)/6_final.inputs: $(FLOW_DIR)/reports/5_4_eco_check.txt
$(eval $(call post_place_stage,6_final,5_4_eco,final))

KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KLAYOUT_GDS = $(foreach vt,R L,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The technology file names its LEFs relative to the DEF's real folder, else the GDS loses its vias.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(FLOW_DIR)) \
		--map-files $(wildcard $(PLATFORM_DIR)/*map)

# The SRAMs are the platform's abstracts and have no layout, so their cells stay empty.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=cotillion_mc \
		-rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/6_gds.log; exit 1; }

.PHONY: route eco final gds
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# RC correlation
# The flow's placement and global-route estimates on a routed database, against the sign-off SPEF.
DATABASE ?= $(FLOW_DIR)/5_2_route.odb
SPEF_SS ?= $(ECO_EXTRACTION)/parasitics/SS.spef
SPEF_FF ?= $(dir $(SPEF_SS))FF.spef
RC_OUT ?= $(FLOW_DIR)/rc_correlation
RC_SOURCES = spef placement global_route

$(RC_OUT)/%_slacks.txt: $(DATABASE) flow/rc_correlation.tcl $(POST_PLACE_SCRIPTS) constraints/func.sdc FORCE
	@mkdir -p $(RC_OUT)
	DATABASE=$(DATABASE) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) OUT=$(RC_OUT) PARASITICS=$* \
		$(TIMED) $(OPENROAD) flow/rc_correlation.tcl > $(RC_OUT)/$*.log 2>&1 || { tail -20 $(RC_OUT)/$*.log; exit 1; }

.PHONY: rc-correlation
rc-correlation: $(foreach source,$(RC_SOURCES),$(RC_OUT)/$(source)_slacks.txt)
	python3 flow/rc_correlation.py --dir $(RC_OUT) --spef $(SPEF_SS) --layer-rc $(RC_OUT)/spef_layer_rc.txt \
		--set-rc $(PLATFORM_DIR)/setRC.tcl | tee $(RC_OUT)/comparison.txt; exit $${PIPESTATUS[0]}
