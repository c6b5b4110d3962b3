# Layout tool settings of the sessions that write timing views

# The tool times gate inputs that carry one signal as switching together,
# which the sign-off timer and a chip's STA do not. A view is written with
# each input timed alone, as the cells' Liberty tables are.
set_joint_inputs 0
