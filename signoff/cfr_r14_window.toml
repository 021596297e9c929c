# Release 1.4's sign-off configuration with its power taken over the workload's stretch in which both stages run,
# from stage 2's enable at core edge 12,866, as release 1.5's locked limits take it. Only its power check is run
# (make r15-power-split), for the power split of release 1.5's plan.
include = ["signoff/cfr_r14.toml"]

[power]
from_ns = 119666.0
