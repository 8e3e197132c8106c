FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
# Runs repeat exactly only at one thread count, so every stage uses the same.
THREADS ?= 8
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Yosys maps plain flops to DFFHQx4, which has no scan twin, so it is barred here: the platform overwrites the list.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(BUILD)/orfs) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)" \
	NUM_CORES=$(THREADS)

.PHONY: all eco-source eco-synth clear-mutants release-1.0 release-1.1 report-targets synth scan floorplan pins taps pdn global_place scan_chains place report ci ci-function ci-flow early check-floorplan xprop docs signoff views pin-order clean FORCE
all: place

# CONTENT STAMPS
# A stage's stamp is rewritten only when the hash of its inputs changes, so make reruns a stage on new
# content and never on a new date alone.
$(BUILD)/stamps/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(STAMP_VARS_$*)"; sha256sum $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
# Synthesis reads only the clock period from the constraints, so other SDC edits do not resynthesize.
STAMP_FILES_synth = $(RTL_FILES) flow/config.mk
STAMP_VARS_synth = $(DONT_USE) $(FLOW_HOME) $(shell grep -h create_clock constraints/tmu_func.sdc)
synth: $(BUILD)/synth/tmu.v
$(BUILD)/synth/tmu.v: $(BUILD)/stamps/synth.sum
	rm -rf $(BUILD)/orfs
	$(ORFS) $(abspath $(BUILD)/orfs)/results/asap7/tmu/base/1_2_yosys.v
	mkdir -p $(@D)
	cp $(BUILD)/orfs/reports/asap7/tmu/base/synth_stat.txt $(BUILD)/synth/stat.txt
	cp $(BUILD)/orfs/results/asap7/tmu/base/1_2_yosys.v $@

# STAGES AFTER SYNTHESIS
# Each stage is one OpenROAD session that reads the previous database and writes its own. A stamp hashes the
# stage's inputs, so they are built before it.
OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads $(THREADS) -no_init -no_splash -exit
FLOW := $(BUILD)/flow
# The sources, synthesis and stages of an ECO on the final database.
ECO := $(BUILD)/eco
ECO_FLOW := $(ECO)/flow
ECO_REPORTS := $(ECO)/reports
run_stage = mkdir -p $(FLOW) $(BUILD)/logs && $(3) $(OPENROAD) $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	|| { grep -E '^(Error|\[ERROR)' $(BUILD)/logs/$(2).log; tail -5 $(BUILD)/logs/$(2).log; exit 1; }

STAMP_FILES_scan = $(BUILD)/synth/tmu.v flow/libraries.tcl flow/scan_swap.tcl
scan: $(FLOW)/1_scan.odb
$(FLOW)/1_scan.odb: $(BUILD)/stamps/scan.sum
	$(call run_stage,flow/scan_swap.tcl,1_scan,NETLIST=$(BUILD)/synth/tmu.v OUTPUT=$@)
$(BUILD)/stamps/scan.sum: $(BUILD)/synth/tmu.v

STAMP_FILES_floorplan = $(FLOW)/1_scan.odb flow/libraries.tcl flow/floorplan.tcl
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,2_floorplan,INPUT=$(FLOW)/1_scan.odb OUTPUT=$@)
$(BUILD)/stamps/floorplan.sum: $(FLOW)/1_scan.odb

STAMP_FILES_pins = $(FLOW)/2_floorplan.odb flow/libraries.tcl flow/pins.tcl
pins: $(FLOW)/3_pins.odb
$(FLOW)/3_pins.odb: $(BUILD)/stamps/pins.sum
	$(call run_stage,flow/pins.tcl,3_pins,INPUT=$(FLOW)/2_floorplan.odb OUTPUT=$@)
$(BUILD)/stamps/pins.sum: $(FLOW)/2_floorplan.odb

