# Release 3.0 of the top: 2.0's routed top with the 3.0 partition's views,
# so only the spare stage runs with these settings
source flow/baq_top/v2.tcl
