# static drop of both levels added, at 1.25 times the full-rate power
PYTHON_EXE ?= python3
IR_RUNS ?= $(BUILD)/signoff
IR_TOTAL = $(BUILD)/ir_total
IR_TOTAL_RUN = $(PYTHON_EXE) scripts/ir_total.py $(1)/hmg_strip $(1)/jadraque_hmg $(2)

.PHONY: ir-total ir-total-refuses

ir-total:
	@mkdir -p $(IR_TOTAL)
	$(call IR_TOTAL_RUN,$(IR_RUNS),$(IR_TOTAL)/ir_total.txt)

# A case links to the inputs that it leaves alone. A file to be damaged is copied first, because writing
# through the link would change the run itself.
define IR_TOTAL_CASE
@rm -rf $(IR_TOTAL)/refuses/$(1)
@for level in hmg_strip jadraque_hmg; do \
  mkdir -p $(IR_TOTAL)/refuses/$(1)/$$level/activity; \
  ln -s $(abspath $(IR_RUNS))/$$level/report.json $(IR_TOTAL)/refuses/$(1)/$$level/report.json; \
  ln -s $(abspath $(IR_RUNS))/$$level/activity/run.log $(IR_TOTAL)/refuses/$(1)/$$level/activity/run.log; \
  cp -rs $(abspath $(IR_RUNS))/$$level/ir $(IR_TOTAL)/refuses/$(1)/$$level/ir; \
done
@for file in $(2); do cp --remove-destination $(IR_RUNS)/$$file $(IR_TOTAL)/refuses/$(1)/$$file; done
endef

# each case must end with its own exit status and give its reason
define IR_TOTAL_EXPECT
@status=0; $(call IR_TOTAL_RUN,$(IR_TOTAL)/refuses/$(1),$(IR_TOTAL)/refuses/$(1)/ir_total.txt) \
  > $(IR_TOTAL)/refuses/$(1)/ir_total.log 2>&1 || status=$$?; \
if [ $$status -ne $(2) ] || ! grep -qE '$(3)' $(IR_TOTAL)/refuses/$(1)/ir_total.log; then \
  cat $(IR_TOTAL)/refuses/$(1)/ir_total.log; echo "ir total did not refuse $(1) (exit $$status)"; exit 1; fi; \
echo "ir total refuses $(1), exit $$status: $$(grep -m1 -E '$(3)' $(IR_TOTAL)/refuses/$(1)/ir_total.log)"
endef

ir-total-refuses:
	$(call IR_TOTAL_CASE,raised,hmg_strip/report.json hmg_strip/ir/VDD.voltage.csv)
	echo "damaged,VDD,Metal1,1.0000,1.0000,1.170000" >> $(IR_TOTAL)/refuses/raised/hmg_strip/ir/VDD.voltage.csv
	sed -i '/"name": "drop\/VDD",/,/"text"/ s|"text": ".*"|"text": "2.5 % (at most 0.8), 30.0 mV at damaged (1.0, 1.0)"|' \
	  $(IR_TOTAL)/refuses/raised/hmg_strip/report.json
	$(call IR_TOTAL_EXPECT,raised,1,^VDD_MRG +30\.000 .* FAIL$$)

	$(call IR_TOTAL_CASE,missing,jadraque_hmg/report.json)
	sed -i 's|"power_mw": {|"power_mw_withheld": {|' $(IR_TOTAL)/refuses/missing/jadraque_hmg/report.json
	$(call IR_TOTAL_EXPECT,missing,2,IR TOTAL ERROR: top: figure power/power_mw is missing)

	$(call IR_TOTAL_CASE,unparsed,jadraque_hmg/ir/VSS.voltage.csv)
	echo "u_strip9,VSS,Metal1,1.0000" >> $(IR_TOTAL)/refuses/unparsed/jadraque_hmg/ir/VSS.voltage.csv
	$(call IR_TOTAL_EXPECT,unparsed,2,IR TOTAL ERROR: .*VSS\.voltage\.csv line [0-9]+: .* not parsed)
