# ----------------------------------------------------------------------------
# Makefile: synthesis, layout and views of both levels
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
# The SRAM's views are the project's (scripts/sram_views.tcl): the kit's
# typical timing at each corner's conditions, without power.
sram_lib      = views/fakeregfile_64x64_$(1).lib
SRAM_LIB     := $(call sram_lib,ss)
SRAM_FAST    := $(call sram_lib,ff)
FAST_LIBS    := $(call corner_libs,FF) $(SRAM_FAST)
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF     := $(LEF_DIR)/fakeregfile_64x64.lef
SENSOR_LEF   := views/droop_temp_sensor.lef
SENSOR_LIB   := views/droop_temp_sensor_ss.lib
SENSOR_FAST  := views/droop_temp_sensor_ff.lib
LANE_LEF     := $(LANE_DIR)/vsu_lane.lef
LANE_LIB     := $(LANE_DIR)/vsu_lane_ss.lib
LANE_VIEWS   := $(foreach corner,ss tt ff,$(LANE_DIR)/vsu_lane_$(corner).lib)
LANE_CLOCK   := $(LANE_DIR)/vsu_lane_ss_clock.tcl
# Lane chain lengths, written by the lane's scan stitch
LANE_CHAINS  := $(LANE_DIR)/scan_chains.tsv

# Cells without a scan twin or off the rising edge, and the fractional drives
# that crowd ASAP7 pin access
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL*
SYNTH_DONT_USE := $(DONT_USE) SDF*
# The layout tool's timing views leave out the full adder's arc from CON to
# SN, so a port path through an adder reads optimistic in a view (st_credit
# through the top's credit counter, 6.2 ps at SS). Neither level uses the
# cell, so that the top's sign-off and flat timing, which read the lanes
# through their views, and integration, which reads the top's, take no
# optimistic arc.
ADDER_DONT_USE := FAx1*

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
LANE_RTL     ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL      ?= $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))
LANE_SDC     ?= constraints/vsu_lane.sdc
TOP_SDC      ?= constraints/vsu_top.sdc
SDC_HELPERS  ?= /opt/signoff

# Speed grades. One layout serves both; synthesis and layout work against
# the faster grade's constraints (CLOCK_GRADE in the SDCs), and sign-off and
# flat timing run at both.
GRADE        := 1100mhz
GRADES       := 1000mhz 1100mhz
# Sign-off configuration of each level and grade
grade_config  = signoff/$(1)$(if $(filter 1100mhz,$(2)),_1100mhz).toml

LANE_ESTIMATE := 22000
TOP_ESTIMATE  := 17000

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call stage,NAME,OUTPUTS,INPUTS,COMMAND,SETTINGS): runs COMMAND unless the
# outputs exist and the content of INPUTS and SETTINGS is unchanged. The
# inputs' content is recorded as the stage starts, so an input edited while
# the stage runs makes the next call run it again.
define stage
	@stamp=$(1).stamp
	export STAMP_SETTINGS='$(strip $(5)) grade=$(GRADE)'
	if scripts/stamp.sh check $$stamp $(2) -- $(3); then
	  echo "$(1): inputs unchanged"
	  exit 0
	fi
	mkdir -p $(dir $(1))
	scripts/stamp.sh start $$stamp -- $(3)
	start=$$SECONDS
	( $(4) ) 2>&1 | tee $(1).log
	scripts/stamp.sh write $$stamp
	echo "$(1): $$((SECONDS - start)) s" | tee -a $(1).log
endef

