# ----------------------------------------------------------------------------
# handoff.mk: views for chip integration and their checks
# ----------------------------------------------------------------------------

HANDOFF_DIR  := $(BUILD)/handoff
CORNERS      := ss tt ff
kit_corner    = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

SRAM_VIEWS    = $(sort $(foreach corner,$(CORNERS),$(call sram_lib,$(corner))))

# Views that time the top at one corner
top_view_libs = $(call corner_libs,$(call kit_corner,$(1))) $(call sram_lib,$(1)) \
                views/droop_temp_sensor_$(1).lib $(LANE_DIR)/vsu_lane_$(1).lib

# Run that built the databases: RUN=08 on the command line, or the name kept
# in $(BUILD)/run
RUN_FILE     := $(BUILD)/run
RUN          ?= $(if $(wildcard $(RUN_FILE)),$(strip $(file < $(RUN_FILE))),unrecorded)

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
TOP_LEF       := $(TOP_DIR)/vsu_top.lef
TOP_LIBS      := $(foreach corner,$(CORNERS),$(TOP_DIR)/vsu_top_$(corner).lib)
TOP_SPEFS     := $(TOP_LIBS:.lib=.spef)
TOP_CLOCKS    := $(TOP_LIBS:.lib=_clocks.tsv)
# Constraints of each grade and mode: vsu_top_func.sdc at 1.0 GHz and
# vsu_top_1100mhz_func.sdc at 1.1 GHz, and so on
TOP_MODE_SDCS := $(foreach grade,$(GRADES),$(foreach mode,func shift, \
                   $(TOP_DIR)/vsu_top$(if $(filter 1100mhz,$(grade)),_1100mhz)_$(mode).sdc))

# $(call TOP_VIEW,CORNER,MODE,SCRIPT,SETTINGS): one session on the routed top
TOP_VIEW = $(TOP_ENV) FLOW_INPUT_DB=$(TOP_DIR)/7_eco.odb FLOW_VIEWS=$(TOP_DIR) \
           FLOW_CORNER=$(1) TIMING_MODE=$(2) FLOW_LIBS="$(call top_view_libs,$(1))" $(4) \
           $(PNR_RUN) flow/top/$(3).tcl

# Each timing view in a session of its own, so that it keeps its corner's
# clock-to-output, and each constraint session with the extraction of its
# corner. Mode shift has no view of its own: written at SS, it equalled the
# func view to 0.001 ps, since the model keeps the scan paths whatever
# scan_en holds and the clock period enters no arc. For the same reason one
# set of views serves both grades; they are written with the 1.0 GHz
# constraints, and each grade has its own SDC of each mode.
TOP_VIEWS_RUN = $(call TOP_VIEW,ss,func,abstract,CLOCK_GRADE=1000mhz FLOW_ABSTRACT_LEF=$(TOP_LEF)) && \
                $(call TOP_VIEW,tt,func,abstract,CLOCK_GRADE=1000mhz) && \
                $(call TOP_VIEW,ff,func,abstract,CLOCK_GRADE=1000mhz) && \
                $(call TOP_VIEW,ss,func,constraints,CLOCK_GRADE=1100mhz FLOW_WRITE_SDC=$(TOP_DIR)/vsu_top_1100mhz_func.sdc) && \
                $(call TOP_VIEW,ss,shift,constraints,CLOCK_GRADE=1100mhz FLOW_WRITE_SDC=$(TOP_DIR)/vsu_top_1100mhz_shift.sdc) && \
                $(call TOP_VIEW,ss,func,constraints,CLOCK_GRADE=1000mhz FLOW_WRITE_SDC=$(TOP_DIR)/vsu_top_func.sdc) && \
                $(call TOP_VIEW,tt,func,constraints,CLOCK_GRADE=1000mhz) && \
                $(call TOP_VIEW,ff,func,constraints,CLOCK_GRADE=1000mhz) && \
                $(call TOP_VIEW,ss,shift,constraints,CLOCK_GRADE=1000mhz FLOW_WRITE_SDC=$(TOP_DIR)/vsu_top_shift.sdc)

.PHONY: abstract-top
abstract-top: final-top abstract-lane
	$(call stage,$(TOP_DIR)/9_abstract,$(TOP_LEF) $(TOP_LIBS) $(TOP_SPEFS) $(TOP_CLOCKS) $(TOP_MODE_SDCS), \
	  $(TOP_DIR)/7_eco.odb $(TOP_SDC) $(READ_SCRIPTS) flow/common/settings.tcl flow/common/extract.tcl \
	  flow/top/settings.tcl flow/top/abstract.tcl flow/top/constraints.tcl $(LANE_VIEWS) \
	  $(foreach corner,$(CORNERS),views/droop_temp_sensor_$(corner).lib) $(SRAM_VIEWS), \
	  $(TOP_VIEWS_RUN), \
	  $(DONT_USE) $(foreach corner,$(CORNERS),$(call top_view_libs,$(corner))))

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
GDS_CHECK_RUN = GDS_TOP=vsu_top GDS_BLOCKS="vsu_lane:4" \
                GDS_EMPTY="droop_temp_sensor fakeregfile_64x64" $(GDS_RUN) scripts/gds_check.py

