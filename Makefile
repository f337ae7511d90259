FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
OUT ?= build/flow
DESIGN_JSON ?= design.json
THREADS ?= 8
VT ?= LVT RVT SLVT
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
FLOW_GPL_TIMING ?= 1
# Repair after global route is on. The ECO stage's route of the changed nets takes about a third of
# the first detailed route (run eco-4), so slew, setup and hold are mended on global-route parasitics
# before the route and the ECO is left with what the route itself adds.
FLOW_GRT_REPAIR ?= 1
# FLOW_ECO=0 passes the routed database to the final stage as it is; 1 makes threshold-voltage swaps
# only, which need no routing; 2 also repairs with new cells and routes the changed nets
FLOW_ECO ?= 2
FLOW_ENV := FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(OUT) FLOW_LIBS=$(OUT)/lib DESIGN_JSON=$(DESIGN_JSON) FLOW_THREADS=$(THREADS) \
  FLOW_GPL_TIMING=$(FLOW_GPL_TIMING) FLOW_GRT_REPAIR=$(FLOW_GRT_REPAIR) FLOW_ECO=$(FLOW_ECO)

.PHONY: all synth floorplan scan pdn gplace stitch place cts post_cts grt_setup grt_hold grt drt eco final gds bumps check check_bad early ci libs bench_1536 reset_x reset_x_bad views targets targets_bad scan_sim scan_sim_bad signoff clean_flow final_timing

all: gds

-include model/model.mk

# run-time copy of the kit's Liberty, unpacked
# The clock gates' clock arcs lose their 'when' condition, which OpenSTA reads as a gate that passes no
# edge while its enable is held, and which would leave the registers behind such a gate untimed.
LIB_STAMP := $(OUT)/lib/.done
libs: $(LIB_STAMP)
$(LIB_STAMP):
	mkdir -p $(OUT)/lib
	for vt in $(VT); do for corner in SS TT FF; do \
	  for kind in AO_$${vt}_$${corner}_nldm_211120 INVBUF_$${vt}_$${corner}_nldm_220122 OA_$${vt}_$${corner}_nldm_211120 SIMPLE_$${vt}_$${corner}_nldm_211120; do \
	    gzip -dc $(PLATFORM)/lib/NLDM/asap7sc7p5t_$${kind}.lib.gz > $(OUT)/lib/asap7sc7p5t_$${kind}.lib; done; \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib \
	    > $(OUT)/lib/asap7sc7p5t_SEQ_$${vt}_$${corner}_nldm_220123.lib; \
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

# global route in three stages: slew and setup repair, hold repair, then slew again with the antennas
# and the guides, each saved as a database
grt_setup: $(OUT)/grt_setup.odb
$(OUT)/grt_setup.odb: $(OUT)/post_cts.odb flow/grt_setup.tcl flow/coupled_rc.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/grt_setup.log flow/grt_setup.tcl

grt_hold: $(OUT)/grt_hold.odb
$(OUT)/grt_hold.odb: $(OUT)/grt_setup.odb flow/grt_hold.tcl flow/coupled_rc.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/grt_hold.log flow/grt_hold.tcl

$(OUT)/grt.odb: $(OUT)/grt_hold.odb flow/grt.tcl flow/coupled_rc.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/grt.log flow/grt.tcl

drt: $(OUT)/drt.odb
$(OUT)/drt.odb: $(OUT)/grt.odb flow/drt.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/drt.log flow/drt.tcl

