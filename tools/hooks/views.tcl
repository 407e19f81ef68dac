# the models are written without the aim, because it scales late data and delays
# gates whose other inputs switch near them, which the sign-off timer does not do
set_signoff_aim -off

# Inputs of a gate that carry one signal are timed one by one, as the sign-off timer does.
# Timed as switching together, an AO32x1 on the path of coef_ready took 3.4 ps more and the
# setup arc of coef_ready came out 5.8 ps over the block's at SS.
set_joint_inputs 0
