# The ECO acts below these slacks at any corner of either mode, or on a broken limit, and aims for
# them. The link inputs lose about 5 ps of hold between the global routes and the extracted layout,
# and the sign-off picks the register that their budgets count from at each corner alone.
set eco_setup_margin 0
set eco_hold_margin 10
