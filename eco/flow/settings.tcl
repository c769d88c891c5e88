# ------------------------------------------------------------------
# settings.tcl   Time base ECO settings
# ------------------------------------------------------------------

set eco_dir        build/eco/flow
set start_db       build/flow/6_final.odb
set start_chains   build/flow/scan_chains.txt
set time_base_cone build/eco/cones/time_base_cone.v
set read_cone      build/eco/cones/read_cone.v

# Scan twins of the cone's plain flops
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Fanout limit of every net, which sign-off holds the trees to as well;
# new clock, reset and scan enable pins go in groups of this size behind
# new drivers, and a buffer of the reset and scan enable trees
set tree_fanout 8
set tree_buffer sg13g2_buf_4

# New clock leaves take fewer flops than the limit, because the new flops
# lie further apart than a tree's own clusters (157 ps of clock slew at 8
# against the specification's 150 ps)
set clock_group_size 6

# Rounds of the connectivity-driven placement of the new cells before
# they are legalized, and the pin count above which a net does not pull
set placement_rounds 30
set placement_net_pins 40

# Target density of the spreading, above the layout's 55% so that the
# new cells stay near their places
set placement_density 0.7

# Setup margin of the repairs on the global routes, which read the SPI
# read path about 0.25 ns faster than extraction
set eco_setup_margin 0.3
