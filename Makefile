# sbd build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
RTL_LIST ?= rtl/files.f
BUILD := build/flow
export NUM_CORES
export TMPDIR := /tmp

# Threads
# Every stage runs at the thread count pinned in the flow settings, whatever NUM_CORES says, because a stage
# repeats exactly only at a fixed count. Checks and views take NUM_CORES.
FLOW_THREADS := $(shell sed -n 's/^set threads \([0-9]*\).*/\1/p' flow/settings.tcl)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD)/orfs RTL_LIST=$(abspath $(RTL_LIST)) NUM_CORES=$(FLOW_THREADS)
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
STAGE_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
STAGE_TIMES := $(BUILD)/reports/stage_times.txt

.PHONY: synth floorplan place cts groute route eco final gds views views-b views-check views-check-b views-check-case ci-flow check-floorplan check-floorplan-case power-sources signoff clean FORCE

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/post_cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/sbd.gds
ci-flow: $(BUILD)/ci.done

# Stage signatures
# A stage reruns only when its signature changes: the hash of its own inputs' content, the pinned thread count
# and the signature of the stage before it. A fourth argument puts the signature in another build folder.
COMMON := flow/settings.tcl flow/scripts/open.tcl constraints/sbd_func.sdc
RTL_FILES = $(shell grep -v '^\s*\(\#\|$$\)' $(RTL_LIST) 2>/dev/null)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) flow/config.mk flow/synth_netlist.sha256 scripts/canonical_buffers.py

define signature
$(or $(4),$(BUILD))/$(1).sig: FORCE $(3)
	@mkdir -p $(or $(4),$(BUILD))/logs $(or $(4),$(BUILD))/reports
	@{ echo "threads $(FLOW_THREADS)"; for file in $(2) $(3); do echo "$$$$file"; cat "$$$$file"; done; } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call signature,synth,$(SYNTH_INPUTS),))
$(eval $(call signature,floorplan,$(COMMON) flow/scripts/floorplan.tcl,$(BUILD)/synth.sig))
$(eval $(call signature,macros,$(COMMON) flow/scripts/macros.tcl,$(BUILD)/floorplan.sig))
$(eval $(call signature,pins,$(COMMON) flow/scripts/pins.tcl,$(BUILD)/macros.sig))
$(eval $(call signature,pdn,$(COMMON) flow/scripts/pdn.tcl,$(BUILD)/pins.sig))
$(eval $(call signature,gplace,$(COMMON) flow/scripts/gplace.tcl,$(BUILD)/pdn.sig))
$(eval $(call signature,scan,$(COMMON) flow/scripts/scan.tcl,$(BUILD)/gplace.sig))
$(eval $(call signature,resize,$(COMMON) flow/scripts/resize.tcl flow/scripts/delay_lines.tcl,$(BUILD)/scan.sig))
$(eval $(call signature,place,$(COMMON) flow/scripts/place.tcl,$(BUILD)/resize.sig))
$(eval $(call signature,cts,$(COMMON) flow/scripts/cts.tcl,$(BUILD)/place.sig))
$(eval $(call signature,post_cts,$(COMMON) flow/scripts/post_cts.tcl flow/scripts/delay_lines.tcl,$(BUILD)/cts.sig))
$(eval $(call signature,groute,$(COMMON) flow/scripts/groute.tcl flow/scripts/delay_lines.tcl,$(BUILD)/post_cts.sig))
$(eval $(call signature,route,$(COMMON) flow/scripts/route.tcl,$(BUILD)/groute.sig))
ECO_SCRIPTS := flow/scripts/eco_round.tcl flow/scripts/eco_drivers.tcl flow/scripts/delay_lines.tcl flow/scripts/extract.tcl \
  flow/scripts/clock_trim.tcl flow/scripts/old_delay_lines.tcl flow/scripts/fill_copy.sh scripts/fill.py scripts/fill_db.tcl scripts/outline.py
$(eval $(call signature,eco1,$(COMMON) $(ECO_SCRIPTS) flow/scripts/eco1.tcl,$(BUILD)/route.sig))
$(eval $(call signature,eco,$(COMMON) $(ECO_SCRIPTS) flow/scripts/eco.tcl,$(BUILD)/eco1.sig))
$(eval $(call signature,final,$(COMMON) $(ECO_SCRIPTS) flow/scripts/final.tcl,$(BUILD)/eco.sig))
$(eval $(call signature,ci,$(COMMON) flow/scripts/ci_checks.tcl,$(BUILD)/scan.sig))

