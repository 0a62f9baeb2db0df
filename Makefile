SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# one place for the thread count, so that runs repeat exactly
THREADS := 8
export THREADS

BUILD := build
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
LEVELS := hmg_strip jadraque_hmg
MODES_hmg_strip := func bist shift
MODES_jadraque_hmg := func off bist shift
CORNERS := slow fast
KLAYOUT := klayout -b -zz

# simulations of the netlists, flat timing across both levels
include sim/sim.mk
include scripts/flat_timing.mk
include scripts/ir_total.mk
include scripts/clamps.mk
include scripts/handoff.mk

.PHONY: signoff spef-compare spef-compare-refuses antenna-strict antenna-strict-refuses diode-check diode-check-refuses diode-join eco-wire-diff ir-maps cts grt route finish gds views clock-check clock-check-refuses all flow ci ci-signoff ci-flow ci-early early checks check-refuses flow-refuses poly-trial pictures detour-study clean-flow $(LEVELS) FORCE
all: flow checks

# rtl file lists
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
FILES_hmg_strip ?= $(call json_files,designs/hmg_strip.json)
FILES_jadraque_hmg ?= $(call json_files,design.json)

# the top's own clock trunk
CTS_FILES_jadraque_hmg := flow/clock_trunk.tcl flow/clock_balance.tcl

# stage keys: a stage is redone when the content of its inputs changes, never on dates alone
hash = $(firstword $(shell (echo $(1); sha256sum $(2) 2>/dev/null) | sha256sum))
define KEYS
KEY_$(1)_synth := $$(call hash,,flow/synth.tcl flow/$(1).tcl $$(FILES_$(1)))
KEY_$(1)_floorplan := $$(call hash,$$(KEY_$(1)_synth) $$(foreach block,$(2),$$(KEY_$$(block)_views)),\
  flow/common.tcl flow/$(1).tcl flow/floorplan.tcl flow/floorplan_$(1).tcl flow/pins_$(1).tcl \
  constraints/$(1)/clocks.sdc constraints/$(1)/ports.sdc)