STAMP_FILES_pdn = $(FLOW)/3_pins.odb flow/libraries.tcl flow/pdn.tcl flow/pdn_grid.tcl flow/pdn_bands.tcl
pdn: $(FLOW)/4_pdn.odb
$(FLOW)/4_pdn.odb: $(BUILD)/stamps/pdn.sum
	$(call run_stage,flow/pdn.tcl,4_pdn,INPUT=$(FLOW)/3_pins.odb OUTPUT=$@)
$(BUILD)/stamps/pdn.sum: $(FLOW)/3_pins.odb

STAMP_FILES_taps = $(FLOW)/4_pdn.odb flow/libraries.tcl flow/taps.tcl
taps: $(FLOW)/5_taps.odb
$(FLOW)/5_taps.odb: $(BUILD)/stamps/taps.sum
	$(call run_stage,flow/taps.tcl,5_taps,INPUT=$(FLOW)/4_pdn.odb OUTPUT=$@)
$(BUILD)/stamps/taps.sum: $(FLOW)/4_pdn.odb

STAMP_FILES_global_place = $(FLOW)/5_taps.odb flow/libraries.tcl flow/global_place.tcl constraints/tmu_func.sdc flow/scan_enable.tcl flow/spares.tcl
global_place: $(FLOW)/6_global_place.odb
$(FLOW)/6_global_place.odb: $(BUILD)/stamps/global_place.sum
	$(call run_stage,flow/global_place.tcl,6_global_place,INPUT=$(FLOW)/5_taps.odb OUTPUT=$@)
$(BUILD)/stamps/global_place.sum: $(FLOW)/5_taps.odb

STAMP_FILES_scan_chains = $(FLOW)/6_global_place.odb flow/libraries.tcl flow/scan_stitch.tcl
scan_chains: $(FLOW)/7_scan_chains.odb
$(FLOW)/7_scan_chains.odb: $(BUILD)/stamps/scan_chains.sum
	$(call run_stage,flow/scan_stitch.tcl,7_scan_chains,INPUT=$(FLOW)/6_global_place.odb OUTPUT=$@ CHAINS=$(FLOW)/scan_chains.txt)
$(BUILD)/stamps/scan_chains.sum: $(FLOW)/6_global_place.odb

STAMP_FILES_place = $(FLOW)/7_scan_chains.odb flow/libraries.tcl flow/detail_place.tcl constraints/tmu_func.sdc flow/scan_enable.tcl
place: $(FLOW)/8_place.odb
$(FLOW)/8_place.odb: $(BUILD)/stamps/place.sum
	$(call run_stage,flow/detail_place.tcl,8_place,INPUT=$(FLOW)/7_scan_chains.odb OUTPUT=$@)
$(BUILD)/stamps/place.sum: $(FLOW)/7_scan_chains.odb

# REPORTS
# Slow-corner timing, utilization and global-route congestion of the placed design, and a layout picture.
STAMP_FILES_report = $(FLOW)/8_place.odb flow/libraries.tcl flow/report_place.tcl flow/geometry.tcl flow/picture.py \
	constraints/tmu_func.sdc
report: $(BUILD)/reports/place/summary.txt
$(BUILD)/reports/place/summary.txt: $(BUILD)/stamps/report.sum
	$(call run_stage,flow/report_place.tcl,9_report,INPUT=$(FLOW)/8_place.odb OUTPUT=$(BUILD)/reports/place/trial_route.odb REPORTS=$(BUILD)/reports/place)
	$(call run_stage,flow/geometry.tcl,9_geometry,INPUT=$(FLOW)/8_place.odb GEOMETRY=$(BUILD)/reports/place/geometry.tsv)
	klayout -b -rd geometry=$(BUILD)/reports/place/geometry.tsv -rd picture=$(BUILD)/reports/place/layout.png -r flow/picture.py
	cat $@
$(BUILD)/stamps/report.sum: $(FLOW)/8_place.odb

