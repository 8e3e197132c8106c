# ECO STAGES
# Included by the Makefile. The start is the final database, which the stages above rebuild from rtl/, and the
# change is the patches of eco/. Each stage reruns only when the content of its inputs changes.
ECO_LIBERTY := $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))
ECO_MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
yosys_json = yosys -q -p "$(foreach lib,$(ECO_LIBERTY) $(ECO_MACRO_LIBERTY),read_liberty -lib $(lib);) read_verilog $(1); \
	hierarchy -top tmu; write_json $(2)"

.PHONY: eco-patch eco-route eco-timing eco-final eco-frozen eco-report eco-picture

# PATCH
# The fan-in cones of the changed registers, from the released and the changed synthesis.
STAMP_FILES_eco_cones = $(BUILD)/synth/tmu.v $(ECO)/synth/tmu.v scripts/eco_patch.py
$(ECO)/patch.json: $(BUILD)/stamps/eco_cones.sum
	mkdir -p $(ECO_REPORTS)
	$(call yosys_json,$(BUILD)/synth/tmu.v,$(ECO)/released.json)
	$(call yosys_json,$(ECO)/synth/tmu.v,$(ECO)/changed.json)
	echo $(ECO_LIBERTY) > $(ECO)/liberty.txt
	python3 scripts/eco_patch.py $(ECO)/released.json $(ECO)/changed.json $(ECO)/liberty.txt $@ > $(ECO_REPORTS)/eco_cones.txt
	cat $(ECO_REPORTS)/eco_cones.txt
$(BUILD)/stamps/eco_cones.sum: $(BUILD)/synth/tmu.v $(ECO)/synth/tmu.v

$(ECO)/synth/tmu.v: $(ECO)/design.json FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO) RTL_FILES="$(ECO_RTL)"

STAMP_FILES_eco_extract = $(FLOW)/13_final.odb flow/libraries.tcl flow/eco_extract.tcl
$(ECO_FLOW)/start.spef: $(BUILD)/stamps/eco_extract.sum
	mkdir -p $(ECO_FLOW)
	$(call run_stage,flow/eco_extract.tcl,20_eco_extract,INPUT=$(FLOW)/13_final.odb SPEF=$@)
$(BUILD)/stamps/eco_extract.sum: $(FLOW)/13_final.odb

STAMP_FILES_eco_patch = $(FLOW)/13_final.odb $(FLOW)/scan_chains.txt $(ECO)/patch.json $(ECO_FLOW)/start.spef \
	flow/corners.tcl flow/eco_patch.tcl flow/eco_wires.tcl scripts/eco_spef.py $(MODE_SDC)
eco-patch: $(ECO_FLOW)/21_patch.odb
$(ECO_FLOW)/21_patch.odb: $(BUILD)/stamps/eco_patch.sum
	mkdir -p $(ECO_FLOW) $(ECO_REPORTS)
	$(call run_stage,flow/eco_patch.tcl,21_eco_patch,INPUT=$(FLOW)/13_final.odb OUTPUT=$@ PATCH=$(ECO)/patch.json \
		SPEF=$(ECO_FLOW)/start.spef SDC=$(MODE_SDC) REPORTS=$(ECO_REPORTS) CHAINS_IN=$(FLOW)/scan_chains_cts.txt \
		CHAINS_OUT=$(ECO_FLOW)/scan_chains.txt)
$(BUILD)/stamps/eco_patch.sum: $(FLOW)/13_final.odb $(ECO)/patch.json $(ECO_FLOW)/start.spef

# ROUTING OF THE TOUCHED NETS
# The stage stops on any marker; the ECO's stop at 2% of the nets routed again is checked after it, and the
# database is removed when the check fails.
STAMP_VARS_eco_route = $(THREADS)
STAMP_FILES_eco_route = $(ECO_FLOW)/21_patch.odb flow/libraries.tcl flow/eco_route.tcl flow/eco_wires.tcl $(MODE_SDC)
eco-route: $(ECO_FLOW)/22_route.odb
$(ECO_FLOW)/22_route.odb: $(BUILD)/stamps/eco_route.sum
	$(call run_stage,flow/eco_route.tcl,22_eco_route,INPUT=$(ECO_FLOW)/21_patch.odb OUTPUT=$@ REPORTS=$(ECO_REPORTS) \
		SDC=$(MODE_SDC) THREADS=$(THREADS))
	python3 scripts/eco_reroute.py $(ECO_REPORTS)/eco_patch.txt $(ECO_REPORTS)/eco_route.txt || { rm -f $@; exit 1; }
$(BUILD)/stamps/eco_route.sum: $(ECO_FLOW)/21_patch.odb

