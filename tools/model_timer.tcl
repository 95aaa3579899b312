# laypnr times the inputs of a gate that carry one signal as switching
# together, and then takes a conditional arc of the cell that OpenSTA leaves
# out. Sign-off times them one by one, so the model's writer must as well.
set_joint_inputs 0
