include = ["signoff/xcor.limits.toml", "signoff/power_sources.toml", "signoff/xcor_eco1_frozen.toml"]
design = "eco/design.json"
name = "xcor_eco1"
patience = 3

[files]
synth = "build/eco1/synth/xcor.v"
def = "build/eco1/final/xcor.def"
gds = "build/eco1/final/xcor.gds"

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
# From the synthesized patch and the release layout before the ECO (see the run record): the patch's
# cones hold 7,711 gates and 859 new registers, and the release layout holds 7,813 gates and 279
# registers that only the old cones use, of 6,527 cells of the estimator, with 501 nets at the cones'
# border.

[[goal]]
figure = "cells_added"
max = 12855
# The new cells, with half as many again for repair buffers, hold buffers, antenna diodes and clock leaves.

[[goal]]
figure = "cells_removed"
max = 8092
# The old cones at most.

[[goal]]
figure = "cells_moved"
max = 6527
# The estimator is placed again, and no other released cell moves but those the old cones' repair left.

[[goal]]
figure = "nets_rerouted"
max = 27213
# Three nets for each new cell and border net: its own and those of neighbours that the router moves.
