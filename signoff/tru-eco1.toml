# ==============================================================================
# tru-eco1.toml  Sign-off configuration of ECO 1 on the 800 MHz grade
# ==============================================================================

# ECO 1 (tail fault status) on the 800 MHz grade's released layout. The
# limits are the grade's; the design description names the patched copy of the
# RTL, bench and model, and the frozen table holds the layout to its start.
include = ["signoff/tru-eco1.limits.toml", "signoff/tru.common.toml", "signoff/eco1.common.toml"]
design  = "designs/tru-eco1.json"

[files]
synth = "build/tru-eco1/synth/tru.v"
def   = "build/tru-eco1/final.def"
gds   = "build/tru-eco1/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The start is the grade's released layout, which make rebuilds from the
# released RTL and scripts. The new flops' clock pins join leaf nets of the
# clock tree, whose cells and places stay.
[frozen]
start  = "build/tru/final.def"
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
  "_105344_", "_105343_", "_104777_", "_104776_", "_100933_", "_084600_", "_084984_", "_076877_",
  "_076875_", "_095826_", "_087079_", "_087110_", "_079880_", "_094554_", "_075934_", "_075889_",
  "_075885_", "_075886_", "_065536_", "_065532_", "_075936_", "_076876_", "_076874_", "_087108_",
  "_087078_", "_087109_", "_075933_", "_075884_", "_075935_"]
reason = "ECO 1 adds ten flops on leaf nets of the clock tree and replaces the read multiplexer of ring_out_data[4]; no start cell moves"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# Cells added: the 54 cells that the patch copies from the patched netlist,
# the ten new flops, the two scan enable buffers, one buffer behind each of the
# four input ports that the new logic reads, and at most ten cells of repair
# on the touched nets.
[[goal]]
figure = "cells_added"
max    = 80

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
max    = 450
