# scan hops between flops of different clock gates miss hold by up to 110 ps at SS, on about 4,200
# SI pins, and a full repair added one buffer for each picosecond of the total; the rest is left open
set hold_buffer_percent 8
