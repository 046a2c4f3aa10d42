# Setup repair on the global placement

# The flow repairs timing only after the clock tree. The partition's long
# paths are judged at placement, so setup is repaired here once, before
# detailed placement legalizes the new and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
