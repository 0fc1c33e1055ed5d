# Router settings of the timing with inputs switching together

# Time inputs of a gate that carry one signal as switching together
# This is the router's default, set here so that the edge-hold check does not hang on it.
set_joint_inputs 1
