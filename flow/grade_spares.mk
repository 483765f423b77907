# PLACEMENT
# Spare gates and scan flops by unit, the same at every level of the grade
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/scripts/grade_spares.tcl
export UNIT_SPARE_GATES    = XOR2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO22x1_ASAP7_75t_L
export UNIT_SPARE_FLOP     = SDFHx1_ASAP7_75t_L
export UNIT_SPARE_TIE      = TIELOx1_ASAP7_75t_L
export UNIT_SPARE_EVERY    = 200
export UNIT_SPARE_LEAST    = 2
export UNIT_SPARE_GROUP    = 1000
