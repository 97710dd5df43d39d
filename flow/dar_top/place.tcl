# global placement of the top fills its free area to 0.88, where the settings give 0.80 to every
# stage's reports. the centre cannot hold the switch and the endpoint at a lower density, so the
# placer spills part of them into the notches, and every net between a notch and the centre
# passes an 11.3 um channel. one round of global routing on the global placement read 4,526 units
# of overflow at 0.80, 2,910 at 0.88 and 3,014 at 0.95, and the centre's nets to the northeast
# and northwest notches fell from 760 and 519 to 591 and 417 at 0.88 (runs/dar_top_route.rst).
set place_density 0.88
