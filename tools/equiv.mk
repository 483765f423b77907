# EQUIVALENCE
# eqcheck proves the netlist of a placed partition equal to its RTL. The
# netlist is written from the flow's database, so it holds the scan chains
# and every buffer and sizing change of placement. gatesyn writes the RTL as
# the reference, and the stages of the same synthesis guide the search, so
# synthesis must run with SYNTH_STAGES set. make LEVEL-place comes first:
# this target does not place, so that it can run beside other readers of
# the layout.

EQUIV_TOOL      ?= eqcheck
EQUIV_REFERENCE ?= gatesyn
EQUIV_BUILD     ?= build/equiv
EQUIV_THREADS   ?= 4
EQUIV_WALL_S    ?= 900
EQUIV_STAGE     ?= 3_place
EQUIV_LEVELS    := sce_lane

# Scan shift held off, and the chain outputs, which the RTL ties to 0, left
# out of both sides
EQUIV_CONSTANTS_sce_lane := scan_en: 0
EQUIV_REMOVED_sce_lane   := scan_out
EQUIV_DESIGN_sce_lane    := designs/sce_lane.json

equiv_dir = $(EQUIV_BUILD)/equiv_$(1)

# $(1) design JSON, $(2) key: its RTL files or its clock ports
equiv_json = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print(" ".join(design["files"] if sys.argv[2] == "files" else [clock["port"] for clock in design["clocks"]]))' $(1) $(2))

# The job comes from tools/equiv_job.yaml. An x of the RTL, such as a read
# past the end of an array, lets the netlist take any value there, which
# only golden_x dont_care accepts, so the findings of the reference choose
# it. With several clocks the control rule is off, and crossings are left to
# sign-off. eqcheck refuses a path through a link, as build/ may be, so it
# runs in the real folder. Only exit 0 is a proof: 2 is no answer.
# $(1) level
define EQUIV_LEVEL_RULES
.PHONY: equiv-$(1)
equiv-$(1): tools/equiv_job.yaml scripts/ci_netlist.tcl
	test -f $(call layout_dir,$(1))/$(EQUIV_STAGE).odb || \
	  { echo "no $(EQUIV_STAGE).odb in $(call layout_dir,$(1)): make $(1)-place first"; exit 1; }
	rm -rf $(call equiv_dir,$(1))
	mkdir -p $(call equiv_dir,$(1))/in
	test -f $(SYNTH_BUILD)/$(1)/stages/hints.lec || \
	  { echo "no stages in $(SYNTH_BUILD)/$(1): synthesize with SYNTH_STAGES=1"; exit 1; }
	cp -r $(SYNTH_BUILD)/$(1)/stages $(call equiv_dir,$(1))/in/stages
	NETLIST_DIR=$(abspath $(call equiv_dir,$(1)))/in NETLIST_STAGE=$(EQUIV_STAGE) \
	  NETLIST_REMOVE_PORTS="$(EQUIV_REMOVED_$(1))" \
	  $(call layout_run,$(1),scripts/ci_netlist.tcl,equiv_netlist) > $(call equiv_dir,$(1))/netlist.log 2>&1 \
	  || { tail -20 $(call equiv_dir,$(1))/netlist.log; exit 1; }
	$(EQUIV_REFERENCE) ref --top $(1) --threads $(EQUIV_THREADS) \
	  $$$$(sed 's/^/--lib /' $(call equiv_dir,$(1))/in/libraries.txt) \
	  $(foreach port,$(EQUIV_REMOVED_$(1)),--remove-port $(port)) \
	  --findings $(call equiv_dir,$(1))/in/findings.txt -o $(call equiv_dir,$(1))/in/ref.v \
	  $$(call equiv_json,$(EQUIV_DESIGN_$(1)),files) > $(call equiv_dir,$(1))/reference.log 2>&1 \
	  || { tail -20 $(call equiv_dir,$(1))/reference.log; exit 1; }
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(call equiv_dir,$(1))/in/findings.txt; then golden_x=dont_care; fi; \
	libraries=$$$$(sed "s/.*/'&'/" $(call equiv_dir,$(1))/in/libraries.txt | paste -sd, - | sed 's/,/, /g'); \
	clocks="$$(foreach clock,$$(call equiv_json,$(EQUIV_DESIGN_$(1)),clocks),'$$(clock)')"; \
	sed -e 's/@TOP@/$(1)/' -e "s|@LIBRARIES@|$$$$libraries|" -e "s/@GOLDEN_X@/$$$$golden_x/" \
	  -e "s/@CLOCKS@/$$$$(echo $$$$clocks | sed 's/ /, /g')/" -e 's/@CONSTANTS@/$(EQUIV_CONSTANTS_$(1))/' \
	  -e 's/@WALL_S@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  tools/equiv_job.yaml > $(call equiv_dir,$(1))/job.yaml
	if [ $$(words $$(call equiv_json,$(EQUIV_DESIGN_$(1)),clocks)) -gt 1 ]; then \
	  echo 'control_rule: off' >> $(call equiv_dir,$(1))/job.yaml; fi
	folder=$$$$(realpath $(call equiv_dir,$(1))); \
	( cd $$$$folder && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 ); code=$$$$?; \
	grep -h 'Verdict' $$$$folder/eqcheck.out || tail -20 $$$$folder/eqcheck.out; \
	echo "$(1): eqcheck exit $$$$code"; test $$$$code -eq 0
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call EQUIV_LEVEL_RULES,$(level))))

