# flat timing across the hierarchy, one single-threaded sta session a mode and corner
FLAT := $(BUILD)/flat_timing
FLAT_OUT ?= $(FLAT)/final
FLAT_REFUSES ?= $(FLAT)/refuses
FLAT_MODES := func off bist shift
FLAT_CORNERS := slow fast typ
FLAT_JOBS ?= 4
FLAT_BLOCK_NETLIST ?= $(BUILD)/hmg_strip/6_final.v
FLAT_TOP_NETLIST ?= $(BUILD)/jadraque_hmg/6_final.v
# each corner reads its own parasitics, FLAT_BLOCK_SPEF_corner.spef and FLAT_TOP_SPEF_corner.spef
FLAT_BLOCK_SPEF ?= $(BUILD)/hmg_strip/6_final
FLAT_TOP_SPEF ?= $(BUILD)/jadraque_hmg/6_final
FLAT_BLOCK_CONSTRAINTS ?= constraints/hmg_strip
flat_env = BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  BLOCK_SPEF=$(FLAT_BLOCK_SPEF)_$(1).spef TOP_SPEF=$(FLAT_TOP_SPEF)_$(1).spef BLOCK_CONSTRAINTS=$(FLAT_BLOCK_CONSTRAINTS) OUT=$(FLAT_OUT)
FLAT_STA := sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-refuses

# A session that misses timing still leaves its result, so every session runs to the end and the table
# decides the outcome.
flat-timing:
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@start=$$(date +%s); \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(FLAT_JOBS) -L 1 sh -c 'env MODE=$$0 CORNER=$$1 $(call flat_env,$$1) $(FLAT_STA) > $(FLAT_OUT)/$$0_$$1.log 2>&1; \
	    echo $$? > $(FLAT_OUT)/$$0_$$1.status; echo "$$0 $$1: $$(tail -1 $(FLAT_OUT)/$$0_$$1.log)"'; \
	echo "flat timing $$(( $$(date +%s) - start )) s for $(words $(FLAT_MODES)) modes and $(words $(FLAT_CORNERS)) corners" \
	  | tee $(FLAT_OUT)/flat_timing.time
	env OUT=$(FLAT_OUT) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" $(FLAT_STA) | tee $(FLAT_OUT)/flat_timing.log

FLAT_REFUSED = if env $(call flat_env,slow) $(1) $(FLAT_STA) > $(2) 2>&1; then echo "flat timing passed $(3)"; exit 1; fi

# Each run below gets one damaged input and must fail with the message of the check it aims at.
flat-timing-refuses:
	@rm -rf $(FLAT_REFUSES)
	@mkdir -p $(FLAT_REFUSES)/damaged $(FLAT_REFUSES)/same $(FLAT_REFUSES)/partial

# partition parasitics with one loaded net left out
	python3 scripts/damage_spef.py $(FLAT_BLOCK_SPEF)_slow.spef $(FLAT_REFUSES)/damaged.spef
	$(call FLAT_REFUSED,MODE=func CORNER=slow BLOCK_SPEF=$(FLAT_REFUSES)/damaged.spef OUT=$(FLAT_REFUSES),$(FLAT_REFUSES)/func_slow.log,a partition spef with a net left out)
	grep "FLAT TIMING FAIL: .*loaded nets unannotated" $(FLAT_REFUSES)/func_slow.log

# Partition bist with a pattern that matches nothing, a port value against the top's,
# a command that cannot go on leaf pins and a pin held at both values.
	cp $(FLAT_BLOCK_CONSTRAINTS)/func.sdc $(FLAT_BLOCK_CONSTRAINTS)/bist.sdc $(FLAT_BLOCK_CONSTRAINTS)/shift.sdc $(FLAT_REFUSES)/damaged
	sed -i -e 's|\*/A_BIST_EN\]|*/A_BIST_ENABLE]|' -e 's|^set_case_analysis 0 \[get_ports test_mode\]|set_case_analysis 1 [get_ports test_mode]|' \
	  $(FLAT_REFUSES)/damaged/bist.sdc
	printf '%s\n' 'set_disable_timing [get_pins */A_BIST_EN]' 'set_case_analysis 0 [get_pins */A_BIST_MEN]' \
	  'set_case_analysis 1 [get_pins */A_BIST_MEN]' >> $(FLAT_REFUSES)/damaged/bist.sdc
	$(call FLAT_REFUSED,MODE=bist CORNER=slow BLOCK_CONSTRAINTS=$(FLAT_REFUSES)/damaged OUT=$(FLAT_REFUSES)/damaged,$(FLAT_REFUSES)/bist_slow.log,damaged partition bist constraints)
	grep "A_BIST_ENABLE matched no pin in u_strip0" $(FLAT_REFUSES)/bist_slow.log
	grep -m 1 "at 1, but the top drives 0" $(FLAT_REFUSES)/bist_slow.log
	grep "cannot be applied per instance: set_disable_timing" $(FLAT_REFUSES)/bist_slow.log
	grep -m 1 "A_BIST_MEN not held at 0" $(FLAT_REFUSES)/bist_slow.log
	grep "FLAT TIMING FAIL: bist_slow: .* problems with the partitions' case analysis" $(FLAT_REFUSES)/bist_slow.log

# partition constraints without the mode that shift runs them in
	cp $(FLAT_BLOCK_CONSTRAINTS)/func.sdc $(FLAT_BLOCK_CONSTRAINTS)/bist.sdc $(FLAT_REFUSES)/partial
	$(call FLAT_REFUSED,MODE=shift CORNER=slow BLOCK_CONSTRAINTS=$(FLAT_REFUSES)/partial OUT=$(FLAT_REFUSES)/partial,$(FLAT_REFUSES)/shift_slow.log,partition constraints without shift)
	grep "FLAT TIMING FAIL: shift_slow: partition constraints .*/shift.sdc missing" $(FLAT_REFUSES)/shift_slow.log

# partition bist holding what func holds, so the two sessions are the same run
	cp $(FLAT_BLOCK_CONSTRAINTS)/func.sdc $(FLAT_BLOCK_CONSTRAINTS)/shift.sdc $(FLAT_REFUSES)/same
	cp $(FLAT_BLOCK_CONSTRAINTS)/func.sdc $(FLAT_REFUSES)/same/bist.sdc
	for mode in func bist; do \
	  env MODE=$$mode CORNER=slow $(call flat_env,slow) BLOCK_CONSTRAINTS=$(FLAT_REFUSES)/same OUT=$(FLAT_REFUSES)/same \
	    $(FLAT_STA) > $(FLAT_REFUSES)/same/$${mode}_slow.log 2>&1 & \
	done; wait
	$(call FLAT_REFUSED,MODES="func bist" CORNERS=slow OUT=$(FLAT_REFUSES)/same,$(FLAT_REFUSES)/same.log,func and bist holding the same partition case analysis)
	grep "func and bist slow hold the same case analysis in the partitions" $(FLAT_REFUSES)/same.log
