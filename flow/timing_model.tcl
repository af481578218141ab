source flow/setup.tcl
read_db $build/$::env(VIEW_DB)

# one corner in this session, and no driving cell in the constraints, so
# that every arc of the view is this corner's alone
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
source flow/read_timing.tcl

# The platform's wire values give every via 2 ohms for the estimates of the
# earlier stages. Sign-off takes the technology LEF's values (20 ohms a cut
# up to Via4), and so does this extraction.
set handle [open $tech_lef]
regsub -all {#[^\n]*} [read $handle] {} lef
close $handle
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "CUT" && [regexp "\nLAYER $name\\s+(.*?)\nEND $name\\s" $lef -> body]
      && [regexp {\sRESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
    set_layer_rc -via $name -resistance [expr {$ohms / 1000.0}]
    puts "via $name: $ohms ohms"
  }
}

# extraction of this corner, with capacitance scaled from the kit's own
# minimum and maximum rules
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $build/views/${design}_$corner.spef
read_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

# The top's own flow times the partition against its share of each
# boundary path at the slow corner, because slack at the top alone lets a
# long wire to a far instance take time that the budget set gives the
# partition. Sign-off and flat timing read the real views.
if {$corner eq "slow" && [info exists inside_budget]} {
  source flow/budget_view.tcl
}
