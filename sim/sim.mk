# netlist simulations
sim_default_goal := $(.DEFAULT_GOAL)
SIM := $(BUILD)/sim
SIM_TIMEOUT := 600
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# routed netlists replace these on the command line
PLACED_NETLISTS := $(SIM)/placed/hmg_strip.v $(SIM)/placed/jadraque_hmg.v
NETLIST_STRIP ?= $(SIM)/placed/hmg_strip.v
NETLIST_TOP ?= $(SIM)/placed/jadraque_hmg.v

SIM_MODELS := $(SIM)/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
IVERILOG := iverilog -g2012 -DFUNCTIONAL -Isim

.PHONY: sims sims-final sim-scan sim-xprop sim-power sim-bist sim-refuses sim-scan-refuses sim-xprop-refuses \
  sim-power-refuses sim-bist-refuses sim-reset-crossing sim-reset-crossing-refuses
sims: sim-scan sim-xprop sim-power sim-bist
sim-refuses: sim-scan-refuses sim-xprop-refuses sim-power-refuses sim-bist-refuses

# netlists from the placed databases, written again whenever a database is newer
$(PLACED_NETLISTS): $(SIM)/placed/%.v: FORCE
	@mkdir -p $(@D)
	@test -f $(BUILD)/$*/6_place.odb || { echo "FAIL: no placed database for $*"; exit 1; }
	@if [ ! -f $@ ] || [ $(BUILD)/$*/6_place.odb -nt $@ ]; then \
	  echo "netlist of $*"; \
	  env ODB=$(BUILD)/$*/6_place.odb OUT=$@ $(OPENROAD) sim/netlist.tcl > $(@D)/$*.log 2>&1; fi

$(SIM)/sg13g2_stdcell.v: $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v sim/cells.awk
	@mkdir -p $(@D)
	awk -f sim/cells.awk $< > $@
	test $$(grep -c 'buf #(0.1) (Q' $@) -ge 8

# one bench on one pair of netlists, passed by a PASS line and no FAIL line in its log
# $(1) bench, $(2) top netlist, $(3) partition netlist, $(4) plusargs, $(5) run name
define SIMULATE
@mkdir -p $(SIM)
@echo "simulation $(5)"
@start=$$(date +%s); \
  $(IVERILOG) -s $(1) -o $(SIM)/$(5).vvp sim/$(1).sv $(2) $(3) $(SIM_MODELS) > $(SIM)/$(5).compile.log 2>&1 \
    || { grep -v ifnone $(SIM)/$(5).compile.log | tail -20 || true; echo "FAIL: $(5) does not compile"; exit 1; }; \
  status=0; timeout $(SIM_TIMEOUT) vvp -n $(SIM)/$(5).vvp $(4) > $(SIM)/$(5).log 2>&1 || status=$$?; \
  echo "$(5) $$(( $$(date +%s) - start )) s" > $(SIM)/$(5).time; \
  tail -5 $(SIM)/$(5).log; \
  if [ $$status -eq 124 ]; then echo "FAIL: $(5) ran out of time"; exit 1; fi; \
  if [ $$status -ne 0 ] || grep -q '^FAIL' $(SIM)/$(5).log || ! grep -qx PASS $(SIM)/$(5).log; then \
    echo "FAIL: $(5), see $(SIM)/$(5).log"; exit 1; fi; \
  echo "PASS: $(5) in $$(( $$(date +%s) - start )) s"
endef

# chain lengths come from the netlist that SCAN_TRACE_TOP names
SCAN_TRACE_TOP ?= $(NETLIST_TOP)

sim-scan: $(NETLIST_TOP) $(NETLIST_STRIP) $(SIM)/sg13g2_stdcell.v
	@mkdir -p $(SIM)
	python3 -B sim/chains.py $(SCAN_TRACE_TOP) $(NETLIST_STRIP) > $(SIM)/scan.lengths
	$(call SIMULATE,scan_tb,$(NETLIST_TOP),$(NETLIST_STRIP),$$(cat $(SIM)/scan.lengths),scan)

sim-xprop: $(NETLIST_TOP) $(NETLIST_STRIP) $(SIM)/sg13g2_stdcell.v
	$(call SIMULATE,xprop_tb,$(NETLIST_TOP),$(NETLIST_STRIP),,xprop)

