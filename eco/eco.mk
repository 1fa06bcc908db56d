# Revision B1 layouts: the ECO scripts on the routed A0 databases, their GDS and views, and the patched RTL
# synthesised again for the equivalence check. Needs eco/b1.mk for the patched RTL and the B1 design files.

CARRIER_B1_BUILD ?= build/iqp_carrier-b1
TOP_B1_BUILD ?= build/iqp_top-b1
eco_tcl := eco/eco_common.tcl $(common_tcl)
b1_files = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)

# Partition: saturation
$(CARRIER_B1_BUILD)/6_final.hash: $(CARRIER_BUILD)/6_final.odb $(CARRIER_BUILD)/6_final.spef FORCE
	$(call hash_inputs,$(CARRIER_BUILD)/6_final.odb $(CARRIER_BUILD)/6_final.spef eco/b1_saturation_eco.tcl \
	  $(eco_tcl) $(CARRIER_SETTINGS))
$(CARRIER_B1_BUILD)/6_final.odb: $(CARRIER_B1_BUILD)/6_final.hash
	@mkdir -p $(@D)/logs
	$(CARRIER_ENV) BUILD_DIR=$(CARRIER_B1_BUILD) A0_BUILD=$(CARRIER_BUILD) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) -log $(@D)/logs/6_final.log eco/b1_saturation_eco.tcl
$(CARRIER_B1_BUILD)/6_final.def $(CARRIER_B1_BUILD)/6_final.v $(CARRIER_B1_BUILD)/6_final.spef: \
  $(CARRIER_B1_BUILD)/6_final.odb

$(CARRIER_B1_BUILD)/6_final_gds.hash: $(CARRIER_B1_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(CARRIER_B1_BUILD)/6_final.def flow/common/gds.py)
$(CARRIER_B1_BUILD)/6_final.gds: $(CARRIER_B1_BUILD)/6_final_gds.hash
	klayout -zz -rd def_file=$(CARRIER_B1_BUILD)/6_final.def -rd gds_file=$@ -rd top=$(CARRIER_DESIGN) \
	  -rd macros="$(CARRIER_MACROS)" -rd extra_lefs= -rd extra_gds= \
	  -r flow/common/gds.py > $(@D)/logs/6_final_gds.log 2>&1 || (tail -n 20 $(@D)/logs/6_final_gds.log; exit 1)
	@tail -n 1 $(@D)/logs/6_final_gds.log

# Views of the B1 partition for the B1 top, one corner a session as in A0
carrier_b1_views := $(CARRIER_B1_BUILD)/views/iqp_carrier.lef \
  $(foreach corner,SS TT FF,$(CARRIER_B1_BUILD)/views/iqp_carrier_$(corner).lib)
$(CARRIER_B1_BUILD)/views/iqp_carrier_%.hash: $(CARRIER_B1_BUILD)/6_final.odb FORCE
	$(call hash_inputs,$(CARRIER_B1_BUILD)/6_final.odb $(CARRIER_B1_BUILD)/6_final.spef flow/top/carrier_views.tcl \
	  flow/top/carrier_views.sdc flow/common/platform.tcl)
$(CARRIER_B1_BUILD)/views/iqp_carrier_%.lib: $(CARRIER_B1_BUILD)/views/iqp_carrier_%.hash
	CORNER=$* CARRIER_CHECKPOINT=$(CARRIER_B1_BUILD)/6_final.odb CARRIER_SPEF=$(CARRIER_B1_BUILD)/6_final.spef \
	  CARRIER_VIEWS=$(CARRIER_B1_BUILD)/views THREADS=$(THREADS) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) -log $(CARRIER_B1_BUILD)/views/iqp_carrier_$*.log flow/top/carrier_views.tcl
$(CARRIER_B1_BUILD)/views/iqp_carrier.lef: $(CARRIER_B1_BUILD)/views/iqp_carrier_SS.lib

# Top: mute, timed with the B1 partition's views
$(TOP_B1_BUILD)/6_final.hash: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(carrier_b1_views) FORCE
	$(call hash_inputs,$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(carrier_b1_views) eco/b1_mute_eco.tcl \
	  $(eco_tcl) $(filter-out $(carrier_view_files),$(TOP_SETTINGS)))
$(TOP_B1_BUILD)/6_final.odb: $(TOP_B1_BUILD)/6_final.hash
	@mkdir -p $(@D)/logs
	$(TOP_ENV) BUILD_DIR=$(TOP_B1_BUILD) BLOCK_VIEWS=$(CARRIER_B1_BUILD)/views A0_BUILD=$(TOP_BUILD) $(OPENROAD) \
	  -no_init -no_splash -exit -threads $(THREADS) -log $(@D)/logs/6_final.log eco/b1_mute_eco.tcl
$(TOP_B1_BUILD)/6_final.def $(TOP_B1_BUILD)/6_final.v $(TOP_B1_BUILD)/6_final.spef: $(TOP_B1_BUILD)/6_final.odb

