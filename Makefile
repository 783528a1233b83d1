# taiyi_rpc build
#
# make ci        what CI runs: lock, design, bench and mutants, the testbench at 48 streams,
#                the flow through global placement, the early sign-off run and the floorplan check
# make bench-48  the line-space ends case and the snoop wrap run at NUM_STREAMS = 48
# make model     Murphi protocol models (outside CI)
# make place     full-size flow through global placement
# make signoff   every level from a clean checkout to GDS, then sign-off and own checks
# make handoff   GDS, DEF, netlist, SPEF, SDC, timing models and abstract for integration
# make formal    equivalence proofs of the mutants that the testbench cannot catch (outside CI)

SHELL := /bin/bash
export TMPDIR := /tmp

DESIGN := taiyi_rpc
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
BUILD := build

.PHONY: all ci lock-bench model place signoff clean

all: place

-include mk/model.mk
-include mk/flow.mk
-include mk/verify.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/formal.mk

clean:
	rm -rf $(BUILD)/*
