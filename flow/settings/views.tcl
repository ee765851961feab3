# largest transitions at the block's pins for which the timing models hold (ps)
set view_data_transition {SS 80 TT 60 FF 50}
set view_clock_transition {SS 40 TT 30 FF 25}
