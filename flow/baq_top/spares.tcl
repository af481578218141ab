# spare clusters
set spare_grid 150.0
set spare_reach 255.0
