# flat timing across the hierarchy, one single-threaded sta session a mode and corner
FLAT := $(BUILD)/flat_timing
FLAT_OUT ?= $(FLAT)/final
FLAT_MODES := func off bist shift
FLAT_CORNERS := slow fast typ
FLAT_JOBS ?= 4
FLAT_BLOCK_NETLIST ?= $(BUILD)/hmg_strip/6_final.v
FLAT_TOP_NETLIST ?= $(BUILD)/jadraque_hmg/6_final.v
FLAT_BLOCK_SPEF ?= $(BUILD)/hmg_strip/6_final.spef
FLAT_TOP_SPEF ?= $(BUILD)/jadraque_hmg/6_final.spef
FLAT_ENV = BLOCK_NETLIST=$(FLAT_BLOCK_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  BLOCK_SPEF=$(FLAT_BLOCK_SPEF) TOP_SPEF=$(FLAT_TOP_SPEF) OUT=$(FLAT_OUT)
FLAT_STA := sta -no_init -no_splash -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-refuses

# A session that misses timing still leaves its result, so every session runs to the end and the table
# decides the outcome.
flat-timing:
	@rm -rf $(FLAT_OUT)
	@mkdir -p $(FLAT_OUT)
	@start=$$(date +%s); \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do echo $$mode $$corner; done; done \
	  | xargs -P $(FLAT_JOBS) -L 1 sh -c 'env MODE=$$0 CORNER=$$1 $(FLAT_ENV) $(FLAT_STA) > $(FLAT_OUT)/$$0_$$1.log 2>&1; \
	    echo $$? > $(FLAT_OUT)/$$0_$$1.status; echo "$$0 $$1: $$(tail -1 $(FLAT_OUT)/$$0_$$1.log)"'; \
	echo "flat timing $$(( $$(date +%s) - start )) s for $(words $(FLAT_MODES)) modes and $(words $(FLAT_CORNERS)) corners" \
	  | tee $(FLAT_OUT)/flat_timing.time
	env OUT=$(FLAT_OUT) MODES="$(FLAT_MODES)" CORNERS="$(FLAT_CORNERS)" $(FLAT_STA) | tee $(FLAT_OUT)/flat_timing.log

# the partition's parasitics with one loaded net left out must fail the run
flat-timing-refuses:
	@rm -rf $(FLAT)/refuses
	@mkdir -p $(FLAT)/refuses
	python3 scripts/damage_spef.py $(FLAT_BLOCK_SPEF) $(FLAT)/refuses/damaged.spef
	if env MODE=func CORNER=slow $(FLAT_ENV) BLOCK_SPEF=$(FLAT)/refuses/damaged.spef OUT=$(FLAT)/refuses \
	  $(FLAT_STA) > $(FLAT)/refuses/func_slow.log 2>&1; then \
	  echo "flat timing passed a partition spef with a net left out"; exit 1; fi
	grep "FLAT TIMING FAIL: .*loaded nets unannotated" $(FLAT)/refuses/func_slow.log
