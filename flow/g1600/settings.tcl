# CLOCK TREE
set cts_max_skew 31                 ;# ps, within the port registers' 5% of 625 ps
