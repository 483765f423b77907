# PARITY CHANGE: LAYOUT AND EQUIVALENCE
# laypnr runs each stage of eco/eco.mk in the flow's environment, on the
# lane's settings (flow/sce_lane/config.mk), in ECO_LANE, and those of the scan
# step in ECO_SCAN_LANE.

# laypnr's own netlist update: registers, macros and ports take the signals
# of the target netlist, logic that still serves stays and a solver proves
# which nets are equal, so the change stays as small as the function allows.
ECO_NETLIST_UPDATE ?= update_netlist

# Repair moves no cell of the start (laypnr moves cells along late paths by
# default), and aims 10 ps past setup, since the nets it changes are routed
# again after it: 0.6 ps at repair came out as -0.7 ps once routed. Hold
# repair pads only the ends under the margin: without -hold_missed_only it
# took 644 buffers to lift ends that already met it.
ECO_SETUP_ARGS ?= -setup_margin 10 -skip_cell_moves
ECO_HOLD_ARGS  ?= -skip_cell_moves -hold_missed_only

ECO_SETTINGS_netlist = $(ECO_NETLIST_UPDATE)
ECO_SETTINGS_repair  = $(ECO_SETUP_ARGS) | $(ECO_HOLD_ARGS)

eco_env = ECO_START=$(abspath $(ECO_START)) ECO_SDC=$(abspath $(ECO_START_SDC)) \
	ECO_SCAN=$(abspath $(ECO_LANE))/eco_scan.tsv ECO_NETLIST=$(abspath $(ECO_NETLIST)) \
	ECO_TARGET=$(abspath $(ECO_LANE))/eco_target.odb ECO_NETLIST_UPDATE='$(ECO_NETLIST_UPDATE)' \
	ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(ECO_HOLD_ARGS)' ECO_SCAN_START=$(abspath $(ECO_SCAN_START))

# $(1) script name without eco_ and .tcl. The log goes to the stage's lane
# folder (ECO_LANE or ECO_SCAN_LANE), and the scripts' own lines are shown.
eco_run = { $(eco_env) $(call layout_run,sce_lane,flow/scripts/eco_$(1).tcl,eco_$(1)) > /dev/null \
	  || { tail -20 $(call layout_dir,sce_lane)/logs/eco_$(1).log; exit 1; }; \
	  grep -h 'FLW-' $(call layout_dir,sce_lane)/logs/eco_$(1).log; true; }

eco_recipe_target   = { mkdir -p $(ECO_LANE) && $(call eco_run,scan) && $(call eco_run,target); }
eco_recipe_netlist  = { $(call eco_run,netlist); }
eco_recipe_place    = { $(call eco_run,place); }
eco_recipe_route    = { $(call eco_run,route); }
eco_recipe_repair   = { $(call eco_run,repair) && cp $(ECO_START_SDC) $(call layout_dir,sce_lane)/5_route.sdc; }
eco_recipe_final    = { $(call layout_recipe_final,sce_lane) > $(call layout_dir,sce_lane)/logs/eco_final.log 2>&1 && \
	STAGE=6_final $(call layout_run,sce_lane,flow/scripts/report_stage.tcl,report_6_final) > /dev/null && \
	sed -n '1,/^CLOCK/p' $(call layout_dir,sce_lane)/reports/6_final.rpt; }