sim-power: $(NETLIST_TOP) $(NETLIST_STRIP) $(SIM)/sg13g2_stdcell.v
	$(call SIMULATE,power_tb,$(NETLIST_TOP),$(NETLIST_STRIP),,power)

sim-bist: $(NETLIST_TOP) $(NETLIST_STRIP) $(SIM)/sg13g2_stdcell.v
	$(call SIMULATE,bist_tb,$(NETLIST_TOP),$(NETLIST_STRIP),,bist)

# the same simulations on the routed netlists of both levels
SIM_FINAL := $(BUILD)/sim_final
sims-final: $(BUILD)/hmg_strip/6_final.odb $(BUILD)/jadraque_hmg/6_final.odb
	$(MAKE) --no-print-directory sims NETLIST_TOP=$(BUILD)/jadraque_hmg/6_final.v \
	  NETLIST_STRIP=$(BUILD)/hmg_strip/6_final.v SIM=$(SIM_FINAL)

# each check on a damaged copy of one netlist must fail with the line it is meant to give
# $(1) check, $(2) top netlist, $(3) partition netlist, $(4) expected line, $(5) more variables
REFUSED = $(SIM)/refuses
define REFUSE
@echo "damaged netlist for sim-$(1)"
@if $(MAKE) --no-print-directory sim-$(1) NETLIST_TOP=$(2) NETLIST_STRIP=$(3) SIM=$(REFUSED)/$(1) $(5) \
    > $(REFUSED)/$(1).out 2>&1; then \
  echo "FAIL: sim-$(1) passed a damaged netlist"; exit 1; fi
@grep -m 1 "$(4)" $(REFUSED)/$(1)/$(1).log || { echo "FAIL: sim-$(1) failed otherwise, see $(REFUSED)/$(1).out"; exit 1; }
@echo "PASS: sim-$(1) refuses the damaged netlist"
endef

# chain 9 skips one flop: the trace refuses the copy, and the simulation with the intact lengths fails
sim-scan-refuses: $(NETLIST_TOP) $(NETLIST_STRIP)
	@mkdir -p $(REFUSED)
	python3 -B sim/damage.py chain 9 $(NETLIST_TOP) > $(REFUSED)/scan_top.v
	@if python3 -B sim/chains.py $(REFUSED)/scan_top.v $(NETLIST_STRIP) > /dev/null 2> $(REFUSED)/scan_trace.log; then \
	  echo "FAIL: the chain trace passed a broken chain"; exit 1; fi
	cat $(REFUSED)/scan_trace.log
	$(call REFUSE,scan,$(REFUSED)/scan_top.v,$(NETLIST_STRIP),^FAIL: chain 9 ,SCAN_TRACE_TOP=$(NETLIST_TOP))

# The register reset's first stage loses its clear, so the register file is never reset. The flop behind
# s_axi_bvalid without its clear is no test, since its input is held at 0 while the register reset acts.
sim-xprop-refuses: $(NETLIST_TOP) $(NETLIST_STRIP)
	@mkdir -p $(REFUSED)
	python3 -B sim/damage.py unreset '\u_regfile.u_register_reset.held_n_reg' $(NETLIST_TOP) > $(REFUSED)/xprop_top.v
	$(call REFUSE,xprop,$(REFUSED)/xprop_top.v,$(NETLIST_STRIP),^FAIL: irq is x)

# the clamp of hgt0_valid passes while the partitions are off
sim-power-refuses: $(NETLIST_TOP) $(NETLIST_STRIP)
	@mkdir -p $(REFUSED)
	python3 -B sim/damage.py clamp '\u_clamp_hgt0.gen_bit[18].u_and' $(NETLIST_TOP) > $(REFUSED)/power_top.v
	$(call REFUSE,power,$(REFUSED)/power_top.v,$(NETLIST_STRIP),^FAIL: partition outputs not clamped)

