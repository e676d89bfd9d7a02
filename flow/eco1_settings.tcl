# ECO 1's wiring: layers that its branches and new nets may use. Every other layer keeps
# the base's shapes, and the sign-off's frozen layers hold the same list.
set eco1_layers {M2 M3}
