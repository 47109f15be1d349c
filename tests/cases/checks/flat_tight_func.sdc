# Functional mode at 4 ns, which the routed design is not built for, so flat timing must fail
set clock_period 4.0
source constraints/motion_estimator_func.sdc
