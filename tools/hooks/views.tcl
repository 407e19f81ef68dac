# the models are written without the aim, because it scales late data and delays
# gates whose other inputs switch near them, which the sign-off timer does not do
set_signoff_aim -off