# last repairs on the routed database with extracted parasitics, and an incremental route
eco: $(OUT)/eco.odb
# The routed database's parasitics come from a session of its own (flow/extract.tcl), since the
# extraction drops the router's patches from the database that it reads.
# With FLOW_ECO=2 the changed nets, and the nets whose M1 or M2 wiring covers a new cell, are routed in
# a scratch session from the DEF, in which every other net is held as special wiring, and their new
# wiring is spliced into the DEF that the database is read from (flow/eco_def.py). The router keeps
# no corner spacing against special wiring, so the new wiring's corners that stand too close to a
# held net's are mended in the DEF by lengthening one of the two line ends.
ECO_ROUTE := flow/eco_def.py flow/eco_route.tcl flow/eco_db.tcl
$(OUT)/eco.odb: $(OUT)/drt.odb flow/eco.tcl flow/extract.tcl $(ECO_ROUTE)
	$(FLOW_ENV) FLOW_DB=$(OUT)/drt.odb FLOW_SPEF=$(OUT)/eco_routed.spef $(OPENROAD) -log $(OUT)/eco_extract.log flow/extract.tcl
	rm -f $(OUT)/eco_grt.def
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/eco.log flow/eco.tcl
	if [ "$(FLOW_ECO)" = 2 ] && [ -f $(OUT)/eco_grt.def ]; then \
	  python3 flow/eco_def.py hold $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(OUT)/eco_grt.def $(OUT)/eco_hold.def \
	    $(OUT)/eco_cells.txt $(OUT)/eco_freed.txt && \
	  $(FLOW_ENV) $(OPENROAD) -log $(OUT)/eco_route.log flow/eco_route.tcl && \
	  python3 flow/eco_def.py splice $(OUT)/eco_grt.def $(OUT)/eco_routed_nets.def $(OUT)/eco_spliced.def $(OUT)/eco_freed.txt \
	    $(OUT)/eco_spliced.txt && \
	  python3 flow/eco_def.py mend $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(OUT)/eco_spliced.def $(OUT)/eco.def \
	    $(OUT)/eco_spliced.txt $(MACRO_LEFS) && \
	  $(FLOW_ENV) $(OPENROAD) -log $(OUT)/eco_db.log flow/eco_db.tcl; \
	fi

final: $(OUT)/final.odb
$(OUT)/final.odb: $(OUT)/eco.odb flow/final.tcl
	$(FLOW_ENV) $(OPENROAD) -log $(OUT)/final.log flow/final.tcl

# each mode at each corner in a session of its own, on the routed database and its extracted parasitics
MODE_TIMING := $(foreach mode,func shift capture,$(foreach corner,SS FF,$(OUT)/timing_$(mode)_$(corner).txt))
final_timing: $(MODE_TIMING)
	grep -h -A2 "^mode" $(MODE_TIMING)
$(OUT)/timing_%.txt: $(OUT)/final.odb flow/mode_timing.tcl constraints/yangtze_psr_func.sdc constraints/yangtze_psr_shift.sdc constraints/yangtze_psr_capture.sdc
	$(FLOW_ENV) FLOW_DB=$(OUT)/final.odb FLOW_SPEF=$(OUT)/final.spef FLOW_REPORT=$@ \
	  FLOW_MODE=$(word 1,$(subst _, ,$*)) FLOW_CORNER=$(word 2,$(subst _, ,$*)) \
	  openroad -no_init -no_splash -exit -threads 2 -log $(OUT)/timing_$*.log flow/mode_timing.tcl

# GDS from the final DEF and the kit's cell layouts, with the platform's layer map in its KLayout technology
# the fakeram macros and the pll are abstracts without layout, so their cells stay empty
LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,$(PLATFORM)/lef/$(m).lef) \
  $(abspath views/pll_800m.lef)
gds: $(OUT)/final.gds
MACRO_LEFS := $(filter-out $(PLATFORM)/lef/asap7_tech% $(PLATFORM)/lef/asap7sc7p5t%,$(LEFS))
# The DEF's short zero-extension wire ends are written so that KLayout's DEF reader draws the
# database's metal (flow/def_wire_ends.py). flow/gds_metal_fix.py adds M2 and M3 metal at via-only
# pads and diagonal line ends that lack it; with the router's patches kept in the database it finds
# none (run patch-1), and its counts stand in the log. Any path that the reader still joins fails.
$(OUT)/final.gds: $(OUT)/final.odb flow/def_wire_ends.py flow/gds_metal_fix.py
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt --output $(OUT)/final.lyt \
	  --lef-files $(LEFS) --reference-dir $(OUT) --use-relative-paths
	python3 flow/def_wire_ends.py $(OUT)/final.def $(OUT)/final_stream.def $(PLATFORM)/lef/asap7_tech_1x_201209.lef
	GDS_ALLOW_EMPTY='fake.*|pll_800m' klayout -zz -rd design_name=yangtze_psr -rd in_def=$(OUT)/final_stream.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$(OUT)/final_routed.gds -rd tech_file=$(OUT)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/gds.log 2>&1 || { tail -20 $(OUT)/gds.log; exit 1; }
	grep -q "ERROR" $(OUT)/gds.log && { grep ERROR $(OUT)/gds.log | head; exit 1; } || true
	grep -q "Joining path" $(OUT)/gds.log && { grep "Joining path" $(OUT)/gds.log | head; exit 1; } || true
	klayout -b -r flow/gds_metal_fix.py -rd in_gds=$(OUT)/final_routed.gds -rd out_gds=$(OUT)/final.gds \
	  -rd def_file=$(OUT)/final.def -rd lef_files="$(MACRO_LEFS)" | tee $(OUT)/gds_metal_fix.log
	grep -q "^gds_metal_fix: M3" $(OUT)/gds_metal_fix.log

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

