# POWER READ
# Sign-off's power of each level of a grade build on the workload run, then
# where it goes: by unit and kind of cell, the SRAMs' enables, and the
# register banks clocked in cycles where they keep their value
# (runs/power-1250.rst). POWER_READ_BUILD names another build of the grade,
# such as release 2.0's.
POWER_READ_BUILD ?= $(GRADE_BUILD)
POWER_READ       ?= build/read-power
POWER_READ_VARS   = -D synth=$(POWER_READ_BUILD)/$(1)/1_2_yosys.v -D layout=$(POWER_READ_BUILD)/$(1)

# $(1) level, $(2) short name, $(3) other settings
define POWER_READ_LEVEL
	signoff run signoff/$(1)_1250.toml --only power -j $(SIGNOFF_THREADS) $(call POWER_READ_VARS,$(1)) $(3) \
	  --out $(POWER_READ)/$(2) > $(POWER_READ)/$(2).log 2>&1 || { tail -n 5 $(POWER_READ)/$(2).log; exit 1; }
	python3 scripts/power_read.py $(1) $(POWER_READ)/$(2) $(POWER_READ_BUILD)/$(1)/6_final.v 0.8 \
	  > $(POWER_READ)/$(2).txt || exit 1
	head -n 1 $(POWER_READ)/$(2).txt
endef

.PHONY: power-read
power-read: eco-tb
	mkdir -p $(POWER_READ)
	$(call POWER_READ_LEVEL,sce_lane,lane)
	$(call POWER_READ_LEVEL,sce_mac,mac)
	$(call POWER_READ_LEVEL,sce_top,top,-D lane=$(POWER_READ_BUILD)/sce_lane -D array=$(POWER_READ_BUILD)/sce_mac \
	  -D lane_report=$(POWER_READ)/lane/report.json)
	python3 scripts/power_read.py --engine $(POWER_READ)/lane/report.json $(POWER_READ)/mac/report.json \
	  $(POWER_READ)/top/report.json | tee $(POWER_READ)/engine.txt
