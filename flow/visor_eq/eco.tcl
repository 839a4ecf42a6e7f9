# margins of every timing repair round, at placement and in later ECOs
set setup_margin 0
set hold_margin 10
# Hold buffers a repair round may add, in percent of the cells. Scan links between the strip's
# gated branches want a buffer or two each, over 3,000 of them on 13,500 cells.
set hold_buffer_percent 60
# hold margin of the repair on the routed database, against extracted parasitics
set eco_hold_margin 5
# The repair's detailed route starts over on every net of the top (218,799 violations at 30% of
# its first iteration on the previous routed top), which takes as long as the route itself, so
# the top's ECO repair is off until its misses call for that route.
set eco_repair 0
