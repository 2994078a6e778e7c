SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cotillion_mc.toml

.PHONY: layout-checks project-checks check-clock check-keepout check-x-netlist
.PHONY: all cases check-cases test-model model bench bench-sources bench-locked mutants mutant-proofs early signoff check ci-bench ci-early check-x check-scan check-targets check-spares picture gate-duty hold-buffers

all: place

include flow/flow.mk

# the bench as run: the locked testbench with tests/tb.patch applied, in build/bench
BENCH_DIR = build/bench
BENCH_FILES = $(sort $(wildcard tb/*.v))

$(BENCH_DIR)/design.json: design.json tests/bench_design.py tests/tb.patch $(BENCH_FILES)
	rm -rf $(BENCH_DIR)/tb
	mkdir -p $(BENCH_DIR)/tb
	cp $(BENCH_FILES) $(BENCH_DIR)/tb/
	patch -p1 -s -d $(BENCH_DIR) < tests/tb.patch
	$(PYTHON) tests/bench_design.py design.json $(BENCH_DIR) $@

bench-sources: $(BENCH_DIR)/design.json

cases:
	$(PYTHON) model/gen_cases.py

# generated vectors must equal the generator's output
check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --out build/cases-check
	diff -r build/cases-check tests/cases --exclude=README.rst

test-model:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash model/murphi/run.sh

bench: $(BENCH_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# the locked testbench as it stands, without tests/tb.patch
bench-locked:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -D design_file=design.json --out build/signoff/bench-locked

mutants: $(BENCH_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

# the two survivors of the mutants check, proved to change no port
mutant-proofs:
	checks/mutants/prove

early: build/flow/3_place.odb $(BENCH_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_place.odb

check-x:
	checks/xcheck

# project checks on the final database by default; CHECK_DB=build/flow/3_place.odb for placement
CHECK_DB ?= build/flow/6_final.odb

check-scan: $(CHECK_DB)
	checks/scan_shift $(CHECK_DB)

# START_DB names the floorplan that the utilization is measured at, by default the one beside CHECK_DB
check-targets: $(CHECK_DB)
	DATABASE=$(CHECK_DB) $(if $(START_DB),START_DATABASE=$(START_DB)) openroad -no_init -exit -threads 4 checks/targets.tcl

# the sign-off run's SPEF serves a final database when it is newer than that database
SIGNOFF_SPEF = build/signoff/cotillion_mc/parasitics

check-clock: $(CHECK_DB)
	if [ "$(notdir $(CHECK_DB))" = 6_final.odb ] && [ -s $(SIGNOFF_SPEF)/SS.spef ] && [ $(SIGNOFF_SPEF)/SS.spef -nt $(CHECK_DB) ]; then \
		export SPEF_SS=$(SIGNOFF_SPEF)/SS.spef SPEF_FF=$(SIGNOFF_SPEF)/FF.spef; fi; \
	DATABASE=$(CHECK_DB) openroad -no_init -exit -threads 4 checks/clock_tree.tcl

check-spares: $(CHECK_DB)
	openroad -python -no_init -exit checks/spares.py $(CHECK_DB)

CHECK_STAGE = $(basename $(notdir $(CHECK_DB)))
CHECK_LOGS = $(dir $(CHECK_DB))logs

check-keepout: $(CHECK_DB)
	@mkdir -p $(CHECK_LOGS)
	@STAGE=$(CHECK_STAGE) FLOW_DIR=$(patsubst %/,%,$(dir $(CHECK_DB))) $(OPENROAD) flow/check_floorplan.tcl \
		> $(CHECK_LOGS)/check_floorplan_$(CHECK_STAGE).log 2>&1; \
	status=$$?; grep -E "^(pass|FAIL|info)|ERROR" $(CHECK_LOGS)/check_floorplan_$(CHECK_STAGE).log; exit $$status

check-x-netlist: $(CHECK_DB)
	checks/xcheck --netlist $(CHECK_DB:.odb=.v)

# the checks of one layout, and those of the RTL's mutants
layout-checks: check-scan check-targets check-clock check-spares check-keepout check-x-netlist

project-checks: layout-checks mutant-proofs

picture: build/flow/6_final.odb
	openroad -python -no_init -exit flow/picture.py build/flow/6_final.odb doc/images/layout.png

ci-bench: $(BENCH_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,faults

# the early check reads the database that CI places
ci-early: build/flow/3_2_scan_stitch.odb $(BENCH_DIR)/design.json
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_2_scan_stitch.odb

# everything from the RTL to GDS, the sign-off command and the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: build/flow/6_final.gds $(BENCH_DIR)/design.json
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k project-checks || status=1; \
	exit $$status

# the test command
check:
	bash checks/ci_steps.sh

# hand-off views
# They are made from the layout that the sign-off judges, on four threads and one corner a session.
# The Liberty models are timed on the SPEF of the sign-off command's own extraction.
VIEWS = build/views
# VIEWS_FLOW names the flow folder whose final layout the views describe
VIEWS_FLOW = $(FLOW_DIR)
VIEWS_DB = $(VIEWS_FLOW)/6_final.odb
VIEWS_THREADS = 4
VIEWS_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)
EXTRACTION = $(VIEWS)/extraction

define views_session
	@mkdir -p $(VIEWS)/logs
	@echo "openroad $(1) -> $(VIEWS)/logs/$(2).log"
	@DATABASE=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) $(3) $(TIMED) $(VIEWS_OPENROAD) $(1) > $(VIEWS)/logs/$(2).log 2>&1 \
		|| { tail -20 $(VIEWS)/logs/$(2).log; exit 1; }
	@tail -1 $(VIEWS)/logs/$(2).log
endef

.PHONY: views check-views check-models check-models-perturbed check-abstract check-views-closed pin-table site-report \
	views-readback readback-sdc

# one session at a time, even under make -j
.NOTPARALLEL: views

VIEW_FILES = .gds .lef .v _func_SS.lib _func_FF.lib _shift_SS.lib _shift_FF.lib _SS.spef _FF.spef _func.sdc _shift.sdc

views: $(foreach view,$(VIEW_FILES),$(VIEWS)/cotillion_mc$(view))

$(EXTRACTION)/parasitics/SS.spef $(EXTRACTION)/parasitics/FF.spef &: $(VIEWS_DB)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D design_file=design.json -D flow=$(VIEWS_FLOW) -D layout=6_final --out $(EXTRACTION) \
		-j $(VIEWS_THREADS)

$(VIEWS)/cotillion_mc_%.spef: $(EXTRACTION)/parasitics/%.spef
	cp $< $@

$(VIEWS)/cotillion_mc.gds: $(VIEWS_FLOW)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/cotillion_mc.lef $(VIEWS)/cotillion_mc.v &: $(VIEWS_DB) flow/views_abstract.tcl
	$(call views_session,flow/views_abstract.tcl,abstract)

MODEL_INPUTS = $(VIEWS_DB) flow/views_timing.tcl flow/setup.tcl flow/handoff_constraints.tcl

$(VIEWS)/cotillion_mc_func_%.lib: $(MODEL_INPUTS) $(VIEWS)/cotillion_mc_%.spef constraints/func.sdc
	$(call views_session,flow/views_timing.tcl,timing_func_$*,MODE=func CORNER=$* SPEF=$(VIEWS)/cotillion_mc_$*.spef)

$(VIEWS)/cotillion_mc_shift_%.lib: $(MODEL_INPUTS) $(VIEWS)/cotillion_mc_%.spef constraints/shift.sdc
	$(call views_session,flow/views_timing.tcl,timing_shift_$*,MODE=shift CORNER=$* SPEF=$(VIEWS)/cotillion_mc_$*.spef)

$(VIEWS)/cotillion_mc_%.sdc: $(VIEWS_DB) $(VIEWS)/cotillion_mc_SS.spef $(VIEWS)/cotillion_mc_FF.spef flow/views_sdc.tcl \
		flow/corners.tcl flow/handoff_constraints.tcl constraints/%.sdc
	$(call views_session,flow/views_sdc.tcl,sdc_$*,MODE=$* SPEF_SS=$(VIEWS)/cotillion_mc_SS.spef \
		SPEF_FF=$(VIEWS)/cotillion_mc_FF.spef)

check-views: views views-readback check-models
	DATABASE=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) $(VIEWS_OPENROAD) checks/views.tcl

# Each timing model against flat timing of the final database in the model's mode, on its corner's
# SPEF. DERATES=1 also times the flat side with the mode's derates and prints how far that lies from
# each model. Two sessions can run side by side (make -j2). Make passes DERATES on to the sessions'
# environment, so the plain session sets it to 0.
MODEL_CHECK = $(VIEWS)/model_check
MODELS = func_SS func_FF shift_SS shift_FF
model_mode = $(word 1,$(subst _, ,$(1)))
model_corner = $(word 2,$(subst _, ,$(1)))
FLAT_INPUTS = $(VIEWS_DB) checks/timing_models.tcl flow/setup.tcl flow/handoff_constraints.tcl

$(MODEL_CHECK)/cotillion_mc_%.flat.tsv: $(VIEWS)/cotillion_mc_%.lib $(FLAT_INPUTS)
	$(call views_session,checks/timing_models.tcl,model_check_$*,MODE=$(call model_mode,$*) \
		CORNER=$(call model_corner,$*) SPEF=$(VIEWS)/cotillion_mc_$(call model_corner,$*).spef DERATES=0)

$(MODEL_CHECK)/cotillion_mc_%_derated.flat.tsv: $(VIEWS)/cotillion_mc_%.lib $(FLAT_INPUTS)
	$(call views_session,checks/timing_models.tcl,model_check_$*_derated,MODE=$(call model_mode,$*) \
		CORNER=$(call model_corner,$*) SPEF=$(VIEWS)/cotillion_mc_$(call model_corner,$*).spef DERATES=1)

check-models: $(foreach model,$(MODELS),$(MODEL_CHECK)/cotillion_mc_$(model).flat.tsv \
		$(if $(filter 1,$(DERATES)),$(MODEL_CHECK)/cotillion_mc_$(model)_derated.flat.tsv)) checks/timing_models.py
	@status=0; \
	for model in $(MODELS); do \
		$(PYTHON) checks/timing_models.py $(VIEWS)/cotillion_mc_$$model.lib \
			$(MODEL_CHECK)/cotillion_mc_$$model.flat.tsv --out $(MODEL_CHECK)/cotillion_mc_$$model.tsv \
			$(if $(filter 1,$(DERATES)),--derated $(MODEL_CHECK)/cotillion_mc_$${model}_derated.flat.tsv) \
			> $(MODEL_CHECK)/cotillion_mc_$$model.log 2>&1 || status=1; \
		grep -v ': FAIL ' $(MODEL_CHECK)/cotillion_mc_$$model.log; \
		grep ': FAIL ' $(MODEL_CHECK)/cotillion_mc_$$model.log | head -20; \
	done; \
	exit $$status

# A copy of the functional SS model with the setup of ref_rsp_valid and the clock-to-output of irq
# moved past their tolerance, beside a copy of the flat values in which the earliest arrival at
# m_pred_tvalid lies after the model's clock-to-output, must fail on those three values alone.
PERTURBED = $(MODEL_CHECK)/perturbed
PERTURB_PS = 3

check-models-perturbed: $(MODEL_CHECK)/cotillion_mc_func_SS.flat.tsv checks/perturb_model.py checks/timing_models.py
	@mkdir -p $(PERTURBED)
	@moved=$$($(PYTHON) checks/perturb_model.py $(VIEWS)/cotillion_mc_func_SS.lib $(PERTURBED)/cotillion_mc_func_SS.lib \
		--setup ref_rsp_valid --output irq --by $(PERTURB_PS) --early m_pred_tvalid \
		--flat $(MODEL_CHECK)/cotillion_mc_func_SS.flat.tsv --flat-out $(PERTURBED)/cotillion_mc_func_SS.flat.tsv) \
		|| exit 1; \
	moved=$$(sort <<< "$$moved"); \
	$(PYTHON) checks/timing_models.py $(PERTURBED)/cotillion_mc_func_SS.lib $(PERTURBED)/cotillion_mc_func_SS.flat.tsv \
		> $(PERTURBED)/check.log 2>&1; result=$$?; \
	grep -E ': FAIL |^timing_models:' $(PERTURBED)/check.log; \
	failed=$$(sed -n 's/^cotillion_mc_func_SS: FAIL \([^:]*\):.*/\1/p' $(PERTURBED)/check.log | sort); \
	if [ $$result -ne 0 ] && [ "$$failed" = "$$moved" ]; then \
		echo "check-models-perturbed: PASS, the moved values fail alone"; \
	else \
		echo "check-models-perturbed: FAIL, moved: $$(echo $$moved), failed: $${failed:-nothing}"; exit 1; \
	fi

# the abstract alone, for a layout that has no other views (VIEWS_DB=build/flow/2_4_pdn.odb)
check-abstract: $(VIEWS)/cotillion_mc.lef
	DATABASE=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) ABSTRACT_ONLY=1 $(VIEWS_OPENROAD) checks/views.tcl

# The abstract check on copies of the LEF with the site closed on M7, the window closed on M8 and the
# corridor closed on M9 must fail on that item alone.
CLOSED = $(VIEWS)/closed
CLOSED_CASES = M7:site:monitor_site M8:site:monitor_window M9:corridor:monitor_corridor

check-views-closed: $(VIEWS)/cotillion_mc.lef checks/close_site.py
	@status=0; \
	for case in $(CLOSED_CASES); do \
		IFS=: read layer area item <<< "$$case"; \
		lef=$(CLOSED)/$$layer/cotillion_mc.lef; \
		$(PYTHON) checks/close_site.py $(VIEWS)/cotillion_mc.lef $$lef --layer $$layer --area $$area || exit 1; \
		DATABASE=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) LEF=$$lef ABSTRACT_ONLY=1 $(VIEWS_OPENROAD) checks/views.tcl \
			> $(CLOSED)/$$layer/views.log 2>&1; result=$$?; \
		grep -E "^($$item|views:)" $(CLOSED)/$$layer/views.log; \
		failed=$$(grep -E ' FAIL$$' $(CLOSED)/$$layer/views.log | cut -d' ' -f1 | xargs); \
		if [ $$result -ne 0 ] && [ "$$failed" = "$$item" ]; then \
			echo "check-views-closed: PASS, the $$area closed on $$layer fails $$item alone"; \
		else \
			echo "check-views-closed: FAIL, the $$area closed on $$layer fails: $${failed:-nothing}"; status=1; \
		fi; \
	done; \
	exit $$status

