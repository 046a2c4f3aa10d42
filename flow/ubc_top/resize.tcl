# Setup repair before legalization

# Slew repair alone leaves long wires as chains of small buffers and keeps
# registers with a large fan-out at their smallest size, and the first
# placement missed the clock by 1.2 ns on both. One round of setup repair on
# the placement's wire estimate mends them before the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
