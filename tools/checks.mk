# ----------------------------------------------------------------------------
# checks.mk: reset, scan shift and lane temporaries simulations
# ----------------------------------------------------------------------------

SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS)

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
XCHECK_DIR    = $(BUILD)/xcheck
XCHECK_MODELS = views/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICG_ASAP7_75t.sv \
                tb/sensor_stimulus_pkg.sv views/droop_temp_sensor.sv
XCHECK_BENCH  = tests/xcheck/vsu_reset_xcheck_tb.sv --top vsu_reset_xcheck_tb
XCHECK_BUG    = tests/cases/xcheck_command_count_no_reset.patch

.PHONY: xcheck xcheck-fails
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(SIM_RUN) $(TOP_RTL) $(XCHECK_MODELS) $(XCHECK_BENCH) > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { grep -v warning $(XCHECK_DIR)/xcheck.log | tail -n 20; exit 1; }
	grep -h "^xcheck:" $(XCHECK_DIR)/xcheck.log

# The patched copy must fail on an unknown output, not on anything else.
xcheck-fails:
	rm -rf $(XCHECK_DIR)/bug
	mkdir -p $(XCHECK_DIR)/bug
	cp -r rtl $(XCHECK_DIR)/bug/
	patch -s -d $(XCHECK_DIR)/bug -p1 < $(XCHECK_BUG)
	if $(SIM_RUN) $(addprefix $(XCHECK_DIR)/bug/,$(TOP_RTL)) $(XCHECK_MODELS) $(XCHECK_BENCH) \
	    > $(XCHECK_DIR)/bug.log 2>&1; then
	  echo "xcheck-fails: $(XCHECK_BUG) passed the check"
	  exit 1
	fi
	grep -m 3 "is unknown at edge" $(XCHECK_DIR)/bug.log \
	  || { echo "xcheck-fails: the run failed without an unknown output"; tail -n 20 $(XCHECK_DIR)/bug.log; exit 1; }
	echo "xcheck-fails: $(XCHECK_BUG) rejected as it must be"

# ----------------------------------------------------------------------------
# Scan shift on the routed netlists
# ----------------------------------------------------------------------------
SCAN_DIR    = $(BUILD)/scan
SCAN_CELLS  = $(SCAN_DIR)/asap7_cells.v
SCAN_MODELS = $(SCAN_CELLS) tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICG_ASAP7_75t.sv views/fakeregfile_64x64.sv
SCAN_BENCH  = tests/scan/vsu_scan_shift_tb.sv --top vsu_scan_shift_tb
SCAN_TRACE  = python3 scripts/scan_chains.py --spares '^spare[0-9]+_'
SCAN_SIM    = $(SIM_RUN) -nospecify
SCAN_LANE_DB ?= $(LANE_DIR)/7_eco.odb
SCAN_TOP_DB  ?= $(TOP_DIR)/7_eco.odb

# Cell models come from the Liberty views at run time. The clock gate has
# no function there, so the project's own model stands in for it.
$(SCAN_CELLS): $(CELL_LIBS)
	mkdir -p $(SCAN_DIR)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# $(call scan_netlist,DB,NETLIST)
scan_netlist = mkdir -p $(dir $(2)) && FLOW_HOOKS= NETLIST_DB=$(1) NETLIST_OUT=$(2) \
               $(PNR_RUN) scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-fails
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: eco-lane $(SCAN_CELLS)
	$(call scan_netlist,$(SCAN_LANE_DB),$(SCAN_DIR)/vsu_lane/netlist.v)
	$(SCAN_TRACE) trace $(SCAN_DIR)/vsu_lane/netlist.v vsu_lane $(SCAN_DIR)/vsu_lane/scan_chains.svh \
	  --models $(SCAN_MODELS)
	$(SCAN_SIM) +incdir+$(SCAN_DIR)/vsu_lane $(SCAN_MODELS) $(SCAN_DIR)/vsu_lane/netlist.v $(SCAN_BENCH) \
	  > $(SCAN_DIR)/vsu_lane/shift.log 2>&1 || { grep -v warning $(SCAN_DIR)/vsu_lane/shift.log | tail -n 30; exit 1; }
	grep -h -A 6 "^chain *flops" $(SCAN_DIR)/vsu_lane/shift.log

# The lanes are their routed netlist, and each lane chain counts as one
# stage of the top chain that passes through it, after that chain's own
# segment of top flops.
SCAN_TOP_MODELS = $(SCAN_MODELS) tb/sensor_stimulus_pkg.sv views/droop_temp_sensor.sv

