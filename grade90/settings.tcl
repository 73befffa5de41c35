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
