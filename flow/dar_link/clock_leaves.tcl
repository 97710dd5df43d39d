# the partitions' leaves step is the common one (the level's settings name this file)
source flow/common/clock_leaves.tcl