# POWER CHANGE OF THE GRADE
# The grade's RTL against release 2.0's, register by register, for each partition
# that the change touches. gatesyn lowers both to generic gates with the same names,
# and eqcheck takes every clock gate as the enable of what it clocks. Each SRAM macro
# is an array model (tests/trace) whose read port loads on an enabled edge and holds
# on any other, so a macro behind its own gate and one on the free clock are judged
# by what they store and read. scan_en is left free. The self-test inverts the
# enable of the SRAM gate in a copy of the grade's RTL and must end in exit 1, with
# its first difference in an array model. Both jobs search with moved, because every
# register keeps its name here. With all, a difference sends eqcheck after another
# pairing of every register, array bits included, for most of the self-test's budget.
# A pass says the same under either.
EQUIV_POWER_BUILD  ?= build/g1250/equiv
EQUIV_POWER_LEVELS := sce_lane sce_mac
EQUIV_POWER_LIBS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz \
	SEQ_RVT_SS_nldm_220123.lib)

EQUIV_POWER_UNIT_sce_lane    := lane
EQUIV_POWER_UNIT_sce_mac     := mac
EQUIV_POWER_MODEL_sce_lane   := tests/trace/fakeram_256x64.sv
EQUIV_POWER_MODEL_sce_mac    := tests/trace/fakeram7_64x256.sv
EQUIV_POWER_WRAPPER_sce_lane := sce_sram_256x64
EQUIV_POWER_WRAPPER_sce_mac  := sce_sram_64x256

# gatesyn writes generic gates for a file that ends in .gates.v.
# $(1) level, $(2) RTL folder, $(3) name of the lowered copy in LEVEL/in
equiv_power_lower = EQUIV_LIBS="$(EQUIV_POWER_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) \
	$(EQUIV_REFERENCE) tools/equiv_lower.tcl $(1) $(EQUIV_POWER_BUILD)/$(1)/in/$(3).gates.v $(EQUIV_POWER_MODEL_$(1)) \
	$(2)/lib/*.sv $(2)/$(EQUIV_POWER_UNIT_$(1))/*.sv > $(EQUIV_POWER_BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -20 $(EQUIV_POWER_BUILD)/$(1)/$(3).log; exit 1; }

# $(1) level, $(2) candidate, $(3) job
equiv_power_job = libraries=$$(printf "'%s'\n" $(EQUIV_POWER_LIBS) | paste -sd, - | sed 's/,/, /g'); \
	sed -e 's/@TOP@/$(1)/' -e 's/@CANDIDATE@/$(2)/' -e 's/@JOB@/$(3)/' -e "s|@LIBRARIES@|$$libraries|" \
	  -e 's/@WALL_S@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  tools/equiv_power_job.yaml > $(EQUIV_POWER_BUILD)/$(1)/$(3).yaml

