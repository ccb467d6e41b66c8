# Release 2.0's outline, derived in the specification's floorplan section
set core_width 206.064
set core_height 193.86
set unit_pitch 44.496
set spine 25.86
set zone 14.04
set utilization_limit 0.63

# South pins under the west zone, kept clear of the M7 straps by this much
set strap_clearance 0.128