scan-shift-top: scan-shift-lane eco-top
	$(call scan_netlist,$(SCAN_TOP_DB),$(SCAN_DIR)/vsu_top/netlist.v)
	$(SCAN_TRACE) trace $(SCAN_DIR)/vsu_top/netlist.v vsu_top $(SCAN_DIR)/vsu_top/scan_chains.svh \
	  --models $(SCAN_TOP_MODELS) $(SCAN_DIR)/vsu_lane/netlist.v \
	  --segments vsu_lane=$(SCAN_DIR)/vsu_lane/scan_chains.svh
	$(SCAN_SIM) +incdir+$(SCAN_DIR)/vsu_top +define+SCAN_TOP $(SCAN_TOP_MODELS) \
	  $(SCAN_DIR)/vsu_lane/netlist.v $(SCAN_DIR)/vsu_top/netlist.v $(SCAN_BENCH) \
	  > $(SCAN_DIR)/vsu_top/shift.log 2>&1 || { grep -v warning $(SCAN_DIR)/vsu_top/shift.log | tail -n 30; exit 1; }
	grep -h -A 23 "^chain *flops" $(SCAN_DIR)/vsu_top/shift.log

# Broken copies of the routed netlists: the lane's chain 1 with the scan
# input of a middle flop left open, and the top's chain 5 with the lane pin
# after its segment left open. Both the trace and the simulation must
# reject each, the simulation on that chain alone. The top's case needs the
# routed top, which the lane's does not.
SCAN_BROKEN     = $(SCAN_DIR)/broken
SCAN_BROKEN_TOP = $(SCAN_DIR)/broken_top
SCAN_LANE_CHAINS = --segments vsu_lane=$(SCAN_DIR)/vsu_lane/scan_chains.svh

# $(call broken_chain,DIR,TOP,MODELS,TRACE_FLAGS,SIM_FLAGS,CHAIN)
define broken_chain
	if $(SCAN_TRACE) trace $(1)/netlist.v $(2) $(1)/scan_chains.svh --models $(3) $(4) \
	    > $(1)/trace.log 2>&1; then
	  echo "scan-shift-fails: the trace passed the broken chain in $(1)"
	  exit 1
	fi
	grep -h "broken," $(1)/trace.log
	if $(SCAN_SIM) +incdir+$(1) $(5) $(3) $(1)/netlist.v $(SCAN_BENCH) > $(1)/shift.log 2>&1; then
	  echo "scan-shift-fails: the simulation passed the broken chain in $(1)"
	  exit 1
	fi
	grep -q "chain $(6) does not shift" $(1)/shift.log \
	  || { echo "scan-shift-fails: the simulation of $(1) failed elsewhere"; tail -n 20 $(1)/shift.log; exit 1; }
	if grep "does not shift" $(1)/shift.log | grep -v "chain $(6) does not shift"; then
	  echo "scan-shift-fails: the simulation of $(1) failed on other chains too"
	  exit 1
	fi
	grep -h -A 30 "^chain *flops *inversions *polarity *early" $(1)/shift.log | grep -E "^ *(chain|$(6)) "
endef

.PHONY: scan-shift-top-fails
scan-shift-fails: scan-shift-lane
	mkdir -p $(SCAN_BROKEN)
	$(SCAN_TRACE) break $(SCAN_DIR)/vsu_lane/netlist.v vsu_lane $(SCAN_BROKEN)/netlist.v \
	  --models $(SCAN_MODELS) --chain 1
	$(call broken_chain,$(SCAN_BROKEN),vsu_lane,$(SCAN_MODELS),,,1)
	echo "scan-shift-fails: broken lane chain rejected by trace and simulation"

scan-shift-top-fails: scan-shift-top
	mkdir -p $(SCAN_BROKEN_TOP)
	$(SCAN_TRACE) break $(SCAN_DIR)/vsu_top/netlist.v vsu_top $(SCAN_BROKEN_TOP)/netlist.v \
	  --models $(SCAN_TOP_MODELS) $(SCAN_DIR)/vsu_lane/netlist.v $(SCAN_LANE_CHAINS) --chain 5 --into-block
	$(call broken_chain,$(SCAN_BROKEN_TOP),vsu_top,$(SCAN_TOP_MODELS) $(SCAN_DIR)/vsu_lane/netlist.v,$(SCAN_LANE_CHAINS),+define+SCAN_TOP,5)
	echo "scan-shift-top-fails: broken top chain rejected by trace and simulation"

# ----------------------------------------------------------------------------
# Lane temporaries: stall and occupancy
# ----------------------------------------------------------------------------
# The wrapper probes every lane's read sequencer. Four temporaries a lane
# come from a file of defparams compiled as a second top. Verilator refuses
# a defparam more than one level deep, so these runs are the simulator's.
TEMPS_DIR   = $(BUILD)/temps
TEMPS_BENCH = views/fakeregfile_64x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/cells/ICG_ASAP7_75t.sv \
              tb/sensor_stimulus_pkg.sv views/droop_temp_sensor.sv model/vsu_model_pkg.sv \
              tb/vsu_bench_pkg.sv tb/vsu_tb.sv tb/temps/vsu_temps_tb.sv --top vsu_temps_tb
