# placement
set place_density 0.62
set slew_margin 50
set setup_margin 0.0

# routing estimates, also those of the placer
set layer_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.2 Metal5 0.15}