KEY_$(1)_scan := $$(call hash,$$(KEY_$(1)_floorplan),flow/scan.tcl)
KEY_$(1)_pdn := $$(call hash,$$(KEY_$(1)_scan),flow/pdn.tcl flow/pdn_$(1).tcl)
KEY_$(1)_gplace := $$(call hash,$$(KEY_$(1)_pdn),flow/gplace.tcl flow/stitch.tcl $$(wildcard flow/regions_$(1).tcl))
KEY_$(1)_place := $$(call hash,$$(KEY_$(1)_gplace),flow/place.tcl $$(wildcard flow/scan_tree_$(1).tcl))
KEY_$(1)_cts := $$(call hash,$$(KEY_$(1)_place) $$(foreach block,$(2),$$(KEY_$$(block)_handoff)),flow/cts.tcl flow/cts_$(1).tcl $$(CTS_FILES_$(1)))
KEY_$(1)_views := $$(call hash,$$(KEY_$(1)_place),flow/views.tcl)
KEY_$(1)_grt := $$(call hash,$$(KEY_$(1)_cts),flow/grt.tcl flow/diodes.tcl flow/route_$(1).tcl)
KEY_$(1)_route := $$(call hash,$$(KEY_$(1)_grt),flow/route.tcl flow/route_$(1).tcl)
KEY_$(1)_eco := $$(call hash,$$(KEY_$(1)_route),flow/eco.tcl flow/eco_procs.tcl flow/eco_round.tcl flow/extract.tcl flow/diodes.tcl)
KEY_$(1)_finish := $$(call hash,$$(KEY_$(1)_eco),flow/finish.tcl)
KEY_$(1)_gds := $$(call hash,$$(KEY_$(1)_finish),flow/stream.py)
KEY_$(1)_handoff := $$(call hash,$$(KEY_$(1)_finish),flow/views.tcl constraints/$(1)/*.sdc)
KEY_$(1)_ctsreport := $$(call hash,$$(KEY_$(1)_cts),flow/report.tcl constraints/$(1)/*.sdc)
KEY_$(1)_finalreport := $$(call hash,$$(KEY_$(1)_finish),flow/report.tcl constraints/$(1)/*.sdc)
KEY_$(1)_report := $$(call hash,$$(KEY_$(1)_place),flow/report.tcl constraints/$(1)/*.sdc)
KEY_$(1)_greport := $$(call hash,$$(KEY_$(1)_gplace),flow/report.tcl constraints/$(1)/*.sdc)
endef
$(eval $(call KEYS,hmg_strip,))
$(eval $(call KEYS,jadraque_hmg,hmg_strip))

$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@echo $(KEY_$(subst /,_,$*)) | cmp -s - $@ || echo $(KEY_$(subst /,_,$*)) > $@

# one stage of one level, timed, with its log kept; a name in the constraints that matches nothing fails the stage
define RUN
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
@echo "$(1): $(2)"
@start=$$(date +%s); \
  if ! env LEVEL=$(1) BUILD=$(BUILD)/$(1) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
    tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; \
  fi; \
  echo "$(2) $$(( $$(date +%s) - start )) s" > $(BUILD)/$(1)/reports/$(2).time
@! grep -E "STA-[0-9]+.* not found|FLOW FAIL" $(BUILD)/$(1)/logs/$(2).log
endef

define STAGE_RULES
$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.key
	$$(call RUN,$(1),synth,FILES="$$(FILES_$(1))" $(YOSYS) -l $(BUILD)/$(1)/logs/synth.yosys.log -c flow/synth.tcl)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.key | $(BUILD)/$(1)/1_synth.v $(foreach block,$(2),$(BUILD)/$(block)/views/$(block).lef)
	$$(call RUN,$(1),floorplan,$(OPENROAD) flow/floorplan.tcl)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/scan.key | $(BUILD)/$(1)/2_floorplan.odb
	$$(call RUN,$(1),scan,$(OPENROAD) flow/scan.tcl)
$(BUILD)/$(1)/4_pdn.odb: $(BUILD)/$(1)/pdn.key | $(BUILD)/$(1)/3_scan.odb
	$$(call RUN,$(1),pdn,$(OPENROAD) flow/pdn.tcl)
$(BUILD)/$(1)/5_gplace.odb: $(BUILD)/$(1)/gplace.key | $(BUILD)/$(1)/4_pdn.odb
	$$(call RUN,$(1),gplace,$(OPENROAD) flow/gplace.tcl)
$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/place.key | $(BUILD)/$(1)/5_gplace.odb
	$$(call RUN,$(1),place,$(OPENROAD) flow/place.tcl)

# timing and checks in every mode, setup at the slow corner and hold at the fast one
$(BUILD)/$(1)/reports/place.done: $(BUILD)/$(1)/report.key | $(BUILD)/$(1)/6_place.odb
	$$(foreach mode,$(MODES_$(1)),$$(foreach corner,$(CORNERS),\
	  $$(call RUN,$(1),report_place_$$(mode)_$$(corner),STAGE=6_place MODE=$$(mode) CORNER=$$(corner) $(OPENROAD) flow/report.tcl)$$(newline)))
	$$(call untimed,$(1),6_place,$(words $(MODES_$(1))))
	@touch $$@
$(BUILD)/$(1)/reports/gplace.done: $(BUILD)/$(1)/greport.key | $(BUILD)/$(1)/5_gplace.odb
	$$(foreach mode,$(MODES_$(1)),\
	  $$(call RUN,$(1),report_gplace_$$(mode),STAGE=5_gplace MODE=$$(mode) CORNER=slow $(OPENROAD) flow/report.tcl)$$(newline))
	$$(call untimed,$(1),5_gplace,$(words $(MODES_$(1))))
	@touch $$@

$(1): $(BUILD)/$(1)/6_place.odb $(BUILD)/$(1)/reports/place.done

# clock tree, routing and the final database
$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/cts.key | $(BUILD)/$(1)/6_place.odb $(foreach block,$(2),$(BUILD)/$(block)/final/$(block).lef)
	$$(call RUN,$(1),cts,$(OPENROAD) flow/cts.tcl)
$(BUILD)/$(1)/8_grt.odb: $(BUILD)/$(1)/grt.key | $(BUILD)/$(1)/7_cts.odb
	$$(call RUN,$(1),grt,$(OPENROAD) flow/grt.tcl)
$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/route.key | $(BUILD)/$(1)/8_grt.odb
	$$(call RUN,$(1),route,$(OPENROAD) flow/route.tcl)
$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/eco.key | $(BUILD)/$(1)/9_route.odb
	$$(call RUN,$(1),eco,$(OPENROAD) flow/eco.tcl)
$(BUILD)/$(1)/6_final.odb: $(BUILD)/$(1)/finish.key | $(BUILD)/$(1)/9_eco.odb
	$$(call RUN,$(1),finish,$(OPENROAD) flow/finish.tcl)
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.key | $(BUILD)/$(1)/6_final.odb
	$$(call RUN,$(1),gds,$(KLAYOUT) -rd design=$(1) -rd def_file=$(BUILD)/$(1)/6_final.def -rd out=$$@ -rd blocks="$(foreach block,$(2),$(BUILD)/$(block)/final/$(block).lef:$(BUILD)/$(block)/final/6_final.gds)" -r flow/stream.py)

$(BUILD)/$(1)/reports/cts.done: $(BUILD)/$(1)/ctsreport.key | $(BUILD)/$(1)/7_cts.odb
	$$(foreach mode,$(MODES_$(1)),$$(foreach corner,$(CORNERS),\
	  $$(call RUN,$(1),report_cts_$$(mode)_$$(corner),STAGE=7_cts MODE=$$(mode) CORNER=$$(corner) $(OPENROAD) flow/report.tcl)$$(newline)))
	@touch $$@
$(BUILD)/$(1)/reports/final.done: $(BUILD)/$(1)/finalreport.key | $(BUILD)/$(1)/6_final.odb
	$$(foreach mode,$(MODES_$(1)),$$(foreach corner,$(CORNERS),\
	  $$(call RUN,$(1),report_final_$$(mode)_$$(corner),STAGE=6_final MODE=$$(mode) CORNER=$$(corner) $(OPENROAD) flow/report.tcl)$$(newline)))
	$$(call untimed,$(1),6_final,$(words $(MODES_$(1))))
	@touch $$@

# hand-off views: gds, abstract, liberty a corner, netlist, spef and the constraints
$(BUILD)/$(1)/final/$(1).lef: $(BUILD)/$(1)/handoff.key $(BUILD)/$(1)/6_final.gds | $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(BUILD)/$(1)/final
	$$(call RUN,$(1),final_lef,VIEW_STAGE=6_final VIEWS=$(BUILD)/$(1)/final $(OPENROAD) flow/views.tcl)
	$$(foreach corner,slow typ fast,$$(call RUN,$(1),final_lib_$$(corner),VIEW_STAGE=6_final VIEWS=$(BUILD)/$(1)/final CORNER=$$(corner) $(OPENROAD) flow/views.tcl)$$(newline))
	cp $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(foreach corner,slow typ fast,$(BUILD)/$(1)/6_final_$(corner).spef) $(BUILD)/$(1)/final/
	cat $$(FLOW_SDC_$(1)) > $(BUILD)/$(1)/final/$(1).sdc
endef
# an endpoint that one mode leaves untimed is fine if another times it; one that no mode times fails
define untimed
@cat $(BUILD)/$(1)/reports/$(2)_*_slow.unconstrained | awk '/^  / { print $$1 }' | sort | uniq -c | awk '$$1 == $(3) { print $$2 }' \
  > $(BUILD)/$(1)/reports/$(2).untimed
@if [ -s $(BUILD)/$(1)/reports/$(2).untimed ]; then \
  echo "$(1): endpoints that no mode times, see $(BUILD)/$(1)/reports/$(2).untimed"; exit 1; fi
endef

define newline


endef
$(eval $(call STAGE_RULES,hmg_strip,))
$(eval $(call STAGE_RULES,jadraque_hmg,hmg_strip))

# partition views for the top: abstract and liberty, one corner a session, from the placed partition; views
# from the partition with its clock tree are left until the top's own tree is built, since the top placed
# on them diverged (924,245 overflows)
$(BUILD)/hmg_strip/views/hmg_strip.lef: $(BUILD)/hmg_strip/views.key | $(BUILD)/hmg_strip/6_place.odb
	$(call RUN,hmg_strip,views,VIEW_STAGE=6_place $(OPENROAD) flow/views.tcl)
	$(foreach corner,slow typ fast,$(call RUN,hmg_strip,views_$(corner),VIEW_STAGE=6_place CORNER=$(corner) $(OPENROAD) flow/views.tcl)$(newline))

flow: $(LEVELS)

FLOW_SDC_hmg_strip := constraints/hmg_strip/clocks.sdc constraints/hmg_strip/func.sdc constraints/hmg_strip/ports.sdc
FLOW_SDC_jadraque_hmg := constraints/jadraque_hmg/clocks.sdc constraints/jadraque_hmg/func.sdc constraints/jadraque_hmg/ports.sdc

# stages past placement, the partition ahead of the top
cts: $(foreach level,$(LEVELS),$(BUILD)/$(level)/7_cts.odb $(BUILD)/$(level)/reports/cts.done)
grt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/8_grt.odb)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_route.odb)
finish: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb $(BUILD)/$(level)/reports/final.done)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
views: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).lef)

# untouched nets whose wiring the top's incremental ECO changed, against the gcells of the nets it touched
ECO_DIR := $(BUILD)/jadraque_hmg
eco-wire-diff: $(ECO_DIR)/6_final.odb
	python3 scripts/wire_diff.py $(ECO_DIR)/9_route.def $(ECO_DIR)/6_final.def $(ECO_DIR)/reports/eco_touched.txt \
	  $(ECO_DIR)/reports/eco_touched_guides.txt $(ECO_DIR)/reports/eco_wire_diff.txt

# Both levels to GDS with their hand-off views, the whole sign-off of the partition and then of the top,
# and the project's own checks on the final databases. Every step runs, and any failure fails the target.
# The project's own checks and the strict antenna deck run beside the sign-off runs, since the top's run
# and the deck each take over half an hour. The total drop reads the sign-off runs, so it comes after them.
signoff: gds views
	@mkdir -p $(BUILD)/antenna_strict $(BUILD)/own_checks
	status=0; \
	$(MAKE) --no-print-directory antenna-strict > $(BUILD)/antenna_strict/make.log 2>&1 & strict=$$!; \
	( checks=0; for target in checks clock-check flat-timing sims-final clamp-check antenna-strict-refuses diode-check diode-check-refuses; do \
	    $(MAKE) --no-print-directory $$target || checks=1; \
	  done; exit $$checks ) > $(BUILD)/own_checks/make.log 2>&1 & own=$$!; \
	signoff run signoff/hmg_strip.toml --record || status=1; \
	signoff run signoff/jadraque_hmg.toml --record || status=1; \
	$(MAKE) --no-print-directory ir-total || status=1; \
	$(MAKE) --no-print-directory spef-compare spef-compare-refuses || status=1; \
	wait $$own || status=1; \
	cat $(BUILD)/own_checks/make.log; \
	wait $$strict || status=1; \
	cat $(BUILD)/antenna_strict/make.log; \
	exit $$status

# each corner's parasitics from the flow against the sign-off's extraction of the same layout, net by net
SPEF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
spef_pair = $(BUILD)/$(1)/6_final_$(firstword $(subst :, ,$(2))).spef $(BUILD)/signoff/$(1)/parasitics/$(lastword $(subst :, ,$(2))).spef
spef-compare:
	$(foreach level,$(LEVELS),$(foreach pair,$(SPEF_CORNERS),python3 scripts/spef_compare.py $(call spef_pair,$(level),$(pair)) 0.01$(newline)))

# the typical file against the sign-off's slow one, and a missing file, must fail
spef-compare-refuses:
	@mkdir -p $(BUILD)/spef_compare
	if python3 scripts/spef_compare.py $(BUILD)/hmg_strip/6_final_typ.spef $(BUILD)/signoff/hmg_strip/parasitics/slow_1p08V_125C.spef 0.01 \
	  > $(BUILD)/spef_compare/corner.log; then echo "the comparison passed the typical parasitics as slow"; exit 1; fi
	grep "SPEF COMPARE FAIL: .* differs from" $(BUILD)/spef_compare/corner.log
	if python3 scripts/spef_compare.py $(BUILD)/spef_compare/missing.spef $(BUILD)/signoff/hmg_strip/parasitics/slow_1p08V_125C.spef 0.01 \
	  > $(BUILD)/spef_compare/missing.log; then echo "the comparison passed a missing file"; exit 1; fi
	grep "SPEF COMPARE FAIL: cannot read" $(BUILD)/spef_compare/missing.log

# The kit's antenna deck counts a gate as protected when only a higher metal joins its driver's diffusion,
# which passes most nets across the partitions' edges. This copy counts diffusion only where it is a diode
# (ratios up to 220 against the limit of 200 may stand). It takes over half an hour on the top's GDS.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
antenna-strict: $(BUILD)/jadraque_hmg/6_final.gds
	@mkdir -p $(BUILD)/antenna_strict
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(BUILD)/antenna_strict/strict.drc
	grep -q '"d" => diode, var =>' $(BUILD)/antenna_strict/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(' $(BUILD)/antenna_strict/strict.drc
	klayout -b -r $(BUILD)/antenna_strict/strict.drc -rd input=$(abspath $<) -rd topcell=jadraque_hmg \
	  -rd report=$(abspath $(BUILD))/antenna_strict/antenna.lyrdb > $(BUILD)/antenna_strict/klayout.log 2>&1
	python3 scripts/antenna_strict.py $(BUILD)/antenna_strict/antenna.lyrdb $(BUILD)/antenna_strict/summary.txt

# The strict summary must fail on one Ant.b marker at a ratio of 300 and on a missing report, and pass one
# at 210.
ANTENNA_REFUSES := $(BUILD)/antenna_strict_refuses
antenna_report = printf '%s\n' '<?xml version="1.0" encoding="utf-8"?>' '<report-database>' \
  ' <categories><category><name>Ant.b_Metal3</name></category></categories>' \
  " <items><item><category>'Ant.b_Metal3'</category><cell>jadraque_hmg</cell><values>" \
  '  <value>polygon: (3639.5,1151.675;3639.5,1152.095;3639.63,1152.095;3639.63,1151.675)</value>' \
  '  <value>[\#sum_m1_m3] float: $(1)</value>' ' </values></item></items>' '</report-database>' > $(2)
antenna-strict-refuses:
	@mkdir -p $(ANTENNA_REFUSES)
	$(call antenna_report,300,$(ANTENNA_REFUSES)/over.lyrdb)
	if python3 scripts/antenna_strict.py $(ANTENNA_REFUSES)/over.lyrdb $(ANTENNA_REFUSES)/over.txt > $(ANTENNA_REFUSES)/over.log 2>&1; then \
	  echo "the strict antenna summary passed a ratio of 300"; exit 1; fi
	grep "ANTENNA STRICT FAIL: markers over 220" $(ANTENNA_REFUSES)/over.log
	rm -f $(ANTENNA_REFUSES)/missing.lyrdb
	if python3 scripts/antenna_strict.py $(ANTENNA_REFUSES)/missing.lyrdb $(ANTENNA_REFUSES)/missing.txt > $(ANTENNA_REFUSES)/missing.log 2>&1; then \
	  echo "the strict antenna summary passed a missing report"; exit 1; fi
	grep "ANTENNA STRICT FAIL: cannot read" $(ANTENNA_REFUSES)/missing.log
	$(call antenna_report,210,$(ANTENNA_REFUSES)/under.lyrdb)
	python3 scripts/antenna_strict.py $(ANTENNA_REFUSES)/under.lyrdb $(ANTENNA_REFUSES)/under.txt
	grep -q "total 1 markers, 0 over 220" $(ANTENNA_REFUSES)/under.txt

# every gate and block pin that needs a diode has one on its net, at both levels; a copy of the partition
# with the diodes of one input port's net taken off must fail
DIODE_CHECK := $(BUILD)/diode_check
diode-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	@mkdir -p $(DIODE_CHECK)
	$(foreach level,$(LEVELS),env LEVEL=$(level) BUILD=$(BUILD)/$(level) REPORT=$(DIODE_CHECK)/$(level).rpt \
	  $(OPENROAD) scripts/diode_check.tcl | tee $(DIODE_CHECK)/$(level).log$(newline))
diode-check-refuses: $(BUILD)/hmg_strip/6_final.odb
	@mkdir -p $(DIODE_CHECK)
	if env LEVEL=hmg_strip BUILD=$(BUILD)/hmg_strip REPORT=$(DIODE_CHECK)/damaged.rpt DAMAGE=1 \
	  $(OPENROAD) scripts/diode_check.tcl > $(DIODE_CHECK)/damaged.log 2>&1; then \
	  echo "the diode check passed a port net without its diode"; exit 1; fi
	grep "FLOW FAIL: diodes: [0-9]* needs without a diode on their net" $(DIODE_CHECK)/damaged.log

# the lowest metal on which each partition input's diode joins its gate, from the routed DEF
diode-join: $(BUILD)/hmg_strip/6_final.odb
	python3 scripts/diode_join.py $(BUILD)/hmg_strip/6_final.def $(BUILD)/hmg_strip/reports/diode_join.txt

# drop maps of every rail, from the whole sign-off runs' static IR analysis at the typical corner
ir-maps:
	mkdir -p runs/ir/hmg_strip runs/ir/jadraque_hmg
	$(PYTHON_EXE) scripts/ir_map.py $(BUILD)/signoff/hmg_strip/ir 1.2 runs/ir/hmg_strip VDD VSS
	$(PYTHON_EXE) scripts/ir_map.py $(BUILD)/signoff/jadraque_hmg/ir 1.2 runs/ir/jadraque_hmg VDD_AON VDD_MRG VSS

# flat clock insertion and skew, both levels' netlists and each corner's parasitics, slow and fast;
# CLOCK_STAGE=7_cts takes the top with its tree and estimated parasitics
CLOCK_STAGE ?= 6_final
CLOCK_CHECK = env CORNER=$(2) TOP=jadraque_hmg REPORT=$(BUILD)/clock_check/$(notdir $(1))_$(2).sinks \
  NETLISTS="$(BUILD)/hmg_strip/6_final.v $(1).v" TOP_SPEF=$(if $(filter 6_final,$(CLOCK_STAGE)),$(1)_$(2),$(1)).spef \
  BLOCK_SPEF=$(BUILD)/hmg_strip/6_final_$(2).spef INSTANCES="u_strip0 u_strip1 u_strip2 u_strip3" \
  sta -no_init -no_splash -exit scripts/clock_tree_check.tcl
clock-check: $(BUILD)/hmg_strip/6_final.odb $(BUILD)/jadraque_hmg/$(CLOCK_STAGE).odb
	@mkdir -p $(BUILD)/clock_check
	$(foreach corner,$(CORNERS),$(call CLOCK_CHECK,$(BUILD)/jadraque_hmg/$(CLOCK_STAGE),$(corner)) | tee $(BUILD)/clock_check/$(CLOCK_STAGE)_$(corner).log$(newline))

# the same check, on the partition alone with its srams clocked straight from the port, must fail
clock-check-refuses: $(BUILD)/hmg_strip/6_final.odb
	@mkdir -p $(BUILD)/clock_check
	env BUILD=$(BUILD)/hmg_strip OUT=$(BUILD)/clock_check/damaged $(OPENROAD) scripts/damage_clock.tcl > $(BUILD)/clock_check/damage.log 2>&1
	if env CORNER=slow TOP=hmg_strip REPORT=$(BUILD)/clock_check/damaged_slow.sinks NETLISTS=$(BUILD)/clock_check/damaged.v \
	  TOP_SPEF=$(BUILD)/clock_check/damaged.spef BLOCK_SPEF= INSTANCES= sta -no_init -no_splash -exit scripts/clock_tree_check.tcl \
	  > $(BUILD)/clock_check/damaged.log 2>&1; then \
	  echo "the clock check passed a damaged tree"; exit 1; fi
	grep "CLOCK FAIL" $(BUILD)/clock_check/damaged.log

# floorplan and scan targets, and one damaged copy that the check must refuse
check = env LEVEL=$(1) BUILD=$(BUILD)/$(1) ODB=$(2) $(OPENROAD) scripts/check_floorplan.tcl
checks: $(BUILD)/hmg_strip/6_place.odb $(BUILD)/jadraque_hmg/6_place.odb
	$(call check,hmg_strip,$(BUILD)/hmg_strip/6_place.odb)
	$(call check,jadraque_hmg,$(BUILD)/jadraque_hmg/6_place.odb)

check-refuses: $(BUILD)/hmg_strip/5_gplace.odb $(BUILD)/jadraque_hmg/5_gplace.odb
	@mkdir -p $(BUILD)/flow_scratch
	env LEVEL=hmg_strip BUILD=$(BUILD)/hmg_strip ODB=$< OUT=$(BUILD)/flow_scratch/damaged.odb \
	  $(OPENROAD) scripts/damage_floorplan.tcl > $(BUILD)/flow_scratch/damage.log 2>&1
	if $(call check,hmg_strip,$(BUILD)/flow_scratch/damaged.odb) > $(BUILD)/flow_scratch/damaged_check.log 2>&1; then \
	  echo "the floorplan check passed a rotated sram"; exit 1; fi
	grep "FAIL orientation" $(BUILD)/flow_scratch/damaged_check.log
	env ODB=$(BUILD)/jadraque_hmg/5_gplace.odb OUT=$(BUILD)/flow_scratch/damaged_top.odb \
	  $(OPENROAD) scripts/damage_regions.tcl > $(BUILD)/flow_scratch/damage_top.log 2>&1
	if $(call check,jadraque_hmg,$(BUILD)/flow_scratch/damaged_top.odb) > $(BUILD)/flow_scratch/damaged_top_check.log 2>&1; then \
	  echo "the floorplan check passed a register file gate outside its region"; exit 1; fi
	grep "FAIL region west u_regfile" $(BUILD)/flow_scratch/damaged_top_check.log

# ci: the sign-off's source checks, both levels through global placement with their checks,
# the early constraint checks of both levels, and the rtl reset-crossing simulation with its refusal
SIGNOFF_CI := $(BUILD)/signoff_ci
ci: ci-signoff ci-flow ci-early sim-reset-crossing sim-reset-crossing-refuses

ci-signoff:
	signoff run signoff/jadraque_hmg.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI)/jadraque_hmg
	signoff run signoff/hmg_strip.toml --only lock,design,bench --out $(SIGNOFF_CI)/hmg_strip

ci-flow: $(BUILD)/hmg_strip/reports/gplace.done $(BUILD)/jadraque_hmg/reports/gplace.done
	$(call check,hmg_strip,$(BUILD)/hmg_strip/5_gplace.odb)
	$(call check,jadraque_hmg,$(BUILD)/jadraque_hmg/5_gplace.odb)
	$(MAKE) check-refuses flow-refuses

ci-early: $(BUILD)/hmg_strip/5_gplace.odb $(BUILD)/jadraque_hmg/5_gplace.odb
	signoff run signoff/hmg_strip.toml --early $(BUILD)/hmg_strip/5_gplace.odb --out $(SIGNOFF_CI)/hmg_strip.early
	signoff run signoff/jadraque_hmg.toml --early $(BUILD)/jadraque_hmg/5_gplace.odb --out $(SIGNOFF_CI)/jadraque_hmg.early

# constraints and taps against sign-off's early rules, on each level's placed database
early: $(BUILD)/hmg_strip/6_place.odb $(BUILD)/jadraque_hmg/6_place.odb
	signoff run signoff/hmg_strip.toml --early $(BUILD)/hmg_strip/6_place.odb --out $(BUILD)/signoff/hmg_strip.early
	signoff run signoff/jadraque_hmg.toml --early $(BUILD)/jadraque_hmg/6_place.odb --out $(BUILD)/signoff/jadraque_hmg.early

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# trial synthesis of the partition at each polynomial order, for the choice of POLY_ORDER
poly-trial:
	for order in 1 2 3; do \
	  mkdir -p $(BUILD)/poly_trial/$$order; \
	  sed "s/POLY_ORDER = [0-9]/POLY_ORDER = $$order/" rtl/hmg_pkg.sv > $(BUILD)/poly_trial/$$order/hmg_pkg.sv; \
	  env LEVEL=hmg_strip BUILD=$(BUILD)/poly_trial/$$order \
	    FILES="$(BUILD)/poly_trial/$$order/hmg_pkg.sv $(filter-out rtl/hmg_pkg.sv,$(FILES_hmg_strip))" \
	    $(YOSYS) -l $(BUILD)/poly_trial/$$order/synth.log -c flow/synth.tcl; \
	  echo "POLY_ORDER $$order: $$(cat $(BUILD)/poly_trial/$$order/reports/synth_cells.txt | tr '\n' ' ')"; \
	done

# placed layout pictures for the run records: boxes from the database, drawn by klayout;
# the top hides its straps, which cover the whole die
PICTURE_HIDE_jadraque_hmg := Metal5 TopMetal1 TopMetal2
runs/%_placed.png: $(BUILD)/%/6_place.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	env ODB=$< BOXES=$(BUILD)/$*/reports/placed.boxes $(OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/$*/logs/picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/reports/placed.boxes $@ 700 $(PICTURE_HIDE_$*)

runs/%_final.png: $(BUILD)/%/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	env ODB=$< BOXES=$(BUILD)/$*/reports/final.boxes $(OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/$*/logs/picture_final.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/$*/reports/final.boxes $@ 700 $(PICTURE_HIDE_$*)

# the top's cells coloured by unit: tap FIFOs blue, alignment yellow, output FIFOs and clamps green,
# register file and shadow red, power controller purple, BIST orange, clock buffers black
runs/jadraque_hmg_units.png: $(BUILD)/jadraque_hmg/6_final.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	env ODB=$< UNITS=1 BOXES=$(BUILD)/jadraque_hmg/reports/units.boxes $(OPENROAD) scripts/layout_boxes.tcl > $(BUILD)/jadraque_hmg/logs/picture_units.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/jadraque_hmg/reports/units.boxes $@ 1000 $(PICTURE_HIDE_jadraque_hmg) fill

pictures: runs/hmg_strip_placed.png runs/jadraque_hmg_placed.png runs/hmg_strip_final.png runs/jadraque_hmg_final.png runs/jadraque_hmg_units.png

# guides against detailed wires of the configuration nets over DETOUR_FLOOR at the slow corner, from the
# sign-off's slew report and a timing of the final database below its limit; a trial ECO's database may be
# added as DETOUR_TRIAL
DETOUR_ROUTE ?= $(BUILD)/jadraque_hmg/9_route.odb
DETOUR_ECO ?= $(BUILD)/jadraque_hmg/9_eco.odb
DETOUR_TRIAL ?=
DETOUR_SLEW ?= $(BUILD)/signoff/jadraque_hmg/timing/func/slow_1p08V_125C/max_slew.rpt
DETOUR_FINAL ?= $(BUILD)/jadraque_hmg/6_final.odb
DETOUR_SPEF ?= $(BUILD)/signoff/jadraque_hmg/parasitics/slow_1p08V_125C.spef
DETOUR_FLOOR ?= 0.85
DETOUR_PIN ?= u_strip2/cfg_coef1[17]
DETOUR_WORK ?= build/detour_study
detour_databases = route=$(DETOUR_ROUTE) eco=$(DETOUR_ECO) $(if $(DETOUR_TRIAL),trial=$(DETOUR_TRIAL))
detour-study: scripts/cfg_slew.tcl scripts/net_detour.tcl scripts/detour_picture.py scripts/detour_study.py
	@mkdir -p $(DETOUR_WORK)
	env LEVEL=jadraque_hmg BUILD=$(BUILD)/jadraque_hmg THREADS=4 ODB=$(DETOUR_FINAL) SPEF=$(DETOUR_SPEF) \
	  SLEW_FLOOR=$(DETOUR_FLOOR) OUT=$(DETOUR_WORK)/slew.tsv $(OPENROAD) scripts/cfg_slew.tcl > $(DETOUR_WORK)/slew.log 2>&1 \
	  || { tail -20 $(DETOUR_WORK)/slew.log; exit 1; }
	for pair in $(detour_databases); do \
	  name=$${pair%%=*}; \
	  env LEVEL=jadraque_hmg BUILD=$(BUILD)/jadraque_hmg THREADS=4 ODB=$${pair#*=} DATABASE=$$name \
	    SLEW_REPORT=$(DETOUR_SLEW) SLEW_TABLE=$(DETOUR_WORK)/slew.tsv SLEW_FLOOR=$(DETOUR_FLOOR) OUT=$(DETOUR_WORK)/$$name \
	    $$([ $$name = eco ] && echo MAP=$(DETOUR_WORK)/eco.map) \
	    $(OPENROAD) scripts/net_detour.tcl > $(DETOUR_WORK)/$$name.log 2>&1 || { tail -20 $(DETOUR_WORK)/$$name.log; exit 1; }; \
	  if grep -q "FLOW FAIL" $(DETOUR_WORK)/$$name.log; then exit 1; fi; \
	done
	$(PYTHON_EXE) scripts/detour_picture.py $(DETOUR_WORK)/eco.map $(DETOUR_WORK)/eco.shapes $(DETOUR_WORK)/route.shapes \
	  '$(DETOUR_PIN)' runs/jadraque_hmg_detour.png 1400 $(DETOUR_WORK)/band.tsv
	$(PYTHON_EXE) scripts/detour_study.py runs/detour_study.rst runs/jadraque_hmg_detour.png $(DETOUR_FLOOR) $(DETOUR_WORK)/band.tsv \
	  $(DETOUR_SLEW) $(DETOUR_WORK)/slew.tsv \
	  $(foreach pair,$(detour_databases),$(DETOUR_WORK)/$(firstword $(subst =, ,$(pair))).tsv)

# each flow check fails once on a damaged copy of the placed partition: a constraint that matches
# nothing, an unconnected supply pin, a macro off the grid and a register with no clock
FLOW_DAMAGE := port:not.found supply:unconnected.supply.pin macro:off.the.manufacturing.grid clock:check_setup
flow-refuses: $(BUILD)/hmg_strip/5_gplace.odb
	@for entry in $(FLOW_DAMAGE); do \
	  case=$${entry%%:*}; says=$${entry#*:}; dir=$(BUILD)/flow_refuses/$$case; \
	  mkdir -p $$dir; \
	  env LEVEL=hmg_strip BUILD=$(BUILD)/hmg_strip ODB=$< OUT=$$dir/5_gplace.odb CASE=$$case \
	    $(OPENROAD) scripts/damage_flow.tcl > $$dir/damage.log 2>&1; \
	  if env LEVEL=hmg_strip BUILD=$$dir STAGE=5_gplace MODE=func CORNER=slow \
	    $(OPENROAD) flow/report.tcl > $$dir/report.log 2>&1 && ! grep -qE "$$says" $$dir/report.log; then \
	    echo "flow check passed a damaged partition: $$case"; exit 1; fi; \
	  grep -qE "$$says" $$dir/report.log || { echo "no '$$says' for $$case"; exit 1; }; \
	  echo "flow check refuses $$case: $$(grep -m1 -ioE "(FLOW FAIL|Warning|Error).*$$says.*" $$dir/report.log | cut -c1-100)"; \
	done