# testbench at another tag count, through a wrapper that sets NUM_TAGS, with every run of the sign-off bench
.PHONY: bench_sized bench_512
BENCH_TAGS ?= 1536
BENCH_OUT ?= build/bench_$(BENCH_TAGS)
bench_sized: $(DESIGN_JSON)
	python3 scripts/bench_sized.py $(DESIGN_JSON) $(BENCH_TAGS) $(BENCH_OUT)
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module $$(cat $(BENCH_OUT)/top.txt) \
	  -Mdir $(BENCH_OUT)/obj -o bench -f $(BENCH_OUT)/files.f > $(BENCH_OUT)/build.log
	while read -r arguments; do \
	  log=$(BENCH_OUT)/run_$$(echo $$arguments | tr -c 'a-z0-9_\n' '_').log; \
	  $(BENCH_OUT)/obj/bench $$arguments +num_tags=$(BENCH_TAGS) +period_ns=10 > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then echo "PASS $$arguments"; \
	  else echo "FAIL $$arguments"; tail -5 $$log; failed=1; fi; \
	done < $(BENCH_OUT)/plusargs.txt; test -z "$$failed"

# the smallest and largest tag counts
bench_512 bench_1536:
	$(MAKE) --no-print-directory bench_sized BENCH_TAGS=$(@:bench_%=%)

# CI stops at global placement and leaves out the timing-driven pass, which adds 10 to 35 minutes
# and changes none of the checks that follow
CI_GPL_TIMING ?= 0
ci:
	status=0; \
	signoff run signoff/yangtze_psr.toml --only lock,design,bench,coverage,mutants || status=1; \
	$(MAKE) gplace FLOW_GPL_TIMING=$(CI_GPL_TIMING) || status=1; \
	$(MAKE) -k early check check_bad CHECK_DB=$(OUT)/gplace.odb || status=1; \
	exit $$status

# hand-off views from the routed database, one session for each mode's constraints and for each corner's model
# VIEWS_SPEF names each corner's parasitics through $$corner (SS, TT, FF). A file named without it serves
# every corner, as the final stage's one extraction does, and 'placement' estimates them.
VIEWS_DB ?= $(OUT)/final.odb
VIEWS_GDS ?= $(OUT)/final.gds
VIEWS_SPEF ?= $(OUT)/final.spef
VIEWS_DIR ?= $(OUT)/views
VIEWS_WORK ?= $(OUT)/views_work
VIEWS_ENV = $(FLOW_ENV) FLOW_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
views: $(LIB_STAMP) $(VIEWS_DB) $(VIEWS_GDS) flow/views.tcl flow/timing_model.tcl \
  constraints/yangtze_psr_func.sdc constraints/yangtze_psr_shift.sdc constraints/yangtze_psr_capture.sdc
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	corner=SS; for mode in func shift capture; do \
	  $(VIEWS_ENV) FLOW_SPEF=$(VIEWS_SPEF) VIEWS_MODE=$$mode \
	    $(OPENROAD) -log $(VIEWS_WORK)/views_$$mode.log flow/views.tcl || exit 1; \
	done
	for corner in SS TT FF; do \
	  $(VIEWS_ENV) FLOW_SPEF=$(VIEWS_SPEF) VIEWS_CORNER=$$corner \
	    $(OPENROAD) -log $(VIEWS_WORK)/timing_model_$$corner.log flow/timing_model.tcl || exit 1; \
	  if [ "$(VIEWS_SPEF)" != placement ]; then \
	    cp $(VIEWS_SPEF) $(VIEWS_DIR)/yangtze_psr_$$(echo $$corner | tr A-Z a-z).spef || exit 1; fi; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/yangtze_psr.gds
	ls -l $(VIEWS_DIR)

# layout picture of the routed database: cells coloured by unit, macros, pin rows, clock trunk
.PHONY: picture
PICTURE_DB ?= $(OUT)/final.odb
PICTURE_PNG ?= $(OUT)/layout.png
picture: $(PICTURE_DB) scripts/layout_png.tcl scripts/layout_png.py
	FLOW_DB=$(PICTURE_DB) PICTURE_DATA=$(PICTURE_PNG:.png=.txt) $(OPENROAD) scripts/layout_png.tcl
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(PICTURE_PNG:.png=.txt) $(PICTURE_PNG)

