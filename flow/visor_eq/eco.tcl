# margins of every timing repair round, at placement and in later ECOs
set setup_margin 0
set hold_margin 10
# Hold buffers a repair round may add, in percent of the cells. Scan links between the strip's
# gated branches want a buffer or two each, over 3,000 of them on 13,500 cells.
set hold_buffer_percent 60
# hold margin of the repair on the routed database, against extracted parasitics
set eco_hold_margin 5
# The repair's detailed route now keeps the wires of the nets that it leaves alone, which the
# lane showed, but it has not run on the routed top yet, so the top's ECO repair stays off.
set eco_repair 0