# CI
# Through global placement and scan stitching, in both modes: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply. Then the floorplan check and signoff's early run.
ci-flow: $(FLOW)/7_scan_chains.odb
	for mode in func shift; do \
	  $(call run_stage,flow/ci_checks.tcl,ci_$$mode,INPUT=$< MODE=$$mode SDC=constraints/tmu_$$mode.sdc) || exit 1; \
	  if grep -E 'STA-[0-9]+\].*not found' $(BUILD)/logs/ci_$$mode.log; then echo "FAIL constraints match nothing"; exit 1; fi; \
	  grep 'ci checks passed' $(BUILD)/logs/ci_$$mode.log; \
	done
	$(MAKE) --no-print-directory check-floorplan DATABASE=$< STAGE=--global
	$(MAKE) --no-print-directory early DATABASE=$<

# The floorplan check reads the legal placement by default. STAGE=--global takes a global placement.
DATABASE ?= $(FLOW)/8_place.odb
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(STAGE) $(DATABASE)

early:
	signoff run signoff/tmu.toml --early $(DATABASE) --out $(BUILD)/signoff/early

# PIN ORDER
# The order and position of every pin, written from the pins stage's database into the documents.
pin-order: $(FLOW)/3_pins.odb
	openroad -python -no_splash -exit scripts/pin_order.py $< doc/pin_order.rst

# FUNCTION AND DOCUMENTS
ci-function:
	signoff run signoff/tmu.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function
	scripts/check_clear_mutants.sh . $(BUILD)/clear-mutants

# Hand-made mutants of the count clear (tests/cases/clear_mutants), each of which the bench must catch; five
# Verilator builds side by side, one core each.
clear-mutants:
	scripts/check_clear_mutants.sh . $(BUILD)/clear-mutants

xprop:
	scripts/check_xprop.sh

docs:
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file > /dev/null || exit 1; done

# The test command of CI. The function checks and the flow run side by side, each with a pinned share of
# the cores, and each part's output is printed whole when it ends.
CI_THREADS ?= 7
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=target THREADS=$(CI_THREADS) docs xprop ci-function ci-flow

# HAND-OFF VIEWS
# SPEF and a late and an early Liberty model for each corner, each corner in a session of its own, with the
# abstract LEF and the functional SDC from the typical one, then the shift SDC, GDS, netlist and scan chain list.
# Each view is then checked against the final database. Every check runs even when an earlier one fails, and the
# target fails if any did. The figures are in the views folder's check.txt. The routing stages' stamps hold the
# thread count, so the views are made with the THREADS of the run they read, or make routes the block again.
# Arguments: final database, its folder, views folder, log name.
define make_views
	for process in SS TT FF; do \
	  $(call run_stage,flow/views.tcl,$(4)_$$process,INPUT=$(1) VIEWS=$(3) PROCESS=$$process) || exit 1; \
	done
	$(call run_stage,flow/views.tcl,$(4)_shift,INPUT=$(1) VIEWS=$(3) PROCESS=TT MODE=shift)
	cp $(2)/13_final.gds $(3)/tmu.gds
	cp $(2)/13_final.v $(3)/tmu.v
	cp $(2)/scan_chains_cts.txt $(3)/scan_chains.txt
	rm -f $(3)/check.txt
	status=0; \
	for check in "timing SS" "timing TT" "timing FF" layout; do \
	  log=$(BUILD)/logs/$(4)_check_$$(echo $$check | tr ' ' _).log; \
	  $(OPENROAD) -python scripts/check_views.py $$check $(1) $(3) > $$log 2>&1 || { status=1; tail -3 $$log; }; \
	done; \
	cat $(3)/check.txt; \
	exit $$status
endef

VIEWS := $(BUILD)/views
views: $(FLOW)/13_final.odb
	$(call make_views,$<,$(FLOW),$(VIEWS),14_views)

