# Router settings for the sessions that write the block's timing models
# The router times a gate's inputs that carry one signal as switching
# together, which adds about 10 ps to an AO332 with A2 and A3 on one net.
# Sign-off's timer takes them one by one, so the model does too.
set_joint_inputs 0
