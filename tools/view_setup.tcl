# Inputs of a gate that carry one signal are timed one by one, as sign-off's
# timer (OpenSTA) times them. laypnr times them as switching together by
# default, which put the tile model's hold slack at the window inputs up to
# 47 ps below that of the netlist in OpenSTA.
set_joint_inputs 0