# the pin tables of doc/integration.rst, from the abstract; PIN_SOURCE names the layout in the tables' head
PIN_SOURCE ?= $(VIEWS_DB)

pin-table: $(VIEWS)/cotillion_mc.lef doc/pin_table.py
	$(PYTHON) doc/pin_table.py $(VIEWS)/cotillion_mc.lef doc/integration.rst --source "$(PIN_SOURCE)"

# every shape of the final database over the monitor site
site-report: $(VIEWS_DB) flow/site_report.tcl
	@mkdir -p $(VIEWS)
	DATABASE=$(VIEWS_DB) $(VIEWS_OPENROAD) flow/site_report.tcl > $(VIEWS)/site_report.txt 2>&1 \
		|| { tail -20 $(VIEWS)/site_report.txt; exit 1; }
	grep -E '^(site|supply|signal|cell|obstruction)' $(VIEWS)/site_report.txt

# Each hand-off SDC, and the SDCs as the flow's sessions read them, with the kit's Liberty as installed.
# The runs marked 1 at the end fail on an unconstrained endpoint outside the reset synchronizers' first
# stages. The sign-off SDC of the shift mode, read as it stands, is reported only.
READBACK = $(VIEWS)/readback
READBACK_RUNS = func:SS:constraints/func.sdc:0:1 shift_flow:SS:constraints/shift.sdc:1:1 \
	func_view:SS:$(VIEWS)/cotillion_mc_func.sdc:0:1 func_view:FF:$(VIEWS)/cotillion_mc_func.sdc:0:1 \
	shift_view:SS:$(VIEWS)/cotillion_mc_shift.sdc:0:1 shift_view:FF:$(VIEWS)/cotillion_mc_shift.sdc:0:1 \
	shift:SS:constraints/shift.sdc:0:0

