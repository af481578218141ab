set timing_corners {slow fast}
set timing_modes {func shift}
source flow/setup.tcl
read_db $build/7_cts.odb

# port budgets count from the mean arrival of the tree that now stands
set ::clock_tree_built 1
set pad_sram_hold 1
source flow/read_timing.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
record_stage 8_cts_repair
write_db $build/8_cts_repair.odb
write_def $build/cts.def