eco_recipe_abstract = { $(call layout_recipe_abstract,sce_lane) > $(call layout_dir,sce_lane)/logs/eco_abstract.log; }
eco_recipe_top      = { mkdir -p $(call layout_dir,sce_top)/logs $(call layout_dir,sce_mac)/abstract && \
	cp $(ECO_ARRAY)/6_final.gds $(call layout_dir,sce_mac)/ && cp $(ECO_ARRAY)/abstract/* $(call layout_dir,sce_mac)/abstract/ && \
	{ ECO_TOP_DEF=$(abspath $(ECO_TOP))/6_final.def $(call layout_run,sce_top,flow/scripts/eco_top.tcl,eco_top) > /dev/null \
	  || { tail -20 $(call layout_dir,sce_top)/logs/eco_top.log; exit 1; }; } && \
	$(call layout_orfs,sce_top,do-gds) > $(call layout_dir,sce_top)/logs/eco_gds.log 2>&1 \
	  || { tail -20 $(call layout_dir,sce_top)/logs/eco_gds.log; exit 1; }; }
eco_recipe_top_abstract = { cp $(ECO_TOP)/6_final.spef $(call layout_dir,sce_top)/ && \
	$(call layout_recipe_abstract,sce_top) > $(call layout_dir,sce_top)/logs/eco_abstract.log 2>&1 \
	  || { tail -20 $(call layout_dir,sce_top)/logs/eco_abstract.log; exit 1; }; }

# The scan step: its own first stage, then the parity step's recipes in its folder
eco_recipe_scan_stitch       = { mkdir -p $(call layout_dir,sce_lane) && $(call eco_run,scan_stitch) && \
	cat $(call layout_dir,sce_lane)/reports/eco_scan_chains.rpt; }
eco_recipe_scan_place        = $(eco_recipe_place)
eco_recipe_scan_route        = $(eco_recipe_route)
eco_recipe_scan_repair       = $(eco_recipe_repair)
eco_recipe_scan_final        = $(eco_recipe_final)
eco_recipe_scan_abstract     = $(eco_recipe_abstract)
eco_recipe_scan_equiv        = $(eco_recipe_equiv)
eco_recipe_scan_top          = $(eco_recipe_top)
eco_recipe_scan_top_abstract = $(eco_recipe_top_abstract)

# EQUIVALENCE
# eqcheck proves the changed lane's final netlist equal to the patched RTL, as
# equiv.mk does for the frozen lane's placement: gatesyn writes the
# reference, and the patched synthesis's stages guide the search. Only exit
# 0 is a proof. ECO_EQUIV_STAGE names another database of the change.
ECO_EQUIV        = $(LAYOUT_BUILD)/equiv
ECO_EQUIV_STAGE ?= 6_final

eco_recipe_equiv = { rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in && \
	cp -r $(ECO_BUILD)/synth/sce_lane/stages $(ECO_EQUIV)/in/stages && \
	{ NETLIST_DIR=$(abspath $(ECO_EQUIV))/in NETLIST_STAGE=$(ECO_EQUIV_STAGE) NETLIST_REMOVE_PORTS="$(EQUIV_REMOVED_sce_lane)" \
	  $(call layout_run,sce_lane,scripts/ci_netlist.tcl,eco_equiv_netlist) > $(ECO_EQUIV)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV)/netlist.log; exit 1; }; } && \
	{ $(EQUIV_REFERENCE) ref --top sce_lane --threads $(EQUIV_THREADS) \
	  $$(sed 's/^/--lib /' $(ECO_EQUIV)/in/libraries.txt) \
	  $(foreach port,$(EQUIV_REMOVED_sce_lane),--remove-port $(port)) \
	  --findings $(ECO_EQUIV)/in/findings.txt -o $(ECO_EQUIV)/in/ref.v \
	  $(call equiv_json,designs/sce_lane_eco.json,files) > $(ECO_EQUIV)/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV)/reference.log; exit 1; }; } && \
	golden_x=free && \
	if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(ECO_EQUIV)/in/findings.txt; then golden_x=dont_care; fi && \
	libraries=$$(sed "s/.*/'&'/" $(ECO_EQUIV)/in/libraries.txt | paste -sd, - | sed 's/,/, /g') && \
	sed -e 's/@TOP@/sce_lane/' -e "s|@LIBRARIES@|$$libraries|" -e "s/@GOLDEN_X@/$$golden_x/" \
	  -e "s/@CLOCKS@/'clk'/" -e 's/@CONSTANTS@/$(EQUIV_CONSTANTS_sce_lane)/' \
	  -e 's/@WALL_S@/$(EQUIV_WALL_S)/' -e 's/@THREADS@/$(EQUIV_THREADS)/' \
	  tools/equiv_job.yaml > $(ECO_EQUIV)/job.yaml && \
	folder=$$(realpath $(ECO_EQUIV)) && \
	{ ( cd $$folder && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 ); code=$$?; \
	  grep -h 'Verdict' $$folder/eqcheck.out || tail -20 $$folder/eqcheck.out; \
	  echo "sce_lane_eco: eqcheck exit $$code"; test $$code -eq 0; }; }

ECO_SETTINGS_equiv = $(ECO_EQUIV_STAGE) $(EQUIV_WALL_S) $(EQUIV_CONSTANTS_sce_lane)
ECO_SETTINGS_scan_repair = $(ECO_SETTINGS_repair)
ECO_SETTINGS_scan_equiv  = $(ECO_SETTINGS_equiv)
