# scan_clk at core_clk after scan_clk, in ps, earliest and latest, by corner
set shift_core_window [dict create SS {3 175} TT {7 148} FF {12 122}]
