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

.PHONY: synth floorplan macros pins scan pdn global-place place stitch tree cts groute route repair antenna final gds report check-floorplan early flow clean-flow
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
pins: $(FLOW_DIR)/4_pins.odb
scan: $(FLOW_DIR)/5_scan.odb
pdn: $(FLOW_DIR)/6_pdn.odb
global-place: $(FLOW_DIR)/7_global.odb
place: $(FLOW_DIR)/8_place.odb
stitch: $(FLOW_DIR)/9_stitch.odb
tree: $(FLOW_DIR)/10_tree.odb
cts: $(FLOW_DIR)/11_cts.odb
groute: $(FLOW_DIR)/12_groute.odb
route: $(FLOW_DIR)/13_route.odb
repair: $(FLOW_DIR)/13_repair.odb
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
$(eval $(call openroad_stage,10_tree,9_stitch.odb,tree))
$(eval $(call openroad_stage,11_cts,10_tree.odb,cts))
$(eval $(call openroad_stage,12_groute,11_cts.odb,groute))
$(eval $(call openroad_stage,13_route,12_groute.odb,droute))
$(eval $(call openroad_stage,13_repair,13_route.odb,repair,flow/extract.tcl))
$(eval $(call openroad_stage,13_antenna,13_repair.odb,antenna))
$(eval $(call openroad_stage,14_final,13_antenna.odb,final))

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

check-final: $(FLOW_DIR)/14_final.odb
	FLOORPLAN_ODB=$(FLOW_DIR)/14_final.odb $(call RUN_OPENROAD,check_final) scripts/check_floorplan.tcl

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
signoff: gds
	$(MAKE) signoff-run
	$(MAKE) check-final scan-flush xcheck clock-final eco-figures pictures

signoff-run: $(FLOW_DIR)/14_final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) | tee $(FLOW_DIR)/logs/signoff.log

# Clock tree and SRAM hold figures on the final layout with the sign-off command's parasitics
clock-final: $(FLOW_DIR)/14_final.odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C; do \
		CORNER=$${corner%%:*} DB=$(FLOW_DIR)/14_final.odb SPEF=$(SPEF_DIR)/$${corner#*:}.spef \
			$(call RUN_OPENROAD,clock_final_$${corner%%:*}) scripts/clock_report.tcl || exit 1; \
	done

# The routed base at the ECO's margins: the sign-off command's timing from a scratch configuration,
# and the cells that a repair would add
eco-figures: $(FLOW_DIR)/14_final.odb
	signoff run signoff/eco_figures.toml --only timing -j $(SIGNOFF_JOBS) --out build/signoff-eco \
		| tee $(FLOW_DIR)/logs/eco_signoff.log
	DB=$(FLOW_DIR)/14_final.odb SPEF_DIR=$(SPEF_DIR) $(call RUN_OPENROAD,eco_estimate) scripts/eco_estimate.tcl

# Constraints and taps by the sign-off command, on the placed design
early: $(FLOW_DIR)/9_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/9_stitch.odb

clean-flow:
	rm -rf $(FLOW_DIR)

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

# Lock, design, bench and mutants by the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff-function

# The test command: function, the flow through placement with its checks, the early sign-off run
# and the floorplan check
test:
	scripts/test.sh
