# THE 1,250 MHZ GRADE
# The grade's RTL is a copy of rtl/ with the parity change and the grade's own
# changes applied as patches. Fuzz is refused, so a fix to rtl/ reaches the
# grade unchanged or stops here where a hunk no longer matches.
GRADE_BUILD   ?= build/g1250
GRADE_RTL     := $(GRADE_BUILD)/rtl
GRADE_PATCHES := eco/parity.patch $(wildcard grade/rtl_1250.patch)
GRADE_RTL_FILES := $(sort $(wildcard rtl/*/*.sv))

.PHONY: grade-rtl
grade-rtl: $(GRADE_RTL)/.patched

$(GRADE_RTL)/.patched: $(GRADE_PATCHES) $(GRADE_RTL_FILES)
	rm -rf $(GRADE_RTL)
	mkdir -p $(GRADE_BUILD)
	cp -r rtl $(GRADE_RTL)
	for file in $(GRADE_PATCHES); do \
	  patch -p1 -d $(GRADE_BUILD) --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$file \
	    || { rm -rf $(GRADE_RTL); echo "$$file does not apply to rtl/"; exit 1; }; \
	done
	touch $@

ifeq ($(GRADE),1250)
$(sort $(SYNTH_RTL_sce_lane) $(SYNTH_RTL_sce_mac) $(SYNTH_RTL_sce_top)): $(GRADE_RTL)/.patched ;
endif

# FIRST READ
# Release 1.1's routed levels under the grade's constraints, by path class
# (runs/grade-1250-read.rst). Sign-off times each level; its netlists and
# parasitics are then read again for every failing endpoint.
GRADE_READ := build/read
GRADE_READ_VARS_sce_lane := -D layout=build/eco/scan/sce_lane
GRADE_READ_VARS_sce_mac  := -D layout=build/sce_mac
GRADE_READ_VARS_sce_top  := -D layout=build/eco/scan/sce_top -D lane=build/eco/scan/sce_lane \
	-D array=build/sce_mac -D lane_report=build/signoff/sce_lane_eco/report.json
GRADE_READ_LIBS_sce_top_SS := build/eco/scan/sce_lane/abstract/sce_lane_slow.lib build/sce_mac/abstract/sce_mac_slow.lib
GRADE_READ_LIBS_sce_top_FF := build/eco/scan/sce_lane/abstract/sce_lane_fast.lib build/sce_mac/abstract/sce_mac_fast.lib

# $(1) level, $(2) short name
define GRADE_READ_LEVEL
	signoff run signoff/$(1)_1250.toml --only slack -j $(SIGNOFF_THREADS) -D synth=build/$(1)/1_2_yosys.v \
	  $(GRADE_READ_VARS_$(1)) --out $(GRADE_READ)/$(2) > $(GRADE_READ)/$(2).log 2>&1; tail -n 1 $(GRADE_READ)/$(2).log
	$(foreach corner,SS FF,PATHS_NETLIST=$(GRADE_READ)/$(2)/layout/final.v PATHS_SPEF=$(GRADE_READ)/$(2)/parasitics/$(corner).spef \
	  PATHS_SDC=constraints/$(1)_1250_func.sdc PATHS_CORNER=$(corner) PATHS_TOP=$(1) PATHS_LIBS="$(GRADE_READ_LIBS_$(1)_$(corner))" \
	  PATHS_OUT=$(GRADE_READ)/paths/$(2)_$(corner).tsv $(STA_TOOL) -threads $(SIGNOFF_THREADS) -no_splash -exit \
	  scripts/timing_paths.tcl > $(GRADE_READ)/paths/$(2)_$(corner).log 2>&1 || { tail -n 3 $(GRADE_READ)/paths/$(2)_$(corner).log; exit 1; }
	)
	python3 scripts/timing_classes.py $(1) $(GRADE_READ)/paths/$(2)_SS.tsv $(GRADE_READ)/paths/$(2)_FF.tsv \
	  | tee $(GRADE_READ)/paths/$(2)_classes.txt
endef

.PHONY: grade-read
grade-read: layout-final eco
	mkdir -p $(GRADE_READ)/paths
	$(call GRADE_READ_LEVEL,sce_lane,lane)
	$(call GRADE_READ_LEVEL,sce_mac,mac)
	$(call GRADE_READ_LEVEL,sce_top,top)
