# core_clk after scan_clk, in ps, earliest and latest, by corner
set shift_core_window [dict create SS {13 157} TT {15 125} FF {16 104}]
