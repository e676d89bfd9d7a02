# The portrait derivative, 1:1.3 with the height over the width

# Core derived in the plan from release 1.8's netlist and macros
set aspect_ratio [expr {1 / 1.3}]
set core_rows 848
set core_sites 3261

# Two pairs along the south edge about its middle, and two along the north edge flush
# with the core's sides, turned over so that every lane's address and clock pins face
# the band between the rows. The north row's middle keeps its rows from the north edge
# to the band, for the clock front end, the registers and the extent queue.
set ring_rows {
    {south {0 1} MY R0 centred}
    {north {2 3} R180 MX edges}
}
set ring_pair_gap 7.56

# Extent queue, flush with the north edge against lane 3's pair, its pins facing west
set queue_west_offset 109.674
set queue_orient R0

# Sites that the legalizer keeps free east of each eight- and nine-input cell
set dense_padding 1
