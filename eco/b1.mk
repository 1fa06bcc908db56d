# Revision B1: the A0 RTL with the ECO patches, its design files and its testbench runs

B1_BUILD ?= build/b1
B1_CONFIGS ?= signoff
B1_PATCHES := eco/b1_saturation.patch eco/b1_mute.patch
B1_RTL_SOURCES := $(shell find rtl -type f)
B1_TOP_RUNS := "+test=mute +rev=b1" "+test=mute +rev=b1 +seed=2"
B1_TAPS12_RUNS := "+test=saturation +taps=12 +rev=b1" "+test=workload +taps=12 +rev=b1"

# Patched copy of the RTL
# The copy is made afresh whenever the hash of the RTL and the patches changes. A patch that no longer applies
# without fuzz stops the build, because the ECO must change exactly the lines that it names.
$(B1_BUILD)/rtl.hash: FORCE
	$(call hash_inputs,$(B1_RTL_SOURCES) $(B1_PATCHES))
$(B1_BUILD)/rtl.done: $(B1_BUILD)/rtl.hash
	rm -rf $(B1_BUILD)/rtl
	cp -r rtl $(B1_BUILD)/rtl
	for patch in $(B1_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(B1_BUILD) < $$patch; done
	touch $@

# Partition copy at TAPS = 12, for the saturation case at both tap counts
$(B1_BUILD)/taps12.done: $(B1_BUILD)/rtl.done
	rm -rf $(B1_BUILD)/taps12/rtl
	mkdir -p $(B1_BUILD)/taps12
	cp -r $(B1_BUILD)/rtl $(B1_BUILD)/taps12/rtl
	sed -i -E 's/(parameter[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*)16\b/\112/' \
	  $(B1_BUILD)/taps12/rtl/carrier/iqp_carrier.sv
	grep -Eq 'parameter[[:space:]]+int[[:space:]]+TAPS[[:space:]]*=[[:space:]]*12\b' \
	  $(B1_BUILD)/taps12/rtl/carrier/iqp_carrier.sv
	touch $@

# Design files of B1: the A0 ones with the patched RTL, +rev=b1 on every run and the B1 runs of the top
$(B1_BUILD)/designs/iqp_carrier-b1.json: designs/iqp_carrier.json eco/b1_design.py eco/b1.mk $(B1_BUILD)/rtl.done
	@mkdir -p $(@D)
	$(PYTHON) eco/b1_design.py $< $@ $(B1_BUILD)/rtl
$(B1_BUILD)/designs/iqp_top-b1.json: designs/iqp_top.json eco/b1_design.py eco/b1.mk $(B1_BUILD)/rtl.done
	@mkdir -p $(@D)
	$(PYTHON) eco/b1_design.py $< $@ $(B1_BUILD)/rtl $(B1_TOP_RUNS)
$(B1_BUILD)/designs/iqp_carrier-b1-taps12.json: designs/iqp_carrier.json eco/b1_design.py eco/b1.mk \
  $(B1_BUILD)/taps12.done
	@mkdir -p $(@D)
	$(PYTHON) eco/b1_design.py $< $@ $(B1_BUILD)/taps12/rtl

.PHONY: b1-rtl b1-designs b1-bench b1-bench-carrier b1-bench-top b1-bench-taps12 b1-xcheck b1-function
b1-rtl: $(B1_BUILD)/rtl.done
b1-designs: $(B1_BUILD)/designs/iqp_carrier-b1.json $(B1_BUILD)/designs/iqp_top-b1.json

# Testbench runs on the patched RTL
b1-bench-carrier: $(B1_BUILD)/designs/iqp_carrier-b1.json
	THREADS=$(THREADS) bash eco/b1_bench.sh $< $(B1_BUILD)/bench_carrier
b1-bench-top: $(B1_BUILD)/designs/iqp_top-b1.json
	THREADS=$(THREADS) bash eco/b1_bench.sh $< $(B1_BUILD)/bench_top
b1-bench-taps12: $(B1_BUILD)/designs/iqp_carrier-b1-taps12.json
	THREADS=$(THREADS) bash eco/b1_bench.sh $< $(B1_BUILD)/bench_taps12 $(B1_TAPS12_RUNS)
b1-bench: b1-bench-carrier b1-bench-top b1-bench-taps12

# Four-state simulation of the patched RTL
b1-xcheck: $(B1_BUILD)/rtl.done
	XCHECK_BUILD=$(B1_BUILD)/xcheck sh tests/xcheck/run.sh $(B1_BUILD)/rtl

# Sign-off of the B1 source checks at both levels
b1-function: b1-designs
	signoff run $(B1_CONFIGS)/iqp_carrier-b1.toml --only lock,design,bench
	signoff run $(B1_CONFIGS)/iqp_top-b1.toml --only lock,design,bench
