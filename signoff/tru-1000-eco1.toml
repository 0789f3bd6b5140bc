# ==============================================================================
# tru-1000-eco1.toml  Sign-off configuration of ECO 1 on the 1 GHz grade
# ==============================================================================

# ECO 1 (tail fault status) on the 1 GHz grade's released layout. The
# limits are the grade's; the design description names the patched copy of the
# RTL, bench and model, and the frozen table holds the layout to its start.
include = ["signoff/tru-1000-eco1.limits.toml", "signoff/tru.common.toml", "signoff/eco1.common.toml"]
design  = "designs/tru-1000-eco1.json"

[files]
synth = "build/tru-1000-eco1/synth/tru.v"
def   = "build/tru-1000-eco1/final.def"
gds   = "build/tru-1000-eco1/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_PERIOD = "1000" }

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is the grade's released layout, which make rebuilds from the
# released RTL and scripts. The new flops' clock pins join leaf nets of the
# clock tree, whose cells and places stay.
[frozen]
start  = "build/tru-1000/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new flops, whose clock pins are the only new sinks of the clock tree's
# leaf nets, and the start cells of the old read multiplexer of
# u_registers.u_node.ring_out_data[4], which the patched multiplexer replaces
# and which drive nothing once it is connected (the ECO's summary report lists
# both).
except = [
  "u_fault_status.clear_acknowledge$_DFF_P_", "u_fault_status.fault_seen$_DFFE_PP_",
  "u_fault_status.u_clear_request_sync.meta$_DFF_P_",
  "u_fault_status.u_clear_request_sync.q$_DFF_P_", "u_registers.clear_fault_pending$_DFFE_PP_",
  "u_registers.clear_fault_request$_DFF_P_",
  "u_registers.u_clear_fault_acknowledge_sync.meta$_DFF_P_",
  "u_registers.u_clear_fault_acknowledge_sync.q$_DFF_P_",
  "u_registers.u_fault_seen_sync.meta$_DFF_P_", "u_registers.u_fault_seen_sync.q$_DFF_P_",
  "_094129_", "_094117_", "_094017_", "_094016_", "_088116_", "_065387_", "_065382_", "_065396_",
  "_076931_", "_087170_", "_078650_", "_065678_", "_078648_", "_065385_", "_065384_", "_065380_",
  "_065379_", "_065389_", "_065395_", "_065393_", "_065391_", "_065390_", "_076066_", "_078527_",
  "_078649_", "_065378_", "_065388_", "_065394_", "_065392_"]
reason = "ECO 1 adds ten flops on leaf nets of the clock tree and replaces the read multiplexer of ring_out_data[4]; no start cell moves"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Cells added: the 98 cells that the patch copies from the patched netlist,
# the ten new flops, the two scan enable buffers, one buffer behind each of the
# four input ports that the new logic reads, and at most ten cells of repair
# on the touched nets.
[[goal]]
figure = "cells_added"
max    = 124

# Cells removed: exactly the 29 cells of the old read multiplexer.
[[goal]]
figure = "cells_removed"
min    = 29
max    = 29

# No start cell moves or changes size.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Nets rerouted: those whose pins the change touched (202 at 800 MHz, 259 at
# 1 GHz), and up to 1.2 times as many again that the router reroutes around
# them.
[[goal]]
figure = "nets_rerouted"
max    = 600
