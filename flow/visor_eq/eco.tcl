# margins of every timing repair round, at placement and in later ECOs
set setup_margin 0
set hold_margin 10
