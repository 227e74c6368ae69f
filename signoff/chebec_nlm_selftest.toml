# the block under its self-test: power and IR drop with the bench's self-test run as the workload, for make
# power-selftest (--only power,ir); everything else is signoff/chebec_nlm.toml's
include = ["signoff/chebec_nlm.toml"]

# the bench run of the self-test at the core clock, from the taken start to mbist_done, which the run prints
[power]
workload = "test=selftest"
from_ns = "selftest_from_ns"
to_ns = "selftest_to_ns"
