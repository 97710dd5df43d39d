# on the third pass's routes, which global routing had left with 5,010 units of overflow at the
# channels into the southern notches, the router's rounds after the fifth gained 4% each at 8 to 15
# minutes a round (3,410 violations after the fifth, 2,898 after the tenth), and a bound of six rounds
# left 3,282 after 2 hours 8 minutes (runs/dar_top_route.rst). the fourth pass's global routes
# kept 4 units of overflow, and the router stops by itself once it is clean, so the bound is 16
# rounds; a route that stops converging is stopped by hand and recorded.
set route_iterations 16
# antenna repair runs only where the check finds a violation, and adds jumpers on the nets it names
set antenna_rounds 1
# after eight rounds on the third pass's routes nets were left open in the channels, and the stage
# then wrote no database. the top's routed database is written with any such nets, the stage's log
# lists them, and sign-off fails on them.
set route_allow_open 1
