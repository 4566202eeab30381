# setup repair on global routes that changes only the cells of failing paths, each step timed
# The router's default sizes every cell together here, which in release 2.1 moved about 1,500 cells on met
# paths to SLVT.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -few_cells
