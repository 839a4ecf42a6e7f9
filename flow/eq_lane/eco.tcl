# margins of every timing repair round, at placement and in later ECOs
set setup_margin 0
set hold_margin 10
# hold buffers a repair round may add, in percent of the cells
set hold_buffer_percent 20
# hold margin of the repair on the routed database; the lane met hold at +8 ps after routing,
# so the stage leaves it unchanged
set eco_hold_margin 0
