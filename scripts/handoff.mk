# hand-off of both levels to chip integration
PYTHON_EXE ?= python3
HANDOFF := $(BUILD)/handoff
HANDOFF_TEST := $(BUILD)/handoff_test
HANDOFF_UPF := upf/jadraque_hmg.upf
HANDOFF_RAILS_hmg_strip := VDD VSS
HANDOFF_RAILS_jadraque_hmg := VDD_AON VDD_MRG VSS

.PHONY: handoff handoff-refuses

# $(1) level, $(2) build folder, $(3) simulation folder, $(4) output folder
HANDOFF_RUN = $(PYTHON_EXE) -B scripts/handoff.py $(1) $(4) --build $(2) --signoff $(2)/signoff/$(1) --sim $(3) \
  --modes "$(MODES_$(1))" --rails "$(HANDOFF_RAILS_$(1))" --supply 1.2 --upf $(HANDOFF_UPF) \
  --netlists "$(foreach level,$(LEVELS),$(2)/$(level)/6_final.v)" \
  $(foreach stage,finish gds handoff,--key $(stage)=$(KEY_$(1)_$(stage)))

# Nothing is built here. A level is collected into a folder of its own and moved into place only when
# complete, and a refused level leaves no set behind, not even an earlier one.
handoff:
	@status=0; \
	$(foreach level,$(LEVELS),rm -rf $(HANDOFF)/$(level) $(HANDOFF)/$(level).partial; mkdir -p $(HANDOFF); \
	  { $(call HANDOFF_RUN,$(level),$(BUILD),$(SIM_FINAL),$(HANDOFF)/$(level).partial) \
	    && mv $(HANDOFF)/$(level).partial $(HANDOFF)/$(level); } || status=1;) \
	exit $$status

# A scratch case links to the real inputs. A file to be damaged is copied first, because writing
# through the link would change the build itself.
define HANDOFF_CASE
@rm -rf $(HANDOFF_TEST)/$(1)
@mkdir -p $(HANDOFF_TEST)/$(1)/build/sim_final
@for level in $(LEVELS); do \
  cp -rs $(abspath $(BUILD))/$$level $(HANDOFF_TEST)/$(1)/build/$$level; \
  mkdir -p $(HANDOFF_TEST)/$(1)/build/signoff/$$level; \
  ln -s $(abspath $(BUILD))/signoff/$$level/report.json $(HANDOFF_TEST)/$(1)/build/signoff/$$level/report.json; \
  cp -rs $(abspath $(BUILD))/signoff/$$level/parasitics $(abspath $(BUILD))/signoff/$$level/ir \
    $(HANDOFF_TEST)/$(1)/build/signoff/$$level/; \
done
@for bench in power bist; do ln -s $(abspath $(SIM_FINAL))/$$bench.log $(HANDOFF_TEST)/$(1)/build/sim_final/; done
endef

# each case must be refused, name its file and leave no set
define HANDOFF_EXPECT
@status=0; $(call HANDOFF_RUN,$(1),$(HANDOFF_TEST)/$(2)/build,$(HANDOFF_TEST)/$(2)/build/sim_final,$(HANDOFF_TEST)/$(2)/out) \
  > $(HANDOFF_TEST)/$(2)/handoff.log 2>&1 || status=$$?; \
if [ $$status -ne 1 ] || ! grep -qF '$(3)' $(HANDOFF_TEST)/$(2)/handoff.log || [ -e $(HANDOFF_TEST)/$(2)/out ]; then \
  cat $(HANDOFF_TEST)/$(2)/handoff.log; echo "handoff did not refuse $(2) (exit $$status)"; exit 1; fi; \
echo "handoff refuses $(2), exit $$status: $$(grep -m1 -F '$(3)' $(HANDOFF_TEST)/$(2)/handoff.log)"
endef

HANDOFF_SPEF := signoff/jadraque_hmg/parasitics/typ_1p20V_25C.spef
handoff-refuses:
	test -f $(BUILD)/$(HANDOFF_SPEF) -a -f $(SIM_FINAL)/bist.log -a -f $(BUILD)/jadraque_hmg/6_final.v

# the top's typical parasitics left out
	$(call HANDOFF_CASE,missing)
	rm $(HANDOFF_TEST)/missing/build/$(HANDOFF_SPEF)
	$(call HANDOFF_EXPECT,jadraque_hmg,missing,$(HANDOFF_TEST)/missing/build/$(HANDOFF_SPEF): missing)

# a BIST log from before the top's netlist
	$(call HANDOFF_CASE,stale)
	cp --remove-destination $(SIM_FINAL)/bist.log $(HANDOFF_TEST)/stale/build/sim_final/bist.log
	touch -d "$$(date -r $(BUILD)/jadraque_hmg/6_final.v '+%F %T') 1 hour ago" $(HANDOFF_TEST)/stale/build/sim_final/bist.log
	$(call HANDOFF_EXPECT,jadraque_hmg,stale,$(HANDOFF_TEST)/stale/build/sim_final/bist.log: older than $(HANDOFF_TEST)/stale/build/jadraque_hmg/6_final.v)
