include = ["signoff/xcor.limits.toml", "signoff/power_sources.toml", "signoff/xcor_eco3_frozen.toml"]
design = "eco3/design.json"
name = "xcor_eco3"
patience = 3

[files]
synth = "build/eco3/synth/xcor.v"
def = "build/eco3/final/xcor.def"
gds = "build/eco3/final/xcor.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The kit's LEF states no gate area on the SRAM inputs; this run-time copy adds 0.06 um2 to each, as the router saw.
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = "smp_*"
modes = ["capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "host_*"
modes = ["capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "rst_*"
modes = ["capture"]
input_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_refstore.u_bank0.u_macro/addr0*", "u_refstore.u_bank0.u_macro/addr1*", "u_refstore.u_bank0.u_macro/wmask0*", "u_refstore.u_bank1.u_macro/addr0*", "u_refstore.u_bank1.u_macro/addr1*", "u_refstore.u_bank1.u_macro/wmask0*", "u_refstore.u_bank2.u_macro/addr0*", "u_refstore.u_bank2.u_macro/addr1*", "u_refstore.u_bank2.u_macro/wmask0*", "u_refstore.u_bank3.u_macro/addr0*", "u_refstore.u_bank3.u_macro/addr1*", "u_refstore.u_bank3.u_macro/wmask0*", "u_refstore.u_bank4.u_macro/addr0*", "u_refstore.u_bank4.u_macro/addr1*", "u_refstore.u_bank4.u_macro/wmask0*", "u_refstore.u_bank5.u_macro/addr0*", "u_refstore.u_bank5.u_macro/addr1*", "u_refstore.u_bank5.u_macro/wmask0*", "u_gatestate.u_bank_even.u_macro/addr0*", "u_gatestate.u_bank_even.u_macro/addr1*", "u_gatestate.u_bank_even.u_macro/wmask0*", "u_gatestate.u_bank_odd.u_macro/addr0*", "u_gatestate.u_bank_odd.u_macro/addr1*", "u_gatestate.u_bank_odd.u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no sky130hd cell meets at ss; the SDC holds them to 0.5 ns, the limit the same view gives its other inputs"

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/xcor_capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_host_n"]
modes = ["capture"]
reason = "in scan capture test_mode takes each reset pin around its synchronizer, and the tester drives it as an input timed against both clocks"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_config_fifo.read_gray", "u_host.u_config_fifo.write_gray", "u_host.u_strain_fifo.read_gray", "u_host.u_strain_fifo.write_gray"]
stages = 4
reason = "Gray-coded FIFO pointers, each through four flops, two more than the other domain's reset indication"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_strain_fifo.gen_entry[*].word_q"]
to = ["u_host.u_strain_fifo.read_data"]
reason = "strain FIFO entries, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_config_fifo.gen_entry[*].word_q"]
to = ["u_host.u_config_fifo.read_data"]
reason = "configuration FIFO entries, read only once the synchronized write pointer shows them written"

[[allow]]
what = "unread_input"
names = ["host_in_data[16]", "host_in_data[17]", "host_in_data[18]", "host_in_data[19]", "host_in_data[20]", "host_in_data[21]", "host_in_data[22]", "host_in_data[23]", "host_in_data[24]", "host_in_data[25]", "host_in_data[26]", "host_in_data[27]"]
reason = "configuration words carry their setting code in bits 31:28 and their value in bits 15:0; bits 27:16 have no meaning"



# ECO targets
# From the synthesized patch and the 1.2 layout before the ECO (see the plan and the run record): for
# each of the 16 gated pins the ECO changes the gate (latch gate with a scan enable) and the select
# register (a scan flop with both outputs), puts a NAND3 of the chip select, the register's inverted
# output and the core reset in place of the OR2, and joins the register to a scan chain.

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cells_added"
max = 128
# The 16 NAND3 gates; up to two hold buffers on each of the 16 new chain links; one to three slew
# buffers on each long chain link and on the new reset and scan enable branches, up to 64; the two
# removal delay cells of capture; and some antenna diodes.

[[goal]]
figure = "cells_removed"
max = 64
# The 16 OR2 gates, and the 48 changed gates and registers, should they count as removed.

[[goal]]
figure = "cells_moved"
max = 64
# Only the changed and new cells move; the 32 changed cells and as many again.

[[goal]]
figure = "nets_rerouted"
max = 432
# Each gated pin has nine nets at its changed cells (the gate's clock, output and enable, the chip
# select, both outputs of the select register, the reset and scan enable branches and a chain
# link): 144, and as many again twice for the nets of neighbours that the router moves.
