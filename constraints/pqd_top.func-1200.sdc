# 1.2 GHz grade
# Every constraint but the core period is the 1.125 GHz grade's. The port
# budgets stay in ps, so the block's share of each port path shrinks.
set grade_period 833.333
source constraints/pqd_top.func.sdc
unset grade_period
