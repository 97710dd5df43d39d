# the top's global routes still carry overflow at the channels into the southeast and northeast
# notches. there the router's first pass took 21 minutes and left 41,837 violations, and each
# later round 14 minutes for a gain of 20 to 70%, so the routing stops after eight rounds and
# what is left stands in the stage's violation report. antenna repair waits for a clean route,
# since each of its rounds routes the whole top again.
set route_iterations 8
set antenna_rounds 0
