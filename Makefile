# Benidorm-IQP build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS ?= 6

.PHONY: FORCE
FORCE:

# Content stamps
# A stage's .hash file holds the hash of the stage's inputs and is rewritten only when that hash
# changes, so a stage reruns after an edit of its inputs and never because of a date alone.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(sort $(1)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A field of a design JSON, as a Python expression over its dictionary d
json_field = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1))

common_tcl := flow/common/platform.tcl flow/common/open.tcl
signoff_sdc := /opt/signoff/sdc.tcl

# Stages of one hardened level, synthesis to GDS
# $(1): level name (make target prefix), $(2): its variable prefix
define level_flow
$(2)_RTL := $$(call json_field,$$($(2)_JSON)," ".join(d["files"]))
$(2)_MACROS := $$(call json_field,$$($(2)_JSON)," ".join(d["macros"]))
$(2)_PERIOD := $$(call json_field,$$($(2)_JSON),"%.1f" % (d["clocks"][0]["period_ns"] * 1000))
$(2)_ENV = DESIGN=$$($(2)_DESIGN) LEVEL_DIR=flow/$(1) BUILD_DIR=$$($(2)_BUILD) THREADS=$(THREADS) \
  MACROS="$$($(2)_MACROS)" CLOCK_PERIOD_PS=$$($(2)_PERIOD) RTL_FILES="$$($(2)_RTL)"
