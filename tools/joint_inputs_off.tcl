# Timer setting for the path compare of make timing-paths (scripts/path_compare.tcl): laypnr times the inputs of a
# gate that carry one signal as switching together unless told otherwise, and the sign-off command's timer, OpenROAD's
# OpenSTA, has no such term. With it off, laypnr times each input on its own, as sign-off does.
set_joint_inputs 0
