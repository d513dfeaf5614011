# clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks run on M5 at 19, which lengthened the tree
# and its hold repair for nothing.
set_wire_rc -clock -layer M5
