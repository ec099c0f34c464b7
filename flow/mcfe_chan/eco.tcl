# The ECO acts below these slacks at any corner of either mode, or on a broken limit, and aims for
# them. Flat timing has read hold 4 to 6 ps worse inside a partition than in the partition alone.
set eco_setup_margin 0
set eco_hold_margin 10
