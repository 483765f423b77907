# Trial only, until the clock and scan stages exist: every new flop takes the
# clock net of a register of its domain and the scan enable of a sticky bit,
# so that sign-off's equivalence check can judge the netlist stage.
read_db $::env(ECO12_NETLIST_DB)
set block [ord::get_db_block]
source $::env(ECO12_SCRIPTS)/eco_query.tcl

set axi_clock [net_at [inst_named {u_csr.ctrl[0]$_DFFE_PP_}] CLK]
set core_clock [net_at [inst_named {u_status.sticky[4]$_DFF_P_}] CLK]
set scan_enable [net_at [inst_named {u_status.sticky[4]$_DFF_P_}] SE]
set count 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { $clock == "NULL" || [$clock getNet] != "NULL" } {
    continue
  }
  set name [plain [$inst getName]]
  if { [string match u_csr.* $name] || [string match spare_u_csr_* $name] } {
    $clock connect $axi_clock
  } else {
    $clock connect $core_clock
  }
  [$inst findITerm SE] connect $scan_enable
  incr count
}
utl::info FLW 2420 "$count new flops clocked for the trial"
write_def $::env(ECO12_TRIAL_DEF)