.PHONY: handoff handoff-gds-fails
handoff: final-top abstract-lane abstract-top
	GDS_IN=$(TOP_DIR)/final.gds $(GDS_CHECK_RUN)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,vsu_top vsu_lane droop_temp_sensor fakeregfile_64x64)
	cp doc/handoff.rst $(HANDOFF_DIR)/README.rst
	cp $(TOP_DIR)/final.gds $(HANDOFF_DIR)/vsu_top/vsu_top.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_DIR)/vsu_top/vsu_top.v
	cp $(TOP_DIR)/spares.tsv $(HANDOFF_DIR)/vsu_top/vsu_top_spares.tsv
	cp $(TOP_LEF) $(TOP_LIBS) $(TOP_CLOCKS) $(TOP_SPEFS) $(TOP_MODE_SDCS) $(HANDOFF_DIR)/vsu_top/
	cp $(LANE_DIR)/final.v $(HANDOFF_DIR)/vsu_lane/vsu_lane.v
	cp $(LANE_DIR)/spares.tsv $(HANDOFF_DIR)/vsu_lane/vsu_lane_spares.tsv
	cp $(LANE_LEF) $(LANE_VIEWS) $(foreach corner,$(CORNERS),$(LANE_DIR)/vsu_lane_$(corner).spef) \
	  $(HANDOFF_DIR)/vsu_lane/
	cp $(SENSOR_LEF) views/droop_temp_sensor.sv \
	  $(foreach corner,$(CORNERS),views/droop_temp_sensor_$(corner).lib) $(HANDOFF_DIR)/droop_temp_sensor/
	cp $(SRAM_LEF) $(SRAM_VIEWS) $(HANDOFF_DIR)/fakeregfile_64x64/
	python3 scripts/manifest.py $(HANDOFF_DIR) --run "$(RUN)"

# The GDS check must reject a layout without the lanes: the lane's own GDS.
HANDOFF_BAD_GDS := $(LANE_DIR)/final.gds

handoff-gds-fails: final-lane
	if GDS_IN=$(HANDOFF_BAD_GDS) $(GDS_CHECK_RUN); then
	  echo "handoff-gds-fails: $(HANDOFF_BAD_GDS) passed the check"
	  exit 1
	fi
	echo "handoff-gds-fails: $(HANDOFF_BAD_GDS) rejected as it must be"

# ----------------------------------------------------------------------------
# Model check against the flat run
# ----------------------------------------------------------------------------
# Setup of the SS view and hold of the FF view, port by port, against the
# slacks that flat timing measured at the same ports in mode func.
MODEL_CHECK_DIR   := $(BUILD)/model_check
MODEL_CHECK_FLAT  ?= $(FLAT_DIR)
# Both sides count from the block's reference register. The model may read
# 0.5% of the period more slack than the flat run, and 5% less, since the
# flat run adds the clock reconvergence credit that paths share with their
# reference register (40.7 ps on lane scan outputs in run 07).
MODEL_OPTIMISM    := 0.005
MODEL_PESSIMISM   := 0.05

# $(call MODEL_CHECK,CORNER,MODEL CORNER,OUTPUT). The SRAM and sensor views
# serve only the constraints' derates on those cells.
MODEL_CHECK = CHECK_CORNER=$(1) CHECK_OUT=$(MODEL_CHECK_DIR)/$(3) \
              CHECK_MODEL=$(TOP_DIR)/vsu_top_$(2).lib CHECK_CLOCKS=$(TOP_DIR)/vsu_top_$(1)_clocks.tsv \
              CHECK_FLAT=$(MODEL_CHECK_FLAT)/$(1)_func_ports.tsv \
              CHECK_FLAT_REFERENCE=$(MODEL_CHECK_FLAT)/$(1)_func_reference.tsv CHECK_SDC=$(TOP_SDC) \
              CHECK_OPTIMISM=$(MODEL_OPTIMISM) CHECK_PESSIMISM=$(MODEL_PESSIMISM) \
              CHECK_LEFS="$(TECH_LEF) $(TOP_LEF)" \
              CHECK_LIBS="$(call corner_libs,$(call kit_corner,$(1))) $(call sram_lib,$(1)) views/droop_temp_sensor_$(1).lib" \
              $(PNR_RUN) scripts/model_check.tcl

.PHONY: model-check model-check-fails
model-check: abstract-top flat-timing
	mkdir -p $(MODEL_CHECK_DIR)
	status=0
	$(call MODEL_CHECK,ss,ss,ss) > $(MODEL_CHECK_DIR)/ss.log 2>&1 || status=1
	$(call MODEL_CHECK,ff,ff,ff) > $(MODEL_CHECK_DIR)/ff.log 2>&1 || status=1
	for log in $(MODEL_CHECK_DIR)/ss.log $(MODEL_CHECK_DIR)/ff.log; do
	  grep -h "^model check" $$log || tail -n 20 $$log
	done
	exit $$status

