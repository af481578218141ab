# spare clusters of release 3.0: reach from the partition's own worst setup
# slack at 3.0 (implementation manual, Spare cells of release 3.0)
set spare_reach 185.0
