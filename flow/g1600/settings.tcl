# ROUTED ECO
set eco_setup_margin 2              ;# ps, on the flow's own extraction
set eco_area_per_period 20         ;# area that repair may spend for 1% of the period, in %
