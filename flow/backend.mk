# CLOCK TREE, ROUTING, FILL AND FINAL VIEWS
# Included by the Makefile after the placement stages. Each stage reads the previous database and reruns only
# when the content of its inputs changes, through the same stamps as the earlier stages. The functional SDC
# is the one the tree and the repairs are built for.
MODE_SDC ?= constraints/tmu_func.sdc
BACKEND_REPORTS := $(BUILD)/reports/backend

.PHONY: cts groute droute eco fill final pictures

STAMP_FILES_cts = $(FLOW)/8_place.odb flow/corners.tcl flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl \
	flow/scan_reorder.tcl $(MODE_SDC)
cts: $(FLOW)/9_cts.odb
$(FLOW)/9_cts.odb: $(BUILD)/stamps/cts.sum
	mkdir -p $(BACKEND_REPORTS)
	$(call run_stage,flow/cts.tcl,9_cts,INPUT=$(FLOW)/8_place.odb OUTPUT=$@ SDC=$(MODE_SDC) REPORTS=$(BACKEND_REPORTS))
$(BUILD)/stamps/cts.sum: $(FLOW)/8_place.odb

STAMP_FILES_groute = $(FLOW)/9_cts.odb flow/corners.tcl flow/global_route.tcl $(MODE_SDC)
groute: $(FLOW)/10_groute.odb
$(FLOW)/10_groute.odb: $(BUILD)/stamps/groute.sum
	$(call run_stage,flow/global_route.tcl,10_groute,INPUT=$(FLOW)/9_cts.odb OUTPUT=$@ SDC=$(MODE_SDC) REPORTS=$(BACKEND_REPORTS) QT_QPA_PLATFORM=offscreen)
$(BUILD)/stamps/groute.sum: $(FLOW)/9_cts.odb

STAMP_VARS_droute = $(THREADS)
STAMP_FILES_droute = $(FLOW)/10_groute.odb flow/corners.tcl flow/detail_route.tcl $(MODE_SDC)
droute: $(FLOW)/11_droute.odb
$(FLOW)/11_droute.odb: $(BUILD)/stamps/droute.sum
	$(call run_stage,flow/detail_route.tcl,11_droute,INPUT=$(FLOW)/10_groute.odb OUTPUT=$@ SDC=$(MODE_SDC) REPORTS=$(BACKEND_REPORTS) THREADS=$(THREADS))
$(BUILD)/stamps/droute.sum: $(FLOW)/10_groute.odb

# The ECO stage repairs the last violations on the routed database and reroutes only the nets it touched.
STAMP_VARS_eco = $(THREADS)
STAMP_FILES_eco = $(FLOW)/11_droute.odb flow/corners.tcl flow/eco.tcl $(MODE_SDC)
eco: $(FLOW)/11_eco.odb
$(FLOW)/11_eco.odb: $(BUILD)/stamps/eco.sum
	$(call run_stage,flow/eco.tcl,11_eco,INPUT=$(FLOW)/11_droute.odb OUTPUT=$@ SDC=$(MODE_SDC) REPORTS=$(BACKEND_REPORTS) THREADS=$(THREADS))
$(BUILD)/stamps/eco.sum: $(FLOW)/11_droute.odb

STAMP_FILES_fill = $(FLOW)/11_eco.odb flow/libraries.tcl flow/fill.tcl
fill: $(FLOW)/12_fill.odb
$(FLOW)/12_fill.odb: $(BUILD)/stamps/fill.sum
	$(call run_stage,flow/fill.tcl,12_fill,INPUT=$(FLOW)/11_eco.odb OUTPUT=$@)
$(BUILD)/stamps/fill.sum: $(FLOW)/11_eco.odb

# The final stage also writes 13_final.def, 13_final.v and 13_final.gds beside the database.
STAMP_FILES_final = $(FLOW)/12_fill.odb flow/libraries.tcl flow/final.tcl
final: $(FLOW)/13_final.odb
$(FLOW)/13_final.odb: $(BUILD)/stamps/final.sum
	$(call run_stage,flow/final.tcl,13_final,INPUT=$(FLOW)/12_fill.odb OUTPUT=$@)
$(BUILD)/stamps/final.sum: $(FLOW)/12_fill.odb

# PICTURES
# The final layout and the congestion map at global route, small enough to commit to runs/.
pictures: $(FLOW)/13_final.odb
	mkdir -p $(BUILD)/reports/final
	$(call run_stage,flow/geometry.tcl,13_geometry,INPUT=$< GEOMETRY=$(BUILD)/reports/final/geometry.tsv)
	klayout -b -rd geometry=$(BUILD)/reports/final/geometry.tsv -rd picture=$(BUILD)/reports/final/layout.png -r flow/picture.py
	convert $(BACKEND_REPORTS)/congestion.png -resize 900x -colors 64 $(BUILD)/reports/final/congestion.png
