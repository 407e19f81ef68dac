# repair and reports aim at the sign-off timer, which reads no crosstalk
set_signoff_aim -coupling 1
