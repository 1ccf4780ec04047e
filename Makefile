# ----------------------------------------------------------------------------
# Makefile: synthesis, floorplan and placement of both levels
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.ONESHELL:

PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
export PLATFORM_DIR

BUILD        ?= build
LANE_DIR     := $(BUILD)/vsu_lane
TOP_DIR      := $(BUILD)/vsu_top

# ----------------------------------------------------------------------------
# Kit views at the SS corner
# ----------------------------------------------------------------------------
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
VTS          := RVT LVT SLVT
corner_libs   = $(foreach vt,$(VTS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS    := $(call corner_libs,SS)
SRAM_LIB     := $(LIB_DIR)/fakeregfile_64x64.lib
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     := $(LEF_DIR)/fakeregfile_64x64.lef
SENSOR_LEF   := views/droop_temp_sensor.lef
SENSOR_LIB   := views/droop_temp_sensor_ss.lib
LANE_LEF     := $(LANE_DIR)/vsu_lane.lef
LANE_LIB     := $(LANE_DIR)/vsu_lane_ss.lib
LANE_VIEWS   := $(foreach corner,ss tt ff,$(LANE_DIR)/vsu_lane_$(corner).lib)

# Cells without a scan twin or off the rising edge, and the fractional drives
# that crowd ASAP7 pin access
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
LANE_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL      ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
LANE_SDC     ?= constraints/vsu_lane.sdc
TOP_SDC      ?= constraints/vsu_top.sdc
SDC_HELPERS  ?= /opt/signoff

# The outline needs both levels' synthesis. OUTLINE_TOP may name another
# summary of the top while its RTL is not there.
OUTLINE_TOP  ?= $(TOP_DIR)/synth_summary.tcl

LANE_ESTIMATE := 22000
TOP_ESTIMATE  := 17000

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call stage,NAME,OUTPUTS,INPUTS,COMMAND,SETTINGS): runs COMMAND unless the
# outputs exist and the content of INPUTS and SETTINGS is unchanged.
define stage
	@stamp=$(1).stamp
	export STAMP_SETTINGS='$(strip $(5))'
	if scripts/stamp.sh check $$stamp $(2) -- $(3); then
	  echo "$(1): inputs unchanged"
	  exit 0
	fi
	mkdir -p $(dir $(1))
	start=$$SECONDS
	( $(4) ) 2>&1 | tee $(1).log
	scripts/stamp.sh write $$stamp -- $(3)
	echo "$(1): $$((SECONDS - start)) s" | tee -a $(1).log
endef

# Scripts that each layout stage reads
HOOKS        := $(sort $(wildcard tools/hooks/*.tcl))
READ_SCRIPTS := flow/common/read_design.tcl flow/common/settings.tcl $(HOOKS)
FLOORPLAN_SCRIPTS := $(READ_SCRIPTS) flow/common/outline.tcl flow/common/query.tcl \
                     flow/common/taps.tcl flow/common/scan_swap.tcl
PLACE_SCRIPTS := $(READ_SCRIPTS) flow/common/place.tcl flow/common/scan_stitch.tcl

FLOW_ENV = FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIB) $(wildcard $(SENSOR_LIB))" \
           FLOW_DONT_USE="$(DONT_USE)" \
           LANE_SUMMARY=$(LANE_DIR)/synth_summary.tcl \
           TOP_SUMMARY=$(OUTLINE_TOP)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_ENV = SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" SYNTH_SDC_DIR=$(SDC_HELPERS)

LANE_SYNTH = $(SYNTH_ENV) SYNTH_TOP=vsu_lane SYNTH_NETLIST=$(LANE_DIR)/synth.v \
             SYNTH_RTL="$(LANE_RTL)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
             SYNTH_SDC=$(LANE_SDC) $(SYNTH_RUN) && \
             scripts/netlist_area.tcl $(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl \
               $(LANE_ESTIMATE) "" $(CELL_LEFS) $(SRAM_LEF)

TOP_SYNTH  = $(SYNTH_ENV) SYNTH_TOP=vsu_top SYNTH_NETLIST=$(TOP_DIR)/synth.v \
             SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=vsu_lane \
             SYNTH_MACRO_LIBS="$(SRAM_LIB) $(wildcard $(SENSOR_LIB))" \
             SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) && \
             scripts/netlist_area.tcl $(TOP_DIR)/synth.v $(TOP_DIR)/synth_summary.tcl \
               $(TOP_ESTIMATE) vsu_lane $(CELL_LEFS) $(SRAM_LEF) $(wildcard $(SENSOR_LEF))

.PHONY: synth-lane synth-top
synth-lane:
	$(call stage,$(LANE_DIR)/synth,$(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl, \
	  $(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/netlist_area.tcl, \
	  $(LANE_SYNTH),$(CELL_LIBS) $(SYNTH_DONT_USE))

synth-top:
	$(call stage,$(TOP_DIR)/synth,$(TOP_DIR)/synth.v $(TOP_DIR)/synth_summary.tcl, \
	  $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk scripts/netlist_area.tcl, \
	  $(TOP_SYNTH),$(CELL_LIBS) $(SYNTH_DONT_USE))

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
LANE_ENV = $(FLOW_ENV) FLOW_LEVEL=vsu_lane FLOW_RESULTS=$(LANE_DIR) FLOW_SDC=$(LANE_SDC) \
           FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)"
LANE_FLOORPLAN := $(FLOORPLAN_SCRIPTS) $(addprefix flow/lane/,settings.tcl floorplan.tcl macros.tcl pins.tcl grid.tcl)
LANE_PLACE     := $(PLACE_SCRIPTS) flow/lane/settings.tcl flow/lane/place.tcl

.PHONY: floorplan-lane place-lane abstract-lane
floorplan-lane: synth-lane $(if $(filter $(TOP_DIR)/%,$(OUTLINE_TOP)),synth-top)
	$(call stage,$(LANE_DIR)/2_floorplan,$(LANE_DIR)/2_floorplan.odb, \
	  $(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl $(OUTLINE_TOP) \
	  $(LANE_SDC) $(LANE_FLOORPLAN), \
	  $(LANE_ENV) FLOW_NETLIST=$(LANE_DIR)/synth.v $(PNR_RUN) flow/lane/floorplan.tcl, \
	  $(DONT_USE))

place-lane: floorplan-lane
	$(call stage,$(LANE_DIR)/3_place,$(LANE_DIR)/3_place.odb, \
	  $(LANE_DIR)/2_floorplan.odb $(LANE_SDC) $(LANE_PLACE), \
	  $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/2_floorplan.odb $(PNR_RUN) flow/lane/place.tcl, \
	  $(DONT_USE))

# One session a corner, so that each view keeps its own clock-to-output.
ABSTRACT = $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/3_place.odb FLOW_CORNER=$(1) \
           FLOW_LIBS="$(call corner_libs,$(2)) $(SRAM_LIB)" $(PNR_RUN) flow/lane/abstract.tcl

abstract-lane: place-lane
	$(call stage,$(LANE_DIR)/4_abstract,$(LANE_LEF) $(LANE_VIEWS), \
	  $(LANE_DIR)/3_place.odb $(LANE_SDC) $(READ_SCRIPTS) flow/lane/abstract.tcl, \
	  $(call ABSTRACT,ss,SS) && $(call ABSTRACT,tt,TT) && $(call ABSTRACT,ff,FF), \
	  $(DONT_USE))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
TOP_ENV = $(FLOW_ENV) FLOW_LEVEL=vsu_top FLOW_RESULTS=$(TOP_DIR) FLOW_SDC=$(TOP_SDC) \
          FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIB) $(SENSOR_LIB) $(LANE_LIB)" \
          FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)"
TOP_FLOORPLAN := $(FLOORPLAN_SCRIPTS) $(addprefix flow/top/,settings.tcl floorplan.tcl macros.tcl pins.tcl grid.tcl)
TOP_PLACE     := $(PLACE_SCRIPTS) flow/top/settings.tcl flow/top/place.tcl

.PHONY: floorplan-top place-top
floorplan-top: synth-top abstract-lane
	$(call stage,$(TOP_DIR)/2_floorplan,$(TOP_DIR)/2_floorplan.odb, \
	  $(TOP_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl $(TOP_DIR)/synth_summary.tcl \
	  $(LANE_LEF) $(LANE_LIB) $(SENSOR_LEF) $(SENSOR_LIB) $(TOP_SDC) $(TOP_FLOORPLAN), \
	  $(TOP_ENV) FLOW_NETLIST=$(TOP_DIR)/synth.v $(PNR_RUN) flow/top/floorplan.tcl, \
	  $(DONT_USE))

place-top: floorplan-top
	$(call stage,$(TOP_DIR)/3_place,$(TOP_DIR)/3_place.odb, \
	  $(TOP_DIR)/2_floorplan.odb $(LANE_LIB) $(TOP_SDC) $(TOP_PLACE), \
	  $(TOP_ENV) FLOW_INPUT_DB=$(TOP_DIR)/2_floorplan.odb $(PNR_RUN) flow/top/place.tcl, \
	  $(DONT_USE))

# ----------------------------------------------------------------------------
# Placed timing in the sign-off modes
# ----------------------------------------------------------------------------
MODE_RUN = $(PNR_RUN) flow/common/report_modes.tcl

.PHONY: timing-lane timing-top
timing-lane: place-lane
	for mode in func shift; do
	  TIMING_MODE=$$mode $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/3_place.odb $(MODE_RUN) 2>&1 | tee $(LANE_DIR)/timing_$$mode.log
	done

timing-top: place-top
	for mode in func shift; do
	  TIMING_MODE=$$mode $(TOP_ENV) FLOW_INPUT_DB=$(TOP_DIR)/3_place.odb $(MODE_RUN) 2>&1 | tee $(TOP_DIR)/timing_$$mode.log
	done

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
CHECK_RUN = $(PNR_RUN) scripts/check_floorplan.tcl
BAD_CASE  := tests/cases/bad_lane_floorplan.def

.PHONY: check-floorplan check-floorplan-lane check-floorplan-top check-floorplan-fails
check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane: place-lane
	CHECK_LEVEL=vsu_lane CHECK_DB=$(LANE_DIR)/3_place.odb $(CHECK_RUN)

check-floorplan-top: place-top
	CHECK_LEVEL=vsu_top CHECK_DB=$(TOP_DIR)/3_place.odb $(CHECK_RUN)

# The check must reject a layout that breaks the floorplan and scan rules.
check-floorplan-fails:
	@if CHECK_LEVEL=vsu_lane CHECK_DB=$(BAD_CASE) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    $(CHECK_RUN); then
	  echo "check-floorplan-fails: $(BAD_CASE) passed the check"
	  exit 1
	fi
	echo "check-floorplan-fails: $(BAD_CASE) rejected as it must be"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_RUN = $(VIEW_RUN) scripts/picture.tcl

.PHONY: pictures
pictures: place-lane place-top
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" PICTURE_DEF=$(LANE_DIR)/3_place.def \
	  PICTURE_PNG=$(LANE_DIR)/vsu_lane.png PICTURE_RESOLUTION=0.08 $(PICTURE_RUN)
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)" PICTURE_DEF=$(TOP_DIR)/3_place.def \
	  PICTURE_PNG=$(TOP_DIR)/vsu_top.png PICTURE_RESOLUTION=0.30 $(PICTURE_RUN)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
include tools/equiv.mk

# ----------------------------------------------------------------------------
# Installed tools
# ----------------------------------------------------------------------------
.PHONY: check-tools
check-tools:
	for tool in $(TOOLS) verilator signoff tclsh; do
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }
	done

# ----------------------------------------------------------------------------
# Four-state reset and scan shift checks
# ----------------------------------------------------------------------------
include tools/checks.mk
