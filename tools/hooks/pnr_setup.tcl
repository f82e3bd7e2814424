# Router settings

set_effort normal

# Keep reset gates in a form that the equivalence check can prove
set_opt_config -keep_reset_gates 1
