# Read after the design's own SDC, a clock transition limit that no clock
# tree on this kit meets, so that scripts/check_clock_slew.py must fail.
set_max_transition -clock_path 0.05 [all_clocks]
