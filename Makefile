# Mesa-BPD

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Physical flow: synthesis through placement
# ----------------------------------------------------------------------------

DESIGN_JSON ?= design.json
FLOW_DIR ?= build/flow
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF_CONFIG ?= signoff/mesa_bpd.toml
export FLOW_DIR THREADS
export QT_QPA_PLATFORM ?= offscreen

DESIGN_LIST = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(DESIGN_JSON) $(1) 2>/dev/null)
RTL_FILES = $(call DESIGN_LIST,files)
RTL_INC = $(call DESIGN_LIST,inc)
RTL_HEADERS = $(foreach dir,$(RTL_INC),$(wildcard $(dir)/*.svh))
SDC_FILES := constraints/mesa_bpd_func.sdc constraints/mesa_bpd_shift.sdc
FLOW_COMMON := flow/setup.tcl constraints/mesa_bpd_func.sdc
RUN_OPENROAD = $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(FLOW_DIR)/logs/$(1).log

.PHONY: synth floorplan macros pins scan pdn global-place place stitch spares tree cts groute route repair antenna close final gds report check-floorplan check-floorplan-global early flow clean-flow
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
pins: $(FLOW_DIR)/4_pins.odb
scan: $(FLOW_DIR)/5_scan.odb
pdn: $(FLOW_DIR)/6_pdn.odb
global-place: $(FLOW_DIR)/7_global.odb
place: $(FLOW_DIR)/8_place.odb
stitch: $(FLOW_DIR)/9_stitch.odb
spares: $(FLOW_DIR)/9_spares.odb
tree: $(FLOW_DIR)/10_tree.odb
cts: $(FLOW_DIR)/11_cts.odb
groute: $(FLOW_DIR)/12_groute.odb
route: $(FLOW_DIR)/13_route.odb
repair: $(FLOW_DIR)/13_repair.odb
close: $(FLOW_DIR)/13_close.odb
antenna: $(FLOW_DIR)/13_antenna.odb
final: $(FLOW_DIR)/14_final.odb
gds: $(FLOW_DIR)/14_final.gds
report: $(FLOW_DIR)/reports/9_func_summary.txt
flow: place report check-floorplan

$(FLOW_DIR)/logs:
	mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports

# Each stage has a stamp that changes only with the content of its script, inputs and upstream checkpoint
$(FLOW_DIR)/1_synth.stamp: FORCE | $(FLOW_DIR)/logs
	@scripts/stage_hash.sh $@ flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(RTL_HEADERS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.stamp
	@echo "synth: $(words $(RTL_FILES)) RTL files, log in $(FLOW_DIR)/logs/1_synth.log"
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" $(YOSYS) -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log
	@grep -E "Chip area|cells$$" $(FLOW_DIR)/reports/1_synth_stat.txt | head -3

# Cells of each unit from a synthesis that keeps the hierarchy, on one thread
.PHONY: unit-cells
unit-cells: | $(FLOW_DIR)/logs
	RTL_FILES="$(RTL_FILES)" RTL_INC="$(RTL_INC)" YOSYS_MAX_THREADS=1 $(YOSYS) -q -c scripts/unit_cells.tcl -l $(FLOW_DIR)/logs/unit_cells.log

define openroad_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_DIR)/$(2) FORCE
	@scripts/stage_hash.sh $$@ flow/$(3).tcl $(4) $(FLOW_COMMON) $(FLOW_DIR)/$(2)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(call RUN_OPENROAD,$(1)) flow/$(3).tcl
endef
$(eval $(call openroad_stage,2_floorplan,1_synth.v,floorplan))
$(eval $(call openroad_stage,3_macros,2_floorplan.odb,macros))
$(eval $(call openroad_stage,4_pins,3_macros.odb,pins))
$(eval $(call openroad_stage,5_scan,4_pins.odb,scan))
$(eval $(call openroad_stage,6_pdn,5_scan.odb,pdn))
$(eval $(call openroad_stage,7_global,6_pdn.odb,global_place))
$(eval $(call openroad_stage,8_place,7_global.odb,place))
$(eval $(call openroad_stage,9_stitch,8_place.odb,stitch))
$(eval $(call openroad_stage,9_spares,9_stitch.odb,spares,$(FLOW_DIR)/reports/9_congestion.csv))
$(eval $(call openroad_stage,10_tree,9_spares.odb,tree,flow/tree_balance.tcl flow/tree_columns.tcl flow/clock_balance.tcl))

# Congestion map of the stitched placement, which places the spare clusters
$(FLOW_DIR)/9_congestion.stamp: $(FLOW_DIR)/9_stitch.odb FORCE
	@scripts/stage_hash.sh $@ flow/congestion.tcl $(FLOW_COMMON) $(FLOW_DIR)/9_stitch.odb

$(FLOW_DIR)/reports/9_congestion.csv: $(FLOW_DIR)/9_congestion.stamp
	$(call RUN_OPENROAD,9_congestion) flow/congestion.tcl

$(FLOW_DIR)/9_spares.stamp: $(FLOW_DIR)/reports/9_congestion.csv
$(eval $(call openroad_stage,11_cts,10_tree.odb,cts))
$(eval $(call openroad_stage,12_groute,11_cts.odb,groute,flow/groute_balance.tcl flow/clock_balance.tcl))
$(eval $(call openroad_stage,13_route,12_groute.odb,droute))
$(eval $(call openroad_stage,13_repair,13_route.odb,repair,flow/extract.tcl))
$(eval $(call openroad_stage,13_antenna,13_repair.odb,antenna,flow/antenna_pins.tcl))
$(eval $(call openroad_stage,13_close,13_antenna.odb,close,flow/route_buffer.tcl flow/close_check.tcl flow/extract.tcl))
$(eval $(call openroad_stage,14_final,13_close.odb,final))

# Stream the routed block with the kit's layouts
$(FLOW_DIR)/14_final.gds: $(FLOW_DIR)/14_final.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/14_final.def $@ > $(FLOW_DIR)/logs/14_stream.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/logs/14_stream.log; exit 1; }
	@tail -2 $(FLOW_DIR)/logs/14_stream.log

# Reports in both modes, a trial global route and a picture
$(FLOW_DIR)/9_report.stamp: $(FLOW_DIR)/8_place.odb FORCE
	@scripts/stage_hash.sh $@ flow/report.tcl $(FLOW_COMMON) constraints/mesa_bpd_shift.sdc $(FLOW_DIR)/8_place.odb

$(FLOW_DIR)/reports/9_func_summary.txt: $(FLOW_DIR)/9_report.stamp
	MODE=shift $(call RUN_OPENROAD,9_report_shift) flow/report.tcl
	MODE=func $(call RUN_OPENROAD,9_report_func) flow/report.tcl
	magick $(FLOW_DIR)/reports/9_place.png -resize 900x -colors 32 PNG8:$(FLOW_DIR)/reports/9_place_small.png

# Floorplan and scan targets on the stitched and on the final design
check-floorplan: $(FLOW_DIR)/9_stitch.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/9_stitch.odb $(call RUN_OPENROAD,check_floorplan) scripts/check_floorplan.tcl

# The same targets on the globally placed design, as far as it has them, for CI
check-floorplan-global: $(FLOW_DIR)/7_global.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/7_global.odb $(call RUN_OPENROAD,check_floorplan_global) scripts/check_floorplan.tcl

check-final: $(FLOW_DIR)/14_final.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/14_final.odb $(call RUN_OPENROAD,check_final) scripts/check_floorplan.tcl
	$(MAKE) check-spare-faults

# The spare check must fail on the final database with one planted fault of each kind
.PHONY: check-spare-faults
check-spare-faults:
	@test -s $(FLOW_DIR)/14_final.odb || { echo "check-spare-faults: no $(FLOW_DIR)/14_final.odb"; exit 1; }
	FAULT_SOURCE=$(FLOW_DIR)/14_final.odb FAULT_ODB=$(FLOW_DIR)/faults/14_final.odb \
		$(call RUN_OPENROAD,spare_faults) scripts/spare_faults.tcl
	@FLOORPLAN_ODB=$(FLOW_DIR)/faults/14_final.odb $(call RUN_OPENROAD,check_spare_faults) scripts/check_floorplan.tcl \
		> $(FLOW_DIR)/logs/check_spare_faults.out 2>&1; status=$$?; \
		failed=$$(grep -c -E "FAIL  (spare count|every spare held|every spare gate|every spare input|every spare output|every flop within)" \
			$(FLOW_DIR)/logs/check_spare_faults.out); \
		grep -E "FAIL" $(FLOW_DIR)/logs/check_spare_faults.out; \
		if [ $$status -ne 1 ] || [ "$$failed" -ne 6 ]; then \
			echo "check-spare-faults: the check found $$failed of 6 planted faults (exit $$status)"; exit 1; \
		fi; \
		echo "check-spare-faults: the check failed on all 6 planted faults, as it must"

# The register tree guards must stop on the tree stage's database with one planted fault each
.PHONY: check-clock-guards
check-clock-guards: | $(FLOW_DIR)/logs
	@test -s $(FLOW_DIR)/10_tree.odb || { echo "check-clock-guards: no $(FLOW_DIR)/10_tree.odb"; exit 1; }
	@for entry in "fanout|drives 9 loads, over 8" "column|crosses a column with no way past it" \
			"lead|SRAM lead 1.000 ns, more than 0.1 ns from 0.800 ns"; do \
		case=$${entry%%|*}; message=$${entry#*|}; \
		FAULT_CASE=$$case FAULT_SOURCE=$(FLOW_DIR)/10_tree.odb $(call RUN_OPENROAD,clock_guard_$$case) \
			scripts/clock_guard_faults.tcl > $(FLOW_DIR)/logs/clock_guard_$$case.out 2>&1; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "FLOW FAIL: .*$$message" $(FLOW_DIR)/logs/clock_guard_$$case.out; then \
			tail -3 $(FLOW_DIR)/logs/clock_guard_$$case.out; \
			echo "check-clock-guards: the $$case guard did not stop on its planted fault (exit $$status)"; exit 1; \
		fi; \
		echo "check-clock-guards: $$(grep -m1 'FLOW FAIL' $(FLOW_DIR)/logs/clock_guard_$$case.out)"; \
	done; echo "check-clock-guards: all 3 guards stopped on their planted faults, as they must"

# Asynchronous resets in the cones of the pilot SRAM inputs and of the station time register
STA ?= sta
.PHONY: check-reset-cones
check-reset-cones: $(FLOW_DIR)/1_synth.v
	set -o pipefail; NETLIST=$(FLOW_DIR)/1_synth.v $(STA) -no_init -no_splash -exit scripts/check_reset_cones.tcl \
		| tee $(FLOW_DIR)/logs/check_reset_cones.log

# Clock tree and SRAM hold figures, one session per corner because several loaded corners mix them
DB ?= $(FLOW_DIR)/11_cts.odb
SPEF ?=
.PHONY: clock-report
clock-report: $(DB) | $(FLOW_DIR)/logs
	CORNER=slow DB=$(DB) SPEF=$(SPEF) $(call RUN_OPENROAD,clock_report_slow) scripts/clock_report.tcl
	CORNER=fast DB=$(DB) SPEF=$(SPEF) $(call RUN_OPENROAD,clock_report_fast) scripts/clock_report.tcl
	CORNER=typ DB=$(DB) SPEF=$(SPEF) $(call RUN_OPENROAD,clock_report_typ) scripts/clock_report.tcl

# Congestion map of the global route and a small picture of the routed block
.PHONY: pictures
pictures: $(FLOW_DIR)/12_groute.odb $(FLOW_DIR)/14_final.odb
	QT_QPA_PLATFORM=offscreen $(call RUN_OPENROAD,congestion_map) scripts/congestion_map.tcl
	python3 scripts/congestion_png.py $(FLOW_DIR)/reports/congestion.csv $(FLOW_DIR)/reports/congestion_small.png
	magick $(FLOW_DIR)/reports/14_routed.png -resize 900x -colors 32 PNG8:$(FLOW_DIR)/reports/14_routed_small.png

# Scan shift through every chain of the final netlist at 25 MHz
.PHONY: scan-flush xcheck check-final
scan-flush: $(FLOW_DIR)/14_final.odb
	SCAN_FLUSH_DIR=build/scan_flush scripts/scan_flush.sh $(FLOW_DIR)/14_final.v $(FLOW_DIR)/reports/9_scan_chains.txt

# Four-state simulation after reset, on the RTL and on the final netlist
xcheck: $(FLOW_DIR)/14_final.odb
	XCHECK_DIR=build/xcheck/rtl scripts/xcheck.sh
	XCHECK_DIR=build/xcheck/final scripts/xcheck.sh $(FLOW_DIR)/14_final.v

# The whole sign-off run on the final layout, then the project's own measurements on it
SIGNOFF_OUT ?= build/signoff/mesa_bpd
SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
# Give SIGNOFF_RECORD=--record to write the run's main figures to runs/signoff.csv
SIGNOFF_RECORD ?=
.PHONY: signoff signoff-run clock-final eco-figures
# The ECO stage reads only the final layout, so it runs beside the base's sign-off and checks
signoff: gds
	$(MAKE) -j2 signoff-base eco-gds
	$(MAKE) signoff-eco
	$(MAKE) views-eco

.PHONY: signoff-base
signoff-base:
	$(MAKE) signoff-run
	$(MAKE) check-final scan-flush xcheck clock-final eco-figures pictures check-clock-guards check-reset-cones prove-pilot-slots
	$(MAKE) views-base

# The sign-off run is redone when the layout or a tracked input that it reads changes
SIGNOFF_INPUTS = $(shell git ls-files rtl tb tests constraints signoff model design.json 2>/dev/null)
$(FLOW_DIR)/signoff.stamp: $(FLOW_DIR)/14_final.gds FORCE
	@scripts/stage_hash.sh $@ $(SIGNOFF_INPUTS) $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/14_final.odb $(FLOW_DIR)/14_final.gds

$(SIGNOFF_OUT)/report.json: $(FLOW_DIR)/signoff.stamp
	set -o pipefail; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) | tee $(FLOW_DIR)/logs/signoff.log
	@test -s $@ || { echo "signoff: no report from the sign-off run"; exit 1; }

signoff-run: $(SIGNOFF_OUT)/report.json

# Clock tree and SRAM hold figures on the final layout with the sign-off command's parasitics
clock-final: $(FLOW_DIR)/14_final.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C; do \
		CORNER=$${corner%%:*} DB=$(FLOW_DIR)/14_final.odb SPEF=$(SPEF_DIR)/$${corner#*:}.spef \
			$(call RUN_OPENROAD,clock_final_$${corner%%:*}) scripts/clock_report.tcl || exit 1; \
	done

# The routed base at the ECO's margins: the sign-off command's timing from a scratch configuration,
# and the cells that a repair would add. The measurement's verdict goes to its log only, since the
# base is expected to miss the ECO's bars and its SIGNOFF FAIL line read as a failed sign-off.
ECO_FIGURES_CONFIG ?= signoff/eco_figures.toml
ECO_FIGURES_OUT ?= build/signoff-eco
eco-figures: $(FLOW_DIR)/14_final.odb
	@echo "eco-figures: the routed base timed at the ECO's bars from the scratch configuration $(ECO_FIGURES_CONFIG)"
	@echo "eco-figures: a measurement that sizes the ECO, expected to fail on the base and not a sign-off of either revision"
	@echo "signoff run $(ECO_FIGURES_CONFIG) --only timing -j $(SIGNOFF_JOBS) --out $(ECO_FIGURES_OUT) > $(FLOW_DIR)/logs/eco_signoff.log"
	@signoff run $(ECO_FIGURES_CONFIG) --only timing -j $(SIGNOFF_JOBS) --out $(ECO_FIGURES_OUT) \
		> $(FLOW_DIR)/logs/eco_signoff.log 2>&1; status=$$?; \
		verdict=$$(tail -1 $(FLOW_DIR)/logs/eco_signoff.log); \
		if [ $$status -gt 1 ] || [ ! -s $(ECO_FIGURES_OUT)/report.json ] || [[ "$$verdict" != SIGNOFF\ * ]]; then \
			tail -5 $(FLOW_DIR)/logs/eco_signoff.log; \
			echo "eco-figures: the measurement did not complete (exit $$status)"; exit 1; \
		fi; \
		echo "eco-figures: measured (exit $$status), figures in $(ECO_FIGURES_OUT)/report.json, log in $(FLOW_DIR)/logs/eco_signoff.log"
	DB=$(FLOW_DIR)/14_final.odb SPEF_DIR=$(SPEF_DIR) $(call RUN_OPENROAD,eco_estimate) scripts/eco_estimate.tcl

# Constraints and taps by the sign-off command, on the globally placed design that CI reaches
early: $(FLOW_DIR)/7_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/7_global.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

clean-flow:
	rm -rf $(FLOW_DIR)

# ----------------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------------

ECO_SDC_FILES := constraints/eco/mesa_bpd_func_eco.sdc constraints/eco/mesa_bpd_shift_eco.sdc
ECO_SIGNOFF_OUT ?= build/signoff/mesa_bpd_eco
.PHONY: eco eco-gds signoff-eco-run eco-check signoff-eco
eco: $(FLOW_DIR)/15_eco.odb
eco-gds: $(FLOW_DIR)/15_eco.gds

# Re-close the routed base at the ECO's hold uncertainty and transition limit
$(eval $(call openroad_stage,15_eco,14_final.odb,eco,flow/extract.tcl flow/antenna_pins.tcl flow/route_buffer.tcl $(ECO_SDC_FILES)))

# Stream the ECO's layout
$(FLOW_DIR)/15_eco.gds: $(FLOW_DIR)/15_eco.odb scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FLOW_DIR)/15_eco.def $@ > $(FLOW_DIR)/logs/15_stream.log 2>&1 \
		|| { tail -5 $(FLOW_DIR)/logs/15_stream.log; exit 1; }
	@tail -2 $(FLOW_DIR)/logs/15_stream.log

# The ECO's own sign-off run
signoff-eco-run: $(FLOW_DIR)/15_eco.gds
	set -o pipefail; signoff run signoff/mesa_bpd_eco.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) \
		| tee $(FLOW_DIR)/logs/signoff_eco.log

# Frozen macros, flops and outline, and the ECO's budgets against the base
eco-check: $(FLOW_DIR)/15_eco.odb | $(FLOW_DIR)/logs
	BASE_ODB=$(FLOW_DIR)/14_final.odb ECO_ODB=$(FLOW_DIR)/15_eco.odb \
		$(call RUN_OPENROAD,eco_frozen) scripts/eco_frozen.tcl
	BASE_ODB=$(FLOW_DIR)/14_final.odb ECO_ODB=$(FLOW_DIR)/15_eco.odb \
		$(call RUN_OPENROAD,eco_budget) scripts/eco_budget.tcl

signoff-eco: eco-gds
	$(MAKE) signoff-eco-run
	$(MAKE) eco-check

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the base (14_final) and of the ECO revision (15_eco), each in a folder of its own
REVISION ?= base eco
VIEWS_ROOT ?= build/views
SIGNOFF_ROOT ?= build/signoff
VIEWS_SPEF_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RUN_VIEWS = VIEWS_DIR=$(VIEWS_ROOT)/$* REVISION=$* $(OPENROAD) -exit -no_init -threads $(THREADS) \
	-log $(VIEWS_ROOT)/$*/logs/$(1).log scripts/views.tcl

views-base: VIEWS_STAGE := 14_final
views-base: VIEWS_SIGNOFF := mesa_bpd
views-base: VIEWS_MODES := func:constraints/mesa_bpd_func.sdc shift:constraints/mesa_bpd_shift.sdc
views-eco: VIEWS_STAGE := 15_eco
views-eco: VIEWS_SIGNOFF := mesa_bpd_eco
views-eco: VIEWS_MODES := func:constraints/eco/mesa_bpd_func_eco.sdc shift:constraints/eco/mesa_bpd_shift_eco.sdc

.PHONY: views views-base views-eco
views: $(addprefix views-,$(REVISION))

# Copy the layout, netlist and sign-off parasitics, then write the abstract, the SDC of each mode at
# each corner, a functional timing model for each corner and the timing reports on the written SDC,
# one corner a session, since several loaded corners mix their delays
views-base views-eco: views-%:
	@echo "views: $* from $(FLOW_DIR)/$(VIEWS_STAGE) and $(SIGNOFF_ROOT)/$(VIEWS_SIGNOFF)/parasitics into $(VIEWS_ROOT)/$*"
	@for file in $(addprefix $(FLOW_DIR)/$(VIEWS_STAGE),.gds .odb .v) \
		$(patsubst %,$(SIGNOFF_ROOT)/$(VIEWS_SIGNOFF)/parasitics/%.spef,$(VIEWS_SPEF_NAMES)) \
		$(foreach mode,$(VIEWS_MODES),$(word 2,$(subst :, ,$(mode)))); do \
		test -s $$file || { echo "views: missing $$file"; exit 1; }; \
	done
	rm -rf $(VIEWS_ROOT)/$*
	mkdir -p $(VIEWS_ROOT)/$*/logs $(VIEWS_ROOT)/$*/reports $(VIEWS_ROOT)/$*/work
	@date +%s > $(VIEWS_ROOT)/$*/logs/start
	cp $(FLOW_DIR)/$(VIEWS_STAGE).gds $(VIEWS_ROOT)/$*/mesa_bpd.gds
	cp $(FLOW_DIR)/$(VIEWS_STAGE).odb $(VIEWS_ROOT)/$*/mesa_bpd.odb
	cp $(FLOW_DIR)/$(VIEWS_STAGE).v $(VIEWS_ROOT)/$*/mesa_bpd.v
	for name in $(VIEWS_SPEF_NAMES); do \
		cp $(SIGNOFF_ROOT)/$(VIEWS_SIGNOFF)/parasitics/$$name.spef $(VIEWS_ROOT)/$*/mesa_bpd_$$name.spef || exit 1; \
	done
	VIEW_TASK=lef CORNERS=slow $(call RUN_VIEWS,lef)
	for mode in $(VIEWS_MODES); do \
		for corner in slow typ fast; do \
			VIEW_TASK=sdc VIEW_MODE=$${mode%%:*} VIEW_SDC=$${mode#*:} CORNERS=$$corner \
				$(call RUN_VIEWS,sdc_$${mode%%:*}_$$corner) || exit 1; \
		done; \
	done
	for corner in slow typ fast; do \
		VIEW_TASK=liberty VIEW_MODE=func CORNERS=$$corner $(call RUN_VIEWS,liberty_$$corner) || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		for corner in slow typ fast; do \
			VIEW_TASK=timing VIEW_MODE=$${mode%%:*} CORNERS=$$corner \
				$(call RUN_VIEWS,timing_$${mode%%:*}_$$corner) || exit 1; \
		done; \
	done
	@cd $(VIEWS_ROOT)/$* && ls -l mesa_bpd* reports
	@echo "views: $* written in $$(( $$(date +%s) - $$(cat $(VIEWS_ROOT)/$*/logs/start) )) s"

# ----------------------------------------------------------------------------
# Verification and the test command
# ----------------------------------------------------------------------------

SIGNOFF_JOBS ?= 8

.PHONY: sim vectors check-vectors function test

# Twelve testbench runs under Verilator, outside the sign-off command
sim:
	scripts/sim.sh

# Regenerate the vectors from the reference model
vectors:
	python3 model/gen_vectors.py

# Hold the committed vectors to the generator
check-vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	python3 model/gen_vectors.py --out build/vectors/cases > build/vectors/gen.log
	diff -r -q tests/cases build/vectors/cases
	@echo "check-vectors: tests/cases matches model/gen_vectors.py"

# Pilot write slots by k-induction on bpd_pilot alone, with cover traces to show that the
# constrained streams still reach a wait
PROOF_DIR ?= $(abspath $(FLOW_DIR)/../pilot_slots)
PROOF_TIMEOUT ?= 600
PROOF_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: prove-pilot-slots
prove-pilot-slots:
	@for tool in sby yosys yosys-smtbmc yices-smt2; do \
		command -v $$tool > /dev/null || { echo "prove-pilot-slots: $$tool not found"; echo "prove-pilot-slots: FAIL"; exit 1; }; \
	done
	@test -s "$(PROOF_SRAM_LIB)" || { echo "prove-pilot-slots: no $(PROOF_SRAM_LIB)"; echo "prove-pilot-slots: FAIL"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@echo "prove-pilot-slots: prove and cover tasks in $(PROOF_DIR), limit $(PROOF_TIMEOUT) s"
	@start=$$(date +%s); \
	timeout $(PROOF_TIMEOUT) sby -f -j 2 --prefix $(PROOF_DIR)/pilot_slots tb/pilot_slots_prove.sby prove cover 2>&1 \
		| tee $(PROOF_DIR)/sby.log | grep --line-buffered -E "engine_0.*(Checking|Trying|Reached|failed|successful|Status)|DONE"; \
	status=$${PIPESTATUS[0]}; \
	for task in prove cover; do \
		test -e $(PROOF_DIR)/pilot_slots_$$task/PASS || status=$$(( status == 0 ? 1 : status )); \
	done; \
	if [ $$status -ne 0 ]; then \
		grep -E "summary: .*(returned|failed|counterexample)|ERROR" $(PROOF_DIR)/sby.log; \
		if [ $$status -eq 124 ]; then echo "prove-pilot-slots: timed out after $(PROOF_TIMEOUT) s"; fi; \
		echo "prove-pilot-slots: FAIL (exit $$status, log $(PROOF_DIR)/sby.log)"; exit 1; \
	fi; \
	echo "prove-pilot-slots: PASS in $$(( $$(date +%s) - start )) s"

# Lock, design, bench, coverage and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

# The test command: function, the flow through global placement with its checks, the early sign-off
# run and the floorplan check
test:
	scripts/test.sh