define readback_run
$(READBACK)/$(1)_$(2).log: $(VIEWS_DB) $(VIEWS)/cotillion_mc_$(2).spef $(3) flow/views_readback.tcl flow/setup.tcl
	@mkdir -p $(READBACK)
	@echo "openroad flow/views_readback.tcl -> $$@"
	@DATABASE=$(VIEWS_DB) CORNER=$(2) SPEF=$(VIEWS)/cotillion_mc_$(2).spef SDC=$(3) FREE_TEST_MODE=$(4) STRICT=$(5) \
		REPORT=$(READBACK)/$(1)_$(2).unconstrained $(VIEWS_OPENROAD) flow/views_readback.tcl > $$@.new 2>&1 \
		|| { grep -E '^(readback|unconstrained)' $$@.new; tail -5 $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach run,$(READBACK_RUNS),$(eval $(call readback_run,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))),$(word 5,$(subst :, ,$(run))))))

READBACK_LOGS = $(foreach run,$(READBACK_RUNS),$(READBACK)/$(word 1,$(subst :, ,$(run)))_$(word 2,$(subst :, ,$(run))).log)

views-readback: $(READBACK_LOGS)
	@for log in $^; do grep -E '^(readback|worst|tns|unconstrained)' $$log; done

# one SDC (READBACK_SDC) read back strictly at SS, such as the shift SDC of an earlier release
readback-sdc: $(VIEWS_DB) $(VIEWS)/cotillion_mc_SS.spef flow/views_readback.tcl
	@mkdir -p $(READBACK)/other
	DATABASE=$(VIEWS_DB) CORNER=SS SPEF=$(VIEWS)/cotillion_mc_SS.spef SDC=$(READBACK_SDC) FREE_TEST_MODE=0 STRICT=1 \
		REPORT=$(READBACK)/other/unconstrained $(VIEWS_OPENROAD) flow/views_readback.tcl > $(READBACK)/other/readback.log 2>&1; \
		status=$$?; grep -E '^(readback|worst|tns|unconstrained)' $(READBACK)/other/readback.log; exit $$status

