# Clock path slew limit for testing the check

# Set a limit that the lane's clock tree misses, so that the slew check can be
# seen to measure and fail. The project's own SDC sets no such limit.
set_max_transition 0.3 -clock_path [all_clocks]
