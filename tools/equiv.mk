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
