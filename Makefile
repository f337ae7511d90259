FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
OUT ?= build/flow
DESIGN_JSON ?= design.json
THREADS ?= 8
VT ?= LVT RVT SLVT
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_GPL_TIMING ?= 1
# Repair after global route is off by default. Its repair_design runs single-threaded for over 20 minutes
# at this size, and repair now runs after the tree.
FLOW_GRT_REPAIR ?= 0
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(OUT) FLOW_LIBS=$(OUT)/lib DESIGN_JSON=$(DESIGN_JSON) FLOW_THREADS=$(THREADS) \
  FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) FLOW_GRT_REPAIR=$(FLOW_GRT_REPAIR)

.PHONY: all synth floorplan scan pdn gplace stitch place cts post_cts grt drt final gds bumps check check_bad early ci libs bench_1536 reset_x reset_x_bad views targets targets_bad scan_sim scan_sim_bad signoff clean_flow

all: gds

-include model/model.mk

# run-time copy of the kit's Liberty, unpacked
LIB_STAMP := $(OUT)/lib/.done
libs: $(LIB_STAMP)
$(LIB_STAMP):
	mkdir -p $(OUT)/lib
	for vt in $(VT); do for corner in SS TT FF; do \
	  for kind in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
	    gzip -dc $(PLATFORM)/lib/NLDM/asap7sc7p5t_$${kind}.lib.gz > $(OUT)/lib/asap7sc7p5t_$${kind}.lib; done; \
	  cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib $(OUT)/lib/; \
	done; done
	touch $@

# stages
synth: $(OUT)/synth.v
$(OUT)/synth.v: $(LIB_STAMP) flow/synth.tcl $(DESIGN_JSON) $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null) views/pll_800m_ss.lib
	$(FLOW_ENV) yosys -q -l $(OUT)/synth.log -c flow/synth.tcl
	cat $(OUT)/synth_cells.txt

floorplan: $(OUT)/floorplan.odb
$(OUT)/floorplan.odb: $(OUT)/synth.v flow/floorplan.tcl flow/common.tcl views/pll_800m.lef views/pll_800m_ss.lib
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl

scan: $(OUT)/scan.odb
$(OUT)/scan.odb: $(OUT)/floorplan.odb flow/scan.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl

pdn: $(OUT)/pdn.odb
$(OUT)/pdn.odb: $(OUT)/scan.odb flow/pdn.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl

gplace: $(OUT)/gplace.odb
$(OUT)/gplace.odb: $(OUT)/pdn.odb flow/gplace.tcl flow/flow_sdc.tcl constraints/yangtze_psr_func.sdc
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/gplace.log flow/gplace.tcl

stitch: $(OUT)/stitch.odb
$(OUT)/stitch.odb: $(OUT)/gplace.odb flow/stitch.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/stitch.log flow/stitch.tcl

place: $(OUT)/place.odb
$(OUT)/place.odb: $(OUT)/stitch.odb flow/place.tcl flow/report.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/place.log flow/place.tcl

cts: $(OUT)/cts.odb
$(OUT)/cts.odb: $(OUT)/place.odb flow/cts.tcl flow/corners.tcl flow/report.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl

grt: $(OUT)/grt.odb
post_cts: $(OUT)/post_cts.odb
$(OUT)/post_cts.odb: $(OUT)/cts.odb flow/post_cts.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/post_cts.log flow/post_cts.tcl

$(OUT)/grt.odb: $(OUT)/post_cts.odb flow/grt.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/grt.log flow/grt.tcl

drt: $(OUT)/drt.odb
$(OUT)/drt.odb: $(OUT)/grt.odb flow/drt.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/drt.log flow/drt.tcl

final: $(OUT)/final.odb
$(OUT)/final.odb: $(OUT)/drt.odb flow/final.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/final.log flow/final.tcl

# GDS from the final DEF and the kit's cell layouts, with the platform's layer map in its KLayout technology
# the fakeram macros and the pll are abstracts without layout, so their cells stay empty
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(m).lef) \
  $(abspath views/pll_800m.lef)
