# global route
set congestion_iterations 10

# antenna diodes after global routing
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# fill without decap cells, which break the kit's Metal1 rules
set fill_cells {sg13g2_fill_2 sg13g2_fill_1}

# detailed route: on the old floorplan the router did not converge (run P: 676,642 violations after the
# first routing, 2,165,225 after one more pass), but on the slice rows a second call that starts from the
# first routing's wires does (run R1: from run Y's 215,652 to 23,164 in five iterations and the passes
# within the last); the time limit guards each call's length and may end it at a different pass on a
# slower machine
set route_iterations 5
set route_seconds 3600

# repair of limits and hold on the routed design; at 4 threads the route after one round needed more
# than 1,200 s for its five iterations (run ECO1)
# setup margin of the ECO stage's repair; a second round repairs what the first round's routing moved
set eco_rounds 2
# rounds of diodes alone on the routed wires after the repair rounds, until check_antennas finds none
set eco_antenna_rounds 3
# slew margin of the ECO stage's repair_design: on extracted routes the estimate's uncertainty, which the
# placement's half of the limit held in hand, is gone, and at that margin the repair changed 2,114 cells on
# routed wires in the first round (1,372 slews under half the limit; 104 over the limit itself), whose
# nets were all routed again (the flow of commit 9234b33 from scratch: 3,903 router violations after the
# ECO stage against 2,459 before it)
set eco_slew_margin 10
set eco_setup_margin 0.0
set eco_route_seconds 2400
