# The block in the specification's 1.3:1 outline, wider west to east

# Core derived in the plan from release 1.9's netlist and macros, within the
# specification's die area. The derivation from the netlist is printed beside it at every
# floorplan.
set aspect_ratio 1.3
set core_rows 656
set core_sites 4255

# Ring rows as edge, lanes from west to east, the orientations of banks 0 and 1, and the
# spread of the pairs along the row
set ring_rows {
    {south {0 1 2 3} MY R0 even}
}
set ring_pair_gap {}

# Extent queue, flush with the north edge, its pins facing west
set queue_west_offset 32.4
set queue_orient R0

# Sites that the legalizer keeps free east of each eight- and nine-input cell
set dense_padding 1