# Synthesis
# Yosys does not always give the same netlist from the same inputs: the buffers that hilomap and insbuf add after the
# tie cells for kept constant and copied wires come out in an order, and so with instance names, that depend on the
# host's memory layout and environment (runs/release_build.rst, runs/trials_150.rst). scripts/canonical_buffers.py
# therefore sorts that run of buffers by the nets they join and renumbers them, the database is read again from the
# sorted netlist, and Yosys runs on one thread (YOSYS_MAX_THREADS=1). Revision A's netlist is frozen, so with the
# committed RTL list synthesis runs again, up to SYNTH_ATTEMPTS times, until its digest (scripts/synth_digest.sh)
# is the one in flow/synth_netlist.sha256, and fails otherwise. SYNTH_DIGEST= (empty) takes any netlist.
SYNTH_ATTEMPTS ?= 4
SYNTH_DIGEST ?= $(if $(filter rtl/files.f,$(RTL_LIST)),$(shell grep -v '^#' flow/synth_netlist.sha256 2>/dev/null))
SYNTH_RESULTS := $(BUILD)/orfs/results/ihp-sg13g2/sbd/base
$(BUILD)/synth.done: $(BUILD)/synth.sig
	@test -s $(RTL_LIST) || { echo "no RTL list $(RTL_LIST)"; exit 1; }
	start=$$(date +%s) && for attempt in $$(seq 1 $(SYNTH_ATTEMPTS)); do \
	  $(ORFS) clean_synth > /dev/null && YOSYS_MAX_THREADS=1 $(ORFS) synth 2>&1 | tee $(BUILD)/logs/synth.log || exit 1; \
	  scripts/canonical_buffers.py $(SYNTH_RESULTS)/1_2_yosys.v | tee -a $(BUILD)/logs/synth.log || exit 1; \
	  rm -f $(SYNTH_RESULTS)/1_synth.odb && $(ORFS) synth 2>&1 | tee -a $(BUILD)/logs/synth.log || exit 1; \
	  digest=$$(scripts/synth_digest.sh $(SYNTH_RESULTS)/1_2_yosys.v) || exit 1; \
	  echo "synth: attempt $$attempt, netlist digest $$digest" | tee -a $(BUILD)/logs/synth_attempts.log; \
	  if [ -z "$(SYNTH_DIGEST)" ] || [ "$$digest" = "$(SYNTH_DIGEST)" ]; then break; fi; \
	  if [ $$attempt -ge $(SYNTH_ATTEMPTS) ]; then \
	    echo "synth: FAIL, no netlist of $(SYNTH_ATTEMPTS) attempts has revision A's frozen digest $(SYNTH_DIGEST)"; \
	    exit 1; \
	  fi; \
	done && \
	  echo "synth $(FLOW_THREADS) threads $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	mkdir -p $(BUILD)/results
	cp $(BUILD)/orfs/results/ihp-sg13g2/sbd/base/1_2_yosys.v $(BUILD)/results/1_synth.v
	touch $@

# Own stages
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig $(BUILD)/synth.done
$(BUILD)/macros.odb: $(BUILD)/macros.sig $(BUILD)/floorplan.odb
$(BUILD)/pins.odb: $(BUILD)/pins.sig $(BUILD)/macros.odb
$(BUILD)/pdn.odb: $(BUILD)/pdn.sig $(BUILD)/pins.odb
$(BUILD)/gplace.odb: $(BUILD)/gplace.sig $(BUILD)/pdn.odb
$(BUILD)/scan.odb: $(BUILD)/scan.sig $(BUILD)/gplace.odb
$(BUILD)/resize.odb: $(BUILD)/resize.sig $(BUILD)/scan.odb
$(BUILD)/place.odb: $(BUILD)/place.sig $(BUILD)/resize.odb
$(BUILD)/cts.odb: $(BUILD)/cts.sig $(BUILD)/place.odb
$(BUILD)/post_cts.odb: $(BUILD)/post_cts.sig $(BUILD)/cts.odb
$(BUILD)/groute.odb: $(BUILD)/groute.sig $(BUILD)/post_cts.odb
$(BUILD)/route.odb: $(BUILD)/route.sig $(BUILD)/groute.odb
$(BUILD)/eco1.odb: $(BUILD)/eco1.sig $(BUILD)/route.odb
$(BUILD)/eco.odb: $(BUILD)/eco.sig $(BUILD)/eco1.odb
$(BUILD)/final.odb: $(BUILD)/final.sig $(BUILD)/eco.odb

$(BUILD)/%.odb:
	@echo "stage $*"
	start=$$(date +%s) && $(STAGE_OPENROAD) flow/scripts/$*.tcl 2>&1 | tee $(BUILD)/logs/$*.log && \
	  echo "$* $(FLOW_THREADS) threads $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
	@test -s $@

# Layout
# KLayout finds the LEFs named in its technology file from the DEF's folder, so both stay in the build folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
$(BUILD)/sbd.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=sbd -rd in_def=$(BUILD)/final.def -rd seal_file= -rd layer_map= \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

# Hand-off views
# Each revision's views are made from its final database, extractions and GDS, and take the reports of its own
# sign-off run. Revision A's come from build/flow, revision B's from the ECO's build/flow_b. Each corner's
# timing model is written in a session of its own, and the typical extraction is made here.
VIEWS_FROM ?= $(BUILD)
VIEWS_DIR ?= $(VIEWS_FROM)/views
SIGNOFF_OUT ?= build/signoff/full
VIEWS_FROM_B ?= build/flow_b
VIEWS_DIR_B ?= $(VIEWS_FROM_B)/views
SIGNOFF_OUT_B ?= build/signoff/full_b
REVISION_B = VIEWS_FROM=$(VIEWS_FROM_B) VIEWS_DIR=$(VIEWS_DIR_B) SIGNOFF_OUT=$(SIGNOFF_OUT_B)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/scripts/views.tcl flow/scripts/view_sdc.tcl $(COMMON) constraints/sbd_func_mode.sdc \
  constraints/sbd_shift.sdc