$(TOP_B1_BUILD)/6_final_gds.hash: $(TOP_B1_BUILD)/6_final.odb $(CARRIER_B1_BUILD)/6_final.gds FORCE
	$(call hash_inputs,$(TOP_B1_BUILD)/6_final.def $(CARRIER_B1_BUILD)/6_final.gds $(CARRIER_B1_BUILD)/views/iqp_carrier.lef \
	  flow/common/gds.py)
$(TOP_B1_BUILD)/6_final.gds: $(TOP_B1_BUILD)/6_final_gds.hash
	klayout -zz -rd def_file=$(TOP_B1_BUILD)/6_final.def -rd gds_file=$@ -rd top=$(TOP_DESIGN) \
	  -rd macros="$(TOP_MACROS)" -rd extra_lefs=$(CARRIER_B1_BUILD)/views/iqp_carrier.lef \
	  -rd extra_gds=$(CARRIER_B1_BUILD)/6_final.gds \
	  -r flow/common/gds.py > $(@D)/logs/6_final_gds.log 2>&1 || (tail -n 20 $(@D)/logs/6_final_gds.log; exit 1)
	@tail -n 1 $(@D)/logs/6_final_gds.log

# Patched RTL synthesised again, which the B1 sign-off compares with the ECO netlists
$(B1_BUILD)/iqp_carrier/1_synth.hash: $(B1_BUILD)/designs/iqp_carrier-b1.json $(B1_BUILD)/rtl.hash FORCE
	$(call hash_inputs,$(B1_BUILD)/designs/iqp_carrier-b1.json $(B1_BUILD)/rtl.hash flow/common/synth.tcl \
	  flow/common/platform.tcl)
$(B1_BUILD)/iqp_carrier/1_synth.v: $(B1_BUILD)/iqp_carrier/1_synth.hash
	@mkdir -p $(@D)/logs
	DESIGN=$(CARRIER_DESIGN) BUILD_DIR=$(@D) THREADS=$(THREADS) MACROS="$(CARRIER_MACROS)" \
	  CLOCK_PERIOD_PS=$(CARRIER_PERIOD) RTL_FILES="$$($(call b1_files,$(B1_BUILD)/designs/iqp_carrier-b1.json))" \
	  $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl

# The top's synthesis reads the partition as its Liberty view, as in A0.
$(B1_BUILD)/iqp_top/1_synth.hash: $(B1_BUILD)/designs/iqp_top-b1.json $(B1_BUILD)/rtl.hash \
  $(CARRIER_B1_BUILD)/views/iqp_carrier_SS.lib FORCE
	$(call hash_inputs,$(B1_BUILD)/designs/iqp_top-b1.json $(B1_BUILD)/rtl.hash \
	  $(CARRIER_B1_BUILD)/views/iqp_carrier_SS.lib flow/common/synth.tcl flow/common/platform.tcl)
$(B1_BUILD)/iqp_top/1_synth.v: $(B1_BUILD)/iqp_top/1_synth.hash
	@mkdir -p $(@D)/logs
	DESIGN=$(TOP_DESIGN) BUILD_DIR=$(@D) THREADS=$(THREADS) MACROS="$(TOP_MACROS)" \
	  BLOCK_LIBS=$(CARRIER_B1_BUILD)/views/iqp_carrier_SS.lib CLOCK_PERIOD_PS=$(TOP_PERIOD) \
	  RTL_FILES="$$($(call b1_files,$(B1_BUILD)/designs/iqp_top-b1.json) | tr ' ' '\n' | grep -v /rtl/carrier/ | tr '\n' ' ')" \
	  $(YOSYS) -q -l $(@D)/logs/1_synth.log -c flow/common/synth.tcl

.PHONY: carrier-b1 top-b1 carrier-b1-views b1-synth
carrier-b1: $(CARRIER_B1_BUILD)/6_final.gds
carrier-b1-views: $(carrier_b1_views)
top-b1: $(TOP_B1_BUILD)/6_final.gds
b1-synth: $(B1_BUILD)/iqp_carrier/1_synth.v $(B1_BUILD)/iqp_top/1_synth.v

# Spare map and reach of the B1 layouts: after each ECO, every logic cell keeps a free spare flop and four
# free spare gates within 20 um, for the next change
.PHONY: b1-spares
b1-spares: $(CARRIER_B1_BUILD)/6_final.odb $(TOP_B1_BUILD)/6_final.odb
	$(CARRIER_ENV) BUILD_DIR=$(CARRIER_B1_BUILD) CHECKPOINT=6_final.odb $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(THREADS) flow/check/spares_check.tcl
	$(TOP_ENV) BUILD_DIR=$(TOP_B1_BUILD) BLOCK_VIEWS=$(CARRIER_B1_BUILD)/views CHECKPOINT=6_final.odb $(OPENROAD) -no_init \
	  -no_splash -exit -threads $(THREADS) flow/check/spares_check.tcl
