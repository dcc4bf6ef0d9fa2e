# sign-off's timer takes a gate's inputs one at a time, so the models must too: with laypnr's default, inputs that
# carry one signal switch together, and a mux whose selects are a net and its complement (u_sample_input._0936_)
# lost 27 ps of early delay, which the ss model passed on as extra hold on sample_in_frame_start
set_joint_inputs 0