# read-back of the views as the top reads them: abstract and GDS against the routed database, the pll's
# views against each other, and each corner's model against the flat netlist and SPEF in OpenSTA
.PHONY: views_check views_check_bad
VIEWS_CHECK_LOG ?= $(VIEWS_WORK)/views_check.txt
views_check: $(LIB_STAMP)
	mkdir -p $(VIEWS_WORK)
	status=0; \
	$(VIEWS_ENV) VIEWS_CHECK=layout $(OPENROAD) scripts/views_check.tcl > $(VIEWS_WORK)/check_layout.txt 2>&1 || status=1; \
	$(VIEWS_ENV) $${PYTHON_EXE:-python3} scripts/views_check.py $(VIEWS_DIR) $(VIEWS_WORK) \
	  > $(VIEWS_WORK)/check_klayout.txt 2>&1 || status=1; \
	for corner in SS TT FF; do \
	  $(VIEWS_ENV) VIEWS_CHECK=flat VIEWS_CORNER=$$corner sta -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/views_check.tcl > $(VIEWS_WORK)/check_flat_$$corner.txt 2>&1 || status=1; \
	  $(VIEWS_ENV) VIEWS_CHECK=model VIEWS_CORNER=$$corner sta -no_init -no_splash -exit \
	    scripts/views_check.tcl > $(VIEWS_WORK)/check_model_$$corner.txt 2>&1 || status=1; \
	done; \
	cat $(VIEWS_WORK)/check_layout.txt $(VIEWS_WORK)/check_klayout.txt $(VIEWS_WORK)/check_flat_*.txt \
	  $(VIEWS_WORK)/check_model_*.txt \
	  | grep -E "^(PASS|FAIL|NOTE|\|)" | tee $(VIEWS_CHECK_LOG); \
	grep -q "^FAIL" $(VIEWS_CHECK_LOG) && status=1; \
	exit $$status

# the same read-back on a copy of the abstract with one pin moved to another edge and of the slow model
# with one arc on the wrong clock edge, which must fail on both, with the flat figures of views_check
VIEWS_BAD ?= $(VIEWS_WORK)/bad
views_check_bad: tests/cases/views_bad.sed
	mkdir -p $(VIEWS_BAD)
	sed -f tests/cases/views_bad.sed $(VIEWS_DIR)/yangtze_psr.lef > $(VIEWS_BAD)/yangtze_psr.lef
	sed -f tests/cases/views_bad.sed $(VIEWS_DIR)/yangtze_psr_ss.lib > $(VIEWS_BAD)/yangtze_psr_ss.lib
	! cmp -s $(VIEWS_DIR)/yangtze_psr.lef $(VIEWS_BAD)/yangtze_psr.lef
	! cmp -s $(VIEWS_DIR)/yangtze_psr_ss.lib $(VIEWS_BAD)/yangtze_psr_ss.lib
	cp $(VIEWS_WORK)/flat_SS.txt $(VIEWS_WORK)/views_top.v $(VIEWS_BAD)/
	if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_BAD) VIEWS_WORK=$(VIEWS_BAD) VIEWS_CHECK=layout \
	  $(OPENROAD) scripts/views_check.tcl > $(VIEWS_BAD)/check_layout.txt 2>&1; then \
	  echo "read-back passed an abstract with a moved pin"; exit 1; fi
	grep "^FAIL abstract_pins" $(VIEWS_BAD)/check_layout.txt || { tail $(VIEWS_BAD)/check_layout.txt; \
	  echo "read-back failed the abstract for another reason"; exit 1; }
	if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_BAD) VIEWS_WORK=$(VIEWS_BAD) VIEWS_CHECK=model VIEWS_CORNER=SS \
	  sta -no_init -no_splash -exit scripts/views_check.tcl > $(VIEWS_BAD)/check_model_SS.txt 2>&1; then \
	  echo "read-back passed a model with a wrong arc"; exit 1; fi
	grep "^FAIL model_SS" $(VIEWS_BAD)/check_model_SS.txt || { tail $(VIEWS_BAD)/check_model_SS.txt; \
	  echo "read-back failed the model for another reason"; exit 1; }
	echo "read-back failed the bad abstract and model as expected"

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
	$(MAKE) -k views views_check final_timing scan_sim reset_x targets picture || status=1; \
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