# clock gate and SRAM enable duty on the workload, obmc and backpressure bench runs
gate-duty:
	mkdir -p build/gate_duty
	$(PYTHON) checks/gate_duty.py --build build/gate_duty > build/gate_duty/duty.rst

# hold buffers by path class and binding mode at FF; HOLD_DB names the database and HOLD_SPEF its
# FF extraction. Without HOLD_SPEF the final database takes the sign-off run's SPEF when that is
# newer than the database, as check-clock does, and any other database placement estimates.
# The database is no prerequisite, so that the target never remakes a flow stage.
HOLD_DB ?= build/flow/6_final.odb
HOLD_SPEF ?=
HOLD_OUT ?= build/hold_buffers/$(basename $(notdir $(HOLD_DB)))

hold-buffers: flow/hold_buffer_report.tcl
	@test -f $(HOLD_DB) || { echo "hold-buffers: no database $(HOLD_DB)"; exit 1; }
	@mkdir -p $(HOLD_OUT)
	spef="$(HOLD_SPEF)"; \
	if [ -z "$$spef" ] && [ "$(HOLD_DB)" = build/flow/6_final.odb ] && [ $(SIGNOFF_SPEF)/FF.spef -nt $(HOLD_DB) ]; then \
		spef=$(SIGNOFF_SPEF)/FF.spef; fi; \
	DATABASE=$(HOLD_DB) CORNER=FF SPEF=$$spef TSV=$(HOLD_OUT)/buffers.tsv \
		openroad -no_init -exit -threads 4 flow/hold_buffer_report.tcl > $(HOLD_OUT)/report.log 2>&1 \
		|| { tail -20 $(HOLD_OUT)/report.log; exit 1; }
	@sed -n '/^hold_buffers: [0-9]/,$$p' $(HOLD_OUT)/report.log