# The check must reject the SS view given in place of the FF one.
model-check-fails: abstract-top flat-timing
	mkdir -p $(MODEL_CHECK_DIR)
	if $(call MODEL_CHECK,ff,ss,bad) > $(MODEL_CHECK_DIR)/bad.log 2>&1; then
	  echo "model-check-fails: the SS view passed as the FF one"
	  exit 1
	fi
	grep -q "MISS$$" $(MODEL_CHECK_DIR)/bad.log \
	  || { echo "model-check-fails: the run failed elsewhere"; tail -n 20 $(MODEL_CHECK_DIR)/bad.log; exit 1; }
	grep -h "^model check" $(MODEL_CHECK_DIR)/bad.log
	echo "model-check-fails: the SS view in place of the FF one rejected as it must be"

# ----------------------------------------------------------------------------
# Ports without an arc or a check
# ----------------------------------------------------------------------------
# The top's views and flat timing's port tables, each port that lacks an arc
# or a check given its cause from the netlist and the written constraints.
# It reads both folders as they stand, so make signoff runs it after them.
PORT_COVERAGE_DIR     := $(BUILD)/port_coverage
PORT_COVERAGE_HANDOFF ?= $(HANDOFF_DIR)
PORT_COVERAGE_FLAT    ?= $(FLAT_DIR)
PORT_COVERAGE_TABLES   = $(foreach run,ss_func ss_shift ff_func ff_shift,$(PORT_COVERAGE_FLAT)/$(run)_ports.tsv)
PORT_COVERAGE_VIEWS    = $(PORT_COVERAGE_HANDOFF)/vsu_top

# $(call PORT_COVERAGE,TABLES,OUTPUT)
PORT_COVERAGE = python3 scripts/port_coverage.py --top vsu_top \
                --views $(foreach corner,$(CORNERS),$(PORT_COVERAGE_VIEWS)/vsu_top_$(corner).lib) \
                --netlist $(PORT_COVERAGE_VIEWS)/vsu_top.v \
                --sdc $(PORT_COVERAGE_VIEWS)/vsu_top_func.sdc $(PORT_COVERAGE_VIEWS)/vsu_top_shift.sdc \
                --cells $(CELL_LIBS) $(PORT_COVERAGE_HANDOFF)/vsu_lane/vsu_lane_ss.lib \
                  $(PORT_COVERAGE_HANDOFF)/fakeregfile_64x64/fakeregfile_64x64_ss.lib \
                  $(PORT_COVERAGE_HANDOFF)/droop_temp_sensor/droop_temp_sensor_ss.lib \
                --tables $(1) --out $(2)

.PHONY: port-coverage port-coverage-fails
port-coverage:
	mkdir -p $(PORT_COVERAGE_DIR)
	$(call PORT_COVERAGE,$(PORT_COVERAGE_TABLES),$(PORT_COVERAGE_DIR)/ports.tsv) | tee $(PORT_COVERAGE_DIR)/ports.log

# The check must reject the SS func table with the rows of the bad input, a
# registered input and output whose slack is gone.
PORT_COVERAGE_BAD := tests/cases/port_coverage_unchecked.tsv

port-coverage-fails:
	mkdir -p $(PORT_COVERAGE_DIR)/bad
	awk -F'\t' 'NR == FNR { if (!/^#/ && $$1 != "port") bad[$$1] = $$0; next } ($$1 in bad) { print bad[$$1]; next } { print }' \
	  $(PORT_COVERAGE_BAD) $(PORT_COVERAGE_FLAT)/ss_func_ports.tsv > $(PORT_COVERAGE_DIR)/bad/ss_func_ports.tsv
	tables="$(PORT_COVERAGE_DIR)/bad/ss_func_ports.tsv $(filter-out %/ss_func_ports.tsv,$(PORT_COVERAGE_TABLES))"
	if $(call PORT_COVERAGE,$$tables,$(PORT_COVERAGE_DIR)/bad/ports.tsv) > $(PORT_COVERAGE_DIR)/bad.log 2>&1; then
	  echo "port-coverage-fails: $(PORT_COVERAGE_BAD) passed the check"
	  exit 1
	fi
	expected=$$(grep -c -v -e '^#' -e '^port' $(PORT_COVERAGE_BAD))
	found=$$(grep -c "has no cause" $(PORT_COVERAGE_DIR)/bad.log || true)
	if [ "$$found" -ne "$$expected" ]; then
	  echo "port-coverage-fails: $$found of $$expected ports without a cause, the run failed elsewhere"
	  tail -n 20 $(PORT_COVERAGE_DIR)/bad.log
	  exit 1
	fi
	grep -h "^port coverage" $(PORT_COVERAGE_DIR)/bad.log
	echo "port-coverage-fails: $(PORT_COVERAGE_BAD) rejected as it must be"
