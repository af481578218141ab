# spare clusters of release 2.0, over the settings of 1.2 (reach from
# 2.0's own worst slack: implementation manual, Spare cells)
set spare_reach 255.0
