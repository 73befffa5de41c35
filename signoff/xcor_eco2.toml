include = ["signoff/xcor.limits.toml", "signoff/power_sources.toml", "signoff/xcor_eco2_frozen.toml"]
design = "eco2/design.json"
name = "xcor_eco2"
patience = 3

[files]
synth = "build/eco2/synth/xcor.v"
def = "build/eco2/final/xcor.def"
gds = "build/eco2/final/xcor.gds"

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

[[timing.macro_pin]]
name = ["u_refstore.u_bank0.u_macro/addr0*", "u_refstore.u_bank0.u_macro/addr1*", "u_refstore.u_bank0.u_macro/wmask0*", "u_refstore.u_bank1.u_macro/addr0*", "u_refstore.u_bank1.u_macro/addr1*", "u_refstore.u_bank1.u_macro/wmask0*", "u_refstore.u_bank2.u_macro/addr0*", "u_refstore.u_bank2.u_macro/addr1*", "u_refstore.u_bank2.u_macro/wmask0*", "u_refstore.u_bank3.u_macro/addr0*", "u_refstore.u_bank3.u_macro/addr1*", "u_refstore.u_bank3.u_macro/wmask0*", "u_refstore.u_bank4.u_macro/addr0*", "u_refstore.u_bank4.u_macro/addr1*", "u_refstore.u_bank4.u_macro/wmask0*", "u_refstore.u_bank5.u_macro/addr0*", "u_refstore.u_bank5.u_macro/addr1*", "u_refstore.u_bank5.u_macro/wmask0*", "u_gatestate.u_bank_even.u_macro/addr0*", "u_gatestate.u_bank_even.u_macro/addr1*", "u_gatestate.u_bank_even.u_macro/wmask0*", "u_gatestate.u_bank_odd.u_macro/addr0*", "u_gatestate.u_bank_odd.u_macro/addr1*", "u_gatestate.u_bank_odd.u_macro/wmask0*"]
reason = "the SRAM view limits these inputs to a 0.04 ns transition, which no sky130hd cell meets at ss; the SDC holds them to 0.5 ns, the limit the same view gives its other inputs"

[[mode]]
name = "func"
sdc = ["constraints/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xcor_shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's reset synchronizer"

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
# From the synthesized patch and the 1.1 layout before the ECO (see the run record): the patch adds
# 16 clock gates and 16 select registers, each pair with an OR of its enable and, in the layout,
# an inverter of the chip select, and the 16 gated branches of the 1.1 layout hold 75 cells
# besides their taps on the trunk.

[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "cells_added"
max = 128
# The 64 new cells, and as many again for pads, repair buffers and antenna diodes.

[[goal]]
figure = "cells_removed"
max = 75
# The 16 buffers that the gates replace, and at most the rest of the gated branches.

[[goal]]
figure = "cells_moved"
max = 75
# Only cells of the gated branches move.

[[goal]]
figure = "nets_rerouted"
max = 417
# Three nets for each cell of the gated branches and each of the 64 new nets of the gates: its
# own and those of neighbours that the router moves.