# Scripts that each layout stage reads
HOOKS        := $(sort $(wildcard tools/hooks/*.tcl))
READ_SCRIPTS := flow/common/read_design.tcl flow/common/settings.tcl $(HOOKS)
FLOORPLAN_SCRIPTS := $(READ_SCRIPTS) flow/common/outline.tcl flow/common/query.tcl \
                     flow/common/taps.tcl flow/common/scan_swap.tcl
PLACE_SCRIPTS := $(READ_SCRIPTS) flow/common/place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
CLOSE_SCRIPTS := $(READ_SCRIPTS) flow/common/report_stage.tcl flow/common/extract.tcl

FLOW_ENV = FLOW_DONT_USE="$(DONT_USE)" CLOCK_GRADE=$(GRADE)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_ENV = CLOCK_GRADE=$(GRADE) SYNTH_CELL_LIBS="$(CELL_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" SYNTH_SDC_DIR=$(SDC_HELPERS)

LANE_SYNTH = $(SYNTH_ENV) SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(ADDER_DONT_USE)" SYNTH_TOP=vsu_lane SYNTH_NETLIST=$(LANE_DIR)/synth.v \
             SYNTH_RTL="$(LANE_RTL)" SYNTH_MACRO_LIBS="$(SRAM_LIB)" \
             SYNTH_SDC=$(LANE_SDC) $(SYNTH_RUN) && \
             scripts/netlist_area.tcl $(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl \
               $(LANE_ESTIMATE) "" $(CELL_LEFS) $(SRAM_LEF)

TOP_SYNTH  = $(SYNTH_ENV) SYNTH_DONT_USE="$(SYNTH_DONT_USE) $(ADDER_DONT_USE)" \
             SYNTH_TOP=vsu_top SYNTH_NETLIST=$(TOP_DIR)/synth.v \
             SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=vsu_lane \
             SYNTH_MACRO_LIBS="$(SRAM_LIB) $(wildcard $(SENSOR_LIB))" \
             SYNTH_SDC=$(TOP_SDC) $(SYNTH_RUN) && \
             scripts/netlist_area.tcl $(TOP_DIR)/synth.v $(TOP_DIR)/synth_summary.tcl \
               $(TOP_ESTIMATE) vsu_lane $(CELL_LEFS) $(SRAM_LEF) $(wildcard $(SENSOR_LEF))

.PHONY: synth-lane synth-top
synth-lane:
	$(call stage,$(LANE_DIR)/synth,$(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl, \
	  $(LANE_RTL) $(LANE_SDC) $(SRAM_LIB) $(SYNTH_SCRIPT) tools/tools.mk scripts/netlist_area.tcl, \
	  $(LANE_SYNTH),$(CELL_LIBS) $(SYNTH_DONT_USE) $(ADDER_DONT_USE))

synth-top:
	$(call stage,$(TOP_DIR)/synth,$(TOP_DIR)/synth.v $(TOP_DIR)/synth_summary.tcl, \
	  $(TOP_RTL) $(TOP_SDC) $(SRAM_LIB) $(SENSOR_LIB) $(SYNTH_SCRIPT) tools/tools.mk scripts/netlist_area.tcl, \
	  $(TOP_SYNTH),$(CELL_LIBS) $(SYNTH_DONT_USE) $(ADDER_DONT_USE))

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
LANE_ENV = $(FLOW_ENV) FLOW_LEVEL=vsu_lane FLOW_RESULTS=$(LANE_DIR) FLOW_SDC=$(LANE_SDC) \
           FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIB)" \
           FLOW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)"
LANE_FLOORPLAN := $(FLOORPLAN_SCRIPTS) $(addprefix flow/lane/,settings.tcl floorplan.tcl macros.tcl pins.tcl grid.tcl)
LANE_PLACE     := $(PLACE_SCRIPTS) flow/lane/settings.tcl flow/lane/place.tcl

.PHONY: floorplan-lane place-lane abstract-lane
floorplan-lane: synth-lane
	$(call stage,$(LANE_DIR)/2_floorplan,$(LANE_DIR)/2_floorplan.odb, \
	  $(LANE_DIR)/synth.v $(LANE_DIR)/synth_summary.tcl $(LANE_SDC) $(SRAM_LIB) $(LANE_FLOORPLAN), \
	  $(LANE_ENV) FLOW_NETLIST=$(LANE_DIR)/synth.v FLOW_SUMMARY=$(LANE_DIR)/synth_summary.tcl \
	  $(PNR_RUN) flow/lane/floorplan.tcl, \
	  $(DONT_USE))

place-lane: floorplan-lane
	$(call stage,$(LANE_DIR)/3_place,$(LANE_DIR)/3_place.odb $(LANE_CHAINS), \
	  $(LANE_DIR)/2_floorplan.odb $(LANE_SDC) $(SRAM_LIB) $(LANE_PLACE), \
	  $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/2_floorplan.odb $(PNR_RUN) flow/lane/place.tcl, \
	  $(DONT_USE))

# ----------------------------------------------------------------------------
# Lane clock tree, routing and ECO
# ----------------------------------------------------------------------------
LANE_CLOSE_ENV = $(LANE_ENV) FLOW_FAST_LIBS="$(FAST_LIBS)"
LANE_CLOSE     := $(CLOSE_SCRIPTS) flow/lane/settings.tcl

# Sign-off's func and shift modes on the ECO's database and extraction, one
# session a mode, apart from the ECO stage so that a report change leaves
# the database and later stages alone
MODE_RUN     = $(PNR_RUN) flow/common/report_modes.tcl
MODE_SCRIPTS := flow/common/report_modes.tcl flow/common/report_stage.tcl flow/common/settings.tcl
mode_reports  = $(foreach mode,func shift,$(1)/eco_$(mode)_setup.rpt $(1)/eco_$(mode)_hold.rpt)
eco_modes     = for mode in func shift; do \
                  TIMING_MODE=$$mode $(1) FLOW_INPUT_DB=$(2)/7_eco.odb FLOW_SPEF=$(2)/7_eco.spef \
                    FLOW_STAGE=eco $(MODE_RUN); \
                done

.PHONY: cts-lane groute-lane route-lane eco-lane eco-modes-lane final-lane
cts-lane: place-lane
	$(call stage,$(LANE_DIR)/4_cts,$(LANE_DIR)/4_cts.odb, \
	  $(LANE_DIR)/3_place.odb $(LANE_SDC) $(LANE_CLOSE) flow/common/cts.tcl flow/common/scan_reorder.tcl flow/lane/cts.tcl, \
	  $(LANE_CLOSE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/3_place.odb $(PNR_RUN) flow/lane/cts.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

groute-lane: cts-lane
	$(call stage,$(LANE_DIR)/5_groute,$(LANE_DIR)/5_groute.odb, \
	  $(LANE_DIR)/4_cts.odb $(LANE_SDC) $(LANE_CLOSE) flow/common/groute.tcl flow/lane/groute.tcl, \
	  $(LANE_CLOSE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/4_cts.odb $(PNR_RUN) flow/lane/groute.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

route-lane: groute-lane
	$(call stage,$(LANE_DIR)/6_route,$(LANE_DIR)/6_route.odb, \
	  $(LANE_DIR)/5_groute.odb $(LANE_SDC) $(LANE_CLOSE) flow/common/route.tcl flow/lane/route.tcl, \
	  $(LANE_CLOSE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/5_groute.odb $(PNR_RUN) flow/lane/route.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

eco-lane: route-lane
	$(call stage,$(LANE_DIR)/7_eco,$(LANE_DIR)/7_eco.odb, \
	  $(LANE_DIR)/6_route.odb $(LANE_SDC) $(LANE_CLOSE) flow/common/eco.tcl flow/lane/eco.tcl, \
	  $(LANE_CLOSE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/6_route.odb $(PNR_RUN) flow/lane/eco.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

eco-modes-lane: eco-lane
	$(call stage,$(LANE_DIR)/7_eco_modes,$(call mode_reports,$(LANE_DIR)), \
	  $(LANE_DIR)/7_eco.odb $(LANE_DIR)/7_eco.spef $(LANE_SDC) $(SRAM_LIB) $(MODE_SCRIPTS), \
	  $(call eco_modes,$(LANE_CLOSE_ENV),$(LANE_DIR)), \
	  $(FAST_LIBS))

# GDS merge in KLayout
GDS_RUN       = klayout -zz -r

LANE_GDS_ENV = GDS_DEF=$(LANE_DIR)/final.def GDS_OUT=$(LANE_DIR)/final.gds \
               GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" GDS_CELLS="$(CELL_GDS)"

final-lane: eco-lane eco-modes-lane
	$(call stage,$(LANE_DIR)/8_final,$(LANE_DIR)/final.def $(LANE_DIR)/final.v $(LANE_DIR)/final.gds $(LANE_DIR)/spares.tsv, \
	  $(LANE_DIR)/7_eco.odb $(READ_SCRIPTS) flow/common/final.tcl scripts/gds_merge.py, \
	  $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/7_eco.odb $(PNR_RUN) flow/common/final.tcl && \
	  $(LANE_GDS_ENV) $(GDS_RUN) scripts/gds_merge.py, \
	  $(CELL_GDS))

# Views of the routed lane, one session a corner, so that each view keeps its
# own clock-to-output.
ABSTRACT = $(LANE_ENV) FLOW_INPUT_DB=$(LANE_DIR)/7_eco.odb FLOW_CORNER=$(1) \
           FLOW_LIBS="$(call corner_libs,$(2)) $(call sram_lib,$(1))" $(PNR_RUN) flow/lane/abstract.tcl

abstract-lane: final-lane
	$(call stage,$(LANE_DIR)/9_abstract,$(LANE_LEF) $(LANE_VIEWS) $(LANE_CLOCK), \
	  $(LANE_DIR)/7_eco.odb $(LANE_SDC) $(foreach corner,ss tt ff,$(call sram_lib,$(corner))) \
	  $(READ_SCRIPTS) flow/common/settings.tcl flow/lane/settings.tcl \
	  flow/common/extract.tcl flow/lane/abstract.tcl, \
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
	  $(TOP_DIR)/synth.v $(TOP_DIR)/synth_summary.tcl \
	  $(LANE_LEF) $(LANE_LIB) $(SENSOR_LEF) $(SENSOR_LIB) $(SRAM_LIB) $(TOP_SDC) $(TOP_FLOORPLAN), \
	  $(TOP_ENV) FLOW_NETLIST=$(TOP_DIR)/synth.v FLOW_SUMMARY=$(TOP_DIR)/synth_summary.tcl \
	  $(PNR_RUN) flow/top/floorplan.tcl, \
	  $(DONT_USE))

place-top: floorplan-top
	$(call stage,$(TOP_DIR)/3_place,$(TOP_DIR)/3_place.odb $(TOP_DIR)/scan_chains.tsv, \
	  $(TOP_DIR)/2_floorplan.odb $(LANE_LIB) $(SENSOR_LIB) $(SRAM_LIB) $(TOP_SDC) $(LANE_CHAINS) $(TOP_PLACE), \
	  $(TOP_ENV) FLOW_INPUT_DB=$(TOP_DIR)/2_floorplan.odb FLOW_LANE_CHAINS=$(LANE_CHAINS) $(PNR_RUN) flow/top/place.tcl, \
	  $(DONT_USE))

# ----------------------------------------------------------------------------
# Top clock tree, routing and ECO
# ----------------------------------------------------------------------------
TOP_CLOSE_ENV = $(TOP_ENV) FLOW_FAST_LIBS="$(FAST_LIBS) $(SENSOR_FAST) $(LANE_DIR)/vsu_lane_ff.lib" \
                FLOW_LANE_CLOCK=$(LANE_CLOCK) FLOW_LANE_CONFIG=$(call grade_config,vsu_lane,$(GRADE))
TOP_CLOSE    := $(CLOSE_SCRIPTS) flow/top/settings.tcl $(LANE_LIB) $(LANE_DIR)/vsu_lane_ff.lib \
                flow/top/lane_budgets.tcl flow/common/port_budgets.tcl $(call grade_config,vsu_lane,$(GRADE)) $(LANE_CLOCK)

.PHONY: cts-top groute-top route-top eco-top eco-modes-top final-top
cts-top: place-top
	$(call stage,$(TOP_DIR)/4_cts,$(TOP_DIR)/4_cts.odb, \
	  $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_CLOSE) flow/common/cts.tcl flow/common/scan_reorder.tcl flow/top/cts.tcl, \
	  $(TOP_CLOSE_ENV) FLOW_INPUT_DB=$(TOP_DIR)/3_place.odb $(PNR_RUN) flow/top/cts.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

groute-top: cts-top
	$(call stage,$(TOP_DIR)/5_groute,$(TOP_DIR)/5_groute.odb, \
	  $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_CLOSE) flow/common/groute.tcl flow/top/groute.tcl, \
	  $(TOP_CLOSE_ENV) FLOW_INPUT_DB=$(TOP_DIR)/4_cts.odb $(PNR_RUN) flow/top/groute.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

route-top: groute-top
	$(call stage,$(TOP_DIR)/6_route,$(TOP_DIR)/6_route.odb, \
	  $(TOP_DIR)/5_groute.odb $(TOP_SDC) $(TOP_CLOSE) flow/common/route.tcl flow/top/route.tcl, \
	  $(TOP_CLOSE_ENV) FLOW_INPUT_DB=$(TOP_DIR)/5_groute.odb $(PNR_RUN) flow/top/route.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

eco-top: route-top
	$(call stage,$(TOP_DIR)/7_eco,$(TOP_DIR)/7_eco.odb, \
	  $(TOP_DIR)/6_route.odb $(TOP_SDC) $(TOP_CLOSE) flow/common/eco.tcl flow/top/eco.tcl, \
	  $(TOP_CLOSE_ENV) FLOW_INPUT_DB=$(TOP_DIR)/6_route.odb $(PNR_RUN) flow/top/eco.tcl, \
	  $(DONT_USE) $(FAST_LIBS))

eco-modes-top: eco-top
	$(call stage,$(TOP_DIR)/7_eco_modes,$(call mode_reports,$(TOP_DIR)), \
	  $(TOP_DIR)/7_eco.odb $(TOP_DIR)/7_eco.spef $(TOP_SDC) $(SRAM_LIB) $(SENSOR_LIB) $(SENSOR_FAST) \
	  $(LANE_LIB) $(LANE_DIR)/vsu_lane_ff.lib $(MODE_SCRIPTS), \
	  $(call eco_modes,$(TOP_CLOSE_ENV),$(TOP_DIR)), \
	  $(FAST_LIBS))

TOP_GDS_ENV = GDS_DEF=$(TOP_DIR)/final.def GDS_OUT=$(TOP_DIR)/final.gds \
              GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)" \
              GDS_CELLS="$(CELL_GDS) $(LANE_DIR)/final.gds"

final-top: eco-top eco-modes-top final-lane
	$(call stage,$(TOP_DIR)/8_final,$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.gds $(TOP_DIR)/spares.tsv, \
	  $(TOP_DIR)/7_eco.odb $(LANE_DIR)/final.gds $(READ_SCRIPTS) flow/common/final.tcl scripts/gds_merge.py, \
	  $(TOP_ENV) FLOW_INPUT_DB=$(TOP_DIR)/7_eco.odb $(PNR_RUN) flow/common/final.tcl && \
	  $(TOP_GDS_ENV) $(GDS_RUN) scripts/gds_merge.py, \
	  $(CELL_GDS))

# ----------------------------------------------------------------------------
# Placed timing in the sign-off modes
# ----------------------------------------------------------------------------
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

# Placed databases by default; the whole sign-off passes the routed ones.
CHECK_LANE_DB ?= $(LANE_DIR)/3_place.odb
CHECK_TOP_DB  ?= $(TOP_DIR)/3_place.odb

check-floorplan-lane: place-lane
	CHECK_LEVEL=vsu_lane CHECK_DB=$(CHECK_LANE_DB) $(CHECK_RUN)

check-floorplan-top: place-top
	CHECK_LEVEL=vsu_top CHECK_DB=$(CHECK_TOP_DB) CHECK_LANE_CHAINS=$(LANE_CHAINS) $(CHECK_RUN)

# The check must reject a layout that breaks the floorplan and scan rules,
# and a placed top whose outline and lane origins stray from the settings.
check-floorplan-fails: check-floorplan-outline-fails outline-grid-fails check-chain-balance-fails \
                       check-spare-group-fails
	@if CHECK_LEVEL=vsu_lane CHECK_DB=$(BAD_CASE) CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    $(CHECK_RUN); then
	  echo "check-floorplan-fails: $(BAD_CASE) passed the check"
	  exit 1
	fi
	echo "check-floorplan-fails: $(BAD_CASE) rejected as it must be"

# u_lane1 one grid step east and the die one step wider must give exactly
# these two misses.
BAD_OUTLINE      := tests/cases/bad_top_outline.tcl
BAD_OUTLINE_DB   := $(TOP_DIR)/bad_outline.odb
BAD_OUTLINE_MISS := die area|u_lane1 origin

.PHONY: check-floorplan-outline-fails
check-floorplan-outline-fails: place-top
	@CASE_INPUT_DB=$(TOP_DIR)/3_place.odb CASE_OUTPUT_DB=$(BAD_OUTLINE_DB) $(PNR_RUN) $(BAD_OUTLINE) \
	  > $(TOP_DIR)/bad_outline_case.log 2>&1
	if CHECK_LEVEL=vsu_top CHECK_DB=$(BAD_OUTLINE_DB) CHECK_LANE_CHAINS=$(LANE_CHAINS) $(CHECK_RUN) > $(TOP_DIR)/bad_outline.log 2>&1; then
	  echo "check-floorplan-outline-fails: $(BAD_OUTLINE) passed the check"
	  exit 1
	fi
	misses=$$(grep "^MISS" $(TOP_DIR)/bad_outline.log || true)
	echo "$$misses"
	expected=$$(tr '|' '\n' <<< "$(BAD_OUTLINE_MISS)" | sort)
	found=$$(sed -E 's/^MISS +//; s/ {2,}.*//' <<< "$$misses" | sort)
	if [ "$$found" != "$$expected" ]; then
	  echo "check-floorplan-outline-fails: $(BAD_OUTLINE) failed on other items"
	  tail -n 20 $(TOP_DIR)/bad_outline.log
	  exit 1
	fi
	echo "check-floorplan-outline-fails: $(BAD_OUTLINE) rejected as it must be"

# The outline settings must keep the grid rules. The case moves u_lane2 half
# a grid step.
BAD_GRID := tests/cases/outline_off_grid.tcl

.PHONY: outline-grid-fails
outline-grid-fails:
	@if output=$$(tclsh $(BAD_GRID) 2>&1); then
	  echo "outline-grid-fails: $(BAD_GRID) passed the grid rules"
	  exit 1
	fi
	if ! grep -q "outline: u_lane2 at (261.576, 0.000) is off the 0.432 um grid" <<< "$$output"; then
	  echo "outline-grid-fails: $(BAD_GRID) failed elsewhere"
	  echo "$$output"
	  exit 1
	fi
	echo "outline-grid-fails: $(BAD_GRID) rejected as it must be"

# The top's chains must fall out of balance against a lane chain table
# whose chain 2 holds two flops more than the lane's own.
BAD_LANE_CHAINS := tests/cases/lane_chain_two_long.tsv

.PHONY: check-chain-balance-fails
check-chain-balance-fails: place-top
	if CHECK_LEVEL=vsu_top CHECK_DB=$(CHECK_TOP_DB) CHECK_LANE_CHAINS=$(BAD_LANE_CHAINS) \
	    $(CHECK_RUN) > $(TOP_DIR)/chain_balance_fails.log 2>&1; then
	  echo "check-chain-balance-fails: $(BAD_LANE_CHAINS) passed the check"
	  exit 1
	fi
	grep "^MISS  chain balance on clk .*longest chain 2," $(TOP_DIR)/chain_balance_fails.log \
	  || { echo "check-chain-balance-fails: the check failed elsewhere"; tail -n 20 $(TOP_DIR)/chain_balance_fails.log; exit 1; }
	echo "check-chain-balance-fails: $(BAD_LANE_CHAINS) rejected as it must be"

# The lane without the spare group whose loss leaves a cell farthest from
# the others must miss the spare reach, and nothing but spare items.
BAD_SPARES    := tests/cases/spare_group_removed.tcl
BAD_SPARES_DB := $(LANE_DIR)/spare_group_removed.odb

.PHONY: check-spare-group-fails
check-spare-group-fails: place-lane
	@CASE_INPUT_DB=$(CHECK_LANE_DB) CASE_OUTPUT_DB=$(BAD_SPARES_DB) $(PNR_RUN) $(BAD_SPARES) \
	  > $(LANE_DIR)/spare_group_case.log 2>&1 || { tail -n 20 $(LANE_DIR)/spare_group_case.log; exit 1; }
	grep "^case:" $(LANE_DIR)/spare_group_case.log
	if CHECK_LEVEL=vsu_lane CHECK_DB=$(BAD_SPARES_DB) $(CHECK_RUN) > $(LANE_DIR)/spare_group_removed.log 2>&1; then
	  echo "check-spare-group-fails: $(BAD_SPARES) passed the check"
	  exit 1
	fi
	misses=$$(grep "^MISS" $(LANE_DIR)/spare_group_removed.log || true)
	echo "$$misses"
	if ! grep -q "^MISS  spare reach " <<< "$$misses" || grep -v "^MISS  spare " <<< "$$misses" | grep -q .; then
	  echo "check-spare-group-fails: $(BAD_SPARES) failed on other items"
	  tail -n 20 $(LANE_DIR)/spare_group_removed.log
	  exit 1
	fi
	echo "check-spare-group-fails: $(BAD_SPARES) rejected as it must be"

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# One session a corner and mode, each with its own views, two at a time, at
# each grade: build/flat at 1.0 GHz and build/flat_1100mhz at 1.1 GHz. Both
# corners read the same extraction, since one set of RC rules serves them.
# The margins are the grade's: setup at least 10 ps and hold at least 3 ps.
FLAT_DIR = $(BUILD)/flat
flat_dir = $(BUILD)/flat$(if $(filter 1100mhz,$(1)),_1100mhz)
FLAT_ENV = FLAT_LANE_CONFIG=signoff/vsu_lane.toml \
           FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF)" \
           FLAT_LANE_NETLIST=$(LANE_DIR)/final.v FLAT_TOP_NETLIST=$(TOP_DIR)/final.v \
           FLAT_LANE_SPEF=$(LANE_DIR)/7_eco.spef FLAT_TOP_SPEF=$(TOP_DIR)/7_eco.spef
FLAT_LIBS_ss = $(CELL_LIBS) $(SRAM_LIB) $(SENSOR_LIB)
FLAT_LIBS_ff = $(FAST_LIBS) $(SENSOR_FAST)
FLAT_RUN = $(PNR_RUN) scripts/flat_timing.tcl
FLAT_MARGINS = FLAT_SETUP_MARGIN=10 FLAT_HOLD_MARGIN=3

# $(call flat_session,CORNER,MODE,OUT,SDC[,LANE_CONFIG]): one session in the
# background, at the grade in the shell variable grade (1000mhz if unset)
flat_session = $(FLAT_ENV) FLAT_OUT=$(3) FLAT_SDC=$(4) FLAT_CORNER=$(1) FLAT_MODE=$(2) \
               CLOCK_GRADE=$${grade:-1000mhz} \
               $(if $(5),FLAT_LANE_CONFIG=$(5)) \
               FLAT_LIBS="$(FLAT_LIBS_$(1))" $(FLAT_RUN) > $(3)/$(1)_$(2).log 2>&1 &

.PHONY: flat-timing
flat-timing: final-top
	status=0
	for grade in $(GRADES); do
	  case $$grade in
	    1100mhz) out=$(call flat_dir,1100mhz); lane_config=$(call grade_config,vsu_lane,1100mhz) ;;
	    *)       out=$(call flat_dir,1000mhz); lane_config=$(call grade_config,vsu_lane,1000mhz) ;;
	  esac
	  mkdir -p $$out
	  for mode in func shift; do
	    $(FLAT_MARGINS) $(call flat_session,ss,$$mode,$$out,$(TOP_SDC),$$lane_config)
	    slow=$$!
	    $(FLAT_MARGINS) $(call flat_session,ff,$$mode,$$out,$(TOP_SDC),$$lane_config)
	    fast=$$!
	    wait $$slow || status=1
	    wait $$fast || status=1
	  done
	  for run in ss_func ff_func ss_shift ff_shift; do
	    grep -h "^flat" $$out/$$run.log | sed "s/^flat /flat $$grade /" || true
	    corner=$${run%_*}
	    mode=$${run#*_}
	    grep -q "^flat $$corner $$mode: pass" $$out/$$run.log \
	      || { echo "flat-timing: $$grade $$run did not pass"; grep -m 5 "Error" $$out/$$run.log || true; status=1; }
	  done
	done
	exit $$status

# The script must reject the routed design with the main clock at half its
# period, with a hold uncertainty beyond the worst hold slack, against lane
# command budgets that the top cannot meet, and at 909 ps with a setup
# margin of a whole period.
FLAT_BAD_PERIOD := tests/cases/flat_short_period.sdc
FLAT_BAD_HOLD   := tests/cases/flat_hold_uncertainty.sdc
FLAT_BAD_BUDGET := tests/cases/flat_tight_lane_budget.toml

.PHONY: flat-timing-fails
flat-timing-fails: final-top
	mkdir -p $(FLAT_DIR)/bad_period $(FLAT_DIR)/bad_hold $(FLAT_DIR)/bad_budget $(FLAT_DIR)/bad_margin
	$(call flat_session,ss,func,$(FLAT_DIR)/bad_period,$(FLAT_BAD_PERIOD))
	period=$$!
	$(call flat_session,ff,func,$(FLAT_DIR)/bad_hold,$(FLAT_BAD_HOLD))
	hold=$$!
	$(call flat_session,ss,func,$(FLAT_DIR)/bad_budget,$(TOP_SDC),$(FLAT_BAD_BUDGET))
	budget=$$!
	grade=1100mhz
	FLAT_SETUP_MARGIN=909 $(call flat_session,ss,func,$(FLAT_DIR)/bad_margin,$(TOP_SDC),$(call grade_config,vsu_lane,1100mhz))
	margin=$$!
	status=0
	check() {
	  if wait $$1; then
	    echo "flat-timing-fails: $$2 passed the check"
	    status=1
	  elif grep -q "FAIL,.*$$3" $$4; then
	    grep -h "^flat.*\(slack\|margin\)" $$4
	    echo "flat-timing-fails: $$2 rejected as it must be"
	  else
	    echo "flat-timing-fails: $$2 failed elsewhere"
	    tail -n 20 $$4
	    status=1
	  fi
	}
	check $$period $(FLAT_BAD_PERIOD) "setup slack" $(FLAT_DIR)/bad_period/ss_func.log
	check $$hold $(FLAT_BAD_HOLD) "hold slack" $(FLAT_DIR)/bad_hold/ff_func.log
	check $$budget $(FLAT_BAD_BUDGET) "lane budget margin" $(FLAT_DIR)/bad_budget/ss_func.log
	check $$margin "a setup margin of one period" "setup slack under 909.0 ps" $(FLAT_DIR)/bad_margin/ss_func.log
	exit $$status

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the project's own checks on the routed design, then
# the sign-off command on the lane and on the top at each grade, each
# recorded. Every step runs; the target fails if any of them failed.
SIGNOFF_JOBS ?= 8

.PHONY: signoff
signoff: final-top
	status=0
	failed=""
	run() { echo "=== $$1"; shift; "$$@" || { status=1; failed="$$failed $$step"; }; }
	step=flat-timing;     run $$step $(MAKE) flat-timing
	step=flat-timing-fails; run $$step $(MAKE) flat-timing-fails
	step=check-floorplan; run $$step $(MAKE) check-floorplan CHECK_LANE_DB=$(LANE_DIR)/7_eco.odb CHECK_TOP_DB=$(TOP_DIR)/7_eco.odb
	step=check-floorplan-fails; run $$step $(MAKE) check-floorplan-fails CHECK_TOP_DB=$(TOP_DIR)/7_eco.odb CHECK_LANE_DB=$(LANE_DIR)/7_eco.odb
	step=equiv-top;       run $$step $(MAKE) equiv-top
	step=scan-shift;      run $$step $(MAKE) scan-shift
	step=scan-shift-top-fails; run $$step $(MAKE) scan-shift-top-fails
	step=xcheck;          run $$step $(MAKE) xcheck
	step=handoff;         run $$step $(MAKE) handoff
	step=handoff-gds-fails; run $$step $(MAKE) handoff-gds-fails
	step=model-check;     run $$step $(MAKE) model-check
	step=model-check-fails; run $$step $(MAKE) model-check-fails
	step=port-coverage;   run $$step $(MAKE) port-coverage
	step=port-coverage-fails; run $$step $(MAKE) port-coverage-fails
	step=spare-report;    run $$step $(MAKE) spare-report
	step=signoff-lane;    run $$step signoff run signoff/vsu_lane.toml --record -j $(SIGNOFF_JOBS)
	step=signoff-top;     run $$step signoff run signoff/vsu_top.toml --record -j $(SIGNOFF_JOBS)
	step=signoff-lane-1100mhz; run $$step signoff run signoff/vsu_lane_1100mhz.toml --record -j $(SIGNOFF_JOBS)
	step=signoff-top-1100mhz;  run $$step signoff run signoff/vsu_top_1100mhz.toml --record -j $(SIGNOFF_JOBS)
	[ $$status -eq 0 ] || echo "signoff: failed:$$failed"
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells apart from the function's
# ----------------------------------------------------------------------------
# Cells, area and leakage at TT of each level's routed database
SPARE_RUN = $(PNR_RUN) scripts/spare_report.tcl

.PHONY: spare-report
spare-report: final-top abstract-lane
	$(LANE_ENV) CLOCK_GRADE=1000mhz FLOW_INPUT_DB=$(LANE_DIR)/7_eco.odb SPARE_OUT=$(LANE_DIR)/spare_report.txt \
	  FLOW_LIBS="$(call corner_libs,TT) $(call sram_lib,tt)" $(SPARE_RUN) > $(LANE_DIR)/spare_report.log 2>&1
	$(TOP_ENV) CLOCK_GRADE=1000mhz FLOW_INPUT_DB=$(TOP_DIR)/7_eco.odb SPARE_OUT=$(TOP_DIR)/spare_report.txt \
	  FLOW_LIBS="$(call top_view_libs,tt)" $(SPARE_RUN) > $(TOP_DIR)/spare_report.log 2>&1
	cat $(LANE_DIR)/spare_report.txt $(TOP_DIR)/spare_report.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_RUN = $(VIEW_RUN) scripts/picture.tcl

.PHONY: pictures
pictures: final-top
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" PICTURE_DEF=$(LANE_DIR)/final.def \
	  PICTURE_PNG=$(LANE_DIR)/vsu_lane.png PICTURE_RESOLUTION=0.08 $(PICTURE_RUN)
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SENSOR_LEF) $(LANE_LEF)" PICTURE_DEF=$(TOP_DIR)/final.def \
	  PICTURE_PNG=$(TOP_DIR)/vsu_top.png PICTURE_RESOLUTION=0.30 $(PICTURE_RUN)

