# ==============================================================================
# eco1.common.toml  Sign-off entries of ECO 1 common to both grades
# ==============================================================================

# Included by the configuration of each grade's ECO 1, after the specification's
# limits and the grades' common entries.

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# The tail fault flag crosses to the ring as a level, and its clear is a level
# handshake, one bit each way.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fault_status.fault_seen", "u_registers.clear_fault_request", "u_fault_status.clear_acknowledge"]
reason = "tail fault flag and its clear request and acknowledge, levels between clk and ring_clk, each through a two-flop synchronizer"