gds: $(OUT)/final.gds
$(OUT)/final.gds: $(OUT)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $(OUT)/final.lyt \
	  --lef-files $(LEFS) --reference-dir $(OUT) --use-relative-paths
	GDS_ALLOW_EMPTY='fake.*|pll_800m' klayout -zz -rd design_name=yangtze_psr -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(OUT)/final.gds -rd tech_file=$(OUT)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	grep -q "ERROR" $(OUT)/gds.log && { grep ERROR $(OUT)/gds.log | head; exit 1; } || true

# power feed points for sign-off, from the grid
bumps: $(OUT)/pdn.odb scripts/bumps.tcl
	FLOW_DB=$(OUT)/pdn.odb BUMPS_OUT=signoff/yangtze_psr.bumps.toml $(OPENROAD) scripts/bumps.tcl

# floorplan and scan targets on the placed database
CHECK_DB ?= $(OUT)/place.odb
check: $(CHECK_DB)
	$(FLOW_ENV) FLOW_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl

early: $(CHECK_DB)
	signoff run signoff/yangtze_psr.toml --early $(CHECK_DB)

# floorplan check on a broken copy of the placed database, which must fail
check_bad: $(CHECK_DB)
	if $(FLOW_ENV) FLOW_DB=$(CHECK_DB) FLOW_EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(OUT)/check_bad.txt; then echo "floorplan check passed a broken floorplan"; exit 1; fi
	for item in macros pll_keepout pin_sides routing_layers supply_layers; do grep -q "^FAIL $$item" $(OUT)/check_bad.txt || \
	  { echo "floorplan check missed $$item"; exit 1; }; done
	echo "floorplan check failed the broken floorplan as expected"

# testbench at the largest tag count, through a wrapper that sets NUM_TAGS
BENCH_SIZED := build/bench_1536
bench_1536: $(DESIGN_JSON)
	python3 scripts/bench_sized.py $(DESIGN_JSON) 1536 $(BENCH_SIZED)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module $$(cat $(BENCH_SIZED)/top.txt) \
	  -Mdir $(BENCH_SIZED)/obj -o bench -f $(BENCH_SIZED)/files.f > $(BENCH_SIZED)/build.log
	while read -r arguments; do \
	  log=$(BENCH_SIZED)/run_$$(echo $$arguments | tr -c 'a-z0-9_\n' '_').log; \
	  $(BENCH_SIZED)/obj/bench $$arguments +num_tags=1536 +period_ns=10 > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "PASS $$arguments"; \
	  else echo "FAIL $$arguments"; tail -5 $$log; failed=1; fi; \
	done < $(BENCH_SIZED)/plusargs.txt; test -z "$$failed"

# CI stops at global placement and leaves out the timing-driven pass, which adds 10 to 35 minutes
# and changes none of the checks that follow
CI_GPL_TIMING ?= 0
ci:
	status=0; \
	signoff run signoff/yangtze_psr.toml --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) gplace FLOW_GPL_TIMING=$(CI_GPL_TIMING) || status=1; \
	$(MAKE) -k early check check_bad CHECK_DB=$(OUT)/gplace.odb || status=1; \
	exit $$status

# hand-off views from the routed database, with one timing session for each corner
# VIEWS_SPEF may name each corner's file through $$corner (SS, TT, FF), or be 'placement' to estimate parasitics
VIEWS_DB ?= $(OUT)/final.odb
VIEWS_GDS ?= $(OUT)/final.gds
VIEWS_SPEF ?= $(OUT)/final.spef
VIEWS_DIR ?= $(OUT)/views
VIEWS_WORK ?= $(OUT)/views_work
views: $(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl flow/timing_model.tcl constraints/yangtze_psr_func.sdc
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	corner=SS; $(FLOW_ENV) FLOW_DB=$(VIEWS_DB) FLOW_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) \
	  $(OPENROAD) -log $(VIEWS_WORK)/views.log flow/views.tcl
	for corner in SS TT FF; do \
	  $(FLOW_ENV) FLOW_DB=$(VIEWS_DB) FLOW_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEWS_WORK)/timing_model_$$corner.log flow/timing_model.tcl || exit 1; \
	done
	cp constraints/yangtze_psr_shift.sdc constraints/yangtze_psr_capture.sdc $(VIEWS_DIR)/
	cp $(OUT)/final.spef $(VIEWS_DIR)/yangtze_psr.spef
	cp $(VIEWS_GDS) $(VIEWS_DIR)/yangtze_psr.gds
	ls -l $(VIEWS_DIR)