VIEW_ENV = VIEW_FROM=$(VIEWS_FROM) VIEW_DIR=$(VIEWS_DIR)

views: $(VIEWS_DIR)/done
views-b:
	$(MAKE) --no-print-directory views $(REVISION_B)

$(VIEWS_DIR)/sbd_typ.spef: $(VIEWS_FROM)/final.odb flow/scripts/extract.tcl
	@mkdir -p $(VIEWS_DIR)/work
	EXTRACT_DB=$(VIEWS_FROM)/final.odb EXTRACT_SPEF=$@ EXTRACT_FACTOR=1.0 $(OPENROAD) flow/scripts/extract.tcl \
	  2>&1 | tee $(VIEWS_DIR)/work/extract_typ.log

$(VIEWS_DIR)/pin_order.csv: $(VIEWS_FROM)/final.odb scripts/pin_order.tcl
	@mkdir -p $(VIEWS_DIR)/work
	PIN_DB=$(VIEWS_FROM)/final.odb PIN_OUT=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(VIEWS_DIR)/work/pin_order.log
	test -s $@

# Revision B's sign-off holds its pin order to revision A's committed file, so make signoff writes it too
ifneq ($(VIEWS_DIR),$(VIEWS_DIR_B))
$(VIEWS_DIR_B)/pin_order.csv: $(VIEWS_FROM_B)/final.odb $(VIEWS_FROM_B)/best.done scripts/pin_order.tcl
	@mkdir -p $(VIEWS_DIR_B)/work
	PIN_DB=$(VIEWS_FROM_B)/final.odb PIN_OUT=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(VIEWS_DIR_B)/work/pin_order.log
	test -s $@
endif

$(VIEWS_DIR)/models.done: $(VIEWS_FROM)/final.odb $(VIEWS_FROM)/final.def $(VIEWS_FROM)/final.v $(VIEWS_FROM)/sbd.gds \
    $(VIEWS_FROM)/final_slow.spef $(VIEWS_FROM)/final_fast.spef $(VIEWS_DIR)/sbd_typ.spef $(VIEWS_DIR)/pin_order.csv \
    $(VIEW_SCRIPTS)
	cp $(VIEWS_FROM)/final.odb $(VIEWS_DIR)/sbd.odb
	cp $(VIEWS_FROM)/final.def $(VIEWS_DIR)/sbd.def
	cp $(VIEWS_FROM)/final.v $(VIEWS_DIR)/sbd.v
	cp $(VIEWS_FROM)/sbd.gds $(VIEWS_DIR)/sbd.gds
	cp $(VIEWS_FROM)/final_slow.spef $(VIEWS_DIR)/sbd_slow.spef
	cp $(VIEWS_FROM)/final_fast.spef $(VIEWS_DIR)/sbd_fast.spef
	for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) VIEW_CORNER=$$corner $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(VIEWS_DIR)/work/views_$$corner.log \
	    || exit 1; \
	  test -s $(VIEWS_DIR)/sbd_$$corner.lib || exit 1; \
	done
	test -s $(VIEWS_DIR)/sbd.lef
	for mode in $(VIEW_MODES); do \
	  $(VIEW_ENV) VIEW_MODE=$$mode $(OPENROAD) flow/scripts/view_sdc.tcl 2>&1 | tee $(VIEWS_DIR)/work/sdc_$$mode.log \
	    || exit 1; \
	  test -s $(VIEWS_DIR)/sbd_$$mode.sdc || exit 1; \
	  ! grep -n -E '^\s*(source|read_sdc)\b|/opt/' $(VIEWS_DIR)/sbd_$$mode.sdc || \
	    { echo "FAIL sbd_$$mode.sdc reads other files"; exit 1; }; \
	done
	touch $@

