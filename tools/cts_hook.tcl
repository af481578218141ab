# aims of the router's tree builder that OpenROAD's has no option for:
# the leaf slew and the skew limit of the level's settings
lappend cts_options -max_slew $cts_leaf_slew -max_skew $cts_max_skew
