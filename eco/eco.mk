# ----------------------------------------------------------------------------
# eco.mk: release 1.2 sticky droop bit on the routed top
# ----------------------------------------------------------------------------

ECO_DIR      := $(BUILD)/vsu_top_eco
ECO_SRC      := $(BUILD)/eco/src
ECO_PATCHES  := eco/rtl.patch eco/tb.patch

ECO_RTL      := $(foreach file,$(TOP_RTL),$(ECO_SRC)/$(file))

# ----------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ----------------------------------------------------------------------------
.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < eco/tb.patch

# ----------------------------------------------------------------------------
# Synthesis of the patched top
# ----------------------------------------------------------------------------
# The netlist names the new registers as the ECO stage places them, and is
# the sign-off's reference for the changed top.
ECO_SYNTH = $(SYNTH_ENV) SYNTH_TOP=vsu_top SYNTH_NETLIST=$(ECO_DIR)/synth.v \
            SYNTH_RTL="$(ECO_RTL)" SYNTH_BLACKBOXES=vsu_lane \
            SYNTH_MACRO_LIBS="$(SRAM_LIB) $(wildcard $(SENSOR_LIB))" \
            SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN)

.PHONY: eco-synth
eco-synth: eco-sources
	$(call stage,$(ECO_DIR)/synth,$(ECO_DIR)/synth.v, \
	  $(ECO_RTL) $(TOP_SDC) $(SRAM_LIB) $(SENSOR_LIB) $(SYNTH_SCRIPT) tools/tools.mk, \
	  $(ECO_SYNTH),$(CELL_LIBS) $(SYNTH_DONT_USE))

# How far synthesis of the patched RTL moves from the frozen netlist
.PHONY: eco-synth-compare
eco-synth-compare: eco-synth synth-top
	python3 scripts/netlist_compare.py $(TOP_DIR)/synth.v $(ECO_DIR)/synth.v

# ----------------------------------------------------------------------------
# ECO stage on release 1.1's routed top
# ----------------------------------------------------------------------------
ECO_ENV = $(TOP_CLOSE_ENV) FLOW_RESULTS=$(ECO_DIR)

.PHONY: eco-route eco-final
eco-route: final-top
	$(call stage,$(ECO_DIR)/7_eco,$(ECO_DIR)/7_eco.odb, \
	  $(TOP_DIR)/7_eco.odb $(TOP_SDC) $(TOP_CLOSE) flow/eco/sticky_droop.tcl, \
	  $(ECO_ENV) FLOW_INPUT_DB=$(TOP_DIR)/7_eco.odb $(PNR_RUN) flow/eco/sticky_droop.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

ECO_GDS_ENV = GDS_DEF=$(ECO_DIR)/final.def GDS_OUT=$(ECO_DIR)/final.gds \
              GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)" \
              GDS_CELLS="$(CELL_GDS) $(LANE_DIR)/final.gds"

eco-final: eco-route eco-synth
	$(call stage,$(ECO_DIR)/8_final,$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.gds, \
	  $(ECO_DIR)/7_eco.odb $(LANE_DIR)/final.gds $(READ_SCRIPTS) flow/common/final.tcl scripts/gds_merge.py, \
	  $(TOP_ENV) FLOW_RESULTS=$(ECO_DIR) FLOW_INPUT_DB=$(ECO_DIR)/7_eco.odb $(PNR_RUN) flow/common/final.tcl && \
	  $(ECO_GDS_ENV) $(GDS_RUN) scripts/gds_merge.py, \
	  $(CELL_GDS))

# ----------------------------------------------------------------------------
# Own checks on the changed top
# ----------------------------------------------------------------------------
# Each runs the release 1.1 rule on the ECO's folder. The base stages that
# those rules depend on are built already, so the inner make takes them as
# done (-o) rather than rebuilding them in the ECO's folder.
ECO_FLAT_DIR := $(ECO_DIR)/flat
ECO_MAKE      = $(MAKE) TOP_DIR=$(ECO_DIR) -o final-top -o abstract-lane -o place-top

.PHONY: eco-abstract eco-flat-timing eco-check-floorplan eco-scan-shift eco-xcheck eco-handoff
.PHONY: eco-model-check eco-port-coverage eco-checks
eco-abstract: eco-final abstract-lane
	$(ECO_MAKE) abstract-top

eco-flat-timing: eco-final
	$(ECO_MAKE) flat-timing FLAT_DIR=$(ECO_FLAT_DIR)

eco-check-floorplan: eco-route
	$(ECO_MAKE) check-floorplan-top CHECK_TOP_DB=$(ECO_DIR)/7_eco.odb

eco-scan-shift: eco-route
	$(ECO_MAKE) scan-shift-top SCAN_DIR=$(ECO_DIR)/scan \
	  SCAN_LANE_DB=$(LANE_DIR)/7_eco.odb SCAN_TOP_DB=$(ECO_DIR)/7_eco.odb

eco-xcheck: eco-sources
	$(MAKE) xcheck TOP_RTL="$(ECO_RTL)" XCHECK_DIR=$(ECO_DIR)/xcheck

eco-handoff: eco-abstract
	$(ECO_MAKE) -o abstract-top handoff

eco-model-check: eco-abstract eco-flat-timing
	$(ECO_MAKE) -o abstract-top -o flat-timing model-check \
	  MODEL_CHECK_FLAT=$(ECO_FLAT_DIR) MODEL_CHECK_DIR=$(ECO_DIR)/model_check

eco-port-coverage: eco-handoff eco-flat-timing
	$(ECO_MAKE) port-coverage PORT_COVERAGE_FLAT=$(ECO_FLAT_DIR) PORT_COVERAGE_DIR=$(ECO_DIR)/port_coverage

# Layout picture of the changed top
ECO_PICTURE = PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)" \
              PICTURE_DEF=$(ECO_DIR)/final.def $(PICTURE_RUN)

.PHONY: eco-pictures
eco-pictures: eco-final
	PICTURE_PNG=$(ECO_DIR)/vsu_top.png PICTURE_RESOLUTION=0.30 $(ECO_PICTURE)