# TIMING, FILL AND FINAL VIEWS
# The release's own ECO stage, with its margins and its stop, then the release's fill and final stages.
STAMP_VARS_eco_timing = $(THREADS)
STAMP_FILES_eco_timing = $(ECO_FLOW)/22_route.odb flow/corners.tcl flow/eco.tcl $(MODE_SDC)
eco-timing: $(ECO_FLOW)/23_eco.odb
$(ECO_FLOW)/23_eco.odb: $(BUILD)/stamps/eco_timing.sum
	mkdir -p $(ECO_REPORTS)/timing
	$(call run_stage,flow/eco.tcl,23_eco_timing,INPUT=$(ECO_FLOW)/22_route.odb OUTPUT=$@ SDC=$(MODE_SDC) \
		REPORTS=$(ECO_REPORTS)/timing THREADS=$(THREADS))
$(BUILD)/stamps/eco_timing.sum: $(ECO_FLOW)/22_route.odb

STAMP_FILES_eco_fill = $(ECO_FLOW)/23_eco.odb flow/libraries.tcl flow/fill.tcl
$(ECO_FLOW)/24_fill.odb: $(BUILD)/stamps/eco_fill.sum
	$(call run_stage,flow/fill.tcl,24_eco_fill,INPUT=$(ECO_FLOW)/23_eco.odb OUTPUT=$@)
$(BUILD)/stamps/eco_fill.sum: $(ECO_FLOW)/23_eco.odb

STAMP_FILES_eco_final = $(ECO_FLOW)/24_fill.odb flow/libraries.tcl flow/final.tcl
eco-final: $(ECO_FLOW)/13_final.odb
$(ECO_FLOW)/13_final.odb: $(BUILD)/stamps/eco_final.sum
	$(call run_stage,flow/final.tcl,25_eco_final,INPUT=$(ECO_FLOW)/24_fill.odb OUTPUT=$@)
$(BUILD)/stamps/eco_final.sum: $(ECO_FLOW)/24_fill.odb

# The [frozen] table of the ECO's sign-off configuration, written from the ECO stage's reports.
eco-frozen: $(ECO_FLOW)/21_patch.odb
	python3 scripts/eco_frozen.py $(ECO)/patch.json $(ECO_REPORTS) signoff/tmu.frozen.toml --write

# REPORT
# Slack at every corner, the spread of each clock group that took a new register, and the clock tree's levels,
# on the final database and on the ECO's.
ECO_CLOCK_GROUPS := gate:u_snapshot.u_hold_gate.u_icg,port:clk,port:cfg_clk
eco-report: $(ECO_FLOW)/13_final.odb
	mkdir -p $(ECO_REPORTS)/scratch_start $(ECO_REPORTS)/scratch_final
	$(call run_stage,flow/eco_report.tcl,27_eco_report_start,INPUT=$(FLOW)/13_final.odb SDC=$(MODE_SDC) \
		REPORT=$(ECO_REPORTS)/eco_start.txt SCRATCH=$(ECO_REPORTS)/scratch_start CLOCK_GROUPS=$(ECO_CLOCK_GROUPS))
	$(call run_stage,flow/eco_report.tcl,27_eco_report_final,INPUT=$< SDC=$(MODE_SDC) \
		REPORT=$(ECO_REPORTS)/eco_final.txt SCRATCH=$(ECO_REPORTS)/scratch_final CLOCK_GROUPS=$(ECO_CLOCK_GROUPS))
	cat $(ECO_REPORTS)/eco_start.txt $(ECO_REPORTS)/eco_final.txt

# PICTURE
# The ECO's final layout, drawn by the release's picture scripts, with every cell whose shape is not in the
# final database (the patch and the resized cells) drawn white, as the pins are.
eco-picture: $(ECO_FLOW)/13_final.odb $(FLOW)/13_final.odb
	mkdir -p $(ECO_REPORTS)/final
	$(call run_stage,flow/geometry.tcl,28_eco_geometry_start,INPUT=$(FLOW)/13_final.odb GEOMETRY=$(ECO_REPORTS)/final/start.tsv)
	$(call run_stage,flow/geometry.tcl,28_eco_geometry_final,INPUT=$< GEOMETRY=$(ECO_REPORTS)/final/final.tsv)
	awk 'NR == FNR { start[$$0] = 1; next } !($$0 in start) { $$1 = "pin"; marked++ } { print } \
		END { print "eco-picture: " marked + 0 " shapes marked" > "/dev/stderr" }' \
		$(ECO_REPORTS)/final/start.tsv $(ECO_REPORTS)/final/final.tsv > $(ECO_REPORTS)/final/marked.tsv
	klayout -b -rd geometry=$(ECO_REPORTS)/final/marked.tsv -rd picture=$(ECO_REPORTS)/final/layout.png -r flow/picture.py
