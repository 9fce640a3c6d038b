# 1.2 GHz grade
# Every constraint but the core period is the 1.125 GHz grade's. The port
# budgets are shares of the period and move with it.
set grade_period 833.333
source constraints/pqd_slice.func.sdc
unset grade_period