TEMPS_FOUR  = tb/temps/vsu_temps4.sv --top vsu_temps4
TEMPS_STALL = +test=field_streams +require_stall

# $(call temps_run,LOG,ARGUMENTS): the simulator's exit status and the
# bench's verdict, since a bench error alone leaves the exit status at 0
temps_run = $(SIM_RUN) $(TOP_RTL) $(TEMPS_BENCH) $(2) > $(1) 2>&1 \
            && grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1)

.PHONY: bench-temps4 bench-temps4-fails bench-temps4-model-fails bench-temps12
bench-temps4:
	mkdir -p $(TEMPS_DIR)
	status=0
	for run in "$(TEMPS_STALL)" "+test=rate_mix" "+test=random +seed=1" "+test=read_done"; do
	  log=$(TEMPS_DIR)/temps4_$$(echo $$run | sed 's/+test=//; s/ .*//').log
	  $(call temps_run,$$log,$(TEMPS_FOUR) $$run) \
	    || { echo "bench-temps4: $$run failed"; grep -v warning $$log | tail -n 20; status=1; }
	  echo "bench-temps4: $$run"
	  grep -h -E "^RATE|^FIGURE|temporaries:|^INFO stores=|^INFO hazard_writes=" $$log || true
	done
	exit $$status

# The stall run with twelve temporaries must fail on the stall count alone.
bench-temps4-fails:
	mkdir -p $(TEMPS_DIR)
	log=$(TEMPS_DIR)/temps12_stall.log
	if $(call temps_run,$$log,$(TEMPS_STALL)); then
	  echo "bench-temps4-fails: the stall run passed with twelve temporaries"
	  exit 1
	fi
	grep -h "temporaries:" $$log
	grep -q "never stalled on free temporaries" $$log \
	  || { echo "bench-temps4-fails: the run failed without a zero stall count"; tail -n 20 $$log; exit 1; }
	if grep "^ERROR" $$log | grep -v "never stalled on free temporaries"; then
	  echo "bench-temps4-fails: the run failed elsewhere too"
	  exit 1
	fi
	echo "bench-temps4-fails: zero stall count rejected as it must be"

# A copy of the RTL whose SRAM read at the edge of a write to the same entry
# returns half of each word. read_done with four temporaries must fail on the
# model's early-writeback check alone.
TEMPS_BUG = tests/cases/temps4_sram_half_bypass.patch

bench-temps4-model-fails:
	rm -rf $(TEMPS_DIR)/bug
	mkdir -p $(TEMPS_DIR)/bug
	cp -r rtl $(TEMPS_DIR)/bug/
	patch -s -d $(TEMPS_DIR)/bug -p1 < $(TEMPS_BUG)
	log=$(TEMPS_DIR)/temps4_read_done_bug.log
	if $(SIM_RUN) $(addprefix $(TEMPS_DIR)/bug/,$(TOP_RTL)) $(TEMPS_BENCH) $(TEMPS_FOUR) +test=read_done \
	    > $$log 2>&1 && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then
	  echo "bench-temps4-model-fails: $(TEMPS_BUG) passed read_done"
	  exit 1
	fi
	grep -h "^INFO hazard_writes=" $$log
	grep "^ERROR" $$log | grep -E "mixes two versions|neither old" \
	  || { echo "bench-temps4-model-fails: the run failed without an early-writeback error"; tail -n 20 $$log; exit 1; }
	if grep "^ERROR" $$log | grep -v -E "mixes two versions|neither old"; then
	  echo "bench-temps4-model-fails: the run failed elsewhere too"
	  exit 1
	fi
	echo "bench-temps4-model-fails: $(TEMPS_BUG) rejected as it must be"

# Occupancy and rates with the lanes as built
bench-temps12:
	mkdir -p $(TEMPS_DIR)
	status=0
	for run in "+test=seg8_workload" "+test=rate_mix" "+test=random +seed=1" "+test=field_streams"; do
	  log=$(TEMPS_DIR)/temps12_$$(echo $$run | sed 's/+test=//; s/ .*//').log
	  $(call temps_run,$$log,$$run) \
	    || { echo "bench-temps12: $$run failed"; grep -v warning $$log | tail -n 20; status=1; }
	  echo "bench-temps12: $$run"
	  grep -h -E "^RATE|^FIGURE|temporaries:|^INFO stores=" $$log || true
	done
	exit $$status