# ----------------------------------------------------------------------------
# Cell growth of both levels by stage and class
# ----------------------------------------------------------------------------
GROWTH_STAGES := 2_floorplan 3_place 4_cts 5_groute 6_route 7_eco

# $(call growth,DIR): one table a level, a row a stage
growth = rm -f $(1)/cell_growth.tsv && \
         for stage in $(GROWTH_STAGES); do \
           GROWTH_STAGE=$$stage GROWTH_DB=$(1)/$$stage.odb GROWTH_TABLE=$(1)/cell_growth.tsv \
             $(PNR_RUN) scripts/cell_growth.tcl || exit 1; \
         done && column -t $(1)/cell_growth.tsv

.PHONY: cell-growth
cell-growth: final-top
	$(call growth,$(LANE_DIR))
	$(call growth,$(TOP_DIR))

# ----------------------------------------------------------------------------
# Clock tree by level
# ----------------------------------------------------------------------------
# $(call tree,DIR,SDC,CORNER,LIBS): levels, cells, wire and latency of the
# routed tree of clk, into DIR/clock_tree_CORNER.txt
tree = TREE_CLOCK=clk TREE_CORNER=$(3) TREE_OUT=$(1)/clock_tree_$(3).txt \
       TREE_DB=$(1)/7_eco.odb TREE_SPEF=$(1)/7_eco.spef TREE_SDC=$(2) \
       TREE_LIBS="$(4)" $(PNR_RUN) scripts/clock_tree.tcl > $(1)/clock_tree_$(3).log

