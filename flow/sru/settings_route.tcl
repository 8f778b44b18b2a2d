# global route
set congestion_iterations 10

# fill without decap cells, which break the kit's Metal1 rules
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# detailed route; with the overflow of the present floorplan the router does not converge (run P: 676,642
# violations after the first routing, 2,165,225 after one more pass), so the first routing is kept, and the
# time limit only guards the run's length
set route_iterations 0
set route_seconds 3600

# repair on the routed design
set eco_rounds 1
set eco_route_seconds 1200