# the even 48-bit sram of every strip writes 0 into its top bit under BIST
sim-bist-refuses: $(NETLIST_TOP) $(NETLIST_STRIP)
	@mkdir -p $(REFUSED)
	python3 -B sim/damage.py sram RM_IHPSG13_1P_256x48_c2_bm_bist $(NETLIST_STRIP) > $(REFUSED)/bist_strip.v
	$(call REFUSE,bist,$(NETLIST_TOP),$(REFUSED)/bist_strip.v,^FAIL: strip 0 sram 2 reports code 10)

# both resets swept across the clock periods in the rtl, with the nets between the domains watched
RESET_CROSSING_RTL ?= rtl

sim-reset-crossing: $(SIM)/sg13g2_stdcell.v
	$(call SIMULATE,reset_crossing_tb,$(addprefix $(RESET_CROSSING_RTL)/,$(notdir $(FILES_jadraque_hmg))),,,reset-crossing)

# The reset synchroniser of a copy of the rtl clears its stages as soon as its reset falls, and in a
# second copy the register file's write enable is built from the ready outputs again. The recipe keeps
# its own folder name, because REFUSED is taken as a macro name by flat_timing.mk.
CROSSING_REFUSED = $(SIM)/refuses/reset-crossing
sim-reset-crossing-refuses:
	@mkdir -p $(CROSSING_REFUSED)/rtl
	cp rtl/*.sv $(CROSSING_REFUSED)/rtl/
	sed -i -e "s/always_ff @(posedge clk) begin/always_ff @(posedge clk or negedge rst_n) begin/" \
	  -e "s/stage <= {stage\[0\], held_n};/if (!rst_n) stage <= 2'b00; else stage <= {stage[0], held_n};/" \
	  $(CROSSING_REFUSED)/rtl/hmg_reset_sync.sv
	grep -q "stage <= 2'b00; else stage <= {stage\[0\], held_n};" $(CROSSING_REFUSED)/rtl/hmg_reset_sync.sv
	@echo "damaged rtl for sim-reset-crossing"
	@if $(MAKE) --no-print-directory sim-reset-crossing SIM=$(CROSSING_REFUSED) RESET_CROSSING_RTL=$(CROSSING_REFUSED)/rtl \
	    > $(CROSSING_REFUSED).out 2>&1; then \
	  echo "FAIL: sim-reset-crossing passed a reset synchroniser with an asynchronous clear"; exit 1; fi
	@grep -m 1 "^FAIL: dut.core_rst_n moved off a clk edge" $(CROSSING_REFUSED)/reset-crossing.log \
	  || { echo "FAIL: sim-reset-crossing failed otherwise, see $(CROSSING_REFUSED).out"; exit 1; }
	@echo "PASS: sim-reset-crossing refuses the asynchronous clear"
	@mkdir -p $(CROSSING_REFUSED)_write/rtl
	cp rtl/*.sv $(CROSSING_REFUSED)_write/rtl/
	sed -i "s/assign write_accept = (address_held | address_taken) & (data_held | data_taken);/assign write_accept = (address_held | address_take) \& (data_held | data_take);/" \
	  $(CROSSING_REFUSED)_write/rtl/hmg_regfile.sv
	grep -q "assign write_accept = (address_held | address_take) & (data_held | data_take);" $(CROSSING_REFUSED)_write/rtl/hmg_regfile.sv
	@echo "damaged rtl for sim-reset-crossing: the write enable taken from the ready outputs"
	@if $(MAKE) --no-print-directory sim-reset-crossing SIM=$(CROSSING_REFUSED)_write RESET_CROSSING_RTL=$(CROSSING_REFUSED)_write/rtl \
	    > $(CROSSING_REFUSED)_write.out 2>&1; then \
	  echo "FAIL: sim-reset-crossing passed a write enable built from the ready outputs"; exit 1; fi
	@grep -m 1 "^FAIL: dut.u_regfile.write_accept moved at the fall of s_axi_aresetn" $(CROSSING_REFUSED)_write/reset-crossing.log \
	  || { echo "FAIL: sim-reset-crossing failed otherwise, see $(CROSSING_REFUSED)_write.out"; exit 1; }
	@echo "PASS: sim-reset-crossing refuses the write enable built from the ready outputs"

# the including makefile keeps its own default goal
.DEFAULT_GOAL := $(sim_default_goal)