# SIGN-OFF
# The block to GDS, the sign-off command on it, then the project's own checks. Each check runs even when an
# earlier one fails, and the target fails if any did. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv, which the sign-off's record check compares with later.
signoff: $(FLOW)/13_final.odb
	status=0; \
	$(MAKE) --no-print-directory $(BUILD)/reports/final/tmu.lef || status=1; \
	python3 scripts/check_abstract.py tests/cases/tmu_1_1.lef $(BUILD)/reports/final/tmu.lef || status=1; \
	scripts/check_xprop.sh || status=1; \
	python3 scripts/vt_share.py $(FLOW)/13_final.v || status=1; \
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(FLOW)/13_final.odb || status=1; \
	$(MAKE) --no-print-directory check-scan || status=1; \
	openroad -python -no_splash -exit scripts/list_spares.py $(FLOW)/13_final.odb $(BUILD)/reports/final/spares.txt \
		|| status=1; \
	$(MAKE) --no-print-directory report-targets || status=1; \
	signoff run signoff/tmu.toml -j $(THREADS) -D build=$(BUILD) --out $(BUILD)/signoff/tmu $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# RELEASE TARGETS
# Clock figures of the extracted final database, the hold cells of each stage and the congestion at global
# route, checked against the release's targets. The figures are in the folder's targets.txt. As for the views,
# THREADS must be the build's, or make routes the block again.
TARGET_REPORTS := $(BUILD)/reports/targets
HOLD_DATABASES := 9_cts 10_groute 11_droute 11_eco 13_final
report-targets: $(foreach stage,$(HOLD_DATABASES),$(FLOW)/$(stage).odb)
	mkdir -p $(TARGET_REPORTS)
	$(call run_stage,flow/report_clock.tcl,15_targets_clock,INPUT=$(FLOW)/13_final.odb SDC=$(MODE_SDC) \
		REPORT=$(TARGET_REPORTS)/clock.txt SCRATCH=$(TARGET_REPORTS))
	for stage in $(HOLD_DATABASES); do \
	  $(call run_stage,flow/report_hold_cells.tcl,15_targets_hold_$$stage,INPUT=$(FLOW)/$$stage.odb \
	    REPORT=$(TARGET_REPORTS)/hold_$$stage.txt) || exit 1; \
	done
	python3 scripts/check_targets.py $(TARGET_REPORTS) $(BACKEND_REPORTS) > $(TARGET_REPORTS)/targets.txt; \
	status=$$?; cat $(TARGET_REPORTS)/targets.txt; exit $$status

# ABSTRACT
# The final database's abstract, written as the views write theirs, for the comparison with release 1.1's.
$(BUILD)/reports/final/tmu.lef: $(FLOW)/13_final.odb flow/libraries.tcl flow/abstract.tcl flow/abstract_lef.tcl
	rm -f $@
	$(call run_stage,flow/abstract.tcl,13_abstract,INPUT=$< LEF=$@.new)
	mv $@.new $@

# EARLIER RELEASES
# Each release is rebuilt and judged from an exported tree of its own commit in build/, with its own build
# folder there, by the sign-off target of that commit. Release 1.1's target builds release 1.0 first and makes
# the ECO on its final database. RELEASE_GOAL=TARGETS stops at other targets of that commit.
RELEASE_1.0 := f1264f9
RELEASE_1.1 := 3fac1ae
RELEASE_GOAL ?= signoff
release-1.0 release-1.1: release-%:
	rm -rf $(BUILD)/release-$*
	mkdir -p $(BUILD)/release-$*
	git archive $(RELEASE_$*) | tar -x -C $(BUILD)/release-$*
	$(MAKE) -C $(BUILD)/release-$* $(RELEASE_GOAL) THREADS=$(THREADS)

# ECO SOURCES
# A change to the released block is made as patches in eco/ applied to a copy of rtl/, model/ and tb/, which is
# synthesized with the same settings and changed on the final database by the ECO stages in flow/eco.mk.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
STAMP_FILES_eco_source = $(ECO_PATCHES) design.json scripts/eco_design.py $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/models/*.v))
eco-source: $(ECO)/design.json
$(ECO)/design.json: $(BUILD)/stamps/eco_source.sum
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl model tb $(ECO)/src
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO)/src -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO)/src $@

# The same synthesis rule, run on the patched copy with its own build folder.
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO)/design.json'))['files']))")
eco-synth: $(ECO)/synth/tmu.v

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(FLOW) $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports
include flow/backend.mk
include flow/eco.mk
include flow/scan_check.mk
