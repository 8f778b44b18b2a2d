# global route
set congestion_iterations 10
