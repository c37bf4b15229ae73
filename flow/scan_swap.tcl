# SCAN TWINS
set scan_twin [dict create \
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1 \
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2 \
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 930 "port scan_en not found"
}
set scan_enable_net [$scan_enable getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# SWAP
# The kit's scan flops add SCD and SCE to the same pins, so each flop is
# rebuilt on its twin with its own connections and then takes back its name.
# SCD stays open until the chains are stitched after global placement.
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master_name] } {
    if { [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
      && ![string match *sdf* $master_name] \
      && ![string match *lgcp* $master_name] } {
      utl::warn FLW 931 "[$inst getName] ($master_name) has no scan twin"
      incr plain_left
    }
    continue
  }
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin $master_name]]
  set new_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$new_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$new_inst findITerm SCE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $new_inst rename $name
  incr swapped
}

utl::info FLW 932 "scan swap: $swapped flops on scan twins, $plain_left left without one"
if { $plain_left > 0 } {
  utl::error FLW 933 "$plain_left flops cannot join a scan chain"
}
