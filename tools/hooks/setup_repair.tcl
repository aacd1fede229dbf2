# setup repair: the layout tool's own price of speed
# -area_per_period 10 lets setup repair pay up to 10% of area for 1% of the
# period, where its default of 1.2 stopped short with room left in the core.
set setup_options {}
set_opt_config -area_per_period 10
