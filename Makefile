include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth place flow signoff signoff-base signoff-final signoff-900 signoff-1000 signoff-lanes own-checks vectors ci clean FORCE

LEVELS     := isq_bank isq_steer isq_top
PARTITIONS := isq_bank isq_steer

all: synth

# CONTENT STAMPS
# A stamp holds the sha256 of its inputs and settings and is rewritten only when they change,
# so a stage is redone on a change of content, never on a file date alone.
# The new stamp takes a name of its own shell, so two makes in one tree never share it.
define stamp
@mkdir -p $(dir $(1)); new=$(1).new.$$$$; { sha256sum $(2); echo '$(3)'; } | sha256sum > $$new && \
	if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); fi
endef

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# SYNTHESIS
# The top is synthesized with the partitions as black boxes, their ports taken from the RTL.
BLACKBOXES_isq_top := $(PARTITIONS)

define synth_rules
build/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$@,$$(call design_files,$(1)) constraints/$(1).sdc $$(SYNTH_SCRIPT),$$(SYNTH_SETTINGS))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),build/$(1),$$(call design_files,$(1)),$$(BLACKBOXES_$(1)))
	@cat build/$(1)/synth/counts.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
synth: synth-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# PLACE AND ROUTE
# Stage N_NAME runs flow/N_NAME.tcl on the stage before it and writes build/LEVEL/N_NAME.odb
# and .def (target N_NAME-LEVEL). Global placement ends with the scan stitch, which CI and the
# equivalence check take (place-LEVEL). After detailed routing, 8_vt moves cells with setup to
# spare to slower flavours. The finish writes the GDS, and flow-LEVEL runs every stage, with the
# partitions' abstracts and timing views last, so the top is laid out on the recovered views.
FLOW_STAGES  := 1_floorplan 2_scan_swap 3_gplace 3_spares 4_scan_stitch 5_place 6_cts 7_grt 8_drt 8_vt 9_finish
PLACED_STAGE := 4_scan_stitch
FINAL_STAGE  := $(lastword $(FLOW_STAGES))
CORNERS      := SS TT FF
# A level's stages read the shared scripts and its own settings only.
FLOW_SHARED   = $(filter-out $(foreach stage,$(FLOW_STAGES) 10_views picture flat_timing,flow/$(stage).tcl) flow/%.cfg.tcl,$(wildcard flow/*.tcl))

# A partition's views, read by the top from its floorplan on.
view_files = build/$(1)/10_views_$(1).lef $(foreach corner,$(CORNERS),build/$(1)/10_views_$(corner).lib)

# The top is laid out from the partitions' final views, and its GDS takes theirs.
STAGE_NEEDS_isq_top := $(foreach level,$(PARTITIONS),views-$(level))
STAGE_FILES_isq_top := $(foreach level,$(PARTITIONS),$(call view_files,$(level)) build/$(level)/$(FINAL_STAGE).gds)

define stage_rules
build/$(1)/$(2).sha: $(3) $(STAGE_NEEDS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $(STAGE_FILES_$(1)) flow/$(2).tcl $$(FLOW_SHARED) flow/$(1).cfg.tcl constraints/$(1).sdc constraints/$(1)_shift.sdc,$(1) $(2) $$(PNR_SETTINGS))

build/$(1)/$(2).odb: build/$(1)/$(2).sha
	$$(call pnr_stage,$(1),build/$(1),flow/$(2).tcl)

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef

define flow_rules
previous := build/$(1)/synth/$(1).v
$(foreach stage,$(FLOW_STAGES),$$(eval $$(call stage_rules,$(1),$(stage),$$(previous)))$$(eval previous := build/$(1)/$(stage).odb))
placed_odb_$(1) := build/$(1)/$(PLACED_STAGE).odb

.PHONY: floorplan-$(1) place-$(1) flow-$(1) picture-$(1)
floorplan-$(1): build/$(1)/$(firstword $(FLOW_STAGES)).odb
place-$(1): build/$(1)/$(PLACED_STAGE).odb
flow-$(1): build/$(1)/$(FINAL_STAGE).odb

picture-$(1): build/$(1)/$(FINAL_STAGE).odb
	DESIGN=$(1) BUILD_DIR=build/$(1) STAGE=$(FINAL_STAGE) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit flow/picture.tcl > build/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call flow_rules,$(level))))

# BLOCK VIEWS
# The abstract and one timing view a corner, from the finished database: the partitions' for the
# top, and the top's for chip integration.
define view_rules
build/$(1)/10_views.sha: build/$(1)/$(FINAL_STAGE).odb FORCE
	$$(call stamp,$$@,build/$(1)/$(FINAL_STAGE).odb flow/10_views.tcl $$(FLOW_SHARED) flow/$(1).cfg.tcl constraints/$(1).sdc,$(1) 10_views $(CORNERS) $$(PNR_SETTINGS))

$(call view_files,$(1)) &: build/$(1)/10_views.sha
	$$(call pnr_stage,$(1),build/$(1),flow/10_views.tcl)

.PHONY: views-$(1)
views-$(1): $(call view_files,$(1))
flow-$(1): views-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

place: $(foreach level,$(PARTITIONS),place-$(level))
flow: $(foreach level,$(LEVELS),flow-$(level))

# EQUIVALENCE
# The bank's placed netlist, or its synthesized one until the flow places it, against the RTL.
# EQ_FROM=placed insists on the placed netlist, as CI does.
EQ_DIR  := build/isq_bank/equiv
EQ_FROM ?= last
EQ_ODB   = $(if $(filter placed,$(EQ_FROM)),$(placed_odb_isq_bank),$(wildcard $(placed_odb_isq_bank)))

.PHONY: equiv-isq_bank
equiv-isq_bank: build/isq_bank/synth/isq_bank.v $(if $(filter placed,$(EQ_FROM)),place-isq_bank)
	$(call equivalence,isq_bank,$(EQ_DIR),$(call design_files,isq_bank),$(EQ_ODB),build/isq_bank/synth,clk)

# WAITING-BUFFER COMPARISON
# The waiting buffer against release 1.0.1's, cycle by cycle at its ports. The naive read-once
# buffer must fail it.
WBUF_DIR ?= build/wbuf

.PHONY: check-wbuf check-wbuf-naive
check-wbuf:
	WBUF_DIR=$(WBUF_DIR) bash tools/wbuf_compare.sh

# Only a mismatch that the bench reports counts: a run that could not start is no catch.
check-wbuf-naive:
	@mkdir -p $(WBUF_DIR)/naive; if WBUF_DIR=$(WBUF_DIR)/naive bash tools/wbuf_compare.sh --dut tests/wbuf/isq_wbuf_naive.sv \
		> $(WBUF_DIR)/naive/runs.log 2>&1; then echo "the comparison passed the naive read-once buffer"; exit 1; fi
	@grep -E 'WBUF_COMPARE FAIL seed [0-9]+ cycle [0-9]+' $(WBUF_DIR)/naive/runs.log || \
		{ cat $(WBUF_DIR)/naive/runs.log; echo "the naive buffer's runs failed without a mismatch"; exit 1; }

# TEST VECTORS
vectors:
	python3 model/gen_vectors.py --out tests/cases

# BASE TESTBENCH
# The base revision's testbench is the locked one with the patches in eco/regport, which every
# revision's testbench also takes after its own patches.
BASE_DIR         := build/base
BASE_SRC         := $(BASE_DIR)/src
REGPORT_PATCHES  := $(sort $(wildcard eco/regport/*.patch))

$(BASE_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(REGPORT_PATCHES) $(shell find tb -type f | sort),base testbench)

$(BASE_SRC)/applied: $(BASE_SRC)/inputs.sha
	@echo base testbench from $(REGPORT_PATCHES)
	@rm -rf $(BASE_SRC)/tb && cp -r tb $(BASE_SRC)/
	@for patch in $(REGPORT_PATCHES); do patch -s -p1 -d $(BASE_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

.PHONY: base-src
base-src: $(BASE_SRC)/applied

# FLAT TIMING
# The three levels' final netlists and parasitics timed as one design, one corner a run. The
# corners run one after the other, since they share the constraints log.
FLAT_DIR       := build/flat
FLAT_CORNERS   := SS FF
FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner).txt)

$(FLAT_SUMMARIES) &: $(foreach level,$(LEVELS),build/$(level)/$(FINAL_STAGE).odb) \
		$(foreach level,$(PARTITIONS),$(call view_files,$(level))) \
		flow/flat_timing.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl constraints/isq_top.sdc
	@mkdir -p $(FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do echo flat timing at $$corner; \
		FLAT_CORNER=$$corner $(call pnr_command,isq_top,$(FLAT_DIR),flow/flat_timing.tcl) > $(FLAT_DIR)/flat_timing_$$corner.log 2>&1 || \
		{ tail -30 $(FLAT_DIR)/flat_timing_$$corner.log; exit 1; }; done

.PHONY: check-flat
check-flat: $(FLAT_SUMMARIES)
	python3 flow/check_flat.py $(FLAT_DIR)

# HAND-OFF
# The views that chip integration takes for every level of both revisions: GDS, DEF, netlists,
# parasitics and constraints by mode, and each level's abstract and timing views, the top's
# included. The base revision's come from build/LEVEL, the final revision's from
# build/final/LEVEL, revision m1, whose partitions are the final ones, adds its top, and the
# 1000 MHz grade's come from build/g1000/LEVEL.
HANDOFF_DIR := build/handoff

.PHONY: handoff
handoff: flow flow-final final-src flow-isq_top-m1 flow-1000 g1000-src
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for revision in base final; do \
		root=build; [ $$revision = final ] && root=$(FINAL_DIR); \
		for level in $(LEVELS); do \
			out=$(HANDOFF_DIR)/$$revision/$$level; mkdir -p $$out; \
			cp $$root/$$level/$(FINAL_STAGE).gds $$out/$$level.gds; \
			cp $$root/$$level/$(FINAL_STAGE).def $$out/$$level.def; \
			cp $$root/$$level/$(FINAL_STAGE).v $$out/$$level.v; \
			cp $$root/$$level/$(FINAL_STAGE)_pg.v $$out/$${level}_pg.v; \
			cp $$root/$$level/10_views_$$level.lef $$out/$$level.lef; \
			for corner in $(CORNERS); do \
				cp $$root/$$level/10_views_$$corner.lib $$out/$${level}_$$corner.lib; \
				cp $$root/$$level/10_views_$$corner.spef $$out/$${level}_$$corner.spef; \
			done; \
			sdc=constraints; [ $$revision = final ] && sdc=$(FINAL_SRC)/constraints; \
			cp $$sdc/$$level.sdc $$sdc/$${level}_shift.sdc $$out/; \
		done; \
	done
	@out=$(HANDOFF_DIR)/m1/isq_top; mkdir -p $$out; \
	cp $(M1_TOP)/9_finish.gds $$out/isq_top.gds; cp $(M1_TOP)/9_finish.def $$out/isq_top.def; \
	cp $(M1_TOP)/9_finish.v $$out/isq_top.v; cp $(M1_TOP)/9_finish_pg.v $$out/isq_top_pg.v; \
	cp $(M1_TOP)/10_views_isq_top.lef $$out/isq_top.lef; \
	for corner in $(CORNERS); do \
		cp $(M1_TOP)/10_views_$$corner.lib $$out/isq_top_$$corner.lib; \
		cp $(M1_TOP)/10_views_$$corner.spef $$out/isq_top_$$corner.spef; \
	done; \
	cp $(M1_SRC)/constraints/isq_top.sdc $(M1_SRC)/constraints/isq_top_shift.sdc $$out/
	@for level in $(LEVELS); do \
		out=$(HANDOFF_DIR)/g1000/$$level; mkdir -p $$out; \
		cp $(G_DIR)/$$level/$(FINAL_STAGE).gds $$out/$$level.gds; \
		cp $(G_DIR)/$$level/$(FINAL_STAGE).def $$out/$$level.def; \
		cp $(G_DIR)/$$level/$(FINAL_STAGE).v $$out/$$level.v; \
		cp $(G_DIR)/$$level/$(FINAL_STAGE)_pg.v $$out/$${level}_pg.v; \
		cp $(G_DIR)/$$level/10_views_$$level.lef $$out/$$level.lef; \
		for corner in $(CORNERS); do \
			cp $(G_DIR)/$$level/10_views_$$corner.lib $$out/$${level}_$$corner.lib; \
			cp $(G_DIR)/$$level/10_views_$$corner.spef $$out/$${level}_$$corner.spef; \
		done; \
		cp $(G_SRC)/constraints/$$level.sdc $(G_SRC)/constraints/$${level}_shift.sdc $$out/; \
	done
	@ls -R $(HANDOFF_DIR)

# OWN CHECKS
# Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of the
# placed bank against the floorplan and scan targets. At sign-off every level is held to
# them, with the SLVT share, a four-state reset simulation and a scan flush.
.PHONY: check-floorplan check-slvt
check-floorplan: place-isq_bank
	python3 flow/check_floorplan.py isq_bank $(placed_odb_isq_bank) --frozen $(FROZEN_DIR)

# FROZEN FLOORPLAN
# From release 1.1 every level keeps release 1.0.1's outline, rows, pins, taps, SRAM and partition
# places and supply grid, held as digests in flow/frozen, which this target wrote from that
# release's build (FROZEN_BUILD, a build of commit 66e77bf). The steer's starting utilization
# of 53% sized that outline; the RTL of release 1.1 reads 54.19% on it, so the steer has no
# target now, as the final revision has none.
FROZEN_DIR     := flow/frozen
FROZEN_RELEASE := release 1.0.1 (66e77bf)
BASE_TARGETS   := isq_steer=0

.PHONY: frozen-prints
frozen-prints:
	@test -n "$(FROZEN_BUILD)" || { echo "FROZEN_BUILD names no build"; exit 1; }
	for level in $(LEVELS); do python3 flow/check_floorplan.py $$level $(FROZEN_BUILD)/$$level/$(PLACED_STAGE).def \
		--write-frozen "$(FROZEN_RELEASE)" $(FROZEN_DIR) || exit 1; done

check-slvt: flow
	python3 flow/check_slvt.py

define check_rules
.PHONY: check-floorplan-$(1) check-reset-$(1) check-scan-$(1) check-vt-$(1)
check-vt-$(1): flow-$(1)
	python3 flow/check_vt.py build/$(1)/8_drt.def build/$(1)/8_vt.def

check-floorplan-$(1): place-$(1)
	python3 flow/check_floorplan.py $(1) $$(placed_odb_$(1)) --frozen $(FROZEN_DIR) \
		$(if $(filter $(1)=%,$(BASE_TARGETS)),--target $(patsubst $(1)=%,%,$(filter $(1)=%,$(BASE_TARGETS))))

check-reset-$(1): synth
	bash tools/reset_x.sh $(1) netlist

check-scan-$(1): flow-$(1) $(if $(filter isq_top,$(1)),flow)
	bash tools/scan_flush.sh $(1)
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# SPARE CELLS
# Spares per level, their share of cells and area and the farthest core point from a cluster.
# Every spare must stand as the spare stage placed it, in its master and place.
SPARE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef $(foreach level,$(PARTITIONS),$(1)/$(level)/10_views_$(level).lef)
spare_args = $(foreach level,$(LEVELS),$(level)=$(1)/$(level)/$(FINAL_STAGE).def) \
	--start $(foreach level,$(LEVELS),$(level)=$(1)/$(level)/3_spares.def) --lef $(call SPARE_LEFS,$(1))

.PHONY: check-spares check-spares-final check-spares-m1
check-spares: flow
	python3 flow/spare_table.py $(call spare_args,build) --rst build/spares.rst

check-spares-final: flow-final
	python3 flow/spare_table.py $(call spare_args,$(FINAL_DIR)) --rst $(FINAL_DIR)/spares.rst

check-spares-m1: flow-isq_top-m1
	python3 flow/spare_table.py isq_top=$(M1_TOP)/9_finish.def --start isq_top=$(FINAL_DIR)/isq_top/3_spares.def \
		--lef $(call SPARE_LEFS,$(FINAL_DIR)) --rst $(M1_DIR)/spares.rst

OWN_CHECKS := check-wbuf check-slvt check-flat check-spares $(foreach level,$(LEVELS),check-vt-$(level) check-floorplan-$(level) check-reset-$(level) check-scan-$(level))

# SIGN-OFF
# Every level is rebuilt to GDS and judged, the partitions first, and the top's levels check
# reads their verdicts from their runs. The lock keeps to one whole run at a time under -j.
SIGNOFF_FLAGS ?=
BENCH_OUT   ?= build/bench
EARLY_OUT   ?= build/early
SIGNOFF_OUT ?= build/signoff-runs

# The early check reads the bank's placed DEF and the other levels' netlists.
EARLY_INPUT_isq_bank  = $(basename $(placed_odb_isq_bank)).def
EARLY_INPUT_isq_steer = build/isq_steer/synth/isq_steer.v
EARLY_INPUT_isq_top   = build/isq_top/synth/isq_top.v
EARLY_NEEDS_isq_bank  = place-isq_bank

define signoff_rules
.PHONY: signoff-$(1) bench-$(1) early-$(1)
signoff-$(1): flow-$(1) $(if $(filter isq_top,$(1)),base-src $(foreach level,$(PARTITIONS),signoff-$(level)))
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.lock signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS)

bench-$(1): $(if $(filter isq_top,$(1)),base-src)
	signoff run signoff/$(1).toml --only lock,design,bench --out $(BENCH_OUT)/$(1)-bench

early-$(1): synth-$(1) $$(EARLY_NEEDS_$(1))
	signoff run signoff/$(1).toml --early $$(EARLY_INPUT_$(1)) --out $$(EARLY_OUT)/$(1)-early
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# FINAL REVISION
# The final revision is an ECO on the frozen base. The patches in eco/ are applied to a copy of
# the sources, whose model then writes the final vectors. Each level is synthesized from the
# patched RTL into build/final/LEVEL and laid out on its base floorplan database: the first
# stage takes outline, rows, pins, taps, grid and macro places from the base, and the later
# stages are the base's own scripts. The final top reads the final partitions' views.
FINAL_DIR     := build/final
FINAL_SRC     := $(FINAL_DIR)/src
ECO_PATCHES   := $(sort $(wildcard eco/*.patch)) $(REGPORT_PATCHES)
ECO_TREES     := rtl model tb tests constraints
FINAL_TARGETS := isq_bank=53 isq_steer=0 isq_top=0

# The grade's own tests (tests/g1000) are no part of the revisions' sources.
$(FINAL_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' -not -path 'tests/g1000/*' | sort),final sources)

$(FINAL_SRC)/applied: $(FINAL_SRC)/inputs.sha
	@echo final sources from $(ECO_PATCHES)
	@rm -rf $(addprefix $(FINAL_SRC)/,$(ECO_TREES))
	@cp -r $(ECO_TREES) $(FINAL_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(FINAL_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(FINAL_SRC) && python3 model/gen_vectors.py --out tests/cases > vectors.log
	@touch $@

.PHONY: final-src
final-src: $(FINAL_SRC)/applied

define final_synth_rules
$(FINAL_DIR)/$(1)/synth/inputs.sha: $(FINAL_SRC)/applied FORCE
	$$(call stamp,$$@,$$(call design_files,$(1)_final) $(FINAL_SRC)/constraints/$(1).sdc $$(SYNTH_SCRIPT),$$(SYNTH_SETTINGS))

$(FINAL_DIR)/$(1)/synth/$(1).v: $(FINAL_DIR)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(FINAL_DIR)/$(1),$$(call design_files,$(1)_final),$$(BLACKBOXES_$(1)))
	@cat $(FINAL_DIR)/$(1)/synth/counts.txt

.PHONY: synth-$(1)-final
synth-$(1)-final: $(FINAL_DIR)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call final_synth_rules,$(level))))

final_view_files = $(FINAL_DIR)/$(1)/10_views_$(1).lef $(foreach corner,$(CORNERS),$(FINAL_DIR)/$(1)/10_views_$(corner).lib)
FINAL_NEEDS_isq_top := $(foreach level,$(PARTITIONS),views-$(level)-final)
FINAL_FILES_isq_top := $(foreach level,$(PARTITIONS),$(call final_view_files,$(level)) $(FINAL_DIR)/$(level)/$(FINAL_STAGE).gds)

# $(call final_stage_rules,level,stage,previous file,script)
define final_stage_rules
$(FINAL_DIR)/$(1)/$(2).sha: $(3) $(FINAL_NEEDS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $(FINAL_FILES_$(1)) $(4) $$(FLOW_SHARED) flow/eco/merge_def.py flow/$(1).cfg.tcl $(FINAL_SRC)/constraints/$(1).sdc $(FINAL_SRC)/constraints/$(1)_shift.sdc,$(1) final $(2) $$(PNR_SETTINGS))

$(FINAL_DIR)/$(1)/$(2).odb: $(FINAL_DIR)/$(1)/$(2).sha
	$$(call pnr_stage,$(1),$(FINAL_DIR)/$(1),$(4))

.PHONY: $(2)-$(1)-final
$(2)-$(1)-final: $(FINAL_DIR)/$(1)/$(2).odb
endef

define final_flow_rules
$(FINAL_DIR)/$(1)/%: private STAGE_ENV = SDC_FILE=$(FINAL_SRC)/constraints/$(1).sdc
$(FINAL_DIR)/$(1)/1_floorplan.odb: private STAGE_ENV = SDC_FILE=$(FINAL_SRC)/constraints/$(1).sdc BASE_DIR=build/$(1)
$$(eval $$(call final_stage_rules,$(1),1_floorplan,$(FINAL_DIR)/$(1)/synth/$(1).v build/$(1)/1_floorplan.odb,flow/eco/1_floorplan.tcl))
previous := $(FINAL_DIR)/$(1)/1_floorplan.odb
$(foreach stage,$(wordlist 2,$(words $(FLOW_STAGES)),$(FLOW_STAGES)),$$(eval $$(call final_stage_rules,$(1),$(stage),$$(previous),flow/$(stage).tcl))$$(eval previous := $(FINAL_DIR)/$(1)/$(stage).odb))

$(FINAL_DIR)/$(1)/10_views.sha: $(FINAL_DIR)/$(1)/$(FINAL_STAGE).odb FORCE
	$$(call stamp,$$@,$(FINAL_DIR)/$(1)/$(FINAL_STAGE).odb flow/10_views.tcl $$(FLOW_SHARED) flow/$(1).cfg.tcl $(FINAL_SRC)/constraints/$(1).sdc,$(1) final 10_views $(CORNERS) $$(PNR_SETTINGS))

$(call final_view_files,$(1)) &: $(FINAL_DIR)/$(1)/10_views.sha
	$$(call pnr_stage,$(1),$(FINAL_DIR)/$(1),flow/10_views.tcl)

.PHONY: floorplan-$(1)-final place-$(1)-final flow-$(1)-final views-$(1)-final picture-$(1)-final
floorplan-$(1)-final: $(FINAL_DIR)/$(1)/1_floorplan.odb
place-$(1)-final: $(FINAL_DIR)/$(1)/$(PLACED_STAGE).odb
views-$(1)-final: $(call final_view_files,$(1))
flow-$(1)-final: $(FINAL_DIR)/$(1)/$(FINAL_STAGE).odb views-$(1)-final

picture-$(1)-final: $(FINAL_DIR)/$(1)/$(FINAL_STAGE).odb
	DESIGN=$(1) BUILD_DIR=$(FINAL_DIR)/$(1) STAGE=$(FINAL_STAGE) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(FINAL_DIR)/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call final_flow_rules,$(level))))

.PHONY: flow-final
flow-final: $(foreach level,$(LEVELS),flow-$(level)-final)

# Final flat timing, read from the final levels in the same way.
FINAL_FLAT_DIR       := $(FINAL_DIR)/flat
FINAL_FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(FINAL_FLAT_DIR)/$(corner).txt)
$(FINAL_FLAT_SUMMARIES): private STAGE_ENV = SDC_FILE=$(FINAL_SRC)/constraints/isq_top.sdc

$(FINAL_FLAT_SUMMARIES) &: $(foreach level,$(LEVELS),$(FINAL_DIR)/$(level)/$(FINAL_STAGE).odb) \
		$(foreach level,$(PARTITIONS),$(call final_view_files,$(level))) \
		flow/flat_timing.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl $(FINAL_SRC)/constraints/isq_top.sdc
	@mkdir -p $(FINAL_FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do echo final flat timing at $$corner; \
		FLAT_CORNER=$$corner $(call pnr_command,isq_top,$(FINAL_FLAT_DIR),flow/flat_timing.tcl) > $(FINAL_FLAT_DIR)/flat_timing_$$corner.log 2>&1 || \
		{ tail -30 $(FINAL_FLAT_DIR)/flat_timing_$$corner.log; exit 1; }; done

# Own checks of the final layouts. The floorplan check also holds outline, rows, pins, taps,
# SRAM and partition places and the supply grid to the base's, at placement and when finished.
final_target = $(patsubst $(1)=%,%,$(filter $(1)=%,$(FINAL_TARGETS)))

.PHONY: check-flat-final check-slvt-final
check-flat-final: $(FINAL_FLAT_SUMMARIES)
	python3 flow/check_flat.py $(FINAL_FLAT_DIR)

check-slvt-final: flow-final
	python3 flow/check_slvt.py $(foreach level,$(LEVELS),$(level)=$(FINAL_DIR)/$(level)/$(FINAL_STAGE).def)

define final_check_rules
.PHONY: check-floorplan-$(1)-final check-reset-$(1)-final check-scan-$(1)-final check-vt-$(1)-final
check-vt-$(1)-final: flow-$(1)-final
	python3 flow/check_vt.py $(FINAL_DIR)/$(1)/8_drt.def $(FINAL_DIR)/$(1)/8_vt.def

check-floorplan-$(1)-final: place-$(1)-final
	python3 flow/check_floorplan.py $(1) $(FINAL_DIR)/$(1)/$(PLACED_STAGE).def --target $(call final_target,$(1)) --base build/$(1)

check-reset-$(1)-final: $(foreach level,$(LEVELS),synth-$(level)-final) final-src
	OWN_CHECKS_DIR=$(FINAL_DIR)/own_checks RESET_X_BENCHES=$(FINAL_SRC)/tests/reset_x bash tools/reset_x.sh $(1) netlist \
		$(foreach level,$(LEVELS),$(level)=$(FINAL_DIR)/$(level)/synth/$(level).v)

check-scan-$(1)-final: flow-$(1)-final $(if $(filter isq_top,$(1)),flow-final)
	OWN_CHECKS_DIR=$(FINAL_DIR)/own_checks bash tools/scan_flush.sh $(1) \
		$(foreach level,$(LEVELS),$(level)=$(FINAL_DIR)/$(level)/$(FINAL_STAGE).def)
endef
$(foreach level,$(LEVELS),$(eval $(call final_check_rules,$(level))))

FINAL_OWN_CHECKS := check-slvt-final check-flat-final check-spares-final $(foreach level,$(LEVELS),check-vt-$(level)-final check-floorplan-$(level)-final check-reset-$(level)-final check-scan-$(level)-final)

# Final sign-off, bench and early check, each with its own configuration.
define final_signoff_rules
.PHONY: signoff-$(1)-final bench-$(1)-final early-$(1)-final
signoff-$(1)-final: flow-$(1)-final flow-$(1) $(if $(filter isq_top,$(1)),$(foreach level,$(PARTITIONS),signoff-$(level)-final))
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.lock signoff run signoff/$(1)_final.toml --out $(SIGNOFF_OUT)/$(1)_final $(SIGNOFF_FLAGS)

bench-$(1)-final: final-src
	signoff run signoff/$(1)_final.toml --only lock,design,bench --out $(BENCH_OUT)/$(1)-final-bench

early-$(1)-final: synth-$(1)-final $(if $(filter isq_bank,$(1)),place-isq_bank-final)
	signoff run signoff/$(1)_final.toml --early $(if $(filter isq_bank,$(1)),$(FINAL_DIR)/isq_bank/$(PLACED_STAGE).def,$(FINAL_DIR)/$(1)/synth/$(1).v) --out $(EARLY_OUT)/$(1)-final-early
endef
$(foreach level,$(LEVELS),$(eval $(call final_signoff_rules,$(level))))

.NOTPARALLEL: signoff-final
signoff-final: $(foreach level,$(LEVELS),signoff-$(level)-final) signoff-isq_top-final-m1

# METAL-ONLY CHANGE (REVISION M1)
# Revision m1 turns load speculation off by a register bit, in metal only. Its sources are the
# final revision's with the patches in eco/m1. The final top's finished database is the start:
# flow/eco/m1_eco.tcl maps the new logic onto spare cells by hand and routes only the changed
# nets. The m1 top reads the final partitions as they are, and signs off against its own
# resynthesized netlist.
M1_DIR     := build/m1
M1_SRC     := $(M1_DIR)/src
M1_PATCHES := $(sort $(wildcard eco/m1/*.patch))
M1_TOP     := $(M1_DIR)/isq_top

$(M1_SRC)/inputs.sha: $(FINAL_SRC)/applied FORCE
	$(call stamp,$@,$(FINAL_SRC)/inputs.sha $(M1_PATCHES),m1 sources)

$(M1_SRC)/applied: $(M1_SRC)/inputs.sha
	@echo m1 sources from $(M1_PATCHES)
	@rm -rf $(addprefix $(M1_SRC)/,$(ECO_TREES))
	@cp -r $(addprefix $(FINAL_SRC)/,$(ECO_TREES)) $(M1_SRC)/
	@rm -rf $(M1_SRC)/tests/cases
	@for patch in $(M1_PATCHES); do patch -s -p1 -d $(M1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(M1_SRC) && python3 model/gen_vectors.py --out tests/cases > vectors.log
	@touch $@

.PHONY: m1-src synth-isq_top-m1 flow-isq_top-m1 views-isq_top-m1 picture-isq_top-m1
m1-src: $(M1_SRC)/applied

$(M1_TOP)/%: private STAGE_ENV = SDC_FILE=$(M1_SRC)/constraints/isq_top.sdc PARTITION_DIR=$(FINAL_DIR) START_DIR=$(FINAL_DIR)/isq_top

$(M1_TOP)/synth/inputs.sha: $(M1_SRC)/applied FORCE
	$(call stamp,$@,$(call design_files,isq_top_final_m1) $(M1_SRC)/constraints/isq_top.sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS))

$(M1_TOP)/synth/isq_top.v: $(M1_TOP)/synth/inputs.sha
	$(call synthesize,isq_top,$(M1_TOP),$(call design_files,isq_top_final_m1),$(BLACKBOXES_isq_top))
	@cat $(M1_TOP)/synth/counts.txt

synth-isq_top-m1: $(M1_TOP)/synth/isq_top.v

$(M1_TOP)/9_finish.sha: $(FINAL_DIR)/isq_top/$(FINAL_STAGE).odb $(M1_SRC)/applied views-isq_bank-final views-isq_steer-final FORCE
	$(call stamp,$@,$(FINAL_DIR)/isq_top/$(FINAL_STAGE).odb $(FINAL_FILES_isq_top) flow/eco/m1_eco.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl $(M1_SRC)/constraints/isq_top.sdc,isq_top m1 eco $(PNR_SETTINGS))

$(M1_TOP)/9_finish.odb: $(M1_TOP)/9_finish.sha
	$(call pnr_stage,isq_top,$(M1_TOP),flow/eco/m1_eco.tcl)

$(M1_TOP)/10_views.sha: $(M1_TOP)/9_finish.odb FORCE
	$(call stamp,$@,$(M1_TOP)/9_finish.odb flow/10_views.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl $(M1_SRC)/constraints/isq_top.sdc,isq_top m1 10_views $(CORNERS) $(PNR_SETTINGS))

$(M1_TOP)/10_views_isq_top.lef $(foreach corner,$(CORNERS),$(M1_TOP)/10_views_$(corner).lib) &: $(M1_TOP)/10_views.sha
	$(call pnr_stage,isq_top,$(M1_TOP),flow/10_views.tcl)

views-isq_top-m1: $(M1_TOP)/10_views_isq_top.lef
flow-isq_top-m1: $(M1_TOP)/9_finish.odb views-isq_top-m1

picture-isq_top-m1: $(M1_TOP)/9_finish.odb
	DESIGN=isq_top BUILD_DIR=$(M1_TOP) STAGE=9_finish PARTITION_DIR=$(FINAL_DIR) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(M1_TOP)/picture.log 2>&1

# The changed paths at SS and FF in both modes, on the final top and on the m1 top.
$(M1_TOP)/paths.rpt: $(M1_TOP)/9_finish.odb flow/eco/m1_paths.tcl
	@rm -f $@.new
	@for top in $(FINAL_DIR)/isq_top $(M1_TOP); do for mode in func shift; do \
		PATHS_DB=$$top/9_finish.odb PATHS_MODE=$$mode PATHS_OUT=$@.new \
		$(call pnr_command,isq_top,$(M1_TOP),flow/eco/m1_paths.tcl) > $(M1_TOP)/paths_$$mode.log 2>&1 || \
		{ tail -20 $(M1_TOP)/paths_$$mode.log; exit 1; }; done; done
	@mv $@.new $@ && cat $@

# The GDS layers that the change alters: only metals and vias may differ.
M1_MASKS := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6
$(M1_TOP)/masks.rpt: $(M1_TOP)/9_finish.odb flow/mask_diff.py
	$${PYTHON_EXE:-python3} flow/mask_diff.py $(FINAL_DIR)/isq_top/$(FINAL_STAGE).gds $(M1_TOP)/9_finish.gds \
		--top isq_top --expect-only $(M1_MASKS) > $@.new && mv $@.new $@ && cat $@

# The final top of this release with its spare clusters marked, for the runs record.
$(FINAL_DIR)/isq_top/isq_top_spares.png: $(FINAL_DIR)/isq_top/$(FINAL_STAGE).odb flow/spare_picture.py
	$${PYTHON_EXE:-python3} flow/spare_picture.py --gds $(FINAL_DIR)/isq_top/$(FINAL_STAGE).gds --def $(FINAL_DIR)/isq_top/$(FINAL_STAGE).def \
		--lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --top isq_top --out $@

.PHONY: picture-spares
picture-spares: $(FINAL_DIR)/isq_top/isq_top_spares.png

.PHONY: check-masks-m1 check-paths-m1
check-masks-m1: $(M1_TOP)/masks.rpt
check-paths-m1: $(M1_TOP)/paths.rpt

# Flat timing and own checks of the m1 strip: the m1 top with the final partitions.
M1_FLAT_DIR       := $(M1_DIR)/flat
M1_FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(M1_FLAT_DIR)/$(corner).txt)
$(M1_FLAT_SUMMARIES): private STAGE_ENV = SDC_FILE=$(M1_SRC)/constraints/isq_top.sdc PARTITION_DIR=$(FINAL_DIR)

$(M1_FLAT_SUMMARIES) &: $(M1_TOP)/9_finish.odb $(foreach level,$(PARTITIONS),$(FINAL_DIR)/$(level)/$(FINAL_STAGE).odb) \
		$(foreach level,$(PARTITIONS),$(call final_view_files,$(level))) \
		flow/flat_timing.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl $(M1_SRC)/constraints/isq_top.sdc
	@mkdir -p $(M1_FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do echo m1 flat timing at $$corner; \
		FLAT_CORNER=$$corner $(call pnr_command,isq_top,$(M1_FLAT_DIR),flow/flat_timing.tcl) > $(M1_FLAT_DIR)/flat_timing_$$corner.log 2>&1 || \
		{ tail -30 $(M1_FLAT_DIR)/flat_timing_$$corner.log; exit 1; }; done

.PHONY: check-flat-m1 check-reset-isq_top-m1 check-scan-isq_top-m1
check-flat-m1: $(M1_FLAT_SUMMARIES)
	python3 flow/check_flat.py $(M1_FLAT_DIR)

check-reset-isq_top-m1: synth-isq_top-m1 synth-isq_bank-final synth-isq_steer-final m1-src
	OWN_CHECKS_DIR=$(M1_DIR)/own_checks RESET_X_BENCHES=$(M1_SRC)/tests/reset_x bash tools/reset_x.sh isq_top netlist \
		isq_bank=$(FINAL_DIR)/isq_bank/synth/isq_bank.v isq_steer=$(FINAL_DIR)/isq_steer/synth/isq_steer.v isq_top=$(M1_TOP)/synth/isq_top.v

check-scan-isq_top-m1: flow-isq_top-m1 flow-final
	OWN_CHECKS_DIR=$(M1_DIR)/own_checks bash tools/scan_flush.sh isq_top \
		isq_bank=$(FINAL_DIR)/isq_bank/$(FINAL_STAGE).def isq_steer=$(FINAL_DIR)/isq_steer/$(FINAL_STAGE).def isq_top=$(M1_TOP)/9_finish.def

M1_OWN_CHECKS := check-spares-m1 check-flat-m1 check-reset-isq_top-m1 check-scan-isq_top-m1 check-masks-m1 check-paths-m1

.PHONY: signoff-isq_top-final-m1 bench-isq_top-final-m1 early-isq_top-final-m1
early-isq_top-final-m1: synth-isq_top-m1
	signoff run signoff/isq_top_final_m1.toml --early $(M1_TOP)/synth/isq_top.v --out $(EARLY_OUT)/isq_top-final-m1-early

signoff-isq_top-final-m1: flow-isq_top-m1 synth-isq_top-m1 $(foreach level,$(PARTITIONS),signoff-$(level)-final)
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.lock signoff run signoff/isq_top_final_m1.toml --out $(SIGNOFF_OUT)/isq_top_final_m1 $(SIGNOFF_FLAGS)

bench-isq_top-final-m1: m1-src
	signoff run signoff/isq_top_final_m1.toml --only lock,design,bench --out $(BENCH_OUT)/isq_top-final-m1-bench

# SPEED GRADE 1000 MHZ
# The grade is the m1 RTL with patches of its own (eco/g1000) at 1.0 GHz, on new base layers in
# the 900 MHz final top's outline, pins and pin order. Its sources are the m1 sources with those
# patches. Every level is synthesized from them and laid out by the shared stage scripts, which
# read the grade's own settings in flow/g1000 after the level's: new partition outlines, and
# the top's outline and pins from the 900 MHz floorplan. The grade's top reads the grade's
# partitions. G_DIR and G_PATCHES may name another build and patch set, and G_FLOORPLAN=900
# lays every level out on its 900 MHz floorplan without the grade's settings, as the trial did.
G_FLOORPLAN ?= grade
G_DIR     ?= build/g1000
G_SRC     := $(G_DIR)/src
G_PATCHES ?= $(sort $(wildcard eco/g1000/*.patch))
G_LEVELS  := $(addsuffix -1000,$(LEVELS))
g_cfg      = $(wildcard flow/g1000/$(1).cfg.tcl)
# G_DROP_FILES leaves files out of a level's list, such as the producer mask's module in a trial
# of the bank without it.
G_DROP_FILES ?=
g_design_files = $(filter-out $(G_DROP_FILES),$(subst build/g1000/,$(G_DIR)/,$(call design_files,$(1)_1000)))

$(G_SRC)/inputs.sha: $(M1_SRC)/applied FORCE
	$(call stamp,$@,$(M1_SRC)/inputs.sha $(G_PATCHES),grade sources)

$(G_SRC)/applied: $(G_SRC)/inputs.sha
	@echo grade sources from $(G_PATCHES)
	@rm -rf $(addprefix $(G_SRC)/,$(ECO_TREES))
	@cp -r $(addprefix $(M1_SRC)/,$(ECO_TREES)) $(G_SRC)/
	@rm -rf $(G_SRC)/tests/cases
	@for patch in $(G_PATCHES); do patch -s -p1 -d $(G_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(G_SRC) && python3 model/gen_vectors.py --out tests/cases > vectors.log
	@touch $@

.PHONY: g1000-src
g1000-src: $(G_SRC)/applied

g_view_files = $(G_DIR)/$(1)/10_views_$(1).lef $(foreach corner,$(CORNERS),$(G_DIR)/$(1)/10_views_$(corner).lib)
G_NEEDS_isq_top := $(foreach level,$(PARTITIONS),views-$(level)-1000)
G_FILES_isq_top := $(foreach level,$(PARTITIONS),$(call g_view_files,$(level)) $(G_DIR)/$(level)/$(FINAL_STAGE).gds)
G_ENV_isq_top   := PARTITION_DIR=$(G_DIR)
# The grade's top takes the 900 MHz top's outline and pins, which the final top keeps.
G_FLOORPLAN_FROM_isq_top := build/isq_top/1_floorplan.odb
# The grade's top is finished by a clock ECO on its routed database, which evens out the
# partitions' register clocks (flow/g1000/clock_eco.tcl).
G_SCRIPT_isq_top_9_finish := flow/g1000/clock_eco.tcl

# $(call g_stage_rules,level,stage,previous file,script)
define g_stage_rules
$(G_DIR)/$(1)/$(2).sha: $(3) $(G_NEEDS_$(1)) FORCE
	$$(call stamp,$$@,$(3) $(G_FILES_$(1)) $(4) $$(FLOW_SHARED) $(call g_cfg,$(1)) flow/eco/merge_def.py flow/$(1).cfg.tcl $(G_SRC)/constraints/$(1).sdc $(G_SRC)/constraints/$(1)_shift.sdc,$(1) g1000 $(2) $$(PNR_SETTINGS))

$(G_DIR)/$(1)/$(2).odb: $(G_DIR)/$(1)/$(2).sha
	$$(call pnr_stage,$(1),$(G_DIR)/$(1),$(4))

.PHONY: $(2)-$(1)-1000
$(2)-$(1)-1000: $(G_DIR)/$(1)/$(2).odb
endef

define g_flow_rules
$(G_DIR)/$(1)/%: private PNR_DESIGN_TCL = $(G_PNR_DESIGN_TCL)
$(G_DIR)/$(1)/%: private STAGE_ENV = SDC_FILE=$(G_SRC)/constraints/$(1).sdc $(G_ENV_$(1)) $(if $(G_FLOORPLAN:900=),$(if $(call g_cfg,$(1)),GRADE_CFG=$(call g_cfg,$(1))))

$(G_DIR)/$(1)/synth/inputs.sha: $(G_SRC)/applied FORCE
	$$(call stamp,$$@,$$(call g_design_files,$(1)) $(G_SRC)/constraints/$(1).sdc $$(SYNTH_SCRIPT),$$(SYNTH_SETTINGS))

$(G_DIR)/$(1)/synth/$(1).v: $(G_DIR)/$(1)/synth/inputs.sha
	$$(call synthesize,$(1),$(G_DIR)/$(1),$$(call g_design_files,$(1)),$$(BLACKBOXES_$(1)))
	@cat $(G_DIR)/$(1)/synth/counts.txt

ifeq ($(G_FLOORPLAN),900)
$(G_DIR)/$(1)/1_floorplan.odb: private STAGE_ENV = SDC_FILE=$(G_SRC)/constraints/$(1).sdc $(G_ENV_$(1)) BASE_DIR=build/$(1)
$$(eval $$(call g_stage_rules,$(1),1_floorplan,$(G_DIR)/$(1)/synth/$(1).v build/$(1)/1_floorplan.odb,flow/eco/1_floorplan.tcl))
else
$$(eval $$(call g_stage_rules,$(1),1_floorplan,$(G_DIR)/$(1)/synth/$(1).v $(G_FLOORPLAN_FROM_$(1)),flow/1_floorplan.tcl))
endif
previous := $(G_DIR)/$(1)/1_floorplan.odb
$(foreach stage,$(wordlist 2,$(words $(FLOW_STAGES)),$(FLOW_STAGES)),$$(eval $$(call g_stage_rules,$(1),$(stage),$$(previous),$(or $(G_SCRIPT_$(1)_$(stage)),flow/$(stage).tcl)))$$(eval previous := $(G_DIR)/$(1)/$(stage).odb))

$(G_DIR)/$(1)/10_views.sha: $(G_DIR)/$(1)/$(FINAL_STAGE).odb FORCE
	$$(call stamp,$$@,$(G_DIR)/$(1)/$(FINAL_STAGE).odb flow/10_views.tcl $$(FLOW_SHARED) $(call g_cfg,$(1)) flow/$(1).cfg.tcl $(G_SRC)/constraints/$(1).sdc,$(1) g1000 10_views $(CORNERS) $$(PNR_SETTINGS))

$(call g_view_files,$(1)) &: $(G_DIR)/$(1)/10_views.sha
	$$(call pnr_stage,$(1),$(G_DIR)/$(1),flow/10_views.tcl)

.PHONY: synth-$(1)-1000 floorplan-$(1)-1000 place-$(1)-1000 flow-$(1)-1000 views-$(1)-1000 picture-$(1)-1000
synth-$(1)-1000: $(G_DIR)/$(1)/synth/$(1).v
floorplan-$(1)-1000: $(G_DIR)/$(1)/1_floorplan.odb
place-$(1)-1000: $(G_DIR)/$(1)/$(PLACED_STAGE).odb
views-$(1)-1000: $(call g_view_files,$(1))
flow-$(1)-1000: $(G_DIR)/$(1)/$(FINAL_STAGE).odb views-$(1)-1000

picture-$(1)-1000: $(G_DIR)/$(1)/$(FINAL_STAGE).odb
	DESIGN=$(1) BUILD_DIR=$(G_DIR)/$(1) STAGE=$(FINAL_STAGE) $(G_ENV_$(1)) QT_QPA_PLATFORM=offscreen \
		openroad -threads $(THREADS) -exit flow/picture.tcl > $(G_DIR)/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call g_flow_rules,$(level))))

.PHONY: flow-1000
flow-1000: $(foreach level,$(LEVELS),flow-$(level)-1000)

# BANK COMPARISON
# The grade's bank against the m1 bank, cycle by cycle at its ports. The bank whose producer
# bits are set only at the consumer's write must fail it.
BANK_CMP_DIR ?= build/bank_compare

.PHONY: check-bank-compare check-bank-compare-naive
check-bank-compare: g1000-src m1-src
	BANK_CMP_DIR=$(BANK_CMP_DIR) bash tools/bank_compare.sh $(G_SRC) $(M1_SRC)

# Only a mismatch that the bench reports counts: a run that could not start is no catch.
check-bank-compare-naive: g1000-src m1-src
	@mkdir -p $(BANK_CMP_DIR)/naive; if BANK_CMP_DIR=$(BANK_CMP_DIR)/naive bash tools/bank_compare.sh --dut-patch tests/g1000/naive.patch \
		$(G_SRC) $(M1_SRC) > $(BANK_CMP_DIR)/naive/runs.log 2>&1; then echo "the comparison passed the naive bank"; exit 1; fi
	@grep -E 'BANK_COMPARE FAIL seed [0-9]+ cycle [0-9]+' $(BANK_CMP_DIR)/naive/runs.log || \
		{ cat $(BANK_CMP_DIR)/naive/runs.log; echo "the naive bank's runs failed without a mismatch"; exit 1; }

# The locked bench's producer-mask case on the grade's bank with the naive producer bits. Only a
# reported mismatch and BENCH FAIL count.
BENCH_NAIVE_DIR   ?= build/bench_naive
BENCH_NAIVE_TESTS ?= mask

.PHONY: check-bench-naive-1000
check-bench-naive-1000: g1000-src
	@mkdir -p $(BENCH_NAIVE_DIR); if BENCH_NAIVE_DIR=$(BENCH_NAIVE_DIR) bash tools/bench_naive.sh --dut-patch tests/g1000/naive.patch \
		--tests $(BENCH_NAIVE_TESTS) $(G_SRC) > $(BENCH_NAIVE_DIR)/runs.log 2>&1; then cat $(BENCH_NAIVE_DIR)/runs.log; \
		echo "the locked bench passed the naive bank"; exit 1; fi
	@grep -E '^VECTOR MISMATCH cycle [0-9]+' $(BENCH_NAIVE_DIR)/runs.log | head -1 && grep -E '^BENCH FAIL after' $(BENCH_NAIVE_DIR)/runs.log || \
		{ cat $(BENCH_NAIVE_DIR)/runs.log; echo "the naive bank's bench run failed without a mismatch"; exit 1; }

# BENCH PATCH
# The grade's bench patch (eco/g1000/bench.patch) may only add to the locked bench, model and
# vectors, and every locked vector file must come out as without it. A patch that drops a line,
# and one whose added line moves a locked case's vectors, must fail the check.
BENCH_PATCH_DIR ?= build/bench_patch
BENCH_PATCH_BAD := drop_line:removes\ or\ changes\ a\ line added_line_moves_vectors:differs\ from\ the\ locked

.PHONY: check-bench-patch-1000 check-bench-patch-bad
check-bench-patch-1000: m1-src
	python3 tests/g1000/check_bench_patch.py --base $(M1_SRC) --patch eco/g1000/bench.patch --work $(BENCH_PATCH_DIR)/grade

check-bench-patch-bad: m1-src
	@mkdir -p $(BENCH_PATCH_DIR); for pair in $(BENCH_PATCH_BAD); do patch=$${pair%%:*}; expected=$${pair#*:}; \
		if python3 tests/g1000/check_bench_patch.py --base $(M1_SRC) --patch tests/g1000/$$patch.patch \
			--work $(BENCH_PATCH_DIR)/$$patch > $(BENCH_PATCH_DIR)/$$patch.log 2>&1; then \
			echo "the check passed $$patch.patch"; exit 1; fi; \
		grep -E "^FAIL .*$$expected" $(BENCH_PATCH_DIR)/$$patch.log || \
			{ cat $(BENCH_PATCH_DIR)/$$patch.log; echo "$$patch.patch failed without the expected finding"; exit 1; }; done

# Flat timing of the grade's strip.
G_FLAT_DIR       := $(G_DIR)/flat
G_FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(G_FLAT_DIR)/$(corner).txt)
$(G_FLAT_SUMMARIES): private STAGE_ENV = SDC_FILE=$(G_SRC)/constraints/isq_top.sdc PARTITION_DIR=$(G_DIR) GRADE_CFG=flow/g1000/isq_top.cfg.tcl

$(G_FLAT_SUMMARIES) &: $(foreach level,$(LEVELS),$(G_DIR)/$(level)/$(FINAL_STAGE).odb) \
		$(foreach level,$(PARTITIONS),$(call g_view_files,$(level))) \
		flow/flat_timing.tcl $(FLOW_SHARED) flow/isq_top.cfg.tcl $(G_SRC)/constraints/isq_top.sdc
	@mkdir -p $(G_FLAT_DIR)
	@for corner in $(FLAT_CORNERS); do echo grade flat timing at $$corner; \
		FLAT_CORNER=$$corner $(call pnr_command,isq_top,$(G_FLAT_DIR),flow/flat_timing.tcl) > $(G_FLAT_DIR)/flat_timing_$$corner.log 2>&1 || \
		{ tail -30 $(G_FLAT_DIR)/flat_timing_$$corner.log; exit 1; }; done

# Own checks of the grade. Its floorplan check holds the top to the 900 MHz final top's outline,
# rows, pins and taps; the partitions have no utilization target on the grade's outlines.
.PHONY: check-flat-1000 check-slvt-1000 check-spares-1000
check-flat-1000: $(G_FLAT_SUMMARIES)
	python3 flow/check_flat.py $(G_FLAT_DIR)

check-slvt-1000: flow-1000
	python3 flow/check_slvt.py $(foreach level,$(LEVELS),$(level)=$(G_DIR)/$(level)/$(FINAL_STAGE).def)

check-spares-1000: flow-1000
	python3 flow/spare_table.py $(call spare_args,$(G_DIR)) --rst $(G_DIR)/spares.rst

define g_check_rules
.PHONY: check-floorplan-$(1)-1000 check-reset-$(1)-1000 check-scan-$(1)-1000 check-vt-$(1)-1000
check-vt-$(1)-1000: flow-$(1)-1000
	python3 flow/check_vt.py $(G_DIR)/$(1)/8_drt.def $(G_DIR)/$(1)/8_vt.def

check-floorplan-$(1)-1000: place-$(1)-1000 $(if $(filter isq_top,$(1)),flow-isq_top-final)
	$(if $(call g_cfg,$(1)),GRADE_CFG=$(call g_cfg,$(1))) python3 flow/check_floorplan.py $(1) $(G_DIR)/$(1)/$(PLACED_STAGE).def \
		--target 0 $(if $(filter isq_top,$(1)),--slot $(FINAL_DIR)/isq_top/$(FINAL_STAGE).def)

check-reset-$(1)-1000: $(foreach level,$(LEVELS),synth-$(level)-1000) g1000-src
	OWN_CHECKS_DIR=$(G_DIR)/own_checks RESET_X_BENCHES=$(G_SRC)/tests/reset_x bash tools/reset_x.sh $(1) netlist \
		$(foreach level,$(LEVELS),$(level)=$(G_DIR)/$(level)/synth/$(level).v)

check-scan-$(1)-1000: flow-$(1)-1000 $(if $(filter isq_top,$(1)),flow-1000)
	OWN_CHECKS_DIR=$(G_DIR)/own_checks bash tools/scan_flush.sh $(1) \
		$(foreach level,$(LEVELS),$(level)=$(G_DIR)/$(level)/$(FINAL_STAGE).def)
endef
$(foreach level,$(LEVELS),$(eval $(call g_check_rules,$(level))))

G_OWN_CHECKS := check-bank-compare check-bench-patch-1000 check-bench-patch-bad check-bench-naive-1000 check-slvt-1000 check-flat-1000 check-spares-1000 $(foreach level,$(LEVELS),check-vt-$(level)-1000 check-floorplan-$(level)-1000 check-reset-$(level)-1000 check-scan-$(level)-1000)

# Sign-off, bench and early check of the grade, each level with its own configuration.
define g_signoff_rules
.PHONY: signoff-$(1)-1000 bench-$(1)-1000 early-$(1)-1000
signoff-$(1)-1000: flow-$(1)-1000 $(if $(filter isq_top,$(1)),flow-isq_top-final $(foreach level,$(PARTITIONS),signoff-$(level)-1000))
	@mkdir -p $(SIGNOFF_OUT)
	flock $(SIGNOFF_OUT)/.lock signoff run signoff/$(1)_1000.toml --out $(SIGNOFF_OUT)/$(1)_1000 $(SIGNOFF_FLAGS)

bench-$(1)-1000: g1000-src
	signoff run signoff/$(1)_1000.toml --only lock,design,bench --out $(BENCH_OUT)/$(1)-1000-bench

early-$(1)-1000: synth-$(1)-1000 $(if $(filter isq_bank,$(1)),place-isq_bank-1000)
	signoff run signoff/$(1)_1000.toml --early $(if $(filter isq_bank,$(1)),$(G_DIR)/isq_bank/$(PLACED_STAGE).def,$(G_DIR)/$(1)/synth/$(1).v) --out $(EARLY_OUT)/$(1)-1000-early
endef
$(foreach level,$(LEVELS),$(eval $(call g_signoff_rules,$(level))))

.NOTPARALLEL: signoff-1000
signoff-1000: $(foreach level,$(LEVELS),signoff-$(level)-1000)

# UNMENDED REGISTER PORT
# Each revision's bench on its RTL with a register-port mend taken back: the core's acknowledge
# cleared by a core reset (every revision and the grade), and MODE cleared by a register-port
# reset alone (m1 and the grade). Only a bench failure with the expected error line counts.
UNMENDED_DIR       ?= build/bench_unmended
UNMENDED_HANDSHAKE := performed before the reset but (acknowledged at|CTRL read)
UNMENDED_MODE      := micro-ops not issued after cfg resets alone in replay-mode traffic with MODE 1
unmended = BENCH_UNMENDED_DIR=$(UNMENDED_DIR)/$(1) bash tools/bench_unmended.sh

.PHONY: check-unmended-handshake check-unmended-mode
check-unmended-handshake: base-src final-src m1-src g1000-src
	$(call unmended,handshake-base) --dut-patch tests/regport/unmended_handshake.patch --test resets --expect '$(UNMENDED_HANDSHAKE)' --rtl rtl $(BASE_SRC)
	$(call unmended,handshake-final) --dut-patch tests/regport/unmended_handshake.patch --test resets --expect '$(UNMENDED_HANDSHAKE)' $(FINAL_SRC)
	$(call unmended,handshake-m1) --dut-patch tests/regport/unmended_handshake.patch --test resets --expect '$(UNMENDED_HANDSHAKE)' $(M1_SRC)
	$(call unmended,handshake-1000) --dut-patch tests/regport/unmended_handshake.patch --test resets --expect '$(UNMENDED_HANDSHAKE)' --period 1.0 $(G_SRC)

check-unmended-mode: m1-src g1000-src
	$(call unmended,mode-m1) --dut-patch tests/m1/unmended_mode.patch --test mode --expect '$(UNMENDED_MODE)' $(M1_SRC)
	$(call unmended,mode-1000) --dut-patch tests/m1/unmended_mode.patch --test mode --expect '$(UNMENDED_MODE)' --period 1.0 $(G_SRC)
	$(call unmended,vectors-m1) --dut-patch tests/m1/unmended_mode.patch --test mode_traffic,mode_reset --expect 'mode_reset\.vec: [0-9]+ mismatches' $(M1_SRC)

REGPORT_CHECKS := check-unmended-handshake check-unmended-mode

# The 900 MHz levels, the base first, and the grade's levels in a lane of their own, so that
# under make -j2 one lane's layouts are built while the other's sign-off runs. The lock keeps to
# one sign-off run at a time: the grade's bench builds took 19 and 23 GB side by side. The
# project's own checks follow. With -k a failing check leaves the others to run.
.NOTPARALLEL: signoff signoff-base signoff-900 own-checks
signoff-base: $(foreach level,$(LEVELS),signoff-$(level))
signoff-900: signoff-base signoff-final
signoff-lanes: signoff-900 signoff-1000
own-checks: $(OWN_CHECKS) $(FINAL_OWN_CHECKS) $(M1_OWN_CHECKS) $(G_OWN_CHECKS) $(REGPORT_CHECKS)
signoff: signoff-lanes own-checks

# CI
ci:
	bash .ci/run

clean:
	rm -rf $(addprefix build/,$(LEVELS) bench early ci signoff-runs base final m1 g1000)
