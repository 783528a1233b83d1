# function checks, the early sign-off run and the floorplan check

SIGNOFF_JOBS ?= 8
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: bench bench-48 ci-signoff early floorplan-check signoff-full

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

# testbench at 48 streams
# the sign-off bench builds the default of 24 streams and may not override a parameter of the
# design, so this build compiles a copy of the top with its default changed. BENCH48_RTL can
# name another RTL folder, such as that of an older commit.
BENCH48_STREAMS ?= 48
BENCH48_RTL ?= rtl
BENCH48_DIR ?= $(BUILD)/bench-48
BENCH48_TIME_LIMIT ?= 120
BENCH48_RUNS := "edges:+part=edges" "edges_last_entry:+part=edges +ends_last_entry" "wrap:+part=wrap"

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
BENCH48_SOURCES = $(patsubst rtl/%,$(BENCH48_RTL)/%,$(filter-out rtl/taiyi_rpc.sv,$(call design_list,["files"])))
BENCH48_MACROS = $(patsubst rtl/%,$(BENCH48_RTL)/%,$(shell python3 -c 'import tomllib; \
	print(" ".join(f for m in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["macro"] for f in m["model"]))'))
BENCH48_TB = tb/rpc_tb_cells.sv $(call design_list,["bench"]["files"])
BENCH48_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

# Verilator writes most of the testbench into one C++ file of about 11 MB, which takes over
# ten minutes to compile at -O1 and under one at -O0. every run is made, and a run passes on
# BENCH PASS with no error line, failed assertion, crash or time-out.
bench-48:
	rm -rf $(BENCH48_DIR)/rtl $(BENCH48_DIR)/*.log
	mkdir -p $(BENCH48_DIR)/rtl
	sed 's/^  parameter int NUM_STREAMS = [0-9]*$$/  parameter int NUM_STREAMS = $(BENCH48_STREAMS)/' \
	  $(BENCH48_RTL)/taiyi_rpc.sv > $(BENCH48_DIR)/rtl/taiyi_rpc.sv
	grep -qx '  parameter int NUM_STREAMS = $(BENCH48_STREAMS)' $(BENCH48_DIR)/rtl/taiyi_rpc.sv
	verilator --binary --timing --timescale $(BENCH48_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 4 --output-split-cfuncs 1000 -j 4 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --Mdir $(BENCH48_DIR)/obj --prefix Vbench -o bench --top-module taiyi_rpc_tb -GNUM_STREAMS=$(BENCH48_STREAMS) \
	  $(BENCH48_MACROS) $(BENCH48_SOURCES) $(BENCH48_DIR)/rtl/taiyi_rpc.sv $(BENCH48_TB) \
	  > $(BENCH48_DIR)/build.log 2>&1 || { tail -20 $(BENCH48_DIR)/build.log; exit 1; }
	@status=0; \
	for run in $(BENCH48_RUNS); do \
	  name=$${run%%:*}; \
	  log=$(BENCH48_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(BENCH48_TIME_LIMIT) $(BENCH48_DIR)/obj/bench +test=snoop $${run#*:} +seed=4 > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E '^(ERROR|BENCH|%Error)|Assertion failed' $$log | head -20; \
	  if [ $$code -eq 124 ]; then \
	    verdict="FAIL, no result within $(BENCH48_TIME_LIMIT) s"; \
	  elif [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -qE '^(ERROR|BENCH FAIL|%Error)|Assertion failed' $$log; then \
	    verdict="FAIL, exit $$code"; \
	  else \
	    verdict=PASS; \
	  fi; \
	  echo "bench-48 $$name at $(BENCH48_STREAMS) streams: $$verdict in $$seconds s, see $$log"; \
	  [ "$$verdict" = PASS ] || status=1; \
	done; \
	exit $$status

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early

floorplan-check: place
	CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED=$(FLOW_RESULTS)/3_3_place_gp.odb \
	CHECK_CONFIG=$(FLOW_CONFIG) openroad -no_splash -threads 4 -exit scripts/check_floorplan.tcl

ci: ci-signoff bench-48 early floorplan-check
