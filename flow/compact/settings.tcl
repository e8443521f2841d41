# FLOORPLAN
# A 2:1 die of at most 90,000 um2: 784 rows of 7,840 sites, the largest exact 2:1 outline with an even
# number of rows under the bound.
set die_size {423.36 211.68}        ;# um
set die_area_max 90000              ;# um2, the derivative's outline bound
set start_utilization 0.665
set centre_column 95.0

# ROUTED ECO
set eco_setup_margin 2              ;# ps, on the flow's own extraction
set eco_area_per_period 20          ;# area that repair may spend for 1% of the period, in %
