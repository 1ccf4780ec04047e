# ----------------------------------------------------------------------------
# equiv.mk: equivalence of the lane and top netlists with the RTL
# ----------------------------------------------------------------------------
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real build folder with its inputs one level below.

empty :=
space := $(empty) $(empty)
comma := ,

EQUIV_DIR  = $(LANE_DIR)/equiv
EQUIV_LIBS = $(CELL_LIBS) $(realpath $(SRAM_LIB))

.PHONY: equiv-lane
equiv-lane: place-lane
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	FLOW_HOOKS= NETLIST_DB=$(LANE_DIR)/3_place.odb NETLIST_OUT=$(LANE_DIR)/3_place.v \
	  $(PNR_RUN) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1
	tclsh scripts/drop_ports.tcl $(LANE_DIR)/3_place.v $(EQUIV_DIR)/in/net.v scan_out
	$(SYNTH) ref --top vsu_lane $(addprefix --lib ,$(EQUIV_LIBS)) --blackbox fakeregfile_64x64 \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v \
	  $(LANE_RTL) > $(EQUIV_DIR)/ref.log 2>&1
	{
	  echo "input_paths:"
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"
	  echo "verilog_design1_top: 'vsu_lane'"
	  echo "verilog_design2_top: 'vsu_lane'"
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"
	  echo "mode: settled"
	  echo "golden_x: free"
	  echo "coarse_cells: true"
	  echo "clock: ['clk']"
	  echo "constants: {scan_en: 0}"
	  echo "budget_wall_s: 900"
	  echo "threads: $(THREADS)"
	} > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 20 equiv.log; exit 1; }
	grep -h "Verdict" equiv.log

# ----------------------------------------------------------------------------
# Equivalence of the routed top with its RTL
# ----------------------------------------------------------------------------
# The lanes, SRAMs and sensor are black boxes on both sides. Scan is
# compared with its enable held at 0, as the chains exist only in the
# layout. With two clocks the checker's control rule is off, so glitches
# and crossings are left to the sign-off command's crossing check.
#
# A black box's inputs are compared as outputs, and in the layout each
# lane's scan_in pins take the last flop of a top segment in place of the
# scan_in port bits. In the compared copy of the netlist only, those pins
# are joined back to the port bits that the reference gives them, so the
# segments and the hops into the lanes are not proved here. The scan shift
# simulation of the routed netlists (make scan-shift) checks that path.
EQUIV_TOP_DIR  = $(TOP_DIR)/equiv
EQUIV_TOP_LIBS = $(CELL_LIBS) $(realpath $(SRAM_LIB)) $(realpath $(SENSOR_LIB))

.PHONY: equiv-top
equiv-top: final-top
	rm -rf $(EQUIV_TOP_DIR)
	mkdir -p $(EQUIV_TOP_DIR)/in
	$(SYNTH) ref --top vsu_top $(addprefix --lib ,$(EQUIV_TOP_LIBS)) \
	  --blackbox fakeregfile_64x64 --blackbox droop_temp_sensor --blackbox vsu_lane \
	  --remove-port scan_out --findings $(EQUIV_TOP_DIR)/in/findings.txt -o $(EQUIV_TOP_DIR)/in/ref.v \
	  $(TOP_RTL) > $(EQUIV_TOP_DIR)/ref.log 2>&1
	tclsh scripts/drop_ports.tcl $(TOP_DIR)/final.v $(EQUIV_TOP_DIR)/routed.v scan_out
	python3 scripts/scan_chains.py rejoin $(EQUIV_TOP_DIR)/routed.v vsu_top $(EQUIV_TOP_DIR)/in/net.v \
	  --reference $(EQUIV_TOP_DIR)/in/ref.v --cell vsu_lane --pin scan_in --models $(LANE_DIR)/final.v
	{
	  echo "input_paths:"
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"
	  echo "verilog_design1_top: 'vsu_top'"
	  echo "verilog_design2_top: 'vsu_top'"
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_TOP_LIBS),'$(lib)'))]"
	  echo "mode: settled"
	  echo "golden_x: free"
	  echo "coarse_cells: true"
	  echo "clock: ['clk', 'apb_clk']"
	  echo "control_rule: off"
	  echo "constants: {scan_en: 0}"
	  echo "budget_wall_s: 1800"
	  echo "threads: $(THREADS)"
	} > $(EQUIV_TOP_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_TOP_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 \
	  || { tail -n 20 equiv.log; exit 1; }
	grep -h "Verdict" equiv.log
