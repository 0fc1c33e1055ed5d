# Router settings of the Liberty views

# Time the inputs of a gate one by one
# By default the router counts inputs of one gate that carry the same signal as switching together, which
# shortens early delays. The views of 2.0 then asked up to 6.4 ps more hold at the AXI handshake inputs than
# sign-off's timer finds on the routed block, and the read-back failed. The views follow sign-off.
set_joint_inputs 0
