include = ["signoff/xcor_90.limits.toml", "signoff/power_sources.toml"]
design = "grade90b1/design.json"
name = "xcor_90_b1"
patience = 3

[files]
synth = "build/grade90b1/synth/xcor.v"
def = "build/grade90b1/final/xcor.def"
gds = "build/grade90b1/final/xcor.gds"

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
sdc = ["constraints/grade90/xcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade90b0/xcor_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade90b0/xcor_capture.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_smp_n", "rst_host_n"]
modes = ["shift", "capture"]
reason = "in scan test test_mode takes each reset pin around its synchronizer: in capture the tester drives it as an input timed against both clocks, and in shift it holds it high, where with scan_en timed rather than held the pin's paths into the clock gate enables and the synchronizers are open too, each bounded by the shift SDC"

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

# Targets of B1
# The grade's power goal, 90 mW on the workload at tt. B1 is a change in metal alone: no cell is added,
# removed, resized or moved, and only the nets that the plan changes are routed again, 27 of B0's and
# the 14 new release nets (the plan's section on the change in metal).

[[goal]]
figure = "power_mw"
max = 90.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 41

# B0's slot and base layers
# B1 replaces B0 on the same masks below met1: the same cells in the same places, fill included, the
# same clock tree, outline, ports, pin shapes and pin order, and the same supply grid on met5 and via4.
[frozen]
start = "build/grade90b0/final/xcor.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "revision B1 is a metal-only change of B0: every cell, fill cell and clock tree cell stays where B0 put it, and the slot's outline, ports, pin shapes, pin order and supply grid on met5 and via4 stay as the top level joins them"
