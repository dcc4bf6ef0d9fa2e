include = "signoff/jsc.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/jsc"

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

# the kit's 0.04 ns slew limit on the address and mask pins is met by no cell at the slow corner; each pin is driven
# by a register or a buffer at the macro, the flow holds them and the select pins to 0.10 ns through its run-time
# Liberty copy, and make check-macro-pins measures them at every corner and mode
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0"]
reason = "the kit's SRAM Liberty limits the address and mask pins to 0.04 ns, which no sky130hd cell meets at ss; the project holds these and the select pins to 0.10 ns"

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
