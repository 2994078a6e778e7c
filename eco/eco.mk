# revision 2 of the register map, made in metal on release 1.2's layout
# The patches apply to copies under build/eco, and the ECO's flow variant lives in build/eco/flow,
# beside release 1.2's flow folder, whose final database it starts from.
ECO_DIR = build/eco
ECO_FLOW_DIR = $(ECO_DIR)/flow
ECO_CONFIG = signoff/cotillion_mc_eco.toml
ECO_PATCHES = eco/rtl.patch eco/tb.patch
BENCH_FILES = $(sort $(wildcard tb/*.v))

.PHONY: eco-sources eco-bench eco-ci-bench eco-synth eco-layout eco-gds eco-signoff eco-project-checks eco-views

$(ECO_DIR)/design.json: design.json eco/design.py $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES)
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	cp $(BENCH_FILES) $(ECO_DIR)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_DIR) < $$patch || exit 1; done
	$(PYTHON) eco/design.py design.json $(ECO_DIR) $@

eco-sources: $(ECO_DIR)/design.json

eco-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench

eco-ci-bench: $(ECO_DIR)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants

# synthesis of the patched RTL, which the equivalence check compares the patched layout with
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES))

$(ECO_FLOW_DIR)/synth.inputs: $(ECO_DIR)/design.json FORCE
	$(call record_inputs,$(ECO_RTL_FILES) flow/config.mk flow/synth.tcl constraints/func.sdc,$(SYNTH_DONT_USE))

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(ECO_FLOW_DIR)/orfs FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES='$(abspath $(ECO_RTL_FILES))'

$(ECO_FLOW_DIR)/1_synth.v: $(ECO_FLOW_DIR)/synth.inputs
	@mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_ORFS) clean_synth > /dev/null
	$(TIMED) $(ECO_ORFS) synth > $(ECO_FLOW_DIR)/logs/1_synth.log 2>&1 || { tail -40 $(ECO_FLOW_DIR)/logs/1_synth.log; exit 1; }
	cp $(ECO_FLOW_DIR)/orfs/results/asap7/cotillion_mc/base/1_2_yosys.v $@
	cp $(ECO_FLOW_DIR)/orfs/results/asap7/cotillion_mc/base/1_synth.odb $(ECO_FLOW_DIR)/1_synth.odb

eco-synth: $(ECO_FLOW_DIR)/1_synth.v

# the change in metal on release 1.2's final database
ECO_BASE = $(FLOW_DIR)/6_final.odb
ECO_SCRIPTS = flow/eco_metal.tcl flow/setup.tcl constraints/func.sdc

define eco_stage
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "openroad $(1) -> $(ECO_FLOW_DIR)/logs/$(2).log"
	@FLOW_DIR=$(ECO_FLOW_DIR) $(3) $(TIMED) $(OPENROAD) $(1) > $(ECO_FLOW_DIR)/logs/$(2).log 2>&1 \
		|| { tail -40 $(ECO_FLOW_DIR)/logs/$(2).log; exit 1; }
	@tail -1 $(ECO_FLOW_DIR)/logs/$(2).log
endef

# A routing stage that exits with status 3 has named a net to route again in OUT.reroute, and starts
# again from its input, up to five times; each attempt keeps its log.
define eco_route_stage
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@rm -f $(ECO_FLOW_DIR)/$(2).reroute
	@for attempt in 1 2 3 4 5; do \
		echo "openroad $(1) -> $(ECO_FLOW_DIR)/logs/$(2)_$$attempt.log"; \
		FLOW_DIR=$(ECO_FLOW_DIR) OUT=$(2) $(3) $(TIMED) $(OPENROAD) $(1) > $(ECO_FLOW_DIR)/logs/$(2)_$$attempt.log 2>&1; \
		status=$$?; \
		cp $(ECO_FLOW_DIR)/logs/$(2)_$$attempt.log $(ECO_FLOW_DIR)/logs/$(2).log; \
		if [ $$status -eq 0 ]; then tail -1 $(ECO_FLOW_DIR)/logs/$(2).log; exit 0; fi; \
		if [ $$status -ne 3 ]; then tail -40 $(ECO_FLOW_DIR)/logs/$(2).log; exit 1; fi; \
		tail -2 $(ECO_FLOW_DIR)/logs/$(2).log | head -1; \
	done; \
	echo "$(2): five attempts stopped on pins without access"; exit 1
endef

define eco_extraction
$(ECO_FLOW_DIR)/extraction_$(1)/parasitics/SS.spef: $(ECO_FLOW_DIR)/$(1).odb
	@mkdir -p $(ECO_FLOW_DIR)/logs
	-$(TIMED) $(SIGNOFF) run $(CONFIG) --only parasitics -D flow=$(ECO_FLOW_DIR) -D layout=$(1) \
		--out $(ECO_FLOW_DIR)/extraction_$(1) -j $(FLOW_THREADS) > $(ECO_FLOW_DIR)/logs/extraction_$(1).log 2>&1
	@tail -3 $(ECO_FLOW_DIR)/logs/extraction_$(1).log
	test -s $(ECO_FLOW_DIR)/extraction_$(1)/parasitics/SS.spef && test -s $(ECO_FLOW_DIR)/extraction_$(1)/parasitics/FF.spef
endef

$(ECO_FLOW_DIR)/6_1_revision.inputs: $(ECO_BASE) FORCE
	$(call record_inputs,$(ECO_BASE) flow/eco_revision.tcl $(ECO_SCRIPTS),$(VT_LIST) $(MAX_ROUTING_LAYER))

$(ECO_FLOW_DIR)/6_1_revision.odb: $(ECO_FLOW_DIR)/6_1_revision.inputs
	$(call eco_route_stage,flow/eco_revision.tcl,6_1_revision,BASE_DB=$(ECO_BASE))

$(eval $(call eco_extraction,6_1_revision))

# Hold misses that the new wiring makes are mended with spare buffers; where there are none, the
# round is a copy of the change, and so is its extraction.
$(ECO_FLOW_DIR)/6_2_hold.inputs: $(ECO_FLOW_DIR)/6_1_revision.odb $(ECO_FLOW_DIR)/extraction_6_1_revision/parasitics/SS.spef FORCE
	$(call record_inputs,$(ECO_FLOW_DIR)/6_1_revision.odb $(ECO_FLOW_DIR)/extraction_6_1_revision/parasitics/SS.spef \
		flow/eco_hold.tcl flow/eco_check.tcl flow/corners.tcl $(ECO_SCRIPTS) constraints/shift.sdc,$(VT_LIST) $(MAX_ROUTING_LAYER))

$(ECO_FLOW_DIR)/6_2_hold.odb: $(ECO_FLOW_DIR)/6_2_hold.inputs
	@if FLOW_DIR=$(ECO_FLOW_DIR) STAGE=6_1_revision EXTRACTION=$(ECO_FLOW_DIR)/extraction_6_1_revision/parasitics \
			$(OPENROAD) flow/eco_check.tcl > $(ECO_FLOW_DIR)/logs/6_1_revision_check.log 2>&1; then \
		tail -1 $(ECO_FLOW_DIR)/logs/6_1_revision_check.log; \
		echo "6_2_hold is 6_1_revision, which needs no mending"; \
		cp $(ECO_FLOW_DIR)/6_1_revision.odb $@; \
		rm -rf $(ECO_FLOW_DIR)/extraction_6_2_hold; \
		cp -r $(ECO_FLOW_DIR)/extraction_6_1_revision $(ECO_FLOW_DIR)/extraction_6_2_hold; \
	else \
		tail -1 $(ECO_FLOW_DIR)/logs/6_1_revision_check.log; \
		$(MAKE) --no-print-directory eco-hold-round || exit 1; \
	fi

# the hold round, which the rule above runs only where the change misses hold on its own extraction
.PHONY: eco-hold-round
eco-hold-round:
	$(call eco_route_stage,flow/eco_hold.tcl,6_2_hold,FROM=6_1_revision EXTRACTION=$(ECO_FLOW_DIR)/extraction_6_1_revision/parasitics)

$(eval $(call eco_extraction,6_2_hold))

$(ECO_FLOW_DIR)/reports/6_2_hold_check.txt: $(ECO_FLOW_DIR)/extraction_6_2_hold/parasitics/SS.spef flow/eco_check.tcl
	@mkdir -p $(@D)
	FLOW_DIR=$(ECO_FLOW_DIR) STAGE=6_2_hold EXTRACTION=$(ECO_FLOW_DIR)/extraction_6_2_hold/parasitics $(TIMED) \
		$(OPENROAD) flow/eco_check.tcl > $(ECO_FLOW_DIR)/logs/6_2_hold_check.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/logs/6_2_hold_check.log; exit 1; }
	cp $(ECO_FLOW_DIR)/logs/6_2_hold_check.log $@
	@tail -1 $@

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_FLOW_DIR)/reports/6_2_hold_check.txt flow/eco_final.tcl
	$(call eco_stage,flow/eco_final.tcl,6_final,FROM=6_2_hold)

$(ECO_FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(realpath $(ECO_FLOW_DIR)) \
		--map-files $(wildcard $(PLATFORM_DIR)/*map)

$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=cotillion_mc \
		-rd in_def=$(ECO_FLOW_DIR)/6_final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(ECO_FLOW_DIR)/klayout.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_FLOW_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/logs/6_gds.log; exit 1; }

eco-layout: $(ECO_FLOW_DIR)/6_final.odb

eco-gds: $(ECO_FLOW_DIR)/6_final.gds

# the sign-off command on the patched RTL, bench and layout, then the project's checks of the layout
eco-signoff: $(ECO_FLOW_DIR)/6_final.gds $(ECO_FLOW_DIR)/1_synth.v $(ECO_DIR)/design.json
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k eco-project-checks || status=1; \
	exit $$status

eco-project-checks:
	$(MAKE) -k layout-checks CHECK_DB=$(ECO_FLOW_DIR)/6_final.odb SIGNOFF_SPEF=build/signoff/cotillion_mc-eco/parasitics \
		START_DB=$(FLOW_DIR)/2_1_floorplan.odb

# hand-off views of the patched block
eco-views: $(ECO_FLOW_DIR)/6_final.gds
	$(MAKE) check-views VIEWS_FLOW=$(ECO_FLOW_DIR) VIEWS=$(ECO_DIR)/views
