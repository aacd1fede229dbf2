# hold repair: the layout tool's own option
# -hold_missed_only repairs only the ends under the hold margin. Without it the
# tool also pads ends that meet the margin narrowly, which took most of the hold
# buffers (t25: 143 ends under the margin, 2,801 buffers) and made the count
# swing from run to run with the number of ends in that band.
set hold_options {-hold_missed_only}