# targets that sign-off does not measure, on the routed database at the slow corner
TARGETS_DB ?= $(OUT)/final.odb
TARGETS_SPEF ?= $(OUT)/final.spef
TARGETS_BAD_LOG ?= $(OUT)/targets_bad.txt
targets: $(TARGETS_DB)
	$(FLOW_ENV) FLOW_DB=$(TARGETS_DB) FLOW_SPEF=$(TARGETS_SPEF) $(OPENROAD) scripts/check_targets.tcl

# the same check on a broken copy, which must fail
targets_bad: $(TARGETS_DB)
	if $(FLOW_ENV) FLOW_DB=$(TARGETS_DB) FLOW_SPEF=$(TARGETS_SPEF) FLOW_EDIT=tests/cases/targets_bad.tcl \
	  $(OPENROAD) scripts/check_targets.tcl > $(TARGETS_BAD_LOG); then echo "target check passed a broken layout"; exit 1; fi
	for item in pin_sides slvt_share clock_skew; do grep -q "^FAIL $$item" $(TARGETS_BAD_LOG) || \
	  { echo "target check missed $$item"; exit 1; }; done
	echo "target check failed the broken layout as expected"

# scan shift through every chain of the routed netlist
scan_sim: $(OUT)/final.odb scripts/scan_shift_sim.py
	python3 scripts/scan_shift_sim.py $(OUT)/final.v build/scan_sim/final

# the same on a copy with one chain link broken, which must fail on that chain
scan_sim_bad: $(OUT)/final.odb scripts/scan_shift_sim.py tests/cases/scan_shift_bad.sed
	mkdir -p build/scan_sim/bad
	sed -f tests/cases/scan_shift_bad.sed $(OUT)/final.v > build/scan_sim/bad/final.v
	! cmp -s $(OUT)/final.v build/scan_sim/bad/final.v
	if python3 scripts/scan_shift_sim.py build/scan_sim/bad/final.v build/scan_sim/bad > build/scan_sim/bad/result.txt; then \
	  echo "scan shift simulation passed a broken chain"; exit 1; fi
	grep "^chain [0-7]: .*FAIL$$" build/scan_sim/bad/result.txt || { cat build/scan_sim/bad/result.txt; \
	  echo "scan shift simulation failed for another reason"; exit 1; }
	echo "scan shift simulation failed the broken chain as expected"

# the whole sign-off: the flow to GDS, the hand-off views, the sign-off command and the project's own checks
# The run records its figures in runs/signoff.csv, which is committed with the run's record.
signoff: gds
	status=0; \
	signoff run signoff/yangtze_psr.toml --record || status=1; \
	$(MAKE) -k views scan_sim reset_x targets || status=1; \
	exit $$status

# four-state reset simulation
RESET_X_OUT ?= build/reset_x
reset_x:
	scripts/reset_x_sim.sh $(RESET_X_OUT)

# the same on a copy without the reset of qm_head_valid, which must fail on that output
reset_x_bad:
	mkdir -p $(RESET_X_OUT)/bad
	if scripts/reset_x_sim.sh $(RESET_X_OUT)/bad tests/cases/reset_x_bad.patch > $(RESET_X_OUT)/bad.txt; then \
	  echo "reset X check passed a flop without reset"; exit 1; fi
	grep -q "^readies low: X qm_head_valid" $(RESET_X_OUT)/bad.txt || { echo "reset X check missed qm_head_valid"; exit 1; }
	grep -q "^readies high: FAIL qm_head_valid" $(RESET_X_OUT)/bad.txt || { echo "reset value check missed qm_head_valid"; exit 1; }
	echo "reset X check failed the bad copy as expected"

clean_flow:
	rm -rf $(OUT)/*.odb $(OUT)/*.v $(OUT)/*.log
