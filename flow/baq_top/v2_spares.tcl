# spare clusters of release 2.0: reach from the top's own worst setup slack
# at 2.0 (implementation manual, Spare cells of release 2.0)
set spare_reach 465.0
# candidate tiles as wide as the top's logic column, about 250 um, so that
# the kept clusters spread along the column rather than pair up across it.
# With 2.0's 150 um tiles the 2.1 top kept two clusters side by side and
# left 360 um at the 95th percentile against the plan's 355 um.
set spare_grid 250.0