$(2)_SETTINGS := $$(wildcard flow/$(1)/*.tcl) $$($(2)_SDC) $(signoff_sdc)
$(2)_OPENROAD = $$($(2)_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

$$($(2)_BUILD)/1_synth.hash: FORCE
	$$(call hash_inputs,$$($(2)_JSON) $$($(2)_RTL) flow/common/synth.tcl flow/common/platform.tcl)
$$($(2)_BUILD)/1_synth.v: $$($(2)_BUILD)/1_synth.hash
	@mkdir -p $$(@D)/logs
	$$($(2)_ENV) $(YOSYS) -q -l $$(@D)/logs/1_synth.log -c flow/common/synth.tcl
	@tail -n 4 $$(@D)/synth_stat.txt

$$($(2)_BUILD)/2_floorplan.hash: $$($(2)_BUILD)/1_synth.v FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/floorplan.tcl flow/common/scan_replace.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/2_floorplan.odb: $$($(2)_BUILD)/2_floorplan.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/2_floorplan.log flow/common/floorplan.tcl

$$($(2)_BUILD)/3_pdn.hash: $$($(2)_BUILD)/2_floorplan.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/pdn.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/3_pdn.odb: $$($(2)_BUILD)/3_pdn.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/3_pdn.log flow/common/pdn.tcl

$$($(2)_BUILD)/4_1_global.hash: $$($(2)_BUILD)/3_pdn.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/global_place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/4_1_global.odb: $$($(2)_BUILD)/4_1_global.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/4_1_global.log flow/common/global_place.tcl

$$($(2)_BUILD)/4_place.hash: $$($(2)_BUILD)/4_1_global.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/place.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/4_place.odb: $$($(2)_BUILD)/4_place.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/4_place.log flow/common/place.tcl

$$($(2)_BUILD)/5_cts.hash: $$($(2)_BUILD)/4_place.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/cts.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/5_cts.odb: $$($(2)_BUILD)/5_cts.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/5_cts.log flow/common/cts.tcl

$$($(2)_BUILD)/6_1_grt.hash: $$($(2)_BUILD)/5_cts.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/global_route.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/6_1_grt.odb: $$($(2)_BUILD)/6_1_grt.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/6_1_grt.log flow/common/global_route.tcl

$$($(2)_BUILD)/6_2_route.hash: $$($(2)_BUILD)/6_1_grt.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/detail_route.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/6_2_route.odb: $$($(2)_BUILD)/6_2_route.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/6_2_route.log flow/common/detail_route.tcl

$$($(2)_BUILD)/6_final.hash: $$($(2)_BUILD)/6_2_route.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/final.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/6_final.odb: $$($(2)_BUILD)/6_final.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/6_final.log flow/common/final.tcl
$$($(2)_BUILD)/6_final.def: $$($(2)_BUILD)/6_final.odb

$$($(2)_BUILD)/6_final_gds.hash: $$($(2)_BUILD)/6_final.odb FORCE
	$$(call hash_inputs,$$($(2)_BUILD)/6_final.def flow/common/gds.py $$($(2)_EXTRA_GDS))
$$($(2)_BUILD)/6_final.gds: $$($(2)_BUILD)/6_final_gds.hash
	klayout -zz -rd def_file=$$($(2)_BUILD)/6_final.def -rd gds_file=$$@ -rd top=$$($(2)_DESIGN) \
	  -rd macros="$$($(2)_MACROS)" -rd extra_lefs="$$($(2)_EXTRA_LEFS)" -rd extra_gds="$$($(2)_EXTRA_GDS)" \
	  -r flow/common/gds.py > $$(@D)/logs/6_final_gds.log 2>&1 || (tail -n 20 $$(@D)/logs/6_final_gds.log; exit 1)
	@tail -n 1 $$(@D)/logs/6_final_gds.log

# Parasitics of the final database by the platform's extraction rules, which have one corner
$$($(2)_BUILD)/6_final_spef.hash: $$($(2)_BUILD)/6_final.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/extract.tcl)
$$($(2)_BUILD)/6_final.spef: $$($(2)_BUILD)/6_final_spef.hash
	$$($(2)_OPENROAD) -log $$(@D)/logs/6_final_spef.log flow/common/extract.tcl

# Timing of a checkpoint in each mode, with the mode's own SDC
$$($(2)_BUILD)/reports/4_place_%.hash: $$($(2)_BUILD)/4_place.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/report_timing.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/reports/4_place_%.txt: $$($(2)_BUILD)/reports/4_place_%.hash
	MODE=$$* CHECKPOINT=4_place.odb $$($(2)_OPENROAD) -log $$(@D)/../logs/4_place_$$*.log flow/common/report_timing.tcl
$$($(2)_BUILD)/reports/5_cts_%.hash: $$($(2)_BUILD)/5_cts.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/report_timing.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/reports/5_cts_%.txt: $$($(2)_BUILD)/reports/5_cts_%.hash
	MODE=$$* CHECKPOINT=5_cts.odb $$($(2)_OPENROAD) -log $$(@D)/../logs/5_cts_$$*.log flow/common/report_timing.tcl

$$($(2)_BUILD)/reports/6_1_grt_%.hash: $$($(2)_BUILD)/6_1_grt.odb FORCE
	$$(call hash_inputs,$$< $(common_tcl) flow/common/report_timing.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/reports/6_1_grt_%.txt: $$($(2)_BUILD)/reports/6_1_grt_%.hash
	MODE=$$* CHECKPOINT=6_1_grt.odb $$($(2)_OPENROAD) -log $$(@D)/../logs/6_1_grt_$$*.log flow/common/report_timing.tcl
$$($(2)_BUILD)/reports/6_final_%.hash: $$($(2)_BUILD)/6_final.spef FORCE
	$$(call hash_inputs,$$< $$($(2)_BUILD)/6_final.odb $(common_tcl) flow/common/report_timing.tcl $$($(2)_SETTINGS))
$$($(2)_BUILD)/reports/6_final_%.txt: $$($(2)_BUILD)/reports/6_final_%.hash
	MODE=$$* CHECKPOINT=6_final.odb SPEF=$$($(2)_BUILD)/6_final.spef $$($(2)_OPENROAD) \
	  -log $$(@D)/../logs/6_final_$$*.log flow/common/report_timing.tcl

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-cts $(1)-check
.PHONY: $(1)-global-route $(1)-route $(1)-final $(1)-spares
$(1)-synth: $$($(2)_BUILD)/1_synth.v
$(1)-floorplan: $$($(2)_BUILD)/2_floorplan.odb
$(1)-pdn: $$($(2)_BUILD)/3_pdn.odb
$(1)-global-place: $$($(2)_BUILD)/4_1_global.odb
$(1)-place: $$($(2)_BUILD)/reports/4_place_func.txt $$($(2)_BUILD)/reports/4_place_shift.txt
$(1)-cts: $$($(2)_BUILD)/reports/5_cts_func.txt $$($(2)_BUILD)/reports/5_cts_shift.txt
$(1)-global-route: $$($(2)_BUILD)/reports/6_1_grt_func.txt $$($(2)_BUILD)/reports/6_1_grt_shift.txt
$(1)-route: $$($(2)_BUILD)/6_2_route.odb
$(1)-final: $$($(2)_BUILD)/6_final.gds $$($(2)_BUILD)/reports/6_final_func.txt $$($(2)_BUILD)/reports/6_final_shift.txt \
  $$($(2)_BUILD)/reports/6_final_spares.tsv

# Spare-cell map of the final database, written only while the share and reach hold
$$($(2)_BUILD)/reports/6_final_spares.tsv: $$($(2)_BUILD)/6_final.odb flow/check/spares_check.tcl
	CHECKPOINT=6_final.odb SPARE_MAP=$$@ $$($(2)_OPENROAD) -log $$(@D)/../logs/6_final_spares.log flow/check/spares_check.tcl

# Spare-cell share and reach, and the spare-cell map (CHECKPOINT=6_final.odb once routed)
$(1)-spares: $$($(2)_BUILD)/4_1_global.odb
	CHECKPOINT=$$(or $$(CHECKPOINT),4_1_global.odb) $$($(2)_OPENROAD) flow/check/spares_check.tcl

# Floorplan and scan targets on the latest placed database (CHECKPOINT=4_place.odb after placement)
$(1)-check: $$($(2)_BUILD)/4_1_global.odb
	CHECKPOINT=$$(or $$(CHECKPOINT),4_1_global.odb) $$($(2)_OPENROAD) flow/check/floorplan_check.tcl
endef

# Carrier partition
CARRIER_DESIGN ?= iqp_carrier
CARRIER_JSON ?= designs/iqp_carrier.json
CARRIER_BUILD ?= build/iqp_carrier
CARRIER_SDC := $(wildcard constraints/iqp_carrier_*.sdc)
$(eval $(call level_flow,carrier,CARRIER))

# Top level
include flow/top/top.mk

# Revision B1: patched RTL and benches, then the ECO layouts
include eco/b1.mk
include eco/eco.mk

# CI
# Synthesis through global placement of the partition. Each stage stops on an unconstrained endpoint,
# a constraint that matches nothing or an unconnected supply, and the check on an illegal macro.
.PHONY: ci-flow
ci-flow: carrier-check

# Model self-test, benches, coverage and mutants of both levels
.PHONY: ci ci-model ci-function ci-taps12 ci-early
ci-model:
	$(PYTHON) -m pytest -q model

ci-function:
	signoff lock
	signoff run signoff/iqp_carrier.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/iqp_top.toml --only lock,design,bench,coverage,mutants

ci-taps12:
	bash tests/run_taps12.sh

# Constraints and taps of each level before routing: the placed partition, the top's netlist. The top
# reads the partition's views, which are written from its placed database in a make run of their own.
ci-early: ci-flow
	$(MAKE) carrier-place
	$(MAKE) top-views
	$(MAKE) top-synth
	signoff run signoff/iqp_carrier.toml --early $(CARRIER_BUILD)/4_1_global.odb
	signoff run signoff/iqp_top.toml --early $(TOP_BUILD)/1_synth.v

ci: ci-model ci-function b1-function ci-taps12 ci-flow ci-early
	@echo "ci: 6 passed, 0 failed"

# Layout pictures for the documents, drawn from each level's final GDS
.PHONY: pictures
pictures:
	GDS=$(CARRIER_BUILD)/6_final.gds PNG=doc/images/carrier_layout.png klayout -zz -r flow/picture.py
	GDS=$(TOP_BUILD)/6_final.gds PNG=doc/images/top_layout.png WIDTH=600 klayout -zz -r flow/picture.py

# Sign-off
# Every level from a clean checkout to GDS, the B1 ECOs on the routed A0 databases, then the sign-off
# command on each configuration and the project's own checks. A failing run does not stop the others;
# the target fails if any did.
SIGNOFF_CONFIGS := signoff/iqp_carrier.toml signoff/iqp_top.toml signoff/iqp_carrier-b1.toml signoff/iqp_top-b1.toml

.PHONY: signoff own-checks
own-checks:
	@failed=0; \
	for level in carrier top; do \
	  $(MAKE) $$level-check CHECKPOINT=6_final.odb || failed=1; \
	  $(MAKE) $$level-spares CHECKPOINT=6_final.odb || failed=1; \
	done; \
	$(MAKE) b1-spares || failed=1; \
	for database in $(CARRIER_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb; do \
	  CHECKPOINT=$$database $(OPENROAD) -no_init -no_splash -exit flow/check/vt_share.tcl || failed=1; \
	done; \
	bash tests/scan/run.sh || failed=1; \
	bash tests/xcheck/run.sh || failed=1; \
	$(MAKE) top-flat || failed=1; \
	exit $$failed

signoff:
	$(MAKE) carrier-final
	$(MAKE) top-views
	$(MAKE) top-final
	$(MAKE) b1-designs b1-synth carrier-b1 carrier-b1-views top-b1
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run $$config || failed=1; \
	done; \
	$(MAKE) own-checks || failed=1; \
	exit $$failed
