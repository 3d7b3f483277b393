# Slew and hold repair on extracted parasitics after detailed routing

# Estimates before routing leave a few hold misses of up to 7 ps at FF, most
# on SRAM inputs, where the routed wires come out shorter, and a few slews
# just over the 320 ps limit at SS. We extract, repair both with the flow's
# margins, and route again only the nets of new, moved and resized cells.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The route step does not apply the approved list, so the repair gets it here.
set_dont_use $::env(ECO_DONT_USE)
global_route -start_incremental
repair_design -slew_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Nets of new, moved and resized cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
puts "route_eco: rerouting [dict size $touched] nets"
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
global_connect

source $::env(ROUTE_CLEANUP_TCL)
