# Simulation checks with poppy, included by the Makefile: scan shift through
# every chain of each routed level, the four-state check of each level's RTL
# after reset, a counter read split by a core reset, and single bench runs for
# scripts. The check-*-fault targets run a faulty input, planted in a copy
# under build/checks or taken from an earlier release, and pass only when the
# check catches it.

PYTHON ?= python3
SIM_EXE := poppy
SIM_THREADS := 3
SIM_RUN = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS)

CHECKS_DIR ?= build/checks
CHECKS_TILE_RESULTS ?= build/parse_stage/flow/results/asap7/parse_stage/base
CHECKS_TOP_RESULTS ?= build/parser/flow/results/asap7/parser/base
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v

# Every named input must exist, or the check fails.
checks_require = for file in $(1); do test -s $$file || { echo "FAIL  $$file is missing"; exit 1; }; done

# Run a simulation into a log, print its verdicts, and keep its exit code.
sim_verdicts = $(SIM_RUN) $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(pass|FAIL|[0-9]+ passed)|ERROR|rror:' $(2); exit $$status

.PHONY: check-scan-shift check-scan-shift-tile check-scan-shift-top check-scan-shift-fault
.PHONY: check-xprop check-xprop-tile check-xprop-top check-xprop-fault check-sim-faults

# Kit cell models in every threshold voltage, made at run time
$(CELL_MODELS): scripts/cell_models.py
	@$(call checks_require,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
	$(PYTHON) scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# Scan shift
SCAN_TILE_INPUTS := $(CHECKS_TILE_RESULTS)/6_final.v $(CHECKS_TILE_RESULTS)/scan_chains.tsv
SCAN_TOP_INPUTS := $(SCAN_TILE_INPUTS) $(CHECKS_TOP_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/scan_chains.tsv

check-scan-shift: check-scan-shift-tile check-scan-shift-top

check-scan-shift-tile: $(CELL_MODELS)
	@$(call checks_require,$(SCAN_TILE_INPUTS))
	mkdir -p $(CHECKS_DIR)/scan_tile
	$(PYTHON) scripts/scan_lengths.py parse_stage $(CHECKS_TILE_RESULTS)/scan_chains.tsv $(CHECKS_DIR)/scan_tile/lengths.txt
	@$(call sim_verdicts,--top scan_shift_tb $(CELL_MODELS) $(CHECKS_TILE_RESULTS)/6_final.v tb/scan_shift_tb.sv \
	  +lengths=$(CHECKS_DIR)/scan_tile/lengths.txt,$(CHECKS_DIR)/scan_tile/sim.log)

# The top's netlist holds the tiles as black boxes, so the tile's routed
# netlist is linked under every tile instance and all 77 chains shift.
check-scan-shift-top: $(CELL_MODELS)
	@$(call checks_require,$(SCAN_TOP_INPUTS))
	mkdir -p $(CHECKS_DIR)/scan_top
	$(PYTHON) scripts/scan_lengths.py parser $(CHECKS_TILE_RESULTS)/scan_chains.tsv $(CHECKS_DIR)/scan_top/lengths.txt \
	  --top-table $(CHECKS_TOP_RESULTS)/scan_chains.tsv
	@$(call sim_verdicts,--top scan_shift_tb -G CHAINS=77 +define+SCAN_DUT=parser $(CELL_MODELS) \
	  $(CHECKS_TILE_RESULTS)/6_final.v $(CHECKS_TOP_RESULTS)/6_final.v tb/scan_shift_tb.sv \
	  +lengths=$(CHECKS_DIR)/scan_top/lengths.txt,$(CHECKS_DIR)/scan_top/sim.log)

# Negative test: the first scan flop of the tile's netlist takes a constant on
# its scan input, so exactly one chain must fail.
check-scan-shift-fault: $(CELL_MODELS)
	@$(call checks_require,$(SCAN_TILE_INPUTS))
	mkdir -p $(CHECKS_DIR)/scan_fault
	$(PYTHON) scripts/plant_fault.py $(CHECKS_TILE_RESULTS)/6_final.v $(CHECKS_DIR)/scan_fault/6_final.v \
	  '\.SI\([^)]*\)' ".SI(1'b0)"
	$(PYTHON) scripts/scan_lengths.py parse_stage $(CHECKS_TILE_RESULTS)/scan_chains.tsv $(CHECKS_DIR)/scan_fault/lengths.txt
	@if $(SIM_RUN) --top scan_shift_tb $(CELL_MODELS) $(CHECKS_DIR)/scan_fault/6_final.v tb/scan_shift_tb.sv \
	  +lengths=$(CHECKS_DIR)/scan_fault/lengths.txt > $(CHECKS_DIR)/scan_fault/sim.log 2>&1; then \
	  echo "FAIL  the scan check passed a netlist with a broken chain"; exit 1; fi
	@grep -E '^FAIL|passed' $(CHECKS_DIR)/scan_fault/sim.log
	@grep -q '^8 passed, 1 failed$$' $(CHECKS_DIR)/scan_fault/sim.log \
	  && echo "pass  the scan check failed on the broken chain alone"

# Four-state check of the RTL after reset
xprop_files = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(1) > $(2)

check-xprop: check-xprop-tile check-xprop-top

check-xprop-tile: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/xprop_tile
	$(call xprop_files,designs/parse_stage.json,$(CHECKS_DIR)/xprop_tile/files.f)
	@$(call sim_verdicts,--top parse_stage_xprop_tb $(CELL_MODELS) -f $(CHECKS_DIR)/xprop_tile/files.f \
	  tb/parse_stage_xprop_tb.sv,$(CHECKS_DIR)/xprop_tile/sim.log)

XPROP_TOP_DESIGN ?= design.json
XPROP_TOP_BENCH ?= tb/parser_xprop_tb.sv

check-xprop-top: $(CELL_MODELS) $(XPROP_TOP_DESIGN)
	mkdir -p $(CHECKS_DIR)/xprop_top
	$(call xprop_files,$(XPROP_TOP_DESIGN),$(CHECKS_DIR)/xprop_top/files.f)
	@$(call sim_verdicts,--top parser_xprop_tb $(CELL_MODELS) -f $(CHECKS_DIR)/xprop_top/files.f \
	  $(XPROP_TOP_BENCH),$(CHECKS_DIR)/xprop_top/sim.log)

# Negative tests: a table entry's valid bit that the ring reset no longer
# clears, and a hold-off counter that the core reset no longer clears
XPROP_FAULT_DIR := $(CHECKS_DIR)/xprop_fault

check-xprop-fault: $(CELL_MODELS)
	mkdir -p $(XPROP_FAULT_DIR)
	$(PYTHON) scripts/plant_fault.py rtl/tile/transition_table.sv $(XPROP_FAULT_DIR)/transition_table.sv \
	  "valid <= 1'b0;" "valid <= valid;"
	$(call xprop_files,designs/parse_stage.json,$(XPROP_FAULT_DIR)/tile.f)
	sed -i 's|^rtl/tile/transition_table.sv$$|$(XPROP_FAULT_DIR)/transition_table.sv|' $(XPROP_FAULT_DIR)/tile.f
	grep -qx '$(XPROP_FAULT_DIR)/transition_table.sv' $(XPROP_FAULT_DIR)/tile.f
	@if $(SIM_RUN) --top parse_stage_xprop_tb $(CELL_MODELS) -f $(XPROP_FAULT_DIR)/tile.f tb/parse_stage_xprop_tb.sv \
	  > $(XPROP_FAULT_DIR)/tile.log 2>&1; then echo "FAIL  the tile passed with a lost reset"; exit 1; fi
	@grep -E '^FAIL|passed' $(XPROP_FAULT_DIR)/tile.log
	$(PYTHON) scripts/plant_fault.py rtl/top/input_stage.sv $(XPROP_FAULT_DIR)/input_stage.sv \
	  "hold_off_count <= 3'd0;" "hold_off_count <= hold_off_count;"
	$(call xprop_files,design.json,$(XPROP_FAULT_DIR)/top.f)
	sed -i 's|^rtl/top/input_stage.sv$$|$(XPROP_FAULT_DIR)/input_stage.sv|' $(XPROP_FAULT_DIR)/top.f
	grep -qx '$(XPROP_FAULT_DIR)/input_stage.sv' $(XPROP_FAULT_DIR)/top.f
	@if $(SIM_RUN) --top parser_xprop_tb $(CELL_MODELS) -f $(XPROP_FAULT_DIR)/top.f tb/parser_xprop_tb.sv \
	  > $(XPROP_FAULT_DIR)/top.log 2>&1; then echo "FAIL  the top passed with a lost reset"; exit 1; fi
	@grep -E '^FAIL|passed' $(XPROP_FAULT_DIR)/top.log
	@grep -q 'FAIL  out_done' $(XPROP_FAULT_DIR)/tile.log && grep -q 'FAIL  res_valid' $(XPROP_FAULT_DIR)/top.log \
	  && echo "pass  the four-state check failed on both lost resets"

check-sim-faults: check-scan-shift-fault check-xprop-fault

# One bench run of a level's RTL, as its design file lists it, with
# BENCH_RTL standing in for the RTL folder (rtl/, or build/eco/src/rtl/ of a
# patched copy) so that a copy of the RTL can be run.
# The run passes only on the bench's own BENCH PASS line.
BENCH_DESIGN ?= designs/parse_stage.json
BENCH_RTL ?= rtl
BENCH_ARGS ?=
BENCH_OUT ?= $(CHECKS_DIR)/bench
BENCH_THREADS := 1
BENCH_BUILD_THREADS := 3

bench_arguments = $(PYTHON) -c 'import json, re, sys; design = json.load(open(sys.argv[1])); \
  files = [re.sub(r"^(.*/)?rtl/", sys.argv[2] + "/", name) for name in design["files"]]; \
  print("\n".join(["--top", design["bench"]["top"]] + files + design["bench"]["files"]))' $(1) $(2) > $(3)

.PHONY: sim-bench
sim-bench: $(CELL_MODELS)
	@$(call checks_require,$(BENCH_DESIGN))
	@mkdir -p $(BENCH_OUT)
	@$(call bench_arguments,$(BENCH_DESIGN),$(BENCH_RTL),$(BENCH_OUT)/bench.f)
	@$(SIM_EXE) sim -nospecify --threads $(BENCH_THREADS) --build-threads $(BENCH_BUILD_THREADS) $(CELL_MODELS) \
	  -f $(BENCH_OUT)/bench.f $(BENCH_ARGS) > $(BENCH_OUT)/sim.log 2>&1; status=$$?; \
	  grep -E '^(BENCH|ERROR)|rror:' $(BENCH_OUT)/sim.log | head -20; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_OUT)/sim.log

# Counter read split by a core reset
# The high word read after rst_n must return the snapshot that the read of the
# low word took before the reset, and only the ring reset clears it. Release
# 1.3 clears the snapshot at the core reset and not at the ring reset, so its
# RTL must fail on exactly those two high words.
COUNTER_SPLIT_DESIGN ?= build/g155/src/design.json
COUNTER_SPLIT_FAULT_DESIGN ?= build/metal/src/design.json
COUNTER_SPLIT_BENCH := tb/counter_split_tb.sv
COUNTER_SPLIT_DIR := $(CHECKS_DIR)/counter_split

.PHONY: check-counter-split check-counter-split-fault

check-counter-split: $(CELL_MODELS) $(COUNTER_SPLIT_DESIGN)
	mkdir -p $(COUNTER_SPLIT_DIR)
	$(call xprop_files,$(COUNTER_SPLIT_DESIGN),$(COUNTER_SPLIT_DIR)/g155.f)
	@$(call sim_verdicts,--top counter_split_tb $(CELL_MODELS) -f $(COUNTER_SPLIT_DIR)/g155.f \
	  $(COUNTER_SPLIT_BENCH),$(COUNTER_SPLIT_DIR)/g155.log)
	@grep -qx 'BENCH PASS' $(COUNTER_SPLIT_DIR)/g155.log \
	  || { echo "FAIL  the counter split bench gave no verdict"; exit 1; }

check-counter-split-fault: $(CELL_MODELS) $(COUNTER_SPLIT_FAULT_DESIGN)
	mkdir -p $(COUNTER_SPLIT_DIR)
	$(call xprop_files,$(COUNTER_SPLIT_FAULT_DESIGN),$(COUNTER_SPLIT_DIR)/release_1.3.f)
	@if $(SIM_RUN) --top counter_split_tb $(CELL_MODELS) -f $(COUNTER_SPLIT_DIR)/release_1.3.f $(COUNTER_SPLIT_BENCH) \
	  > $(COUNTER_SPLIT_DIR)/release_1.3.log 2>&1; then \
	  echo "FAIL  the counter split check passed release 1.3's RTL"; exit 1; fi
	@grep -E '^FAIL|rror:' $(COUNTER_SPLIT_DIR)/release_1.3.log || true
	@grep -q '^FAIL  counter 0 high word after rst_n: 00000000' $(COUNTER_SPLIT_DIR)/release_1.3.log \
	  && grep -q '^FAIL  counter 0 high word after ring_rst_n: 000007b6' $(COUNTER_SPLIT_DIR)/release_1.3.log \
	  && test $$(grep -c '^FAIL' $(COUNTER_SPLIT_DIR)/release_1.3.log) -eq 2 \
	  && echo "pass  the counter split check failed on release 1.3's RTL" \
	  || { echo "FAIL  the counter split check did not fail on the two high words alone"; exit 1; }
