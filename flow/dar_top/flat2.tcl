# the second round of the top's flat repair (stage 5_flat2): flow/dar_top/flat.tcl on the first
# round's routes, with the change list that scripts/flat_eco.sh wrote from the flat timing of the
# levels after the first round (FLAT2)
set flat_stage 5_flat2
set flat_input 5_flat.odb
set flat_list $::env(FLAT2)
source flow/dar_top/flat.tcl
