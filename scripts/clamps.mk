# isolation clamps and partition outlines of the top
CLAMP_TOP ?= $(BUILD)/jadraque_hmg
CLAMP_BLOCK ?= $(BUILD)/hmg_strip/final
CLAMP_UPF ?= upf/jadraque_hmg.upf
CLAMP_DIR := $(BUILD)/clamp_check
CLAMP_INPUT := $(CLAMP_DIR)/input
CLAMP_REFUSES := $(CLAMP_DIR)/refuses
CLAMP_RUN = env OUT=$(CLAMP_DIR) BLOCK_LEF=$(CLAMP_INPUT)/hmg_strip.lef $(1) $(OPENROAD) scripts/clamp_check.tcl

.PHONY: clamp-inputs clamp-check clamp-check-refuses

# The stages are rebuilt by other runs, so the check reads its own copies and notes their dates.
clamp-inputs:
	@mkdir -p $(CLAMP_INPUT)
	cp $(CLAMP_TOP)/2_floorplan.odb $(CLAMP_TOP)/6_final.odb $(CLAMP_TOP)/6_final.v $(CLAMP_BLOCK)/hmg_strip.lef $(CLAMP_INPUT)/
	@ls -l --time-style=+%F.%T $(CLAMP_TOP)/2_floorplan.odb $(CLAMP_TOP)/6_final.odb $(CLAMP_TOP)/6_final.v \
	  $(CLAMP_BLOCK)/hmg_strip.lef | awk '{ print $$6, $$7 }' > $(CLAMP_INPUT)/sources.txt

# read_upf trial, then the final database and the final netlist
clamp-check: clamp-inputs
	@status=0; \
	$(call CLAMP_RUN,FLOORPLAN=$(CLAMP_INPUT)/2_floorplan.odb UPF=$(CLAMP_UPF)) 2>&1 | tee $(CLAMP_DIR)/upf_trial.log || status=1; \
	$(call CLAMP_RUN,ODB=$(CLAMP_INPUT)/6_final.odb UPF=$(CLAMP_UPF)) 2>&1 | tee $(CLAMP_DIR)/database.log || status=1; \
	$(call CLAMP_RUN,NETLIST=$(CLAMP_INPUT)/6_final.v UPF=$(CLAMP_UPF)) 2>&1 | tee $(CLAMP_DIR)/netlist.log || status=1; \
	exit $$status

# Each damaged copy must fail with its own finding: a clamp removed, a clamp enabled from another register,
# a clamp moved into its partition, a bit left out of the upf, and a database that is not there.
define clamp_refused
	@if $(call CLAMP_RUN,$(2)) > $(CLAMP_REFUSES)/$(1).log 2>&1; then \
	  echo "the clamp check passed a damaged copy: $(1)"; exit 1; fi
	@grep -m1 -E "$(3)" $(CLAMP_REFUSES)/$(1).log || { echo "no '$(3)' for $(1)"; exit 1; }
endef
clamp_damage = env CASE=$(1) PORT='$(2)' ODB=$(CLAMP_INPUT)/6_final.odb UPF=$(CLAMP_UPF) OUT=$(CLAMP_REFUSES)/$(1) \
  $(OPENROAD) scripts/damage_clamps.tcl > $(CLAMP_REFUSES)/$(1)/damage.log 2>&1 || { cat $(CLAMP_REFUSES)/$(1)/damage.log; exit 1; }

clamp-check-refuses: clamp-inputs
	@rm -rf $(CLAMP_REFUSES)
	@mkdir -p $(foreach case,bypass enable moved upf,$(CLAMP_REFUSES)/$(case))
	$(call clamp_damage,bypass,u_strip0/hgt_data[5])
	$(call clamp_damage,enable,u_strip1/hgt_data[3])
	$(call clamp_damage,moved,u_strip2/hgt_data[0])
	$(call clamp_damage,upf,hgt_data[17])
	$(call clamp_refused,bypass_database,ODB=$(CLAMP_REFUSES)/bypass/6_final.odb UPF=$(CLAMP_UPF),u_strip0/hgt_data\[5\] drives)
	$(call clamp_refused,bypass_netlist,NETLIST=$(CLAMP_REFUSES)/bypass/6_final.v UPF=$(CLAMP_UPF),u_strip0/hgt_data\[5\] drives)
	$(call clamp_refused,enable_database,ODB=$(CLAMP_REFUSES)/enable/6_final.odb UPF=$(CLAMP_UPF),enable of u_clamp_hgt1.gen_bit\[3\].u_and)
	$(call clamp_refused,enable_netlist,NETLIST=$(CLAMP_REFUSES)/enable/6_final.v UPF=$(CLAMP_UPF),enable of u_clamp_hgt1.gen_bit\[3\].u_and)
	$(call clamp_refused,moved_database,ODB=$(CLAMP_REFUSES)/moved/6_final.odb UPF=$(CLAMP_UPF),cell u_clamp_hgt2.gen_bit\[0\].u_and .* is inside u_strip2)
	$(call clamp_refused,upf_netlist,NETLIST=$(CLAMP_INPUT)/6_final.v UPF=$(CLAMP_REFUSES)/upf/$(notdir $(CLAMP_UPF)),u_strip3/hgt_data\[17\] is not in the upf)
	$(call clamp_refused,missing_database,ODB=$(CLAMP_REFUSES)/none.odb UPF=$(CLAMP_UPF),CLAMP FAIL: cannot read)