# Only exit 0 is a proof, and only exit 1 a difference: 2 is no answer, 3 and 4 a
# refused input. eqcheck runs in the real folder, as above.
# $(1) level
define EQUIV_POWER_RULES
.PHONY: equiv-power-$(1)
equiv-power-$(1): grade-rtl grade-r20-rtl tools/equiv_lower.tcl tools/equiv_power_job.yaml $(EQUIV_POWER_MODEL_$(1))
	rm -rf $(EQUIV_POWER_BUILD)/$(1)
	mkdir -p $(EQUIV_POWER_BUILD)/$(1)/in
	cp -r $$(GRADE_RTL) $(EQUIV_POWER_BUILD)/$(1)/inverted
	sed -i 's/^\( *\.enable *\)(enable)/\1(!enable)/' $(EQUIV_POWER_BUILD)/$(1)/inverted/lib/$(EQUIV_POWER_WRAPPER_$(1)).sv
	grep -q '(!enable)' $(EQUIV_POWER_BUILD)/$(1)/inverted/lib/$(EQUIV_POWER_WRAPPER_$(1)).sv \
	  || { echo "no clock gate enable found in $(EQUIV_POWER_WRAPPER_$(1)).sv"; exit 1; }
	$$(call equiv_power_lower,$(1),$$(GRADE_R20_RTL),r20)
	$$(call equiv_power_lower,$(1),$$(GRADE_RTL),r21)
	$$(call equiv_power_lower,$(1),$(EQUIV_POWER_BUILD)/$(1)/inverted,inverted)
	$$(call equiv_power_job,$(1),r21,check)
	$$(call equiv_power_job,$(1),inverted,selftest)
	@folder=$$$$(realpath $(EQUIV_POWER_BUILD)/$(1)); \
	( cd $$$$folder && $(EQUIV_TOOL) --config selftest.yaml > selftest.out 2>&1 ); code=$$$$?; \
	if [ $$$$code -eq 1 ] && grep -q 'Found difference for PO: .*u_macro\.' $$$$folder/selftest.out; then \
	  echo "PASS $(1) selftest: the gate's enable inverted differs, $$$$(grep -h -m1 'Found difference' $$$$folder/selftest.out | sed 's/.*difference for //')"; \
	else grep -h 'Verdict' $$$$folder/selftest.out || tail -5 $$$$folder/selftest.out; \
	  grep -h -m1 'Found difference' $$$$folder/selftest.out; \
	  echo "FAIL $(1) selftest: eqcheck exit $$$$code, not 1 with a difference in an array model"; exit 1; fi
	@folder=$$$$(realpath $(EQUIV_POWER_BUILD)/$(1)); \
	( cd $$$$folder && $(EQUIV_TOOL) --config check.yaml > check.out 2>&1 ); code=$$$$?; \
	grep -h 'Verdict' $$$$folder/check.out || tail -20 $$$$folder/check.out; \
	echo "$(1): eqcheck exit $$$$code against release 2.0"; test $$$$code -eq 0
endef

$(foreach level,$(EQUIV_POWER_LEVELS),$(eval $(call EQUIV_POWER_RULES,$(level))))

# The top's own RTL and every library module that it places must equal release 2.0's.
.PHONY: equiv-power-1250
equiv-power-1250: $(addprefix equiv-power-,$(EQUIV_POWER_LEVELS))
	@changed=$$( { (cd $(GRADE_R20_RTL) && find . -name '*.sv'); (cd $(GRADE_RTL) && find . -name '*.sv'); } | sort -u | \
	  while read file; do cmp -s $(GRADE_R20_RTL)/$$file $(GRADE_RTL)/$$file || echo $${file#./}; done ); \
	echo "files changed since release 2.0:" $$changed; \
	for file in $$changed; do \
	  case $$file in \
	    top/*) echo "FAIL sce_top: $$file differs"; exit 1;; \
	    lib/*) if grep -qw $$(basename $$file .sv) $(GRADE_RTL)/top/*.sv; then echo "FAIL sce_top: it places $$file"; exit 1; fi;; \
	  esac; \
	done; \
	echo "PASS sce_top: its RTL and the library modules that it places equal release 2.0's"