.PHONY: clock-tree
clock-tree: final-top
	$(call tree,$(LANE_DIR),$(LANE_SDC),ss,$(CELL_LIBS) $(SRAM_LIB))
	$(call tree,$(LANE_DIR),$(LANE_SDC),ff,$(FAST_LIBS))
	$(call tree,$(TOP_DIR),$(TOP_SDC),ss,$(CELL_LIBS) $(SRAM_LIB) $(SENSOR_LIB) $(LANE_LIB))
	$(call tree,$(TOP_DIR),$(TOP_SDC),ff,$(FAST_LIBS) $(SENSOR_FAST) $(LANE_DIR)/vsu_lane_ff.lib)
	cat $(LANE_DIR)/clock_tree_ss.txt $(TOP_DIR)/clock_tree_ss.txt

# ----------------------------------------------------------------------------
# Hold cells by end pin and clock leaves
# ----------------------------------------------------------------------------
# Another build's databases can be read, HOLD_BUILD=DIR, with its own lane
# views at the top.
HOLD_BUILD  ?= $(BUILD)
HOLD_OUT    ?= $(BUILD)/hold
HOLD_STAGES := 4_cts 5_groute 7_eco
HOLD_LANE    = $(HOLD_BUILD)/vsu_lane
HOLD_RUN     = $(PNR_RUN) scripts/hold_classes.tcl

