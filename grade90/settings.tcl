# Settings of the 90 MHz grade

# Floorplan
# The grade goes into the slot of release 1.3, so it keeps that core. With the same core the floorplan
# stage puts the pins, macros and supply grid where it put those of releases 1.0 to 1.3.
set core_size {2983.56 1852.32}

# Timing modes
# Repair sees the capture cycles of scan test too.
set timing_modes {func shift capture}

# Skew schedule
# Where the REF branches, with their gates, fall short of the even split, the clock tree stage moves
# the flops later by the shortfall instead of holding the offset at the branches' reach. The grade has
# the insertion margin for it.
set flops_follow_schedule 1

# Antenna margin of the routed ECO stage
# Sign-off found two met4 nets of trial I 2 and 4% over the rule that the margin of 90 had passed. The
# router counts every diode as one more gate from the kit's cell LEF, so the factor by which it reads
# a net below sign-off grows with the net's diodes beyond the 8.25 of one diode on an SRAM pin. A
# margin of 93 lowers the router's limit to 0.07 times the rule, which covers a factor up to 14.
set antenna_margin 93

# Slew margin of the routed ECO stage
# Sign-off found the scan enable branch of GS_EVEN's write gate and a buffer chain of trial I up to 5%
# over the 0.5 ns limit at ss, where the stage's own extraction had them just under it.
set slew_margin 10

# SRAM input drivers
# Sign-off found a net of trial J into an SRAM pin buffer 2% over the antenna rule, where one diode
# stood and the repair added none. A buf_6 has twice the input gate area of a buf_4, which halves the
# antenna ratio of every net into a pin buffer.
set sram_pin_buffer sky130_fd_sc_hd__buf_6
