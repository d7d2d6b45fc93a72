# Wire capacitance by corner

# The platform gives one set of wire values for every corner, while sign-off
# extracts the slow corner with 12% more capacitance and the fast corner with
# 12% less
set ::corner_rc_scale {slow 1.12 fast 0.88}