HOLD_LANE_ENV = $(LANE_CLOSE_ENV) FLOW_RESULTS=$(HOLD_OUT)
HOLD_TOP_ENV  = $(TOP_CLOSE_ENV) FLOW_RESULTS=$(HOLD_OUT) \
                FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIB) $(SENSOR_LIB) $(HOLD_LANE)/vsu_lane_ss.lib" \
                FLOW_FAST_LIBS="$(FAST_LIBS) $(SENSOR_FAST) $(HOLD_LANE)/vsu_lane_ff.lib"

.PHONY: hold-classes
hold-classes:
	@mkdir -p $(HOLD_OUT)
	rm -f $(HOLD_OUT)/hold_classes.tsv
	for stage in $(HOLD_STAGES); do
	  $(HOLD_LANE_ENV) FLOW_INPUT_DB=$(HOLD_LANE)/$$stage.odb HOLD_STAGE=$$stage \
	    HOLD_TABLE=$(HOLD_OUT)/hold_classes.tsv $(HOLD_RUN) > $(HOLD_OUT)/vsu_lane_$$stage.log 2>&1
	  $(HOLD_TOP_ENV) FLOW_INPUT_DB=$(HOLD_BUILD)/vsu_top/$$stage.odb HOLD_STAGE=$$stage \
	    HOLD_TABLE=$(HOLD_OUT)/hold_classes.tsv $(HOLD_RUN) > $(HOLD_OUT)/vsu_top_$$stage.log 2>&1
	done
	sort -s -k1,1 $(HOLD_OUT)/hold_classes.tsv | column -t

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
# Four-state reset, scan shift and lane temporaries checks
# ----------------------------------------------------------------------------
include tools/checks.mk
include handoff.mk
