# The same case with a budget on out_far that sign-off's timer meets and the
# strict reading misses
set ::far_budget 925
source tests/reference_pin/refpin.sdc