# Collect the sign-off run's timing and IR reports, which must be of this database
SIGNOFF_REPORTS := setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width
$(VIEWS_DIR)/done: $(VIEWS_DIR)/models.done $(SIGNOFF_OUT)/report.json
	database=$$(sha256sum < $(VIEWS_FROM)/final.odb | cut -d' ' -f1); \
	  grep -q "final.odb\": \"$$database\"" $(SIGNOFF_OUT)/report.json || \
	  { echo "FAIL $(SIGNOFF_OUT) holds the sign-off run of another database"; exit 1; }
	rm -rf $(VIEWS_DIR)/reports
	for mode in $(VIEW_MODES); do \
	  test $$(ls -d $(SIGNOFF_OUT)/timing/$$mode/*/ | wc -l) -eq 3 || { echo "FAIL $$mode is not timed at 3 corners"; exit 1; }; \
	  for corner in $(SIGNOFF_OUT)/timing/$$mode/*/; do \
	    target=$(VIEWS_DIR)/reports/timing/$$mode/$$(basename $$corner); \
	    mkdir -p $$target; \
	    for report in $(SIGNOFF_REPORTS); do cp $$corner$$report.rpt $$target/ || exit 1; done; \
	    test -s $$target/setup.rpt && test -s $$target/hold.rpt || { echo "FAIL no paths in $$corner"; exit 1; }; \
	  done; \
	done
	mkdir -p $(VIEWS_DIR)/reports/ir
	for net in VDD VSS; do \
	  grep -q 'Worstcase IR drop' $(SIGNOFF_OUT)/ir/$$net.log || { echo "FAIL no IR report for $$net"; exit 1; }; \
	  cp $(SIGNOFF_OUT)/ir/$$net.log $(SIGNOFF_OUT)/ir/$$net.voltage.csv $(VIEWS_DIR)/reports/ir/ || exit 1; \
	done
	cp $(SIGNOFF_OUT)/report.json $(VIEWS_DIR)/reports/
	@grep -o '"verdict": "[A-Z]*"' $(SIGNOFF_OUT)/report.json | head -1
	touch $@

# Timing models against flat timing
# Each corner's model is compared with the views' own database and extraction.
views-check: $(VIEWS_DIR)/models.done
	@failed=0; for corner in $(VIEW_CORNERS); do \
	  COMPARE_VIEWS=$(VIEWS_DIR) COMPARE_CORNER=$$corner $(OPENROAD) scripts/compare_views.tcl 2>&1 \
	    | tee $(VIEWS_DIR)/work/compare_$$corner.log || failed=1; \
	done; exit $$failed

views-check-b:
	$(MAKE) --no-print-directory views-check $(REVISION_B)

# The comparison must fail on a model whose clock-to-output arc is short
views-check-case: $(VIEWS_DIR)/models.done
	tclsh tests/cases/compare_views_short_arc.tcl $(VIEWS_DIR)/sbd_slow.lib $(VIEWS_DIR)/work/short_arc_slow.lib
	@if COMPARE_VIEWS=$(VIEWS_DIR) COMPARE_CORNER=slow COMPARE_MODEL=$(VIEWS_DIR)/work/short_arc_slow.lib \
	    $(OPENROAD) scripts/compare_views.tcl 2>&1 | tee $(VIEWS_DIR)/work/compare_short_arc.log; then \
	    echo "FAIL the short arc passed"; exit 1; \
	  elif ! grep -q '^trig_valid .* FAIL' $(VIEWS_DIR)/work/compare_short_arc.log; then \
	    echo "FAIL the comparison stopped before it reached trig_valid"; exit 1; \
	  else echo "the short arc failed, as it must"; fi

# Flow checks
# The checks read the database after global placement and scan stitching.
$(BUILD)/ci.done: $(BUILD)/ci.sig $(BUILD)/scan.odb
	$(OPENROAD) flow/scripts/ci_checks.tcl 2>&1 | tee $(BUILD)/logs/ci_checks.log
	@! grep -E '^\[WARNING STA-[0-9]+\].* not found' $(BUILD)/logs/ci_checks.log || \
	  { echo "FAIL constraints match nothing"; exit 1; }
	touch $@

check-floorplan: $(BUILD)/scan.odb
	CHECK_DB=$(BUILD)/scan.odb CHECK_SETTINGS=flow/settings.tcl $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on settings that break the floorplan targets, and on a pending row that lists a check that
# passes, names no check or gives no reason; each such case must also print the miss that its first line expects.
check-floorplan-case: $(BUILD)/scan.odb
	@if CHECK_DB=$(BUILD)/scan.odb CHECK_SETTINGS=tests/cases/check_floorplan_bad_settings.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl; then echo "FAIL the bad settings passed"; exit 1; \
	  else echo "the bad settings failed, as they must"; fi
	@for case in tests/cases/check_floorplan_pending_*.txt; do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  [ -n "$$expect" ] || { echo "FAIL $$case has no expected miss"; exit 1; }; \
	  if CHECK_DB=$(BUILD)/scan.odb CHECK_PENDING=$$case $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/reports/pending_case.log 2>&1; \
	  then echo "FAIL $$case passed"; exit 1; fi; \
	  grep -qF "$$expect" $(BUILD)/reports/pending_case.log || { echo "FAIL $$case did not print: $$expect"; exit 1; }; \
	  echo "$$case failed with '$$expect', as it must"; \
	done

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.sig $(BUILD)/*.done

# Pictures and worst-path excerpts for runs/
# They read the databases of the last flow run and write to PICTURES, then copy their results to runs/. The
# databases are passed by name and not as prerequisites, so that these targets never start a stage of the flow.
.PHONY: pictures path-excerpts
PICTURES ?= $(BUILD)/pictures
PICTURE_DB ?= $(BUILD)/final.odb
CONGESTION_DB ?= $(BUILD)/groute.odb

pictures:
	@mkdir -p $(PICTURES)
	PICTURE_DB=$(PICTURE_DB) PICTURE_TABLE=$(PICTURES)/slot_cells.txt $(OPENROAD) scripts/slot_cells.tcl \
	  2>&1 | tee $(PICTURES)/slot_cells.log
	klayout -zz -r scripts/slot_picture.py -rd table=$(PICTURES)/slot_cells.txt -rd png=$(PICTURES)/layout_slots.png
	PICTURE_DB=$(CONGESTION_DB) PICTURE_TABLE=$(PICTURES)/congestion_grid.txt $(OPENROAD) scripts/congestion_grid.tcl \
	  2>&1 | tee $(PICTURES)/congestion_grid.log
	klayout -zz -r scripts/congestion_picture.py -rd table=$(PICTURES)/congestion_grid.txt \
	  -rd png=$(PICTURES)/congestion.png
	cp $(PICTURES)/layout_slots.png $(PICTURES)/congestion.png runs/

path-excerpts:
	@mkdir -p $(PICTURES)
	PATHS_DB=$(PICTURE_DB) PATHS_OUT=$(PICTURES) $(OPENROAD) scripts/worst_paths.tcl 2>&1 | tee $(PICTURES)/worst_paths.log
	cp $(PICTURES)/worst_paths.rst runs/worst_paths.rst

# Revision B's cells by slot with its patch cells marked
.PHONY: pictures-b
pictures-b:
	@mkdir -p $(BUILD_B)/pictures
	PICTURE_DB=$(BUILD_B)/final.odb PICTURE_TABLE=$(BUILD_B)/pictures/slot_cells.txt $(OPENROAD) scripts/slot_cells.tcl \
	  2>&1 | tee $(BUILD_B)/pictures/slot_cells.log
	klayout -zz -r scripts/slot_picture.py -rd table=$(BUILD_B)/pictures/slot_cells.txt \
	  -rd png=$(BUILD_B)/pictures/layout_b.png
	cp $(BUILD_B)/pictures/layout_b.png runs/

# The same excerpts of revision B's final database
.PHONY: path-excerpts-b
path-excerpts-b:
	@mkdir -p $(BUILD_B)/pictures
	PATHS_DB=$(BUILD_B)/final.odb PATHS_OUT=$(BUILD_B)/pictures $(OPENROAD) scripts/worst_paths.tcl 2>&1 \
	  | tee $(BUILD_B)/pictures/worst_paths.log
	cp $(BUILD_B)/pictures/worst_paths.rst runs/worst_paths_b.rst

# Feed points for static IR, committed in the sign-off configuration
power-sources: $(BUILD)/pdn.odb
	CHECK_DB=$(BUILD)/pdn.odb OUT=signoff/sbd_power.toml $(OPENROAD) scripts/power_sources.tcl

# Sign-off: the flow to GDS, then the sign-off command and the project's own checks
signoff: $(BUILD)/sbd.gds $(VIEWS_DIR)/pin_order.csv eco-b $(VIEWS_DIR_B)/pin_order.csv
	scripts/signoff.sh

# Proofs of the mutant survivors, outside CI; each runs one SymbiYosys job at a time
PROOF_DIR ?= build/proofs
.PHONY: proofs proofs-case

proofs:
	PROOF_DIR=$(PROOF_DIR) formal/run.sh

# The observable mutation in tests/cases must end in FAIL
proofs-case:
	PROOF_DIR=$(PROOF_DIR)/case formal/run.sh --case

# Revision A's bit timing with the late change's boundary against the frozen RTL; the case must fail
.PHONY: boundary-proof boundary-proof-case
boundary-proof:
	PROOF_DIR=$(PROOF_DIR) formal/boundary.sh

boundary-proof-case:
	PROOF_DIR=$(PROOF_DIR) formal/boundary.sh --case

# The grade's restructured units against release 1.3: stage 6 of both revisions, then the trigger and drain paths;
# each case must fail
.PHONY: grade-proofs grade-proofs-case
grade-proofs:
	PROOF_DIR=$(PROOF_DIR) formal/stage6_equal.sh
	PROOF_DIR=$(PROOF_DIR) formal/paths_equal.sh

grade-proofs-case:
	PROOF_DIR=$(PROOF_DIR) formal/stage6_equal.sh --case
	PROOF_DIR=$(PROOF_DIR) formal/paths_equal.sh --case

# Revision B
# The functional ECO works on revision A's final routed database. The patch is applied to a copy of the RTL, and
# only the late change's boundary module and the jump-width register's write decode are mapped, per slot; the
# mapped whole of revision B is the reference that sign-off's equivalence reads, never a source of cells.
BUILD_B ?= build/flow_b
REVA ?= $(BUILD)
REVB_SRC := $(BUILD_B)/src
REVB_ENV := REVB_RTL=$(REVB_SRC)/rtl REVB_OUT=$(BUILD_B)
.PHONY: eco-b gds-b eco-b-count

eco-b: $(BUILD_B)/best.done $(BUILD_B)/sbd.gds $(BUILD_B)/design.json $(BUILD_B)/synth_b.v
gds-b: $(BUILD_B)/sbd.gds

# Revision B's stages rerun on their inputs' content as revision A's do; revision A's final signature stands for
# its database and synthesized netlist
REVB_PATCH_SCRIPTS := $(COMMON) flow/scripts/revb_patch.tcl flow/scripts/eco_round.tcl flow/scripts/eco_drivers.tcl \
  flow/scripts/delay_lines.tcl flow/scripts/extract.tcl flow/scripts/held_nets.tcl
$(eval $(call signature,revb_src,eco/revision_b.patch $(RTL_LIST) $(RTL_FILES) $(wildcard tests/unit/*),,$(BUILD_B)))
$(eval $(call signature,revb_synth,flow/scripts/revb_synth.tcl flow/scripts/revb_slot_patch.v,$(BUILD_B)/revb_src.sig,$(BUILD_B)))
$(eval $(call signature,revb_edits,flow/scripts/revb_edits.tcl,$(BUILD_B)/revb_synth.sig $(REVA)/final.sig,$(BUILD_B)))
$(eval $(call signature,revb_patch,$(REVB_PATCH_SCRIPTS),$(BUILD_B)/revb_edits.sig,$(BUILD_B)))
$(eval $(call signature,revb_round1,$(COMMON) $(ECO_SCRIPTS) flow/scripts/revb_round.tcl flow/scripts/held_nets.tcl,$(BUILD_B)/revb_patch.sig,$(BUILD_B)))
$(eval $(call signature,revb_final,$(COMMON) $(ECO_SCRIPTS) flow/scripts/revb_round.tcl flow/scripts/held_nets.tcl,$(BUILD_B)/revb_round1.sig,$(BUILD_B)))
$(eval $(call signature,revb_best,flow/scripts/revb_best_round.sh,$(BUILD_B)/revb_final.sig,$(BUILD_B)))

$(REVB_SRC)/rtl/files.f: $(BUILD_B)/revb_src.sig
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC) $(BUILD_B)/logs $(BUILD_B)/reports
	cp -r rtl tests $(REVB_SRC)/
	cd $(REVB_SRC) && patch -p1 -s < $(CURDIR)/eco/revision_b.patch

$(BUILD_B)/synth_b.v $(BUILD_B)/revb_cells.v &: $(BUILD_B)/revb_synth.sig $(REVB_SRC)/rtl/files.f
	$(REVB_ENV) yosys -q -l $(BUILD_B)/logs/revb_synth.log -c flow/scripts/revb_synth.tcl > /dev/null
	test -s $(BUILD_B)/synth_b.v && test -s $(BUILD_B)/revb_cells.v

$(BUILD_B)/revb_edits.txt: $(BUILD_B)/revb_edits.sig $(BUILD_B)/revb_cells.v $(REVA)/final.odb
	REVB_START=$(REVA)/final.odb REVB_SYNTH=$(REVA)/results/1_synth.v $(REVB_ENV) $(OPENROAD) \
	  flow/scripts/revb_edits.tcl 2>&1 | tee $(BUILD_B)/logs/revb_edits.log
	@test -s $@

# Count the patch on revision A's synthesized netlist, before any layout
eco-b-count: $(BUILD_B)/revb_cells.v $(BUILD)/synth.done
	@mkdir -p $(BUILD_B)/count/reports
	cp $(BUILD_B)/revb_cells.v $(BUILD_B)/count/
	REVB_START=$(BUILD)/orfs/results/ihp-sg13g2/sbd/base/1_synth.odb REVB_SYNTH=$(BUILD)/results/1_synth.v \
	  REVB_OUT=$(BUILD_B)/count $(OPENROAD) flow/scripts/revb_edits.tcl 2>&1 | tee $(BUILD_B)/count/revb_edits.log
	grep -E '^(revb_patch|slot[0-9]_patch)' $(BUILD_B)/count/reports/revb_edits.txt

$(BUILD_B)/patched.odb: $(BUILD_B)/revb_patch.sig $(BUILD_B)/revb_edits.txt $(REVA)/final.odb
	REVB_START=$(REVA)/final.odb $(REVB_ENV) $(OPENROAD) flow/scripts/revb_patch.tcl 2>&1 \
	  | tee $(BUILD_B)/logs/revb_patch.log
	@test -s $@

# Repair what the patch left by two rounds of revision A's timing ECO, each on the last one's extraction
# A round runs in a folder that links the scripts and constraints and whose build/flow is revision B's folder.
REVB_ROUND := $(BUILD_B)/round
define revb_round
	rm -rf $(REVB_ROUND)
	mkdir -p $(REVB_ROUND)/build
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/scripts $(REVB_ROUND)/
	ln -s $(abspath $(BUILD_B)) $(REVB_ROUND)/build/flow
	cd $(REVB_ROUND) && ECO_IN=$(1) ECO_OUT=$(2) $(OPENROAD) flow/scripts/revb_round.tcl 2>&1 \
	  | tee $(abspath $(BUILD_B))/logs/revb_$(2).log
	@test -s $@
endef

$(BUILD_B)/round1.odb: $(BUILD_B)/revb_round1.sig $(BUILD_B)/patched.odb
	$(call revb_round,patched,round1)

$(BUILD_B)/final.odb: $(BUILD_B)/revb_final.sig $(BUILD_B)/round1.odb
	$(call revb_round,round1,final)
	$(revb_extra_rounds)

# Run up to two more rounds while the last one ends with a setup or hold miss on its own extraction, without or
# with the chip's fill
# Each round routes every net again, and its extraction has read up to 0.157 ns worse than the repair's own
# figure, so a round can end below zero after a repair that met its margin. The last round is written as final,
# and best.done then keeps the best round (below).
define revb_extra_rounds
	@for extra in 1 2 0; do \
	  setup=$$(sed -n 's/^final_extracted_wns_ns //p' $(BUILD_B)/reports/final.txt); \
	  hold=$$(sed -n 's/^final_extracted_hold_wns_ns //p' $(BUILD_B)/reports/final.txt); \
	  fsetup=$$(sed -n 's/^final_filled_wns_ns //p' $(BUILD_B)/reports/final.txt); \
	  fhold=$$(sed -n 's/^final_filled_hold_wns_ns //p' $(BUILD_B)/reports/final.txt); \
	  if [ -z "$$setup" ] || [ -z "$$hold" ] || [ -z "$$fsetup" ] || [ -z "$$fhold" ]; then \
	    echo "revb: FAIL, no extracted slack without and with fill in $(BUILD_B)/reports/final.txt"; exit 1; fi; \
	  figures="setup $$setup ns, hold $$hold ns, with fill $$fsetup and $$fhold ns"; \
	  if awk -v a=$$setup -v b=$$hold -v c=$$fsetup -v d=$$fhold 'BEGIN { exit !(a >= 0 && b >= 0 && c >= 0 && d >= 0) }'; then \
	    echo "revb: $$figures after the last round"; exit 0; fi; \
	  if [ $$extra = 0 ]; then echo "revb: $$figures after two extra rounds"; exit 0; fi; \
	  echo "revb: $$figures after the last round, extra round $$extra"; \
	  for file in final.odb final.def final.v final_slow.spef final_fast.spef final_fill_slow.spef final_fill_fast.spef \
	      final_fill_spef.md5 reports/final.txt; do \
	    mv $(BUILD_B)/$$file $(BUILD_B)/$$(echo $$file | sed "s/final/extra$$extra/") || exit 1; done; \
	  for file in reports/final_drc.rpt reports/final_antennas.rpt reports/final_violators.txt; do \
	    if [ -e $(BUILD_B)/$$file ]; then mv $(BUILD_B)/$$file $(BUILD_B)/$$(echo $$file | sed "s/final/extra$$extra/"); fi; done; \
	  rm -rf $(REVB_ROUND) && mkdir -p $(REVB_ROUND)/build && \
	  ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/scripts $(REVB_ROUND)/ && ln -s $(abspath $(BUILD_B)) $(REVB_ROUND)/build/flow && \
	  (cd $(REVB_ROUND) && ECO_IN=extra$$extra ECO_OUT=final $(OPENROAD) flow/scripts/revb_round.tcl 2>&1 \
	    | tee $(abspath $(BUILD_B))/logs/revb_extra$$extra.log); \
	  test -s $(BUILD_B)/final.odb && test -s $(BUILD_B)/reports/final.txt || { echo "revb: FAIL, extra round $$extra"; exit 1; }; \
	done
endef

# Keep the best of the last round and the extra rounds' inputs as final (flow/scripts/revb_best_round.sh)
# The script touches the files it moves to final.*, and best.done is written after them.
$(BUILD_B)/best.done: $(BUILD_B)/revb_best.sig $(BUILD_B)/final.odb
	flow/scripts/revb_best_round.sh $(BUILD_B) 2>&1 | tee $(BUILD_B)/logs/revb_best.log
	touch $@

# Bad inputs of the best-round step must fail, and its good case must keep the best round
.PHONY: eco-b-best-case
eco-b-best-case:
	tests/cases/revb_best_cases.sh

# Apply the extra rounds' rule to a finished revision B
.PHONY: eco-b-extra
eco-b-extra:
	$(revb_extra_rounds)

$(BUILD_B)/design.json: design.json $(REVB_SRC)/rtl/files.f
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["plusargs"] = [p + " +revision=b" for p in d["bench"]["plusargs"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(REVB_SRC) $@

$(BUILD_B)/sbd.gds: $(BUILD_B)/final.odb $(BUILD_B)/best.done
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD_B)/klayout.lyt --reference-dir $(BUILD_B) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=sbd -rd in_def=$(BUILD_B)/final.def -rd seal_file= -rd layer_map= \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)" \
	  -rd out_file=$@ -rd tech_file=$(BUILD_B)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	  | tee $(BUILD_B)/logs/gds.log

# The kit's density rules on each revision's GDS
# They hold the chip, which gets its fill at chip finishing; the block carries none, so they read low here.
.PHONY: density density-b
density: $(BUILD)/sbd.gds
	scripts/density.sh $(BUILD)/sbd.gds $(BUILD)/density
density-b: $(BUILD_B)/sbd.gds
	scripts/density.sh $(BUILD_B)/sbd.gds $(BUILD_B)/density

# Timing with the kit's fill over the block (runs/density.rst, Trial fill); FILL_DRC=1 adds the command's DRC
# with the density rules on the filled GDS
.PHONY: fill-trial fill-trial-b
fill-trial: $(BUILD)/sbd.gds
	scripts/fill_trial.sh a
fill-trial-b: $(BUILD_B)/sbd.gds
	scripts/fill_trial.sh b

# Revision B's own frozen checks: macros' places, the grid's wires and the 400-cell limit
.PHONY: check-frozen-b check-frozen-b-case
check-frozen-b: $(BUILD_B)/final.odb $(BUILD_B)/best.done
	CHECK_START=$(REVA)/final.odb CHECK_DB=$(BUILD_B)/final.odb $(OPENROAD) scripts/check_frozen_b.tcl

# The check must fail on a revision B whose macro has moved
check-frozen-b-case:
	@mkdir -p $(BUILD_B)/logs
	@CHECK_START=$(REVA)/final.odb CHECK_DB=$(REVA)/final.odb CHECK_CASE=tests/cases/check_frozen_b_moved_macro.tcl \
	  $(OPENROAD) scripts/check_frozen_b.tcl > $(BUILD_B)/logs/check_frozen_b_case.log 2>&1; \
	  grep "^check_frozen_b:" $(BUILD_B)/logs/check_frozen_b_case.log; \
	  if grep -q "macros FAIL" $(BUILD_B)/logs/check_frozen_b_case.log; then echo "the moved macro failed, as it must"; \
	  else echo "FAIL the moved macro passed"; exit 1; fi

# The fill trial's scripts must fail on bad inputs: an unknown fill model, an empty rectangle list, a DEF without an
# outline, no revision, no fill spacing for the ECO's fill copy, an unknown layer to fill and a distance for an
# unknown layer
.PHONY: fill-cases
fill-cases:
	@test -s $(BUILD)/final.odb && test -s $(BUILD)/sbd.gds || { echo "FAIL fill-cases needs $(BUILD)/final.odb and sbd.gds"; exit 1; }
	@mkdir -p build/checks/fill_cases
	@failed=0; \
	FILL_DB_IN=$(BUILD)/final.odb FILL_RECTS=tests/cases/fill_rects_empty.txt FILL_DB_OUT=build/checks/fill_cases/x.odb \
	  FILL_AS=floating $(OPENROAD) scripts/fill_db.tcl > build/checks/fill_cases/model.log 2>&1 \
	  && { echo "FAIL fill_db.tcl took an unknown fill model"; failed=1; } || grep "^fill_db: FAIL" build/checks/fill_cases/model.log; \
	FILL_DB_IN=$(BUILD)/final.odb FILL_RECTS=tests/cases/fill_rects_empty.txt FILL_DB_OUT=build/checks/fill_cases/x.odb \
	  FILL_AS=ground $(OPENROAD) scripts/fill_db.tcl > build/checks/fill_cases/empty.log 2>&1 \
	  && { echo "FAIL fill_db.tcl took an empty list"; failed=1; } || grep "^fill_db: FAIL" build/checks/fill_cases/empty.log; \
	$${PYTHON_EXE:-python3} scripts/layer_density.py $(BUILD)/sbd.gds tests/cases/no_diearea.def \
	  > build/checks/fill_cases/outline.log 2>&1 \
	  && { echo "FAIL layer_density.py took a DEF without an outline"; failed=1; } || cat build/checks/fill_cases/outline.log; \
	scripts/fill_trial.sh > build/checks/fill_cases/revision.log 2>&1 \
	  && { echo "FAIL fill_trial.sh ran without a revision"; failed=1; } || cat build/checks/fill_cases/revision.log; \
	flow/scripts/fill_copy.sh $(BUILD)/final.odb $(BUILD)/final.def build/checks/fill_cases/copy \
	  > build/checks/fill_cases/spacing.log 2>&1 \
	  && { echo "FAIL fill_copy.sh ran without a fill spacing"; failed=1; } || cat build/checks/fill_cases/spacing.log; \
	FILL_LAYERS=Metal9 $${PYTHON_EXE:-python3} scripts/fill.py $(BUILD)/sbd.gds $(BUILD)/final.def - \
	  build/checks/fill_cases/layers.txt > build/checks/fill_cases/layers.log 2>&1 \
	  && { echo "FAIL fill.py took an unknown layer"; failed=1; } || tail -1 build/checks/fill_cases/layers.log; \
	FILL_LAYERS=Metal2 FILL_SPACING_UM="1.0 Metal9=0.7" $${PYTHON_EXE:-python3} scripts/fill.py $(BUILD)/sbd.gds \
	  $(BUILD)/final.def - build/checks/fill_cases/distance.txt > build/checks/fill_cases/distance.log 2>&1 \
	  && { echo "FAIL fill.py took a distance for an unknown layer"; failed=1; } || tail -1 build/checks/fill_cases/distance.log; \
	if [ $$failed = 0 ]; then echo "fill-cases: each bad input failed, as it must"; else exit 1; fi

# Synthesis must fail when no attempt gives the frozen netlist's digest; it runs in a build folder of its own
.PHONY: synth-case
synth-case:
	@mkdir -p build/checks
	@$(MAKE) --no-print-directory synth BUILD=build/synth_case SYNTH_DIGEST=0000 SYNTH_ATTEMPTS=1 \
	  > build/checks/synth_case.log 2>&1 \
	  && { echo "FAIL synthesis took a netlist whose digest is not the frozen one"; exit 1; } \
	  || { grep "^synth: " build/checks/synth_case.log; echo "synth-case: the wrong digest failed, as it must"; }
