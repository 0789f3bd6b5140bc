# ==============================================================================
# tru.common.toml  Sign-off entries of the residency unit common to its grades
# ==============================================================================

# Included by the configuration of each speed grade, after the specification's
# limits. Nothing here depends on the core clock period.

# ------------------------------------------------------------------------------
# Ready signals at their interface's budget
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "req_ready"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "res_ready"
modes     = ["func"]
input_ns  = [0.0, 0.56]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Level handshakes of the commit, the reload after a ring reset, the load
# after a core reset and the counter snapshot, one bit each way.
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.copy_request", "u_registers.reload_request", "u_registers.snapshot_request",
          "u_registers.u_config.copy_acknowledge", "u_registers.u_config.load_request",
          "u_registers.u_config.reload_acknowledge", "u_registers.u_counters.snapshot_acknowledge"]
reason = "request and acknowledge levels between clk and ring_clk, each through a two-flop synchronizer"

# The tail fault flag crosses to the ring as a level, and its clear is a level
# handshake, one bit each way.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fault_status.fault_seen", "u_registers.clear_fault_request", "u_fault_status.clear_acknowledge"]
reason = "tail fault flag and its clear request and acknowledge, levels between clk and ring_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.reset_n_meta"]
modes  = ["func"]
reason = "ring reset pin, asserted and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.reset_n_meta"]
modes  = ["func"]
reason = "core reset pin, asserted and released through its two-flop synchronizer"

# Held data: the source stays still from the request until the acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_registers.committed_config"]
to     = ["u_registers.u_config.core_config"]
reason = "committed configuration copied into the core on a commit or load; it changes only while no copy is pending"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config.core_config"]
to     = ["u_registers.ring_config", "u_registers.committed_config"]
reason = "core copy reloaded into both ring register sets after a ring reset; the copy changes only on a commit"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config.loaded"]
to     = ["u_registers.config_lost"]
reason = "core's loaded flag, taken with the read-back; it changes only at a copy, which waits while the read-back is acknowledged"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_counters.snapshot"]
to     = ["u_registers.count_register"]
reason = "counter snapshot taken at one clk edge and held while its acknowledge is high, also through a core reset; the ring copies it when the synchronized acknowledge meets its request"

# ------------------------------------------------------------------------------
# Reserved port bits
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["fill_data[70]", "fill_data[71]", "fill_data[72]", "fill_data[73]", "fill_data[74]",
          "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]", "fill_data[79]",
          "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]",
          "fill_data[85]", "fill_data[86]", "fill_data[87]", "fill_data[88]", "fill_data[89]",
          "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]",
          "fill_data[95]", "fill_data[96]", "fill_data[97]", "fill_data[98]", "fill_data[99]",
          "fill_data[100]", "fill_data[101]", "fill_data[102]", "fill_data[103]",
          "fill_data[104]", "fill_data[105]", "fill_data[106]", "fill_data[107]",
          "fill_data[108]", "fill_data[109]", "fill_data[110]", "fill_data[111]",
          "fill_data[112]", "fill_data[113]", "fill_data[114]", "fill_data[115]",
          "fill_data[116]", "fill_data[117]", "fill_data[118]", "fill_data[119]",
          "fill_data[120]", "fill_data[121]", "fill_data[122]", "fill_data[123]",
          "req_quad[200]", "req_quad[201]", "req_quad[202]", "req_quad[203]", "req_quad[204]",
          "req_quad[205]", "req_quad[206]", "req_quad[207]", "req_quad[208]", "req_quad[209]",
          "req_quad[210]", "req_quad[211]", "req_quad[212]", "req_quad[213]", "req_quad[214]",
          "req_quad[215]", "req_quad[216]", "req_quad[217]", "req_quad[218]", "req_quad[219]",
          "req_quad[220]", "req_quad[221]", "req_quad[222]", "req_quad[223]", "req_quad[224]",
          "req_quad[225]", "req_quad[226]", "req_quad[227]", "req_quad[228]", "req_quad[229]",
          "req_quad[230]", "req_quad[231]", "req_quad[232]", "req_quad[233]", "req_quad[234]",
          "req_quad[235]", "req_quad[236]", "req_quad[237]", "req_quad[238]", "req_quad[239]",
          "req_quad[240]", "req_quad[241]", "req_quad[242]", "req_quad[243]", "req_quad[244]",
          "req_quad[245]", "req_quad[246]", "req_quad[247]", "req_quad[248]", "req_quad[249]",
          "req_quad[250]", "req_quad[251]", "req_quad[252]", "req_quad[253]", "req_quad[254]",
          "req_quad[255]"]
reason = "reserved bits: fill_data[123:70] carry no field in any opcode and req_quad[255:200] is ignored"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# Chain 7 runs on ring_clk, the others on clk. The functional budget is half
# the clk period of the grade and 4 ns on ring_clk, as for the ring ports.
[[timing.port]]
name      = "scan_in[7]"
modes     = ["func"]
input_ns  = [0.0, 4.0]

[[timing.port]]
name      = "scan_out[7]"
modes     = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ------------------------------------------------------------------------------
# Drivers, loads and shift-mode budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan shift has no functional neighbour: every port gets 4 ns of the 10 ns period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Power workload
# ------------------------------------------------------------------------------

# The workload run plays 20 draws, each after both resets. Power takes one draw
# alone, so that the reset sweeps between draws do not dilute its activity.
[power]
workload = "test=workload +workload_seed=10"
