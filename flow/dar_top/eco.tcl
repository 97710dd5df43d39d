# the top's routes keep their open nets here too (droute.tcl), and the eco's routing stops at the
# same bound of rounds
set eco_iterations $route_iterations

# scan_en and test_mode are live in shift mode
set eco_test_nets 1
# the global routing stage's hold repair stops at once (route.tcl), so what the tree stage's repair
# leaves is repaired here on the extracted routes, with a larger bound than the common 2%
set eco_buffer_percent 4
