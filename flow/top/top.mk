# Top level: the shared stages, with the carrier partition as a hardened macro

TOP_DESIGN ?= iqp_top
TOP_JSON ?= designs/iqp_top.json
TOP_BUILD ?= build/iqp_top
TOP_SDC := constraints/iqp_top_func.sdc constraints/iqp_top_shift.sdc
$(eval $(call level_flow,top,TOP))

# The partition enters synthesis as its Liberty view, so its RTL and SRAM stay out of the top's run.
TOP_RTL := $(filter-out rtl/carrier/%,$(TOP_RTL))
TOP_MACROS := $(filter fakeram7_256x32 fakeregfile_128x64,$(TOP_MACROS))

# Carrier views
# Written from the partition's newest database from legal placement on, one corner a session, beside
# the partition's own build.
CARRIER_VIEWS ?= $(CARRIER_BUILD)/views
CARRIER_CHECKPOINT ?= $(or $(lastword $(sort $(filter-out $(CARRIER_BUILD)/4_1_%,\
  $(wildcard $(CARRIER_BUILD)/[4-9]_*.odb)))),$(CARRIER_BUILD)/4_place.odb)
CARRIER_SPEF ?= $(if $(filter %/6_final.odb,$(CARRIER_CHECKPOINT)),$(CARRIER_BUILD)/6_final.spef)
carrier_view_files := $(CARRIER_VIEWS)/iqp_carrier.lef \
  $(foreach corner,SS TT FF,$(CARRIER_VIEWS)/iqp_carrier_$(corner).lib)

# The partition's checkpoint is read as it stands and never rebuilt from here, because its stages
# belong to the partition's own make run.
$(CARRIER_VIEWS)/iqp_carrier_%.hash: FORCE
	$(call hash_inputs,$(CARRIER_CHECKPOINT) $(CARRIER_SPEF) flow/top/carrier_views.tcl flow/top/carrier_views.sdc flow/common/platform.tcl)
$(CARRIER_VIEWS)/iqp_carrier_%.lib: $(CARRIER_VIEWS)/iqp_carrier_%.hash
	CORNER=$* CARRIER_CHECKPOINT=$(CARRIER_CHECKPOINT) CARRIER_SPEF=$(CARRIER_SPEF) CARRIER_VIEWS=$(CARRIER_VIEWS) \
	  THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  -log $(CARRIER_VIEWS)/iqp_carrier_$*.log flow/top/carrier_views.tcl
$(CARRIER_VIEWS)/iqp_carrier.lef: $(CARRIER_VIEWS)/iqp_carrier_SS.lib

# The GDS takes each partition from the partition's own final GDS. Without it the top's stream stops,
# because a partition cell would stay empty.
TOP_EXTRA_LEFS = $(CARRIER_VIEWS)/iqp_carrier.lef
TOP_EXTRA_GDS = $(CARRIER_BUILD)/6_final.gds

# Every stage of the top reads the views: synthesis the slow Liberty as a black box, the later stages
# the abstract and the slow and fast Liberty, which their input hashes follow.
TOP_ENV += BLOCK_VIEWS=$(CARRIER_VIEWS) BLOCK_LIBS=$(CARRIER_VIEWS)/iqp_carrier_SS.lib
TOP_SETTINGS += $(carrier_view_files)
$(TOP_BUILD)/1_synth.hash: | $(CARRIER_VIEWS)/iqp_carrier_SS.lib
$(TOP_BUILD)/2_floorplan.hash: $(carrier_view_files)

.PHONY: top-views
top-views: $(carrier_view_files)

# Flat timing of both levels from sign-off's netlists and parasitics, at each corner in each mode, with
# the insertion delay and skew over both levels. Run it after sign-off of the partition and the top.
STA ?= sta
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
.PHONY: top-flat
top-flat:
	@mkdir -p $(TOP_BUILD)/flat
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    log=$(TOP_BUILD)/flat/$${mode}_$${corner}.log; \
	    CORNER=$$corner MODE=$$mode FLAT_DIR=$(TOP_BUILD)/flat $(STA) -no_init -no_splash -threads $(THREADS) \
	      -exit flow/check/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|      )' $$log || tail -n 5 $$log; \
	  done; \
	done; \
	exit $$failed
