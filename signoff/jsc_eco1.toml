include = "signoff/jsc.limits.toml"
name = "jsc-eco1"
design = "build/eco1/source/design.json"
patience = 3

[vars]
layout = "build/eco1"

[files]
synth = "$layout/synth.v"
def = "$layout/jsc_final.def"
gds = "$layout/jsc_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/jsc/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/jsc/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the kit's 0.04 ns slew limit on these pins is met by no cell at the slow corner; each pin is driven by a
# register or a buffer at the macro, and the flow holds them to 0.10 ns through its run-time Liberty copy
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the kit's SRAM Liberty limits address, mask and select pins to 0.04 ns, which no sky130hd cell meets at ss"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan twins after the floorplan and stitched into chains after global placement"

# register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.request_toggle", "u_registers.done_toggle"]
reason = "request and completion toggles of the four-phase register port, four stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.host_ready_chain*", "u_registers.core_ready_chain*"]
reason = "each side's reset level, seen by the other side to block strobes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.held_write", "u_registers.held_address*", "u_registers.held_wdata*", "u_registers.u_file.access_rdata*"]
reason = "held address, data and read data, used only after the toggle that follows them has been synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, released through the reset synchronizers"

# the ECO starts from release 1.3's routed layout, which it must leave in place
[frozen]
start = "build/jsc/jsc_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the change's registers, new sinks of the clk tree
except = ["u_timing.add_limited*", "u_timing.u_step_clamps.*", "u_registers.u_file.clear_step_clamps*"]
reason = "STEP_CLAMPS: the counter, its clear strobe and the limit flag are new registers, hung on existing clk leaves without rebuilding the tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the change's 318 cells, a buffer for each long net of the change and the repair's cells; the router also rips up
# and routes again the neighbours of the nets that it routes (specification, Functional ECO 1)
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "nets_rerouted"
max = 3000
