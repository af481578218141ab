# spare clusters of release 3.0: reach from the top's own worst setup slack,
# which 3.0 keeps from 2.0 (implementation manual, Spare cells of release 3.0)
set spare_reach 515.0
