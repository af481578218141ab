# spare clusters of release 2.0: reach from the top's own worst setup slack
# at 2.0 (implementation manual, Spare cells of release 2.0)
set spare_reach 465.0
