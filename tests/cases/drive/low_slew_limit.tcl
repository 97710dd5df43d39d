# a slew limit under the partition's slowest register outputs, for a drive repair session on a copy
# of its routes (tests/cases/drive/register_names.sh), never for a level's flow
set_max_transition 150 [current_design]
set drive_limit_slew 140
